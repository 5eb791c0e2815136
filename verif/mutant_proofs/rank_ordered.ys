read_slang --top rank_check gold.sv gate.sv rank_check.sv
proc
flatten
opt
sat -verify -prove agree_when_later 1 -show-ports rank_check
