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
run slice-route-2 (commit ef1db6c). The pictures of the first full pass are
in `runs/top_final.png`, `runs/slice_place.png` and `runs/top_place.png`.

## Status

The design is **not signed off**. This pass rebuilt the slice from synthesis
to GDS and ran `signoff run` on it (databases of commit ef1db6c, final run
with `--record` at 1997b39: SIGNOFF OPEN, 23 checks passed). The top was rebuilt to
global and detailed routing with trial slice views (runs top-t5 to top-t7)
to settle its floorplan, ports and clocking, and then on the final slice
views (run top-route-2), which was routed (2 router markers) and timed
ahead of its ECO stage when these figures were taken, so the top has no
sign-off run in this pass. Every miss stands in `signoff/pending` with its
figure. The RTL is frozen (see below).

Closed in this pass: the slice's routing at the SRAM pin edges (16,199
router markers to 11, LVS 115 shorts to 2), the slice's IR drop (0.26% VDD,
0.29% VSS against 0.3%), the slice's `rtl` and `drc` checks, the top built
on the final slice views (the make flow orders the levels), the top's global
route (822 overflows to 194 on the final views, 98 in a trial), the port buffers at their pins,
`test_mode` buffered, isolation gates at every slice output, and the
acceptance simulations (power cycle and BIST, on the synthesized netlists).

Open:

- slice timing. Setup -113.8 ps at SS (834 endpoints) and hold -26.2 ps at
  FF on the routed slice, with 355 pins over the slew limit at SS. The
  scripted ECO stage repaired setup to -54.8 ps and hold to +8.0 ps, but its
  route of the changed nets met over 100,000 router markers in three
  attempts, so the final slice has no repair (`runs/slice-eco.rst`). The
  stage now routes the whole level again from its guides, which has not yet
  run.
- slice routing: 15 markers and 2 shorts at the bottom heap SRAM pair.
- the top's sign-off, flat timing and the other own checks, which need the
  routed top on the final slice views.
- the top's scan chains (3,899 and 171 flops), which are not yet balanced.
- the acceptance runs on the final netlists, `make handoff` and release 1.0.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slice | 850 MHz (1.176 ns), setup at SS 0.63 V 100 C | routed and extracted: WNS -113.8 ps, TNS -21.4 ns (834 of 24,796 endpoints); +73.0 ps at TT, +125.5 ps at FF | slice-route-2, ef1db6c |
| hold, slice | met at every corner | -13.2 ps SS, -21.0 ps TT, -26.2 ps FF (10 endpoints) | slice-route-2, ef1db6c |
| core clock, top | as above, with the slice's final view | final views, routed and extracted ahead of the ECO: setup -7.2 ps at SS (2 AXI address registers; every tile and NIC output met), hold -64.1 ps SS, -48.5 ps FF (152 endpoints, mostly `axi_clk` to `clk`) | top-route-2, 645a43a |
| flat timing | both levels with their parasitics, every mode, SS and FF | not run in this pass | |
| exchange step | at most 1,800 cycles | 1,670 cycles (`FIGURE exchange_cycles`) | sign-off, ef1db6c |
| bench | all runs pass at both levels | slice 15 of 15, gatesim 24 of 24 on the final netlist | sign-off, ef1db6c |
| coverage | 90% of lines and branches | slice passes (3 of 3) | sign-off, ef1db6c |
| mutants | 26 of 30 and 14 of 20 | slice passes; 7 survivors listed by the run | sign-off, ef1db6c |
| slice size | 72,000 cells (planned) | 68,329 cells, 12,012 flops at synthesis; 69,020 cells placed and routed | slice-route-2, ef1db6c |
| top size | 19,000 cells (planned) | 18,738 cells, 4,061 flops at synthesis | ef1db6c |
| utilization | 53% | slice 53.4% of its core on the final database | plan targets, ef1db6c |
| outlines | 25,722 um2 and 124,667 um2 | slice 160.38 um square (core 158.22), die 365.58 x 341.01 um | ef1db6c |
| M6 tracks over the slice | a third free | 836 of 2,506 (33.4%) in the band, no slice wire in it | plan targets, ef1db6c |
| SLVT share | at most 25% of cells | slice 0% | plan targets, ef1db6c |
| clock trees | slew at most 60 ps at typical | slice: 261.1 to 314.4 ps at SS (53.3 ps skew), 84.1 ps slew at TT on 2 pins at the bottom heap SRAM pair; top: 508.5 to 592.7 ps at SS (84.2 ps skew over both clocks), 70.6 ps slew at SS | sign-off and plan targets, ef1db6c; top-route-2, 645a43a |
| skew between the levels | 100 ps (plan) | top boundary registers 7.3 ps ahead of the slices' registers on the mean at SS, 14.6 ps at FF (trial views, routed) | top-t7 |
| IR drop, slice | 0.3% | 0.26% VDD, 0.29% VSS | sign-off, ef1db6c |
| IR drop, top | 2.1% | not run in this pass; the grid's estimate at the slice centres fell from 3.24% to 2.58% on VDD_SW with M7 at 5.4 um | top-t7 pdn stage |
| detailed routing | no marker | slice 11 router markers after 64 iterations, 15 in the sign-off's check; top 2 after 64 (M6 spacing at the east slices' edge) | slice-route-2, top-route-2 |
| LVS | clean | slice 2 shorts | sign-off, ef1db6c |
| DRC | clean | slice passes on 58 of 289 windows | sign-off, ef1db6c |
| sign-off | SIGNOFF PASS | slice OPEN (23 passed; open: routing, lvs, slack, clocks, electrical), after a first run that failed rtl, ir and drc only on stale pending rows; top not run in this pass | sign-off with `--record`, 1997b39 |

The runs are recorded in `runs/` (slice-sram-pins.rst, slice-eco.rst,
slice-ir.rst, slice-rtl-check.rst, top-ports-channels.rst,
acceptance-netlist.rst, signoff.rst) and the sign-off figures in
`runs/signoff.csv`. Timing figures use the SRAMs' typical-only views with a
10% derate, so every path through an SRAM is an estimate.

## RTL freeze

The RTL is frozen as it stands at commit 7617d21; it has not changed since
commit 5b6f9f6. The die outline that 53% utilization gives is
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
alone took 112 minutes on eight threads in this pass. Other targets:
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
