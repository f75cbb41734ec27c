# ==============================================================================
# Makefile : link unit testbench runs
# ==============================================================================

SHELL := /bin/bash

ROOT  := $(abspath ../../..)
HERE  := $(abspath .)
include $(ROOT)/tools/tools.mk

BUILD   := $(ROOT)/build/r2
BENCH   := $(BUILD)/bench/link_tb
RTL     := link lane_rx ebuf_read deskew retrain_control synchronizer reset_sync
CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SOURCES := $(HERE)/link_tb.sv $(foreach name,$(RTL),$(ROOT)/rtl/$(name).v) \
           $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v

# a few runs again in four states, for unknown values after reset
FOUR_STATE_RUNS := latency loss search retrain

.PHONY: test four-state clean

test: $(BENCH)
	@failed=0; \
	while read -r arguments; do \
	  if $(BENCH) $$arguments > $(BUILD)/run.log 2>&1; then \
	    echo "pass  $$arguments"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL  $$arguments"; \
	    grep -m 5 ERROR $(BUILD)/run.log; \
	  fi; \
	done < runs.txt; \
	test $$failed -eq 0

$(BENCH): $(SOURCES)
	@mkdir -p $(BUILD)/bench
	cd $(BUILD)/bench && $(SIM_VERILATE) --binary --timing -Wno-fatal -j $(SIM_THREADS) \
	  --top-module link_tb -Mdir obj -o $(BENCH) $(SOURCES) > build.log 2>&1 || { tail -20 build.log; exit 1; }

four-state:
	@mkdir -p $(BUILD)/four_state
	@for scenario in $(FOUR_STATE_RUNS); do \
	  cd $(BUILD)/four_state && $(SIM_RUN) link_tb 1 1 $(SOURCES) \
	    +scenario=$$scenario +seed=7 > $$scenario.log 2>&1 || { grep -m 5 -E "ERROR|rror" $$scenario.log; exit 1; }; \
	  grep scenario $$scenario.log; \
	done

clean:
	rm -rf $(BUILD)/bench $(BUILD)/four_state
