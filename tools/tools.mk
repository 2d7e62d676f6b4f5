GATESYN ?= gatesyn
LAYPNR ?= laypnr
THREADS ?= 8

SYNTH_VT ?= L R SL
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64

# SLOW-CORNER LIBERTY
# Standard cells of each threshold in $(1), then the SRAM views. Synthesis and the equivalence job read the
# same list.
LIBERTY_GROUPS = SEQ:220123.lib INVBUF:220122.lib.gz SIMPLE:211120.lib.gz AO:211120.lib.gz OA:211120.lib.gz
slow_liberty = $(foreach tag,$(1),$(foreach group,$(LIBERTY_GROUPS),\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(tag)VT_SS_nldm_$(word 2,$(subst :, ,$(group)))))\
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

SYNTH = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(SYNTH_VT)" SYNTH_LIBERTY="$(strip $(call slow_liberty,$(SYNTH_VT)))" MACROS="$(MACROS)" THREADS=$(THREADS) \
        $(GATESYN) tools/synth.tcl
PNR = $(LAYPNR) -exit -no_splash -threads $(THREADS)
# Warnings that the view reading passes: STA-9716 names the model's pins without a timing arc, which are the
# 22 constant exchange-out bits bxo_data[63:42].
VIEW_READ_IGNORED = STA-9716
# The router's tree builder spends skew on timing unless this bounds it (ps).
CTS_OPTIONS = -max_skew 30
# The ECO's hold repair pads only the ends under its margin. By default laypnr also pads ends that meet
# the margin narrowly, which took 2,293 buffers on the routed block where 377 served.
ECO_HOLD_OPTIONS = -hold_missed_only

SIMULATOR ?= poppy sim
simulate = $(SIMULATOR) --top $(1) $(2)
VERILATOR ?= verilator
lint_simulate = $(SIMULATOR) --lint-only --top $(1) $(2)

# NETLIST SIMULATION
# The cells run without their specify blocks, so a netlist starts from X at zero delay. The thread cap lets
# these runs share the machine with the flow.
SIM_THREADS ?= 4
simulate_capped = $(SIMULATOR) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) $(2)
simulate_netlist = $(call simulate_capped,$(1),-nospecify $(2))

# EQUIVALENCE
EQCHECK ?= eqcheck
EQUIV_NETLIST ?= build/$(LAST_STAGE)/trsv.v
# The job reads the latest release's RTL from its source copy, and the hints follow that RTL.
EQUIV_RTL_FILES ?= $(RTL_FILES_2_0)
EQUIV_HINTS ?= build/synth_2_0/stages
EQUIV_BUDGET_S ?= 900
EQUIV_BAD_BUDGET_S ?= 600
EQUIV_LIBERTY = $(strip $(call slow_liberty,$(FLOW_VT)))

# TOOL CHECK
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(firstword $(SIMULATOR)) $(EQCHECK)

.PHONY: check-tools

check-tools:
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "check-tools: $$command is not on PATH"; exit 1; }; \
	    echo "check-tools: $$($$command --version 2>&1 | head -n 1)"; \
	done

# RELEASE 2.0
# The router's own settings for every stage of release 2.0's layout.
ROUTER_SETTINGS_2_0 ?= tools/router_2_0.tcl
