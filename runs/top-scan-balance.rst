Top scan chain lengths
======================

The top has two scan ports of its own, chain 16 and chain 17. The scan stage
of the routed top (run top-route-2) stitched them so:

.. code-block:: text

   scan flops 4061
   chain 16 (clk) 3890 flops, from u_nic_exchange.g_peer\[2\].hold_data\[24\]_reg to u_tile_crossbar.g_tile\[3\].pin_data\[14\]_reg
   chain 17 (axi_clk) 171 flops, from s_axi_rdata\[24\]_reg to u_axi_regs.step_cycles_q\[11\]_reg

Each slice chain holds 3,003 flops, so chain 16 sets the shift length of
the whole engine: 3,890 shift cycles, 38.9 us at the 10 ns scan clock,
against 30.0 us for the slices alone.

Why the two chains are not balanced
-----------------------------------

Three rules of the specification fix the split. Chains 16 and 17 are the
only top chains, no chain crosses the boundary of the switched domain, and
no chain mixes ``clk`` and ``axi_clk`` registers (implementation plan,
Clocking). The top's 3,890 ``clk`` flops must therefore share
one chain, and its 171 ``axi_clk`` flops the other. A split of 2,031 flops
a chain would need either a lockup latch between the two clocks on chain
17, or a third top chain. Both change the specification, so neither was
made, and the lengths stand as built.

The project's floorplan check (``scripts/check_floorplan.py``) holds chains
of one clock within 10% of each other, which the top meets with one chain
a clock. No sign-off check judges the shift length.

Open
----

The shift time is 30% longer than the slices' own chains need. A plan
change that allows a lockup latch (``DLLx1``) between the ``clk`` and
``axi_clk`` parts of chain 17 would bring both top chains to about 2,031
flops, below the slices' 3,003. The tester drives both clocks from one
source in ``shift``, so such a latch would see no more than the tree skew
between them (84.2 ps at SS in run top-route-2).
