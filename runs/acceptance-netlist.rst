Acceptance simulations on the netlists (draft)
==============================================

The statement of work asks for two simulations on the netlists: a four-state
simulation that powers the slices down and up through the ``pm_off_req`` and
``pm_off_ack`` handshake, with the slices unknown while their rail is off,
after which a reduction passes and the registers read back correctly; and a
memory BIST pass. Both run in Icarus Verilog 13.0 on the netlists of the top
and the four slices together, with the cell models that
``scripts/scan_flush_cells.tcl`` writes from the kit's Liberty and the SRAM
models in ``tb/macros/``. ``scripts/accept_netlist.py`` reads the netlists,
writes the rail model for ``tb/accept_netlist_tb.sv`` and runs it:

=========================  ==========================================================
Target                     Run
=========================  ==========================================================
``power-cycle``            one power cycle with a job before and after it
``power-cycle-mutants``    the same on bad copies of the top netlist, which must fail
``bist-netlist``           March C- on all 42 SRAMs, clean and with two stuck bits
=========================  ==========================================================

This record is a draft. The final routed netlists did not exist yet, so
every run here is on the synthesized netlists of commit e32782d: the slice's
``build/periyar_slice/1_synth.v`` (68,329 cells) and the top's ``1_synth.v``
(18,738 cells, slices as black boxes) from a separate build folder of the
top's synthesis stage, both checked to have been made from the RTL and
synthesis scripts of that commit. The targets were called with
``TOP_NETLIST``, ``SLICE_NETLIST`` and ``NETSIM_OUT`` on the make command
line, and must be run again on ``6_final.v`` of both levels.

Rail model
----------

