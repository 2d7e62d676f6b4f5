GATESYN ?= gatesyn
LAYPNR ?= laypnr
THREADS ?= 8

SYNTH_VT ?= L R SL
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64

SYNTH = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(SYNTH_VT)" MACROS="$(MACROS)" THREADS=$(THREADS) \
        $(GATESYN) tools/synth.tcl
PNR = $(LAYPNR) -exit -no_splash -threads $(THREADS)
# The router's tree builder spends skew on timing unless this bounds it (ps).
CTS_OPTIONS = -max_skew 30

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
