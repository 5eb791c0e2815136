Sign-off runs
=============

Second pass
-----------

``signoff run`` ran in full on the rebuilt slice (run slice-route-2, final
database from ``8_route.odb``, commit ef1db6c), on six cores, in 2,370 s::

    SIGNOFF FAIL periyar_slice (not signed off): 20 passed; failed: rtl, ir,
    drc, clocks, record; open: routing, lvs, slack, electrical

``rtl``, ``ir`` and ``drc`` passed every item of their own and failed only on
their pending rows from the first pass, which were then removed: the rtl
comparison holds on the final netlist (see slice-rtl-check.rst), the static
drop is 0.26% on VDD and 0.29% on VSS against 0.3% (slice-ir.rst), and the
deck found nothing that it judges on 58 of the die's 289 windows.
``clocks`` failed on 2 of 12,012 clock pins at 84.1 ps of slew at TT, at the
bottom heap SRAM pair, which had no row; one was added. ``record`` failed
because ``runs/signoff.csv`` still held the first pass's figures. Routing
(15 markers and 2 shorts), LVS (2 shorts), slack (setup -113.8 ps at SS,
hold -26.2 ps at FF) and electrical (355 slew pins at SS) stand open with
their rows. Gatesim (24 of 24), bench (15 of 15), coverage, mutants, equiv,
crossings, power (81.1 mW) and the goals passed. The run was then repeated
with ``--record`` on the corrected rows, in 2,429 s::

    SIGNOFF OPEN periyar_slice (not signed off): 23 passed; open: routing,
    lvs, slack, clocks, electrical

``rtl``, ``ir`` and ``drc`` now pass, and the five open checks stand in
``signoff/pending`` with the figures above. The run wrote its 13 figures to
``runs/signoff.csv``.

The top's run of this pass (run top-route-2, final database from the
routed ``8_route.odb`` without repair after routing, on the final slice
views; routed with the flow of commit 645a43a, final database and GDS made
at commit 9bce606) ran in full with ``--record`` in 4,269 s,
while other runs shared the machine::

    SIGNOFF FAIL periyar_top (not signed off): 21 passed; failed: macros,
    lvs; open: routing, drc, slack, clocks, electrical, levels

``macros`` and ``lvs`` passed every item of their own and failed only on
their pending rows, which were then removed: the macro views agree on the
final slice LEF, and LVS traced every pin of the top's GDS to its net, with
the slices checked to their pins. The open checks:

=============  ===============================================================
Check          Figure
=============  ===============================================================
routing        2 M6 spacing markers at the east slices' west edge (x 198.41 um)
drc            M6.W.2 1,073 and M9.W.5 26 in the top's power grid, 6 M4 bends
               and 6 M6 spacing inside the slice copies (259 of 1,295 windows)
slack          setup -7.2 ps at SS on ``nic_link_up``; hold -64.1, -54.2 and
               -48.5 ps at SS, TT and FF, from ``axi_clk`` registers into the
               job control
clocks         83.1 ps of slew at TT on 1 of 4,067 clock pins
               (``u_axi_regs.araddr_q[7]_reg/CLK``)
electrical     186 slew pins at SS (worst 420 ps), 22 at TT, 18 at FF
levels         the slice has no passing run
=============  ===============================================================

Passed: lock, placement, size, structure, design, equiv, grid, parasitics,
bench (16 of 16), corners, crossings, coverage, power (346.7 mW with each
slice at 81.13 mW of its own run), gatesim (24 of 24), rtl, exceptions,
constrained, sdc, ir (1.85%, 12.97 mV against 2.1%), mutants and goals. The
run read the benches while they were being moved into shared include files
(commit dfd3ded); the bench, coverage and mutant results of the split
benches, run apart, equal those of the old ones. Its 14 figures are in
``runs/signoff.csv``. The run was not repeated on the corrected rows.

First pass
----------

``signoff run --record`` ran in full on both levels at commit 7617d21, the
slice first (``signoff/periyar_slice.toml``, modes func and shift) and the
top next (``signoff/periyar_top.toml``, modes func, slices_off and shift),
on the databases, GDS and views that ``make`` built from that commit. The
figures are in ``runs/signoff.csv``. An earlier whole run on each level, on
the same layouts before the scan output buffers were renamed and the slice
LEF was read by an absolute path in the GDS merge, found the stale pending
rows, the unread and constant AXI bits, the SPEF names of those buffers and
the mirrored slices placed wrongly in the top's GDS, all mended in 7617d21.

Slice
-----

``SIGNOFF FAIL periyar_slice (not signed off): 20 passed; failed: ir; open:
rtl, routing, drc, lvs, slack, electrical``

20 checks pass, among them placement, grid, structure, equiv, crossings,
parasitics, corners, macros, bench, coverage, mutants, gatesim (both
netlists, three random starts and all ones), power (81.2 mW), exceptions,
constrained, clocks and sdc. ``ir`` failed because the run had no pending row
for it: the static drop is 0.51% on VDD and 0.49% on VSS against 0.3%, at the
centres of heap SRAMs. The row was added after the run, and ``signoff run
--only ir`` then gave OPEN (0.51% and 0.49% again). The open checks stand in ``signoff/pending``
with their figures. Antenna is N/A, because the kit has no antenna rules.

Top
---

``SIGNOFF FAIL periyar_top (not signed off): 17 passed; failed: gatesim,
rtl, power, ir, clocks; open: macros, routing, drc, lvs, slack, electrical,
levels``

17 checks pass, among them placement, grid, structure, crossings, equiv,
parasitics, corners, bench, coverage, mutants (26 of 30 and 16 of 20),
constrained, sdc, exceptions and goals (``bench_exchange_cycles`` 1,670
against 1,800). Gatesim, rtl, power (22.1 mW for the top's own cells) and ir
also pass; they are listed as failed only because the pending list of the
run still held rows for them, which were removed after it. Clock slew (63.8
ps at TT on three register clock pins) failed without a row, and the row was
added after the run. The open checks stand in ``signoff/pending``: DRC finds
the slices' SRAM pin-edge markers again inside each slice copy (540 M4 bends
and 772 M5 bends among them, DRC took 72 minutes over 259 windows), LVS 17
shorts, routing 100 markers, slack and electrical as in top-route.rst, the
macro check the early slice LEF, and levels the slice's failing run.
