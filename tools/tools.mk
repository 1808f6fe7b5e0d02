THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -exit -no_splash -threads $(THREADS)
SIM = poppy sim
EQUIV = eqcheck

export HOOKS_DIR = $(CURDIR)/tools/hooks
