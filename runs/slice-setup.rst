Slice setup after the synthesis change
======================================

The routed slice of run slice-route-2 misses setup by 113.8 ps at SS, with
834 failing endpoints and a TNS of 21.4 ns. The first pass had -20.7 ps at
placement and -33.1 ps routed; this pass had -69.0 ps already at
placement. The failing endpoints were grouped by module on the routed,
extracted slice (scratch sessions on copies of ``6_final.odb`` and
``6_final.spef``; the session gave the flow's own -113.78 ps and
-21.40 ns):

=====================  =========  ==========  =========
Group                  Endpoints  Worst (ps)  TNS (ns)
=====================  =========  ==========  =========
``u_heap``             755        -113.8      -19.78
``u_tree``             32         -28.2       -0.66
``u_combiner``         17         -94.5       -0.51
``out_data`` (ports)   30         -26.3       -0.45
=====================  =========  ==========  =========

Cause
-----

Three causes were found, each with figures from scratch runs of the flow's
own scripts (none committed):

1. Synthesis. The fix of the ``rtl`` check (see the record of that check)
   runs ``proc`` and ``memory -nowiden`` ahead of ``synth``, so that the
   register arrays are flops before synth's coarse passes. ABC then maps the
   heap's compare about 45 to 65 ps slower: the paths from a heap SRAM into
   ``u_heap.node``, ``held_entry``, ``g_memory`` and ``g_level`` carry
   17.7 ns of the 21.4 ns, and they are logic depth and clock with about
   30 ps of wire. The first pass's script, run again on today's RTL and
   placed with today's scripts, gives -20.7 ps and -0.74 ns at placement
   against -69.0 ps and -21.93 ns, so no other flow change since the first
   pass explains it. A third script, which keeps synth's own order and gives
   its memory pass ``-nomap -nowiden``, widens no array and is 43 to 45 ps
   faster than today's netlist on those registers before placement
   (71,648 cells, 52 more flops than today's, whose names were not yet
   checked against the RTL).
2. SRAMs inside the M6 band. Below y = 62.46 um the slice routes no M6
   signal, and an SRAM blocks M1 to M4, so no horizontal layer crosses a
   macro there. Nets that cross one inside the band were routed 2.6 to 2.9
   times their pin distance, against 1.0 to 1.05 above it. Placement and
   every repair see these nets at pin distance. With today's netlist the
   placer split the combiner across run store B (3,215 cells west, 2,532
   east; the first pass had 5,801 and 10) and moved the heap's drain queue
   beside the bottom heap SRAMs, so the worst drain and combiner paths are
   weak gates (``AO221x1``, ``AO32x1``) driving detoured nets with 325 to
   490 ps of slew. The worst path's ``_053555_`` has its pins 30 um apart
   across the 2.2 um gap between the L6 and L7 heap SRAMs and is routed
   136.5 um, round the bottom SRAM.
3. Heap SRAM clock. Each heap SRAM's clock buffer (``BUFx8``) drives about
   50 fF, and the SRAMs are clocked 28 to 47 ps after the registers' mean,
   so an SRAM-launched path is charged 37 to 51 ps of clock against 20 to
   30 ps for a flop-launched one. The first pass had much the same.

No failing path needs a pipeline stage: every one has at least 69.9 ps of
slack in the unplaced netlist, so the RTL stays frozen.

Fix
---

The fixes are at the floorplan, the synthesis script and the tree, and each
needs the slice to be built again from synthesis. They were tried to
global route in a scratch checkout (below) and are not yet in the flow:

====  ========================================================  ==============================
Fix   Change                                                    Expected, from the analysis
====  ========================================================  ==============================
1     synth's own pass order with ``memory -nomap -nowiden``    the 684 SRAM-launched misses
                                                                (-17.67 ns) to about 41
                                                                (-0.51 ns)
2     heap SRAMs clocked at the registers' mean                 28 to 47 ps on those paths
3     run store B lifted about 18 um off the south edge and     drain and combiner groups
      the L6 to L7 heap gap opened to about 6 um                (70 endpoints, -2.55 ns)
====  ========================================================  ==============================

Three placement trials with a fence round the combiner alone did not fix
it: each moved the crossing of run store B to other logic (the tree to
combiner handshake, 95 endpoints to -220.5 ps, or the leaf refill, to
-1,315.8 ps). Those trials stopped at global route with ideal clocks, and
their legalization left 13 or 14 overlaps, so their figures are indicative
only.

Trials to global route
----------------------

The fixes were tried in a scratch checkout with the flow's own stage
targets (four threads, up to global route, no detailed route), none of it
committed. Fix 2 gives each SRAM clock pin a leaf buffer of its own on the
parent of the nearest leaf buffer, sized among the tree's buffers to arrive
nearest the registers' mean. Fix 3 opens the L6 to L7 heap gap to 6.03 um,
centred on a pair of M6 straps, and lifts run store B 18.9 um off the core
edge; the band still reports 836 free tracks and the slice's floorplan
check passes. T3 adds fix 4: the heap channel is sized from the heap's
whole logic (2,999 um2, 49.73 um wide in place of 17.93 um). Figures at SS
from the flow's reports, with endpoints counted in separate sessions:

=======  ==============  ===============  ===============  ==============
Trial    Placement       After the tree   Global route     Hold at global
                                                           route, FF
=======  ==============  ===============  ===============  ==============
today    -69.0, -21.93   -45.5, -13.83    -139.5, -39.05   -30.3
         (649)           (653)            (1,136)
T1: 1    -51.5, -5.58    -17.6, -0.09     -349.3, -101.37  -4.7
         (301)           (22)             (1,877)
T2: 1-3  -55.9, -5.70    +5.5, 0 (0)      -138.4, -25.10   -1.1
         (433)                            (905)
T3: 1-4  -96.7, -4.47    -4.5, -0.005     -55.1, -5.36     -4.2
         (73)            (1)              (523)
=======  ==============  ===============  ===============  ==============

WNS in ps, TNS in ns, failing endpoints in brackets; overflow was 0 in
every run. Fixes 1 and 2 meet setup after the tree, as estimated, and fix 1
widens no array (its 52 extra flops are 15 constant bits of
``held_address`` and 37 read-address registers of the memory pass; the
``rtl`` check was not run on it). Alone, fix 1 lets the placer split the
leaf refill logic across run store B inside the band, which costs 349 ps at
global route. Fix 3 cuts the two-pin nets that cross store B inside the
band from 57 to 13, but multi-pin leaf nets still straddle it. Fix 4 keeps
the leaves off store B and gives the best global route. Two T2 runs that
differed only in one clock buffer's size differed by 16 ps and 7 ns at
global route, so single runs are not precise to that. None of the trials
meets setup at global route, and none was routed in detail.

Not checked
-----------

Hold and the TT and FF corners were not analysed. The 355 slew pins of the
routed slice were read from the flow's report and not traced. The
``out_ready`` to ``out_data`` port paths (19.9 to 87.9 ps short at global
route in every trial) and the tree group were read only on their worst
paths. Figures rest on the SRAMs' typical-only views and are estimates.
