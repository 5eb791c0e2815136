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
run slice-route-5 (flow of commit 7ff1748). The routed top of run
top-route-5 (commit 42c6ea8) is in `runs/top_final.png`, and the placement
pictures of the first full pass in `runs/slice_place.png` and
`runs/top_place.png`.

## Status

The design is **not signed off**. Both levels are built by `make` from
synthesis to GDS and judged by `signoff run`:

- The slice, run slice-route-5 (flow of commit 7ff1748, record
  `runs/slice-route-5.rst`; the routing stage's later edits give the same
  database), sign-off run signoff-slice-6: `SIGNOFF OPEN`, 26 checks
  passed, open only `slack` (setup -2.8 ps at SS on one input-budget
  endpoint) and `electrical` (44 slew pins and one capacitance pin), with
  no repair after routing.
- The top, run top-route-5 (commit 42c6ea8, record `runs/top-route-5.rst`),
  sign-off run signoff-top-7: `SIGNOFF FAIL`, 23 checks passed. It failed only
  on three rows of `signoff/pending` that found nothing (routing, drc,
  clocks), which are now removed, so the top stands open on `slack`,
  `electrical` and `levels` (the slice is not signed off). The top's tree is now balanced and
  repaired on global-route wires, its global route ends without overflow
  and its detailed route without a marker. Hold is met at SS and TT and
  misses by 4.3 ps at FF (13 endpoints). Setup misses on three outputs:
  -641.8 ps at SS on `nic_tx_data[97]`, whose wire the global route took
  round the crowded north end of the spine, and -10.4 and -5.9 ps on two
  tile outputs. 69 pins at SS are over the slew limit, and 16 `scan_out`
  ports meet their `test_mode` gates without a buffer.
- A trial built by make at commit abfe9d6 spread the NIC pins over the
  middle 150 um of the north edge (run top-route-6, record
  `runs/top-route-5.rst`). It removed the crowding and the detour (setup
  -21.1 ps at SS), but `signoff run --only routing,slack,electrical,clocks`
  (run signoff-top-8) and the own checks found it worse elsewhere: one M6
  marker, 4 port registers 84.5 ps from the mean clock (58.8 ps allowed),
  a clock pin at 63.5 ps at TT, hold -8.6 ps at FF on 32 endpoints and
  102.7 ps of skew across two slices' pins. The change was taken back, so
  `make` builds run top-route-5 again.
- The top's tree stage does not yet repeat exactly: run again by hand from
  top-route-5's placement with the same flow (commit c0b7723 and the one
  before it, which agree with each other), it gave a mean register arrival
  of 514.4 ps at SS and 132 second-repair cells against top-route-5's
  517.6 ps and 127. So a new `make` builds a top close to, but not the
  same as, run top-route-5.

