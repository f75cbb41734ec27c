# ==============================================================================
# kit.mk : kit views and design facts for every stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------
# The views are the ones that sign-off reads: the open flow's platform first,
# then the PDK for macros that the platform lacks. A DEF written with other
# technology LEF loses its via rules on the way into sign-off.
PDK_ROOT       ?= /opt/pdk
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM       := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT            := $(PDK_ROOT)/ihp-sg13g2/libs.ref

TECH_LEF       := $(PLATFORM)/lef/sg13g2_tech.lef
STD_LEF        := $(PLATFORM)/lef/sg13g2_stdcell.lef
IO_LEF         := $(PLATFORM)/lef/sg13g2_io.lef
BOND_LEF       := $(PLATFORM)/lef/bondpad_70x70.lef

SRAM_MACROS    := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
kit_view        = $(firstword $(wildcard $(PLATFORM)/$(1)) $(KIT)/sg13g2_sram/$(1))
SRAM_LEFS      := $(foreach m,$(SRAM_MACROS),$(call kit_view,lef/$(m).lef))

STD_LIB_SLOW   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB_SLOW    := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_LIBS_SLOW := $(foreach m,$(SRAM_MACROS),$(call kit_view,lib/$(m)_slow_1p08V_125C.lib))

STD_LIB_FAST   := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
IO_LIB_FAST    := $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
SRAM_LIBS_FAST := $(foreach m,$(SRAM_MACROS),$(call kit_view,lib/$(m)_fast_1p32V_m55C.lib))

KIT_SETUP_RC   := $(PLATFORM)/setRC.tcl

# Pads are instantiated in the RTL and must never be picked as buffers.
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ------------------------------------------------------------------------------
# Design facts
# ------------------------------------------------------------------------------
DESIGN_JSON    ?= design.json
JSON_FIELD      = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); v=eval("d"+sys.argv[2]); print(" ".join(v) if isinstance(v,list) else v)' $(DESIGN_JSON) '$(1)' 2>/dev/null)

TOP            := $(call JSON_FIELD,["top"])
RTL_FILES      := $(call JSON_FIELD,["files"])
SDC_FILES      := $(call JSON_FIELD,["flow"]["sdc"])

# Defines of the RTL as NAME=VALUE, such as the engine count of a part
RTL_DEFINES    := $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])).get("defines") or {}; print(" ".join("%s=%s" % item for item in d.items()))' $(DESIGN_JSON))

# Synthesis and layout time the functional mode, whose constraints come first.
FLOW_SDC_FILE  := $(firstword $(filter %func.sdc,$(SDC_FILES)) $(SDC_FILES))
