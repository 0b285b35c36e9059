# Synthesis is gatesyn and layout is laypnr; the Makefile runs them only
# through the two commands below.
GATESYN ?= gatesyn
LAYPNR ?= laypnr

# SYNTHESIS
# $(1) level; the settings come from the environment that the Makefile sets
run_synth = $(GATESYN) tools/synth.tcl > build/$(1)/logs/1_synth.log 2>&1 \
	|| { tail -20 build/$(1)/logs/1_synth.log; exit 1; }

# LAYOUT
# $(1) level, $(2) stage, $(3) flow script
run_pnr = $(LAYPNR) -exit -no_splash -threads $(THREADS) -log build/$(1)/logs/$(2).log $(3) > /dev/null 2>&1 \
	|| { tail -20 build/$(1)/logs/$(2).log; exit 1; }
