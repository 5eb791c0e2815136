# Hand-off views for chip integration, the power intent check and the IR
# sum of both levels. These read the built databases and never build them:
# a missing input stops the target.
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS := 2
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(HANDOFF_THREADS)
UPF := rtl/periyar_top.upf
ISOLATION_SIGNAL := slice_clamp_pass
handoff_upf := $(top)/periyar_top_handoff.upf

slice_handoff_inputs := $(slice)/6_final.gds $(slice)/6_final.v $(slice)/6_final.spef $(slice)/periyar_slice.lef \
  $(slice)/periyar_slice_ss.lib $(slice)/periyar_slice_tt.lib $(slice)/periyar_slice_ff.lib $(slice)/scan_chains.txt
top_handoff_inputs := $(top)/6_final.gds $(top)/6_final.def $(top)/6_final.odb $(top)/6_final.v $(top)/6_final.spef \
  $(top)/scan_chains.txt
handoff_sdc := $(slice_sdc) $(top_sdc)

# require files..., with the target's name for the message
define require
	@missing=0; for file in $(2); do \
	  if [ ! -s $$file ]; then echo "$(1): missing $$file"; missing=1; fi; done; \
	  [ $$missing -eq 0 ]
endef

.PHONY: handoff handoff-upf upf-check ir-sum

# The RTL's power intent with the clamps and their enable named as the final
# top database has them. A UPF-aware tool then finds the existing isolation
# cells and inserts none of its own.
handoff-upf:
	$(call require,handoff-upf,$(UPF) $(top)/6_final.odb)
	openroad -python -exit -threads $(HANDOFF_THREADS) scripts/handoff_upf.py -- $(UPF) --odb $(top)/6_final.odb \
	  --signal $(ISOLATION_SIGNAL) --out $(handoff_upf)

