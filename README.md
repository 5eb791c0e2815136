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
run slice-final-5 (commit 50d4e34). The routed top of run top-route-17
(same commit) is in `runs/top_final.png`, and the placement pictures of the
first full pass in `runs/slice_place.png` and `runs/top_place.png`.

## Status: release 1.0 signed off; later changes not yet released

Release 1.0, made from commit **50d4e34**, is **signed off** at both
levels (release note `doc/release.rst`). Every figure in the table below
comes from one `make signoff SIGNOFF_ARGS=--record` at that commit in a
checkout whose build folder began empty: it ended with exit status 0 after
3 h 43 min, with **SIGNOFF PASS** on the slice (28 checks passed, run
signoff-slice-11 on run slice-final-5) and on the top (29 checks passed,
run signoff-top-15 on run top-route-17), and every own check passing
(record `runs/release-1.0.rst`). `signoff run --release` on the same
databases gives **SIGNOFF PASS** at both levels (runs release-slice-2, 29
passed, and release-top-2, 30 passed).

The commits after 1.0 carry the fixes of the hand-off review of release 1.0
(design review, section "Hand-off review of release 1.0"): IR judged from
the bumps, a hand-off UPF and clamps that close on reset without a clock
edge, a top that rebuilds byte for byte, the 30 ps pin budget between `clk`
and `axi_clk`, and balanced top scan chains. They change the top's RTL,
constraints and flow, so the README's figures describe release 1.0, not the
head of the tree.

Two builds of the top at commit 7b80db8, which carries those changes (runs
rebuild-f1 and rebuild-f2, with the slice views of run rebuild-a), gave
equal databases, SPEF and GDS at every stage (`runs/top-rebuild.rst`).
Sign-off on rebuild-f1 does **not pass**: one hold endpoint of the shift
mode misses by 2.8 ps at FF (`runs/top-clock-budget.rst`), and the IR
check, now fed at the bumps, reads 3.12% on `VDD_SW` and 3.29% on `VSS` at
the slices' centre nodes against 2.1%, where the grid stage's bump-fed
estimate at the slice pins gives 0.79% and 0.69% (`runs/top-ir-bumps.rst`).
Both stand in `signoff/pending`, the IR rows as a fault of the tool,
beside the two own checks that they leave unmet (flat timing and the IR
sum). The whole run (signoff-top-17) also failed levels, because the
slice's sign-off run in that folder predates the top's RTL change; every
other check passed. The head is therefore not signed off, and release 1.1 is not made. The routed
top of rebuild-f1 is drawn in `runs/top_final_rebuild_f1.png` by the same
script as the picture above.

