Slice run slice-route-5: SRAM clock buffers off the row ends, M5 kept off the SRAMs' plain edges
================================================================================================

Built from the placement of run slice-route-4 (the stages up to placement
are unchanged) with the two fixes of commit 7ff1748, in a worktree of
their own, then moved into the build folder, whose stamps it matches:

- ``flow/cts.tcl``: each SRAM clock leaf buffer is set 4.5 um out from the
  SRAM's pin edge before legalization, instead of at the pin, where it had
  landed at the end of a row cut by the 2 um keep-out, fed from one side
  (slice-route-4.rst, IR drop map).
- ``flow/route.tcl``: an M5 obstruction one M5 pitch (48 nm) wide along the
  plain edge (the side without pins) of every SRAM, which keeps the router's
  V4 drops off the SRAM's M4 obstruction (slice-route-4.rst, markers).

Stage times (s): CTS 231, global route 362, detailed route 1,804, final 41,
abstracts 49, 47 and 43.

Router markers by iteration: 24,782, 3,275, 2,302, 90, 30, 30, 22, 22, 22,
22, 21, **0** (stopped clean after 12 iterations; run slice-route-4 kept 4
to its 64th).

==============================  =========================  =========================
Figure                          slice-route-4 (= -3)       slice-route-5
==============================  =========================  =========================
router markers at the end       4                          0
sign-off routing                2 M4 markers (run store B)  passes
sign-off IR, VDD                0.320% (clkbuf_sram_9)     0.238% (heap SRAM nodes)
sign-off IR, VSS                0.287% (clkbuf_sram_0)     0.235% (heap SRAM nodes)
clkbuf_sram_9, VDD              0.320%                     0.153%
setup at global route, SS       -11.69 ps after repair     -10.58 ps after repair
setup routed, SS                -6.09 ps (1 endpoint)      -2.84 ps (1 endpoint)
hold routed, SS / TT / FF       +18.4 / +8.5 / +2.3 ps     +14.2 / +5.9 / +0.8 ps
slew pins at SS (worst)         49 (396.6 ps)              44 (350.1 ps)
slew pins at TT                 2                          0
capacitance pins                0                          1 (_071695_/Y, 24.4 fF
                                                           against 23.04 fF)
==============================  =========================  =========================

The remaining setup miss is the same input budget path as before
(``out_ready`` to ``u_store.output_count[2]_reg/D``): with 790 ps of input
delay, 288 ps remain for seven levels of the output counter, and the repair
at global route could not close it. It and the slew and capacitance pins
need repair after routing, which the final stage does not yet run.

``signoff run signoff/periyar_slice.toml --record -j 4`` on it (run
signoff-slice-5) failed ``routing`` and ``ir`` only because their pending
rows found nothing left to excuse; both rows were then removed. The scan
flush (``make scan-flush-slice``: 4 chains of 3,016 flops, 12,064 scan flops
flushed) and the four-state reset check (``make reset-x-slice``: 10 outputs
known from cycle 4 to 108) pass on its final netlist.

With the two rows removed, ``signoff run signoff/periyar_slice.toml --record
-j 4`` on the same databases (run signoff-slice-6, commit 02a7740):
**SIGNOFF OPEN**, 26 passed, open only ``slack`` and ``electrical`` on their
pending rows; runs/signoff.csv holds its figures.
