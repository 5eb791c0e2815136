read_slang --top fp32_add_gold --top fp32_add_gate gold.sv gate.sv
proc
opt_clean
miter -equiv -flatten fp32_add_gold fp32_add_gate miter
hierarchy -top miter
flatten
opt

# aiger for pdr, registers start at zero
dffunmap
formalff -clk2ff
setundef -zero -init
techmap
opt -fast
abc -g AND
opt_clean
write_aiger -zinit miter.aig
