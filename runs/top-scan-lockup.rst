Top scan chains through a lockup latch
======================================

In release 1.0 chain 16 held all 4,097 of the top's ``clk`` flops and chain
17 its 171 ``axi_clk`` flops, because the specification kept the two clocks
on separate chains (record "Top scan chain lengths"). A slice chain holds
3,016 flops, so the top set the shift length of the whole engine: 4,097
cycles a load, 41.0 us at 10 ns instead of 30.2 us. The specification now
lets a top chain pass from ``clk`` to ``axi_clk`` registers through a lockup
latch, since the tester drives both pins from one clock in ``shift``.

Fix
---

The top's setting is now ``SCAN_CHAINS='clk {16 17} axi_clk {17}'``. The
scan stage cuts the ``clk`` serpentine and then the ``axi_clk`` serpentine,
taken as one order, into two chains of equal length. Chain 17 therefore
ends its ``clk`` part on the flop before the cut and continues into the
``axi_clk`` flops through ``scan_lockup_17_axi_clk``, a ``DLLx1`` on the
same clock net as that flop (here the ``clk`` port net). The latch is open
while ``clk`` is low, so it holds the launched bit through the rising edge,
and the first ``axi_clk`` flop shifts correctly for any lead of ``clk`` over
``axi_clk`` up to half the scan period. Each part of a mixed chain is turned
so that the wire through the latch is the shortest, which put the ``clk``
part of chain 17 from the spine's north end down towards the AXI registers.
The slice's setting is unchanged and its chains come out as before.

The first placement failed the scan flush at the Verilator build, because
the latch and its output net had one name::

    %Error: build/dev/top_place.v:84015:20: Unsupported in C: Instance has the same name as variable: 'scan_lockup_17_axi_clk'

The net is now ``scan_lockup_17_axi_clk_q``.

The scan stage of the placed top (``build/periyar_top/reports/scan.txt``)::

    scan flops 4268
    chain 16 (clk) 2134 flops, from u_nic_exchange.g_peer\[2\].hold_data\[30\]_reg to u_nic_exchange.queue_data\[0\]\[41\]_reg
    lockup latch scan_lockup_17_axi_clk on chain 17 (clk to axi_clk), from u_nic_exchange.queue_data\[0\]\[42\]_reg to u_power_sequencer.settle\[0\]_reg, 39.5 um apart
    chain 17 (clk, axi_clk) 2134 flops, from u_tile_crossbar.g_tile\[2\].pin_data\[3\]_reg to s_axi_rdata\[24\]_reg

Results
-------

Both columns come from the same slice views (the slice built from commit
e3dfced), the first from the reference top's scan stage at e3dfced and the
second from commit b532659, placed. Wire is the Manhattan length from
``scan_in`` through each chain's cells to ``scan_out`` at the scan stage's
rough placement, summed by a short script outside the flow.

=====================================  ====================  ====================
Figure                                 Before                After
=====================================  ====================  ====================
Chain 16                               4,097 flops           2,134 flops
Chain 17                               171 flops             2,134 flops and the
                                                             latch
Longest chain of the engine            4,097 (chain 16)      3,016 (the slices)
Shift cycles a load, at 10 ns          4,097, 41.0 us        3,016, 30.2 us
Chain wire, 16 and 17 together         9,358 um              9,359 um
Placement WNS at SS, ideal clocks      +76.1 ps              +89.7 ps
=====================================  ====================  ====================

The slice's ``4_scan.odb`` built with the new scan script is equal byte for
byte to the one built with the old script
(``f67611fc560139c24664a2d0d6812eab9c6576968bf42df77f6a01ac0ef17fe5``)
in three builds, the last of them with the final script.

Checks
------

=========================  ================================================  ==================================================
Check                      Input                                             Result
=========================  ================================================  ==================================================
``scan-flush-top``         netlist written from the placed top, with the     PASS, 18 chains (0 to 15 of 3016 flops, 16 to 17
                           slice's final netlist                             of 2134 flops), 52524 scan flops and 1 lockup
                                                                             latches, 6,048 shifts
``scan-flush-top``         the latch replaced by a buffer, and its line      FAIL, chain 17 with 1,876 of 3,914 bits wrong from
                           taken out of the chain file                       shift 2,134
``scan-flush-top``         the first flop of chain 17 listed at the end of   FAIL, 2 of 18 chains (2,135 and 2,133 flops)
                           chain 16
``scan-flush-top``         the latch drawn as ``DHLx1``                      FAIL, the latch is not a DLL latch of the netlist
``check_floorplan.py``     both placed levels                                0 failed; chain 17 runs through clk then axi_clk
                                                                             with its latch; chains 2,134 and 2,134
``check_floorplan.py``     the reference top of e3dfced (old chains)         FAIL, chain 17 through ``['axi_clk']``; chains
                                                                             [4097, 171] not within 10%
``plan-targets``           the placed top with placement parasitics          PASS, top chains 16 and 17 of 2134 flops, limit
                                                                             3016 (the slice's longest chain)
``plan-targets``           the reference top's scan database of e3dfced      FAIL, top chain 16 4097 flops, limit 3016
=========================  ================================================  ==================================================

The flush bench now clocks ``axi_clk`` 1 ns behind ``clk``, a stand-in for
a late ``axi_clk`` tree, so a crossing without a working latch loses a bit,
as the second row shows. The plan-targets runs on the placed top failed
only their cross-level skew items, for want of the flat timing arrivals,
which need the routed top. ``signoff run --only structure`` on the placed
top passed with the latch listed under ``[[allow]]``.

Shift timing through the latch, placed top, SS, ideal clocks, placement
parasitics, the shift SDC:

==========================================  ==========  ==========
Path                                        Setup (ps)  Hold (ps)
==========================================  ==========  ==========
last ``clk`` flop to the latch              +4,897.4    +51.6
latch to the first ``axi_clk`` flop         +4,792.6    +5,112.1
the same, ``axi_clk`` flops 300 ps late     +5,092.6    +4,812.1
==========================================  ==========  ==========

The latch launches on the falling edge, so the crossing keeps half the
scan period for hold whatever the skew between the trees. In ``func`` the
latch's paths have +380.6 ps of setup and +700.1 ps of hold, and the worst
``func`` slack stays +89.7 ps.

Not run
-------

Clock tree, routing, sign-off timing with propagated clocks and the
equivalence checks have not been run on this top. The hold into the latch
then rests on the latch and its launching flop sharing a leaf of the
``clk`` tree.
