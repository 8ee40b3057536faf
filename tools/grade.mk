# 900 MHz grade bench and level checks

# Levels and layouts of the grade
# The checks read the grade's build folders. GRADE_TILE_LAYOUT or GRADE_TOP_LAYOUT can name another folder that
# holds the same files, which is then read as it stands. These variables are set in the Makefile after the
# includes, so this file uses them in recipes only. A later top of the grade gives its level, layout, copy of the
# sources and hand-off folder.
GRADE_TILE_LEVEL = sfu_tile_$(GRADE)
GRADE_TOP_LEVEL = cashel_sfu_$(GRADE)
GRADE_TILE_LAYOUT ?= $(GRADE_TILE_OUT)
GRADE_TOP_LAYOUT ?= $(GRADE_TOP_OUT)
GRADE_SOURCE_DIR ?= $(ECO1_DIR)
GRADE_HANDOFF_OUT ?= $(HANDOFF_OUT)/$(GRADE)
GRADE_PERIOD_NS = $(shell python3 scripts/grade.py constraints/grade_$(GRADE).tcl clk_period | awk '{ printf "%.3f", $$1 / 1000 }')

# Release rules with the grade's folders and period
# The routed databases are taken as they stand, so that no check starts a layout. make grade-tile and grade-top
# build them.
GRADE_CHECK_MAKE = $(GRADE_TOP_MAKE) -o $(GRADE_TILE_OUT)/final.odb -o $(GRADE_TOP_OUT)/final.odb

# Stop unless every file that a check reads is there
# $(1): files
define grade_inputs
	@for file in $(1); do \
	  test -s $$file || { echo "$@: FAIL, $$file is missing or empty; lay the grade out first (make grade-tile grade-top)"; exit 1; }; \
	done
endef

.PHONY: grade-tile-synth grade-top-synth grade-bench grade-bench-4state grade-bench-credits grade-bench-reset-random \
  grade-flat-timing grade-tile-scan grade-top-scan grade-scan grade-reset-check grade-floorplan grade-slvt grade-handoff \
  grade-hold-trace grade-power

# Synthesize each level of the grade
grade-tile-synth:
	+@$(GRADE_TILE_MAKE) tile-synth

grade-top-synth: $(ECO1_DIR)/copy.done grade-tile
	+@$(GRADE_TOP_MAKE) top-synth

# Bench of the copy at the grade's period
# The copy's runs and cases are ECO 1's, in a folder of the grade.
GRADE_BENCH_OUT = $(BENCH_OUT)/$(GRADE_TOP_LEVEL)

grade-bench grade-bench-4state grade-bench-credits grade-bench-reset-random: grade-%: $(ECO1_DIR)/copy.done
	@echo "$@: the copy's bench with clk at $(GRADE_PERIOD_NS) ns, logs in $(GRADE_BENCH_OUT)"
	+@$(MAKE) --no-print-directory CLOCK_GRADE=$(GRADE) ECO1_BENCH_OUT=$(GRADE_BENCH_OUT) eco1-$*

# Time both levels flat at both corners
grade-flat-timing:
	+@$(GRADE_CHECK_MAKE) flat-timing FLAT_TOP=$(GRADE_TOP_LAYOUT) FLAT_TILE=$(GRADE_TILE_LAYOUT) \
	  FLAT_OUT=$(FLAT_OUT)/$(GRADE_TOP_LEVEL)

# Shift through every chain of the tile, then of the top and its tiles
grade-tile-scan:
	$(call grade_inputs,$(GRADE_TILE_LAYOUT)/sfu_tile.v $(GRADE_TILE_LAYOUT)/scan_chains.txt)
	+@$(GRADE_CHECK_MAKE) tile-scan DFT_OUT=$(BUILD)/dft/$(GRADE_TILE_LEVEL) \
	  SCAN_TILE_NETLIST=$(GRADE_TILE_LAYOUT)/sfu_tile.v SCAN_TILE_CHAINS=$(GRADE_TILE_LAYOUT)/scan_chains.txt

grade-top-scan:
	$(call grade_inputs,$(GRADE_TILE_LAYOUT)/sfu_tile.v $(GRADE_TILE_LAYOUT)/scan_chains.txt \
	  $(GRADE_TOP_LAYOUT)/cashel_sfu.v $(GRADE_TOP_LAYOUT)/scan_chains.txt)
	+@$(GRADE_CHECK_MAKE) top-scan DFT_OUT=$(BUILD)/dft/$(GRADE_TOP_LEVEL) \
	  SCAN_TILE_NETLIST=$(GRADE_TILE_LAYOUT)/sfu_tile.v SCAN_TILE_CHAINS=$(GRADE_TILE_LAYOUT)/scan_chains.txt \
	  SCAN_TOP_NETLIST=$(GRADE_TOP_LAYOUT)/cashel_sfu.v SCAN_TOP_CHAINS=$(GRADE_TOP_LAYOUT)/scan_chains.txt

grade-scan: grade-tile-scan grade-top-scan

