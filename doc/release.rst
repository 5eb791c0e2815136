Periyar-SAR release 1.0
=======================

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

What stays open
---------------

``signoff/pending`` is empty. These items stay open with the release:

- The top's scan chains hold 4,097 and 171 flops against 3,016 in each
  slice chain, so the top sets the shift length; the specification keeps
  ``clk`` and ``axi_clk`` flops on separate chains.
- Every timing, power and IR figure through an SRAM rests on the SRAMs'
  typical-only views with a 10% derate, and is an estimate. The GDS holds
  an empty cell for each SRAM, so DRC and LVS say nothing of their insides.
- The sign-off DRC ran the deck on a sample of windows (58 of 289 on the
  slice, 259 of 1,295 on the top); the other windows were not checked.
- The top's clock tree stage does not repeat byte for byte from the same
  placement; the release figures are those of its own run. This and the
  flow's other listed weaknesses are in the document "Periyar-SAR physical
  flow", section "Known weaknesses".
- Mutants that survive the sign-off's mutant check are listed by its runs
  (7 at the slice, 8 at the top); none was removed.
