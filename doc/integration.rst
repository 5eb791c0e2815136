Periyar-SAR chip integration
============================

Periyar-SAR is delivered to the chip as one hard macro, ``periyar_top``,
365.58 x 341.01 um, with four copies of the hardened slice ``periyar_slice``
inside it. The top is always on and is fed from ``VDD``. The slices are fed
from ``VDD_SW``, which the board regulator switches off at the request of the
chip's power manager, and both share ``VSS``. The function, ports and
registers are specified in the Periyar-SAR interface document, and the
floorplan, clocking, sizes and budgets are derived in the Periyar-SAR
implementation plan. The design is not signed off (see Open items), and
every figure below names the run it comes from.

Views
-----

``make handoff`` copies and writes the views into ``build/handoff`` (or
``HANDOFF_DIR``) from the built databases, and stops if any of them is
missing. It never rebuilds a database. ``MANIFEST`` lists every file with its
size and SHA-256.

=============  ==========================================  ==============================================
View           Files                                       Content
=============  ==========================================  ==============================================
GDS            ``gds/periyar_top.gds``                     The die: the top with the slices' layouts
                                                           merged in
GDS            ``gds/periyar_top_without_slices.gds``      The top alone, ``periyar_slice`` an empty cell
GDS            ``gds/periyar_slice.gds``                   The slice
LEF            ``lef/periyar_top.lef``                     Abstract of the top: pins, M9 supply straps,
                                                           every layer blocked elsewhere
LEF            ``lef/periyar_slice.lef``                   Abstract of the slice, M6 open on its band
Liberty        ``lib/periyar_top_{ss,tt,ff}.lib``          Timing models of the top in ``func``
Liberty        ``lib/periyar_slice_{ss,tt,ff}.lib``        Timing models of the slice in ``func``
Netlist        ``netlist/periyar_top.v``,                  Final netlists, one flat module a level
               ``netlist/periyar_slice.v``
Parasitics     ``spef/periyar_top.spef``,                  Extracted from the routed layouts
               ``spef/periyar_slice.spef``
