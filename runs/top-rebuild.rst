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

Not done in these runs
----------------------

Rebuild-b was stopped after its placement had diverged. Rebuild-a's
detailed route ran to its end after its ``make`` had been stopped by a
``pkill`` pattern that matched it by mistake, and ``make`` was started
again on the written ``8_route.odb``. The two builds of the fixed top are recorded in
the run record "Top rebuild with the fixes".
