# Hold cell trace of both routed levels

FLOW_HOME ?= /opt/orfs/flow
HOLD_TRACE_BUILD ?= $(BUILD)
HOLD_TRACE_OUT ?= $(BUILD)/hold_trace
HOLD_TRACE_TILE = $(HOLD_TRACE_BUILD)/sfu_tile
HOLD_TRACE_TOP = $(HOLD_TRACE_BUILD)/cashel_sfu

# Fast corner libraries
# LVT and SLVT cells, the RVT buffer that the constraints name as port driver, and at the top the SRAMs' only view
HOLD_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HOLD_CELL_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_FF_nldm_211120.lib.gz \
  INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib \
  SIMPLE_$(vt)_FF_nldm_211120.lib.gz,$(HOLD_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(HOLD_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
HOLD_SRAM_LIBS = $(HOLD_LIB_DIR)/fakeram_256x128.lib $(HOLD_LIB_DIR)/fakeram7_128x64.lib

# Stage databases in the order of the flow
# Each level repairs hold at the clock tree, on the global routes and on the extracted routes. For a build of
# release 1.0.1, whose tile had no repair on extracted routes and whose top repaired them in its route stage, give
# HOLD_TILE_STAGES without the last entry and HOLD_TOP_STAGES with route.odb there.
HOLD_TILE_STAGES ?= clock_tree=$(HOLD_TRACE_TILE)/cts.odb global_route=$(HOLD_TRACE_TILE)/route.odb \
  extracted=$(HOLD_TRACE_TILE)/eco.odb
HOLD_TOP_STAGES ?= clock_tree=$(HOLD_TRACE_TOP)/cts.odb global_route=$(HOLD_TRACE_TOP)/groute_repaired.odb \
  extracted=$(HOLD_TRACE_TOP)/eco.odb

# Trace one level in a session of its own
# $(1): level, $(2): folder of its build, $(3): constraints, $(4): libraries, $(5): stages, $(6): further settings
define hold_session
	@rm -f $(HOLD_TRACE_OUT)/$(1).tsv $(HOLD_TRACE_OUT)/$(1).paths
	@echo "hold-trace: $(1) started, log in $(HOLD_TRACE_OUT)/$(1).log"
	@HOLD_LEVEL=$(1) HOLD_NETLIST=$(2)/$(1).v HOLD_SPEF=$(2)/$(1).spef HOLD_SDC=$(3) HOLD_LIBS="$(4)" \
	  HOLD_STAGES="$(5)" HOLD_TSV=$(HOLD_TRACE_OUT)/$(1).tsv HOLD_PATHS=$(HOLD_TRACE_OUT)/$(1).paths $(6) \
	  laypnr -threads $(THREADS) -no_splash -exit scripts/hold_trace.tcl 2>&1 \
	  | tee $(HOLD_TRACE_OUT)/$(1).log | { grep --line-buffered -E '^(hold_trace:|Error|\[ERROR)' || true; } \
	  && test -s $(HOLD_TRACE_OUT)/$(1).tsv \
	  && ! grep -E 'WARNING STA-[0-9]+\] .* not found' $(HOLD_TRACE_OUT)/$(1).log \
	  || { echo "hold-trace: $(1) FAILED, see $(HOLD_TRACE_OUT)/$(1).log"; false; }
endef

.PHONY: hold-trace

hold-trace:
	@mkdir -p $(HOLD_TRACE_OUT)
	$(call hold_session,sfu_tile,$(HOLD_TRACE_TILE),constraints/sfu_tile.sdc,$(HOLD_CELL_LIBS),$(HOLD_TILE_STAGES),SDC_MODE=func)
	$(call hold_session,cashel_sfu,$(HOLD_TRACE_TOP),constraints/cashel_sfu.func.sdc,$(HOLD_CELL_LIBS) $(HOLD_SRAM_LIBS),$(HOLD_TOP_STAGES),HOLD_TILE_VIEW=$(HOLD_TRACE_TILE)/views/sfu_tile_fast.lib)
	@cat $(HOLD_TRACE_OUT)/sfu_tile.paths $(HOLD_TRACE_OUT)/cashel_sfu.paths > $(HOLD_TRACE_OUT)/paths.txt
	@python3 scripts/hold_summary.py $(HOLD_TRACE_OUT)/sfu_tile.tsv $(HOLD_TRACE_OUT)/cashel_sfu.tsv \
	  | tee $(HOLD_TRACE_OUT)/summary.txt
