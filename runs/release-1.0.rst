Release 1.0: clean make signoff at commit 50d4e34
=================================================

The release run of the closure: one ``make signoff SIGNOFF_ARGS=--record``
at commit 50d4e34, in the checkout with its working tree clean and a build
folder that began empty, on 15 cores with 47 GB of memory. ``make signoff``
builds the slice from synthesis to GDS and its views, runs ``signoff run``
on it, builds the top on the slice's final views, runs ``signoff run`` on
it, and then runs the own checks (``make own-checks``). The runs it made are
named slice-final-5 and top-route-17 (the builds), signoff-slice-11 and
signoff-top-15 (the sign-off runs) in the run table.

Result
------

``make`` ended with exit status 0 after 3 h 43 min 7 s of wall time
(2026-12-24 05:31:57 to 09:15:04 UTC; 63,556 s of user time, at most 16.2 GB
resident in one process)::

    SIGNOFF PASS periyar_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS periyar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing PASS
    plan targets PASS
    SCAN FLUSH PASS periyar_slice: 4 chains (0 to 3 of 3016 flops), 12064 scan flops, each on one chain and flushed
    SCAN FLUSH PASS periyar_top: 18 chains (0 to 15 of 3016 flops, 16 of 4097 flops, 17 of 171 flops), 52524 scan flops, each on one chain and flushed
    RESET X PASS periyar_top: 20 outputs known in every cycle from 4 to 208, reset released after cycle 8
    RESET X PASS periyar_slice: 10 outputs known in every cycle from 4 to 108, reset released after cycle 8
    RESET X PASS periyar_top: 20 outputs known in every cycle from 4 to 208, reset released after cycle 8

The three four-state reset lines are the RTL, the slice netlist and the
netlists of both levels, in that order. No line of the log begins with
``FAIL``. ``--record`` wrote the sign-off figures to ``runs/signoff.csv``;
the slice's are unchanged from the earlier signed-off run, and the top's
changed as below (committed as cf4ced0).

Time by part (parts from the times of their output files and logs, stage
times from the flow's ``logs/*.time``):

===========================  ==========  ===========================================
Part                         Wall time   Notes
===========================  ==========  ===========================================
slice build, synthesis to    83 min      detailed route 2,077 s, ECO 1,182 s,
GDS and views                            placement 619 s, global route 453 s
slice sign-off               15 min      drc 580 s on 58 of 289 windows
top build, synthesis to GDS  70 min      ECO (three rounds) 2,364 s, detailed route
                                         690 s, clock tree 423 s
top sign-off                 25 min      drc 1,383 s on 259 of 1,295 windows
own checks                   30 min      the top's ``--release`` run shared the
                                         machine from 08:46
===========================  ==========  ===========================================

The slice's ``--release`` run (below) also shared the machine with the
top's build from 07:10 to 07:27.

Databases
---------

The slice's ``9_eco.odb`` (and ``6_final.odb``) is equal byte for byte to
that of slice-final-2, -3 and -4 (SHA-256 0ab38832…), and its layout picture
equals the committed one. The top's placement (``5_place.odb``, b7c7a8e7…)
equals top-route-16's, but its clock tree stage does not (``6_cts.odb``
edee60ce… against 08f297c9…), so the routed and ECO databases differ from
top-route-16's (``9_eco.odb`` 316fd483… against a55adf6f…). This is the
top's tree-stage nondeterminism, listed in the document "Periyar-SAR
physical flow", section "Known weaknesses"; every figure below is this
run's. The top's layout picture ``runs/top_final.png`` was
drawn again from this run's ``6_final.odb``.

Figures
-------

=====================================  =================================  =================================
Figure                                 slice (slice-final-5,              top (top-route-17,
                                       signoff-slice-11)                  signoff-top-15)
=====================================  =================================  =================================
setup at SS, func                      +6.3 ps                            +9.8 ps
hold at FF / TT / SS, func             +5.0 / +11.0 / +20.5 ps            +5.0 / +11.1 / +20.0 ps
worst slew pin at SS (limit 320 ps)    294 ps (a scan input in             317.0 ps (``output4262/A``)
                                       ``u_tree``)
clock slew at TT                       36.9 ps (limit 60)                 43.7 ps (limit 60)
port registers from their mean at SS   13.7 ps (limit 58.8)               ``clk`` 32.4 ps (limit 58.8),
                                                                          ``axi_clk`` 56.7 ps (limit 117.6)
IR drop                                VDD 0.238%, VSS 0.235% (0.3%)      ``VDD_SW`` 1.58%, ``VSS`` 1.43%,
                                                                          ``VDD`` 0.85% (2.1%)
router markers, DRC, LVS               0, pass, pass                      0, pass, pass
power (sign-off workload)              81.3 mW                            347.9 mW
cell area                              10,291 um2                         3,508 um2
=====================================  =================================  =================================

