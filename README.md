# Periyar-SAR

Periyar-SAR is the sparse top-k all-reduce engine of a recommendation-training
accelerator. It takes one index-sorted list of (index, FP32 value) entries from
each of four compute tiles, sums equal indices, keeps the k largest entries by
magnitude in each quarter of the index space, exchanges the result with partner
packages over a credit-based NIC stream, and returns the final list to every
tile. It is built in ASAP7 at 850 MHz as four identical hardened slices
(`periyar_slice`) on a switched rail around an always-on top (`periyar_top`),
from its own Yosys and OpenROAD scripts driven by make.

![Routed slice](runs/slice_final.png)

The routed slice (LEF orientation R0, spine edge east): heap logic in red
with its eight register-file SRAMs in two columns, merge tree in blue, run
store SRAMs in the middle, combiner in orange, fill, decap and unnamed repair
cells in grey. Picture from `scripts/layout_picture.py` on `6_final.odb` of
the signed-off run slice-final-2 (commit 1e54d64), which slice-final-3
and slice-final-4 rebuilt byte for byte. The routed top of run top-route-16
(commit 83add0b) is in `runs/top_final.png`, and the placement
pictures of the first full pass in `runs/slice_place.png` and
`runs/top_place.png`.

## Status

Both levels are **signed off** on the databases that `make` built in this
checkout's build folder: `signoff run` gives SIGNOFF PASS on the slice and
on the top, and every own check passes. Release 1.0 is **not made**: the
one `make signoff` from a clean checkout with an empty build folder at a
single commit, which the release and the closure ask for, has not been run
on the commit that signs off (see below). Both levels are built by `make`
from synthesis to GDS, each with an ECO stage on its routed database
(`flow/eco.tcl`). Figures below come from commit 83add0b (flow) and the
runs named in each row; the latest records are in `runs/top-eco-rounds.rst`.

