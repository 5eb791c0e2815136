Top: kept port registers, clock trunk, far clock sinks, fixed isolation gates
=============================================================================

Runs top-route-9 (commit 53ba23d), top-route-10 (16442dd) and top-route-11
(2dc2a06), each built by make from synthesis (9, 10 from the floorplan, 11
from the ECO) on the views of the signed-off slice (slice-final-2, whose
databases these commits rebuild byte for byte).

Causes
------

The misses of run top-route-8 (signoff-top-9) traced to four causes.

``tile_out_data[219]`` (-27.4 ps at SS) started at ``tile_out_data[27]_reg``,
which drove bits 27, 91, 155 and 219 of all four tile ports. The RTL gives
each tile port its own output register, but the four copies are written
alike and ``opt_merge`` made one flop of them, so one ``BUFx2`` and an
``INVx2`` with a fanout of four carried the bit about 300 um from the spine
to four pin windows::

    place3748/Y (BUFx2_ASAP7_75t_R)  25.5 fF  210.7 ps slew   96.9 ps
    place3747/Y (BUFx3_ASAP7_75t_R)  22.9 fF  135.8 ps slew  130.5 ps
    _17492_/Y (INVx2_ASAP7_75t_L)     19.7 fF  149.8 ps slew  145.3 ps

The four port-valid registers (79.3 ps from the port registers' mean at
SS), the AXI reset synchronizer (removal -15.4 ps in shift, its clock 97 ps
after the scan clock's mean) and the AXI write-valid register (146.9 ps of
clock slew at TT) hung on buffers of the far-sink repair. Each such buffer
was hung below the tree buffer whose far sinks it took, a stage deeper
than the rest of the tree, and a lone far sink got none.

Hold into ``u_slice_0/peer_data`` (-12.2 ps at FF on 45 pins) came from the
ECO. It put a buffer at the head of the delay chain, on the port buffer's
net, which also fed the slice gates' buffer 150 um away. Routed again, that
net slowed the gates' clock at FF from 73.9 to 108.5 ps at the gates'
buffer (input slew 153 to 250 ps), and the hold repair had not seen it.

In run top-route-9 the ECO stopped on RSZ-3017 at ``iso_slice0_bist_busy/A``.
The isolation gates are fixed beside their slice pins at the floorplan, but
the power-grid stage unplaced every top cell after its rough placement for
the power estimate, and placement then took 189 of the gates more than
20 um away, up to 134 um, on nets that no repair may buffer (301 ps of slew
at ``iso_slice0_bist_busy/A``).

Fixes
-----

- Synthesis keeps the tile ports' output registers as written
  (``KEEP_REGISTERS``): 264 flops where there were 66, 19,298 cells at
  synthesis (18,754 before).
- Far-sink buffers are siblings of the tree buffer, on its input net, and
  a lone far sink gets one too (``flow/periyar_top/clock_sinks.tcl``).
- A trunk of three ``BUFx12f`` repeaters runs from the clock port's buffer
  to the slice gates' centre, where the gates' buffer and the delay chain
  of the top's tree part (``flow/cts.tcl``).
- The power-grid stage unplaces only cells that are not fixed. Far-load
  buffering passes over dont-touch nets.

Results
-------

==================================  ===============  ===============  ===============
Figure                              top-route-8      top-route-9      top-route-10
==================================  ===============  ===============  ===============
Register clock skew at SS (tree     126.8 ps         71.6 ps          74.0 ps
stage)
Worst register clock slew at SS     180.4 ps         46.6 ps          40.3 ps
(tree stage)
Mean register clock at SS (tree     463.4 ps         528.0 ps         523.3 ps
stage)
Global route                        0 overflows      0 overflows      0 overflows
Detailed route                      0 markers        0 markers        0 markers
Setup at SS before the ECO          -5.7 ps          +24.7 ps         +31.8 ps
Hold at FF before the ECO           -8.9 ps          -1.8 ps          -16.2 ps
ECO                                 304 nets,        stopped on       656 nets,
                                    56 markers kept  RSZ-3017         0 markers
Setup at SS (final)                 -27.4 ps         not reached      +33.2 ps
Hold at FF (final)                  -12.2 ps         not reached      +4.2 ps
Slew pins over 320 ps at SS         2                not reached      3 (329.3 ps)
==================================  ===============  ===============  ===============

Sign-off on top-route-10, ``signoff run --only slack,electrical,routing,clocks``
(run signoff-top-10): routing passes, slack and clocks pass (their pending
rows were then removed), electrical open on three slew pins::

    fail slew/func/SS: 3 pins over; worst place3236/Y 0.3293 ns (at most 0.32),
      wire4900/A 0.3244 ns (at most 0.32)

``place3236/Y`` read 312.4 ps on the routed top before the ECO, under the
limit but inside the ECO's 10% margin, and 329.3 ps after it, with no change
to its cell. The ECO's far-load buffering looked only at nets over the limit.
At the top it now takes nets within 10% of it (``ECO_FAR_LOAD_SLEW_MARGIN``),
77 on the routed top-route-10 by a scan of its pins' slews, block pins left
out since the slice view gives them no limit.

