Top IR drop fed at the bumps
============================

The top's grid feeds three nets from a 50 um bump array centred on the spine
and the middle channel: ``VDD`` bumps over the spine column, ``VDD_SW`` bumps
over the slices and ``VSS`` bumps in between, like a chessboard. The
specification gives the top 2.1% of static drop at the workload's power,
measured from the bumps to the slice pins and to the top's cells. Until this
run the sign-off configuration fed each net along its whole M9 straps, and
the grid script kept its widest strap width even when no width met the share.

Feed points and their check
---------------------------

``flow/periyar_top/pdn.tcl`` now writes the feed points of every bump and
uses them for its own estimate. A bump is fed at each crossing of its net's
M9 and M8 straps that lies under its 16 um pad and holds V8 cuts, which are
the solver's only nodes on M9. Sign-off turns each point into a square as
wide as the strap, so the same crossings are fed in both tools. The points
are written to ``build/periyar_top/reports/power_sources.toml``, committed as
``signoff/periyar_top.power.toml`` and added to the top's sign-off
configuration as a second include beside the locked limits file
(``signoff validate`` accepts the two ``[power]`` tables together). The grid
stage fails when the committed file differs from the one it computes. On the
first build below, with an empty committed file, it stopped with::

    Error: pdn.tcl, 485 ./signoff/periyar_top.power.toml differs from the power sources of this grid, build/periyar_top/reports/power_sources.toml

The committed file has 178 points: 28 on ``VDD``, 64 on ``VDD_SW`` and 86 on
``VSS``.

Estimate
--------