Constraints    ``sdc/periyar_top/*.sdc``,                  Every mode of each level
               ``sdc/periyar_slice/*.sdc``
Power intent   ``rtl/periyar_top.upf``                     Both domains
Scan           ``scan/periyar_top_chains.txt``,            Each chain's flops in shift order
               ``scan/periyar_slice_chains.txt``
=============  ==========================================  ==============================================

Each timing model is written in an OpenROAD session with one corner loaded
(SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), because with several corners
loaded the fast model takes the slow clock-to-output. The top's models are
written from its ``func`` constraints with their ``set_driving_cell``
commands left out, and the slice's without the driver on its clock pin,
since the model would otherwise fold that driver's delay into every arc.
The kit has one set of extraction rules, so each level has one SPEF, which
serves the SS, TT and FF timing corners alike.

Outline and pins
----------------

The macro's origin is the lower left corner of its die, and the pin edges
below assume that it is placed unrotated. Signals use M1 to M7, the supply
grid M8 and M9. The slices stand at these places inside it (final DEF of run
top-route-1).

=============  =====================  ===========
Instance       Origin, um             Orientation
=============  =====================  ===========
``u_slice_0``  (6.750, 6.768)         R0
``u_slice_1``  (6.750, 173.916)       MX
``u_slice_2``  (198.450, 6.768)       MY
``u_slice_3``  (198.450, 173.916)     R180
=============  =====================  ===========

The pins lie in narrow windows near the spine, which runs from x = 167.13 to
198.45 um, because M4 and M6 are closed over the slices apart from their
bands at the die edge. Windows are measured from the top's abstract LEF of
run handoff-1.

=========================================================  =====  ===============  ======
Pins                                                       Edge   Window, um       Layers
=========================================================  =====  ===============  ======
Tile 0 (``tile_*[0]``, data bits 63:0)                     South  x 85.70-90.40    M5, M7
Tile 1                                                     South  x 169.87-181.80  M5, M7
Tile 2                                                     South  x 183.79-195.38  M5, M7
Tile 3                                                     South  x 275.18-281.69  M5
``nic_*``                                                  North  x 171.0-195.9    M5, M7
AXI4-Lite, power handshake, ``irq``, clocks, resets, test  East   y 167.1-173.9    M4, M6
=========================================================  =====  ===============  ======

Supplies and bumps
------------------

The supply pins of the macro are its M9 straps, which run over the whole
die height.

==========  ======================================  ==============================================
Net         M9 straps                               Feeds
==========  ======================================  ==============================================
``VDD``     One of 12 um at x = 169.79-181.79       The top's cells and the two peer-list SRAMs
``VDD_SW``  Twelve of 6 um, 25 um apart, over the   The slices' ``VDD`` pins, nothing else
            slices
``VSS``     Twelve of 6 um over the slices and one  Every cell, SRAM and slice
            of 12 um in the spine
==========  ======================================  ==============================================

The layout carries no bump or pad. The grid was sized for a 50 um bump array
of 7 x 7 bumps with 16 um pads, centred at x = 32.79 + 50i and
y = 20.53 + 50j um (i, j = 0 to 6), power and ground alternating like a
chessboard. ``VSS`` takes the 25 places where i + j is even, ``VDD`` the 4
other places of the spine column (x = 182.79 um), and ``VDD_SW`` the
remaining 20. Each pad lands on the strap of its own rail under it, and the
grid's sizing runs fed every strap point under a pad.

The currents below are the sign-off's workload power at TT (the slice's run
of commit ef1db6c: 81.1 mW a slice; the top's run of commit 9bce606: 346.7
mW, of which 22.2 mW are the top's own cells and SRAMs) at 1.25 times,
divided by 0.70 V. They are estimates, because 60.5 mW of each
slice's power and 14.8 mW of the top's are SRAM power: the SRAM models' own
Liberty power with the specification's analysis power added on top. With
the specification's SRAM figures alone a slice would draw about 38.8 mW.

==========  ==============  ===============  ============  =====  =============
Rail        Workload, mW    At 1.25 x, mW    Current, mA   Bumps  mA per bump
==========  ==============  ===============  ============  =====  =============
``VDD``     22.2            27.8             39.7          4      9.9
``VDD_SW``  324.5           405.7            579.5         20     29.0
``VSS``     346.7           433.4            619.2         25     24.8
==========  ==============  ===============  ============  =====  =============

The static drop of the two levels adds along the path from a bump to a
slice cell. ``make ir-sum`` adds the top's drop at each slice to the slice's
own drop at its cells, both from the sign-off's ir check at the workload's
power, scales the sum by 1.25 and holds it to the specification's 3%.
Run ir-sum-2 (record "Hand-off views, power intent and IR sum"), on the
sign-off runs of this pass, gives:

============================  =========  ===========  ========  ========
Rail                          Top, %     Slice, %     Sum, %    Limit, %
============================  =========  ===========  ========  ========
``VDD_SW`` to a slice cell    2.32       0.32         2.64      3.00
``VDD`` to a top cell         1.22                    1.22      3.00
``VSS`` from a slice cell     2.18       0.36         2.54      3.00
``VSS`` from a top cell       0.73                    0.73      3.00
============================  =========  ===========  ========  ========

The sign-off feeds each net over its M9 straps, not at the bumps, and hangs
each slice's and each SRAM's whole current on one node at its centre. The
first makes the top's figures low, the second high.

Power intent
------------

``rtl/periyar_top.upf`` describes both domains in one file. The slice is a
hardened block with one supply pair and no power management of its own, so
it needs no file of its own: its ``VDD`` and ``VSS`` pins are joined to
``VDD_SW`` and ``VSS`` at the top. The domains, the power state table and
the clamps are those of the implementation plan's section on power domains.

===================  ==============================================================
Item                 In the file
===================  ==============================================================
Supply sets          ``SS_ALWAYS_ON`` (``VDD``, ``VSS``), ``SS_SLICE`` (``VDD_SW``,
                     ``VSS``)
Domains              ``PD_TOP`` (the top's scope), ``PD_SLICE`` (``u_slice_0`` to
                     ``u_slice_3``)
Power states         ``RUN`` (all on), ``SLICES_OFF`` (``VDD_SW`` off)
Isolation            ``ISO_SLICE_OUTPUTS``: every slice output, at the parent, on
                     ``SS_ALWAYS_ON``, clamped to 0 while ``slice_clamp_enable`` is 1
Retention, switches  None
===================  ==============================================================

The clamps are ordinary AND gates of the RTL (``slice_clamp``), so no tool
may insert isolation cells of its own. The netlist is flat, and
``slice_clamp_enable`` survives in it as the register ``clamp_enable_reg``
(``QN`` = 0 while clamped) with ``test_mode`` at 0. ``make upf-check`` checks
the file against the final netlists and databases of both levels: supply
nets and pins, domain members, the supply of every cell, the clamp value of
the RTL's clamp module, the absence of retention, and, with the enable
asserted, that no register, SRAM or port follows a slice output. It passes
in run upf-check-2 on the final databases. It does not judge the clamps
with ``test_mode`` at 1, where the isolation cells of this build stay
closed by the register alone (open items).

Clocks
------

==============  ============  ===========  ==============================================
Clock           Pin           Period, ns   Relation
==============  ============  ===========  ==============================================
``clk``         ``clk``       1.176        Core clock
``axi_clk``     ``axi_clk``   2.352        ``clk`` divided by two, rising edges coincide
``scan_clk``    both pins     10.0         Shift mode only, from the tester
==============  ============  ===========  ==============================================

The constraints take both clock pins as ideal sources with coincident rising
edges, so any skew between the two pins adds to every transfer between the
two domains. The block's own insertion delay, the mean clock arrival at its
port registers, is in the table (sign-off run of 7617d21), and the top's
timing models include it in their arcs.

============  ==========  ==========  ==========
Clock         SS, ns      TT, ns      FF, ns
============  ==========  ==========  ==========
``clk``       0.695       0.510       0.411
``axi_clk``   0.770       0.563       0.452
============  ==========  ==========  ==========

Port delays count from these mean arrivals. The chip's clock tree must
therefore clock the tile, NIC and AXI flops facing the block about this much
later than it delivers the edge to the block's pin, or the difference comes
out of the port budgets.

Reset and power sequence
------------------------

``rst_n`` and ``axi_rst_n`` assert asynchronously and are released through
two-flop synchronizers. The reset pins' routes are bounded to one ``clk``
period. The power sequencer and the clamp enable take the core reset
synchronously, so the clamps close and the slice reset asserts only at the
first ``clk`` edge of a core reset. ``clk`` must therefore run during the
core reset before ``VDD_SW`` may be off or ramping, and until that edge after
``VDD`` comes up the clamps are unknown.

The handshake with the power manager runs as follows. Cycles are ``clk``
cycles from the ``axi_clk`` edge at which the pin register takes the new
``pm_off_req``, counted from the power sequencer's RTL and exercised by the
bench's ``power`` run on the RTL and in the gate-level simulation of each
level (sign-off runs of 7617d21).

===========================================  ==========  =============================
Step                                         Cycle       Note
===========================================  ==========  =============================
``pm_off_req`` = 1 registered                0
Clamps closed                                1           Once no job or BIST runs
Slice reset asserted                         2
Slice clock stopped                          6
``pm_off_ack`` = 1                           8           The rail may now go off
``pm_off_req`` = 0 registered                0           The rail must be on and within
                                                         0.63 to 0.77 V before this
Slice clock started, reset still asserted    1
Clamps opened                                17          After 16 clock edges in reset
Slice reset released                         18
``pm_off_ack`` = 0                           20
===========================================  ==========  =============================

A core reset puts the sequencer in its off state with ``pm_off_ack`` = 1. It
runs the power-on half of the table once it has sampled ``pm_off_req`` = 0
two ``axi_clk`` edges or more after the release.

Scan
----

Scan is full, in 18 chains, none of which crosses a domain boundary
(``build/LEVEL/scan_chains.txt``, runs slice-route-2 and top-route-2). The
flush check shifts a pattern through every chain of the final netlists. On
this build it passes on the slice's four chains alone and on the top's two,
and fails on the slices' chains read at the top (open items, record "Own
checks after routing").

==========  =========================  ============  ==============  =========
Chains      Registers                  Clock pin     Flops a chain   Parity
==========  =========================  ============  ==============  =========
0 to 15     Slice s holds 4s to 4s+3   ``clk``       3,003           Odd
16          The top's ``clk`` flops    ``clk``       3,890           Even
17          The top's ``axi_clk``      ``axi_clk``   171             Odd
            flops
==========  =========================  ============  ==============  =========

Every scan flop (``SDFHx1``) has only an inverted output, so a chain of odd
length delivers its pattern inverted. A load takes 3,890 shift cycles,
38.9 us at 10 ns.

============================  ==============================================================
Input                         In shift
============================  ==============================================================
``test_mode``                 1: clamps open, slice reset released, reset synchronizers
                              bypassed, every clock gate open
``scan_en``                   1 (0 for capture)
``clk``, ``axi_clk``          The tester's clock on both, 10 ns, same edges
``rst_n``, ``axi_rst_n``      1, as in the flush check, since they reach the logic directly
                              in test mode
Supplies                      ``VDD`` and ``VDD_SW`` on
============================  ==============================================================

Only the shift mode is constrained. Capture timing, ATPG patterns and fault
coverage are not part of this hand-off.

Port budgets
------------

The top was closed against these budgets in ``func`` and ``slices_off``,
counted from the mean clock arrival at the port registers, with a
``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output. Minimum
delays are 0 in every mode. The slice's own budgets are derived in the
implementation plan's section on slice port budgets.

=======================================================  =============  ================
Ports                                                    Clock          Max delay, ps
=======================================================  =============  ================
``tile_*``                                               ``clk``        530
``nic_*``                                                ``clk``        640
``s_axi_*``, ``pm_off_req``, ``pm_off_ack``, ``irq``     ``axi_clk``    940
``scan_in``, ``scan_out``                                ``clk``        392
``rst_n``, ``axi_rst_n`` to their synchronizers          none           1,176 (max delay)
Every input and output in ``shift``                      ``scan_clk``   4,000
=======================================================  =============  ================

The sign-off run of 9bce606 measured 56.5 ps of skew among the port
registers at SS, and every tile and NIC port met its budget but the
``nic_link_up`` output, 7.2 ps short at SS (open items).

SRAM models
-----------

All 42 SRAMs are the kit's example macros, which have an abstract LEF and a
typical Liberty view only, and no layout.

=======================  ==========================================  ======  ==============
Model                    Use                                         Count   Outline, um
=======================  ==========================================  ======  ==============
``fakeram_256x64``       Run store (``sram_256x64``)                 8       16.72 x 42
``fakeregfile_64x64``    Heap levels 4 to 7 (``sram_64x64_2p``)      32      8.36 x 28
``fakeram_256x128``      Peer-list buffer (``sram_256x128``)         2       16.72 x 84
=======================  ==========================================  ======  ==============

These figures rest on them and are estimates: every setup and hold figure of
a path through an SRAM (SS and FF are the typical view derated by 10%), the
power and IR figures, and every area that includes an SRAM. The GDS has an
empty cell in place of each SRAM, so DRC and LVS say nothing of the SRAMs'
insides, and chip integration must replace these cells with real memories
of the same names and pins, or redo the views.

Open items
----------

==========================================  ==================================================  ============================
Item                                        Figure                                              Run
==========================================  ==================================================  ============================
Slice timing                                Setup -113.8 ps at SS (834 endpoints), hold -26.2   slice-route-2
                                            ps at FF, 355 slew pins at SS
Slice routing, LVS                          15 router markers and 2 shorts at the bottom heap   slice-route-2
                                            SRAM pair, inside the M6 band
Slice M6 band                               836 tracks counted free, 819 of them legal beside   slice-sram-pins.rst
                                            the straps (a third is 836)
Top timing                                  Hold -64.1 ps at SS, -48.5 ps at FF (``axi_clk``    top-route-2
                                            into the job control), setup -7.2 ps on
                                            ``nic_link_up``
Top electrical, clocks                      186 slew pins at SS (worst 420 ps), clock pin slew  top-route-2
                                            83.1 ps at TT on 1 pin
Top routing                                 2 M6 spacing markers at the east slices' west edge  top-route-2
Top DRC                                     M6.W.2 1,073 and M9.W.5 26 in the power grid's      top-route-2
                                            straps and via stacks
Skew between the levels                     103.4 ps across the pins of ``u_slice_0`` at SS     own checks of 9bce606
                                            against 100 ps
Scan in test mode                           The isolation cells at the slice outputs close the  own checks of 9bce606
                                            slices' chains in ``shift``: their enable lacks
                                            the ``test_mode`` term, and the top's scan flush
                                            fails
``scan_out`` after power-on                 Unknown for 3 cycles as the clamps open, since      acceptance, dfd3ded
                                            ``scan_out`` is not gated by ``test_mode``
Scan chain length                           The top's clk chain holds 3,890 flops against       top-scan-balance.rst
                                            3,003 in a slice chain
Constraints                                 The SDCs source the sign-off tool's                 handoff-1
                                            ``at_mean_arrival`` procedure, which chip tools do
                                            not have
Timing models                               ``func`` only; ``slices_off`` and ``shift`` are     handoff-1
                                            not modelled
==========================================  ==================================================  ============================
