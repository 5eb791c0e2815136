Own checks after routing
========================

Four checks of the project's own run after the sign-off command in ``make
signoff``. Each prints PASS or FAIL per item and exits non-zero on a
failure, on a missing input or report section, on a crash and on a line it
cannot parse. Each was first run on development inputs, netlists and
databases written from the clock-tree stage with estimated parasitics, and
then made to fail on a bad input.

=========================  ================================================  ==========================================
Check                      Bad input                                         Result
=========================  ================================================  ==========================================
``flat-timing``            half of the slice's nets cut from its SPEF        FAIL, 193,600 loaded drivers without full
                                                                             parasitics
``plan-targets``           ``u_slice_3`` moved 5 um north in a copy of the   FAIL, channel u_slice_2 to u_slice_3
                           top database                                      11.77 um against 10 um
``scan-flush-slice``       the SI of ``u_heap.node[9][0]_reg`` (chain 2,     FAIL, chain 2 with 1,517 of 3,032 bits
                           position 1,500) tied to 0                         wrong
``scan-flush-top``         a link cut in chain 16                            FAIL, 1 of 18 chains
``reset-x``                a copy of ``axi_regs.sv`` without the reset of    FAIL, ``s_axi_bvalid`` unknown in 197
                           ``bvalid_q``                                      cycles from cycle 11
``check_floorplan.py``     the top placed with both peer-list SRAMs at the   FAIL, peer-list SRAMs at the south and
                           north end (run top-cts-B)                         north ends
=========================  ================================================  ==========================================

Development runs
----------------

Flat timing read the slice netlist four times under the top's netlist, with
placement parasitics, in six sessions (SS and FF, three modes) at about
328,000 instances, in 865 s. The scan flush of the top shifted 2 x 3,899 + 16
cycles through all 18 chains (52,326 scan flops) in Verilator, whose build
takes 4 min 48 s with its DFG pass off; with it on, the build took 31
minutes. The four-state check found all 20 control outputs of the top known
from the fourth reset cycle, on the RTL in Icarus and on the netlists of both
levels.

What the checks leave out
-------------------------

The flush checks chain membership, length, polarity and separation, not the
order of flops within a chain, and has no capture cycle. It is zero-delay;
shift timing is the sign-off command's ``shift`` mode. The four-state check
runs one sequence, both resets together with idle inputs, and leaves the
data buses out (``tile_out_data`` and ``nic_tx_data`` stay unknown while
their valid is low, because their registers have no reset). Flat timing
differs from the sign-off run in three points: the slice SRAMs' derate is
added, ``slices_off`` disables each slice cell by cell (OpenSTA refuses a
hierarchical instance, STA-430), and in ``shift`` the SE pins of the slice
clock gates are timed at 0, because OpenSTA drops the clock arc of an ICG
whose SE is held at 1.

On the final databases of commit 7617d21
----------------------------------------

``make own-checks`` ran after the sign-off runs:

=========================  ========================================================================
Check                      Result
=========================  ========================================================================
``flat-timing``            FAIL. Setup WNS -360.5 ps and hold WNS -147.3 ps at SS in func; hold
                           -86.9 ps at FF in func; setup -207.7 ps at SS in slices_off; hold -53.4
                           and -60.7 ps in shift at SS and FF. No endpoint is unconstrained and
                           every loaded driver has parasitics in all six sessions.
``plan-targets``           FAIL on the skew between the levels only: 211.7 to 234.0 ps across the
                           slice pins at SS and 112.9 to 130.9 ps at FF, against 100 ps. Slice
                           core 54.1%, top spine 56.5%, SLVT 0%, channels 6.71 to 6.77 um, M6 band
                           836 of 2,506 tracks free with no slice wire in it, pins on their edges.
``scan-flush-slice``       PASS, 4 chains of 3,016 flops
``scan-flush-top``         PASS, 18 chains (16 of 3,016 in the slices, 3,899 and 171 in the top),
                           52,326 scan flops
``reset-x``, ``-slice``,   PASS on the top's RTL, the slice netlist and both netlists together: 20
``-netlist``               top outputs and 10 slice outputs known from the fourth cycle
=========================  ========================================================================

The GDS merge (``scripts/def2gds.py``) stops with exit 2 on a LEF path that
does not exist; it was run once with a missing slice LEF and did. Before
that check, a relative LEF path was resolved from the DEF's folder, the
slice macro came in as a dummy cell, and the mirrored slices were placed
wrongly in the top's GDS, which the sign-off's LVS found.

On the final databases of this pass
-----------------------------------

``make own-checks`` ran on the final databases of runs slice-route-2 and
top-route-2, each from its routed database without repair after routing
(flow of commit 9bce606):

=========================  ========================================================================
Check                      Result
=========================  ========================================================================
``flat-timing``            FAIL. Setup -113.8 ps at SS in func (inside the slices, their own
                           miss) and -7.2 ps in slices_off (``nic_link_up``); hold -64.1 ps at
                           SS in all three modes and -48.5 ps at FF (the top's own miss).
                           Setup at FF +229.6 ps, in shift +1,302.6 ps at SS. No endpoint is
                           unconstrained and every loaded driver has parasitics. Every path
                           through a slice pin met setup at SS by at least 80.9 ps and hold at FF
                           by at least 12.8 ps (scratch sessions with the check's own loading).
``plan-targets``           FAIL on one item: the skew across the pins of ``u_slice_0`` at SS is
                           103.4 ps against 100 ps (top boundary registers 551.1 to 625.2 ps,
                           slice 521.8 to 548.6 ps). The other slices 79.9 to 93.9 ps, all four
                           32.4 to 38.2 ps at FF (211.7 to 234.0 and 112.9 to 130.9 ps before).
``scan-flush-slice``       PASS, 4 chains of 3,003 flops, 12,012 scan flops
``scan-flush-top``         FAIL. The top's chains 16 and 17 flush, but all 16 slice chains read
                           1,154 to 1,216 of 4,793 bits wrong from the first bit out
``reset-x``, ``-slice``,   PASS on the top's RTL, the slice netlist and both netlists together: 20
``-netlist``               top outputs and 10 slice outputs known from the fourth cycle
=========================  ========================================================================

The scan flush found a fault in the top's flow. The isolation cells that
``flow/periyar_top/isolation.tcl`` puts at every slice output take their
enable from the QN of ``clamp_enable_reg`` alone. In the RTL the slices'
clamp enable is ``clamp_enable & ~test_mode`` (``test_control``), so
``test_mode`` opens the clamps for scan. In ``shift`` the register is itself
on chain 16 and shifts data, so the isolation cells close the slices'
chain outputs whenever its bit says clamped, about half the time, and
about a quarter of the bits come out wrong. The fix is an enable that
holds the RTL's term (the QN of the register or ``test_mode``), which needs
the top built again from its floorplan. The project's UPF check did not
see it, because it judges the clamps released by the register alone with
``test_mode`` at 0: that is a weakness of the check, listed with it. The
plan-target check passes the slice's M6 band on a count of 836 free tracks,
17 of which lie within 72 nm of a strap (record of the SRAM pin edges),
which it does not see either.
