Slice run slice-route-4: the same flow built again, drop map and markers read
============================================================================

The build folder was empty at the start of this session, so the slice was
built again from synthesis with ``make abstract-slice`` at commit d7a8c79,
whose slice flow is that of run slice-route-3 (commit 303d489; the commits
between changed only the top's flow, the UPF check and documents). Stage
times (s): synthesis 38, floorplan 8, pdn 39, scan 25,
place 327, CTS 194, global route 310, detailed route 1,557, final 31,
abstracts 40, 42 and 36, on this session's machine.

Every figure repeated run slice-route-3's: global route repair from
-51.13 to -11.69 ps setup and -4.14 to +2.56 ps hold, 1,077 hold cells at
CTS, 4 router markers at the end, final SS setup -6.09 ps and hold +18.39
ps, the same 49 slew pins. The stamps and pinned thread counts make the
stages repeat.

``signoff run signoff/periyar_slice.toml --record -j 4`` on it (run
signoff-slice-4): **SIGNOFF OPEN**, 24 passed, open only on pending rows:
routing, ir, slack, electrical. ``record`` was not applicable (``--record``
wrote runs/signoff.csv). A first attempt through ``make signoff-slice`` ran
beside the top's make and stopped: both makes rewrote the slice's floorplan
stamp at once (``stamps/floorplan`` deleted on error), so the levels' makes
are not run side by side any more.

IR drop map (sign-off's ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``)
------------------------------------------------------------------------

========================  ===========================  ============
Node                      Place (um)                   Drop
========================  ===========================  ============
clkbuf_sram_9 and _8      12.096, 79.65                VDD 0.320%
PHY_EDGE_ROW_291/290      11.556, 79.65 (row end cap)  VDD 0.314%
heap SRAM nodes           5.29 or 63.38, 34 to 128     VDD 0.229 to 0.238%
clkbuf_sram_0 and _1      12.096, 139.86               VSS 0.287%
clkbuf_sram_4 and _5      12.096, 110.16               VSS 0.265%
========================  ===========================  ============

Each of the worst nodes is a pair of SRAM clock leaf buffers
(``BUFx8`` to ``BUFx12f``, clocked every cycle) that legalization put side by
side at the west end of a row that the heap SRAM's 2 um keep-out cuts, at
x 11.556 um, while the first core M5 straps east of the keep-out stand at
x 12.82 (VSS) and 13.01 um (VDD) (read from ``3_pdn.odb``). A row's end is
fed from one side only, through the M1 and M2 rails. The fix moves the
buffers 4.5 um out from the SRAM's pin edge, between M5 straps of both
rails (``flow/cts.tcl``).

Router markers at run store SRAM B
----------------------------------

``reports/droute_drc.rpt`` and the DEF: ``net4662`` runs on M5 at
x 79.260 um from y 17.484 to 24.780 um and turns west on M4 at y 24.780
through a V4 whose M4 end reaches x 79.283 um, 7 nm from the M4
obstruction of ``u_store.u_run_b.u_ram`` (west edge x 79.29 um, the side
without pins); ``u_store.u_run_a.ram_write_data[21]`` does the same at
y 25.164 um. The fix blocks one M5 pitch along the plain edge of every
SRAM during routing (``flow/route.tcl``).

Both fixes run in a build of their own (run slice-route-5), begun from this
run's placement.
