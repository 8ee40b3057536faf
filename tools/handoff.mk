# Hand-off views of both levels

# Layouts to hand off
# Both default to the flow's own folders, so that their targets build them from a clean checkout. Either may
# name another folder that holds the same files, such as a kept copy of a signed-off layout, which is then read
# as it stands.
HANDOFF_TILE ?= $(TILE_OUT)
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SRAMS := fakeram_256x128 fakeram7_128x64
HANDOFF_LAYPNR = FLOW_HOME=$(FLOW_HOME) laypnr -threads $(THREADS) -no_splash -exit

HANDOFF_TILE_OUT := $(HANDOFF_OUT)/$(TILE)
HANDOFF_TOP_OUT := $(HANDOFF_OUT)/$(TOP_DESIGN)
handoff_views = $(addprefix $(1)/$(2),.gds .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) .v .spef \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) _scan_chains.txt)
HANDOFF_TILE_FILES := $(call handoff_views,$(HANDOFF_TILE_OUT),$(TILE))
HANDOFF_TOP_FILES := $(call handoff_views,$(HANDOFF_TOP_OUT),$(TOP_DESIGN))

# Spare maps of levels that hold spare cells
# HANDOFF_SPARE_LEFS names the technology and cell LEFs of the spare check, which writes each map from the level's
# routed DEF and netlist, so a level whose spares fail the check is not handed off. Release 1.2 has no spares and
# leaves it empty. HANDOFF_SPARE_USED names the list of spares that a metal change uses, which the map marks.
HANDOFF_SPARE_LEFS ?=
HANDOFF_SPARE_USED ?=
ifneq ($(strip $(HANDOFF_SPARE_LEFS)),)
HANDOFF_TILE_FILES += $(HANDOFF_TILE_OUT)/$(TILE)_spare_map.txt
HANDOFF_TOP_FILES += $(HANDOFF_TOP_OUT)/$(TOP_DESIGN)_spare_map.txt
HANDOFF_MANIFEST_FLAGS := --spare-maps
endif

$(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES): private progress := ^(abstract|sdc|worst slack|Error|ERROR)

# Copy a file of the flow
define handoff_copy
	@mkdir -p $(@D)
	@cp $(1) $@
	@echo "handoff: copied $(1)"
endef

# Tile layout, netlist, parasitics, views and scan chains
# The netlist, the parasitics and the chain order are written by the stages that make the final database.
$(HANDOFF_TILE_OUT)/$(TILE).gds: $(HANDOFF_TILE)/$(TILE).gds
	$(call handoff_copy,$<)

$(HANDOFF_TILE_OUT)/$(TILE).lef: $(HANDOFF_TILE)/views/$(TILE).lef
	$(call handoff_copy,$<)

$(HANDOFF_TILE_OUT)/$(TILE)_%.lib: $(HANDOFF_TILE)/views/$(TILE)_%.lib
	$(call handoff_copy,$<)

$(HANDOFF_TILE_OUT)/$(TILE).v $(HANDOFF_TILE_OUT)/$(TILE).spef: $(HANDOFF_TILE_OUT)/$(TILE).%: $(HANDOFF_TILE)/final.odb
	$(call handoff_copy,$(HANDOFF_TILE)/$(TILE).$*)

$(HANDOFF_TILE_OUT)/$(TILE)_scan_chains.txt: $(HANDOFF_TILE)/final.odb
	$(call handoff_copy,$(HANDOFF_TILE)/scan_chains.txt)

# Tile constraints of each mode
$(HANDOFF_TILE_OUT)/$(TILE).%.sdc: $(HANDOFF_TILE)/final.odb $(TILE_SDC) flow/top/mode_sdc.tcl flow/common/platform.tcl
	@mkdir -p $(@D)
	$(call logged,$(HANDOFF_WORK)/$(TILE)_$*_sdc.log,DESIGN_NAME=$(TILE) INPUT_DB=$(HANDOFF_TILE)/final.odb \
	  INPUT_SPEF=$(HANDOFF_TILE)/$(TILE).spef SDC_FILE=$(TILE_SDC) SDC_MODE=$* OUTPUT=$@ \
	  $(HANDOFF_LAYPNR) flow/top/mode_sdc.tcl)
	@test -s $@

# Spare maps from the spare check
$(HANDOFF_TILE_OUT)/$(TILE)_spare_map.txt: $(HANDOFF_TILE)/final.odb scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/check_spares.py --level tile --def $(HANDOFF_TILE)/$(TILE).def --netlist $(HANDOFF_TILE)/$(TILE).v \
	  --chains $(HANDOFF_TILE)/scan_chains.txt --lef $(HANDOFF_SPARE_LEFS) --map $@

