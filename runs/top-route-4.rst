Top runs top-route-3 and top-route-4: the top on the final slice views, with the RTL's clamp pass term
=====================================================================================================

Both runs build the top from synthesis with ``make``, on the final views of
the slice (``periyar_slice.lef`` and the SS, TT and FF Liberty views of the
slice's own run), after the isolation script took the RTL's clamp pass term
(commit d7a8c79, record of the top power grid) and the top's grid was drawn
within M9.W.5 and M6.W.2 (commit 9d6d498).

top-route-3 (slice views of run slice-route-4, commit d7a8c79)
--------------------------------------------------------------

Floorplan 10 s, pdn 152 s, scan 15 s, place 65 s, CTS 187 s (boundary
registers balanced to 550.4 ps at SS, mean 538.9 ps; 1,121 hold cells).
The global route ended its 40 rounds after 16 min 38 s with 275 overflows
(M5 170, M4 61, M7 24, M6 17, M3 1, M2 2), at the spine's north end
(x 180 to 220 um, y 320 to 340 um), where the NIC buses come in. The
repair at global route then ran in the incremental route, and
``repair_design`` stopped after 35 minutes::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route.tcl, 100 GRT-0232

The incremental route of the repair cannot start from a route with
overflow. ``flow/route.tcl`` was changed (commit 7ff1748) so that a level
routed with ``-allow_congestion`` repairs without the incremental route and
is then routed again whole.

top-groute-m (scratch, same slice views, commit 7ff1748)
--------------------------------------------------------

The same top, taken from its placement in a scratch folder through CTS and
the changed global route stage (2,887 s): first route 275 overflows, then
the repair (hold repair from -36.0 ps), then the whole route again in the
same session: 192 overflows, setup -17.9 ps (``tile_in_ready[2]``), hold
-12.1 ps. Not routed further.

top-route-4, first attempt (slice views of run slice-route-5)
-------------------------------------------------------------

With the views of run slice-route-5 the top's first global route ended
**without overflow** in 1 min 24 s. The slice's abstract differs from
slice-route-4's only in the top edge of its obstructions (159.731 against
159.827 um on every layer that ``write_abstract_lef -bloat_occupied_layers``
blocks), since the abstract blocks each layer up to its highest shape; that
is the only difference between the two runs' inputs to the top's floorplan
and route, and it was not traced further how 96 nm along the slices' edge
removed the overflow. The second, whole route after the repair then ended
with 112 overflows and hold at -36.4 ps at SS (from -23.5 ps before the
repair): routed again in the same session, the new route does not keep the
first one's result. The run was stopped at detailed routing.

The top is now routed like the slice: ``-allow_congestion`` left the top's
route settings (Makefile), so its global route must end clean, and the
repair reroutes only the changed nets (the incremental route).

top-route-4 (slice views of run slice-route-5, commit 8b63e1b)
-------------------------------------------------------------

Synthesis 12 s, floorplan 11 s, pdn 193 s, scan 19 s, place 115 s, CTS
321 s. The grid script's bump estimate (``reports/ir_sizing.txt``) kept
6 um of M9 per net (3 pairs of 2 um straps in each 25 um, 4 pairs in the
spine): at the cells VDD 2.30% and VSS 2.73%, at the slice nodes VDD_SW
2.46%; sign-off's IR, fed at the M9 pins, was not reached. CTS: registers
at SS 456.4 to 572.4 ps (mean 506.7 ps), at FF 228.5 to 296.4 ps; worst
register clock pin slew 53.8 ps at SS; 1,050 hold cells.

The first global route ended without overflow (0 on every layer, 1 min
24 s). Before the repair: setup +32.5 ps, hold -23.5 ps (TNS -1.29 ns) at
SS. The repair in the incremental route took 28 minutes: ``repair_design``
4 slew violations (6 buffers), no setup violation, hold repair of 324
endpoints to +5.0 ps with 391 cells added, each round legalized and
rerouted incrementally (16 legalizations). The incremental route of the
changed nets then stopped after 28 minutes more::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route.tcl, 150 GRT-0232

So neither way of repairing at global route works on the top yet: the whole
reroute after the repair leaves overflow (112, first attempt above) and
undoes the hold repair, and the incremental route cannot place the repair's
hold buffers in the spine without overflow. The top's final database was not
built in this session. Two ways are open for the next run: hold repair at
the tree stage against a margin that covers the step from placement to
global-route parasitics (the top lost 28.5 ps of hold between the two), so
that the repair at global route has little to add; or a repair after
detailed routing whose route converges (the ECO stage). A scratch top routed
from the clean first route without the repair (run top-n, below, if it
finished) measures the rest of the top on the new slice.
