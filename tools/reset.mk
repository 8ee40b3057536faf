# Four-state reset check

RESET_OUT := $(BUILD)/dft/reset
RESET_SOURCES = rtl/sfu_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv)) rtl/cashel_sfu.sv \
  $(sort $(wildcard sim/models/*.sv))
RESET_SIM = timeout 600 poppy sim --top reset_check_tb --seed 1 --timescale 1ns/1ps --threads $(THREADS)

# Reset bench and the clk period that it must run at
# A grade whose period differs from the bench's gives RESET_BENCH a copy with its own period.
RESET_BENCH ?= tb/reset_check_tb.sv
RESET_PERIOD_NS = $(shell printf '%.3f' $(CLOCK_PERIOD_NS))

.PHONY: reset-check reset-check-break

# Run the RTL top from an unknown start through both resets
# $(1): folder, $(2): sources
define reset_check
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(RESET_BENCH) > $(1)/files.f
	@echo "reset: simulating cashel_sfu in four states, log in $(1)/reset.log"
	@{ $(RESET_SIM) -f $(1)/files.f 2>&1 && status=0 || status=$$?; echo "exit $$status"; } \
	  | tee $(1)/reset.log | { grep --line-buffered -E '^(reset|ERROR|Error|exit)' || true; }
endef

reset-check: $(RESET_SOURCES) $(RESET_BENCH)
	$(call reset_check,$(RESET_OUT),$(RESET_SOURCES))
	@grep -qx 'reset: 8 passed, 0 failed' $(RESET_OUT)/reset.log && grep -qx 'exit 0' $(RESET_OUT)/reset.log \
	  || { echo "reset-check: FAIL"; exit 1; }
	@grep -q '^reset: both resets low .*, clk $(RESET_PERIOD_NS) ns,' $(RESET_OUT)/reset.log \
	  || { echo "reset-check: FAIL, the bench did not run clk at the grade's $(RESET_PERIOD_NS) ns"; exit 1; }
	@echo "reset-check: PASS"

# Same run on a copy of the RTL whose input credit count has no reset
# The run passes only when in_credit is seen unknown and the check fails.
RESET_BROKEN := $(BUILD)/dft/reset_broken

reset-check-break: $(RESET_SOURCES) tb/reset_check_tb.sv
	@rm -rf $(RESET_BROKEN) && mkdir -p $(RESET_BROKEN)
	@cp -r rtl sim $(RESET_BROKEN)/
	@sed -i '/if (!rst_n) begin/,/end else begin/{/^ *owed <= 4.d0;$$/d}' $(RESET_BROKEN)/rtl/top/sfu_in_fifo.sv
	@! cmp -s rtl/top/sfu_in_fifo.sv $(RESET_BROKEN)/rtl/top/sfu_in_fifo.sv \
	  || { echo "reset-check-break: FAIL, the reset of the credit count was not found"; exit 1; }
	@echo "reset: the credit count in $(RESET_BROKEN)/rtl/top/sfu_in_fifo.sv has no reset"
	$(call reset_check,$(RESET_BROKEN),$(addprefix $(RESET_BROKEN)/,$(RESET_SOURCES)))
	@grep -q '^reset: in_credit unknown in .* FAIL' $(RESET_BROKEN)/reset.log && ! grep -qx 'exit 0' $(RESET_BROKEN)/reset.log \
	  || { echo "reset-check-break: FAIL, the missing reset was not caught"; exit 1; }
	@echo "reset-check-break: PASS, the missing reset made in_credit unknown and the check failed"
