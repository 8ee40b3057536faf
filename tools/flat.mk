# Flat timing of the top and its tiles

FLOW_HOME ?= /opt/orfs/flow
FLAT_OUT ?= $(BUILD)/flat
FLAT_TOP ?= $(BUILD)/cashel_sfu
FLAT_TILE ?= $(BUILD)/sfu_tile
FLAT_TILE_SDC ?= constraints/sfu_tile.sdc
FLAT_INPUTS = $(FLAT_TOP)/cashel_sfu.v $(FLAT_TOP)/cashel_sfu.spef $(FLAT_TILE)/sfu_tile.v $(FLAT_TILE)/sfu_tile.spef \
  constraints/cashel_sfu.func.sdc constraints/cashel_sfu.shift.sdc $(FLAT_TILE_SDC) $(GRADE_FILES)

# Limits: driven nets without parasitics, and the spread of clk insertion delays in ps
FLAT_UNANNOTATED_LIMIT := 10
FLAT_SKEW_LIMIT := 100

# Libraries of one corner
# LVT and SLVT cells, the RVT buffer that the constraints name as port driver, and the SRAMs' only view
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(FLAT_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/fakeram_256x128.lib $(FLAT_LIB_DIR)/fakeram7_128x64.lib

# Time one corner and mode in a session of its own
# $(1): corner, $(2): mode, $(3): folder, $(4): further settings
define flat_session
	@mkdir -p $(3)
	@rm -f $(3)/$(1)_$(2).summary $(3)/$(1)_$(2).paths
	@echo "flat-timing: $(1) $(2) started, log in $(3)/$(1)_$(2).log"
	@FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SUMMARY=$(3)/$(1)_$(2).summary \
	  FLAT_LIBS="$(call flat_libs,$(1))" \
	  TOP_NETLIST=$(FLAT_TOP)/cashel_sfu.v TOP_SPEF=$(FLAT_TOP)/cashel_sfu.spef \
	  TILE_NETLIST=$(FLAT_TILE)/sfu_tile.v TILE_SPEF=$(FLAT_TILE)/sfu_tile.spef \
	  SDC_FILE=constraints/cashel_sfu.$(2).sdc FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) $(4) \
	  laypnr -threads $(THREADS) -no_splash -exit flow/top/flat_timing.tcl 2>&1 \
	  | tee $(3)/$(1)_$(2).log | { grep --line-buffered -E '^(flat:|Error|\[ERROR)' || true; } \
	  && ! grep -E 'WARNING STA-[0-9]+\] .* not found' $(3)/$(1)_$(2).log \
	  || { echo "flat-timing: $(1) $(2) FAILED, see $(3)/$(1)_$(2).log"; false; }
endef

# Record the commit and the inputs' dates and sums
define flat_record
	@{ echo "commit $$(git rev-parse --short HEAD), $$(git status --porcelain | wc -l) files changed or new"; \
	  for file in $(FLAT_INPUTS); do \
	    test -s $$file || { echo "flat-timing: $$file is missing" >&2; exit 1; }; \
	    echo "$$(date -u -r $$file '+%F %T') $$(sha256sum $$file | cut -c1-12) $$file"; \
	  done; } > $(1)
endef

.PHONY: flat-timing flat-timing-break

flat-timing:
	@mkdir -p $(FLAT_OUT)
	$(call flat_record,$(FLAT_OUT)/inputs.txt)
	@sed 's/^/flat-timing: /' $(FLAT_OUT)/inputs.txt
	$(call flat_session,SS,func,$(FLAT_OUT))
	$(call flat_session,SS,shift,$(FLAT_OUT))
	$(call flat_session,FF,func,$(FLAT_OUT))
	$(call flat_session,FF,shift,$(FLAT_OUT))
	$(call flat_record,$(FLAT_OUT)/inputs_after.txt)
	@sed 1d $(FLAT_OUT)/inputs.txt | cmp -s - <(sed 1d $(FLAT_OUT)/inputs_after.txt) \
	  || { echo "flat-timing: FAIL, the inputs changed during the run"; diff $(FLAT_OUT)/inputs.txt $(FLAT_OUT)/inputs_after.txt; exit 1; }
	@{ cat $(FLAT_OUT)/inputs.txt; python3 scripts/flat_summary.py --folder $(FLAT_OUT) --skew-limit $(FLAT_SKEW_LIMIT) \
	  --grade $(GRADE_FILE); } \
	  | tee $(FLAT_OUT)/summary.txt

# Same run with one tile copy left without its SPEF
# It passes only when the session stops on the unannotated nets of that copy.
flat-timing-break:
	@rm -rf $(FLAT_OUT)/break
	@echo "flat-timing-break: timing without the SPEF of u_tile7"
	$(call flat_session,SS,func,$(FLAT_OUT)/break,FLAT_SPEF_TILES="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6") \
	  && { echo "flat-timing-break: FAIL, the run passed without a tile's SPEF"; exit 1; } || true
	@grep -q 'driven nets lack parasitics' $(FLAT_OUT)/break/SS_func.log && test ! -e $(FLAT_OUT)/break/SS_func.summary \
	  || { echo "flat-timing-break: FAIL, the missing SPEF was not reported"; exit 1; }
	@echo "flat-timing-break: PASS, the run without the SPEF of u_tile7 failed on its unannotated nets"