- The slice, run slice-final-4 (make from an empty build folder; its
  `9_eco.odb` equals slice-final-2's byte for byte), sign-off run
  signoff-slice-10 with `--record`: **SIGNOFF PASS**, 28 checks passed.
  Setup +6.3 ps at SS, hold +5.0 ps at FF, no slew or capacitance pin over
  its limit, 0 router markers.
- The top, run top-route-16 (make, commit 83add0b, three ECO rounds, the
  last under the shift mode's constraints), sign-off run signoff-top-14
  with `--record`: **SIGNOFF PASS**, 29 checks passed. Setup +19.2 ps at
  SS, hold +5.1 ps at FF and +11.2 ps at TT, worst slew 318.7 ps against
  320 ps, 0 router markers.
- Own checks (`make own-checks`) on slice-final-4 and top-route-16: flat
  timing passes in func, slices_off and shift at SS and FF, plan targets,
  scan flush of both levels and four-state reset pass. The acceptance power
  cycle and BIST, the UPF check, the IR sum and `make handoff` pass on the
  same databases.
- `signoff run --release` on the same databases passes at both levels
  (runs release-slice-1, 29 checks passed, and release-top-1, 30 passed).
  These are not the release runs: those follow the clean `make signoff`.

How they were built: one build folder that began empty, by `make` at
commits d50692d, 8f11f50 and 83add0b in turn, each stage rerunning when
its inputs' content changed (the slice's ECO twice, to the same database
each time; the top's ECO twice from the same routed database). The
sign-off runs read the results at 83add0b's flow.

Open: `signoff/pending` is empty. Still open are the clean `make signoff`
run and release 1.0 (`doc/release.rst` is not written), and the top's scan
chains (4,097 and 171 flops against 3,016 in a slice chain), which the
specification's rules keep apart (`top-scan-balance.rst`).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slice | 850 MHz (1.176 ns), setup at SS 0.63 V 100 C | +6.3 ps at SS after the ECO | slice-final-4, signoff-slice-10 (8f11f50) |
| hold, slice | met at every corner | +20.5 ps SS, +5.0 ps FF | slice-final-4 (8f11f50) |
| core clock, top | as above, with the slice's final view | setup +19.2 ps at SS; hold +5.1 ps at FF, +11.2 ps at TT, passing in every mode | signoff-top-14, top-route-16 (83add0b) |
| flat timing | both levels with their parasitics, every mode, SS and FF | passes in func, slices_off and shift at SS and FF (func: setup +6.3 ps at SS, hold +5.0 ps at FF) | own checks on slice-final-4 and top-route-16 (83add0b) |
| exchange step | at most 1,800 cycles | 1,670 cycles (`FIGURE exchange_cycles`) | signoff-top-7 (42c6ea8) |
| bench | all runs pass at both levels | slice 15 of 15, top 16 of 16; gatesim 24 of 24 on each final netlist | sign-off, ef1db6c and 9bce606 |
| coverage | 90% of lines and branches | slice 99.25% and 99.17%, top 99.38% and 98.86% | sign-off function runs, dfd3ded |
| mutants | 26 of 30 and 14 of 20 | slice 27 and 16, top 26 and 16; survivors listed by the runs | sign-off, ef1db6c and 9bce606 |
| slice size | 72,000 cells (planned) | 71,638 cells at synthesis | signoff-slice-6, 02a7740 |
| top size | 19,000 cells (planned) | 19,292 cells at synthesis (the four tile ports' output registers kept apart) | signoff-top-14 (83add0b) |
| utilization | 53% | slice 54.2% of its core, top 57.5% of the spine | plan targets on slice-route-5 and top-route-5, 42c6ea8 |
| outlines | 25,722 um2 and 124,667 um2 | slice 160.38 um square, die 365.58 x 341.01 um | plan targets, 9bce606 |
| M6 tracks over the slice | a third free | 836 of 2,506 legal tracks free (33.4%) | plan targets on slice-route-5, 42c6ea8 |
| SLVT share | at most 25% of cells | 0% at both levels | plan targets, 9bce606 |
| clock trees | slew at most 60 ps at typical | slice passes; top 44.9 ps, port registers within 30.4 ps (clk) and 57.7 ps (axi_clk) of the mean at SS | signoff-slice-10 and signoff-top-14 (83add0b) |
| skew between the levels | 100 ps (plan) | 46.6 to 50.9 ps across the slice pins at SS, 35.6 to 39.0 ps at FF | plan targets on top-route-16 (83add0b) |
| IR drop, slice | 0.3% | 0.238% VDD, 0.235% VSS (heap SRAM nodes) | signoff-slice-5, 7ff1748 |
| IR drop, top | 2.1% | VDD_SW 1.58%, VSS 1.43%, VDD 0.87% | signoff-top-14 (83add0b) |
| IR drop, both levels | 3% at 1.25 times the workload | `VDD_SW` 2.27%, `VSS` 2.09%, `VDD` 1.08% | ir-sum on signoff-slice-10 and signoff-top-14 (83add0b) |
| detailed routing | no marker | none at either level | signoff-slice-10 and signoff-top-14 (83add0b) |
| LVS | clean | slice clean; top clean with the slices traced to their pins | signoff-slice-10 and signoff-top-14 (83add0b) |
| DRC | clean | slice passes on 58 of 289 windows; top passes on 259 of 1,295 windows | signoff-slice-10 and signoff-top-14 (83add0b) |
| acceptance | power cycle and BIST on the final netlists | power cycle passes (4,509 cycles) and its 5 bad netlists are caught; BIST passes and catches both stuck bits | slice-final-4 and top-route-16 (83add0b) |
| sign-off | SIGNOFF PASS | slice SIGNOFF PASS (28 passed); top SIGNOFF PASS (29 passed) | signoff-slice-10 and signoff-top-14 (83add0b) |

The runs are recorded in `runs/` and indexed in `runs/index.rst`; the
sign-off figures are in `runs/signoff.csv`. Timing figures use the SRAMs'
typical-only views with a 10% derate, so every path through an SRAM is an
estimate.

## RTL freeze

The RTL is frozen as it stands at commit 7617d21. Since then it changed
once, in commit 303d489, for a failing test: the top gates the slices'
scan chain outputs onto `scan_out` by `test_mode` (the acceptance power
cycle saw `scan_out` unknown as the clamps opened). The die outline that 53% utilization gives is
365.58 x 341.01 um (124,666 um2), with each slice 160.38 um square
(25,722 um2, core 158.22 um square), and both floorplans hold it.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs, side by side, `signoff run --only lock,design,bench,coverage` on both levels
(until commit 841a209 the step ran the lock check alone),
the mutant check on both levels, the slice flow through placement with its
checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, and `scripts/check_floorplan.py`), and
`signoff run --early` on the placed slice and on the top's netlist. Each step
prints `CI PASS` or `CI FAIL`, and `.ci/run` ends with `N passed, N failed`.

`make signoff` (outside CI) builds both levels from a clean checkout to GDS,
runs `signoff run` on the slice and then on the top, and then the own checks
(`make own-checks`: flat timing, plan targets, scan flush of both levels,
four-state reset on the RTL and the netlists). The slice's detailed route
alone took 30 minutes on eight threads in run slice-route-5. Other targets:
`make place`, `make droute-slice`, `make gds-top` and the other stages of
each level, `make check-floorplan`, `make model` (the exchange-protocol
model; needs the Debian package `rumur`), `make power-cycle` and
`make bist-netlist` (acceptance simulations on the final netlists),
`make upf-check`, `make ir-sum` and `make handoff` (hand-off views in
`build/handoff`, nothing of which is committed). The stages are described in
the document "Periyar-SAR physical flow", and the hand-off in "Periyar-SAR
chip integration".

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
Python 3 with the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`.
Only `signoff` output of SIGNOFF PASS counts as signed off. What is not met
stands in `signoff/pending`, a row each, with its figure.

## Contents

| folder | content |
| --- | --- |
| `doc/` | the specification (plan.rst), the ports and registers (interface.rst), the review tables (design_review.rst), the flow (flow.rst) |
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/`, and the UPF |
| `tb/` | the top-level testbench with its shared include files (`bench_*.svh`), the acceptance, reset and scan benches, and the behavioural SRAM models |
| `model/` | the Python reference model, the case generator and the Murphi model of the exchange protocol |
| `tests/cases/` | bench inputs and expected results, written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, final, ECO and view scripts |
| `scripts/` | the floorplan check, the layout picture, the GDS merge, flat timing, the plan targets, the scan flush and the four-state reset check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and the records of runs that decided something |