# Check the copy's RTL for unknown outputs after both resets
# The locked reset bench fixes clk at 1.176 ns in a localparam, so the grade runs a copy of it in which only that
# line differs. Its figures are counted in clock edges, and the period sets only how the two clocks interleave.
GRADE_RESET_OUT = $(BUILD)/dft/$(GRADE_TOP_LEVEL)/reset
GRADE_RESET_BENCH = $(GRADE_RESET_OUT)/reset_check_tb.sv

grade-reset-check: $(GRADE_SOURCE_DIR)/copy.done
	@cmp -s tb/reset_check_tb.sv $(GRADE_SOURCE_DIR)/tb/reset_check_tb.sv \
	  || { echo "$@: FAIL, the copy's tb/reset_check_tb.sv differs from the checkout's"; exit 1; }
	@mkdir -p $(GRADE_RESET_OUT)
	@sed -E 's/^(  localparam realtime CLK_PERIOD = )[0-9.]+ns;$$/\1$(GRADE_PERIOD_NS)ns;/' tb/reset_check_tb.sv \
	  > $(GRADE_RESET_BENCH)
	@grep -qx '  localparam realtime CLK_PERIOD = $(GRADE_PERIOD_NS)ns;' $(GRADE_RESET_BENCH) \
	  && [[ $$(diff tb/reset_check_tb.sv $(GRADE_RESET_BENCH) | grep -c '^>') -le 1 ]] \
	  || { echo "$@: FAIL, the bench's clk period line was not found or more than it changed"; exit 1; }
	@echo "$@: the reset bench with clk at $(GRADE_PERIOD_NS) ns, from $(GRADE_RESET_BENCH)"
	+@$(MAKE) --no-print-directory CLOCK_GRADE=$(GRADE) reset-check RESET_OUT=$(GRADE_RESET_OUT) \
	  RESET_BENCH=$(GRADE_RESET_BENCH) RESET_SOURCES="$(addprefix $(GRADE_SOURCE_DIR)/,$(RESET_SOURCES))"

