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
