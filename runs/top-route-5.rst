Top run top-route-5: the top's tree repaired on global-route wires
===================================================================

Run top-route-4 left the top without a routed database: its first global
route was clean, and the repair at global route then stopped in the
incremental route of its 391 hold cells (GRT-0232). This record follows the
cause back to the tree stage's wire estimate, and the changes that the top's
flow took from it. The trials ran in scratch folders on the placement of run
top-route-4 and the slice views of run slice-route-5, which the slice's
routing stage, rerun after commit 6ff6a19, gave again unchanged.

Clock wires against the estimate
--------------------------------

The scratch top of run top-n (record top-route-4) was routed from that
clean global route without the repair. Its hold miss of -35.8 ps at SS
(``config_k[2]_reg`` on ``axi_clk`` into ``cmd_k[2]_reg`` on clk) came from
the capture clock alone: clk reached ``cmd_k[2]_reg`` at 574.7 ps against
507.4 ps in the tree stage's estimate, while ``axi_clk`` reached
``config_k[2]_reg`` 23 ps later than estimated. Most of the difference sits
on the trunk nets from the port to the spine (``wire5314`` 49.4 to 70.5 ps,
``clkbuf_0_clk`` 45.4 to 57.7 ps, with 41.9 fF routed against 24.4 fF
estimated) and on the leaf nets. The late arrival at every register clock
pin of the routed top, minus the estimate's, at SS:

================================  ===================  =============
Estimate                          clk, mean (range)    axi_clk, mean
================================  ===================  =============
placement, clock wires on M5      +57.4 (31 to 74)     +25.7
placement, M5 resistance x 2      +28.6 (-22 to 47)    -6.9
placement, M5 resistance x 3      -11.1 (-78 to 17)    -45.0
global route of the same top      +22.6 (2 to 30)      +7.8
================================  ===================  =============

No single wire resistance brings both trees to their routed arrivals, since
the gap between them stays at 32 to 35 ps. The global route does.

The top's tree stage on global-route wires
------------------------------------------

With ``CTS_GLOBAL_ROUTE`` the tree stage routes the level globally after the
tree is built, sets both delay chains again on those wires (clk lost one of
its nine buffers) and repairs on them. Three faults were met on the way:

- The repair stopped on ``[ERROR EST-0104] inconsistent parasitics state``.
  A global-route estimate keeps the nets that the tree's edits marked as
  changed, and a placement estimate clears them.
- A hold repair that calls the incremental global route after every change
  ran over 15 minutes without finishing its first step (1,744 endpoints at
  a 15 ps margin). The global route's parasitics are now written as SPEF
  and read back over a placement estimate. On the tree database of run top-n
  that repair took 50 s.
- The first trial (scratch ``top_g``, 1,238 hold cells) left the routing
  stage's first global route with 163 overflows, all between x 180 and
  220 um and y 320 and 340 um. 656 hold cells stood in the 20 um square at
  the spine's north end, 338 of them in chains from ``nic_rx_data`` into
  the write registers of peer-list SRAM 0. Those registers are the NIC
  receive port's flops, their inputs have a minimum delay of 0 against the
  mean clock arrival, and at FF the hold check takes their late clock
  (340.4 ps on ``write_data[121]_reg``, 5% derate) against the mean
  (282.9 ps), so each bit needs about six ``BUFx2``.

With 0.1 on M4 and 0.05 on M5 in place of the slice's 0.2 and 0.15, the
same trial's first route ended clean in 1 min 24 s. Its hold before the
repair was -13.5 ps at SS on 111 endpoints, mostly the tiles' input
registers, because the first pass's hold cells had moved the route that the
tree stage had measured. The repair added 118 hold cells, and the
incremental route stopped again on ``GRT-0232`` after 20 minutes. The tree
stage therefore routes the level a second time with its first hold cells
and repairs once more (design rules, setup and hold), and the routing stage
no longer repairs a level built so.

Global-route wires still put clk 23 ps and ``axi_clk`` 8 ps early against
the routed top, so hold from ``axi_clk`` into clk is repaired with a hold
uncertainty of 23 ps in place of the SDC's 8 ps
(``CROSS_HOLD_UNCERTAINTY``), only while the repairs run.

Runs
----

First make run (the flow of commit 42c6ea8 with 0.1 on M4, 0.05 on M5 and
40 rounds): the tree stage added 1,226 hold cells in its first repair and
127 cells in its second (-11.5 ps on 117 endpoints before it), 359 s. The
routing stage's global route then ended its 40 rounds with 69 overflows
(M5 42, M4 14, M7 8, M6 5), again at the spine's north end. The top's
adjustments went to 0.05 on M4, none on M5 and 0.1 on M6, with 100 rounds.

Run top-route-5 (commit 42c6ea8, built by ``make report-top gds-top``):
synthesis 12 s, floorplan 12 s, pdn 192 s, scan 18 s, place 95 s, tree
337 s (1,246 and 127 repair cells), global route 432 s, detailed route
707 s, final and reports under a minute each::

    Total          4134660        697069           16.86%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

The global route ended without overflow, and the detailed route without a
marker after its last iteration. With no repair after the tree stage the
global route's own figures were setup -1,120.8 ps and hold -12.2 ps.

