read_slang --top rank_check gold.sv gate.sv rank_check.sv
proc
flatten
opt
sat -verify -prove agree 1 -show-ports rank_check
