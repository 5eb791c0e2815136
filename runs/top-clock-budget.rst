Clock pair budget at the top (runs top-budget-1 and rebuild-f1)
===============================================================

``clk`` and ``axi_clk`` were timed as ideal clocks with coincident edges,
so every transfer between them carried only the clocks' own 8 ps of hold
uncertainty. In release 1.0 hold from ``clk`` into the AXI registers was
+5.0 ps at FF, so a chip whose clock generator put the two pins more than
about 5 ps apart would fail there. The ``axi_clk`` registers stood 16 ps
after ``clk``'s on the mean at SS and 22 ps at FF (signoff-top-15), since
the tree stage balanced the two trees at SS.

Change
------

``constraints/periyar_top/clocks.sdc`` gives every transfer between the two
clocks, in both directions, 65 ps of setup and 38 ps of hold uncertainty:
the clocks' own 35 and 8 ps and the 30 ps budget of the pins. OpenSTA
replaces a clock's own uncertainty with the inter-clock value, so the sums
are written. The flow's own cross-clock hold margin (23 ps from
``axi_clk`` into ``clk``) is covered by the 38 ps and was taken out. The
``axi_clk`` delay chain now follows ``clk`` on the mean register arrival at
FF (``BALANCE_CORNER``), at the tree stage, at global route and in the ECO's
chain trim. The ECO's last round under the shift constraints was dropped;
all three rounds repair under func with ``scan_en`` free.

Run top-budget-1
----------------

Commit 63cbe53, with the slice views of run rebuild-a, on the grid and scan
chains of release 1.0. Figures are the ECO's own, on extracted wires at SS
and FF together:

=============================  ===========  ===========  ==============
Point                          Setup (ps)   Hold (ps)    Hold TNS (ps)
=============================  ===========  ===========  ==============
tree stage (global route)      +32.8        +5.00        0
routed, before the ECO         +60.6        -9.6         -27.4
after round 1                  +15.3        -33.7        -1,220.4
after round 2                  +16.4        +4.97        0
after round 3                  +16.4        +5.01        0
=============================  ===========  ===========  ==============

On the routed wires the ``axi_clk`` registers stood 14.3 ps before ``clk``'s
at FF, and the ECO added one chain buffer (8.8 ps). Round 1 placed 285
repeaters and 79 far-load buffers, and its route moved clock wires, so that
hold fell to -33.7 ps; round 2 repaired it with 7 repeaters and 14 far-load
buffers, and round 3 changed nothing. The tree stage needed 766 hold cells
against 679 in run rebuild-a (8 ps between the clocks). The run's ``make``
was stopped after the ECO, before its final stage, so sign-off did not
judge it.

Run rebuild-f1
--------------

Commit 7b80db8, with the new grid, scan chains and clamps as well, and the
slice views of run rebuild-a (record ``top-rebuild.rst``). The ECO's own
figures:

=============================  ===========  ===========  ==============
Point                          Setup (ps)   Hold (ps)    Hold TNS (ps)
=============================  ===========  ===========  ==============
tree stage (global route)      +22.3        +5.01        0
routed, before the ECO         -53.6        -18.4        -104.5
after round 1                  +9.7         -0.67        -0.67
after round 2                  +9.5         +5.01        0
after round 3                  +9.5         +5.01        0
=============================  ===========  ===========  ==============

The final reports give setup +9.45 ps at SS and hold +21.1 ps at SS,
+12.0 ps at TT and +5.01 ps at FF in func. The crossing report of the final
stage (one path each way, ``final_CORNER_crossing.txt``, run here by hand on
rebuild-f1's database with the report script of commit 005e983) shows the
uncertainty used::

    clk to axi_clk, hold, FF:  38.0  387.8   inter-clock uncertainty
                                       8.9   slack (MET)   u_power_sequencer.off_state_reg to pm_off_ack_reg
    axi_clk to clk, hold, FF:  38.0  355.4   inter-clock uncertainty
                                      15.7   slack (MET)   off_request_reg to slice_bist_start_reg
    clk to axi_clk, setup, SS: -65.0 2752.0  inter-clock uncertainty
                                     317.4   slack (MET)
    axi_clk to clk, setup, SS: -65.0 1645.1  inter-clock uncertainty
                                     389.4   slack (MET)

Sign-off on rebuild-f1 (``--only slack,clocks,electrical,sdc,power,ir``)
passes setup and hold in func and slices_off at every corner, with the
budget in, but misses one hold endpoint in the shift mode at FF::

    fail hold/shift/FF: -0.002817 ns (at least 0), s_axi_awaddr[11] to u_axi_regs.awaddr_q[9]_reg/D; 1 of 10756 endpoints miss

The shift mode times every input from the mean clock arrival of all
registers. This is the class that the dropped shift-only ECO round had
repaired (7 endpoints from ``s_axi_awaddr`` at up to -15.9 ps in run
top-route-15), so balancing the ``axi_clk`` tree at FF did not remove it
alone. The miss stands in ``signoff/pending``. The fix that follows is a
hold repair under the shift constraints inside every ECO round, after the
func repair, so that no round sees one mode only.

The whole sign-off run on rebuild-f1 (signoff-top-17) ended with SIGNOFF
FAIL, 27 passed, failing slack and ir as above and levels. The levels
failure is one of the run's setup: the slice's sign-off run in that folder
(signoff-slice-12) was made before the top's RTL changed for the clamps,
and the check names ``rtl/top/periyar_top.sv`` and
``rtl/top/test_control.sv`` as changed since. DRC (259 of 1,295 windows),
LVS, clocks, electrical, power, gatesim and the other checks passed. Flat
timing of both levels on rebuild-f1 passes in func and slices_off at SS and
FF and in shift at SS, and shows the same miss in shift at FF (hold WNS
-2.8 ps).

On the final database the plan targets put the ``axi_clk`` registers'
mean arrival 11.1 ps after ``clk``'s at FF and 11.3 ps at SS, against 22 ps
and 16 ps in release 1.0; the ECO's trim works in whole buffers of about
9 ps, and its rounds' routes move the clock wires.
