# ==============================================================================
# Makefile : unit tests of the echo datapath
# ==============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/r1
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

include $(ROOT)/tools/tools.mk

SEEDS   := 1 2 3 4 5 6
ENGINES := 4 5 6

SOURCES := $(ROOT)/tests/unit/echo/echo_path_tb.sv \
           $(ROOT)/tests/unit/echo/clock_gate_cell.v \
           $(addprefix $(ROOT)/rtl/,echo_path.v echo_control.v capture_line.v capture_memory.v \
             profile_seq.v conv_engine.v tap_segment.v coef_bank.v coef_memory.v echo_sum.v \
             doppler.v sine_table.v tx_lane.v synchronizer.v clock_gate.v) \
           $(SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

RUNS := $(foreach engines,$(ENGINES),$(foreach seed,$(SEEDS),$(BUILD)/echo_e$(engines)_s$(seed).log))

.PHONY: test long verilator
test: $(RUNS)
	@cat $^ | grep -c "BENCH PASS" | grep -qx $(words $(RUNS)) || { grep -H "ERROR\|BENCH" $^; exit 1; }
	@grep -h "FIGURE" $(firstword $^)
	@echo "echo: $(words $(RUNS)) runs passed"

# A run passes only on its last line, so a crash or a missing tool fails.
$(BUILD)/echo_e%.log: $(SOURCES)
	@mkdir -p $(BUILD)
	SIM_PARAMS=NUM_ENGINES=$(word 1,$(subst _s, ,$*)) $(SIM_RUN) echo_path_tb $(word 2,$(subst _s, ,$*)) $(SIM_THREADS) \
	  +define+FUNCTIONAL $(SOURCES) +seed=$(word 2,$(subst _s, ,$*)) > $@.tmp 2>&1 || true
	@tail -1 $@.tmp | grep -qx "BENCH PASS" && mv $@.tmp $@ || { tail -20 $@.tmp; exit 1; }

# More than 4,096 samples without a reset, so the delay line wraps.
long: $(SOURCES)
	@mkdir -p $(BUILD)
	$(SIM_RUN) echo_path_tb 7 $(SIM_THREADS) +define+FUNCTIONAL $(SOURCES) +seed=7 +samples=5000 \
	  > $(BUILD)/echo_long.log 2>&1 || true
	@tail -1 $(BUILD)/echo_long.log | grep -qx "BENCH PASS" || { tail -20 $(BUILD)/echo_long.log; exit 1; }
	@echo "echo: long run passed"

# The same bench in Verilator, which also compiles the delay line's assertion.
verilator: $(SOURCES)
	@mkdir -p $(BUILD)/verilator
	verilator --binary --timing --assert -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module echo_path_tb -Mdir $(BUILD)/verilator $(SOURCES) > $(BUILD)/verilator_build.log 2>&1 \
	  || { tail -20 $(BUILD)/verilator_build.log; exit 1; }
	$(BUILD)/verilator/Vecho_path_tb +seed=1 > $(BUILD)/verilator_run.log 2>&1 || true
	@grep -v "^- " $(BUILD)/verilator_run.log | tail -1 | grep -qx "BENCH PASS" || { tail -20 $(BUILD)/verilator_run.log; exit 1; }
	@echo "echo: Verilator run passed"
