THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -exit -no_splash -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck

export HOOKS_DIR = $(CURDIR)/tools/hooks

# Testbench on netlists, run in the folder of its file list:
# $(call SIM_NETLIST,FILE_LIST,TOP)
SIM_NETLIST = $(SIM) -nospecify --threads $(THREADS) -f $(1) --top $(2)

# Testbench on the RTL, with a time scale for the files that give none:
# $(call SIM_RTL,FILE_LIST,TOP)
SIM_RTL = $(SIM) --timescale 1ns/1ps --threads 1 -f $(1) --top $(2)
