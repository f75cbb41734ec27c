# ==============================================================================
# Makefile : unit tests of the ring interface and register file
# ==============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/r3

include $(ROOT)/tools/tools.mk

SEEDS := 1 2 3 4 5 6 7 8

SOURCES := control_tb.sv \
           $(ROOT)/rtl/ring_if.v \
           $(ROOT)/rtl/reg_file.v \
           $(ROOT)/rtl/synchronizer.v \
           $(ROOT)/rtl/reset_sync.v

.PHONY: test
test: $(addprefix $(BUILD)/control_seed,$(addsuffix .log,$(SEEDS)))
	@cat $^ | grep -c "BENCH PASS" | grep -qx $(words $(SEEDS)) || { grep -H "ERROR\|BENCH" $^; exit 1; }
	@echo "control: $(words $(SEEDS)) seeds passed"

# A run passes only on its last line, so a crash or a missing tool fails.
$(BUILD)/control_seed%.log: $(SOURCES)
	@mkdir -p $(BUILD)
	$(SIM) $(SOURCES) --top control_tb --seed $* +seed=$* --threads $(SIM_THREADS) > $@.tmp 2>&1 || true
	@tail -1 $@.tmp | grep -qx "BENCH PASS" && mv $@.tmp $@ || { tail -20 $@.tmp; exit 1; }
