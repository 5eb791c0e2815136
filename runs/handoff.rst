Hand-off views, power intent and IR sum
=======================================

These runs read the databases of commit 7617d21 in ``build/`` from a
checkout of ce31f43, and write only into their own output folders. Each
used two threads.

Run handoff-1
-------------

``make handoff HANDOFF_DIR=...`` took 82 s. It copied the slice's views, the
netlists, the SPEF of each level and the constraints, streamed the top
without its slices from the final DEF, and wrote the top's abstract LEF and
its SS, TT and FF timing models in three OpenROAD sessions, one corner each.

====================================  ============  =========================================
File                                  Size, bytes   Source
====================================  ============  =========================================
gds/periyar_top.gds                   145,995,900   ``build/periyar_top/6_final.gds``
gds/periyar_top_without_slices.gds    40,669,276    ``scripts/def2gds.py`` on the top's DEF
gds/periyar_slice.gds                 105,220,574   ``build/periyar_slice/6_final.gds``
lef/periyar_top.lef                   160,609       ``scripts/handoff_views.tcl``, SS session
lef/periyar_slice.lef                 94,332        ``flow/abstract.tcl``
lib/periyar_top_ss.lib                800,878       ``scripts/handoff_views.tcl``
lib/periyar_top_tt.lib                795,675       ``scripts/handoff_views.tcl``
lib/periyar_top_ff.lib                794,477       ``scripts/handoff_views.tcl``
lib/periyar_slice_ss.lib              375,783       ``flow/abstract.tcl``
lib/periyar_slice_tt.lib              375,477       ``flow/abstract.tcl``
lib/periyar_slice_ff.lib              375,202       ``flow/abstract.tcl``
netlist/periyar_top.v                 4,128,178     ``build/periyar_top/6_final.v``
netlist/periyar_slice.v               13,792,317    ``build/periyar_slice/6_final.v``
spef/periyar_top.spef                 51,057,829    ``build/periyar_top/6_final.spef``
spef/periyar_slice.spef               118,839,605   ``build/periyar_slice/6_final.spef``
sdc/periyar_top/ (5 files)            4,797         ``constraints/periyar_top/``
sdc/periyar_slice/ (2 files)          3,828         ``constraints/periyar_slice/``
upf/periyar_top.upf                   1,942         ``rtl/periyar_top.upf``
scan/periyar_top_chains.txt           177,701       ``build/periyar_top/scan_chains.txt``
scan/periyar_slice_chains.txt         513,031       ``build/periyar_slice/scan_chains.txt``
====================================  ============  =========================================

The rising clock-to-output of ``tile_out_valid`` from ``clk`` reads 1,150,
878 and 724 ps for its first table entry in the SS, TT and FF models, so each
corner's model has its own delays. Each level has one SPEF, because the
kit's one set of extraction rules serves all three corners.

The handed-off top GDS is not the one that the sign-off judged: it was
streamed again after the sign-off run, once the GDS stage also depended on
the slice LEF (SHA-256 2bfe5ed7 against d84be7dd in the sign-off report).

With ``slice`` pointed at an empty folder (EMPTY below) the target stopped
before writing anything::

    handoff: missing EMPTY/6_final.gds
    ...
    handoff: missing EMPTY/periyar_slice_ff.lib
    make: *** [mk/handoff.mk:24: handoff] Error 1

Run upf-check-1
---------------

``make upf-check`` reads ``rtl/periyar_top.upf`` and checks it against both
final databases and netlists in 25 s. 86 items pass and one fails::

    ok    ISO_SLICE_OUTPUTS: none of the 1502 register, block and port inputs that the outputs
          reach follows them while the enable is asserted (0 do: ; 0 cones too wide to judge: )
    FAIL  ISO_SLICE_OUTPUTS: no always-on cell passes a slice output on before its clamp
          (264 cells: 3 AND2x2_ASAP7_75t_L, 23 AO21x1_ASAP7_75t_L, 52 AO22x1_ASAP7_75t_L,
          19 BUFx2_ASAP7_75t_R, 52 BUFx3_ASAP7_75t_R, 8 INVx1_ASAP7_75t_L, 105 OA21x2_ASAP7_75t_L,
          1 OA222x2_ASAP7_75t_L, 1 OR2x2_ASAP7_75t_L; ...)
    upf check: 1 failed

