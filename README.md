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
run slice-route-5 (flow of commit 7ff1748). The routed top of run top-route-2 is in
`runs/top_final.png` (commit 9bce606), and the placement pictures of the
first full pass in `runs/slice_place.png` and `runs/top_place.png`.

## Status

The design is **not signed off**. The slice was built from synthesis to
GDS in run slice-route-5 (flow of commit 7ff1748, record
`runs/slice-route-5.rst`) and judged by `signoff run` (run signoff-slice-6,
commit 02a7740): `SIGNOFF OPEN`, 26 checks passed, open only `slack`
(setup -2.8 ps at SS on one input-budget endpoint) and `electrical` (44
slew pins and one capacitance pin), neither repaired after routing. Its
routing (no router marker), IR (0.238% of 0.3%), DRC, LVS, clocks, gate
simulation, mutants and coverage pass. The top was built again on that
slice's final views in run top-route-4 (`runs/top-route-4.rst`): its
global route ended without overflow for the first time, and the repair at
global route then stopped in the incremental route of its hold buffers
(GRT-0232), so the top has no new routed database. A scratch copy routed
from the clean global route without that repair (run top-n, not built by
make) passed sign-off's IR (1.58% on VDD_SW), DRC (no grid marker on the
windows drawn), clock, LVS, rtl and gate simulation checks and the project's scan flush and UPF check, and showed
hold -35.8 ps at SS, 4 M6 markers and a new power-cycle failure (an unknown
slice `peer_ready`). The top's figures below come from run top-route-2 (routed with the
flow of 645a43a, final database and GDS at 9bce606, 21 checks passed),
built on the views of an earlier slice. Every miss stands in
`signoff/pending` with its figure and cause. After run slice-route-5 the
routing stage lost its unused whole-reroute branch (commit 6ff6a19); the
slice takes the same path, and the next `make` reroutes it once.

Closed so far: at the slice, hold, `rtl`, `drc`, `lvs`, clock slew,
routing (the run store SRAM's markers, by an M5 strip along the SRAMs'
plain edges) and IR (the SRAM clock leaf buffers moved off the rows'
keep-out ends), scan flush and four-state reset on its final netlist; at
the top, isolation cells at every slice output that now take the RTL's
clamp pass term with `test_mode` (commit d7a8c79) and the power grid drawn
within the deck's M9 and M6 width rules (both judged on the scratch top of
run top-n only), and a global route without overflow on
the new slice's views (top-route-4, before its repair); the acceptance BIST on the
final netlists of the earlier runs; the IR sum of both levels (run ir-sum-2,
earlier slice); `make handoff` on the final databases of the earlier runs.

Open, with the cause found for each (records in `runs/`):

- slice setup -2.8 ps at SS on `out_ready` into the output counter (790 ps
  of input budget leave 288 ps for seven logic levels), 44 slew pins (worst
  350.1 ps) and one capacitance pin, without repair after routing: the ECO
  stage's own route does not converge (`slice-eco.rst`).
- the top's repair at global route: the incremental route cannot place its
  391 hold cells in the spine without overflow, and routing whole again
  undoes the hold repair (`top-route-4.rst`).
- the top: hold, slew and clock slew misses, DRC in the grid, the scan flush
  and the UPF check's test-mode item were measured on run top-route-2 and
  its isolation cells; the grid and isolation fixes are in the flow and
  wait for a routed top to be judged.
- the acceptance power cycle on netlists: with the RTL fix (commit 303d489)
  and the isolation fix, on the scratch top of run top-n and the slice of
  run slice-route-5, it now fails earlier: `u_slice_1.peer_ready` is unknown
  at cycle 605 with the clamps open, and the unknown then reaches the clamp
  enable; the cause is not yet traced (`top-route-4.rst`).
- plan targets: 103.4 ps of skew across one slice's pins at SS (100 ps),
  measured on run top-route-2.
- the top's scan chains (3,890 and 171 flops), which the specification's
  rules keep apart (`top-scan-balance.rst`).
