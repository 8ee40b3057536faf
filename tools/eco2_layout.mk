# ECO 2 layout targets

# The change runs in the grade's folders, so that the start is the grade's routed top and the views are the
# grade's tile's. The public targets call a second make with the grade's settings.
ECO2_LAYOUT_ENV = $(TOP_LAYOUT_ENV) $(TOP_CORNER_ENV) FLOW_HOME=$(FLOW_HOME) \
	RESULTS_DIR=$(ECO2_DIR) REPORTS_DIR=$(ECO2_DIR)/reports
ECO2_MAKE = $(GRADE_TOP_MAKE) -o $(GRADE_TILE_OUT)/final.odb -o $(GRADE_TOP_OUT)/final.odb

.PHONY: eco2-edit eco2-edit-step
eco2-edit:
	+@$(ECO2_MAKE) eco2-edit-step
eco2-edit-step: $(ECO2_DIR)/edit.def

# Rewire the spares on the routed grade top
$(ECO2_DIR)/edit.def: $(TOP_BUILD)/final.odb eco/eco2/eco.tcl eco/eco2/spares_used.txt flow/top/read.tcl
	@mkdir -p $(ECO2_DIR)/reports
	@echo "eco2-edit: ECO 2 on $(TOP_BUILD)/final.odb, log in $(ECO2_DIR)/reports/eco.log"
	$(ECO2_LAYOUT_ENV) INPUT_DB=$< $(TOP_LAYPNR) -log $(ECO2_DIR)/reports/eco.log eco/eco2/eco.tcl > /dev/null \
		|| { grep -E 'Error|error' $(ECO2_DIR)/reports/eco.log | tail -5; rm -f $@; exit 1; }
	@grep '^eco:' $(ECO2_DIR)/reports/eco.log

# Route the new wires with every other wire held, and splice them in
# The routing session works on the DEF, and only the rerouted nets and the branches leave it.
.PHONY: eco2-layout eco2-layout-step
eco2-layout:
	+@$(ECO2_MAKE) eco2-layout-step
eco2-layout-step: $(ECO2_DIR)/final.odb

$(ECO2_DIR)/route.def: $(ECO2_DIR)/edit.def eco/eco2/route.tcl
	@echo "eco2-layout: routing the change, log in $(ECO2_DIR)/reports/route.log"
	$(ECO2_LAYOUT_ENV) EDIT_DEF=$< $(TOP_LAYPNR) -log $(ECO2_DIR)/reports/route.log eco/eco2/route.tcl > /dev/null \
		|| { grep -E '^Error|ERROR' $(ECO2_DIR)/reports/route.log | cut -c1-300 | tail -5; rm -f $@; exit 1; }
	@grep -E '^route:|DRT-0199' $(ECO2_DIR)/reports/route.log | cut -c1-300

$(ECO2_DIR)/spliced.def: $(ECO2_DIR)/route.def eco/eco2/splice.py
	python3 eco/eco2/splice.py --edit $(ECO2_DIR)/edit.def --routed $< --plan $(ECO2_DIR)/route_plan.txt \
	  --branches $(ECO2_DIR)/branch_map.txt --drc $(ECO2_DIR)/reports/eco2_route_drc.rpt --output $@

# Write the level's layout, netlist and parasitics from the spliced DEF
# The top's final step writes them under the level's name. The database writes the groups' members in another
# order, so the level's DEF is the spliced one, which differs from the start in the changed nets alone.
$(ECO2_DIR)/final.odb: $(ECO2_DIR)/spliced.def eco/eco2/database.tcl flow/top/final.tcl flow/top/read.tcl
	$(ECO2_LAYOUT_ENV) SPLICED_DEF=$< $(TOP_LAYPNR) -log $(ECO2_DIR)/reports/database.log eco/eco2/database.tcl \
		> /dev/null || { tail -5 $(ECO2_DIR)/reports/database.log; exit 1; }
	@echo "eco2-layout: final views, log in $(ECO2_DIR)/reports/final.log"
	$(ECO2_LAYOUT_ENV) DESIGN_NAME=$(ECO2) INPUT_DB=$(ECO2_DIR)/spliced.odb $(TOP_LAYPNR) \
		-log $(ECO2_DIR)/reports/final.log flow/top/final.tcl > /dev/null \
		|| { grep -E '^Error|ERROR' $(ECO2_DIR)/reports/final.log | tail -5; rm -f $@; exit 1; }
	@echo "eco2-layout: the database's DEF differs from the spliced DEF in $$(diff $< $(ECO2_DIR)/$(ECO2).def | grep -c '^[<>]')" \
		"lines; the level keeps the spliced DEF"
	@cp $< $(ECO2_DIR)/$(ECO2).def
	@grep -E '^final:|^worst slack|^tns' $(ECO2_DIR)/reports/final.log
	@cp $(TOP_BUILD)/scan_chains.txt $(ECO2_DIR)/scan_chains.txt

