# ==============================================================================
# Makefile : build, layout and check targets for cocoon_rts
# ==============================================================================

SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

# ------------------------------------------------------------------------------
# Part
# ------------------------------------------------------------------------------
# PART selects the part that is built: cocoon_rts, the four-engine part of
# releases 1.0 and 1.1, cocoon_rts40, the five-engine part of releases 2.0
# to 2.2, cocoon_rts40-eco, the metal-only change of release 2.3 on that
# part's layout, or cocoon_rts40-100, the five-engine part's 100 MHz speed
# grade of release 3.0. Releases 1.0 to 3.0 as released have the TopMetal2
# sides of the core ring 4 um apart, and these parts 5 um. Each has its own design description, sign-off
# configuration and build folder. The derivative's layout settings follow
# the shared ones, its ECO keeps them, and the speed grade's own follow both.
PART ?= cocoon_rts

ifeq ($(PART),cocoon_rts)
DESIGN_JSON := design.json
BUILD       := build
else ifeq ($(PART),cocoon_rts40)
DESIGN_JSON := designs/cocoon_rts40.json
BUILD       := build/cocoon_rts40
else ifeq ($(PART),cocoon_rts40-eco)
DESIGN_JSON := designs/cocoon_rts40-eco.json
BUILD       := build/cocoon_rts40-eco
else ifeq ($(PART),cocoon_rts40-100)
DESIGN_JSON := designs/cocoon_rts40-100.json
BUILD       := build/cocoon_rts40-100
else
$(error PART must be cocoon_rts, cocoon_rts40, cocoon_rts40-eco or cocoon_rts40-100, not $(PART))
endif

BASE_PART      := $(patsubst %-eco,%,$(PART))
LAYOUT_FAMILY  := $(patsubst %-100,%,$(BASE_PART))
SIGNOFF_CONFIG := signoff/$(PART).toml
SIGNOFF_DIR    := build/signoff/$(PART)
PART_SETTINGS  := $(wildcard flow/settings_$(LAYOUT_FAMILY).tcl $(if $(filter-out $(LAYOUT_FAMILY),$(BASE_PART)),flow/settings_$(BASE_PART).tcl))
VIEW_NAME      := $(PART)
export PART DESIGN_JSON PART_SETTINGS VIEW_NAME

include tools/tools.mk
include flow/kit.mk

export TOP RTL_FILES TECH_LEF STD_LEF IO_LEF BOND_LEF SRAM_LEFS
export STD_LIB_SLOW IO_LIB_SLOW SRAM_LIBS_SLOW STD_LIB_FAST IO_LIB_FAST SRAM_LIBS_FAST
export SYNTH_DONT_USE KIT_SETUP_RC RTL_DEFINES
export SYNTH_SDC := $(FLOW_SDC_FILE)
export BUILD

