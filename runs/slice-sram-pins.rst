Slice routing at the SRAM pin edges
===================================

Run slice-route-1 (commit 7617d21) left 16,199 router markers after its six
iterations, all but 29 of them within 1.5 um of an SRAM pin edge::

    edge x = 27.95 um (east heap column)    8,581
    edge x =  9.47 um (west heap column)    7,279
    edge x = 95.97 um (run store SRAMs)       310
    elsewhere                                  29

    Viol/Layer          M2     M4     V4     M5     V5     M6
    Rect Only            0   3626      0      0      0      0
    eolKeepOut           0   1681      0   4829      0      3
    Short                0    305   1023   1329      1     12

Cause
-----

The SRAMs' signal pins are 24 nm squares on M4 at their pin edge, at a pitch
of 96 nm (heap) or 288 nm (run store), and M4 runs horizontally with its
tracks at 12 nm plus a multiple of 48 nm. Every SRAM stood on the row grid
(a multiple of 270 nm), which put every pin centre 6 nm (heap), 12 nm or
24 nm (run store) off the nearest M4 track. The router then met each pin
with an off-track M4 stub or a V4 from M5 on the pin itself, and the stubs
of neighbouring pins broke M4 spacing and end-of-line rules with each other
and with the wires on the adjacent tracks (the Rect Only, eolKeepOut and
Short markers above). The peer-list SRAMs of the top stood 6 nm and 24 nm
off in the same way.

Fix
---

``flow/macro_edges.tcl`` now also moves each SRAM south (north at the
core's bottom edge) by the distance that puts its pin centres on M4 tracks,
after the east shift that clears the M3, M5 and routing-cell lines. Both
floorplans call it for every SRAM, the run store SRAMs included, which move
18 nm east and 12 nm south or 24 nm north.

Trial
-----

The fix was judged before a full run: the routed run's global-route
database was copied, its SRAMs moved onto the M4 tracks by the same rule (6,
12 and 24 nm, nothing else changed), and detailed routing ran two iterations
on eight threads. The same two iterations of slice-route-1 are beside it.

=========================  ====================  ====================
Markers                    slice-route-1         trial, pins on
                                                 M4 tracks
=========================  ====================  ====================
after iteration 0          47,833                24,606
after iteration 1          20,094                3,354
at SRAM edges, in the      16,170 of 16,199      263 of 3,354
last report                (iteration 5)         (iteration 1)
=========================  ====================  ====================

The markers left after the trial's second iteration are of the ordinary
kind (M2 end-of-line keep-out 1,236, M3 spacing 611), spread over the core,
which the later iterations remove. Pin access took 3 min 47 s and each
iteration about 9 min on eight threads. The trial database is not a
result: its SRAMs moved under an unchanged power grid, so its macro vias
were not checked.

Full route
----------

Run slice-route-2 used the flow of commit 400c276. Its clock-tree stage ran
before the parts of ``flow/cts.tcl`` and ``flow/clock_balance.tcl`` that run
at the top alone were finished, and its stamp was written again afterwards.
It routed the slice from a global route without overflow, to the router's
own limit of 64 iterations, in 6,724 s on eight threads. Markers after each iteration::

    iteration   0      1     2    3    4    5    6    7   10   13   19   35   46   60   64
    markers  24,146  3,473  2,412  224  113  102   97   59   28   20   22   20   17   13   11

From iteration 19 on the count changed little, and the run was left to its
limit because its database is written only at the end. The 11 markers left
all lie at the bottom pair of heap SRAMs (``u_heap.g_memory[7]``), in the
band that the slice keeps for the top's M6 wires::

    Viol/Layer      M4   M6
    Metal Spacing    2    2
    Short            7    0

Five of the shorts are M4 wires that the router ran over the east SRAM of the
pair, between x 28.9 and 36.1 um, against its obstruction and its M4 supply
stripes, and two are pin stubs at the west SRAM's pin edge (x 9.35 um). The
M6 markers are one net beside both supply straps at y 40.1 um. The cause was
not found within this run; the SRAMs' M4 obstruction and the supply stripes
at these two SRAMs are the first place to look. The scripted ECO stage that
follows routes the changed nets again, and its count is in the slice's
sign-off run.

Cause at the SRAMs inside the band
----------------------------------

The last markers were traced on copies of ``7_groute.odb``, ``8_route.odb``
and the ECO's ``9_eco.odb``, with three global-route trials in scratch
sessions (``flow/route.tcl`` unchanged, the base reproducing
``7_groute.guide`` byte for byte). No detailed route was run with a fix.

Over an SRAM inside the band the slice has no horizontal layer. Both SRAM
LEFs obstruct M2 and M4 over the whole macro, and the band obstructs every
legal M6 track, so only M5 is open and it runs vertically. The power grid
script, however, counts a track as taken by a supply strap when it clears
the strap by the M6 minimum spacing (32 nm), while the spacing table asks
72 nm beside a 0.288 um strap. The 140 tracks beside and between the strap
pairs of the band therefore stay unobstructed, although no signal can use
them. The global router counts one of them as free in 9 of the 12 strap
pairs (3,439 units of M6 capacity) and routes nets that cross a band SRAM
on them. The detailed router cannot follow such a guide: it puts the wire on
M6 24 to 40 nm from a strap (the spacing markers) or runs it on M4 across
the SRAM's obstruction and supply stripes (the M4 shorts). This accounts for
8 of the 11 markers of the main route and 54 of the 68 of the ECO route.
The two sign-off shorts (``net964`` and ``_048492_``) are on two of those
nets. The rest, 3 and 14, lie on SRAM pin edges, where a channel net on M5
over the pins can step down only to M4 inside the band. For that part the
evidence is a count of nets (23 foreign nets along the pin edge on M3
inside the band against 1 to 13 at the other pairs), not a trial.

The same spacing rule affects the band that the top uses: 17 of the 836
tracks that ``m6_band.txt`` reports free lie 32 to 71 nm from a strap, so
the band holds 819 legal tracks (32.7% of 2,506), 17 short of a third.
About 1.3 um more depth restores 836. Whether the top's route used those
tracks was not checked.

==========================  =========  ====================  ==================
Global-route trial          Overflow   M6 guides over band   Setup WNS at
                                       SRAMs                 global route
==========================  =========  ====================  ==================
base                        0          8                     -139.5 ps
no M6 capacity in the band  0          0                     -230.9 ps
no M6 capacity over the     46 (M4),   not written
band SRAMs only             stopped
==========================  =========  ====================  ==================

Taking the band's M6 capacity away clears the false guides but costs
setup, mainly on combiner nets that must then go round run store B, which
the combiner straddles (197 nets cross or detour round run store B inside
the band, against 1 at run store A above it). The fix therefore has two
parts, both for the next build of the slice: the grid script obstructs every
track within 72 nm of a strap and grows the band until 836 legal tracks are
free, and the floorplan lifts run store B and opens the gap between the
bottom two heap pairs, as the record of the slice's setup describes, so
that fewer nets must cross an SRAM inside the band. The bottom heap pair
cannot leave the band: a column of four at 30.24 um would end at 183 um,
above the core's top at 159.3 um.
