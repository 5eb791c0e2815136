Layout of the top with the command judgment in job_events (run r14)
===================================================================

Commit 6c4e2f0 changed the top's RTL: commands, events and errors pass
between the AXI registers and the job control through a new unit,
``job_events``, whose flops only the AXI reset clears. A START that a core
reset reaches before its judgment is judged on the state that the reset's
first edge would have left, and a job's DONE or ABORTED raised before the
reset reaches EVENTS. Run r14 lays out that RTL: a new top from synthesis
to GDS, with the slice of release 1.1, then sign-off at both levels, the
own checks and the acceptance runs. The slice's RTL is unchanged since
7617d21.

Setup
-----

- Checkout ``/work/r14`` of the landing repository, ``build`` a link to a
  new folder. The slice's build folder and the kit stamp were copied there
  from run r13 (whose slice is release 1.1's, run r11). 15 cores, 47 GB,
  ``THREADS=4``, ``ROUTE_THREADS=8``.
- No second build was made, so this run has no repeatability figure.

The RTL change and its tests
----------------------------

- ``job_events`` takes each command's rising edge, judges START and
  BIST_START, and holds each event and error two ``clk`` cycles so that one
  ``axi_clk`` edge samples it. A job running at the core reset's first
  edge, or a START taken at it, becomes CORE_RESET. For a command whose
  judgment the reset reaches first, it keeps what the job control and the
  power sequencer would have held after that edge (no job or BIST running,
  the slices on one and two edges ahead) and judges on that with the
  registered ``pm_off_req`` and K. The AXI registers lose their own
  ``job_seen``, ``allowed_seen`` and ``start_live``. The job control's
  step-length and BIST result registers lose their reset. Synthesis gives
  19,367 cells and 5,356.4 um2 (19,378 and 5,370.9 um2 in r13).
- The ``reset`` bench run gained 34 cases (``test_reset_meets_end``) and
  23 short jobs in ``tests/cases/reset.hex``. A START lost to a core reset
  with K = 0 now reads ERROR.BAD_CONFIG, as without the reset; the run
  expected nothing before.
- Run bench-oldrtl-r14: ``signoff run --only design,bench`` with the RTL,
  ``design.json`` and ``designs/`` of commit 158a8cf and the bench of
  6c4e2f0: bench 15 of 16, run ``test=reset`` fails and stops at 20
  failures: the K = 0 case, the START after a job ending at W - 1 (EVENTS
  0x01) and at W (0x00), all six power-on cases (0x00) and all six refused
  cases (CORE_RESET and no START_OFF).
- A scratch run of the same old RTL with the bench's earlier cases taken
  out (not committed) reached the return and abort cases: the old RTL reads
  CORE_RESET alone 1 cycle after the return's final beat on both phases,
  DONE with CORE_RESET 2 cycles after it off an ``axi_clk`` edge and 0x00
  on one, CORE_RESET 2 cycles after an abort's end, and 0x00 (off) or
  ABORTED with CORE_RESET (on) 3 cycles after it: 10 failures.
- Run function-top-r14 (``--only design,bench,coverage,mutants`` at
  6c4e2f0): bench 16 of 16, coverage passes, mutants 26 of 30 and 16 of 20
  (27 and 16 before). The new survivor is in ``runs/mutants.rst``. Run
  function-slice-r14: bench 15 of 15, mutants 27 of 30 and 16 of 20, as
  before.

Sequence (UTC, 25 December 2026)
--------------------------------

- 17:52 to 18:08: the slice's ECO ran again, since commit 158a8cf had
  changed the ECO script's comments and so its stamp (900 s). Its
  ``9_eco.odb`` is byte-equal to r13's and r11's, so nothing after it ran
  again. This closes r13's open point that the script of 638b109 had not
  been run on the slice.
- 18:09, commit 6c4e2f0: the top from synthesis. The tree stage stopped in
  its placement check (DPL-0033): its setup repair had sized the isolation
  gate ``iso_slice2_out_valid`` up to AND2x4, over its fixed neighbour,
  and detailed placement cannot move fixed cells.
- 18:17 to 18:32: the slice's whole sign-off beside it: SIGNOFF PASS, 28
  passed, with ``--record``, which left ``runs/signoff.csv`` unchanged
  (signoff-slice-15).
- 18:33, commit a283a2b: the isolation gates made ``dont_touch``. Global
  placement's repair then stopped (RSZ-3006), since it must buffer
  ``slice_clamp_pass`` in front of the gates. Reverted.
- 18:45, commit dc9cbb6: the gates fixed for global placement only and
  placed cells from the port stage on. The top routed (detailed route to
  no marker) and its ECO began at -114.9 ps of setup at SS on the routed
  wires (r13: +4.4 ps). The registers of ``tile_out_last[3:0]`` and
  ``tile_out_empty[3:0]``, whose pins are on the south edge, stood at y 275
  to 280 um between the NIC's registers that their scan chain runs
  through (r13: y 187 to 201). Their paths to the pins crossed the die,
  and the second ECO round ended at -179.0 ps. Stopped at 19:56.
- 19:56, commits 25d4a4b to 2640874: an output register more than 60 um
  from the spine's end on its pin's side moves there at the port stage,
  with the buffers and inverters back to its port buffer (25 registers,
  the farthest 278 um). Placement 84 s, 57.69% of the spine at placement,
  setup +92.8 ps with ideal clocks; clock tree 566 s (setup +38.2 ps, hold
  +5.04 ps); global route 188 s, no overflow; detailed route 840 s, no
  marker.
- 20:32 to 21:30: the ECO stage. Its third round, the second under func,
  ended at -8.53 ps of setup at SS on its routed wires (table below). The
  fourth round, under shift, was stopped and replaced by a third func
  round run by hand with ``ECO_ROUNDS=5`` from
  ``eco_round_3.odb`` (commit b773e2a). It stopped in ``repair_timing``
  (RSZ-0074, no tree from the global routes of ``net3132``), and the top
  went back to four rounds (commit 28f0b3a, the same stamp as before). The
  fourth round, under shift, then ran by hand from ``eco_round_3.odb``
  with the stage's own settings (log ``eco_round_4.log``); rounds 1 to 3
  are those of the stage's run (log ``eco.log``).

ECO rounds
----------

The stage's own figures (``reports/eco_timing.txt``), on the wires of each
round's route, in ps; the fourth round is timed under the shift mode's
constraints.

=====  =================================  ========  =======  ========  =======
Round  Work                               Setup     Hold     Setup     Hold
                                          before    before   after     after
=====  =================================  ========  =======  ========  =======
1      244 repeaters, every signal wire   -46.32    -10.15   -33.00    -15.98
       removed (24,285), whole top
       routed again
2      chains trimmed (22.7 ps out of     -33.00    -15.98   -20.16    -3.29
       clk), 4 gates moved, 65
       repeaters, 59 far-load buffers,
       repair; 504 nets
3      7 repeaters, 9 far-load buffers,   -20.16    -3.29    -8.53     +5.09
       repair; 73 nets
4      shift constraints: repair only;    +1352.38  +5.09    +1352.38  +5.09
       run by hand (above)
=====  =================================  ========  =======  ========  =======

Every round's detailed route ended with no marker.

The failing paths run from ``u_return_merge.port_valid[3]`` through two
AND4 gates and a buffer tree of the load enable (fanout 12, 26, 36 and 37)
into the tile output data registers, which stand at the spine's south end;
their capture clock arrives about 70 ps before the launch clock at SS
(465 against 535 ps, read by hand with OpenSTA on the third round's
database and wires). The ECO's func rounds closed the rest of the
design but left these 22 endpoints.

Results
-------

::

    SIGNOFF PASS periyar_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL periyar_top (not signed off): 26 passed; failed: routing, slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  routing      6 of 6 items passed, 127 s
    flat timing FAIL (func and slices_off at SS: setup WNS -8.5 ps, TNS -112.3 ps)
    plan targets PASS
    SCAN FLUSH PASS periyar_slice: 4 chains (0 to 3 of 3016 flops), 12064 scan flops and 0 lockup latches, each on one chain and flushed
    SCAN FLUSH PASS periyar_top: 18 chains (0 to 15 of 3016 flops, 16 of 2136 flops, 17 of 2137 flops), 52529 scan flops and 1 lockup latches, each on one chain and flushed
    RESET X PASS periyar_top: 20 outputs known in every cycle from 4 to 208, reset released after cycle 8
    RESET X PASS periyar_slice: 10 outputs known in every cycle from 4 to 108, reset released after cycle 8
    RESET X PASS periyar_top: 20 outputs known in every cycle from 4 to 208, reset released after cycle 8
    ir sum: 2 failed
    POWER CYCLE PASS: 4509 cycles in 581 s
    POWER CYCLE MUTANTS PASS: 6 of 6 bad netlists caught: clamp-early, clamp-late, clamp-close-late, clamp-open, isolation-open, clamp-sync-reset
    BIST NETLIST PASS: bist_clean BIST_FAIL 00000000 00000000 after 2572 cycles (319 s), bist_slice_fault BIST_FAIL 08000000 00000000 after 2572 cycles (316 s), bist_peer_fault BIST_FAIL 00000000 00000100 after 2572 cycles (321 s)
    upf check: 0 failed

The lines are, in order: signoff-slice-15, signoff-top-20 (with
``--record``), top-routing-r14 (``--only routing`` with its own ``--out``),
then ``make flat-timing``, ``make plan-targets``, ``make scan-flush-slice``,
``make scan-flush-top``, ``make reset-x``, ``make reset-x-slice``, ``make
reset-x-netlist``, ``make ir-sum``, and the acceptance runs (``make -j3 -k
power-cycle power-cycle-mutants bist-netlist upf-check handoff``), whose
``handoff`` wrote every view. The mutants' lines are cut to their names.

In signoff-top-20 the routing check's rule session was killed (exit -9)
while the acceptance simulations, the flat timing and the sign-off shared
the machine and its memory stood at 45 of 47 GB; the check was run again
alone as top-routing-r14. ``make handoff`` and the acceptance runs read the
same databases.

The slack check fails on ``setup/func/SS`` and ``setup/slices_off/SS``:
-8.5 ps, 22 of 10,773 endpoints, 112.3 ps in all. Both items were written
to ``signoff/pending`` after the run, with the figure; ``--only slack``
at commit 1b3ccfb (run slack-pending-r14) reads both as open. The IR check is open
on its two tool rows with r13's figures (``VDD_SW`` 3.12% at
``u_slice_2``, ``VSS`` 3.29% at ``u_slice_1``). The IR sum reads
``VDD_SW`` 4.20%, ``VSS`` 4.40% and ``VDD`` 1.65%.

The top's sign-off against r13's (signoff-top-19), from the two runs'
``report.json``:

=================================  ==================  ==================
Figure                             r13 (638b109)       r14 (6c4e2f0 RTL,
                                                       28f0b3a flow)
=================================  ==================  ==================
cells at synthesis                 19,372              19,361
placed cells                       23,937              23,778
cell area                          3,570.5 um2         3,532.8 um2
setup at SS (func)                 +29.6 ps            -8.5 ps
hold at FF / TT / SS (func)        +5.0 / +11.6 /      +5.1 / +10.1 /
                                   +19.9 ps            +17.2 ps
clock insertion, clk at SS         487.2 ps            487.3 ps
clock slew at TT                   33.1 ps             46.6 ps
port registers, clk / axi_clk      32.2 / 22.4 ps      32.5 / 49.6 ps
from their mean at SS
wire length                        426,304 um          436,001 um
power at the workload              347.88 mW           347.99 mW
spine utilization                  60.1%               59.8%
=================================  ==================  ==================

The top's layout picture (``runs/top_final.png``) is from r14's
``6_final.odb``.
