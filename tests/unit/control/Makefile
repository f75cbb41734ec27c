# ==============================================================================
# Makefile : unit tests of the wrappers, ring interface and register file
# ==============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/r3

include $(ROOT)/tools/tools.mk

SEEDS    := 1 2 3 4 5 6 7 8
CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

CONTROL  := control_tb.sv \
            $(ROOT)/rtl/ring_if.v \
            $(ROOT)/rtl/reg_file.v \
            $(ROOT)/rtl/synchronizer.v \
            $(ROOT)/rtl/reset_sync.v \
            $(CELLS)/sg13g2_stdcell.v \
            $(CELLS)/sg13g2_udp.v

WRAPPERS := wrappers_tb.sv \
            $(ROOT)/rtl/synchronizer.v \
            $(ROOT)/rtl/reset_sync.v \
            $(ROOT)/rtl/clock_gate.v

LOGS     := $(BUILD)/wrappers.log $(addprefix $(BUILD)/control_seed,$(addsuffix .log,$(SEEDS)))

.PHONY: test
test: $(LOGS)
	@echo "control: $(words $(LOGS)) runs passed"

# A run passes only on its last line, so a crash or a missing tool fails.
$(BUILD)/control_seed%.log: $(CONTROL)
	@mkdir -p $(BUILD)
	$(SIM_RUN) control_tb $* $(SIM_THREADS) $(CONTROL) +seed=$* > $@.tmp 2>&1 || true
	@tail -1 $@.tmp | grep -qx "BENCH PASS" && mv $@.tmp $@ || { tail -20 $@.tmp; exit 1; }

$(BUILD)/wrappers.log: $(WRAPPERS)
	@mkdir -p $(BUILD)
	$(SIM_RUN) wrappers_tb 1 $(SIM_THREADS) $(WRAPPERS) $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v > $@.tmp 2>&1 || true
	@tail -1 $@.tmp | grep -qx "BENCH PASS" && mv $@.tmp $@ || { tail -20 $@.tmp; exit 1; }
