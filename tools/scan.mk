# Scan shift simulation

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DFT_OUT := $(BUILD)/dft
SCAN_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES = $(addprefix $(SCAN_KIT_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
SCAN_CELLS := $(DFT_OUT)/cells/asap7_L.v $(DFT_OUT)/cells/asap7_SL.v
SCAN_SIM = timeout 600 poppy sim --top scan_shift_tb --seed 1 -nospecify --timescale 1ns/1ps --threads $(THREADS)
SCAN_SOURCES := scripts/scan_harness.py tb/scan_shift_tb.sv

.PHONY: tile-scan tile-scan-break top-scan

# Kit cell models under the netlist's cell names
# The kit has models for its RVT cells alone, which match the LVT and SLVT
# cells in function, so each flavour gets a renamed copy. The primitives
# stay in the LVT copy only. Every flop output is delayed by 10 ps, so that
# no data races the zero-delay clock tree.
$(DFT_OUT)/cells/asap7_%.v: $(SCAN_KIT_FILES)
	@mkdir -p $(@D)
	@cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
	  | $(if $(filter L,$*),cat,awk '/^ *primitive /{skip = 1} !skip {print} /^ *endprimitive/{skip = 0}') > $@.new
	@! grep -q 'buf (QN\?, int_fwire_IQN\?)' $@.new && grep -q 'buf #0.01' $@.new \
	  || { echo "scan: the flop outputs in $@ were not delayed"; exit 1; }
	@mv $@.new $@

# Shift through every chain
# $(1): folder, $(2): netlists, the top's first, $(3): top module,
# $(4): chain records with their first chain numbers, $(5): more models
define scan_shift
	@mkdir -p $(1)
	@$(PYTHON) scripts/scan_harness.py --netlist $(firstword $(2)) --top $(3) \
	  $(addprefix --chains ,$(4)) --harness $(1)/harness.sv
	@printf '%s\n' $(SCAN_CELLS) $(5) $(2) $(1)/harness.sv tb/scan_shift_tb.sv > $(1)/files.f
	@echo "scan: simulating $(3), log in $(1)/scan.log"
	@{ $(SCAN_SIM) -f $(1)/files.f 2>&1 && status=0 || status=$$?; echo "exit $$status"; } \
	  | tee $(1)/scan.log | { grep --line-buffered -E '^(scan|ERROR|Error|exit)' || true; }
endef

# Routed tile
SCAN_TILE_NETLIST := $(TILE_OUT)/$(TILE).v
SCAN_TILE_CHAINS := $(TILE_OUT)/scan_chains.txt

tile-scan: $(TILE_OUT)/final.odb $(SCAN_CELLS) $(SCAN_SOURCES)
	$(call scan_shift,$(DFT_OUT)/$(TILE),$(SCAN_TILE_NETLIST),$(TILE),$(SCAN_TILE_CHAINS))
	@chains=$$(grep -c '^scan: chain ' $(DFT_OUT)/$(TILE)/scan.log || true); \
	  grep -qx "scan: $$chains passed, 0 failed" $(DFT_OUT)/$(TILE)/scan.log && grep -qx 'exit 0' $(DFT_OUT)/$(TILE)/scan.log \
	  && [[ $$chains -gt 0 ]] || { echo "tile-scan: FAIL"; exit 1; }
	@echo "tile-scan: PASS"

# Broken tile chain
# One flop's scan input is tied low in a copy of the netlist. The run
# passes only when that chain fails and every other chain passes.
SCAN_BROKEN_CHAIN ?= 5
SCAN_BROKEN := $(DFT_OUT)/$(TILE)_broken

tile-scan-break: $(TILE_OUT)/final.odb $(SCAN_CELLS) $(SCAN_SOURCES) scripts/scan_break.py
	@mkdir -p $(SCAN_BROKEN)
	@$(PYTHON) scripts/scan_break.py --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) \
	  --chain $(SCAN_BROKEN_CHAIN) --output $(SCAN_BROKEN)/$(TILE).v
	$(call scan_shift,$(SCAN_BROKEN),$(SCAN_BROKEN)/$(TILE).v,$(TILE),$(SCAN_TILE_CHAINS))
	@chains=$$(grep -c '^scan: chain ' $(SCAN_BROKEN)/scan.log || true); \
	  grep -q '^scan: chain $(SCAN_BROKEN_CHAIN), .* FAIL' $(SCAN_BROKEN)/scan.log \
	  && grep -qx "scan: $$((chains - 1)) passed, 1 failed" $(SCAN_BROKEN)/scan.log && ! grep -qx 'exit 0' $(SCAN_BROKEN)/scan.log \
	  || { echo "tile-scan-break: FAIL, the broken chain $(SCAN_BROKEN_CHAIN) was not caught alone"; exit 1; }
	@echo "tile-scan-break: PASS, the broken chain $(SCAN_BROKEN_CHAIN) failed and no other"

# Routed top with its eight tiles
# The tiles' chains come first on the scan ports, 16 a tile, and the top's
# own follow.
TOP_DESIGN ?= cashel_sfu
TOP_BUILD ?= $(BUILD)/$(TOP_DESIGN)
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/$(TOP_DESIGN).v
SCAN_TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.txt
SCAN_TILE_OFFSETS := 0,16,32,48,64,80,96,112
SCAN_TOP_OFFSET := 128
SCAN_TOP_MODELS := sim/models/fakeram7_128x64.sv sim/models/fakeram_256x128.sv

top-scan: $(SCAN_CELLS) $(SCAN_SOURCES) $(TILE_OUT)/final.odb $(TOP_BUILD)/final.odb
	@for file in $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS); do \
	  [[ -s $$file ]] || { echo "top-scan: FAIL, $$file is missing; lay the top out first"; exit 1; }; done
	$(call scan_shift,$(DFT_OUT)/$(TOP_DESIGN),$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),$(TOP_DESIGN),\
	  $(SCAN_TILE_CHAINS)@$(SCAN_TILE_OFFSETS) $(SCAN_TOP_CHAINS)@$(SCAN_TOP_OFFSET),$(SCAN_TOP_MODELS))
	@chains=$$(grep -c '^scan: chain ' $(DFT_OUT)/$(TOP_DESIGN)/scan.log || true); \
	  grep -qx "scan: $$chains passed, 0 failed" $(DFT_OUT)/$(TOP_DESIGN)/scan.log && grep -qx 'exit 0' $(DFT_OUT)/$(TOP_DESIGN)/scan.log \
	  && [[ $$chains -gt 0 ]] || { echo "top-scan: FAIL"; exit 1; }
	@echo "top-scan: PASS"
