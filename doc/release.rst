Periyar-SAR release
===================

Version and commit
------------------

Release 1.0 of Periyar-SAR, the sparse top-k all-reduce engine of a
recommendation-training accelerator: the hard macro ``periyar_top``
(365.58 x 341.01 um, always on, fed from ``VDD``) with four copies of the
hardened slice ``periyar_slice`` (160.38 um square, fed from the switched
rail ``VDD_SW``), in ASAP7 at 850 MHz.

The release is built from commit **50d4e34**. Its figures come from one
``make signoff SIGNOFF_ARGS=--record`` at that commit, in a checkout whose
build folder began empty, which ended with exit status 0 after 3 h 43 min
(run record ``runs/release-1.0.rst``; runs slice-final-5, top-route-17,
signoff-slice-11 and signoff-top-15). Commits after 50d4e34 change only
records and documents: the sign-off figures that run wrote
(``runs/signoff.csv``), the top's layout picture and two IR maps drawn
again from its databases, the run records, the README and the documents.

=================================  ==========================================
Result                             Run (commit 50d4e34)
=================================  ==========================================
slice sign-off                     **SIGNOFF PASS**, 28 checks passed
                                   (signoff-slice-11)
top sign-off                       **SIGNOFF PASS**, 29 checks passed
                                   (signoff-top-15)
own checks                         flat timing passes in func, slices_off and
                                   shift at SS and FF; plan targets, scan
                                   flush of both levels and four-state reset
                                   pass
``signoff run --release``          slice **SIGNOFF PASS**, 29 passed
                                   (release-slice-2); top **SIGNOFF PASS**,
                                   30 passed (release-top-2)
setup at SS / hold at FF           slice +6.3 / +5.0 ps; top +9.8 / +5.0 ps
IR drop at the workload            top ``VDD_SW`` 1.58%, ``VSS`` 1.43%,
                                   ``VDD`` 0.85% (2.1%); slice 0.238% and
                                   0.235% (0.3%)
IR sum of both levels at 1.25      ``VDD_SW`` 2.27%, ``VSS`` 2.09%, ``VDD``
times the workload                 1.06% (3%)
=================================  ==========================================

The acceptance runs on the release databases (power cycle, BIST on the
final netlists, UPF check, IR sum of both levels) and ``make handoff`` are
recorded in ``runs/release-1.0.rst``.

Contents
--------

The repository holds everything that builds the block. Nothing that
``make`` writes is committed except the layout pictures and report excerpts
in ``runs/``.

- ``rtl/``: the SystemVerilog of both levels, the SRAM wrappers and the UPF
  of both domains.
- ``tb/``, ``tests/``, ``model/``: the testbenches, their cases with the
  reference model that writes them, and the exchange-protocol model.
- ``constraints/``: the SDC of each level and mode.
- ``flow/``, ``mk/``, ``Makefile``: synthesis, floorplan, power grid, scan,
  placement, clock tree, routing, ECO, final reports, GDS and views.
- ``scripts/``: the own checks (flat timing, plan targets, scan flush,
  four-state reset, floorplan), the IR sum, the UPF check, the acceptance
  simulations and the layout pictures.
- ``signoff/``: the sign-off configuration of both levels and the
  specification's locked limits; ``signoff/pending`` is empty.
- ``doc/``: the implementation plan, the interface, the physical flow, the
  chip integration guide, the design review tables and this note.
- ``runs/``: the run table and the records of the runs that decided
  something.

The views that chip integration takes (GDS of both levels and of the merged
die, LEF and Liberty at SS, TT and FF of both levels, final netlists, SPEF
at each extraction corner, the SDC of every mode, the UPF) are written by
``make handoff`` into ``build/handoff`` from the databases that ``make``
built; the document "Periyar-SAR chip integration" describes them.

Changes after release 1.0
-------------------------

The commits after 1.0 carry the fixes of the hand-off review of release 1.0
(document "Periyar-SAR design review", section "Hand-off review of release
1.0"). They are not released: release 1.1 needs one clean ``make signoff``
at one commit, ``signoff run --release`` at both levels and the acceptance
runs on those databases, and none of these has run yet. Release 1.0 stays
buildable from commit 50d4e34.

=====  ======================================================================
Item   Change at the top
=====  ======================================================================
H1     The grid stage sizes M8 and M9 from a bump-fed estimate and fails
       when no width meets the 2.1% share. Sign-off's IR is fed at the bump
       crossings. The IR sum of both levels is part of the own checks.
H2     The clamps close as soon as the core reset asserts, with no clock
       edge. ``make handoff`` writes a UPF that names the clamps and their
       enable net as they stand in the final netlist.
H3     The placement and tree stages repeat byte for byte (mirroring in a
       fresh session), and every stamp lists the files its stage reads.
H4     Every transfer between ``clk`` and ``axi_clk`` carries the chip's
       30 ps pin budget; the ``axi_clk`` tree follows ``clk`` at FF.
H5     Two top chains of 2,134 flops, joined across the two clocks by a
       lockup latch.
H8     SPEF and GDS are written with fixed dates.
=====  ======================================================================

What stays open
---------------

This is the one list of open items; the README and the integration guide
point here.

- Release 1.1 is not made: the changes after 1.0 have not been through a
  clean ``make signoff`` at one commit.
- On the top built with those changes (run rebuild-f1, commit 7b80db8),
  sign-off misses hold in the shift mode at FF by 2.8 ps on one endpoint,
  from ``s_axi_awaddr[11]`` into ``u_axi_regs.awaddr_q[9]``. The ECO rounds
  repair under the func constraints only since the shift-only round was
  dropped (record ``top-clock-budget.rst``).
- Fed at the bumps, sign-off's IR reads 3.12% on ``VDD_SW`` and 3.29% on
  ``VSS`` against 2.1% on rebuild-f1, at the one node at each slice's
  centre on which the tool puts the slice's whole current. The grid stage's
  bump-fed estimate gives 0.79% and 0.69% at the slice pins and 1.91% at
  the top's cells (record ``top-ir-bumps.rst``). The IR sum of both levels
  has not run on a bump-fed sign-off run. Both IR rows stand in
  ``signoff/pending`` as faults of the tool.
- In release 1.0 the top's scan chains (4,097 and 171 flops) and the
  repeatability of the top's build were open too; both are changed after
  1.0 (H5, H3) and stay unreleased.
- Every timing, power and IR figure through an SRAM rests on the SRAMs'
  typical-only views with a 10% derate, and is an estimate. The GDS holds
  an empty cell for each SRAM, so DRC and LVS say nothing of their insides.
- The sign-off DRC ran the deck on a sample of windows (58 of 289 on the
  slice, 259 of 1,295 on the top in release 1.0); the other windows were
  not checked.
- Mutants that survive the sign-off's mutant check are listed by its runs
  (7 at the slice, 8 at the top in release 1.0); none was removed.
- The flow's known weaknesses are listed in the document "Periyar-SAR
  physical flow", section "Known weaknesses".