==========================  ==============  ==============  ==============
Final, extracted            SS              TT              FF
==========================  ==============  ==============  ==============
setup WNS                   -641.8 ps       -368.5 ps       -252.8 ps
setup endpoints failing     3               1               1
hold WNS                    +0.25 ps        +0.53 ps        -4.3 ps
hold endpoints failing      0               0               13 (-15.3 ps TNS)
==========================  ==============  ==============  ==============

Hold, which had been -64.1 ps at SS in run top-route-2, now holds at SS and
TT and misses by 4.3 ps at FF. The setup miss is almost all one net: to
reach zero overflow, the global route took ``nic_tx_data[97]``'s output
wire the long way round the crowded north end, and ``_17624_`` (``INVx1``)
drives 86.1 fF there against its 46.08 fF limit, with 1.8 ns of slew at the
output buffer. The other two endpoints are tile outputs at -10.4 and
-5.9 ps. Nothing repairs the route after the tree stage, so the detour
stays. The cause is the demand at the spine's north end, and the next step
is in the floorplan, not in the routing settings.

Slew is over the 320 ps limit on 69 pins at SS, 4 at TT and 3 at FF
(186, 22 and 18 in run top-route-2), the worst the detoured NIC net and
then placement buffers of the long nets across the spine (``place3359``
398.9 ps). One pin is over its capacitance limit (``_17624_/Y`` above).

Run top-route-6: NIC pins spread along the north edge
-----------------------------------------------------

The detour of run top-route-5 comes from the demand at the spine's north
end, so the floorplan was tried in scratch runs judged at global route, all
with the top's settings above:

==========================================  ==============  ===========  =========  ==================
Variant                                     Global route    Setup, ps    Hold, ps   Hold cells, north
==========================================  ==============  ===========  =========  ==================
NIC pins as placed (run top-route-5)        clean after     -1,120.8     -12.2      754
                                            52 more rounds
NIC pins 0.54 um apart over the middle      clean after     +61.3        -4.1       201
150 um of the north edge                    3 rounds, 48 s
the same, 0.27 um apart                     clean, 56 s     +72.7        -7.4       392
north end kept out of global placement      clean after     +79.7        -1.7       785
                                            19 rounds
peer-list SRAM 0 20 um further south        stopped                                 
==========================================  ==============  ===========  =========  ==================

Spread, each receive chain runs from its port buffer in the north channel
into the spine, and its hold cells land along that way. SRAM 0 moved south
faced 274 of slice 1's 577 pins instead of 64, and its tree stage's route
had not finished after 17 minutes. With the pins spread and the slice's
own adjustments the first route was clean after 7 rounds too, but hold
before any repair fell to -21.8 ps, so the top's settings stay.

Run top-route-6 (the change in ``flow/periyar_top/pins.tcl``, built by
``make report-top gds-top``): tree stage 314 s (1,164 and 87 repair cells),
global route 45 s without overflow (setup +61.3 ps, hold -4.1 ps on one
endpoint), detailed route 778 s, which ended with one marker::

    violation type: Metal Spacing
        srcs: inst:u_slice_2 net:u_clamp_2.slice_out_data\[63\]
        bbox = (198.3790, 137.2160) - (198.4500, 137.2480) on Layer M6

That is an M6 wire 0.07 um from the south-east slice's west edge, the class
of marker that run top-route-2 left at the east slices' edge.

==========================  ==============  ==============  ==============
Final, extracted            SS              TT              FF
==========================  ==============  ==============  ==============
setup WNS                   -21.1 ps        +165.6 ps       +273.8 ps
setup endpoints failing     1               0               0
hold WNS                    +3.2 ps         -0.2 ps         -8.6 ps (-90.2
                                                            ps TNS)
slew pins over 320 ps       65              1               1
capacitance pins over       0               0               0
==========================  ==============  ==============  ==============

The NIC detour is gone, and with it every NIC miss and the capacitance pin.
The one setup miss is ``tile_out_data[26]``. Hold at FF is worse than in
run top-route-5: the worst endpoints are ``u_return_merge.port_valid[0]``
and four AXI address registers, whose drift between the tree stage's
global route and the routed top the second repair did not cover. Neither
level has a repair after routing.

The narrower checks then ran on this build. ``signoff run --only
routing,slack,electrical,clocks`` (run signoff-top-8) failed routing on the
marker above and clocks on two items that run top-route-5 had passed: four
port registers, the worst ``u_return_merge.port_valid[0]_reg``, 84.5 ps
from the mean clock arrival at SS against 58.8 ps, and a clock pin at
63.5 ps at TT (``u_axi_regs.araddr_q[9]_reg``) against 60 ps. The plan
targets failed on 102.7 and 102.5 ps of skew across the pins of the two
south slices at SS, and flat timing found hold at -33.5 ps at SS on the
tile inputs, whose port budgets there count from a slice register. The
power cycle and the top's scan flush passed on its netlist. Against run
top-route-5 the spread pins trade one gross setup miss for misses in four
checks, so the change was taken back and ``make`` builds run top-route-5
again. The spread stays the way to empty the north end, once the tree
stage balances the port registers that it moves.
