ACCEPT_CASES := tests/cases/empty.hex
ACCEPT_JOBS_RUN := 5 0
ACCEPT_JOBS := 4
POWER_CYCLE_MUTANT ?=
POWER_CYCLE_MUTANTS ?= clamp-early clamp-late clamp-close-late clamp-open isolation-open clamp-sync-reset
BIST_SLICE_FAULT ?= u_slice_2*u_heap.g_memory[6].u_right:41:23:1
BIST_PEER_FAULT ?= g_ram[0]:100:77:0

accept_netlists := --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
  --cells $(netsim_cells) --models $(top_models)

.PHONY: power-cycle power-cycle-mutants bist-netlist

# slices powered down and up through the handshake on the netlists of both levels
power-cycle: $(netsim_cells)
	python3 scripts/accept_netlist.py power-cycle $(accept_netlists) --cases $(ACCEPT_CASES) --jobs-run $(ACCEPT_JOBS_RUN) \
	  --out $(NETSIM_OUT)/power_cycle$(if $(POWER_CYCLE_MUTANT),_$(subst -,_,$(POWER_CYCLE_MUTANT))) \
	  $(if $(POWER_CYCLE_MUTANT),--mutant $(POWER_CYCLE_MUTANT))

# passes when the bench fails on every bad copy of the top netlist
power-cycle-mutants: $(netsim_cells)
	python3 scripts/accept_netlist.py power-cycle-mutants $(accept_netlists) --cases $(ACCEPT_CASES) \
	  --jobs-run $(ACCEPT_JOBS_RUN) --jobs $(ACCEPT_JOBS) --mutants $(POWER_CYCLE_MUTANTS) \
	  --out $(NETSIM_OUT)/power_cycle_mutants

# march test of all 42 SRAMs, clean and with one stuck bit in a slice SRAM and in a peer-list SRAM
bist-netlist: $(netsim_cells)
	python3 scripts/accept_netlist.py bist $(accept_netlists) --jobs $(ACCEPT_JOBS) \
	  --slice-fault '$(BIST_SLICE_FAULT)' --peer-fault '$(BIST_PEER_FAULT)' --out $(NETSIM_OUT)/bist_netlist
