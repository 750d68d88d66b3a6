# tool commands and options; the rest of the flow names no tool

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout

# $(call synthesize,TOP,FILE_LIST,SDC,NETLIST,LOG)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) > $(5) 2>&1

# $(call layout_step,SCRIPT,LOG)
layout_step = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call draw,SCRIPT,LOG): pictures come from OpenROAD, since the layout tool draws none
draw = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(POPPY) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# $(call prove,JOB,LOG)
prove = $(EQCHECK) --config $(1) > $(2) 2>&1

# hooks with commands of the layout tool's own, sourced by the flow where present
export FLOW_HOOKS := $(CURDIR)/tools/hooks
