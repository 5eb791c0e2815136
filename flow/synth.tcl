yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/libraries.tcl

# cell views
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}

# rtl
set slang_args [list --top $design --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $design

# registers kept as written
# opt_merge makes one flop of registers that the RTL writes alike. The four
# tile ports' output registers are such copies, and the one flop left of
# each bit drove all four ports' pins through about 300 um of wire
# (tile_out_data[219] at -27.4 ps at SS, run top-route-8). A level names the
# wires of such registers in KEEP_REGISTERS, and their flops get the keep
# attribute, which opt_merge respects: once the processes are flops and
# again once the register arrays are. A pattern that names no kept flop by
# then stops the synthesis.
proc keep_registers {{final 0}} {
  if {![info exists ::env(KEEP_REGISTERS)]} {
    return
  }
  foreach pattern $::env(KEEP_REGISTERS) {
    set flops [list w:$pattern %ci1:+\[Q\] {t:$*dff*} {t:$*DFF*} %u %i]
    setattr -set keep 1 {*}$flops
    if {$final} {
      select -assert-min 1 {*}$flops a:keep %i
    }
  }
}

# generic synthesis
# synth's coarse passes are spelled out so that its memory pass runs with
# -nowiden. A widened register array names each flop after a merged word,
# which the RTL comparison then pairs with another register. Mapping the
# arrays to flops ahead of these passes instead made ABC map the heap's
# level compare 45 to 65 ps slower.
synth -top $design -flatten -noabc -run begin:coarse
yosys proc
check
flatten
keep_registers
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean

opt -fast -full
memory_map
keep_registers 1
opt -full
techmap
opt -fast
opt_clean -purge

# register names
# Flops are renamed after the register they hold before mapping, because the
# QN-only cells put an inverter between the flop and the named wire.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $seq_lib {*}[dont_use_args $dont_use]
opt

# logic
set period_ps [expr {int($::env(CLOCK_PERIOD_NS) * 1000)}]
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.9"
close $constr
abc -D $period_ps -constr $out_dir/abc.constr {*}[liberty_args $abc_libs] {*}[dont_use_args $dont_use]
opt_clean -purge

# netlist clean-up
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped -noinit

tee -o $out_dir/reports/synth_stat.txt stat {*}[liberty_args [concat $slow_libs $macro_libs]]
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Slang copies every parameter of a black box onto its instances, and the
# Verilog reader of OpenROAD takes no parameter list, so they are dropped.
if {$::env(BLACKBOXES) ne ""} {
  set file [open $out_dir/1_synth.v]
  set netlist [read $file]
  close $file
  foreach module $::env(BLACKBOXES) {
    regsub -all "\n  $module #\\(\[^;\]*?\\n  \\) " $netlist "\n  $module " netlist
  }
  set file [open $out_dir/1_synth.v w]
  puts -nonewline $file $netlist
  close $file
}
