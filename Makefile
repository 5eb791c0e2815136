SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS := 4
CLOCK_PERIOD_NS := 1.176
OPENROAD := openroad -no_init -exit -threads $(THREADS)

files_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

slice := build/periyar_slice
top := build/periyar_top

slice_env := DESIGN=periyar_slice OUT_DIR=$(slice) FLOW_DIR=flow THREADS=$(THREADS) \
  SDC=constraints/periyar_slice/func.sdc BLOCK_LIBS= BLOCK_LEFS= BLACKBOXES= \
  SCAN_CHAINS='clk {0 1 2 3}' TOP_ROUTING_LAYER=M6 PLACE_DENSITY=0.60
# The top's global route must end without overflow, as the slice's does. Its
# tree is balanced and repaired on global-route wires (flow/cts.tcl), since
# the placement estimate put clk 57 ps and axi_clk 26 ps early and left the
# repair at global route more hold cells than its incremental route could fit
# (run top-route-4). Global-route wires still put clk 23 ps and axi_clk 8 ps
# early against the routed top, which the 38 ps of hold uncertainty on every
# transfer between the two clocks covers. The NIC inputs' hold
# chains (about 650 buffers for the receive data into the peer-list SRAM's
# write registers) crowd the spine's north end, where the slice's layer
# adjustments left the first route with 163 overflows, and 0.1 on M4 and
# 0.05 on M5 still 69 once the tree stage's second repair had added its
# cells, so the top keeps no reserve on M5, 0.05 on M4 and 0.1 on M6, and
# gives the router 100 rounds (run record top-route-5). The top's hold
# repair may use the kit's delay cells (HOLD_CELLS): 709 HB4xp67 took the
# place of 1,500 BUFx2, and the global route then ended clean in 62 s with
# no detoured net (run record top-hold-cells). Synthesis keeps the four tile
# ports' output registers apart (KEEP_REGISTERS, flow/synth.tcl): merged,
# one flop drove each bit's four port pins (run top-route-8). The axi_clk
# tree follows clk's on the mean register arrival at FF, where hold from clk
# into the AXI registers binds once the two clocks' 30 ps pin budget is in:
# balanced at SS, the axi_clk registers came out 22 ps after clk's at FF
# (release run signoff-top-15).
top_env := DESIGN=periyar_top OUT_DIR=$(top) FLOW_DIR=flow THREADS=$(THREADS) \
  SDC=constraints/periyar_top/func.sdc BLOCK_LIBS=$(slice)/periyar_slice_ss.lib BLOCK_LEFS=$(slice)/periyar_slice.lef \
  BLACKBOXES=periyar_slice \
  SCAN_CHAINS='clk {16 17} axi_clk {17}' TOP_ROUTING_LAYER=M7 PLACE_DENSITY=0.60 \
  CTS_ARGS='-sink_clustering_max_diameter 25 -distance_between_buffers 60 -balance_levels' BALANCE_CLOCKS='axi_clk clk' BALANCE_CORNER=FF \
  SLICE_CLOCK_SS=$(slice)/reports/clock_ss.txt SLICE_CLOCK_FF=$(slice)/reports/clock_ff.txt \
  GROUTE_ARGS='-congestion_iterations 100' CLOCK_RULE=none \
  CTS_GLOBAL_ROUTE=1 LAYER_ADJUSTMENTS='M2 0.6 M3 0.45 M4 0.05 M5 0 M6 0.1' \
  HOLD_CELLS='*/HB*xp67_ASAP7_75t_*' \
  KEEP_REGISTERS='u_return_merge.port_data* u_return_merge.port_last u_return_merge.port_empty'

# kit files that the stages read, as flow/libraries.tcl, flow/setup.tcl and
# the GDS stage name them, hashed once into a stamp that every stage's own
# stamp takes in
PLATFORM := $(FLOW_HOME)/platforms/asap7
kit_libs := $(foreach vt,LVT RVT,$(foreach corner,SS FF TT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
  AO_$(vt)_$(corner)_nldm_211120.lib.gz OA_$(vt)_$(corner)_nldm_211120.lib.gz SEQ_$(vt)_$(corner)_nldm_220123.lib)))
kit_macros := fakeram_256x64 fakeram_256x128 fakeregfile_64x64
kit_files := $(kit_libs) $(kit_macros:%=$(PLATFORM)/lib/NLDM/%.lib) $(kit_macros:%=$(PLATFORM)/lef/%.lef) \
  $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl \
  $(PLATFORM)/rcx_patterns.rules $(PLATFORM)/KLayout/asap7.lyt \
  $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds
kit := build/kit.stamp

