# Tool commands and options, included by the Makefile

# Every run takes four threads and a fixed seed, so the same inputs give the same results.
THREADS := 4
SEED := 1

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Placement and routing (OpenROAD commands in flow/)
PNR := laypnr -threads $(THREADS) -no_splash -exit
CTS_HOOK := tools/cts_hook.tcl

# Simulation
SIM := poppy

# Four-state simulation of a file list under a top module, compiled and run at once:
# $(call SIM_RUN,LIST,TOP). Gate-level netlists run with the cell models' timing blocks off.
SIM_RUN = $(SIM) sim --threads 2 --timescale 1ns/1ps -f $(1) --top $(2)
SIM_GATES = $(SIM) sim --threads 2 --timescale 1ns/1ps -nospecify -f $(1) --top $(2)

# Equivalence
EQUIV := eqcheck
EQUIV_JOB := tools/equiv_job.sh
EQUIV_WALL := 3600

# Reference netlist for equivalence, scan outputs removed
define synth_reference
$(SYNTH) ref --top $(1) --threads $(THREADS) $(foreach port,$(3),--remove-port $(port)) -o $(2) $(4)
endef
