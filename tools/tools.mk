# ------------------------------------------------------------------
# tools.mk    Tool names and their common options
# ------------------------------------------------------------------

THREADS     ?= 4

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH       ?= gatesyn
SYNTH_RUN    = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl
SYNTH_SKY130_RUN = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth_sky130.tcl

# $(call synth_lint,top,cell and macro models,sources)
synth_lint   = $(SYNTH) lint --rules chip --portable --threads $(THREADS) \
               $(addprefix --ours ,$(2)) --gate sg13g2_slgcp_1 --top $(1) $(3)

# ------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------

PNR         ?= laypnr
PNR_RUN      = $(PNR) -exit -no_init -threads $(THREADS)

# Steps of this router that the layout stages call by neutral names
PNR_HOOKS   ?= tools/pnr_hooks.tcl

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

SIM         ?= poppy
SIM_RUN      = $(SIM) sim --threads $(THREADS)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

EQUIV       ?= eqcheck

# $(call equiv_job,top,libraries,clocks,resets,control rule[,constants]) > job.yaml
equiv_job    = sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(2)|" -e "s|@CLOCKS@|$(3)|" \
                   -e "s|@RESETS@|$(4)|" -e "s|@CONTROL_RULE@|$(5)|" -e "s|@CONSTANTS@|$(6)|" \
                   -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml.in

# $(call equiv_ref,top,libraries,boxes,reference,sources[,outputs the netlist lacks])
equiv_ref    = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) \
               $(addprefix --remove-port ,$(6)) -o $(4) --findings $(4).findings $(5)

EQUIV_RUN    = $(EQUIV) --config
# ------------------------------------------------------------------
# Simulation of netlists and the project's benches
# ------------------------------------------------------------------

# $(call sim_cell_models,libraries,output): delay-free cell models from Liberty
sim_cell_models = $(SYNTH) models $(addprefix --lib ,$(1)) -o $(2)

# A four-state run for the project's scripts, which fill in the bench's
# top module, the file list and the plusargs
SIM_BATCH   = $(SIM) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps --top {top} -f {files} {plusargs}

# ------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------

# Runs the Tcl script that is named after it
TIMER_RUN   = $(PNR_RUN)