# Synthesize ECO 2's copy as the grade's top is synthesized
# The netlist is the reference of equiv at the level. ECO2_SOURCE_DIR can name another copy of the sources.
ECO2_SOURCE_DIR ?= $(ECO2_DIR)
ECO2_SYNTH_NETLIST = $(ECO2_DIR)/synth.v

.PHONY: eco2-synth
eco2-synth:
	+@$(GRADE_TOP_MAKE) $(ECO2_SYNTH_NETLIST) TOP_NETLIST=$(ECO2_SYNTH_NETLIST) TOP_SYNTH=$(ECO2_DIR)/synth \
	  TOP_RTL="$(addprefix $(ECO2_SOURCE_DIR)/,$(TOP_RTL))" TOP_TILE_RTL="$(addprefix $(ECO2_SOURCE_DIR)/,$(TOP_TILE_RTL))"
	@echo "eco2-synth: $$(grep -m1 -oE '^synth: [0-9]+ cells' $(ECO2_DIR)/synth/synth.log | cut -d' ' -f2) cells," \
	  "$$(grep -m1 -oE '^synth: [0-9]+ cells' $(GRADE_TOP_OUT)/synth/synth.log | cut -d' ' -f2) in the grade's netlist"

# Stream the level's layout with the grade's tile
ECO2_GDS = $(ECO2_DIR)/$(ECO2).gds

.PHONY: eco2-final eco2-final-step
eco2-final:
	+@$(ECO2_MAKE) eco2-final-step
eco2-final-step: $(ECO2_GDS)