- release 1.0, which waits for sign-off.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slice | 850 MHz (1.176 ns), setup at SS 0.63 V 100 C | routed and extracted: WNS -2.8 ps at SS (1 of 24,900 endpoints, `out_ready` input budget); +102.4 ps at TT, +151.7 ps at FF | slice-route-5, signoff-slice-6 (02a7740) |
| hold, slice | met at every corner | +14.2 ps SS, +5.9 ps TT, +0.8 ps FF | slice-route-5 (7ff1748) |
| core clock, top | as above, with the slice's final view | setup -7.2 ps at SS (`nic_link_up`, 2 endpoints), +136.8 ps TT, +220.2 ps FF; hold -64.1 ps SS, -54.2 ps TT, -48.5 ps FF | sign-off of top-route-2, 9bce606 |
| flat timing | both levels with their parasitics, every mode, SS and FF | fails on each level's own misses; every path across a slice pin meets setup at SS by 80.9 ps and hold at FF by 12.8 ps | own checks, 9bce606 |
| exchange step | at most 1,800 cycles | 1,670 cycles (`FIGURE exchange_cycles`) | sign-off, 9bce606 |
| bench | all runs pass at both levels | slice 15 of 15, top 16 of 16; gatesim 24 of 24 on each final netlist | sign-off, ef1db6c and 9bce606 |
| coverage | 90% of lines and branches | slice 99.25% and 99.17%, top 99.38% and 98.86% | sign-off function runs, dfd3ded |
| mutants | 26 of 30 and 14 of 20 | slice 27 and 16, top 26 and 16; survivors listed by the runs | sign-off, ef1db6c and 9bce606 |
| slice size | 72,000 cells (planned) | 71,638 cells at synthesis | signoff-slice-6, 02a7740 |
| top size | 19,000 cells (planned) | 18,732 cells at synthesis, 22,603 placed | sign-off of top-route-2, 9bce606 |
| utilization | 53% | slice 53.4% of its core, top 57.6% of the spine | plan targets, 9bce606 |
| outlines | 25,722 um2 and 124,667 um2 | slice 160.38 um square, die 365.58 x 341.01 um | plan targets, 9bce606 |
| M6 tracks over the slice | a third free | 836 of 2,506 legal tracks free (33.4%) in the slice's grid script; plan targets not run on this build | pdn log of slice-route-5 (grid stage shared with slice-route-4), d7a8c79 |
| SLVT share | at most 25% of cells | 0% at both levels | plan targets, 9bce606 |
| clock trees | slew at most 60 ps at typical | slice passes; top 83.1 ps on 1 pin | signoff-slice-6 (02a7740) and top-route-2 (9bce606) |
| skew between the levels | 100 ps (plan) | 79.9 to 103.4 ps across the slice pins at SS, 32.4 to 38.2 ps at FF | plan targets, 9bce606 |
| IR drop, slice | 0.3% | 0.238% VDD, 0.235% VSS (heap SRAM nodes) | signoff-slice-5, 7ff1748 |
| IR drop, top | 2.1% | 1.85% (12.97 mV) | sign-off, 9bce606 |
| IR drop, both levels | 3% at 1.25 times the workload | `VDD_SW` 2.64%, `VSS` 2.54%, `VDD` 1.22% | ir-sum-2, 0c7d576 |
| detailed routing | no marker | slice none; top 2 | signoff-slice-6 (02a7740) and top-route-2 (9bce606) |
| LVS | clean | slice clean; top clean with the slices traced to their pins | signoff-slice-6 (02a7740) and top-route-2 (9bce606) |
| DRC | clean | slice passes on 58 of 289 windows; top 1,073 M6.W.2 and 26 M9.W.5 in its grid on 259 of 1,295 windows | signoff-slice-6 (02a7740) and 9bce606 |
| acceptance | power cycle and BIST on the final netlists | BIST passes and catches both stuck bits; the power cycle fails (`scan_out` unknown for 3 cycles) | acceptance-netlist.rst, dfd3ded |
| sign-off | SIGNOFF PASS | slice OPEN (26 passed; slack, electrical); top FAIL on two stale rows (21 passed, run top-route-2) | signoff-slice-6 (02a7740) and 9bce606 |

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

It runs, side by side, `signoff run --only lock,design,bench,coverage` on both levels,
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
