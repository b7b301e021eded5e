# ============================================================================
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# ============================================================================
# The Makefile calls only these variables. Each command takes its inputs from
# the environment (flow/config.mk) and from the words behind it.

# ----------------------------------------------------------------------------
# Synthesis: tools/synth.tcl reads RTL_FILES, SDC_FUNC and the libraries
# ----------------------------------------------------------------------------

SYNTH          = gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route: one OpenROAD Tcl script a stage
# ----------------------------------------------------------------------------

PNR            = laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# ----------------------------------------------------------------------------
# Simulation, four-state: SIM -f FILES.f --top TOP --seed N
# ----------------------------------------------------------------------------

SIM            = poppy sim

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL, scan held off
# ----------------------------------------------------------------------------

EQUIV          = tools/equiv.sh

# ----------------------------------------------------------------------------
# Open tools: layout pictures
# ----------------------------------------------------------------------------

PICTURE        = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# ----------------------------------------------------------------------------
# Testbench: every run in the four-state simulator and in Verilator
# ----------------------------------------------------------------------------

BENCH          = tools/run_bench.sh

# ----------------------------------------------------------------------------
# APB crossing bench: many seeds in the four-state simulator
# ----------------------------------------------------------------------------

CROSSING       = tools/run_crossing.sh