The rail is taken as on at time zero, with every slice register and SRAM
word unknown. When the bench switches it off, four cycles after
``pm_off_ack`` rises, it forces unknown onto the state register of every
flop and latch model in the four slices (4 x 12,012), the read port and
every word of the 40 slice SRAMs, and all 12 slice output ports (90 bits per
slice, the 360 bits that the top's isolation cells take). It releases them
200 cycles later and lowers ``pm_off_req`` after 10 more cycles. The slices
then hold unknown state until their reset clears it.

The bench takes the clamp enable from the QN of ``clamp_enable_reg``, which
is the pass signal that the isolation cells of the top's floorplan take. It
fails the run if any of these does not hold:

- the clamps close only after the job's return has ended, before the slice
  reset is asserted, and before ``pm_off_ack`` rises;
- the clamps stay closed and the slice reset asserted while the rail is
  off, and the clamps open only after 16 clocked reset cycles since the rail
  came up, before the reset is released;
- ``pm_off_ack`` falls only with the slices unclamped and out of reset;
- no top output is unknown from the rail going off to the end of the
  power-on;
- no transfer, command or BIST start reaches a slice, and no
  ``tile_in_ready`` is high, while a slice is clamped or in reset, and the
  slice control outputs are known when the clamps open.

The job before the power-down is job 5 of ``tests/cases/empty.hex`` (k 255,
one exchange step), and ``pm_off_req`` rises during its exchange step, after
ten transmitted NIC beats. "Periyar-SAR interface", section Commands and
requests that meet, lets that job complete with its return before the
clamps close, and the bench checks the whole result against the model. The
job after it is job 0 (k 255, one exchange step, one tile empty).

Power cycle
-----------

``make power-cycle`` passed::

    power on 1: clamps open at cycle 32 after 16 clocked reset cycles, reset released at 33, pm_off_ack fell at 35
    pm_off_req raised at cycle 451, in the exchange step of job 5
    power off 1: clamps closed at cycle 1287, slice reset at 1288, pm_off_ack at 1293
    job 5 done: k 255, steps 1, 170 entries returned and checked against the model, STEP_CYCLES 349, cycle 1341
    rail off at cycle 1345: 48048 slice registers, 40 slice SRAMs and every slice output unknown
    registers read with the slices off, cycle 1415: CONFIG 000001ff, IRQ_ENABLE 00000013, STEP_CYCLES 349, STATUS, EVENTS, ERROR as expected
    rail on at cycle 1497
    pm_off_req lowered at cycle 1507
    power on 2: clamps open at cycle 1526 after 16 clocked reset cycles, reset released at 1527, pm_off_ack fell at 1529
    registers read after the power-on, cycle 1599: CONFIG 000001ff, IRQ_ENABLE 00000013, STEP_CYCLES 349, STATUS, EVENTS, ERROR as expected
    job 0 done: k 255, steps 1, 534 entries returned and checked against the model, STEP_CYCLES 881, cycle 4489
    POWER CYCLE PASS: 4509 cycles in 676 s

The line of job 5 is printed after the bench has read EVENTS, ERROR and
STEP_CYCLES. Its return had ended before the clamps closed, which the bench
checks on every cycle. While the slices were off, a START was refused with ERROR.START_OFF and the
ID, STATUS and EVENTS registers read as specified. No top output was unknown
at any time in the window, and no slice control output was unknown after
either power-on. The job after the power-up ran from heap and run-store
SRAMs that held unknown words, and returned the model's result.

Bad inputs
----------

``make power-cycle-mutants`` copies the top netlist, changes it as below,
and passes only if the bench fails on each copy. It stops each run at the
first failure. A copy that does not build or a simulation that ends without
a verdict counts as a survivor.

====================  ==============================================  ===============================================
Copy                  Change in the top netlist                       First failure
====================  ==============================================  ===============================================
``clamp-early``       pass net = register OR its next value, so the   cycle 31: clamps open after 15 clocked slice
                      clamps open one cycle early                     reset cycles since the rail came up
``clamp-late``        pass net = register AND its value a cycle       cycle 33: clamps opened after the slice reset
                      before, so the clamps open one cycle late       was released
``clamp-close-late``  pass net = register OR its value a cycle        cycle 1288: clamps closed after the slice reset
                      before, so the clamps close one cycle late      was asserted
``clamp-open``        pass net tied high                              cycle 5: clamps open after 0 clocked slice
                                                                      reset cycles since the rail came up
``isolation-open``    every load of the pass net tied high, the       cycle 1346: scan_out unknown while the slices
                      register and its QN net left as they are        are off or in their power-on reset
====================  ==============================================  ===============================================

``isolation-open`` keeps the sequence that the bench watches intact, so it
is caught by the unknown check alone, one cycle after the rail went off.
``make power-cycle POWER_CYCLE_MUTANT=clamp-early`` runs one copy through
the ordinary target to the end. The job results and register reads were
still correct, and the run failed at both power-ons::

    ACCEPT FAIL cycle 31: clamps open after 15 clocked slice reset cycles since the rail came up, expected at least 16
    ACCEPT FAIL cycle 1525: clamps open after 15 clocked slice reset cycles since the rail came up, expected at least 16
    POWER CYCLE (clamp-early) FAIL: 2 failures, first: ACCEPT FAIL cycle 31: clamps open after 15 clocked slice reset cycles since the rail came up, expected at least 16

and make stopped with an error.

Memory BIST
-----------

``make bist-netlist`` starts the BIST through CONTROL after the first
power-on, waits for EVENTS.BIST_DONE and reads BIST_FAIL0 and BIST_FAIL1.
The stuck bits use the read-path fault of the SRAM models
(``+sram_fault``), and the script derives the expected bit from the memory's
name with the register map of the interface specification.

======================  ===============================================  ==========  ==========  ======
Run                     Fault                                            BIST_FAIL0  BIST_FAIL1  Cycles
======================  ===============================================  ==========  ==========  ======
``bist_clean``          none                                             00000000    00000000    2,572
``bist_slice_fault``    slice 2, heap level 6 right, word 41 bit 23      08000000    00000000    2,572
                        stuck at 1
``bist_peer_fault``     peer-list SRAM 0, word 100 bit 77 stuck at 0     00000000    00000100    2,572
======================  ===============================================  ==========  ==========  ======

The 2,572 cycles from the write response of BIST_START to the interrupt are
within the specified 2,560 to 2,620. All three runs passed. To see the
comparison fail, the compiled bench was run once by hand with a stuck bit
in run store A of slice 1 and a clean result expected::

    ACCEPT FAIL cycle 2667: BIST_FAIL0 00000400 BIST_FAIL1 00000000, expected 00000000 and 00000000

Run times
---------

Each build of the bench took 202 to 266 s in iverilog, and each simulation
holds about 1.1 GB. The power cycle above simulated 4,509 cycles in 676 s,
and each BIST run 2,687 cycles in 361 to 382 s, with the three side by side.
``make power-cycle`` took 14 min 46 s, ``make bist-netlist`` 9 min 53 s, and
``make power-cycle-mutants`` with its five copies on three jobs 9 min 58 s.

Physical-only cells
-------------------

The script leaves out any instance that connects no signal pin (fill, tap
and decap cells, with or without supply pins) and prints how many it left
out of each netlist, and it fails on a cell with signal pins and no model.
The synthesized netlists have none. The filter was tried on a copy of the
slice netlist with four such instances added, which it left out, and with a
cell of unknown name driving a net, on which it failed.

Final netlists
--------------

Both simulations ran again on the final netlists (``6_final.v`` of run
slice-route-2 and of the top's routed database of run top-route-2, without
repair after routing), with the benches of commit dfd3ded, from a clean
checkout whose build folder linked to the built databases.

=====================  ==========================================  ======
Run                    Result                                      Cycles
=====================  ==========================================  ======
``bist_clean``         BIST_FAIL 00000000 00000000, pass           2,572
``bist_slice_fault``   BIST_FAIL 08000000 00000000, pass           2,572
``bist_peer_fault``    BIST_FAIL 00000000 00000100, pass           2,572
``power_cycle``        fail, ``scan_out`` unknown in 3 cycles      4,509
=====================  ==========================================  ======

The power cycle fails on the final netlists::

    rail on at cycle 1497
    pm_off_req lowered at cycle 1507
    ACCEPT FAIL cycle 1526: scan_out unknown while the slices are off or in their power-on reset
    power on 2: clamps open at cycle 1526 after 16 clocked reset cycles, reset released at 1527, pm_off_ack fell at 1529
    ...
    unknown: scan_out in 3 cycles, first in cycle 1526

Everything else in the run passed: the clamps closed and opened in order,
no other top output was unknown with the slices off, the registers read
back their values after the power cycle, and the job after it returned 534
entries that match the model. In the synthesized netlists each slice's
``scan_out`` is tied low, so it was never unknown. In the final netlists it
is the output of the chain's last flop, which holds data and has no reset,
so it is unknown from the rail's return until the flop is first loaded. The
top passes the slices' chain outputs to its ``scan_out`` ports through the
clamps alone, not gated by ``test_mode`` (``test_control``), so when the
clamps open in the last cycle of the power-on reset, the unknown reaches a
top output in functional mode. The implementation plan says that
``test_mode`` connects the scan ports to the chains, so this is a design
fault, found by this test. The fix is in the RTL of the top (``scan_out``
gated by ``test_mode``), which needs the top to be built again from
synthesis. It stands in ``signoff/pending`` until then, and the run stays
in the acceptance targets as a miss.

The bad-netlist runs (``make power-cycle-mutants``) were not repeated on the
final netlists, since the clean netlist fails.

The sign-off's ``gatesim`` check also runs the bench's ``bist`` and
``memory_fault`` runs (three random starts and all ones) on each level's
final netlist: at the top with the slices as their RTL, and at the slice
with ``u_slice_0`` as the netlist inside the top's RTL, as its own help
states. It passed at both levels (24 of 24 items in the top's run of this
pass). It never puts the four slice netlists and the top's netlist in one
simulation, which the acceptance runs do.

Not checked
-----------

- The final netlists' hold buffers added by a repair after routing, since
  neither level's final database has one in this pass.
- Always-on cells that take a slice output ahead of its clamp. In a
  logic simulation their unknown output is still masked by the clamp after
  them, so only the structural isolation check shows them.
- Timing. The simulation has no delays, so it shows the order of the
  handshake at clock resolution only.
- The polarity of the clamp enable. The bench reads it from the QN of
  ``clamp_enable_reg`` as the isolation script does. A wrong polarity would
  fail the run, but no check ties it to the RTL.
- Other power cases: a request while idle or during BIST, a START while the
  request is pending and the slices are still on, a core or AXI reset while
  off, and more than one power cycle.
- The off state is unknown logic values only. Slice inputs keep their
  driven values, and no supply, leakage or UPF behaviour is simulated.
- BIST detects the models' stuck read bits in two SRAMs. Coupling and
  address faults, and the kit's own SRAM models, are not tried.

On the synthesized netlists no design fault was found. On the final
netlists the power cycle found one (above).

Final netlists of runs slice-route-5 and top-route-5
----------------------------------------------------

On the scratch top of run top-n the power cycle had failed at cycle 605
with ``u_slice_1.peer_ready`` unknown. The unknown began in the top, not in
the slice. Synthesis had folded the synchronous clear of
``u_nic_exchange.read_beat[1][0]_reg`` into logic of the form
``(bit | run & land) & (run & !land | !bit)``, which is 0 for either value
of the flop while the clear holds but stays unknown in four states. The flop
never left its unknown start, the compare of ``read_beat[1]`` made the peer
list's valid and last unknown at cycle 603, slice 1 took them, and at cycle
898 the job control's idle term made the clamp enable unknown. The RTL
clears the bit, and equivalence passes, so the RTL was left as it is. The
script now starts the top's 4,080 flops from seeded random values
(``--seed``, 1 by default), as the sign-off's gate simulation does, while
the slices keep their unknown start and the rail's forcing.

With that start the bad netlist ``isolation-open`` was no longer caught,
because no top output shows an open isolation cell while the slices are
off. The bench now holds every isolation gate's output at 0 in each cycle
with the clamp enable asserted. The script finds the gates by following
each slice output bit to the one gate that reads it (360 bits) and fails
when a bit reaches no gate or several.

==============================  =================================================
Run (make-built netlists)       Result
==============================  =================================================
``make power-cycle``            ``POWER CYCLE PASS: 4509 cycles in 499 s``
``make power-cycle-mutants``    5 of 5 bad netlists caught, ``isolation-open``
                                by the isolation check at cycle 5
``make bist-netlist``           clean ``00000000 00000000``, slice fault
                                ``08000000 00000000``, peer fault
                                ``00000000 00000100``, 2,572 cycles each
==============================  =================================================

The request came at cycle 451 in job 5's exchange step, and job 5 finished
and returned its 170 entries before the clamps closed at cycle 1287, as the
specification's power-off sequence requires. Registers read with the slices
off and after the power-on held their written values, and job 0 then
returned 534 entries, both checked against the model. The seeds 1 and 2
were run on the scratch netlists, only seed 1 on these.