Own checks (flat timing of both levels with their parasitics):

=====================  ====================  ====================
Mode                   SS setup / hold       FF setup / hold
=====================  ====================  ====================
func                   +6.3 / +20.0 ps       +278.8 / +5.0 ps
slices_off             +9.8 / +20.0 ps       +266.0 / +5.0 ps
shift                  +1,202.2 / +20.0 ps   +1,513.6 / +5.0 ps
=====================  ====================  ====================

Skew across the slice pins (plan targets, limit 100 ps): 46.9 to 77.3 ps at
SS and 32.3 to 54.0 ps at FF. The north slices (``u_slice_1`` and
``u_slice_3``, 74.3 and 77.3 ps at SS) are clocked about 28 ps later than
the south ones on this run's tree; top-route-16's tree gave 46.6 to 50.9 ps.
Utilization: slice 54.2% of its core, top 59.5% of the spine; 0% SLVT at
both levels.

Release runs
------------

``signoff run --release`` on the databases of this run, each with an
``--out`` folder of its own, at commit 50d4e34 (slice) and cf4ced0 (top;
cf4ced0 commits only ``runs/signoff.csv`` as written by the clean run)::

    SIGNOFF PASS periyar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS periyar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's (run release-slice-2) took 07:10:22 to 07:26:47 UTC, its
``record`` check passing 15 items; the top's (run release-top-2) took
08:46:23 to 09:13:31 UTC, drc 1,623 s on 259 of 1,295 windows, ``record``
passing 16 items against ``runs/signoff.csv``.

Acceptance runs and hand-off
----------------------------

After the clean run, on its databases and final netlists, in one
``make -j6 -k power-cycle power-cycle-mutants bist-netlist upf-check
ir-sum handoff`` (commit cf4ced0 with this record's files not yet
committed, none of them an input of these targets), exit status 0 in
9 min 39 s (09:18:04 to 09:27:43 UTC)::

    POWER CYCLE PASS: 4509 cycles in 525 s
    POWER CYCLE MUTANTS PASS: 5 of 5 bad netlists caught: clamp-early, clamp-late, clamp-close-late, clamp-open, isolation-open
    BIST NETLIST PASS: bist_clean BIST_FAIL 00000000 00000000 after 2572 cycles (301 s), bist_slice_fault BIST_FAIL 08000000 00000000 after 2572 cycles (303 s), bist_peer_fault BIST_FAIL 00000000 00000100 after 2572 cycles (307 s)
    upf check: 0 failed
    ir sum: 0 failed

(the mutant line is shortened here to the names of the five bad netlists;
each failed with its own ACCEPT FAIL line). The IR sum at 1.25 times the
workload's power, from signoff-top-15 and signoff-slice-11:

============================  =====  =======  =====  =====
Rail                          Top    Slice    Sum    Limit
============================  =====  =======  =====  =====
VDD_SW to the slices' VDD     1.97%  0.30%    2.27%  3%
VDD to the top's cells        1.06%           1.06%  3%
VSS from the slices           1.79%  0.29%    2.09%  3%
VSS from the top's cells      0.92%           0.92%  3%
============================  =====  =======  =====  =====

The rail maps ``runs/ir_sum_VDD_SW.png``, ``runs/ir_sum_VDD.png`` and
``runs/ir_sum_VSS.png``, which ``scripts/ir_sum.py`` writes into
``build/ir_sum``, were copied from this run (the ``VDD_SW`` map came out
equal byte for byte to the one before). ``make handoff`` wrote every view
into ``build/handoff``; its ``MANIFEST`` lists 25 files and names commit
cf4ced0 "with local changes", the uncommitted records above.

CI rehearsal
------------

``.ci/run`` on a clean clone of commit 86d3804 with an empty HOME: 7
passed, 0 failed, in 15 min 19 s (10:02:15 to 10:17:34 UTC), alone on the
machine. A rehearsal started just before it failed two steps (``SIGNOFF
ERROR: build/ci/top_mutants holds files that signoff did not write``),
because processes of an earlier rehearsal, stopped by hand with its clone
deleted under it, still wrote into the new clone's build folder by absolute
path; it is not counted.

What the run does not cover
---------------------------

- The drc check runs the deck on a sample of windows (58 of 289 on the
  slice, 259 of 1,295 on the top), drawn by its seed; the other windows
  were not checked in this run.
- ``rtl`` on the slice rests 15 of 37,739 compare points on 20,000 random
  cycles rather than a proof (the check's own note).
- Timing, power and IR figures through the SRAMs rest on their typical-only
  views and are estimates.
- Mutant survivors are listed by the sign-off runs (slice 7, top 8 in
  signoff-slice-11 and signoff-top-15); none was removed.
