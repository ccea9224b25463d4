# Tool commands

# Synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS := 4
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT) -threads $(SYNTH_THREADS) -platform $(PLATFORM_DIR) -sdc_dir $(SIGNOFF_DIR)

# Place and route
PNR           := laypnr -no_init -no_splash -exit
PNR_HOOKS     := tools/pnr_hooks.tcl
# Extraction for flat timing keeps its result on a layout with wiring faults
PNR_EXTRACT_FAULT_OPTIONS := -allow_connection_faults

# Simulation
SIM           := poppy sim
SIM_BUILD     := poppy verilate
include tools/sim.mk

# Equivalence
EQUIV         := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S  := 3600
EQUIV_SCRIPT  := tools/equiv.tcl
EQUIV_RUN      = tclsh $(EQUIV_SCRIPT) -checker $(EQUIV) -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S) \
  -platform $(PLATFORM_DIR)

# Commands that must be on PATH
TOOL_COMMANDS := $(SYNTH) $(firstword $(PNR)) $(firstword $(SIM)) $(EQUIV)
