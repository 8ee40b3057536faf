# Top-level flow targets

TOP_DESIGN ?= cashel_sfu
TOP_BUILD ?= $(or $(BUILD),build)/$(TOP_DESIGN)
TOP_THREADS ?= $(or $(THREADS),4)
FLOW_HOME ?= /opt/orfs/flow
ASAP7 ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB ?= $(ASAP7)/lib/NLDM

# Sources and the tile's views
TOP_RTL ?= rtl/sfu_pkg.sv $(wildcard rtl/lib/*.sv) $(filter-out rtl/cashel_sfu.sv,$(wildcard rtl/top/*.sv)) rtl/cashel_sfu.sv
TOP_TILE_RTL ?= $(wildcard rtl/tile/*.sv)
TILE_VIEWS ?= $(TILE_OUT)/views
TILE_LEF ?= $(TILE_VIEWS)/sfu_tile.lef
TILE_LIB ?= $(TILE_VIEWS)/sfu_tile_slow.lib

# Tile views with the input budgets for the layout stages
# Sign-off and flat timing read the tile's own views. The margin covers the step from global-route estimates to
# extracted wires, which added 32 ps to the far tile's row pins on the 1.0 layout.
TOP_BUDGET = $(TOP_BUILD)/budget
TOP_BUDGET_VIEWS = $(TOP_BUDGET)/sfu_tile_slow.lib $(TOP_BUDGET)/sfu_tile_fast.lib
$(TOP_BUDGET)/sfu_tile_%.lib: $(TILE_VIEWS)/sfu_tile_%.lib $(GRADE_FILES) scripts/budget_view.py scripts/grade.py
	@mkdir -p $(TOP_BUDGET)
	python3 scripts/budget_view.py --view $< --grade $(GRADE_FILE) --setup-margin 30 --output $@

# Slow corner libraries: LVT is the base, SLVT is allowed, RVT gives only the ports' driver
TOP_VT_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(ASAP7_LIB)/asap7sc7p5t_$(group))) \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
TOP_SRAM_LIBS = $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_128x64.lib

# Fast corner libraries, read from the clock tree on; the SRAMs have one view for both corners
TOP_FAST_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_FF_nldm_211120.lib.gz \
	INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib \
	SIMPLE_$(vt)_FF_nldm_211120.lib.gz,$(ASAP7_LIB)/asap7sc7p5t_$(group))) \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
TOP_CORNER_ENV = FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
	FAST_ADDITIONAL_LIBS="$(TOP_SRAM_LIBS) $(TOP_BUDGET)/sfu_tile_fast.lib"
TOP_SRAM_LEFS = $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_128x64.lef
TOP_DONT_USE = *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Variables that the layout scripts read
# The router's own options: the tree's skew bound of 30 ps is the port registers' allowance from the mean clock
# arrival, no clock gate is cloned, and hold repair pads only the ends that miss its margin, as in the tile. Its own
# settings for a step are in tools/settings.
TOP_LAYOUT_ENV = \
	DESIGN_NAME=$(TOP_DESIGN) \
	PLACE_SITE=asap7sc7p5t \
	TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
	SC_LEF="$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	ADDITIONAL_LEFS="$(TOP_SRAM_LEFS) $(TILE_LEF)" \
	LIB_FILES="$(TOP_VT_LIBS)" \
	ADDITIONAL_LIBS="$(TOP_SRAM_LIBS) $(TOP_BUDGET)/sfu_tile_slow.lib" \
	SDC_FILE=constraints/$(TOP_DESIGN).func.sdc \
	SET_RC_TCL=$(ASAP7)/setRC.tcl \
	MAKE_TRACKS=$(ASAP7)/openRoad/make_tracks.tcl \
	TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	CTS_ARGS="-max_skew 30 -no_gate_clones" \
	HOLD_REPAIR_ARGS="-hold_missed_only" \
	STEP_SETTINGS=tools/settings \
	RESULTS_DIR=$(TOP_BUILD) \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	$(TOP_GRADE_ENV)
TOP_LAYPNR = laypnr -threads $(TOP_THREADS) -no_splash -exit

.PHONY: top-row-trace top-synth top-floorplan top-scan-swap top-place top-scan-stitch top-cts top-route top-eco top-final top-groute top-pictures top-flow

top-flow: top-groute top-pictures

# Synthesize the top with the tile as a black box
# The shared synthesis script reads the SRAMs' and the tile's slow views after the cells. Its netlist is copied to
# synth.v, the name that sign-off reads. Any change of the tile's view draws the top's netlist anew, and over four
# draws the reduction's worst path after placement lay between -45 and -245 ps. The top is built at high effort, which
# also builds at medium and keeps the better by the synthesis estimate.
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_BUILD)/synth.v
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_TILE_RTL) $(TILE_LIB) constraints/$(TOP_DESIGN).func.sdc $(GRADE_FILES) tools/synth.tcl tools/top.mk
	@mkdir -p $(TOP_SYNTH) $(TOP_BUILD)/reports
	@printf '%s\n' $(TOP_RTL) $(TOP_TILE_RTL) > $(TOP_SYNTH)/files.f
	@echo "top-synth: synthesizing $(TOP_DESIGN) with sfu_tile as a black box, log in $(TOP_SYNTH)/synth.log"
	SYNTH_LIBS="$(TOP_SRAM_LIBS) $(TILE_LIB)" SYNTH_BLACKBOXES=sfu_tile SYNTH_EFFORT=high FLOW_HOME=$(FLOW_HOME) \
		gatesyn tools/synth.tcl $(TOP_DESIGN) $(TOP_SYNTH)/files.f constraints/$(TOP_DESIGN).func.sdc \
		$(TOP_SYNTH) $(TOP_THREADS) > $(TOP_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(TOP_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -E "FLOW-040|FLOW-046|^synth: [0-9]+ cells" $(TOP_SYNTH)/synth.log
	cp $(TOP_SYNTH)/$(TOP_DESIGN).v $@

# Floorplan, macros, pins, taps and power grid
top-floorplan: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB) $(TOP_BUDGET_VIEWS) flow/top/read.tcl flow/top/floorplan.tcl flow/top/pdn.tcl \
		flow/top/bumps.tcl flow/top/supply_points.tcl
	@mkdir -p $(TOP_BUILD)/reports
	@echo "top-floorplan: building the floorplan and power grid"
	$(TOP_LAYOUT_ENV) NETLIST=$< $(TOP_LAYPNR) -log $(TOP_BUILD)/reports/floorplan.log flow/top/floorplan.tcl
	$(TOP_LAYOUT_ENV) INPUT_DB=$@ $(TOP_LAYPNR) -log $(TOP_BUILD)/reports/supply_points.log flow/top/supply_points.tcl
	@cmp -s $(TOP_BUILD)/supply_points.toml signoff/cashel_sfu.supply.toml \
		|| { echo "top-floorplan: the bump feed points differ from signoff/cashel_sfu.supply.toml; copy $(TOP_BUILD)/supply_points.toml there"; rm -f $@; exit 1; }

# Scan flops in place of the plain flops
top-scan-swap: $(TOP_BUILD)/scan_swap.odb
$(TOP_BUILD)/scan_swap.odb: $(TOP_BUILD)/floorplan.odb flow/top/scan_swap.tcl flow/tile/scan_cells.tcl
	@echo "top-scan-swap: swapping the flops for scan flops"
	$(TOP_LAYOUT_ENV) INPUT_DB=$< $(TOP_LAYPNR) -log $(TOP_BUILD)/reports/scan_swap.log flow/top/scan_swap.tcl

# Global placement
top-place: $(TOP_BUILD)/place.odb
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/scan_swap.odb flow/top/place.tcl flow/top/spares.tcl flow/common/spares.tcl tools/settings/place.tcl
	@echo "top-place: global placement"
	$(TOP_LAYOUT_ENV) INPUT_DB=$< $(TOP_LAYPNR) -log $(TOP_BUILD)/reports/place.log flow/top/place.tcl

# Placement again with a probe around legalization, into its own folder
.PHONY: top-legalize-trace
TRACE_NAME ?= legalize_trace
top-legalize-trace: $(TOP_BUILD)/scan_swap.odb
	@mkdir -p $(TOP_BUILD)/$(TRACE_NAME)
	@echo "top-legalize-trace: placing again with the probe, log in $(TOP_BUILD)/$(TRACE_NAME)/trace.log"
	$(TOP_LAYOUT_ENV) INPUT_DB=$< TRACE_DIR=$(TOP_BUILD)/$(TRACE_NAME) $(TOP_LAYPNR) \
		-log $(TOP_BUILD)/$(TRACE_NAME)/trace.log flow/top/legalize_trace.tcl > /dev/null
	@grep -E '^(trace|place):' $(TOP_BUILD)/$(TRACE_NAME)/trace.log

# Scan chains stitched by place
top-scan-stitch: $(TOP_BUILD)/scan_stitch.odb
$(TOP_BUILD)/scan_stitch.odb: $(TOP_BUILD)/place.odb flow/top/scan_stitch.tcl
	@echo "top-scan-stitch: stitching the top's chains by place, record in $(TOP_BUILD)/scan_chains_place.txt"
	$(TOP_LAYOUT_ENV) INPUT_DB=$< $(TOP_LAYPNR) -log $(TOP_BUILD)/reports/scan_stitch.log flow/top/scan_stitch.tcl

# Clock tree
top-cts: $(TOP_BUILD)/cts.odb
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/scan_stitch.odb flow/top/cts.tcl flow/common/chains.tcl
	@echo "top-cts: building the clock trees, stitching the chains by leaf and repairing at both corners"
	$(TOP_LAYOUT_ENV) $(TOP_CORNER_ENV) INPUT_DB=$< $(TOP_LAYPNR) -log $(TOP_BUILD)/reports/cts.log flow/top/cts.tcl

# Routing
top-route: $(TOP_BUILD)/route.odb
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb flow/top/route.tcl tools/settings/route.tcl
	@echo "top-route: global route, repair and detailed route"
	$(TOP_LAYOUT_ENV) $(TOP_CORNER_ENV) FLOW_HOME=$(FLOW_HOME) INPUT_DB=$< $(TOP_LAYPNR) -log $(TOP_BUILD)/reports/route.log \
		flow/top/route.tcl

# Repair on the extracted routes
top-eco: $(TOP_BUILD)/eco.odb
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb flow/top/eco.tcl flow/common/eco.tcl
	@echo "top-eco: leakage recovery and hold repair on the extracted routes"
	$(TOP_LAYOUT_ENV) $(TOP_CORNER_ENV) FLOW_HOME=$(FLOW_HOME) INPUT_DB=$< $(TOP_LAYPNR) -log $(TOP_BUILD)/reports/eco.log \
		flow/top/eco.tcl

# Final DEF, netlist and parasitics
top-final: $(TOP_BUILD)/$(TOP_DESIGN).gds
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb flow/top/final.tcl
	@echo "top-final: writing the DEF, the netlist and the parasitics"
	$(TOP_LAYOUT_ENV) $(TOP_CORNER_ENV) FLOW_HOME=$(FLOW_HOME) INPUT_DB=$< $(TOP_LAYPNR) \
		-log $(TOP_BUILD)/reports/final.log flow/top/final.tcl

# Layout stream with the tile's layout; the SRAMs have none in the platform and stay empty cells
$(TOP_BUILD)/$(TOP_DESIGN).gds: $(TOP_BUILD)/final.odb $(TILE_OUT)/sfu_tile.gds flow/common/stream.py
	@echo "top-final: streaming the layout, log in $(TOP_BUILD)/reports/stream.log"
	$(or $(PYTHON_EXE),python3) flow/common/stream.py --def $(TOP_BUILD)/$(TOP_DESIGN).def --top $(TOP_DESIGN) \
		--technology $(ASAP7)/KLayout/asap7.lyt \
		--lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(TOP_SRAM_LEFS) $(abspath $(TILE_LEF)) \
		--gds $(foreach vt,L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--block $(TILE_OUT)/sfu_tile.gds --black-box fakeram_256x128 fakeram7_128x64 \
		--output $@ > $(TOP_BUILD)/reports/stream.log 2>&1 || { tail -20 $(TOP_BUILD)/reports/stream.log; rm -f $@; exit 1; }
	@cat $(TOP_BUILD)/reports/stream.log

# Global route trial
top-groute: $(TOP_BUILD)/groute.odb
$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/place.odb flow/top/groute.tcl
	@echo "top-groute: global route trial"
	$(TOP_LAYOUT_ENV) INPUT_DB=$< $(TOP_LAYPNR) -log $(TOP_BUILD)/reports/groute.log flow/top/groute.tcl

# Pictures of the floorplan and the placement
top-pictures: $(TOP_BUILD)/place.odb
	@echo "top-pictures: drawing the floorplan and the placement"
	for stage in floorplan place; do \
		QT_QPA_PLATFORM=offscreen STAGE=$$stage RESULTS_DIR=$(TOP_BUILD) \
		TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
		SC_LEF="$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
		ADDITIONAL_LEFS="$(TOP_SRAM_LEFS) $(TILE_LEF)" \
		openroad -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/reports/picture_$$stage.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/reports/picture_$$stage.log; exit 1; }; \
	done
	@ls -l $(TOP_BUILD)/*.png

# Pictures of both routed levels, and a small one of the top for the README
PICTURE_LEFS = TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
	SC_LEF="$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
.PHONY: pictures
pictures: $(TOP_BUILD)/final.odb $(TILE_OUT)/final.odb
	@mkdir -p $(TOP_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(PICTURE_LEFS) ADDITIONAL_LEFS= RESULTS_DIR=$(TILE_OUT) STAGE=sfu_tile \
		PICTURE=$(TOP_BUILD)/pictures/sfu_tile_route.png PICTURE_RESOLUTION=0.15 \
		openroad -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/reports/picture_tile.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/reports/picture_tile.log; exit 1; }
	for size in 0.25 0.6; do \
		QT_QPA_PLATFORM=offscreen $(PICTURE_LEFS) ADDITIONAL_LEFS="$(TOP_SRAM_LEFS) $(TILE_LEF)" RESULTS_DIR=$(TOP_BUILD) \
		STAGE=$(TOP_DESIGN) PICTURE=$(TOP_BUILD)/pictures/cashel_sfu_route_$$size.png PICTURE_RESOLUTION=$$size \
		openroad -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/reports/picture_route_$$size.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/reports/picture_route_$$size.log; exit 1; }; \
	done
	@ls -l $(TOP_BUILD)/pictures

# Row broadcast arrival at each stage, against the tiles' own views
TRACE_STAGES ?= place cts groute_repaired final
top-row-trace:
	@for stage in $(TRACE_STAGES); do \
		$(TOP_LAYOUT_ENV) ADDITIONAL_LIBS="$(TOP_SRAM_LIBS) $(TILE_LIB)" INPUT_DB=$(TOP_BUILD)/$$stage.odb TRACE_STAGE=$${stage%_repaired} \
		TRACE_SPEF=$(TOP_BUILD)/$(TOP_DESIGN).spef $(TOP_LAYPNR) -log $(TOP_BUILD)/reports/row_trace_$$stage.log \
		flow/top/row_trace.tcl > /dev/null || { tail -20 $(TOP_BUILD)/reports/row_trace_$$stage.log; exit 1; }; \
		grep '^row_trace:' $(TOP_BUILD)/reports/row_trace_$$stage.log; \
	done
