read_slang --top fp32_add_gold --top fp32_add_gate gold.sv gate.sv
proc

# stages as wires
# opt must not merge constant data muxes into $sdffe resets, because the fold drops them
opt -nosdff
techmap -map fold_registers.v
select -assert-none t:$*ff* t:$*latch*

miter -equiv -flatten -make_assert fp32_add_gold fp32_add_gate miter
hierarchy -top miter
flatten
opt
check -assert
sat -verify -prove-asserts -show-inputs miter
