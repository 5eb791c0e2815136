Slice clamps at power-up and the hand-off power intent
======================================================

These runs answer H2 of the hand-off review of release 1.0 (the design
review record). In 1.0 the clamp enable was the sequencer's register
``clamp_enable_reg``, which takes the core reset at a ``clk`` edge, so from
``VDD`` power-up to the first edge in reset the clamps followed whatever the
register held. The UPF that the hand-off shipped was the RTL's, whose
isolation signal ``slice_clamp_enable`` did not exist in the flat netlist.
The real clamps are the 360 ``AND2x2_ASAP7_75t_L`` gates that
``flow/periyar_top/isolation.tcl`` puts at the slice pins, and that script
found their pass term by tracing a synthesis-named OR gate.

Fix
---

``test_control`` closes the clamps with the synchronized core reset as well
as with the register, ``(clamp_enable | ~rst_n) & ~test_mode``. The
synchronizer flops assert without a clock, so the enable is 1 from power-up.
The register keeps its name, and with it the ``slices_off`` case analysis.

The top keeps ``slice_clamp_enable`` by name through synthesis. The
floorplan finds it by name and drives the gates' net ``slice_clamp_pass``
through the inverter ``iso_pass_inverter``. Two earlier versions failed in
trial builds of the top:

==========================================  ================================================
Version                                     Result
==========================================  ================================================
``slice_clamp_pass`` kept in the RTL, its   The driver was left out of the grid's global
driver held with dont_touch                 connection (``_19140_/VDD on None`` in the UPF
                                            check of the scan database), and placement's
                                            setup repair stopped on ``[ERROR ODB-0373]
                                            Attempt to connect iterm to dont_touch net
                                            u_clamp_0.slice_scan_out\[2\]``
``slice_clamp_pass`` kept in the RTL, its   Placement passed, but the net was gone from
driver an ordinary cell                     ``5_place.odb``: synthesis drove it from a
                                            buffer, and buffer removal (17 to 20 buffers a
                                            run) names the merged net after the buffer's
                                            input
Inverter added by the floorplan             All 360 gates reached from ``slice_clamp_pass``
                                            after placement, 207 through 1 buffer, 121
                                            through 2 and 32 through 3
==========================================  ================================================

On the synthesis netlist of 1.0 the floorplan now stops::

    Error: floorplan.tcl, 175 no net slice_clamp_enable to take the clamps' enable from

The hand-off UPF is written by ``scripts/handoff_upf.py`` from the RTL's
file and the final top database, and ``make upf-check`` judges it (see the
integration guide, Power intent).

RTL checks
----------

``signoff run signoff/periyar_top.toml --only lock,design,bench`` passed
lock, design and bench (16 of 16 runs, ``bench_exchange_cycles`` 1670).
``--only mutants`` passed both bars in 1,205 s, with the enable expression
in ``test_control`` drawn and caught (``clamp_enable`` inverted, by the
``crossing`` run). Seven survivors remain within the bars: four of the
mutant record (``rank_compare.sv:25`` twice, ``merge_leaf.sv:127``,
``power_sequencer.sv:96``), ``topk_heap.sv:474``, ``topk_heap.sv:397`` and
``memory_bist.sv:62``.

Power-up case
-------------

The acceptance bench now starts with ``VDD_SW`` off and both resets
asserted, and a quarter period later, before the first ``clk`` edge, checks
the clamp enable, the 360 gate outputs and the 24 top outputs. The rail then
comes up in reset. The runner starts ``clamp_enable_reg`` open, the value at
which an enable that waits for a clock edge leaves the clamps open.

Except for the trial, the runs used the slice's final netlist of a build of
e3dfced.

=================================================  ================================================
Top netlist                                        Result
=================================================  ================================================
final netlist of the build below                   PASS, 4,509 cycles in 587 s
the same, bad copy ``clamp-sync-reset``            FAIL at cycle 0, the power-up case only
floorplan of this change                           PASS, 4,509 cycles in 601 s
floorplan with the pass net kept in the RTL        PASS, 4,509 cycles in 510 s
floorplan of release 1.0, ``--pass-net _08751_``   FAIL at cycle 0, the power-up case only: clamp
                                                   enable 0, 360 gate outputs unknown
trial: synthesis with an AND gate at each slice    ``power-cycle-mutants``: 6 of 6 caught,
output, slice synthesis netlist                    ``clamp-sync-reset`` at cycle 0
=================================================  ================================================

The 1.0 floorplan run, with the new runner and bench::

    ACCEPT FAIL cycle 0: clamp enable is 0 at power-up, before the first clock edge
    ACCEPT FAIL cycle 0: isolated slice outputs not at their clamp value 0 at power-up, before the
      first clock edge: u_slice_0.bist_busy at iso_slice0_bist_busy is x, ... and 356 more
    POWER CYCLE FAIL: 2 failures, first: ACCEPT FAIL cycle 0: clamp enable is 0 at power-up, before
      the first clock edge

Its top outputs were all known at power-up: the unclamped slice outputs do
not reach a port without a register in between, so the case fails on the
gates' outputs and the enable.

Build of the top and the UPF check
----------------------------------

The top was built from this change on the slice views of a build of
e3dfced, through detailed routing and the final stage with the ECO stage
left out (``make final-top top_routed=8_route.odb``). The floorplan log
reads::

    isolation pass term: net slice_clamp_pass from slice_clamp_enable through iso_pass_inverter
    isolation cells at the slice outputs: 360

``make upf-check`` on that database wrote the hand-off file and passed::

    handoff upf: 360 clamps at the outputs of 4 slices (207 through 1 buffers, 121 through 2
      buffers, 32 through 3 buffers) in build/periyar_top/periyar_top_handoff.upf
    upf check: 0 failed

Bad inputs, each a copy of that file given as ``make upf-check
UPF_CHECKED=FILE``:

==========================================  ================================================
Change                                      Result
==========================================  ================================================
``-isolation_signal slice_clamp_enable``    ``FAIL  ISO_SLICE_OUTPUTS: the isolation signal
                                            slice_clamp_enable is a net of the database``
                                            and of the final netlist, 2 failed
The line of ``iso_slice2_out_data_17``      ``FAIL ... (1 unnamed: u_slice_2/out_data[17]``,
dropped                                     and 2 more items, 3 failed
==========================================  ================================================

The same check on the floorplan of release 1.0, with a file written for its
pass net ``_08751_``, failed the reset item::

    FAIL  ISO_SLICE_OUTPUTS: u_clk_reset_sync.second_stage_reg/QN = 1 alone puts _08751_ at 0,
      isolation on (unknown with test_mode=0 scan_en=0)

Not done
--------

The top was built without its ECO rounds, on which the name of
``slice_clamp_pass`` and the clamps' buffering have not been seen, and its
timing was not judged. Its setup repair at placement ended at -313.4 ps
(``s_axi_arready``), against -237.0 ps in a build of e3dfced, and this was
not followed further. No UPF tool of a vendor has read the hand-off file, so
the reading of ``-instance`` (each clamp with the domain port that it
isolates) is the project's own. Gate cloning of the inverter in a later
stage would put some clamps on a net that the file does not name; the
generator and the check then stop.