The clock latency grew by about 60 ps with the trunk (mean 523 ps at SS at
the tree stage), which the plan's 100 ps between the levels does not feel,
since the trunk is common to both.

Runs top-route-11 and top-route-12
----------------------------------

Run top-route-11 (commit 2dc2a06) ran the ECO again on the routed database
of top-route-10 with far loads also buffered within 10% of the slew limit.
Run top-route-12 (commit 672f5fd) was built by make from the place stage in
a second build folder, with the held outputs' port buffers rebuilt and the
far-load buffering leaving a net alone when every load is far and its driver
is a buffer at least as strong as the new one.

==================================  ===============  ===============
Figure                              top-route-11     top-route-12
==================================  ===============  ===============
Detailed route (ECO)                0 markers        0 markers
Setup at SS (final)                 +41.6 ps         -98.0 ps
                                                     (tile_out_last[3])
Setup at TT (final)                 +11.6 ps         not read
Hold at FF (final)                  +4.3 ps          +4.0 ps
Slew pins over 320 ps at SS         3 (416.2 ps)     6 (611.7 ps)
==================================  ===============  ===============

The three slew pins of top-route-11 (``wire5795/A`` 416.2 ps,
``place3637/A`` 400.1 ps, ``place3699/A`` 344.5 ps at SS) were inputs of
long single-load nets whose ``BUFx6f`` and ``BUFx16f`` drivers the
far-load buffering had replaced by a ``BUFx4f`` beside the driver: a
buffer that takes every load only moves the whole wire onto itself.

The full sign-off run on top-route-11 (signoff-top-11, with ``--record``,
3,891 s in drc) ended SIGNOFF FAIL with 25 checks passed, slack and clocks
among them. It failed structure, equiv and rtl on 16 loops and 16 fighting
drivers on ``scan_out[15:0]``: the held outputs' port buffers had moved each
port to a new net and left the port's name on the driver's net, which the
written netlist joined to the port. Electrical stayed open on the three
pins. Commit 672f5fd keeps each port on its own net and moves the driver to
a new one; the placed top of top-route-12 has each ``scan_out`` port alone
on its net.

In top-route-12 the rule that left strong drivers alone kept their wires
unbuffered, and ``tile_out_last[3]``'s output buffer ``output4536`` saw
611.7 ps at its input, the path's setup miss of -98.0 ps at SS. The
database of that run was lost with its machine before the net was read in
full, so the driver and length of that wire were not recorded. The ECO at
the top now splits such a wire into pieces of at most 60 um, each driven
by a new ``BUFx4f`` placed along one of the two L-shaped routes from the
driver to the far loads' centre, the route with more places outside the
slices and SRAMs (``ECO_REPEATER_UM``, ``flow/eco_moves.tcl``). A buffer
goes beside the driver first only where it helps there: some loads are
near, or the driver is weaker than the buffer. The slice keeps the rule as
it was (no repeaters).

Run top-route-13
----------------