handoff: handoff-upf
	$(call require,handoff,$(slice_handoff_inputs) $(top_handoff_inputs) $(handoff_sdc) $(UPF) \
	  $(gds_lefs) $(gds_cells) /opt/signoff/sdc.tcl)
	@rm -rf $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc upf scan logs MANIFEST)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc upf scan logs)

	@# slice, as built
	cp $(slice)/6_final.gds $(HANDOFF_DIR)/gds/periyar_slice.gds
	cp $(slice)/periyar_slice.lef $(HANDOFF_DIR)/lef/
	cp $(slice)/periyar_slice_ss.lib $(slice)/periyar_slice_tt.lib $(slice)/periyar_slice_ff.lib $(HANDOFF_DIR)/lib/
	cp $(slice)/6_final.v $(HANDOFF_DIR)/netlist/periyar_slice.v
	cp $(slice)/6_final.spef $(HANDOFF_DIR)/spef/periyar_slice.spef
	cp $(slice)/scan_chains.txt $(HANDOFF_DIR)/scan/periyar_slice_chains.txt

	@# top: the merged die, and the top alone with each slice an empty cell of its LEF's name
	cp $(top)/6_final.gds $(HANDOFF_DIR)/gds/periyar_top.gds
	klayout -zz -r scripts/def2gds.py -rd design=periyar_top -rd in_def=$(top)/6_final.def \
	  -rd lefs="$(gds_lefs) $(slice)/periyar_slice.lef" -rd gds="$(gds_cells)" \
	  -rd empty="fake(ram|regfile)_.*|periyar_slice" -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd out=$(HANDOFF_DIR)/gds/periyar_top_without_slices.gds > $(HANDOFF_DIR)/logs/gds_top.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/gds_top.log; exit 1; }
	cp $(top)/6_final.v $(HANDOFF_DIR)/netlist/periyar_top.v
	cp $(top)/6_final.spef $(HANDOFF_DIR)/spef/periyar_top.spef
	cp $(top)/scan_chains.txt $(HANDOFF_DIR)/scan/periyar_top_chains.txt
	@for corner in SS TT FF; do \
	  echo "views: periyar_top $$corner"; \
	  env DESIGN=periyar_top OUT_DIR=$(top) FLOW_DIR=flow THREADS=$(HANDOFF_THREADS) CORNER=$$corner \
	    BLOCK_LIBS=$(slice)/periyar_slice_ss.lib SDC=constraints/periyar_top/func.sdc \
	    VIEW_DIR=$(HANDOFF_DIR)/lib $(HANDOFF_OPENROAD) scripts/handoff_views.tcl \
	    > $(HANDOFF_DIR)/logs/views_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	mv $(HANDOFF_DIR)/lib/periyar_top.lef $(HANDOFF_DIR)/lef/

	@# constraints of every mode and the power intent
	mkdir -p $(HANDOFF_DIR)/sdc/periyar_slice $(HANDOFF_DIR)/sdc/periyar_top
	cp $(slice_sdc) $(HANDOFF_DIR)/sdc/periyar_slice/
	cp $(top_sdc) $(HANDOFF_DIR)/sdc/periyar_top/
	cp $(handoff_upf) $(HANDOFF_DIR)/upf/periyar_top.upf

	@# every file must be there and hold something
	$(call require,handoff,$(addprefix $(HANDOFF_DIR)/,gds/periyar_slice.gds gds/periyar_top.gds \
	  gds/periyar_top_without_slices.gds lef/periyar_slice.lef lef/periyar_top.lef \
	  lib/periyar_slice_ss.lib lib/periyar_slice_tt.lib lib/periyar_slice_ff.lib \
	  lib/periyar_top_ss.lib lib/periyar_top_tt.lib lib/periyar_top_ff.lib \
	  netlist/periyar_slice.v netlist/periyar_top.v spef/periyar_slice.spef spef/periyar_top.spef \
	  upf/periyar_top.upf scan/periyar_slice_chains.txt scan/periyar_top_chains.txt))
	@cd $(HANDOFF_DIR) && { \
	  echo "# Periyar-SAR hand-off from $$(git -C $(CURDIR) rev-parse --short HEAD)$$(git -C $(CURDIR) diff --quiet HEAD || echo ' with local changes')"; \
	  echo "# One set of extraction rules serves the SS, TT and FF timing corners, so each level has one SPEF."; \
	  echo "# bytes sha256 file"; \
	  find . -type f ! -name MANIFEST ! -path './logs/*' | sort | while read -r file; do \
	    echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $${file#./}"; done; } > MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# hand-off power intent against the final netlists and grids
UPF_CHECKED ?= $(handoff_upf)
UPF_CHECK_ARGS = --top-odb $(top)/6_final.odb --top-netlist $(top)/6_final.v \
  --slice-odb $(slice)/6_final.odb --slice-netlist $(slice)/6_final.v \
  --liberty '$(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LR]VT_TT_nldm_2*.lib*' \
  --closed-by clamp_enable_reg/QN=0 u_clk_reset_sync.second_stage_reg/QN=1 \
  --hold test_mode=0 scan_en=0 --test-open test_mode=1

upf-check: handoff-upf
	$(call require,upf-check,$(UPF_CHECKED) $(top)/6_final.odb $(top)/6_final.v $(slice)/6_final.odb $(slice)/6_final.v)
	openroad -python -exit -threads $(HANDOFF_THREADS) scripts/upf_check.py -- $(UPF_CHECKED) $(UPF_CHECK_ARGS)

# IR drops of both levels summed along the path from a bump to a slice cell
IR_SLICE_RUN ?= build/signoff/periyar_slice
IR_TOP_RUN ?= build/signoff/periyar_top
IR_SUM_DIR ?= build/ir_sum

ir-sum:
	python3 scripts/ir_sum.py --slice-run $(IR_SLICE_RUN) --top-run $(IR_TOP_RUN) \
	  --top-def $(top)/6_final.def --slice-lef $(slice)/periyar_slice.lef --out $(IR_SUM_DIR)