# Hold each placed level to the floorplan and scan targets
# The tile's core is release 1.2's, held, so its utilization is reported against the 60% target with the usual
# tolerance. Both levels run, and either one failing fails the step.
GRADE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
GRADE_CELL_LEFS = $(addprefix $(GRADE_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)

grade-floorplan:
	@status=0; \
	python3 scripts/check_floorplan.py --level tile --def $(GRADE_TILE_LAYOUT)/place_detail.def --lef $(GRADE_CELL_LEFS) \
	  --settings $(wildcard flow/common/*.tcl flow/tile/*.tcl) --chains $(GRADE_TILE_LAYOUT)/scan_chains.txt \
	  --pending tb/pending || status=1; \
	python3 scripts/check_floorplan.py --level top --def $(GRADE_TOP_LAYOUT)/place.def --lef $(GRADE_CELL_LEFS) \
	  $(GRADE_LEF_DIR)/fakeram_256x128.lef $(GRADE_LEF_DIR)/fakeram7_128x64.lef $(GRADE_TILE_LAYOUT)/views/sfu_tile.lef \
	  --settings $(wildcard flow/common/*.tcl flow/top/*.tcl) --chains $(GRADE_TOP_LAYOUT)/scan_chains.txt \
	  --package $(GRADE_SOURCE_DIR)/rtl/sfu_pkg.sv --pending tb/pending || status=1; \
	exit $$status

# Hold each routed netlist to the SLVT share
grade-slvt:
	@status=0; \
	python3 scripts/check_slvt.py --name $(GRADE_TILE_LEVEL) $(GRADE_TILE_LAYOUT)/sfu_tile.v || status=1; \
	python3 scripts/check_slvt.py --name $(GRADE_TOP_LEVEL) $(GRADE_TOP_LAYOUT)/cashel_sfu.v || status=1; \
	exit $$status

# Write the hand-off views of both levels to a folder of the grade
# Both levels hold spare cells, so the views include their spare maps.
grade-handoff:
	$(call grade_inputs,$(addprefix $(GRADE_TILE_LAYOUT)/,final.odb sfu_tile.gds sfu_tile.v sfu_tile.spef sfu_tile.def \
	  scan_chains.txt) $(addprefix $(GRADE_TOP_LAYOUT)/,final.odb cashel_sfu.gds cashel_sfu.v cashel_sfu.spef \
	  cashel_sfu.def scan_chains.txt))
	+@$(GRADE_CHECK_MAKE) handoff HANDOFF_TILE=$(GRADE_TILE_LAYOUT) HANDOFF_TOP=$(GRADE_TOP_LAYOUT) \
	  HANDOFF_OUT=$(GRADE_HANDOFF_OUT) HANDOFF_SPARE_LEFS="$(GRADE_CELL_LEFS)"

# Trace every hold cell of both levels to its path
grade-hold-trace:
	$(call grade_inputs,$(addprefix $(GRADE_TILE_LAYOUT)/,cts.odb route.odb eco.odb views/sfu_tile_fast.lib) \
	  $(addprefix $(GRADE_TOP_LAYOUT)/,cts.odb groute_repaired.odb eco.odb))
	+@$(GRADE_CHECK_MAKE) hold-trace HOLD_TRACE_TILE=$(GRADE_TILE_LAYOUT) HOLD_TRACE_TOP=$(GRADE_TOP_LAYOUT) \
	  HOLD_TRACE_OUT=$(HOLD_TRACE_OUT)/$(GRADE)

# Split each level's power by group and threshold
# The split reads the sign-off runs of the grade's levels, so it follows them.
GRADE_SIGNOFF_OUT ?= $(BUILD)/signoff
GRADE_TILE_RUN ?= $(GRADE_SIGNOFF_OUT)/$(GRADE_TILE_LEVEL)
GRADE_TOP_RUN ?= $(GRADE_SIGNOFF_OUT)/$(GRADE_TOP_LEVEL)

grade-power:
	@mkdir -p $(GRADE_SIGNOFF_OUT)
	python3 scripts/power_groups.py --run $(GRADE_TILE_RUN) --def $(GRADE_TILE_LAYOUT)/sfu_tile.def \
	  --config signoff/$(GRADE_TILE_LEVEL).toml | tee $(GRADE_SIGNOFF_OUT)/$(GRADE_TILE_LEVEL)_power.md
	python3 scripts/power_groups.py --run $(GRADE_TOP_RUN) --def $(GRADE_TOP_LAYOUT)/cashel_sfu.def \
	  --lef $(GRADE_TILE_LAYOUT)/views/sfu_tile.lef --config signoff/$(GRADE_TOP_LEVEL).toml \
	  --block sfu_tile=$(GRADE_TILE_RUN) | tee $(GRADE_SIGNOFF_OUT)/$(GRADE_TOP_LEVEL)_power.md

# Show each routed level's spare cells against the plan
# Both levels run, and either one failing fails the step. The hand-off writes the spare maps.
.PHONY: grade-spares
grade-spares:
	@status=0; \
	python3 scripts/check_spares.py --level tile --def $(GRADE_TILE_LAYOUT)/sfu_tile.def \
	  --netlist $(GRADE_TILE_LAYOUT)/sfu_tile.v --chains $(GRADE_TILE_LAYOUT)/scan_chains.txt --lef $(GRADE_CELL_LEFS) \
	  || status=1; \
	python3 scripts/check_spares.py --level top --def $(GRADE_TOP_LAYOUT)/cashel_sfu.def \
	  --netlist $(GRADE_TOP_LAYOUT)/cashel_sfu.v --chains $(GRADE_TOP_LAYOUT)/scan_chains.txt --lef $(GRADE_CELL_LEFS) \
	  $(GRADE_LEF_DIR)/fakeram_256x128.lef $(GRADE_LEF_DIR)/fakeram7_128x64.lef $(GRADE_TILE_LAYOUT)/views/sfu_tile.lef \
	  || status=1; \
	exit $$status

# Write the per-unit slack table of the specification from the grade's flat timing
# It reads the SS func session of make grade-flat-timing, which must have run on the same layouts.
GRADE_UNITS = $(FLAT_OUT)/$(GRADE_TOP_LEVEL)/SS_func.units

.PHONY: grade-slack-table grade-pictures
grade-slack-table:
	$(call grade_inputs,$(GRADE_UNITS))
	python3 scripts/spare_slack_table.py --units $(GRADE_UNITS) \
	  --source "make grade-flat-timing at $$(git rev-parse --short HEAD)" --output doc/spare_slack.rst

# Draw the grade's routed tile and top with their spare groups, and the small floorplan of the README
GRADE_PICTURE_LEFS = $(GRADE_LEF_DIR)/asap7_tech_1x_201209.lef $(GRADE_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(GRADE_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_PICTURES = $(BUILD)/pictures/$(GRADE)

grade-pictures:
	$(call grade_inputs,$(GRADE_TILE_LAYOUT)/sfu_tile.def $(GRADE_TOP_LAYOUT)/cashel_sfu.def)
	@mkdir -p $(GRADE_PICTURES)
	$(PYTHON_EXE) scripts/draw_floorplan.py --def $(GRADE_TILE_LAYOUT)/sfu_tile.def --lef $(GRADE_PICTURE_LEFS) \
	  --output $(GRADE_PICTURES)/sfu_tile_900mhz_spares.png --width 500 --title sfu_tile_900mhz
	$(PYTHON_EXE) scripts/draw_floorplan.py --def $(GRADE_TOP_LAYOUT)/cashel_sfu.def --lef $(GRADE_PICTURE_LEFS) \
	  $(GRADE_LEF_DIR)/fakeram_256x128.lef $(GRADE_LEF_DIR)/fakeram7_128x64.lef $(GRADE_TILE_LAYOUT)/views/sfu_tile.lef \
	  --output $(GRADE_PICTURES)/cashel_sfu_900mhz_floorplan.png --width 700 --title cashel_sfu_900mhz \
	  --label=152,94,spine --label=-12,93,in --label=289,93,out --label="138,193,register port, clk_cfg, resets, scan"
