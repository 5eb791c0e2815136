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