.PHONY: all synth floorplan scan pdn global_place detail_place place picture check-floorplan check-floorplan-cases equiv early model test ci clean FORCE
.PHONY: range-rule-tests checks checks-selftest checks-layout signoff gray-report antenna-strict retrain-long check-floorplan-part-case noise-report slack-table release-1.0-layout release-1.0-hash-case release-1.1-layout release-2.0-layout release-2.1-layout release-2.2-layout release-2.3-layout release-3.0-layout power-table copy-tests
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage runs again only when the hash of its inputs changes. Each stamp is
# rewritten with the same date unless its content differs.
define stamp
	@mkdir -p $(@D)
	{ echo "$(2)"; sha256sum $(1) ; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
SYNTH_INPUTS  := $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/kit.mk

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_DONT_USE) $(STD_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha
	test -n "$(TOP)" || { echo "synth: no top in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(BUILD)/synth/stages
	start=$$(date +%s)
	$(call synth_run,$(BUILD)/synth)
	echo "synth: $$(( $$(date +%s) - start )) s"

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Every stage reads the database of the one before and saves its own under
# build/<stage>/. The scripts take their inputs from the environment.
export SYNTH_NETLIST
export FLOW_SDC := $(FLOW_SDC_FILE)

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(PART_SETTINGS) flow/kit.mk tools/tools.mk $(SDC_FILES)

floorplan_INPUTS    := $(SYNTH_NETLIST) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl
scan_INPUTS         := $(BUILD)/floorplan/floorplan.odb flow/scan.tcl $(wildcard flow/scan_replace.tcl)
pdn_INPUTS          := $(BUILD)/scan/scan.odb flow/pdn.tcl
global_place_INPUTS := $(BUILD)/pdn/pdn.odb flow/global_place.tcl flow/regions.tcl $(wildcard flow/scan_stitch.tcl)
detail_place_INPUTS := $(BUILD)/global_place/global_place.odb flow/detail_place.tcl

STAGES := floorplan scan pdn global_place detail_place

# The five-engine part places its spare cells between global and detailed
# placement (setting place_spares). Its ECO has no layout stage of its own.
ifneq ($(filter cocoon_rts40 cocoon_rts40-100,$(PART)),)
spares_INPUTS       := $(BUILD)/global_place/global_place.odb flow/spares.tcl
detail_place_INPUTS := $(BUILD)/spares/spares.odb flow/detail_place.tcl
STAGES := floorplan scan pdn global_place spares detail_place
else ifeq ($(PART),cocoon_rts40-eco)
STAGES :=
endif

define stage_rules
$(BUILD)/$(1)/inputs.sha: $$(filter $(BUILD)/%,$$($(1)_INPUTS)) FORCE
	$$(call stamp,$$($(1)_INPUTS) $(FLOW_COMMON),$(TOP))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	mkdir -p $(BUILD)/$(1)
	start=$$$$(date +%s)
	$$(call pnr_run,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)
	grep -E '^($(1)|floorplan|macros|scan|pdn):' $(BUILD)/$(1)/$(1).log || true
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt

$(1): $(BUILD)/$(1)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

place: detail_place

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
OPENROAD ?= openroad
PICTURE  := $(BUILD)/picture/placed.png

$(PICTURE): $(BUILD)/detail_place/detail_place.odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/detail_place/detail_place.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	test -s $@
	echo "picture: $@"

picture: $(PICTURE)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
FLOORPLAN_DEF ?= $(BUILD)/detail_place/detail_place.def
ENGINE_COUNT   := $(or $(patsubst COCOON_ENGINES=%,%,$(filter COCOON_ENGINES=%,$(RTL_DEFINES))),4)
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(foreach file,flow/settings.tcl $(PART_SETTINGS),--settings $(file)) \
	--engines $(ENGINE_COUNT) --lef $(TECH_LEF) --lef $(STD_LEF) --lef $(IO_LEF) --lef $(BOND_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef))

check-floorplan: detail_place
	$(FLOORPLAN_CHECK) $(FLOORPLAN_DEF)

# Each bad case floorplan_<rule>.def must fail on its rule, and a missing
# layout on reading.
check-floorplan-cases:
	mkdir -p $(BUILD)
	for case in tests/cases/floorplan_*.def $(BUILD)/no_such_layout.def; do
	  rule=$$(basename $$case .def | sed 's/^floorplan_//; s/^no_such_layout$$/read/')
	  if $(FLOORPLAN_CHECK) $$case > $(BUILD)/floorplan_case.log 2>&1; then
	    echo "FAIL floorplan case $$case: the check passed it"; exit 1
	  fi
	  grep -q "^FAIL $$rule:" $(BUILD)/floorplan_case.log || { echo "FAIL floorplan case $$case: no FAIL on $$rule"; exit 1; }
	  echo "PASS floorplan case $$case: $$(grep -m1 "^FAIL $$rule:" $(BUILD)/floorplan_case.log)"
	done

# The five-engine part's check must fail on the four-engine layout, whose
# bank count is one short and whose core is not the one held for the part.
check-floorplan-part-case:
	mkdir -p $(BUILD)
	log=$(BUILD)/floorplan_part_case.log
	if $(FLOORPLAN_CHECK) build/detail_place/detail_place.def > $$log 2>&1; then
	  echo "FAIL floorplan part case: the $(PART) check passed the four-engine layout"; exit 1
	fi
	for rule in bank_count core_hold; do
	  grep -q "^FAIL $$rule:" $$log || { echo "FAIL floorplan part case: no FAIL on $$rule, see $$log"; exit 1; }
	  echo "PASS floorplan part case: $$(grep -m1 "^FAIL $$rule:" $$log)"
	done

# The 100 MHz grade keeps release 2.2's die, core, macro places and pad order,
# so its floorplan check also compares them (rule outline) with the outline
# of the five-engine part's final DEF, which has them, that
# scripts/outline_reference.py wrote into designs/cocoon_rts40_outline.txt.
# check-outline-reference writes it again from that DEF, held to its
# signed-off hash, and must find the committed one. The
# grade's bad cases are copies of the five-engine part's placed layout, made
# in the build folder by scripts/floorplan_grade_cases.py, since no small DEF
# carries the cells of a 57.5% placement: the copy must pass, the copy at
# 57.5% must fail on utilization, and the copy with its die moved one row
# north on outline. Both targets read files only and run no layout stage.
OUTLINE_REFERENCE := designs/cocoon_rts40_outline.txt
OUTLINE_DEF       := build/cocoon_rts40/final/$(TOP).def
GRADE_CASE_DEF    ?= build/cocoon_rts40/detail_place/detail_place.def
OUTLINE_LEFS      := $(foreach lef,$(TECH_LEF) $(STD_LEF) $(IO_LEF) $(BOND_LEF) $(SRAM_LEFS),--lef $(lef))

ifeq ($(PART),cocoon_rts40-100)
FLOORPLAN_CHECK += --outline $(OUTLINE_REFERENCE)

check-outline-reference: $(OUTLINE_DEF) $(OUTLINE_REFERENCE) scripts/outline_reference.py scripts/check_floorplan.py
	sha256sum --check eco/start_cocoon_rts40.sha256
	mkdir -p $(BUILD)/outline
	python3 scripts/outline_reference.py $(OUTLINE_DEF) $(OUTLINE_LEFS) --out $(BUILD)/outline/$(notdir $(OUTLINE_REFERENCE))
	diff $(OUTLINE_REFERENCE) $(BUILD)/outline/$(notdir $(OUTLINE_REFERENCE)) \
	  || { echo "FAIL outline reference: $(OUTLINE_REFERENCE) is not the outline of $(OUTLINE_DEF)"; exit 1; }
	echo "PASS outline reference: $(OUTLINE_REFERENCE) is the outline of $(OUTLINE_DEF)"

check-floorplan-grade-cases: $(GRADE_CASE_DEF) $(OUTLINE_REFERENCE) scripts/floorplan_grade_cases.py scripts/check_floorplan.py
	cases=$(BUILD)/outline/cases
	rm -rf $$cases && mkdir -p $$cases
	$(FLOORPLAN_CHECK) $(GRADE_CASE_DEF) > $$cases/base.log 2>&1 \
	  || { grep '^FAIL' $$cases/base.log; echo "FAIL floorplan grade cases: the grade's check fails $(GRADE_CASE_DEF)"; exit 1; }
	echo "PASS floorplan grade cases: $(GRADE_CASE_DEF) passes, $$(tail -1 $$cases/base.log)"
	python3 scripts/floorplan_grade_cases.py $(GRADE_CASE_DEF) $(OUTLINE_LEFS) --out $$cases
	for rule in utilization outline; do
	  def=$$cases/floorplan_$$rule.def log=$$cases/floorplan_$$rule.log
	  if $(FLOORPLAN_CHECK) $$def > $$log 2>&1; then
	    echo "FAIL floorplan grade case $$def: the check passed it"; exit 1
	  fi
	  grep -q "^FAIL $$rule:" $$log || { echo "FAIL floorplan grade case $$def: no FAIL on $$rule, see $$log"; exit 1; }
	  echo "PASS floorplan grade case $$def: $$(grep -m1 "^FAIL $$rule:" $$log)"
	done
	rm -f $$cases/*.def
else
check-outline-reference check-floorplan-grade-cases:
	echo "$@: the outline belongs to the 100 MHz grade, run it with PART=cocoon_rts40-100"; exit 1
endif
.PHONY: check-outline-reference check-floorplan-grade-cases

# Equivalence of the last placed netlist with the RTL, spare cells included
# where the part has them
EQUIV_STAGE    := $(if $(filter cocoon_rts40-eco,$(PART)),final,$(if $(filter spares,$(STAGES)),spares,global_place))
EQUIV_NETLIST  ?= $(BUILD)/$(EQUIV_STAGE)/$(TOP).v
export CLOCK_PORTS    := core_clk rx0_clk rx1_clk rx2_clk rx3_clk ring_clk
export HOLD_LOW_PORTS := scan_en

equiv: $(EQUIV_STAGE)
	$(call equiv_run,$(EQUIV_NETLIST),$(BUILD)/equiv)

# Early sign-off on the placed DEF
early: detail_place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/detail_place/detail_place.def --out $(BUILD)/early

# ------------------------------------------------------------------------------
# Model, tests and CI
# ------------------------------------------------------------------------------
model:
	bash model/murphi/run.sh

test: check-floorplan-cases
	python3 model/test_model.py
	bash tests/run_bench.sh
	$(MAKE) check-floorplan

# The five-engine part's coefficient copies: three cases pass on the RTL, and
# each fails on a copy of the RTL without its own invalidation.
copy-tests:
	BUILD=build/cocoon_rts40/copy_tests DESIGN_JSON=designs/cocoon_rts40.json SIM_VERILATE="$(SIM_VERILATE)" bash tests/copy/run.sh

# Both profile-step rules on both RTLs: the patched model's tests, the
# patched bench of release 2.3 at its own rule and at the released one, and
# the locked bench on the patched RTL. The patched model must still give the
# committed vectors.
range-rule-tests:
	$(MAKE) eco-source PART=cocoon_rts40-eco
	python3 build/cocoon_rts40-eco/source/model/test_model.py
	SIM_THREADS=$(SIM_THREADS) bash tests/range_rule/run.sh

# Many more retrains and seeds than the bench entries, outside CI. The
# settings come from RETRAIN_SEEDS, RETRAIN_FIRST_SEED and RETRAIN_COUNT.
retrain-long:
	SIM_VERILATE="$(SIM_VERILATE)" bash tests/retrain_long.sh

# What CI runs, for both parts, release 2.3's change and the 100 MHz grade:
# the sign-off checks that need only sources (lock, design, bench, with
# coverage and mutants where the RTL is not another part's), the flow
# through placement, equivalence of the placed netlist, early sign-off and
# the floorplan check with the grade's bad cases, the change of release 2.3
# on the five-engine part's layout with the equivalence of its netlist, the
# final DEFs that the two ECOs start from, and the layouts of releases 1.0, 1.1,
# 2.0 and 2.1, whose final DEFs must keep the hashes that their sign-off runs
# passed. These groups run side by side, the layouts of releases 1.0 to 2.1
# in clones of their own. Then the grade's outline against the five-engine
# part's final DEF, both profile-step rules on both RTLs, the coefficient copy
# simulations and the own checks with their self-tests.
# Every step runs, and any failure fails the whole.
ci:
	status=0
	mkdir -p build/ci
	$(MAKE) eco-source PART=cocoon_rts40-eco
	signoff run signoff/cocoon_rts.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff \
	  > build/ci/signoff.log 2>&1 & four=$$!
	signoff run signoff/cocoon_rts40.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_cocoon_rts40 \
	  > build/ci/signoff_cocoon_rts40.log 2>&1 & five=$$!
	signoff run signoff/cocoon_rts40-eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_cocoon_rts40-eco \
	  > build/ci/signoff_cocoon_rts40-eco.log 2>&1 & change=$$!
	( layout_status=0
	  for part in cocoon_rts cocoon_rts40; do
	    $(MAKE) place equiv early check-floorplan PART=$$part || layout_status=1
	  done
	  $(MAKE) final equiv PART=cocoon_rts40-eco || layout_status=1
	  $(MAKE) eco-start release-1.0-layout release-1.0-hash-case release-1.1-layout || layout_status=1
	  exit $$layout_status ) > build/ci/layout.log 2>&1 & layouts=$$!
	$(MAKE) release-2.0-layout release-2.1-layout > build/ci/releases.log 2>&1 & releases=$$!
	signoff run signoff/cocoon_rts40-100.toml --only lock,design,bench -j 4 --out build/ci/signoff_cocoon_rts40-100 \
	  > build/ci/signoff_cocoon_rts40-100.log 2>&1 & grade=$$!
	$(MAKE) place equiv early check-floorplan check-floorplan-grade-cases PART=cocoon_rts40-100 \
	  GRADE_CASE_DEF=build/cocoon_rts40-100/detail_place/detail_place.def > build/ci/grade.log 2>&1 & grade_layout=$$!
	wait $$four || status=1
	wait $$five || status=1
	wait $$change || status=1
	wait $$layouts || status=1
	wait $$releases || status=1
	wait $$grade || status=1
	wait $$grade_layout || status=1
	cat build/ci/signoff.log build/ci/signoff_cocoon_rts40.log build/ci/signoff_cocoon_rts40-eco.log build/ci/layout.log build/ci/releases.log
	cat build/ci/signoff_cocoon_rts40-100.log build/ci/grade.log
	$(MAKE) check-outline-reference PART=cocoon_rts40-100 || status=1
	$(MAKE) range-rule-tests || status=1
	$(MAKE) copy-tests || status=1
	$(MAKE) check-floorplan-cases || status=1
	$(MAKE) check-floorplan-part-case PART=cocoon_rts40 || status=1
	$(MAKE) checks-selftest checks || status=1
	$(MAKE) checks PART=cocoon_rts40 || status=1
	$(MAKE) checks eco-checks-case PART=cocoon_rts40-eco || status=1
	$(MAKE) checks PART=cocoon_rts40-100 || status=1
	exit $$status

# ------------------------------------------------------------------------------
# Own checks and the whole sign-off
# ------------------------------------------------------------------------------
# The own checks cover the targets that sign-off does not measure. Without
# --layout they run what the sources allow and name what was not run.
# The five-engine part's checks include its spare cells.
CHECK_SPARES := $(if $(filter cocoon_rts40%,$(PART)),--spares)

checks:
	SIGNOFF_OUT=$(SIGNOFF_DIR) bash scripts/run_checks.sh $(CHECK_SPARES)

checks-selftest:
	bash scripts/run_checks.sh --selftest

# Core power by class and unit from a finished sign-off run's power check
power-table:
	python3 scripts/power_table.py $(SIGNOFF_DIR) | tee $(SIGNOFF_DIR)/power_table.rst

# Worst setup slack of each clock at flops and at output ports, and the
# largest latch borrow, from a finished sign-off run's timing reports
slack-table:
	python3 scripts/slack_table.py $(SIGNOFF_DIR) $(BUILD)/final/$(TOP).v | tee $(SIGNOFF_DIR)/slack_table.txt

# ------------------------------------------------------------------------------
# Reset release window
# ------------------------------------------------------------------------------
# Recovery and removal at the core reset synchronizer of the four-engine or
# five-engine part's signed-off layout, with rst_n released 5.0 ns to 9.0 ns
# after the CORE_CLK edge as the 100 MHz grade's board does, at the part's
# own period, or of the grade's own layout. The target reads files only, so
# it never rebuilds a stage, and the final DEF of the four-engine or
# five-engine part must hold its signed-off hash. Sign-off's parasitics
# of that DEF are made in the target's own folder when they are missing or
# belong to another layout.
RESET_WINDOW  := $(BUILD)/reset_window
RESET_RELEASE := $(if $(filter cocoon_rts,$(PART)),eco/start.sha256,$(if $(filter cocoon_rts40,$(PART)),eco/start_cocoon_rts40.sha256))

reset-window: PNR_THREADS := 4
reset-window: scripts/reset_window.tcl $(FLOW_SDC_FILE)
	test -n "$(RESET_RELEASE)$(filter cocoon_rts40-100,$(PART))" || { echo "reset-window: no signed-off layout of $(PART)"; exit 1; }
	test -s $(FINAL_DEF) || { echo "reset-window: no final DEF $(FINAL_DEF), run make final first"; exit 1; }
	$(if $(RESET_RELEASE),sha256sum --check $(RESET_RELEASE))
	mkdir -p $(RESET_WINDOW)
	signed() { python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	  $(RESET_WINDOW)/signoff/report.json $(FINAL_DEF) 2>/dev/null || true; }
	spef() { echo $(RESET_WINDOW)/signoff/parasitics/$$(python3 -c 'import sys,tomllib; print([c["name"] for c in tomllib.load(open("signoff/cocoon_rts.common.toml","rb"))["corner"] if c["role"]==sys.argv[1]][0])' $$1).spef; }
	layout=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1)
	if [ "$$(signed)" != "$$layout" ] || [ ! -s "$$(spef slow)" ] || [ ! -s "$$(spef fast)" ]; then
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -j 4 --out $(RESET_WINDOW)/signoff > $(RESET_WINDOW)/signoff.log 2>&1 \
	    || { tail -20 $(RESET_WINDOW)/signoff.log; exit 1; }
	fi
	[ "$$(signed)" = "$$layout" ] || { echo "reset-window: the parasitics in $(RESET_WINDOW)/signoff are of another layout"; exit 1; }
	export RESET_PART=$(PART) RESET_DEF=$(FINAL_DEF) RESET_SDC=$(FLOW_SDC_FILE)
	for corner in slow fast; do
	  export RESET_CORNER=$$corner RESET_SPEF=$$(spef $$corner) RESET_REPORT=$(RESET_WINDOW)/$$corner.rpt
	  rm -f $$RESET_REPORT
	  $(call pnr_run,scripts/reset_window.tcl,$(RESET_WINDOW)/$$corner.log)
	done
	{
	  echo "rst_n release at u_core.u_reset_sync_core, $(PART), $(FINAL_DEF) (sha256 $$layout, $(or $(RESET_RELEASE),the grade's own layout))"
	  grep -h '^reset_window:' $(RESET_WINDOW)/slow.log $(RESET_WINDOW)/fast.log
	} > $(RESET_WINDOW)/summary.txt
	if [ "$$(grep -c ' release taken on the next edge$$' $(RESET_WINDOW)/summary.txt)" = 2 ]; then
	  echo "reset_window: $(PART) release taken on the next edge at both corners" >> $(RESET_WINDOW)/summary.txt
	else
	  echo "reset_window: $(PART) release MISSED, not taken on the next edge at every corner" >> $(RESET_WINDOW)/summary.txt
	fi
	cat $(RESET_WINDOW)/summary.txt

.PHONY: reset-window

checks-layout: final
	SIGNOFF_OUT=$(SIGNOFF_DIR) bash scripts/run_checks.sh --layout $(CHECK_SPARES)

# Rebuilds every stage that changed, then runs sign-off in full and the own
# checks on the part's layout. For the four-engine part that is the layout
# that the ECO starts from, whose Gray bus table stays in the build folder,
# since the hand-off table is the ECO's (make eco-signoff). The five-engine part's
# checks also read the router's report of the reset nets that neighbours could
# flip, and its Gray bus table is its hand-off table.
# SIGNOFF_FLAGS adds options of the sign-off command, such as --record for a
# run whose figures are to be kept in runs/signoff.csv.
SIGNOFF_FLAGS ?=

ifeq ($(PART),cocoon_rts)
SIGNOFF_NOISE       :=
SIGNOFF_GRAY        := $(BUILD)/reports/gray_skew_report.rst
SIGNOFF_GRAY_LAYOUT := four-engine layout before the ECO
else
SIGNOFF_NOISE       := $(BUILD)/final/noise.rpt
SIGNOFF_GRAY        := doc/gray_skew_report_$(PART).rst
SIGNOFF_GRAY_LAYOUT := $(PART) layout
endif

signoff: layout $(SIGNOFF_NOISE)
	status=0
	signoff run $(SIGNOFF_CONFIG) -j 10 $(SIGNOFF_FLAGS) || status=1
	SIGNOFF_OUT=$(SIGNOFF_DIR) bash scripts/run_checks.sh --layout $(CHECK_SPARES) $(if $(SIGNOFF_NOISE),--noise $(SIGNOFF_NOISE)) || status=1
	$(MAKE) check-floorplan PART=$(BASE_PART) || status=1
	$(MAKE) gray-report GRAY_REPORT=$(SIGNOFF_GRAY) GRAY_LAYOUT="$(SIGNOFF_GRAY_LAYOUT)" || status=1
	$(if $(filter cocoon_rts40-eco,$(PART)),$(MAKE) eco-paths eco-equiv-released eco-picture || status=1)
	exit $$status

# The stricter antenna deck on the final GDS, outside make signoff because it
# takes over 20 minutes
antenna-strict: gds
	python3 scripts/antenna_strict.py run $(FINAL_GDS) $(TOP) $(BUILD)/antenna_strict

# The hand-off table of the Gray buses, from the own checks' reports of the
# routed layout at both corners
GRAY_REPORT ?= doc/gray_skew_report.rst
GRAY_LAYOUT ?= routed layout

gray-report:
	commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
	[ -z "$$(git status --porcelain --untracked-files=no 2>/dev/null | grep -v -e ' $(GRAY_REPORT)$$' -e ' runs/signoff.csv$$')" ] || commit="$$commit with uncommitted changes"
	python3 scripts/gray_report.py --slow $(BUILD)/reports/gray_skew_slow.rpt --fast $(BUILD)/reports/gray_skew_fast.rpt \
	  --source "$(GRAY_LAYOUT) of commit $$commit" --out $(GRAY_REPORT)

clean:
	rm -rf $(addprefix $(BUILD)/,synth $(STAGES) picture equiv ci)

# ==============================================================================
# Back end: clock trees, routing, GDS and hand-off views
# ==============================================================================
# Each stage reads the database of the one before, as the layout stages do.
# The transmit delay chain runs in sessions of one corner each.
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules

RESET_ROUTE_FILES   := flow/reset_routes.tcl $(PNR_ECO_HOOK)
cts_INPUTS          := $(BUILD)/detail_place/detail_place.odb flow/cts.tcl flow/reset_tree.tcl flow/cts_scenes.tcl $(PNR_HOOK)
repair_INPUTS       := $(BUILD)/tx_delay/tx_delay.odb flow/repair.tcl flow/cts_scenes.tcl
global_route_INPUTS := $(BUILD)/repair/repair.odb flow/global_route.tcl flow/cts_scenes.tcl $(RESET_ROUTE_FILES)
detail_route_INPUTS := $(BUILD)/global_route/global_route.odb flow/detail_route.tcl flow/cts_scenes.tcl $(RESET_ROUTE_FILES)
eco_INPUTS          := $(BUILD)/detail_route/detail_route.odb flow/eco.tcl flow/clock_retap.tcl flow/cts_scenes.tcl $(RESET_ROUTE_FILES)

BACK_STAGES := $(if $(filter cocoon_rts40-eco,$(PART)),,cts repair global_route detail_route eco)
$(foreach stage,$(BACK_STAGES),$(eval $(call stage_rules,$(stage))))

# ------------------------------------------------------------------------------
# Transmit delay chain
# ------------------------------------------------------------------------------
TX_DELAY_STEPS := probe:slow probe:fast build:slow check:slow check:fast

$(BUILD)/tx_delay/inputs.sha: $(BUILD)/cts/cts.odb FORCE
	$(call stamp,$(BUILD)/cts/cts.odb flow/tx_delay.tcl flow/cts_scenes.tcl $(FLOW_COMMON),$(TOP))

$(BUILD)/tx_delay/tx_delay.odb: $(BUILD)/tx_delay/inputs.sha
	mkdir -p $(@D)
	start=$$(date +%s)
	trap 'rm -f $@' ERR
	for step in $(TX_DELAY_STEPS); do
	  export TX_DELAY_STEP=$${step%:*} TX_DELAY_CORNER=$${step#*:}
	  $(call pnr_run,flow/tx_delay.tcl,$(@D)/$${step/:/_}.log)
	  grep '^tx_delay:' $(@D)/$${step/:/_}.log || true
	done
	echo "tx_delay: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt

tx_delay: $(BUILD)/tx_delay/tx_delay.odb

# ------------------------------------------------------------------------------
# Final database and extracted timing
# ------------------------------------------------------------------------------
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds

ifneq ($(PART),cocoon_rts40-eco)
$(BUILD)/final/inputs.sha: $(BUILD)/eco/eco.odb FORCE
	$(call stamp,$(BUILD)/eco/eco.odb flow/final.tcl flow/cts_scenes.tcl $(FLOW_COMMON),$(TOP))

$(FINAL_DEF): $(BUILD)/final/inputs.sha
	mkdir -p $(@D)
	start=$$(date +%s)
	trap 'rm -f $@' ERR
	$(call pnr_run,flow/final.tcl,$(@D)/final.log)
	grep '^final:' $(@D)/final.log || true
	echo "final: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
endif

final: $(FINAL_DEF)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout merges the cells' layouts into the routed DEF and adds the seal
# ring and the fill that the density rules ask for.
KLAYOUT  ?= klayout
GDS_LEFS := $(TECH_LEF) $(STD_LEF) $(IO_LEF) $(BOND_LEF) $(SRAM_LEFS)
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds \
	$(PLATFORM)/gds/bondpad_70x70.gds $(foreach m,$(SRAM_MACROS),$(call kit_view,gds/$(m).gds))

# gds_run: $(1) routed DEF, $(2) GDS
define gds_run
	start=$$(date +%s)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  $(KLAYOUT) -n sg13g2 -zz -r flow/gds.py \
	  -rd layout_def=$(1) -rd layout_gds=$(2) -rd settings=flow/settings.tcl \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd layer_map=$(PLATFORM)/sg13g2.map \
	  > $(dir $(2))gds.log 2>&1 || { tail -20 $(dir $(2))gds.log; rm -f $(2); exit 1; }
	grep '^gds:' $(dir $(2))gds.log || true
	echo "gds: $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))runtime.txt
endef

# The router's report of the reset nets on the final layout that switching
# neighbours could flip
noise-report: $(BUILD)/final/noise.rpt

$(BUILD)/final/noise.rpt: $(FINAL_DEF) $(PNR_NOISE_REPORT)
	$(call noise_report,$(BUILD)/final/$(TOP).odb,$@)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py flow/settings.tcl
	$(call gds_run,$(FINAL_DEF),$@)

gds: $(FINAL_GDS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The parasitics and the Liberty rest on sign-off's own extraction of each
# corner, so make signoff comes first. Its report must name the final DEF of
# this build, or the parasitics belong to another layout.
VIEWS          := $(BUILD)/views
VIEW_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SPEFS     := $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef)
export VIEW_PARASITICS := $(SIGNOFF_DIR)/parasitics
export STD_LIB_TYP     := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export IO_LIB_TYP      := $(PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export SRAM_LIBS_TYP   := $(foreach m,$(SRAM_MACROS),$(call kit_view,lib/$(m)_typ_1p20V_25C.lib))
export MODE_SDC_FILES  := $(SDC_FILES)

SIGNED_DEF = python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	$(SIGNOFF_DIR)/report.json $(FINAL_DEF)

$(VIEWS)/inputs.sha: $(FINAL_DEF) FORCE
	@for spef in $(VIEW_SPEFS); do
	  test -s $$spef || { echo "views: no sign-off parasitics $$spef, run make signoff first"; exit 1; }
	done
	test -s $(SIGNOFF_DIR)/report.json || { echo "views: no sign-off report in $(SIGNOFF_DIR), run make signoff first"; exit 1; }
	signed=$$($(SIGNED_DEF))
	if [ "$$signed" != "$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1)" ]; then
	  echo "views: the sign-off run in $(SIGNOFF_DIR) is of another layout than $(FINAL_DEF), run make signoff again"
	  exit 1
	fi
	$(call stamp,$(FINAL_DEF) $(VIEW_SPEFS) flow/views.tcl scripts/spare_map.py $(SDC_FILES),$(TOP) $(VIEW_CORNERS))

$(VIEWS)/$(VIEW_NAME).lef: $(VIEWS)/inputs.sha
	find $(@D) -maxdepth 1 -type f ! -name inputs.sha -delete
	trap 'rm -f $@' ERR
	for view in abstract:all sdc:func sdc:scan $(addprefix lib:,$(VIEW_CORNERS)); do
	  export VIEW=$${view%:*} VIEW_OF=$${view#*:}
	  $(call pnr_run,flow/views.tcl,$(@D)/$${view/:/_}.log)
	done
	grep -h '^views:' $(@D)/*.log || true
	test -s $(FINAL_GDS) || { echo "views: no GDS $(FINAL_GDS), run make signoff first"; exit 1; }
	cp $(FINAL_GDS) $(@D)/$(VIEW_NAME).gds
	cp $(FINAL_DEF) $(@D)/$(VIEW_NAME).def
	$(if $(CHECK_SPARES),python3 scripts/spare_map.py $(FINAL_DEF) $(if $(SPARES_USED),--used $(SPARES_USED)) --out $(@D)/$(VIEW_NAME)_spares.csv \
	  --source "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" > $(@D)/spare_map.log)
	verdict=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_DIR)/report.json)
	(
	  echo "Hand-off views of $(VIEW_NAME) (top $(TOP)), made at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
	  echo "Layout: $(FINAL_DEF), sha256 $$(sha256sum $(FINAL_DEF) | cut -d' ' -f1)"
	  echo "Parasitics: $(VIEW_PARASITICS), sign-off verdict $$verdict"
	  echo
	  cd $(@D) && sha256sum $(VIEW_NAME).gds $(VIEW_NAME).def $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_power.v \
	    $(VIEW_NAME)_func.sdc $(VIEW_NAME)_scan.sdc $(if $(CHECK_SPARES),$(VIEW_NAME)_spares.csv) \
	    $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef $(VIEW_NAME)_$(corner).lib)
	) > $(@D)/MANIFEST.new
	mv $(@D)/MANIFEST.new $(@D)/MANIFEST
	echo "views: $(@D)/MANIFEST"

views: $(VIEWS)/$(VIEW_NAME).lef

# ------------------------------------------------------------------------------
# Routed picture
# ------------------------------------------------------------------------------
ROUTED_PICTURE := $(BUILD)/picture/routed.png

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(@D)/routed.log 2>&1 || { tail -20 $(@D)/routed.log; exit 1; }
	test -s $@
	echo "picture: $@"

routed-picture: $(ROUTED_PICTURE)

# The spare-cell clusters marked over the final placement
SPARE_PICTURE := $(BUILD)/picture/spares.png

$(SPARE_PICTURE): $(FINAL_DEF) flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1600 PICTURE_MARK='spare_*' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(@D)/spares.log 2>&1 || { tail -20 $(@D)/spares.log; exit 1; }
	test -s $@
	echo "picture: $@"

spare-picture: $(SPARE_PICTURE)
	$(MAGICK) $< -resize 800x runs/spares_$(PART).png

# The small picture at the top of the README, committed with the run records.
MAGICK ?= magick

# Each part's own routed layout, small. The README shows the five-engine
# part's, and release 1.1's picture comes from the ECO (make eco-pictures).
README_PICTURE := runs/layout_$(PART).png

$(README_PICTURE): $(ROUTED_PICTURE)
	$(MAGICK) $< -resize 640x $@
	test -s $@

readme-picture: $(README_PICTURE)

route: final
layout: gds routed-picture

.PHONY: $(BACK_STAGES) tx_delay final gds views routed-picture spare-picture readme-picture route layout clean-back
clean-back:
	rm -rf $(addprefix $(BUILD)/,$(BACK_STAGES) tx_delay final views picture/routed.png)

# ------------------------------------------------------------------------------
# Trial of the planned metal-only change
# ------------------------------------------------------------------------------
# The five-engine part's range-write rule wired into one spare cluster of a
# copy of the routed database, routed and timed at each corner in a session
# of its own. Sign-off's equivalence and RTL checks then prove its netlist
# equal to a copy of the RTL with the rule (eco/spare_trial_rtl.patch) and
# its synthesis, and its equivalence check must fail it against the released
# synthesis. The released layout and RTL do not change.
TRIAL_DIR := $(BUILD)/spare_trial

spare-trial: $(FINAL_DEF) eco/spare_trial.tcl eco/spare_trial_rtl.patch eco/spare_trial_config.py
	rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	export TRIAL_DIR=$(TRIAL_DIR) TRIAL_START_DB=$(BUILD)/final/$(TOP).odb
	for step in map slow fast; do
	  export TRIAL_STEP=$$step
	  $(call pnr_run,eco/spare_trial.tcl,$(TRIAL_DIR)/$$step.log)
	  grep -E '^(trial|PASS|FAIL)' $(TRIAL_DIR)/$$step.log || true
	done
	grep -v -E '^\s*bondpad_\w+\s' $(TRIAL_DIR)/trial.v > $(TRIAL_DIR)/traced.v
	python3 scripts/check_scan.py $(TRIAL_DIR)/traced.v --lef $(STD_LEF) --lef $(IO_LEF) | tail -3
	mkdir -p $(TRIAL_DIR)/source $(TRIAL_DIR)/synth && cp -r rtl $(TRIAL_DIR)/source/
	patch -s -p1 -d $(TRIAL_DIR)/source < eco/spare_trial_rtl.patch
	export RTL_FILES="$(patsubst rtl/%,$(TRIAL_DIR)/source/rtl/%,$(RTL_FILES))"
	$(call synth_run,$(TRIAL_DIR)/synth)
	python3 eco/spare_trial_config.py $(TRIAL_DIR)
	signoff run $(TRIAL_DIR)/trial.toml --only equiv,rtl -j 4 --out $(TRIAL_DIR)/signoff > $(TRIAL_DIR)/signoff.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/signoff.log; exit 1; }
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' $(TRIAL_DIR)/signoff.log
	if signoff run $(TRIAL_DIR)/released.toml --only equiv -j 4 --out $(TRIAL_DIR)/signoff_released \
	  > $(TRIAL_DIR)/signoff_released.log 2>&1; then
	  echo "FAIL trial: the changed netlist passed against the released synthesis"; exit 1
	fi
	grep -E '^(FAIL|ERROR) +equiv' $(TRIAL_DIR)/signoff_released.log
	echo "PASS trial: the changed netlist equals the RTL with the range-write rule, and not the released one"

.PHONY: spare-trial

# ------------------------------------------------------------------------------
# Speed trial of the 100 MHz grade
# ------------------------------------------------------------------------------
# Sign-off times release 2.2's routed layout, held to R30's hash, against the
# grade's limits. The failing endpoints are then sorted into classes at each
# corner, and a setup repair at 10 ns is estimated on the layout in memory.
# The trial is expected to fail, so sign-off's verdict stops nothing. Release
# 2.2's layout is the one that make release-2.2-layout builds in its clone.
ifeq ($(PART),cocoon_rts40-100)
SPEED_TRIAL_LAYOUT := build/release-2.2/build/cocoon_rts40
SPEED_TRIAL_DIR    := $(BUILD)/trial

speed-trial: scripts/speed_trial.tcl
	test -s $(SPEED_TRIAL_LAYOUT)/final/$(TOP).odb || $(MAKE) release-2.2-layout
	(cd build/release-2.2 && sha256sum --check $(CURDIR)/eco/release-2.2.sha256)
	mkdir -p $(BUILD)
	signoff run $(SIGNOFF_CONFIG) -D layout=$(SPEED_TRIAL_LAYOUT) -j 8 --out $(SPEED_TRIAL_DIR) \
	  --only slack,clocks,sdc,constrained,exceptions,parasitics,corners,electrical > $(BUILD)/speed_trial.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' $(BUILD)/speed_trial.log || true
	export TRIAL_DIR=$(SPEED_TRIAL_DIR) TRIAL_DB=$(SPEED_TRIAL_LAYOUT)/final/$(TOP).odb
	for corner in slow fast; do
	  TRIAL_CORNER=$$corner TRIAL_REPORT=$(SPEED_TRIAL_DIR)/classes_$$corner.txt \
	    $(call pnr_run,scripts/speed_trial.tcl,$(SPEED_TRIAL_DIR)/classes_$$corner.log)
	  grep '^speed_trial' $(SPEED_TRIAL_DIR)/classes_$$corner.log
	done
	for parasitics in placement extracted; do
	  TRIAL_STEP=repair TRIAL_CORNER=slow TRIAL_PARASITICS=$$parasitics TRIAL_REPORT=$(SPEED_TRIAL_DIR)/repair_$$parasitics.txt \
	    $(call pnr_run,scripts/speed_trial.tcl,$(SPEED_TRIAL_DIR)/repair_$$parasitics.log)
	  grep '^speed_trial' $(SPEED_TRIAL_DIR)/repair_$$parasitics.log
	done
else
speed-trial:
	echo "speed-trial times release 2.2 at the 100 MHz grade: make speed-trial PART=cocoon_rts40-100"; exit 1
endif

.PHONY: speed-trial

# ==============================================================================
# Metal-only ECO of the four-engine part
# ==============================================================================
# The ECO of release 1.1 starts from the routed and filled database that the
# stages above build, release 1.0's with the TopMetal2 sides of the core ring
# 5 um apart, and keeps its own database, GDS, reports and hand-off views in
# build/eco_metal. Only wires and vias change.
ECO_DIR      := $(BUILD)/eco_metal
ECO_DEF      := $(ECO_DIR)/final/$(TOP).def
ECO_GDS      := $(ECO_DIR)/final/$(TOP).gds
ECO_SIGNOFF  := $(BUILD)/signoff/$(TOP)-eco
RELEASE_ODB  := $(BUILD)/final/$(TOP).odb
export ECO_DIR

# noise_report: $(1) database, $(2) report of the reset nets that switching
# neighbours could flip, in the router's judgement
define noise_report
	mkdir -p $(dir $(2))
	export NOISE_DB=$(1) NOISE_REPORT=$(2)
	$(call pnr_run,$(PNR_NOISE_REPORT),$(basename $(2)).log)
	grep '^noise_report:' $(basename $(2)).log
endef

$(ECO_DIR)/start/inputs.sha: $(FINAL_DEF) FORCE
	$(call stamp,$(RELEASE_ODB) $(PNR_NOISE_REPORT) eco/layout.tcl $(FLOW_COMMON),$(TOP))

$(ECO_DIR)/start/noise.rpt: $(ECO_DIR)/start/inputs.sha
	$(call noise_report,$(RELEASE_ODB),$@)

$(ECO_DIR)/inputs.sha: $(ECO_DIR)/start/noise.rpt FORCE
	$(call stamp,$(RELEASE_ODB) $(ECO_DIR)/start/noise.rpt eco/reset_reroute.tcl eco/layout.tcl $(PNR_ECO_HOOK) $(FLOW_COMMON),$(TOP))

$(ECO_DEF): $(ECO_DIR)/inputs.sha
	mkdir -p $(@D)
	start=$$(date +%s)
	trap 'rm -f $@' ERR
	export ECO_START_DB=$(RELEASE_ODB) ECO_START_REPORT=$(ECO_DIR)/start/noise.rpt
	$(call pnr_run,eco/reset_reroute.tcl,$(ECO_DIR)/eco.log)
	grep '^eco' $(ECO_DIR)/eco.log || true
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt

$(ECO_DIR)/noise.rpt: $(ECO_DEF) $(PNR_NOISE_REPORT) eco/layout.tcl
	$(call noise_report,$(ECO_DIR)/final/$(TOP).odb,$@)

$(ECO_GDS): $(ECO_DEF) flow/gds.py flow/settings.tcl
	$(call gds_run,$(ECO_DEF),$@)

# The layout that the ECO starts from must be the one whose sign-off passed,
# so its final DEF is held to the recorded hash.
eco-start: $(FINAL_DEF)
	sha256sum --check eco/start.sha256

eco-layout: eco-start $(ECO_GDS) $(ECO_DIR)/noise.rpt
	python3 scripts/check_reset_noise.py $(ECO_DIR)/start/noise.rpt || true
	python3 scripts/check_reset_noise.py $(ECO_DIR)/noise.rpt || true

# The whole sign-off of the ECO: its configuration with the locked limits and
# the frozen release database, the own checks on its layout, the router's
# crosstalk report and the hand-off table of the Gray buses.
eco-signoff: eco-layout
	status=0
	signoff run signoff/$(TOP)-eco.toml -j 10 $(SIGNOFF_FLAGS) || status=1
	BUILD=$(ECO_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF) bash scripts/run_checks.sh --layout --noise $(ECO_DIR)/noise.rpt || status=1
	$(MAKE) gray-report BUILD=$(ECO_DIR) GRAY_LAYOUT="metal-only ECO layout" || status=1
	exit $$status

# Hand-off views of the ECO layout, from its sign-off parasitics
eco-views:
	$(MAKE) -o $(ECO_DEF) views BUILD=$(ECO_DIR) SIGNOFF_DIR=$(ECO_SIGNOFF)

# Pictures: the whole ECO layout for the README, and the rerouted nets before
# and after the ECO over the south macro row around bank 3
ECO_PICTURE      := $(ECO_DIR)/picture/routed.png
ECO_PICTURE_AREA := 600 350 1320 990

$(ECO_PICTURE): $(ECO_DEF) flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(ECO_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(@D)/routed.log 2>&1 || { tail -20 $(@D)/routed.log; exit 1; }
	test -s $@

$(ECO_DIR)/picture/branches.png: $(ECO_DEF) $(ECO_DIR)/start/noise.rpt eco/picture.tcl
	mkdir -p $(@D)
	export PICTURE_NETS="$$(awk '$$1 == "net" && $$9 > 0 {print $$2}' $(ECO_DIR)/start/noise.rpt)"
	export PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen
	for layout in before:$(FINAL_DEF) after:$(ECO_DEF); do
	  PICTURE_DEF=$${layout#*:} PICTURE_PNG=$(abspath $(@D))/branches_$${layout%%:*}.png \
	    $(OPENROAD) -no_splash -exit eco/picture.tcl > $(@D)/branches.log 2>&1 || { tail -20 $(@D)/branches.log; exit 1; }
	done
	$(MAGICK) $(@D)/branches_before.png $(@D)/branches_after.png +append $@

eco-pictures: $(ECO_PICTURE) $(ECO_DIR)/picture/branches.png
	$(MAGICK) $(ECO_PICTURE) -resize 640x runs/layout.png
	$(MAGICK) $(ECO_DIR)/picture/branches.png -resize 800x runs/r14_branches.png

# The stricter antenna deck on the ECO's GDS, since rerouted nets can break
# the antenna rules again
eco-antenna-strict: $(ECO_GDS)
	python3 scripts/antenna_strict.py run $(ECO_GDS) $(TOP) $(ECO_DIR)/antenna_strict

.PHONY: eco-start eco-layout eco-signoff eco-views eco-pictures eco-antenna-strict clean-eco
clean-eco:
	rm -rf $(ECO_DIR)

# ------------------------------------------------------------------------------
# Released layouts of the four-engine part
# ------------------------------------------------------------------------------
# Releases 1.0 and 1.1 have the TopMetal2 sides of the core ring 4 um apart,
# which later commits widen to 5 um, so both are built in a fresh clone of
# release 1.1's commit 65a4fce. That commit builds release 1.0's layout and
# runs its ECO on it. Release 1.0's synthesized netlist and final DEF and
# release 1.1's final DEF are held to the hashes that their sign-off passed.
RELEASE_1_CLONE := build/release-1.x

release-1.0-layout:
	rm -rf $(RELEASE_1_CLONE)
	git clone --quiet --no-checkout $(CURDIR) $(RELEASE_1_CLONE)
	git -C $(RELEASE_1_CLONE) checkout --quiet 65a4fce
	$(MAKE) -C $(RELEASE_1_CLONE) final > $(RELEASE_1_CLONE).log 2>&1 || { tail -20 $(RELEASE_1_CLONE).log; exit 1; }
	(cd $(RELEASE_1_CLONE) && sha256sum --check $(CURDIR)/eco/release-1.0-netlist.sha256 $(CURDIR)/eco/release-1.0.sha256)

release-1.1-layout: release-1.0-layout
	$(MAKE) -C $(RELEASE_1_CLONE) build/eco_metal/final/$(TOP).def >> $(RELEASE_1_CLONE).log 2>&1 || { tail -20 $(RELEASE_1_CLONE).log; exit 1; }
	(cd $(RELEASE_1_CLONE) && sha256sum --check $(CURDIR)/eco/release-1.1.sha256)
	rm -rf $(RELEASE_1_CLONE)/build/{cts,detail_route,eco,global_route,repair}

# Releases 2.0 to 2.3 and 3.0, each built from its own commit in a fresh
# clone against the hash of its record run's final DEF (R20, R26, R30, R34,
# R40). Later revisions of the five-engine part change its sources and flow,
# and its core ring now has the TopMetal2 sides 5 um apart where these
# releases have 4 um, so they cannot be rebuilt from this checkout.
# release_layout: $(1) release, $(2) commit, $(3) part
define release_layout
release-$(1)-layout:
	rm -rf build/release-$(1)
	git clone --quiet --no-checkout $$(CURDIR) build/release-$(1)
	git -C build/release-$(1) checkout --quiet $(2)
	$$(MAKE) -C build/release-$(1) final PART=$(3) > build/release-$(1).log 2>&1 || { tail -20 build/release-$(1).log; exit 1; }
	(cd build/release-$(1) && sha256sum --check $$(CURDIR)/eco/release-$(1).sha256)
	rm -rf build/release-$(1)/build/{cocoon_rts40,$(3)}/{cts,detail_route,eco,global_route,repair}
endef
$(eval $(call release_layout,2.0,58a9997,cocoon_rts40))
$(eval $(call release_layout,2.1,60d2f5b,cocoon_rts40))
$(eval $(call release_layout,2.2,f17302b,cocoon_rts40))
$(eval $(call release_layout,2.3,d16e4b7,cocoon_rts40-eco))
$(eval $(call release_layout,3.0,cb6d233,cocoon_rts40-100))

# The hash step must fail on a changed DEF: a copy of release 1.0's with one
# line added
release-1.0-hash-case: release-1.0-layout
	case=build/hash_case
	rm -rf $$case && mkdir -p $$case/build/final
	{ echo "# changed"; cat $(RELEASE_1_CLONE)/build/final/$(TOP).def; } > $$case/build/final/$(TOP).def
	if (cd $$case && sha256sum --check --quiet $(CURDIR)/eco/release-1.0.sha256) > $$case/check.log 2>&1; then
	  echo "FAIL release 1.0 hash case: a changed DEF passed"; exit 1
	fi
	echo "PASS release 1.0 hash case: $$(grep -m1 FAILED $$case/check.log)"
	rm -rf $$case/build

# ==============================================================================
# Metal-only ECO of the five-engine part, release 2.3
# ==============================================================================
# PART=cocoon_rts40-eco. The range-write rule of the profile sequencer is made
# in metal alone on the spare cells of the five-engine part's routed
# database, release 2.2's with the TopMetal2 sides of the core ring 5 um
# apart. Its RTL, bench, model
# and four-state bench are a copy of the released sources with
# eco/range_write.patch applied, and its design description names that copy.
ifeq ($(PART),cocoon_rts40-eco)
ECO_SOURCE       := $(BUILD)/source
ECO_PATCH        := eco/range_write.patch
BASE_BUILD       := build/$(BASE_PART)
BASE_ODB         := $(BASE_BUILD)/final/$(TOP).odb
RELEASED_SOURCES := $(wildcard rtl/*.v tb/* model/*.py tests/xcheck/*)
export SPARES_USED  := $(BUILD)/eco/used_spares.txt
export XCHECK_BENCH := $(ECO_SOURCE)/tests/xcheck/xcheck_tb.sv

$(ECO_SOURCE)/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(RELEASED_SOURCES),$(TOP))

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.sha
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests
	mkdir -p $(ECO_SOURCE)/model $(ECO_SOURCE)/tests
	cp -r rtl tb $(ECO_SOURCE)/
	cp model/*.py $(ECO_SOURCE)/model/
	cp -r tests/xcheck $(ECO_SOURCE)/tests/
	ln -s $(CURDIR)/tests/cases $(ECO_SOURCE)/tests/cases
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

$(filter $(ECO_SOURCE)/%,$(RTL_FILES)) $(XCHECK_BENCH): $(ECO_SOURCE)/patched ;
$(BUILD)/synth/inputs.sha: $(ECO_SOURCE)/patched
equiv: $(ECO_SOURCE)/patched $(SYNTH_NETLIST)

# Sign-off reads the patched copy and its synthesis, which the layout of the
# change does not need.
signoff: $(ECO_SOURCE)/patched $(SYNTH_NETLIST)

eco-source: $(ECO_SOURCE)/patched

# The five-engine part's layout must be the one that its sign-off passed
# before the first edit, so its final DEF is held to the recorded hash.
eco-base:
	$(MAKE) final PART=$(BASE_PART)
	sha256sum --check eco/start_cocoon_rts40.sha256

$(BUILD)/eco/inputs.sha: eco-base FORCE
	$(call stamp,$(BASE_ODB) eco/range_write.tcl eco/layout.tcl $(PNR_ECO_HOOK) $(FLOW_COMMON),$(TOP))

# The change, then the timing of its paths at each corner in a session of its
# own, on the flow's extraction
$(FINAL_DEF): $(BUILD)/eco/inputs.sha
	mkdir -p $(BUILD)/eco $(@D)
	start=$$(date +%s)
	trap 'rm -f $@' ERR
	export ECO_DIR=$(BUILD)/eco ECO_START_DB=$(BASE_ODB)
	ECO_STEP=map $(call pnr_run,eco/range_write.tcl,$(BUILD)/eco/map.log)
	grep '^eco' $(BUILD)/eco/map.log || true
	export ECO_TIMED_DB=$(BUILD)/final/$(TOP).odb ECO_SPEF=$(BUILD)/final/$(TOP).spef
	for corner in slow fast; do
	  ECO_STEP=$$corner $(call pnr_run,eco/range_write.tcl,$(BUILD)/eco/$$corner.log)
	  grep -E '^(eco: \S+ worst|PASS|FAIL)' $(BUILD)/eco/$$corner.log
	done
	grep -v -E '^\s*bondpad_\w+\s' $(@D)/$(TOP).v > $(@D)/$(TOP)_logic.v
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt

final: $(FINAL_DEF)

# The bond pads carry no logic and have no model, so equivalence reads the
# final netlist without them.
EQUIV_NETLIST := $(BUILD)/final/$(TOP)_logic.v

# The paths through the change at each corner on sign-off's parasitics, for
# the record of a finished sign-off run
eco-paths:
	export ECO_DIR=$(BUILD)/eco ECO_TIMED_DB=$(BUILD)/final/$(TOP).odb
	for corner in slow fast; do
	  export ECO_SPEF=$(SIGNOFF_DIR)/parasitics/$$(python3 -c 'import sys,tomllib; print([c["name"] for c in tomllib.load(open("signoff/cocoon_rts.common.toml","rb"))["corner"] if c["role"]==sys.argv[1]][0])' $$corner).spef
	  test -s $$ECO_SPEF || { echo "eco-paths: no sign-off parasitics $$ECO_SPEF"; exit 1; }
	  ECO_STEP=$$corner $(call pnr_run,eco/range_write.tcl,$(BUILD)/eco/signoff_$$corner.log)
	  cp $(BUILD)/eco/timing_$$corner.rpt $(SIGNOFF_DIR)/eco_paths_$$corner.rpt
	  grep -E '^(eco: |PASS|FAIL)' $(BUILD)/eco/signoff_$$corner.log
	done

# The final netlist must fail equivalence with release 2.2's synthesis, on
# the profile sequencer's registers.
eco-equiv-released: $(FINAL_DEF)
	log=$(BUILD)/equiv_released.log
	if signoff run $(SIGNOFF_CONFIG) -D synth=$(BASE_BUILD)/synth/$(TOP).v --only equiv -j 4 \
	  --out $(BUILD)/equiv_released > $$log 2>&1; then
	  echo "FAIL eco-equiv-released: the changed netlist passed against release 2.2's synthesis"; exit 1
	fi
	grep -a -q -E '^FAIL +equiv' $$log && ! grep -a -q '^SIGNOFF ERROR' $$log \
	  || { tail -20 $$log; echo "FAIL eco-equiv-released: no failing equiv check in $$log"; exit 1; }
	grep -a -E '^FAIL +equiv|fail registers' $$log
	echo "PASS eco-equiv-released: the changed netlist differs from release 2.2's synthesis"

# The changed nets over the macros around the used cluster, and the whole
# layout with them
ECO40_PICTURE_AREA := 750 400 1400 1000

$(BUILD)/picture/change.png: $(FINAL_DEF) eco/picture.tcl
	mkdir -p $(@D)
	export PICTURE_NETS="$$(awk '$$1 == "eco:" && $$3 !~ /^spare_/ {print $$3}' $(BUILD)/eco/wires.txt)"
	export PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF)
	PICTURE_AREA="$(ECO40_PICTURE_AREA)" PICTURE_PNG=$(abspath $(@D))/change_area.png \
	  $(OPENROAD) -no_splash -exit eco/picture.tcl > $(@D)/change.log 2>&1 || { tail -20 $(@D)/change.log; exit 1; }
	test -s $(@D)/change_area.png
	cp $(@D)/change_area.png $@

eco-picture: $(BUILD)/picture/change.png
	$(MAGICK) $< -resize 800x runs/change_$(PART).png

# The four-state check of the flag must fail on a flag that no reset clears.
eco-checks-case: $(ECO_SOURCE)/patched
	mkdir -p $(BUILD)/checks
	log=$(BUILD)/checks/xcheck_flag_case.log
	if scripts/reset_x_check.sh --bench $(XCHECK_BENCH) --out $(BUILD)/checks/xcheck_flag_case \
	  --swap $(ECO_SOURCE)/rtl/profile_seq.v=tests/cases/checks_xcheck_flag_unreset.v > $$log 2>&1; then
	  echo "FAIL eco-checks-case: the four-state check passed a flag that no reset clears"; exit 1
	fi
	line=$$(grep -m1 '^FAIL reset_x_check: .*range_written unknown' $$log) || { tail -5 $$log; exit 1; }
	echo "PASS eco-checks-case: failed as it must: $$line"

.PHONY: eco-source eco-base eco-paths eco-equiv-released eco-picture eco-checks-case
endif