With the enable asserted no register, SRAM or port follows a slice output,
so the clamps work. But 264 cells of the always-on top take a slice output
before it is clamped, and their inputs float while ``VDD_SW`` is off. 71 of
them are buffers that placement added on the long slice output nets
(``place*``). The other 193 come from synthesis: the design is flattened, the
four slices' clamps share one enable, and Yosys moved the AND behind the
multiplexers that choose among the slices' ``out_data``, so 464 gates, many
of them AO21 and OA21, now act as clamps. The fix, not made here, is to keep
``slice_clamp`` as a hierarchy of its own through synthesis, keep its gates
and the nets between the slice pins and them untouched in repair, and check
again.

The first version of the netlist check ended the search at the first cell
whose output no longer depended on a slice output, and compared that cell
with and without the clamp. It reported 70 differences that were not real,
because the enable also reaches logic other than the clamps in the flat
netlist. The check now compares, at every register, SRAM and port input that
a slice output reaches, the logic cone with the outputs free against the
cone with them at the clamp value, under the same constants.

Bad inputs, each made to fail once:

===============================================  ==========================================================
Input                                            Result
===============================================  ==========================================================
``VDD_SW`` renamed ``VDD_SWITCHED`` in a copy    FAIL, 8 more items: the database's supply nets, the
                                                 slices' ``VDD`` pins, the grid over the slices
``-clamp_value 1`` in a copy                     FAIL, ``slice_clamp`` holds every output at 0
``set_retention`` added to a copy                FAIL, no retention strategy
The enable given as ``clamp_enable_reg/QN`` = 1  FAIL, 986 of 1,502 inputs follow the slice outputs
===============================================  ==========================================================

Run top-ir-2
------------

The top's sign-off IR check passed every rail in the recorded run, with
0.00% on ``VDD_SW``. Its ``ir/VDD_SW.log`` shows why::

    Net              : VDD_SW
    Total power      : 0.00e+00 W

Both sign-off runs of 7617d21 started together at 15:55, and the top's ir
check ran at 16:10 before the slice's run had written its power at 16:27, so
every slice was given 0 W. The ir check was run again on the same databases,
``signoff run signoff/periyar_top.toml --only ir -j 2 --out TOP_IR``, with
TOP_IR a folder outside ``build/``, and took the slice's 81.2 mW for each
copy::

    FAIL  ir           1 of 3 items passed, 280 s
            fail drop/VDD_SW: 2.4267 % (at most 2.1), 17 mV at u_slice_0 (86.94, 87.532)
            fail drop/VSS: 2.1729 % (at most 2.1), 15.2 mV at u_slice_2 (278.64, 87.148)

==========  ============================  ==========================
Rail        Sign-off run of 7617d21       top-ir-2
==========  ============================  ==========================
``VDD``     0.51%                         0.51%
``VDD_SW``  0.00%, 0 mW drawn             2.43%, 325.0 mW drawn
``VSS``     0.49%                         2.17%
==========  ============================  ==========================

The top therefore misses its 2.1% share on both rails that carry the slices'
current.

Run ir-sum-1
------------

``make ir-sum IR_TOP_RUN=TOP_IR`` adds the
top's drop at each slice's node (top-ir-2) to the slice's own worst drop
(sign-off run of 7617d21). The sign-off computes the drop at the workload's
power, so the sum is scaled by 1.25, which is exact for a static drop::

    rail                           top %  slice %   sum %  limit %  verdict
    VDD_SW to the slices' VDD       3.03     0.64    3.67     3.00  FAIL
    VDD to the top's cells          0.63        -    0.63     3.00  pass
    VSS from the slices             2.72     0.61    3.33     3.00  FAIL
    VSS from the top's cells        0.61        -    0.61     3.00  pass

The slice's figure is the centre of a heap SRAM, where the solver hangs the
macro's whole current. At the slice's standard cells alone the figures are
0.33% on ``VDD`` and 0.25% on ``VSS``, which still leave sums of 3.36% and
2.97%. The top's figure at a slice is likewise the node at the slice's
centre that carries its whole current, and the sign-off feeds each rail over
its whole M9 straps rather than at the bumps. The figures rest on SRAM power
that adds the SRAM models' own Liberty power to the specification's analysis
power (60.5 of 81.2 mW in a slice), so they are estimates.

The run also writes ``build/ir_sum/ir_VDD_SW.png``, ``ir_VDD.png`` and
``ir_VSS.png``. Each shows the summed drop at 1.25 times the power over the
die, from blue (0) through green and yellow to red at the 3% limit, white
above it and grey where there is no node. On ``VDD_SW`` the two west slices
are white and the east ones red. On ``VSS`` the west slices are orange and
the east ones red, with white SRAM nodes, and the spine is blue on ``VDD``
and ``VSS``.