slice_sdc := $(wildcard constraints/periyar_slice/*.sdc)
top_sdc := $(wildcard constraints/periyar_top/*.sdc)
common_tcl := flow/libraries.tcl flow/setup.tcl

# A stage reruns when the hash of its inputs and settings changes. The stamp
# is rewritten only then, so its date moves with the content alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage level-dir, env, log name, command
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "$(3): $(1)"
	@start=$$SECONDS; env $(2) $(4) > $(1)/logs/$(3).log 2>&1 || { tail -n 30 $(1)/logs/$(3).log; exit 1; }; \
	  echo "$(3): $$((SECONDS - start)) s" | tee $(1)/logs/$(3).time
endef

.PHONY: place synth-slice floorplan-slice pdn-slice scan-slice place-slice abstract-slice ir-slice \
  synth-top floorplan-top pdn-top scan-top place-top ci-flow check-floorplan compare-builds early-slice clean-flow FORCE
FORCE:

$(kit): $(kit_files) FORCE
	$(call stamp,)

place: place-slice place-top

# slice

synth-slice: $(slice)/1_synth.v
floorplan-slice: $(slice)/2_floorplan.odb
pdn-slice: $(slice)/3_pdn.odb
scan-slice: $(slice)/4_scan.odb
place-slice: $(slice)/5_place.odb
abstract-slice: $(slice)/periyar_slice.lef $(slice)/periyar_slice_ss.lib $(slice)/periyar_slice_tt.lib $(slice)/periyar_slice_ff.lib
ir-slice: $(slice)/reports/ir.txt

$(slice)/stamps/synth: $(kit) flow/synth.tcl flow/libraries.tcl $(call files_of,designs/periyar_slice.json) FORCE
	$(call stamp,$(slice_env) $(CLOCK_PERIOD_NS))
$(slice)/1_synth.v: $(slice)/stamps/synth
	$(call run_stage,$(slice),$(slice_env) RTL='$(call files_of,designs/periyar_slice.json)' CLOCK_PERIOD_NS=$(CLOCK_PERIOD_NS),synth,yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(slice)/reports/synth_stat.txt

$(slice)/stamps/floorplan: flow/periyar_slice/floorplan.tcl flow/macro_edges.tcl flow/periyar_slice/pins.tcl $(common_tcl) $(kit) $(slice)/1_synth.v FORCE
	$(call stamp,$(slice_env))
$(slice)/2_floorplan.odb: $(slice)/stamps/floorplan
	$(call run_stage,$(slice),$(slice_env),floorplan,$(OPENROAD) flow/periyar_slice/floorplan.tcl)

$(slice)/stamps/pdn: flow/periyar_slice/pdn.tcl $(common_tcl) $(kit) $(slice)/2_floorplan.odb FORCE
	$(call stamp,$(slice_env))
$(slice)/3_pdn.odb: $(slice)/stamps/pdn
	$(call run_stage,$(slice),$(slice_env),pdn,$(OPENROAD) flow/periyar_slice/pdn.tcl)

$(slice)/stamps/scan: flow/scan.tcl flow/periyar_slice/pins.tcl $(common_tcl) $(kit) $(slice)/3_pdn.odb FORCE
	$(call stamp,$(slice_env))
$(slice)/4_scan.odb: $(slice)/stamps/scan
	$(call run_stage,$(slice),$(slice_env),scan,$(OPENROAD) flow/scan.tcl)

$(slice)/stamps/place: flow/place.tcl flow/mirror.tcl flow/mirror_session.tcl $(common_tcl) $(kit) $(slice_sdc) $(slice)/4_scan.odb FORCE
	$(call stamp,$(slice_env))
$(slice)/5_place.odb: $(slice)/stamps/place
	$(call run_stage,$(slice),$(slice_env),place,$(OPENROAD) flow/place.tcl)

$(slice)/stamps/ir: flow/periyar_slice/ir.tcl $(common_tcl) $(kit) $(slice_sdc) $(slice)/5_place.odb FORCE
	$(call stamp,$(slice_env))
$(slice)/reports/ir.txt: $(slice)/stamps/ir
	$(call run_stage,$(slice),$(slice_env),ir,$(OPENROAD) flow/periyar_slice/ir.tcl)

$(slice)/stamps/abstract: $(kit) flow/abstract.tcl flow/corner.tcl flow/libraries.tcl $(slice_sdc) $(slice)/6_final.odb $(slice)/6_final.spef FORCE
	$(call stamp,$(slice_env))
$(slice)/periyar_slice.lef $(slice)/periyar_slice_ss.lib &: $(slice)/stamps/abstract
	$(call run_stage,$(slice),$(slice_env) CORNER=SS,abstract_ss,$(OPENROAD) flow/abstract.tcl)
$(slice)/periyar_slice_tt.lib: $(slice)/stamps/abstract
	$(call run_stage,$(slice),$(slice_env) CORNER=TT,abstract_tt,$(OPENROAD) flow/abstract.tcl)
$(slice)/periyar_slice_ff.lib: $(slice)/stamps/abstract
	$(call run_stage,$(slice),$(slice_env) CORNER=FF,abstract_ff,$(OPENROAD) flow/abstract.tcl)

# top

synth-top: $(top)/1_synth.v
floorplan-top: $(top)/2_floorplan.odb
pdn-top: $(top)/3_pdn.odb
scan-top: $(top)/4_scan.odb
place-top: $(top)/5_place.odb

$(top)/stamps/synth: $(kit) flow/synth.tcl flow/libraries.tcl $(call files_of,design.json) FORCE
	$(call stamp,$(top_env) $(CLOCK_PERIOD_NS))
$(top)/1_synth.v: $(top)/stamps/synth
	$(call run_stage,$(top),$(top_env) RTL='$(call files_of,design.json)' CLOCK_PERIOD_NS=$(CLOCK_PERIOD_NS),synth,yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(top)/reports/synth_stat.txt

$(top)/stamps/floorplan: flow/periyar_top/floorplan.tcl flow/periyar_top/isolation.tcl flow/macro_edges.tcl flow/periyar_top/pins.tcl $(common_tcl) $(kit) $(top)/1_synth.v \
  $(slice)/periyar_slice.lef $(slice)/periyar_slice_ss.lib FORCE
	$(call stamp,$(top_env))
$(top)/2_floorplan.odb: $(top)/stamps/floorplan
	$(call run_stage,$(top),$(top_env),floorplan,$(OPENROAD) flow/periyar_top/floorplan.tcl)

$(top)/stamps/pdn: flow/periyar_top/pdn.tcl signoff/periyar_top.power.toml $(common_tcl) $(kit) $(top_sdc) $(top)/2_floorplan.odb $(slice)/periyar_slice_ss.lib FORCE
	$(call stamp,$(top_env))
$(top)/3_pdn.odb: $(top)/stamps/pdn
	$(call run_stage,$(top),$(top_env),pdn,$(OPENROAD) flow/periyar_top/pdn.tcl)

$(top)/stamps/scan: flow/scan.tcl flow/periyar_top/pins.tcl $(common_tcl) $(kit) $(top)/3_pdn.odb $(slice)/periyar_slice_ss.lib FORCE
	$(call stamp,$(top_env))
$(top)/4_scan.odb: $(top)/stamps/scan
	$(call run_stage,$(top),$(top_env),scan,$(OPENROAD) flow/scan.tcl)

$(top)/stamps/place: flow/place.tcl flow/mirror.tcl flow/mirror_session.tcl $(wildcard flow/periyar_top/ports.tcl) $(common_tcl) $(kit) $(top_sdc) $(top)/4_scan.odb \
  $(slice)/periyar_slice_ss.lib FORCE
	$(call stamp,$(top_env))
$(top)/5_place.odb: $(top)/stamps/place
	$(call run_stage,$(top),$(top_env),place,$(OPENROAD) flow/place.tcl)

# checks

check-floorplan: $(slice)/5_place.odb $(top)/5_place.odb
	openroad -python -exit scripts/check_floorplan.py -- periyar_slice $(slice)
	openroad -python -exit scripts/check_floorplan.py -- periyar_top $(top)

# The flow fails here on a constraint that matches nothing or an endpoint
# that no clock reaches. Macro legality and supply pins are in the script.
ci-flow: $(slice)/5_place.odb
	@! grep -E "^\[(WARNING|ERROR) STA-" $(slice)/logs/place.log | grep -iE "not found|no valid objects"
	@! grep -vE "^$$" $(slice)/reports/check_setup.txt
	openroad -python -exit scripts/check_floorplan.py -- periyar_slice $(slice)

# every stage's output of another build folder against this one's
compare-builds:
	python3 scripts/compare_builds.py build $(OTHER_BUILD)

early-slice: $(slice)/5_place.odb
	signoff run signoff/periyar_slice.toml --early $(slice)/5_place.odb

clean-flow:
	rm -rf $(slice) $(top)

include mk/model.mk
include mk/ci.mk
include mk/route.mk
include mk/signoff.mk
include mk/statics.mk
include mk/netsim.mk
include mk/accept.mk
include mk/handoff.mk
