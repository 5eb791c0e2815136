Top power grid and first placement
==================================

The top was built on the placed slice's abstract LEF and SS view. The grid
took several attempts, because pdngen repairs a "channel" (an area whose rails
cannot reach the straps above) only where it can add straps, and stops when it
cannot.

Channels that pdngen could not repair
-------------------------------------

A ``VDD_SW`` stripe in the spine's grid, meant to join the west and east
slices' switched straps along the middle channel, made pdngen give up on M5
at the east edge of the spine::

    [WARNING PDN-0178] Remaining channel (160.6200, 1.0710) - (166.1400, 250.5690) on M5 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The link is now one M8 strap, with V8 cuts to every switched M9 strap, drawn
by the script after pdngen in a gap of the M8 pattern. With rows in the
6.75 um channels the same error came back for each channel, since a channel
row lies far from any M8 strap of its rail::

    [WARNING PDN-0178] Remaining channel (201.1200, 169.9670) - (368.6400, 178.6330) on M5 for nets: VDD, VSS

The channels now have no rows. Rows exist in the spine only, so the port
registers stand at the spine's ends and edges and not under their pins, which
the plan had placed in the edge channels. This costs the tile and NIC ports
a longer route to their registers.

Drop at the bumps
-----------------

The solver hangs a block's whole current on one node at the block's centre,
and a slice draws about 80 mW at the estimate, so the drop at a slice or SRAM
node overstates what its pins see. The M9 width is therefore chosen by the
drop at the top's cells, and the drop at the block nodes is shown beside it.

=========  ==============  ==============  ==============
M9 width   VDD             VDD_SW          VSS
=========  ==============  ==============  ==============
2 um       3.81% / 0.74%   none / 3.84%    3.45% / 3.85%
4 um       2.53% / 0.54%   none / 3.43%    2.43% / 3.41%
6 um       2.08% / 0.46%   none / 3.20%    2.09% / 3.14%
=========  ==============  ==============  ==============

Each entry is the worst drop at the top's cells, then at the block nodes. The
spine's single M9 pair is twice the width in each row. At 6 um (12 um in the
spine) both of the cells' rails are within the top's 2.1% share, and all
three nets pass ``check_power_grid``. An earlier floorplan with the peer-list
SRAMs centred in the spine and a spine pair no wider than the others needed
10 um and still left 2.25% on ``VDD``.

Placement
---------

The first placement of the top spent minutes in legalization, moving port
and repair buffers from over the slices, where there are no rows, into the
spine. Those cells are now pulled sideways into the span of the rows first.

==================================  ==========
Figure                              Top
==================================  ==========
Cells at synthesis (slices apart)   18,800
Die, um                             365.58 x 341.01
Spine, um                           31.32 x 338.85
Utilization of the spine            55.2%
Worst setup slack, ps               -248.5
Total negative slack, ns            -1.10
Placement, s                        85
==================================  ==========

The worst paths end at ports. Three run from the core reset synchronizer to
the AXI ready outputs, which the reset gates, on ``axi_clk`` with the 940 ps
output budget::

    Startpoint: u_clk_reset_sync.second_stage_reg
    Endpoint: s_axi_awready (output port clocked by axi_clk)
    -248.5   slack (VIOLATED)

The worst ``clk`` paths, up to -51.5 ps, run from ``scan_in`` through the top
to a slice's scan input, and from a slice's scan output to ``scan_out``.

Not done
--------

The switched rail has no cell of the top on it, so its figure rests on the
lumped slice nodes alone. The slice's own drop, 0.3% at most at its cells,
adds to the top's. Sign-off's IR run, with each slice's own power and the
real bump pads, judges both.

Grid within the deck's width rules (trial, not yet built through)
-----------------------------------------------------------------

``flow/periyar_top/pdn.tcl`` now draws M9 as pairs of straps of at most
2 um (M9.W.5) and holds the M5 to M8 via arrays to 6 rows (M6.W.2). Its own
drop estimate was run on one top floorplan (built in a scratch folder on a
slice abstract written from the slice's ``4_scan.odb`` of run
slice-route-3), against the grid of commit 303d489 on the same floorplan:

============================  =======================  =======================
M9 width per net, um          earlier grid (at cells)  this grid (at cells)
============================  =======================  =======================
4                             VDD 2.28%, VSS 2.71%     VDD 2.31%, VSS 2.85%
6                             VDD 1.84%, VSS 2.32%     VDD 2.31%, VSS 3.19%
6, arrays not limited         --                       VDD 2.19%, VSS 3.07%
6, split cuts at 0.16 um      --                       VDD 2.28%, VSS 3.18%
10 (the earlier choice)       VDD 1.93%, VSS 2.39%     --
============================  =======================  =======================

The grid fixes the rules' causes but its estimate is worse on both rails:
the spine's always-on pairs fit only 4 of 2 um where one 12 um pair stood,
and the 6-row arrays remove cuts. It has not been run through the deck or
through sign-off IR; the top must not be built again on it before the spine
and VSS straps are strengthened. The top floorplan, scan and placement ran
on it (placement 239 s).

Isolation pass signal with the test-mode term (attempt, not in the flow)
------------------------------------------------------------------------

An OR gate ``iso_pass`` (clamp_enable_reg/QN or ``test_mode``) driving the
360 isolation gates, to fix the top's scan flush, was tried in the same
scratch build: the top's placement stopped in ``repair_design`` with
``[CRITICAL RSZ-2008] buffering pin wire2093/Y: wire step options empty``,
while the same build with the committed isolation script placed. The cause
was not traced, so the change was left out of the flow; the scan flush of
the top stays failing (see the pending rows).

Drop with the grid fed at its M9 pins (scratch run, 2026-12-22)
---------------------------------------------------------------

Sign-off's IR feeds a level's net over its block pins on their highest
layer, which for the top are the M9 straps (``define_pdn_grid -pins M9``);
the bump estimate above feeds only the straps under 16 um bump pads. The
grid script was run on one top floorplan (built in a scratch folder on a
slice abstract written from ``4_scan.odb`` of the slice at commit 38ab740)
with ``analyze_power_grid -source_type FULL`` in place of the bump file, for
the grid of commit 303d489's parent and the committed grid, at 2 um (the
first width of the loop, which both then kept):

==========================  ================  ================
Grid                        VDD at cells      VSS at cells
==========================  ================  ================
before the M9 split         1.25%             1.21%
committed (2 um M9 straps)  1.23%             1.31%
==========================  ================  ================

Worst cell on ``VDD`` in both: ``u_clock_gate_3.u_icg`` at (195.80,
232.47 um), on the spine's east edge. Fed at the M9 pins, the two grids
differ by at most 0.1 point, so the loss in the bump estimate comes from
M9 and the bump pads, which sign-off's IR does not model. The top is built
on the committed grid; its sign-off IR is the judge.

Isolation pass term with test_mode (second attempt, in the flow)
----------------------------------------------------------------

The isolation script now takes its pass term from the OR gate that
synthesis built for the RTL's clamp enable (clamp_enable_reg/QN or
``test_mode`` through its buffer, ``_19742_``, ``OR2x2``), found by its
inputs, and fails if no such gate exists. The same scratch top placed
with it (67 s, no RSZ-2008), with 360 isolation cells.

Drop judged from the bumps
--------------------------

The grid was revised again, and judged with the feed points that sign-off
now uses, in the record of the top's IR drop fed at the bumps. The width
loop above no longer keeps its widest width when none meets the share: the
grid stage fails instead.