Closed so far: at the slice, hold, `rtl`, `drc`, `lvs`, clock slew,
routing and IR, scan flush and four-state reset on its final netlist; at the
top, routing, LVS, IR (sign-off's `ir`), clock slew and port-register
clocks, `rtl`, gate simulation, the scan flush of all 18 chains, the UPF
check with its test-mode item, four-state reset, the skew between the
levels (73.3 to 78.5 ps across the slice pins at SS against 100 ps), and the
acceptance power cycle and memory BIST on the final netlists of both levels.
Of the three survivors of the slice's mutant draw, two are proved
equivalent at the ports (`verif/mutant_proofs/run.py`) and the third is
argued so (`runs/mutants.rst`).

Open, with the cause found for each (records in `runs/`):

- the top's north end of the spine: about 650 hold buffers on the NIC
  receive inputs crowd it, so the global route reaches zero overflow only
  by detouring a few NIC nets (`top-route-5.rst`). Spreading the NIC pins
  fixes that and needs its clock and hold side closed before it can stay.
  The top has no repair after its tree stage, since its incremental route
  stops on congestion.
- slice setup -2.8 ps at SS on `out_ready` into the output counter (790 ps
  of input budget leave 288 ps for seven logic levels), 44 slew pins (worst
  350.1 ps) and one capacitance pin, without repair after routing: the ECO
  stage's own route does not converge (`slice-eco.rst`).
- five survivors of the top's mutant draw (run signoff-top-7) that were
  not analysed and have no better test yet (`runs/mutants.rst`).
- flat timing: the two levels' own misses above, and in shift mode a
  removal miss of 21.0 ps at SS on `axi_rst_n` into its synchronizer.
- the top's scan chains (3,899 and 171 flops), which the specification's
  rules keep apart (`top-scan-balance.rst`).
- release 1.0, which waits for sign-off.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slice | 850 MHz (1.176 ns), setup at SS 0.63 V 100 C | routed and extracted: WNS -2.8 ps at SS (1 of 24,900 endpoints, `out_ready` input budget); +102.4 ps at TT, +151.7 ps at FF | slice-route-5, signoff-slice-6 (02a7740) |
| hold, slice | met at every corner | +14.2 ps SS, +5.9 ps TT, +0.8 ps FF | slice-route-5 (7ff1748) |
| core clock, top | as above, with the slice's final view | setup -641.8 ps at SS on `nic_tx_data[97]` (3 of 457 outputs), -368.5 ps TT, -252.8 ps FF; hold +0.25 ps SS, +0.53 ps TT, -4.3 ps FF (13 endpoints) | signoff-top-7, top-route-5 (42c6ea8) |
| flat timing | both levels with their parasitics, every mode, SS and FF | fails on each level's own misses and a 21.0 ps removal miss on `axi_rst_n` in shift; no path across a slice pin misses | own checks on slice-route-5 and top-route-5 (42c6ea8) |
| exchange step | at most 1,800 cycles | 1,670 cycles (`FIGURE exchange_cycles`) | signoff-top-7 (42c6ea8) |
| bench | all runs pass at both levels | slice 15 of 15, top 16 of 16; gatesim 24 of 24 on each final netlist | sign-off, ef1db6c and 9bce606 |
| coverage | 90% of lines and branches | slice 99.25% and 99.17%, top 99.38% and 98.86% | sign-off function runs, dfd3ded |
| mutants | 26 of 30 and 14 of 20 | slice 27 and 16, top 26 and 16; survivors listed by the runs | sign-off, ef1db6c and 9bce606 |
| slice size | 72,000 cells (planned) | 71,638 cells at synthesis | signoff-slice-6, 02a7740 |
| top size | 19,000 cells (planned) | 18,748 cells at synthesis | signoff-top-7 (42c6ea8) |
| utilization | 53% | slice 54.2% of its core, top 57.5% of the spine | plan targets on slice-route-5 and top-route-5, 42c6ea8 |
| outlines | 25,722 um2 and 124,667 um2 | slice 160.38 um square, die 365.58 x 341.01 um | plan targets, 9bce606 |
| M6 tracks over the slice | a third free | 836 of 2,506 legal tracks free (33.4%) | plan targets on slice-route-5, 42c6ea8 |
| SLVT share | at most 25% of cells | 0% at both levels | plan targets, 9bce606 |
| clock trees | slew at most 60 ps at typical | slice passes; top 43.6 ps, port registers within 47.9 ps of the mean at SS (58.8 ps allowed) | signoff-slice-6 (02a7740) and signoff-top-7 (42c6ea8) |
| skew between the levels | 100 ps (plan) | 73.3 to 78.5 ps across the slice pins at SS, 41.2 to 45.4 ps at FF | plan targets on top-route-5 (42c6ea8) |
| IR drop, slice | 0.3% | 0.238% VDD, 0.235% VSS (heap SRAM nodes) | signoff-slice-5, 7ff1748 |
| IR drop, top | 2.1% | VDD_SW 1.58%, VSS 1.43%, VDD 0.86% | signoff-top-7 (42c6ea8) |
| IR drop, both levels | 3% at 1.25 times the workload | `VDD_SW` 2.27%, `VSS` 2.09%, `VDD` 1.08% | ir-sum-3 on signoff-slice-6 and signoff-top-7 |
| detailed routing | no marker | none at either level | signoff-slice-6 (02a7740) and signoff-top-7 (42c6ea8) |
| LVS | clean | slice clean; top clean with the slices traced to their pins | signoff-slice-6 (02a7740) and signoff-top-7 (42c6ea8) |
| DRC | clean | slice passes on 58 of 289 windows; top passes on 259 of 1,295 windows | signoff-slice-6 (02a7740) and signoff-top-7 (42c6ea8) |
| acceptance | power cycle and BIST on the final netlists | power cycle passes and its 5 bad netlists are caught; BIST passes and catches both stuck bits | acceptance-netlist.rst, slice-route-5 and top-route-5 (42c6ea8) |
| sign-off | SIGNOFF PASS | slice OPEN (26 passed; slack, electrical); top FAIL on three rows that found nothing, now removed, and open on slack, electrical, levels (23 passed) | signoff-slice-6 (02a7740) and signoff-top-7 (42c6ea8) |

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