$(HANDOFF_TOP_OUT)/$(TOP_DESIGN)_spare_map.txt: $(HANDOFF_TOP)/final.odb $(HANDOFF_TILE_OUT)/$(TILE).lef \
  scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/check_spares.py --level top --def $(HANDOFF_TOP)/$(TOP_DESIGN).def \
	  --netlist $(HANDOFF_TOP)/$(TOP_DESIGN).v --chains $(HANDOFF_TOP)/scan_chains.txt --lef $(HANDOFF_SPARE_LEFS) \
	  $(foreach sram,$(HANDOFF_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef) $(HANDOFF_TILE_OUT)/$(TILE).lef \
	  $(if $(HANDOFF_SPARE_USED),--used $(HANDOFF_SPARE_USED)) --map $@

# Top layout, merged with the tile's, netlist, parasitics and scan chains
$(HANDOFF_TOP_OUT)/$(TOP_DESIGN).gds: $(HANDOFF_TOP)/$(TOP_DESIGN).gds
	$(call handoff_copy,$<)

$(HANDOFF_TOP_OUT)/$(TOP_DESIGN).v $(HANDOFF_TOP_OUT)/$(TOP_DESIGN).spef: $(HANDOFF_TOP_OUT)/$(TOP_DESIGN).%: \
  $(HANDOFF_TOP)/final.odb
	$(call handoff_copy,$(HANDOFF_TOP)/$(TOP_DESIGN).$*)

$(HANDOFF_TOP_OUT)/$(TOP_DESIGN)_scan_chains.txt: $(HANDOFF_TOP)/final.odb
	$(call handoff_copy,$(HANDOFF_TOP)/scan_chains.txt)

# Top abstract
$(HANDOFF_TOP_OUT)/$(TOP_DESIGN).lef: $(HANDOFF_TOP)/final.odb flow/top/abstract.tcl
	@mkdir -p $(@D)
	$(call logged,$(HANDOFF_WORK)/$(TOP_DESIGN)_lef.log,DESIGN_NAME=$(TOP_DESIGN) VIEW=lef \
	  VIEWS_DIR=$(HANDOFF_WORK)/$(TOP_DESIGN) INPUT_DB=$(HANDOFF_TOP)/final.odb \
	  $(HANDOFF_LAYPNR) flow/top/abstract.tcl)
	@cp $(HANDOFF_WORK)/$(TOP_DESIGN)/$(@F) $@

# Top timing views, one corner a session, on the tile's views of the same corner
$(HANDOFF_TOP_OUT)/$(TOP_DESIGN)_%.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_TILE_OUT)/$(TILE)_%.lib \
  constraints/$(TOP_DESIGN).func.sdc flow/top/abstract.tcl flow/common/platform.tcl
	@mkdir -p $(@D)
	$(call logged,$(HANDOFF_WORK)/$(TOP_DESIGN)_$*.log,DESIGN_NAME=$(TOP_DESIGN) VIEW=$* \
	  VIEWS_DIR=$(HANDOFF_WORK)/$(TOP_DESIGN) INPUT_DB=$(HANDOFF_TOP)/final.odb \
	  INPUT_SPEF=$(HANDOFF_TOP)/$(TOP_DESIGN).spef BLOCK_VIEWS=$(HANDOFF_TILE_OUT) \
	  SDC_FILE=constraints/$(TOP_DESIGN).func.sdc $(HANDOFF_LAYPNR) flow/top/abstract.tcl)
	@cp $(HANDOFF_WORK)/$(TOP_DESIGN)/$(@F) $@

# Top constraints of each mode
$(HANDOFF_TOP_OUT)/$(TOP_DESIGN).%.sdc: $(HANDOFF_TOP)/final.odb constraints/$(TOP_DESIGN).%.sdc \
  $(HANDOFF_TILE_OUT)/$(TILE)_slow.lib $(HANDOFF_TILE_OUT)/$(TILE)_fast.lib flow/top/mode_sdc.tcl \
  flow/common/platform.tcl
	@mkdir -p $(@D)
	$(call logged,$(HANDOFF_WORK)/$(TOP_DESIGN)_$*_sdc.log,DESIGN_NAME=$(TOP_DESIGN) INPUT_DB=$(HANDOFF_TOP)/final.odb \
	  INPUT_SPEF=$(HANDOFF_TOP)/$(TOP_DESIGN).spef BLOCK_VIEWS=$(HANDOFF_TILE_OUT) \
	  SDC_FILE=constraints/$(TOP_DESIGN).$*.sdc OUTPUT=$@ $(HANDOFF_LAYPNR) flow/top/mode_sdc.tcl)
	@test -s $@

# Check the views and list them with the commit
# The manifest is written again on every call, because the checkout may have moved while the views did not.
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) scripts/handoff_manifest.py FORCE
	$(PYTHON_EXE) scripts/handoff_manifest.py --folder $(HANDOFF_OUT) --tile $(TILE) --top $(TOP_DESIGN) \
	  --tile-layout $(HANDOFF_TILE) --top-layout $(HANDOFF_TOP) --black-box $(HANDOFF_SRAMS) $(HANDOFF_MANIFEST_FLAGS) \
	  --output $@

.PHONY: handoff
handoff: $(HANDOFF_OUT)/manifest.txt
	@cat $<
