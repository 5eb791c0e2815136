Top rebuild from one commit (runs rebuild-a and rebuild-b)
==========================================================

The release's top could not be rebuilt from its commit. From an equal
placement, runs top-route-16 and top-route-17 wrote different tree-stage
databases, and a clean rebuild at commit e3dfced already wrote a different
placement (``5_place.odb`` e7bc1d01… against the release's b7c7a8e7…).
Both levels were therefore built twice from that commit, each in its own
clone with an empty build folder, started together on the same machine
(runs rebuild-a and rebuild-b), and every stage's output was compared with
``scripts/compare_builds.py``.

What differed
-------------

================================  ==================  ==================  =========
File                              rebuild-a           rebuild-b           Result
================================  ==================  ==================  =========
slice ``1_synth.v`` to            equal at every      stage               equal
``9_eco.odb``, ``6_final.odb``,
``.def``, ``.v``
slice ``6_final.spef``            a9bbf5f2…           5492fe2c…           differs
slice ``6_final.gds``             0b485818…           dd59568a…           differs
slice LEF, Liberty SS/TT/FF,      equal               equal               equal
clock reports
top ``1_synth.v`` to              equal at every      stage               equal
``4_scan.odb``
top ``5_place.odb``               e7bc1d01…           b7c7a8e7…           differs
================================  ==================  ==================  =========

The slice's SPEF differs only in its header date (``*DATE "18:54:31
Thursday December 24, 2026"`` against ``18:55:07``) and its GDS only in
the library dates. The slice's ``9_eco.odb`` is 0ab38832…, as in every
build since slice-final-2.

The two top placement logs differ in two lines only, both from the
mirroring step at the end of the stage::

    < [INFO DPL-0020] Mirrored 10518 instances
    > [INFO DPL-0020] Mirrored 10519 instances
    < [INFO DPL-0022] HPWL after           360192.0 u
    > [INFO DPL-0022] HPWL after           360192.3 u

Step by step
------------

The placement stage was run twice more from rebuild-a's ``4_scan.odb``,
each with the database written and hashed after every step (a copy of
``flow/place.tcl`` with those writes, outside the repository). Global
placement, port buffering, ``repair_design``, tie fanout, the port
placement and detailed placement gave equal databases in both runs, and
both mirrored 10,519 cells this time. ``optimize_mirroring`` run alone on
the legalized database in a fresh session gave the same 10,519 cells and
the same database twelve times, six at four threads and six at one. The
tree stage, run twice the same way from rebuild-a's placement, was equal
at all thirteen steps, its two mirroring steps included (11,123 and 11,165
cells).

The mirroring step therefore depends on the state of the session that runs
it, not on its input, and the tree stage's two mirroring steps are the
likely cause of the different trees of top-route-16 and top-route-17. The
placement and tree stages now write their database and mirror in a child
session (``flow/mirror.tcl``), and set the orientations it chose by name.
On the legalized top this gives the database that ``optimize_mirroring``
gives in a fresh session (ef72abad…), and the slice's placement stage
gives its earlier ``5_place.odb`` (00a81056…) unchanged.

Dates and stamps
----------------

OpenRCX writes its SPEF header with the time of writing, and the GDS writer
stamps each library date, so every build gave new files and new stamps
below them. ``flow/extraction.tcl`` now writes a fixed ``*DATE`` and
``scripts/def2gds.py`` writes zero timestamps. Every stage's stamp now
takes in the kit files that it reads (Liberty, LEF, rules, layer map and
cell GDS, hashed once into ``build/kit.stamp``), the slice's slow view at
the top's floorplan, grid and scan stages, which read it through
``flow/setup.tcl``, the top's constraints at its grid stage, the top's
clock sink script at its tree stage, and the mirroring scripts.

Rebuild with the fixes (runs rebuild-f1 and rebuild-f2)
-------------------------------------------------------

Two clones of commit 7b80db8, each with an empty top folder and a copy of
rebuild-a's slice folder, built the top side by side at four threads (eight
for detailed routing and the ECO). The slice's views were held as built
(``make -o``), since the slice's own stages had not changed in what they
write. ``scripts/compare_builds.py`` on the two folders::

    periyar_top/5_place.odb              8eb24119c9c97f06 8eb24119c9c97f06 equal
    periyar_top/6_cts.odb                5fc8c94a65f67699 5fc8c94a65f67699 equal
    periyar_top/8_route.odb              c354dafc71832205 c354dafc71832205 equal
    periyar_top/9_eco.odb                ecee10d691095d0e ecee10d691095d0e equal
    periyar_top/6_final.spef             31d76c8a84a84f75 31d76c8a84a84f75 equal
    periyar_top/6_final.gds              dfd5ff1a9c483e31 dfd5ff1a9c483e31 equal
    0 files differ or are missing

Every one of the 34 files compared (the slice's 20, which are copies of one
build here, and the top's 14, from ``1_synth.v`` to the GDS) is equal. The
top's SPEF and GDS repeat with the fixed dates.

Not done in these runs
----------------------

The slice was not built twice with the fixes; its stages before the ECO are
unchanged in what they write (its placement with the new mirroring gives
00a81056… again), and its ECO, final and abstract stages were not rerun
with the new scripts.

Rebuild-b was stopped after its placement had diverged. Rebuild-a's
detailed route ran to its end after its ``make`` had been stopped by a
``pkill`` pattern that matched it by mistake, and ``make`` was started
again on the written ``8_route.odb``. The two builds of the fixed top are recorded in
the run record "Top rebuild with the fixes".

Spine utilization of rebuild-f1
-------------------------------

The plan targets (``scripts/plan_targets.py`` of commit 4815b49 on
rebuild-f1's databases) give the spine's utilization at the scan stage and
its growth to the final database:

======================================  ============
Cells                                   Points
======================================  ============
at the scan stage (synthesized cells,   54.2%
scan flops, clamps and SRAMs)
repair buffers and splits               +3.1
hold buffers                            +0.9
other added cells                       +0.8
clock tree and delay chains             +0.6
port buffers                            +0.5
ECO repeaters and far-load buffers      +0.4
resized cells                           +0.1
cells removed by the repairs            -1.0
final                                   59.6%
======================================  ============

The specification plans 53%; the scan stage already stands 1.2 points over
it, and the repairs of placement and the tree stage add most of the rest.

Own checks on rebuild-f1 (``make -k flat-timing plan-targets
scan-flush-top`` in its folder): plan targets pass, with both top chains at
2,134 flops and the skew across the slice pins within 100 ps; the scan
flush of the final top passes (``SCAN FLUSH PASS periyar_top: 18 chains (0
to 15 of 3016 flops, 16 to 17 of 2134 flops), 52524 scan flops and 1
lockup latches``); flat timing fails on the shift mode's hold at FF alone
(-2.8 ps). The four-state reset checks, the power cycle, BIST and
``make upf-check`` were not run on rebuild-f1.
