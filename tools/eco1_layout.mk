# ECO 1 layout targets

ECO1_LAYOUT_ENV = $(TOP_LAYOUT_ENV) $(TOP_CORNER_ENV) FLOW_HOME=$(FLOW_HOME) \
	RESULTS_DIR=$(ECO1_DIR) REPORTS_DIR=$(ECO1_DIR)/reports ECO_DESIGN=$(ECO1)

# Run a script on the routed top of release 1.1, for tracing
.PHONY: eco1-trace
eco1-trace:
	@mkdir -p $(ECO1_DIR)/reports
	$(ECO1_LAYOUT_ENV) INPUT_DB=$(or $(TRACE_DB),$(TOP_BUILD)/final.odb) $(TOP_LAYPNR) -log $(ECO1_DIR)/reports/trace.log $(SCRIPT)

# The change on the routed top, through routing and extraction
.PHONY: eco1-layout
eco1-layout: $(ECO1_DIR)/final.odb
$(ECO1_DIR)/final.odb: $(TOP_BUILD)/final.odb $(TOP_BUILD)/scan_chains.txt eco/eco1/eco.tcl eco/eco1/edit.tcl \
		flow/common/eco.tcl flow/top/read.tcl
	@mkdir -p $(ECO1_DIR)/reports
	@echo "eco1-layout: ECO 1 on $(TOP_BUILD)/final.odb, log in $(ECO1_DIR)/reports/eco.log"
	$(ECO1_LAYOUT_ENV) INPUT_DB=$< START_CHAINS=$(TOP_BUILD)/scan_chains.txt $(TOP_LAYPNR) \
		-log $(ECO1_DIR)/reports/eco.log eco/eco1/eco.tcl > /dev/null \
		|| { grep -E 'Error|error' $(ECO1_DIR)/reports/eco.log | tail -5; rm -f $@; exit 1; }
	@grep '^eco:' $(ECO1_DIR)/reports/eco.log

# Picture of the ECO level with the new cells highlighted
.PHONY: eco1-picture
eco1-picture: $(ECO1_DIR)/final.odb
	@mkdir -p $(ECO1_DIR)/pictures
	QT_QPA_PLATFORM=offscreen $(PICTURE_LEFS) ADDITIONAL_LEFS="$(TOP_SRAM_LEFS) $(TILE_LEF)" RESULTS_DIR=$(ECO1_DIR) \
		ECO_DESIGN=$(ECO1) PICTURE=$(ECO1_DIR)/pictures/$(ECO1)_route.png PICTURE_RESOLUTION=0.25 \
		openroad -no_splash -exit eco/eco1/picture.tcl > $(ECO1_DIR)/reports/picture.log 2>&1 \
		|| { tail -20 $(ECO1_DIR)/reports/picture.log; exit 1; }
	@grep '^picture:' $(ECO1_DIR)/reports/picture.log