The estimate spreads 3 W/mm2 over the spine's cells (31.8 mW) and adds
5 mW for each peer-list SRAM. The slices draw 3.2 W/mm2 (82.3 mW each),
since the slice's own sign-off at release 1.0 measured 81.3 mW, above the
77.2 mW that 3 W/mm2 gives. Against the measured workload of release 1.0
(347.9 mW in all, 22.6 mW of it in the top's own cells and SRAMs), the
estimate stays above the measured power at every load of the top's grid.
M8 and M9 take sign-off's 0.4 ohm a square, where the extraction rules gave
0.34 and 0.36.

The solver hangs a slice's whole current on one node at the slice's centre
and reaches it through the slice's own M6 pins. With M6 given no
resistance, the drop at that node fell from 2.46% to 0.49% on ``VDD_SW``
(6 um grid of e3dfced), so four fifths of the figure is the spread over the
slice's M6 straps, which the slice's own 0.3% covers. The grid stage
therefore judges the slices at their pins, in a second run with M6 of no
resistance, and shows the centre node beside them.

Cause of the drop
-----------------

On the grid of e3dfced the worst ``VSS`` cells stood at the spine's east
edge, between the spine's ``VSS`` bumps (which are 100 um apart). Runs with
one layer at a time made ideal showed M9 and M5 as the main paths, the vias
from M5 to M8 (0.19 points) and M8 with V8 (0.21 points) as minor ones. The
drop map showed a further 0.6 to 0.8 points across the last 6 um of the
spine's rows on the east side. Three faults lay behind it:

- The side pairs of M9 stood under the midway column next to the spine on
  the east side only. Their ``VDD_SW`` strap lay over the spine's edge,
  pdngen dropped the spine's last ``VSS`` strap beside it, and the spine
  carried 6 um of ``VSS`` on M9 against 8 um of ``VDD``.
- The spine's M5 straps stopped 5.67 um short of the east slices. pdngen
  applied the east slices' halo, meant for their edge channel, on the
  spine's side, so the rows' last 6 um reached M8 only through their M1
  and M2 rails.
- The spine's ``VSS`` straps on M8 and the slices' ``VSS`` straps lay on the
  same tracks but in different grids, with a gap of 2 to 3.8 um between
  them, so the ``VSS`` bumps over the slices next to the spine did not feed
  it.

Attempts
--------

Each row is the kept or last width of one build of the grid stage, on the
same floorplan and estimate. Figures are the worst drop at the workload's
estimated power, at the top's cells, then at the slice pins and at the slice
centre nodes. The share is 2.1%.

==========================================  =====  ==============  ================  ==============
Grid (M9 width)                             VDD    VDD_SW          VSS               Result
==========================================  =====  ==============  ================  ==============
e3dfced (2 um)                              3.65%  1.43% / 4.13%   4.08% / 1.16%     over
e3dfced (6 um)                              2.37%  0.79% / 3.15%   3.27% / 0.66%     over
side pairs mirrored, spine pairs over the   2.30%  0.79% / 3.16%   2.86% / 0.67%     over
whole spine (6 um)
and no halo on the spine's side (6 um)      2.04%  0.79% / 3.16%   2.12% / 0.67%     over
and ``VSS`` joined on M8 at both spine      2.04%  0.79% / 3.16%   1.91% / 0.69%     within
edges (6 um), run top-pdn-2
same, 4 um, run top-pdn-2                   2.36%  0.76% / 3.16%   1.91% / 0.66%     over
==========================================  =====  ==============  ================  ==============

The ``VSS`` figures are at the cells, then at the slice pins; its centre
nodes read 3.33% to 4.42%. ``VDD`` has no slice, and ``VDD_SW`` no cell of
the top. The first four rows ran on a scratch floorplan built on an
abstract written from the slice's ``5_place.odb`` of the same build, where
the last grid gave the same figures within 0.01 points.

Grid stage on the slice's final views
-------------------------------------

Run top-pdn-2 (``make pdn-top``) on the slice views of the reference build
at e3dfced::

    M9 width, worst drop at the top's cells, at the slice pins and at the slice centres
     2.0 um  VDD 3.79% / 0.00% / 0.00%  VDD_SW 0.00% / 1.43% / 4.13%  VSS 2.89% / 1.20% / 4.42%
     4.0 um  VDD 2.36% / 0.00% / 0.00%  VDD_SW 0.00% / 0.76% / 3.16%  VSS 1.91% / 0.66% / 3.40%
     6.0 um  VDD 2.04% / 0.00% / 0.00%  VDD_SW 0.00% / 0.79% / 3.16%  VSS 1.91% / 0.69% / 3.33%
    kept 6.0 um

The stage keeps 6 um and passes. ``VDD`` at the top's cells has 0.06 points
of margin, at the west end of the spine's rows by the middle channel. Scan
insertion and placement ran on it (run top-place-3: worst setup slack
+76.1 ps, no negative slack, 131 s), and the floorplan check passed with
0 failed.

Sum of both levels
------------------

``make own-checks`` now runs ``make ir-sum``, which adds for each rail the
top's drop at each slice's pins to the slice's own drop, both from the
sign-off runs and scaled to 1.25 times the workload's power, and holds the
sum to 3%. It also requires the top's run to feed every rail at its
``power.sources``. Sign-off's voltage file gives the slice only as its centre
node, so the top's figure at the slice pins is that node's, which is above
the drop at the pins.

The script was run on run folders built from the two flow estimates (the
top's grid stage above, the slice's ``flow/periyar_slice/ir.tcl``), in place
of sign-off runs::

    rail     top at slice pins % top at cells %  slice %   sum %  limit %  verdict
    VDD_SW                  3.95              -     0.30    4.25     3.00  FAIL
    VDD                        -           2.55        -    2.55     3.00  pass
    VSS                     4.17           2.39     0.29    4.46     3.00  FAIL

With one voltage in the top's ``VSS`` file made unreadable it stopped::

    FAIL  /tmp/h1s/irtest/bad/ir/VSS.voltage.csv:1001 cannot be read: ['PHY_EDGE_ROW_1200_3_Right_2442', 'VSS', 'M1', '196.3440', '325.0800', '0.00x1']
    ir sum: stopped

Not run
-------

The top has not been routed on this grid, so neither sign-off's IR fed at
the bumps nor the sum on sign-off runs has been run. Sign-off's IR with
bump sources was tried on the earlier grid, on the routed database of a
reference build of e3dfced before its last stages (``8_route.odb``), with
the points that the grid stage's rule gives on that grid (42, 64 and 95)
and each slice at the 81.3 mW of release 1.0, since no sign-off run of the
slice was at hand. Its power check stopped before the drop was computed::

    error run: the parasitics do not fit the layout (instance scan_out_driver\[17\]:A not found)

so no sign-off figure fed at the bumps exists yet for either grid. On the estimate, the
centre node of each slice reads 3.16% on ``VDD_SW`` and 3.33% on ``VSS``,
which sign-off's ``drop/VDD_SW`` and ``drop/VSS`` will read against 2.1%, and
which keeps the sum above 3%. At the pins the top's share holds (0.79% and
0.69%, or about 1.3% with the slice's 0.3% at 1.25 times the power).
