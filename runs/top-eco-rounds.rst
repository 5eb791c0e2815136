Top ECO in rounds (runs top-route-15 and top-route-16)
======================================================

Class 6 of the closure (hold at FF) and class 5 (electrical) at the top,
after run top-route-14. Both levels were rebuilt by ``make`` from an empty
build folder for these runs (the machine's build cache was empty).

Where top-route-14 stood
------------------------

One ECO round on the routed top (commit 0956cb5) left hold at FF at
-24.0 ps on 38 endpoints, all ``axi_clk`` registers of ``u_axi_regs`` fed
from ``clk`` registers, removal at FF in the shift mode at -14.0 ps from
``axi_rst_n``, and two slew pins (``place2572/A`` 361.0 ps). The capture
clock had come out 27 ps later at FF than on the wires that the round's hold
repair saw. The slew pins' wires had been under the limit before the
round's route.

Cause, read from the databases of top-route-15
-----------------------------------------------

The clock nets of the round's trimmed database (``eco_trimmed.odb``, the
state its repair timed) were compared with those of its routed result
(``eco_round_1.odb``), wire by wire (opcode and data of each net's wire,
and each net's pin list), with a short odb script run by hand:

=====================================  ==========================
Comparison                             Clock nets whose wire
                                       changed, of 313
=====================================  ==========================
first round: trimmed to routed         52 (2 of them the trimmed
                                       delay-chain nets); pins of
                                       none changed
second round: its input to its result  1
=====================================  ==========================

The ECO removes the wires of the nets whose pins changed or whose cells
moved, and no others, and every clock net was held from the repair; yet
the detailed router, repairing its markers beside the new cells, routed
50 clock nets again whose pins had not changed, among them
``clknet_0_axi_clk`` (the root net of the ``axi_clk`` tree below its delay
chain, 68.6 to 69.6 um of wire by odb's length, 442 to 917 wire entries) and the branch nets below it.
A repair can see only the wires that exist when it runs, so a round's own
route can move the clock under the hold repair that it made. The same holds
for the slew of nets routed beside new wires (coupling).

Fix
---

``flow/eco.tcl`` runs in rounds (``ECO_ROUNDS``); each later round starts
from the routed result of the one before it, extracts it, and repairs on
those wires, in a session of its own. A later round leaves the delay chains
as the first round trimmed them. The slice keeps one round: its ECO
database came out equal byte for byte to that of slice-final-2 and
slice-final-3 (sha 0ab38832…) with the changed script (run slice-final-4).

Two rounds (run top-route-15, commit 8f11f50, ``make``):

==================================  ===============  ===============
Figure                              after round 1    after round 2
==================================  ===============  ===============
cells new or changed                506              96
nets routed again                   841              185
repeaters / far-load buffers        310 / 76         18 / 20
setup (worst of SS and FF)          -23.7 ps         +19.1 ps
hold (worst of SS and FF)           -21.8 ps         +5.0 ps
worst slew pin                      385.6 ps         339.7 ps
                                    (place3760/A)    (place3638/A)
==================================  ===============  ===============

The final reports of top-route-15 read setup +19.2 ps at SS and hold +4.7 ps
at FF and +11.2 ps at TT. ``signoff run --only slack,electrical,clocks,
routing`` on it (run signoff-top-13) passed routing and clocks; func and
slices_off passed slack at every corner; open were one slew pin
(``place3638/A``, 339.7 ps at SS, the input of a ``BUFx3`` 186 um up the
spine from the ``BUFx16f`` input buffer of a south tile pin, 38 fF of wire)
and, in the shift mode only, hold on 7 endpoints from ``s_axi_awaddr`` into
``u_axi_regs.awaddr_q`` (-15.9 ps at FF) and removal on the reset
synchronizers from ``rst_n`` and ``axi_rst_n`` (-10.0 ps at FF, -6.9 ps at
TT).

The shift mode times every input from the mean clock arrival of all the
registers (291.2 ps at FF), and the ``axi_clk`` registers stand about 68 ps
after it (``u_core_axi_reset_sync.second_stage_reg`` at 358.9 ps); the func
mode times the AXI inputs from the ``axi_clk`` registers' own mean, and
false-paths the resets' hold, so the func mode's repair never sees these
paths. Their func setup has about 1 ns to spare (1,006.9 to 1,115.4 ps on
the five ``s_axi_awaddr`` paths, 1,013.7 ps from ``rst_n``).

The last round therefore repairs under the shift mode's constraints
(``ECO_LAST_ROUND_SDC``), with ``scan_en`` free as in every repair.
Tried by hand on top-route-15's database as a third round (trial
top-eco-r3, commit 83add0b, in a folder of its own): 2 repeaters and 2
far-load buffers, 21 cells, 40 nets routed again; on its extracted wires,
timed by hand in func and shift at SS and FF, setup passed, hold +5.1 ps at
FF in both modes, and no slew pin over the limit (worst 318.7 ps,
``output4262/A``).

The ECO also sourced the cross-clock hold margin (``CROSS_HOLD_UNCERTAINTY``,
23 ps from ``axi_clk`` into ``clk``) before any clock existed, so it had set
nothing in any ECO run (the log's STA-0351 warnings). The ECO now leaves it
out on purpose: it repairs on the routed wires, for whose estimate error the
margin was made.

Three rounds (run top-route-16)
-------------------------------

``make`` at commit 83add0b reran the slice's ECO for the changed script
(its database equal again, sha 0ab38832…) and the top's ECO from
top-route-15's ``8_route.odb``. Its first two rounds wrote databases equal
byte for byte to top-route-15's (so the cross-clock margin had indeed set
nothing), and its third round's database equals the trial's (sha
a55adf6f…). The ECO took 2,895 s for the three rounds (8 threads).

==================================  ===============  ===============
Figure                              top-route-14     top-route-16
==================================  ===============  ===============
ECO rounds                          1                3
Setup at SS (final report)          +27.1 ps         +19.2 ps
Hold at TT / FF (final report)      -11.6 / -24.0    +11.2 / +5.1 ps
Hold at FF in shift (sign-off)      -14.0 ps         passes
Slew pins over 320 ps at SS         2 (361.0 ps)     0 (318.7 ps)
Router markers                      0                0
==================================  ===============  ===============

Own checks on slice-final-4 and top-route-16 (``make own-checks``,
commit 83add0b): all pass. Flat timing passes in func, slices_off and
shift at SS and FF (func: setup +6.3 ps at SS, the slice's own worst path;
hold +20.3 ps at SS and +5.0 ps at FF); skew across the slice pins 46.6 to
50.9 ps at SS and 35.6 to 39.0 ps at FF against the plan's 100 ps; scan
flush passes at both levels (top chains 16 and 17 hold 4,097 and 171
flops, each slice chain 3,016); four-state reset passes on the RTL, the
slice netlist and the netlists of both levels.

Sign-off run signoff-top-14 on top-route-16 (``make signoff-top
SIGNOFF_ARGS=--record``, commit f0f5118, whose flow files equal 83add0b's)
ended **SIGNOFF PASS** with 29 checks passed, levels among them (the slice's
signoff-slice-10 read as PASS), drc in 1,670 s on 259 of the die's 1,295
windows, lvs, routing (0 markers), clocks (tree slew 44.9 ps at TT; port
registers within 30.4 ps of their mean on ``clk`` and 57.7 ps on
``axi_clk`` at SS), ir (``VDD_SW`` 1.58%, ``VSS`` 1.43%, ``VDD`` 0.87%),
gatesim 24 of 24 and mutants. A first start of that run, at commit 83add0b,
was stopped after its slack and electrical checks had failed only on their
pending rows, under which nothing failed; the rows were removed and the run
started again::

    fail pending/*: nothing fails under the pending row periyar_top:electrical: remove the row
    fail pending/*: nothing fails under the pending row periyar_top:slack: remove the row

Acceptance runs on slice-final-4 and top-route-16: the power cycle passes
(4,509 cycles in 676 s) and all 5 bad netlists are caught; the BIST passes
clean and fails on the slice SRAM and peer-list SRAM stuck bits (400 to
418 s a run); the UPF check has 0 failed; the IR sum reads ``VDD_SW``
2.27%, ``VSS`` 2.09% and ``VDD`` 1.08% against 3%; ``make handoff`` wrote
every view.

``signoff run --release`` on the same databases, each with an ``--out``
folder of its own: the top (run release-top-1, started at commit f258443)
**SIGNOFF PASS** with 30 checks passed, record among them (16 items, the
figures of ``runs/signoff.csv``), drc in 2,383 s; the slice (run
release-slice-1, started at commit ffb0d96) **SIGNOFF PASS** with 29 checks
passed. A first start of the slice's run was killed by the kernel for want
of memory (exit 137) while the top's run and a CI rehearsal ran beside it,
and was started again alone.

CI rehearsal at commit f258443 on a clean clone with an empty HOME:
7 passed, 0 failed, in about 25 minutes with both release runs beside it
on the machine (12 to 16 minutes alone at earlier commits).

Still open: the clean ``make signoff`` from an empty build folder at one
commit that the closure asks for, and with it release 1.0. The databases of these runs were built
in one build folder that began empty, by ``make`` at commits d50692d,
8f11f50 and 83add0b in turn; every stage whose inputs changed in between
reran (the slice's ECO twice, both times to the same database), and the
top's ECO ran from the same ``8_route.odb`` both times. At commit d8ba041,
``make`` of every stage of both levels through their final reports and GDS
reran nothing: each stage's stamp equalled the hash of that commit's inputs
and settings.