The items that stay open are listed in one place, the release note's
section "What stays open".

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slice | 850 MHz (1.176 ns), setup at SS 0.63 V 100 C | +6.3 ps at SS | signoff-slice-11 on slice-final-5 (50d4e34) |
| hold, slice | met at every corner | +20.5 ps SS, +11.0 ps TT, +5.0 ps FF | signoff-slice-11 (50d4e34) |
| core clock, top | as above, with the slice's final view | setup +9.8 ps at SS; hold +5.0 ps at FF, +11.1 ps at TT, +20.0 ps at SS, passing in func, slices_off and shift | signoff-top-15 on top-route-17 (50d4e34) |
| flat timing | both levels with their parasitics, every mode, SS and FF | passes in func, slices_off and shift at SS and FF (func: setup +6.3 ps at SS, hold +5.0 ps at FF) | own checks of the clean run (50d4e34) |
| exchange step | at most 1,800 cycles | 1,670 cycles (`FIGURE exchange_cycles`) | signoff-slice-11 and signoff-top-15 (50d4e34) |
| bench | all runs pass at both levels | slice 15 of 15, top 16 of 16; gatesim 24 of 24 on each final netlist | signoff-slice-11 and signoff-top-15 (50d4e34) |
| coverage | 90% of lines and branches | slice 99.25% and 99.17%, top 99.38% and 98.86% | signoff-slice-11 and signoff-top-15 (50d4e34) |
| mutants | 26 of 30 and 14 of 20 | slice 27 and 16, top 26 and 16; survivors listed by the runs | signoff-slice-11 and signoff-top-15 (50d4e34) |
| slice size | 72,000 cells (planned) | 71,638 cells at synthesis | signoff-slice-11 (50d4e34) |
| top size | 19,000 cells (planned) | 19,292 cells at synthesis (the four tile ports' output registers kept apart) | signoff-top-15 (50d4e34) |
| utilization | 53% | slice 54.2% of its core, top 59.5% of the spine | plan targets of the clean run (50d4e34) |
| outlines | 25,722 um2 and 124,667 um2 | slice 160.38 um square, die 365.58 x 341.01 um | signoff-slice-11 and signoff-top-15 (50d4e34) |
| M6 tracks over the slice | a third free | 836 of 2,506 legal tracks free (33.4%) | plan targets of the clean run (50d4e34) |
| SLVT share | at most 25% of cells | 0% at both levels | plan targets of the clean run (50d4e34) |
| clock trees | slew at most 60 ps at typical | slice 36.9 ps, top 43.7 ps; port registers within 13.7 ps (slice), 32.4 ps (top, clk) and 56.7 ps (top, axi_clk) of their mean at SS | signoff-slice-11 and signoff-top-15 (50d4e34) |
| skew between the levels | 100 ps (plan) | 46.9 to 77.3 ps across the slice pins at SS, 32.3 to 54.0 ps at FF | plan targets of the clean run (50d4e34) |
| IR drop, slice | 0.3% | 0.238% VDD, 0.235% VSS (heap SRAM nodes) | signoff-slice-11 (50d4e34) |
| IR drop, top | 2.1% | VDD_SW 1.58%, VSS 1.43%, VDD 0.85% | signoff-top-15 (50d4e34) |
| IR drop, both levels | 3% at 1.25 times the workload | `VDD_SW` 2.27%, `VSS` 2.09%, `VDD` 1.06% (`VSS` from the top's cells 0.92%) | ir-sum on signoff-slice-11 and signoff-top-15 (50d4e34) |
| detailed routing | no marker | none at either level | signoff-slice-11 and signoff-top-15 (50d4e34) |
| LVS | clean | slice clean; top clean with the slices traced to their pins | signoff-slice-11 and signoff-top-15 (50d4e34) |
| DRC | clean | slice passes on 58 of 289 windows; top passes on 259 of 1,295 windows | signoff-slice-11 and signoff-top-15 (50d4e34) |
| acceptance | power cycle and BIST on the final netlists | power cycle passes (4,509 cycles) and its 5 bad netlists are caught; BIST passes and catches both stuck bits; UPF check 0 failed | slice-final-5 and top-route-17 (50d4e34) |
| sign-off | SIGNOFF PASS | slice SIGNOFF PASS (28 passed); top SIGNOFF PASS (29 passed); with `--release` 29 and 30 passed | signoff-slice-11, signoff-top-15, release-slice-2, release-top-2 (50d4e34) |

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
alone took 30 minutes on eight threads in run slice-route-5. The whole
`make signoff` at commit 50d4e34 took 3 h 43 min from an empty build folder
on a machine of 15 cores and 47 GB (`runs/release-1.0.rst`). Other targets:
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
| `doc/` | the specification (plan.rst), the ports and registers (interface.rst), the review tables (design_review.rst), the flow (flow.rst), chip integration (integration.rst), the release note (release.rst) |
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/`, and the UPF |
| `tb/` | the top-level testbench with its shared include files (`bench_*.svh`), the acceptance, reset and scan benches, and the behavioural SRAM models |
| `model/` | the Python reference model, the case generator and the Murphi model of the exchange protocol |
| `tests/cases/` | bench inputs and expected results, written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/`, `mk/`, `Makefile` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, final, ECO and view scripts |
| `scripts/` | the floorplan check, the layout picture, the GDS merge, flat timing, the plan targets, the scan flush and the four-state reset check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and the records of runs that decided something |