$(ECO2_GDS): $(ECO2_DIR)/final.odb $(TILE_OUT)/sfu_tile.gds flow/common/stream.py
	@echo "eco2-final: streaming the layout, log in $(ECO2_DIR)/reports/stream.log"
	$(or $(PYTHON_EXE),python3) flow/common/stream.py --def $(ECO2_DIR)/$(ECO2).def --top $(TOP_DESIGN) \
		--technology $(ASAP7)/KLayout/asap7.lyt \
		--lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(TOP_SRAM_LEFS) $(abspath $(TILE_LEF)) \
		--gds $(foreach vt,L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--block $(TILE_OUT)/sfu_tile.gds --black-box fakeram_256x128 fakeram7_128x64 \
		--output $@ > $(ECO2_DIR)/reports/stream.log 2>&1 || { tail -20 $(ECO2_DIR)/reports/stream.log; rm -f $@; exit 1; }
	@cat $(ECO2_DIR)/reports/stream.log

# Level files under the top's names
# The release's rules read a routed top as cashel_sfu.v, .spef, .def and .gds beside final.odb and
# scan_chains.txt, so this folder gives the level's files those names.
ECO2_NAMES = $(ECO2_DIR)/top_names

define eco2_names
	@for file in $(1); do \
	  test -s $(ECO2_DIR)/$$file || { echo "$@: FAIL, $(ECO2_DIR)/$$file is missing or empty; run make eco2-final"; exit 1; }; \
	done
	@mkdir -p $(ECO2_NAMES)
	@for pair in final.odb:final.odb scan_chains.txt:scan_chains.txt $(foreach kind,v spef def gds,$(ECO2).$(kind):$(TOP_DESIGN).$(kind)); do \
	  ln -sfn ../$${pair%%:*} $(ECO2_NAMES)/$${pair##*:}; \
	done
	@echo "$@: reading $(ECO2_DIR) through $(ECO2_NAMES)"
endef

.PHONY: eco2-scan eco2-flat-timing eco2-hold-trace eco2-slvt eco2-floorplan eco2-spares eco2-handoff eco2-power

# Shift through every chain of the level and its tiles
eco2-scan:
	$(call eco2_names,$(ECO2).v scan_chains.txt)
	+@$(GRADE_CHECK_MAKE) top-scan DFT_OUT=$(BUILD)/dft/$(ECO2) \
	  SCAN_TILE_NETLIST=$(GRADE_TILE_LAYOUT)/sfu_tile.v SCAN_TILE_CHAINS=$(GRADE_TILE_LAYOUT)/scan_chains.txt \
	  SCAN_TOP_NETLIST=$(ECO2_DIR)/$(ECO2).v SCAN_TOP_CHAINS=$(ECO2_DIR)/scan_chains.txt

# Time the level and its tiles flat at both corners
eco2-flat-timing:
	$(call eco2_names,$(ECO2).v $(ECO2).spef)
	+@$(GRADE_CHECK_MAKE) flat-timing FLAT_TOP=$(ECO2_NAMES) FLAT_TILE=$(GRADE_TILE_LAYOUT) FLAT_OUT=$(FLAT_OUT)/$(ECO2)

# Trace every hold cell of the level to its path
# The change adds no cell, so every hold cell is found in the grade top's stage databases.
eco2-hold-trace:
	$(call eco2_names,$(ECO2).v $(ECO2).spef)
	+@$(GRADE_CHECK_MAKE) hold-trace HOLD_TRACE_TILE=$(GRADE_TILE_LAYOUT) HOLD_TRACE_TOP=$(ECO2_NAMES) \
	  HOLD_TRACE_OUT=$(HOLD_TRACE_OUT)/$(ECO2) \
	  HOLD_TOP_STAGES="clock_tree=$(GRADE_TOP_OUT)/cts.odb global_route=$(GRADE_TOP_OUT)/groute_repaired.odb extracted=$(GRADE_TOP_OUT)/eco.odb"

# Hold the routed netlist to the SLVT share
eco2-slvt:
	python3 scripts/check_slvt.py --name $(ECO2) $(ECO2_DIR)/$(ECO2).v

# Hold the level to the top's floorplan and scan targets
# The level keeps the grade top's placement and has no placement stage, so its routed DEF is read against the
# grade top's placed and routed DEFs.
eco2-floorplan:
	python3 scripts/check_floorplan.py --level top --def $(ECO2_DIR)/$(ECO2).def --lef $(GRADE_CELL_LEFS) \
	  $(GRADE_LEF_DIR)/fakeram_256x128.lef $(GRADE_LEF_DIR)/fakeram7_128x64.lef $(GRADE_TILE_LAYOUT)/views/sfu_tile.lef \
	  --settings $(wildcard flow/common/*.tcl flow/top/*.tcl eco/eco2/*.tcl) --chains $(ECO2_DIR)/scan_chains.txt \
	  --package $(ECO2_DIR)/rtl/sfu_pkg.sv --pending tb/pending \
	  --start-placed $(GRADE_TOP_LAYOUT)/place.def --start-routed $(GRADE_TOP_LAYOUT)/cashel_sfu.def

# Check the level's spares against the list of used spares
ECO2_USED_SPARES = eco/eco2/spares_used.txt
ECO2_SPARE_LEFS = $(GRADE_CELL_LEFS) $(GRADE_LEF_DIR)/fakeram_256x128.lef $(GRADE_LEF_DIR)/fakeram7_128x64.lef \
  $(GRADE_TILE_LAYOUT)/views/sfu_tile.lef

eco2-spares:
	python3 scripts/check_spares.py --level top --def $(ECO2_DIR)/$(ECO2).def --netlist $(ECO2_DIR)/$(ECO2).v \
	  --chains $(ECO2_DIR)/scan_chains.txt --lef $(ECO2_SPARE_LEFS) --used $(ECO2_USED_SPARES) \
	  --map $(ECO2_DIR)/$(ECO2)_spare_map.txt

# Write the level's hand-off views
# The tile's views are the grade's, and the top's are the level's under the top's names.
eco2-handoff:
	$(call eco2_names,final.odb scan_chains.txt $(ECO2).v $(ECO2).spef $(ECO2).def $(ECO2).gds)
	+@$(GRADE_CHECK_MAKE) handoff HANDOFF_TILE=$(GRADE_TILE_LAYOUT) HANDOFF_TOP=$(ECO2_NAMES) \
	  HANDOFF_OUT=$(HANDOFF_OUT)/$(ECO2) HANDOFF_SPARE_LEFS="$(GRADE_CELL_LEFS)" HANDOFF_SPARE_USED=$(ECO2_USED_SPARES)

# Split the level's power by group and threshold
eco2-power:
	python3 scripts/power_groups.py --run $(GRADE_SIGNOFF_OUT)/$(ECO2) --def $(ECO2_DIR)/$(ECO2).def \
	  --lef $(GRADE_TILE_LAYOUT)/views/sfu_tile.lef --config signoff/$(ECO2).toml \
	  --block sfu_tile=$(GRADE_TILE_RUN) | tee $(GRADE_SIGNOFF_OUT)/$(ECO2)_power.md

# Draw the register file's area before and after the change
.PHONY: eco2-picture
eco2-picture:
	@mkdir -p $(BUILD)/pictures/eco2
	$(PYTHON_EXE) scripts/draw_eco_window.py --before $(GRADE_TOP_LAYOUT)/cashel_sfu.def --after $(ECO2_DIR)/$(ECO2).def \
	  --lef $(GRADE_PICTURE_LEFS) $(GRADE_LEF_DIR)/fakeram_256x128.lef $(GRADE_LEF_DIR)/fakeram7_128x64.lef \
	  $(GRADE_TILE_LAYOUT)/views/sfu_tile.lef --used $(ECO2_USED_SPARES) \
	  --output $(BUILD)/pictures/eco2/$(ECO2)_regfile.png

# Write the mask list from the level's sign-off run
# The list names the masks that [frozen] does not hold, beside the frozen check's verdict on the held ones.
ECO2_SIGNOFF_RUN ?= $(GRADE_SIGNOFF_OUT)/$(ECO2)

.PHONY: eco2-mask-list
eco2-mask-list:
	@mkdir -p $(HANDOFF_OUT)/$(ECO2)
	python3 scripts/mask_list.py --config signoff/$(ECO2).toml --report $(ECO2_SIGNOFF_RUN)/report.json \
	  --tech-lef $(GRADE_LEF_DIR)/asap7_tech_1x_201209.lef --output $(HANDOFF_OUT)/$(ECO2)/$(ECO2)_mask_list.txt
