# Tile synthesis, layout and equivalence

TILE_OUT := $(BUILD)/$(TILE)
TILE_SYNTH := $(TILE_OUT)/synth
TILE_NETLIST := $(TILE_SYNTH)/$(TILE).v
TILE_STAGES := floorplan scan_swap pins power place_global scan_stitch place_detail cts route eco final
TILE_FLOW_SHARED := $(sort $(wildcard flow/common/*.tcl)) flow/tile/paths.tcl flow/tile/pin_strip.tcl flow/tile/scan_cells.tcl
TILE_EQCHECK := $(shell realpath -m $(TILE_OUT))/eqcheck

ASAP7_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

GATESYN_VERSION = $(shell gatesyn --version | head -1)
LAYPNR_VERSION = $(shell laypnr -version | head -1)
EQCHECK_VERSION = $(shell eqcheck --version | head -1)

.PHONY: tile-synth tile-place tile-equiv tile-equiv-place tile-clean FORCE
FORCE:

# Write a sum of the inputs and touch it only when their content changes,
# so that a stage runs again for new content and never for a new date
# $(1): files, $(2): settings that count too
define content_sum
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

# Lines of a log that show progress
progress := ^(synth|stage|floorplan|pins|scan_swap|scan_stitch|chains|eco|stream|abstract|Note: \[FLOW-040\]|Error|ERROR)|Verdict

# Run a command with a log and its time
# $(1): log, $(2): command
define logged
	@mkdir -p $(dir $(1))
	@echo "flow: $(notdir $(basename $(1))) started, log in $(1)"
	@start=$$SECONDS; \
	  if ! { ( $(2) ) 2>&1 | tee $(1) | { grep --line-buffered -E "$(progress)" || true; }; }; then \
	    echo "flow: failed, see $(1)"; exit 1; fi; \
	  ! grep -E 'WARNING STA-[0-9]+\] .* not found|SDC-002' $(1) || { echo "flow: a constraint matches nothing, see $(1)"; exit 1; }; \
	  echo "flow: $(notdir $(basename $(1))) took $$((SECONDS - start)) s" | tee -a $(1)
endef

# Synthesis
$(TILE_SYNTH)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TILE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_SYNTH)/synth.sum: $(TILE_SYNTH)/files.f FORCE
	$(call content_sum,$(TILE_RTL) $(TILE_SDC) $(GRADE_FILES) tools/synth.tcl $<,$(GATESYN_VERSION))

# The reference without scan_out, for the placed netlist, is written from
# the same sources right after synthesis.
$(TILE_NETLIST): $(TILE_SYNTH)/synth.sum
	$(call logged,$(TILE_SYNTH)/synth.log,gatesyn tools/synth.tcl $(TILE) $(TILE_SYNTH)/files.f $(TILE_SDC) $(TILE_SYNTH) $(THREADS))
	$(call logged,$(TILE_SYNTH)/reference.log,gatesyn ref --top $(TILE) $(addprefix --lib ,$(ASAP7_LIBS)) \
	  --remove-port scan_out -o $(TILE_SYNTH)/reference_unscanned.v -f $(TILE_SYNTH)/files.f)
	@test -s $@

tile-synth: $(TILE_NETLIST)
	@cat $(TILE_SYNTH)/units.rpt

# The router's own options for the layout scripts
# The tree builder spends skew on timing unless a bound is given. 20 ps
# leaves most of the 100 ps budget across both levels to the top, and keeps
# the port registers well inside the 59 ps (5% of the period) that they may
# stand from their mean arrival. No gate is cloned, so each enable keeps its
# one clock gate. Hold repair pads only the ends that miss its margin. By
# default it also pads ends that meet the margin, and on one routed top that
# took 1,231 cells where 15 mended every end under the margin.
TILE_ROUTER_ARGS := CTS_ARGS="-max_skew 20 -no_gate_clones" HOLD_REPAIR_ARGS="-hold_missed_only"

# Layout stages, each from the one before
# $(1): stage, $(2): its input
define tile_stage
$(TILE_OUT)/$(1).sum: $(2) FORCE
	$$(call content_sum,flow/tile/$(1).tcl $(TILE_FLOW_SHARED) $(TILE_SDC) $(GRADE_FILES) $(2),$$(LAYPNR_VERSION) $$(TILE_ROUTER_ARGS) $$(TILE_GRADE_ENV))

$(TILE_OUT)/$(1).odb: $(TILE_OUT)/$(1).sum
	$$(call logged,$(TILE_OUT)/logs/$(1).log,FLOW_DESIGN=$(TILE) FLOW_OUT=$(TILE_OUT) FLOW_SDC=$(TILE_SDC) \
	  FLOW_NETLIST=$(TILE_NETLIST) SDC_MODE=func $(TILE_ROUTER_ARGS) $(TILE_GRADE_ENV) laypnr -threads $(THREADS) -exit flow/tile/$(1).tcl)
	@test -s $$@

.PHONY: tile-$(subst _,-,$(1))
tile-$(subst _,-,$(1)): $(TILE_OUT)/$(1).odb
endef

$(eval $(call tile_stage,floorplan,$(TILE_NETLIST)))
$(eval $(call tile_stage,scan_swap,$(TILE_OUT)/floorplan.odb))
$(eval $(call tile_stage,pins,$(TILE_OUT)/scan_swap.odb))
$(eval $(call tile_stage,power,$(TILE_OUT)/pins.odb))
$(eval $(call tile_stage,place_global,$(TILE_OUT)/power.odb))
$(eval $(call tile_stage,scan_stitch,$(TILE_OUT)/place_global.odb))
$(eval $(call tile_stage,place_detail,$(TILE_OUT)/scan_stitch.odb))
$(eval $(call tile_stage,cts,$(TILE_OUT)/place_detail.odb))
$(eval $(call tile_stage,route,$(TILE_OUT)/cts.odb))
$(eval $(call tile_stage,eco,$(TILE_OUT)/route.odb))
$(eval $(call tile_stage,final,$(TILE_OUT)/eco.odb))

tile-place: $(TILE_OUT)/place_detail.odb
	@cat $(TILE_OUT)/reports/place_detail.summary

# Layout stream
# KLayout merges the cells' layouts into the final DEF, with the platform's
# layer map.
PYTHON_EXE ?= python3
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
TILE_GDS := $(TILE_OUT)/$(TILE).gds

$(TILE_GDS): $(TILE_OUT)/final.odb flow/common/stream.py
	$(call logged,$(TILE_OUT)/logs/stream.log,$(PYTHON_EXE) flow/common/stream.py --def $(TILE_OUT)/$(TILE).def --top $(TILE) \
	  --technology $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --gds $(foreach vt,L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --output $@)
	@test -s $@

.PHONY: tile-gds
tile-gds: $(TILE_GDS)
tile-final: $(TILE_GDS)
	@cat $(TILE_OUT)/reports/final.summary

# Abstract and timing views for the top, one corner a session
TILE_VIEWS_OUT := $(TILE_OUT)/views
TILE_VIEW_FILES := $(TILE_VIEWS_OUT)/$(TILE).lef $(foreach corner,slow typical fast,$(TILE_VIEWS_OUT)/$(TILE)_$(corner).lib)

$(TILE_VIEWS_OUT)/views.sum: $(TILE_OUT)/final.odb FORCE
	$(call content_sum,flow/tile/abstract.tcl $(TILE_FLOW_SHARED) $(TILE_SDC) $(GRADE_FILES) $<,$(LAYPNR_VERSION))

$(TILE_VIEWS_OUT)/$(TILE).lef: $(TILE_VIEWS_OUT)/views.sum
	$(call logged,$(TILE_OUT)/logs/view_lef.log,FLOW_DESIGN=$(TILE) FLOW_OUT=$(TILE_OUT) FLOW_SDC=$(TILE_SDC) \
	  VIEW=lef laypnr -threads $(THREADS) -exit flow/tile/abstract.tcl)
	@test -s $@

$(TILE_VIEWS_OUT)/$(TILE)_%.lib: $(TILE_VIEWS_OUT)/views.sum
	$(call logged,$(TILE_OUT)/logs/view_$*.log,FLOW_DESIGN=$(TILE) FLOW_OUT=$(TILE_OUT) FLOW_SDC=$(TILE_SDC) \
	  SDC_MODE=func VIEW=$* laypnr -threads $(THREADS) -exit flow/tile/abstract.tcl)
	@test -s $@

.PHONY: tile-views
tile-views: $(TILE_VIEW_FILES)
	@ls -l $^
tile-final: $(TILE_VIEW_FILES)

# Equivalence of the synthesized netlist and the RTL
# eqcheck refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below.
define eqcheck_job
	@rm -rf $(1) && mkdir -p $(1)/in
	@printf '%s\n' "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(TILE)'" "verilog_design2_top: '$(TILE)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(ASAP7_LIBS),'$(lib)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 3600" "report_json: 'report.json'" > $(1)/job.yaml
endef
comma := ,

$(TILE_EQCHECK)/eqcheck_synth.sum: $(TILE_NETLIST) FORCE
	$(call content_sum,$(TILE_NETLIST) $(TILE_SYNTH)/reference.v,$(EQCHECK_VERSION))

$(TILE_EQCHECK)/synth/pass: $(TILE_EQCHECK)/eqcheck_synth.sum
	$(call eqcheck_job,$(@D))
	@cp $(TILE_SYNTH)/reference.v $(TILE_SYNTH)/reference.v.boxes $(@D)/in/
	@cp $(TILE_NETLIST) $(@D)/in/netlist.v
	@cp -r $(TILE_SYNTH)/stages $(@D)/in/stages
	$(call logged,$(@D)/eqcheck.log,cd $(@D) && eqcheck --config job.yaml)
	@touch $@

tile-equiv: $(TILE_EQCHECK)/synth/pass

# Equivalence of the placed netlist and the RTL
# The stitched chains give scan_out a function that the RTL lacks, so the
# port is taken off the reference and off a copy of the netlist, and
# scan_en is held low.
$(TILE_EQCHECK)/eqcheck_place.sum: $(TILE_OUT)/place_detail.odb FORCE
	$(call content_sum,$(TILE_OUT)/place_detail.v $(TILE_SYNTH)/reference_unscanned.v,$(EQCHECK_VERSION))

$(TILE_EQCHECK)/place/pass: $(TILE_EQCHECK)/eqcheck_place.sum
	$(call eqcheck_job,$(@D))
	@cp $(TILE_SYNTH)/reference_unscanned.v $(@D)/in/reference.v
	@cp $(TILE_SYNTH)/reference_unscanned.v.boxes $(@D)/in/reference.v.boxes
	@sed -e '1,/);/{/^ *scan_out,$$/d}' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(TILE_OUT)/place_detail.v > $(@D)/in/netlist.v
	@! grep -q 'output .*scan_out' $(@D)/in/netlist.v
	@cp -r $(TILE_SYNTH)/stages $(@D)/in/stages
	$(call logged,$(@D)/eqcheck.log,cd $(@D) && eqcheck --config job.yaml)
	@touch $@

tile-equiv-place: $(TILE_EQCHECK)/place/pass

tile-clean:
	rm -rf $(TILE_OUT)