Run top-route-13 (commit cd2c7c6) was built by make from synthesis in a
second build folder on the slice of the clean sign-off run (its
``9_eco.odb`` again equal byte for byte to slice-final-2's). Its place stage
is that of top-route-12, and so were its wires: the global route ended
without overflow and the detailed route with 0 markers after 755 s. The
ECO then added repeaters after repair_design, as commit e3ca475 had it:

==================================  ==============================
Figure                              top-route-13
==================================  ==============================
Slew pins over 320 ps, routed,      1 (``output4536/A``, 430.1 ps)
before the ECO
Nets given repeaters (after         101, with 178 buffers
repair_design)
ECO route                           208 markers after 64
                                    iterations, 117 on new nets
Setup at SS after the ECO           -94.8 ps (``tile_out_last[3]``)
Hold at FF after the ECO            +4.6 ps
Slew pins over 320 ps after the     1 (``output4536/A``, 592.8 ps)
ECO
==================================  ==============================

The port register of ``tile_out_last[3]`` stands in the spine at
(192.0, 278.5) um and its output buffer at the pin, (278.4, 3.9) um. The
place stage's repair had strung six ``BUFx16f`` along the wire, and their
legalization took the last four from over the south-east slice into the
centre channel at y = 169 um, so that the last of them drove 190 um straight
across the slice to the output buffer::

    wire5010  BUFx16f  (249.4, 169.4)
    wire5708  BUFx16f  (253.1, 169.4)
    output4536/A       (278.4,   3.9)   430.1 ps routed

Repair_design in the ECO put one more ``BUFx16f`` beside ``wire5708``, and on
the placement estimates of that new net the slew read under the margin, so
the far-load buffering after it never saw the net. Its repeaters went on
101 nets within the margin, in the spine, where 117 of the route's 208
markers lie on their nets.

The ECO now adds repeaters first, on the routed wires over the limit
(margin 0), before repair_design changes them. Candidate routes are the two
L-shaped ones and those along a channel between the slices, and the
shortest on which every place lies in rows within half a piece is taken.
On the trimmed database of top-route-13 the wire above gets five repeaters
through the centre channel, the spine and the south channel, one gap of
91 um left where a peer-list SRAM fills the spine. With the margin of 10%
the same call took 261 nets and 536 buffers, so the margin stays with
repair_design.

Run top-route-14 and sign-off run signoff-top-12
------------------------------------------------

Run top-route-14 (commit 0956cb5) ran the ECO and final stages by make on
the routed top of top-route-13, with the repeaters first. The slice's ECO
ran again for its changed script and wrote the same ``9_eco.odb`` byte for
byte. The ECO put 295 repeaters on the routed wires over the limit (the
tile_out_last[3] wire took five, through the centre channel, the spine and
the south channel), 81 far-load buffers after repair_design and 92 hold
buffers, and its route ended with 0 markers.

==================================  ===============  ===============
Figure                              top-route-13     top-route-14
==================================  ===============  ===============
ECO route                           208 markers      0 markers
Setup at SS (final)                 -94.8 ps         +27.1 ps
Hold at TT (final)                  not read         -11.6 ps
Hold at FF (final)                  +4.6 ps          -24.0 ps (38)
Slew pins over 320 ps at SS         1 (592.8 ps)     2 (361.0 ps)
==================================  ===============  ===============

The full sign-off run signoff-top-12 on top-route-14 (``--record``) ended
SIGNOFF FAIL with 24 checks passed, drc among them in 1,952 s. Structure,
equiv and rtl failed only on their pending rows, under which nothing fails
any more (the ``scan_out`` loops are gone), and the rows were removed.
Slack and electrical stay open::

    fail hold/func/FF: -0.024006 ns (at least 0), bist_fail[29]_reg/QN to
      u_axi_regs.bist_fail_q[29]_reg/D; 38 of 10759 endpoints miss
    fail removal/shift/FF: -0.013999 ns (at least 0), axi_rst_n to
      u_axi_reset_sync.first_stage_reg/RESETN; 2 of 6 endpoints miss
    fail slew/func/SS: 2 pins over; worst place2572/A 0.361 ns (at most 0.32)

The hold misses all end at ``axi_clk`` registers of ``u_axi_regs`` fed from
``clk`` registers. At FF the capture clock of ``bist_fail_q[29]`` arrives at
346.1 ps after the ECO against 319.0 ps on the trimmed database that its
hold repair saw, and nearly all of it is the stage of the branch buffer
``clkbuf_3_5_0_axi_clk`` (46.3 ps before, 71.4 ps after). The launch clock
changed by less. Which of the ECO's changes slowed that stage (a rerouted
clock net beside the new cells of the centre channel is the likeliest) was
not traced. The two slew pins are inputs of ``BUFx6f`` buffers at the
spine's centre, each driven by a ``BUFx3`` 142 to 154 um up the spine. Their
wires were under the limit before the ECO's route, so the repeaters did not
take them.

Own checks and acceptance runs on slice-final-2 and top-route-14 (commit
0956cb5):

==============================  ===================================================
Check                           Result
==============================  ===================================================
flat timing                     setup passes in every mode at SS and FF (func
                                +6.3 ps at SS); hold fails at FF (-24.0 ps in func
                                and slices_off, the top's misses above) and in
                                shift at SS (-3.5 ps, axi_rst_n removal)
plan targets                    pass; skew across the slice pins 51.6 to 81.5 ps
                                at SS, 32.9 to 54.0 ps at FF
scan flush                      both pass; top chains 16 and 17 hold 4,097 and 171
                                flops, each slice chain 3,016
four-state reset                passes on the top's RTL, the slice netlist and
                                the netlists of both levels
power cycle                     passes, 4,509 cycles in 693 s; all 5 bad netlists
                                caught
BIST on the netlists            passes clean; fails on the slice SRAM and the
                                peer-list SRAM stuck bits (385 to 391 s a run)
UPF check                       0 failed
IR sum at 1.25 times            VDD_SW 2.27%, VSS 2.09%, VDD 1.09% against 3%
hand-off                        ``make handoff`` wrote every view in 69 s
==============================  ===================================================

A ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, started
at commit f5b6b36, built the slice from synthesis (run slice-final-3, its
ECO stage on the scripts of commit e3ca475; synthesis 54 s, placement
622 s, tree 269 s, global route 458 s, detailed route 2,076 s to 0
markers, ECO 965 s) and signed it off: signoff-slice-9, SIGNOFF PASS with
28 checks passed, every figure in ``runs/signoff.csv`` unchanged. Its
``9_eco.odb`` is the one of slice-final-2 byte for byte. The run's top part
was stopped by hand at its ECO, since its place stage was that of
top-route-13, which had already shown the misses above.