Run against the recorded top run, ir-sum fails at once, and marks the rows
that depend on the slices' current as void::

    FAIL  the top's run drew 0.0 mW from VDD_SW, against 324.8 mW for four slices at the
          81.2 mW of the slice's own run, so its drop at the slice pins leaves their current out

Runs on the routed databases of this pass
-----------------------------------------

Both runs read the final databases that the sign-off judged in this pass:
the slice of run slice-route-2 and the top of run top-route-2, each from
its routed database without repair after routing.

``make handoff`` (run handoff-2, MANIFEST from commit 76ad2ac) wrote every
view of the list above, with these sizes in bytes: GDS of the merged die
146,316,182, of the top without its slices 41,927,208, of the slice
104,320,012; netlists 4,835,380 (top) and 13,446,103 (slice); SPEF
47,499,749 (top) and 119,955,279 (slice); Liberty of the top 798,747,
795,480 and 794,436 (SS, TT, FF).

``make upf-check`` (run upf-check-2) gave ``upf check: 0 failed``. The 360
isolation cells (``AND2x2_ASAP7_75t_L``) end the dependence on the slice
outputs while the enable is asserted, none of the 1,502 register, block and
port inputs that the outputs reach follows them then, no always-on cell
takes a slice output ahead of its clamp, every clamp passes its output when
released, and neither level has a retention cell. The check judges the
clamps while asserted and released. It does not judge the order of the
clamp release and the slice reset, where the power-cycle simulation found
``scan_out`` unknown (record of the acceptance runs).

``make ir-sum`` (run ir-sum-2) read the top's sign-off run of this pass
(its IR check passed at 1.85%, 12.97 mV) and the slice's sign-off run of
run slice-route-2, and gave ``ir sum: 0 failed``. Drop at 1.25 times the
workload's power, scaled from the sign-off runs at the workload's power,
against 3% of 0.7 V:

============================  =====  =======  =====  =====  ===========================
Rail                          Top    Slice    Sum    Limit  Worst nodes
============================  =====  =======  =====  =====  ===========================
VDD_SW to the slices' VDD     2.32%  0.32%    2.64%  3%     top at u_slice_0 (86.9,
                                                            87.5); slice at a cell
VDD to the top's cells        1.22%           1.22%  3%     top wire5233
VSS from the slices           2.18%  0.36%    2.54%  3%     top at u_slice_2 (278.6,
                                                            87.1); slice at a cell
VSS from the top's cells      0.73%           0.73%  3%     top clkbuf_4_13__f_clk
============================  =====  =======  =====  =====  ===========================

The top's figure at a slice is the drop at the node on which the solver
hangs that slice's whole current, so it overstates the drop at the slice's
M6 pins. The maps of each rail, written by ``scripts/ir_sum.py``, are
``runs/ir_sum_VDD_SW.png``, ``runs/ir_sum_VDD.png`` and
``runs/ir_sum_VSS.png``.

``make ir-sum`` (run ir-sum-3) read the top's sign-off run signoff-top-7
(run top-route-5, commit 42c6ea8) and the slice's run signoff-slice-6 (run
slice-route-5), and gave ``ir sum: 0 failed``. The maps above now come from
this run, and ``make upf-check`` on the same databases gave ``upf check: 0
failed`` with the test-mode item.

============================  =====  =======  =====  =====  ===========================
Rail                          Top    Slice    Sum    Limit  Worst nodes
============================  =====  =======  =====  =====  ===========================
VDD_SW to the slices' VDD     1.97%  0.30%    2.27%  3%     top at u_slice_2 (278.6,
                                                            87.5); slice at a heap SRAM
VDD to the top's cells        1.08%           1.08%  3%     top wire5315
VSS from the slices           1.79%  0.29%    2.09%  3%     top at u_slice_0 (86.9,
                                                            87.1); slice at a heap SRAM
VSS from the top's cells      1.20%           1.20%  3%     top clkbuf_leaf_98_clk
============================  =====  =======  =====  =====  ===========================

``make handoff`` ran again on the databases of runs slice-route-5 and
top-route-5 (commit 277fa8e) and wrote every view of its manifest without
an error: the GDS of both levels and of the top without the slices, the
LEF and the SS, TT and FF Liberty of both, the netlists, the SPEF, the SDC
of every mode, the scan chains and the UPF.

Not done
--------

The UPF was read only by the project's own check, whose reader takes the
subset of UPF 2.1 that the file uses and stops on anything else. No UPF tool
of a vendor has read it, and no simulation has run with it. The top's timing
models were not compared with flat timing, and the sign-off's macro check has
not read the top's LEF. The recorded sign-off results, the pending list and
the run table were not changed by these runs.
