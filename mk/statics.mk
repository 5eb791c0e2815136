STATICS_OUT := build/statics
STATICS_THREADS := 2

SLICE_FINAL_ODB ?= $(slice)/6_final.odb
SLICE_FINAL_V ?= $(slice)/6_final.v
SLICE_SPEF_SS ?= $(slice)/6_final.spef
SLICE_SPEF_FF ?= $(slice)/6_final.spef
SLICE_LIB_SS ?= $(slice)/periyar_slice_ss.lib
SLICE_LIB_FF ?= $(slice)/periyar_slice_ff.lib
TOP_FINAL_ODB ?= $(top)/6_final.odb
TOP_SCAN_ODB ?= $(top)/4_scan.odb
TOP_FINAL_V ?= $(top)/6_final.v
TOP_SPEF_SS ?= $(top)/6_final.spef
TOP_SPEF_FF ?= $(top)/6_final.spef

FLAT_CORNERS := ss ff
FLAT_MODES := func slices_off shift

.PHONY: flat-timing plan-targets

# One sta session for each corner and mode. The plan targets read the flop
# arrivals that the func sessions write, so flat-timing runs first.
flat-timing:
	@env TOP_NETLIST=$(TOP_FINAL_V) SLICE_NETLIST=$(SLICE_FINAL_V) \
	  TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) \
	  SLICE_SPEF_SS=$(SLICE_SPEF_SS) SLICE_SPEF_FF=$(SLICE_SPEF_FF) FLAT_THREADS=$(STATICS_THREADS) \
	  bash scripts/flat_timing_run.sh $(STATICS_OUT)/flat_timing "$(FLAT_CORNERS)" "$(FLAT_MODES)"

plan_out := $(STATICS_OUT)/plan_targets
plan_command := openroad -python -exit -threads $(STATICS_THREADS) scripts/plan_targets.py --

# plan_level level, arguments: prints its lines, and sets status on a failure
# or on a run that ended without its verdict
define plan_level
code=0; $(plan_command) $(1) $(2) > $(plan_out)/$(1).log 2>&1 || code=$$?; \
  grep -E "^(PASS|FAIL|note)  " $(plan_out)/$(1).log || true; \
  if [ $$code -ne 0 ] || ! grep -qx "$(1): 0 failed" $(plan_out)/$(1).log; then \
    grep -qE "^$(1): [0-9]+ failed$$" $(plan_out)/$(1).log || echo "FAIL  $(1): no verdict, exit $$code (see $(plan_out)/$(1).log)"; \
    status=1; fi
endef

plan-targets:
	@mkdir -p $(plan_out)
	@status=0; \
	$(call plan_level,periyar_slice,$(SLICE_FINAL_ODB) $(SLICE_SPEF_SS) $(SLICE_SPEF_FF)); \
	$(call plan_level,periyar_top,$(TOP_FINAL_ODB) $(TOP_SPEF_SS) $(TOP_SPEF_FF) \
	  --block-lib-ss $(SLICE_LIB_SS) --block-lib-ff $(SLICE_LIB_FF) --slice-odb $(SLICE_FINAL_ODB) --scan-odb $(TOP_SCAN_ODB) \
	  --arrivals-ss $(STATICS_OUT)/flat_timing/arrivals_ss.txt --arrivals-ff $(STATICS_OUT)/flat_timing/arrivals_ff.txt); \
	if [ $$status -eq 0 ]; then echo "plan targets PASS"; else echo "plan targets FAIL"; fi; \
	exit $$status
