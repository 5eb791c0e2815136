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

Run top-n (scratch, not built by make)
--------------------------------------

To measure the rest of the top on the new slice, the CTS database of
top-route-4 was copied to a scratch folder and routed there with a copy of
``flow/route.tcl`` from which the repair at global route was cut out (no
other change), then routed in detail, finalized and reported with the
flow's own scripts (64 iterations allowed, 8 threads). It is not a
product of ``make`` and not a final database: it stands for the top as
built from a clean global route without any timing repair after CTS.

- Global route: no overflow (115 s). Detailed route 793 s: markers by
  iteration 7,990, 1,033, 632, 36, 5, then 4 to the end: M6 spacing between
  top nets and the west edge of ``u_slice_2`` and ``u_slice_3`` at
  x 198.414 um (the row of run top-route-2, one more).
- Timing after extraction: setup at SS -14.5 ps (3 tile output endpoints,
  ``tile_out_data[28]``), hold -35.8 ps at SS, -25.0 ps at TT and -20.3 ps
  at FF (``config_k[2]_reg`` into ``cmd_k[2]_reg``, the ``axi_clk`` to
  ``clk`` paths of the earlier runs), 99 slew pins at SS (worst 396 ps),
  22 at TT, 26 at FF. These are the misses that the repair at global route
  was to take.
- ``signoff run signoff/periyar_top.toml -D out=<scratch> --out <scratch>``:
  IR passes (VDD 0.940% at ``wire5315``, VDD_SW 1.577% at the node of
  ``u_slice_2``, VSS 1.434% at ``u_slice_0``, against 2.1%), on the grid
  drawn within M9.W.5 and M6.W.2; clock slew passes (its pending row found
  nothing); rtl, equiv, bench, gatesim, coverage, grid and crossings pass;
  slack, electrical and routing stay open as listed above.
- ``make scan-flush-top`` on its netlist: **SCAN FLUSH PASS**, 18 chains
  (16 slice chains of 3,016 flops, 3,899 and 171 in the top's two), 52,326
  scan flops. The isolation cells with the RTL's pass term fix the fault of
  the own checks' row.
- ``make upf-check`` on its database: **0 failed**, the test-mode item
  (``--test-open test_mode=1``) included.
- ``make power-cycle`` on its netlist with the slice of run slice-route-5:
  **fails**. A slice control output, ``u_slice_1.peer_ready``, is unknown at
  cycle 605 with the clamps open (during job 5, before the power-down
  request is served), and from cycle 898 the clamp enable and the top's
  outputs are unknown. The run on the netlists of slice-route-2 and
  top-route-2 did not show this; the slice's netlist has changed since
  (71,638 cells at synthesis against 68,319). The cause was not traced in
  this session.

The sign-off run on the scratch top ended (2,326 s for its DRC)::

    SIGNOFF FAIL periyar_top (not signed off): 23 passed; failed: drc, clocks, record; open: routing, slack, electrical, levels

``drc`` and ``clocks`` failed only because their pending rows (M6.W.2 and
M9.W.5 in the grid; clock slew 83.1 ps) found nothing on this database: the
deck ran on 259 of its 1,295 windows with no M6.W.2 or M9.W.5 marker, so the
grid drawn within the width rules holds on the windows drawn. ``record``
failed because runs/signoff.csv holds top-route-2's hold and wire length.
``levels`` is open because the slice's whole run is OPEN. ``mutants``
passed. The rows stay, since they describe the top built by make (run
top-route-2), which this scratch database does not replace.
