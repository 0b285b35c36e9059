# Synthesis is gatesyn and layout is laypnr; the Makefile runs them only
# through the two commands below. Each appends its wall time to the level's
# logs/times.txt.
GATESYN ?= gatesyn
LAYPNR ?= laypnr

# SYNTHESIS
# $(1) level; the settings come from the environment that the Makefile sets
run_synth = start=$$(date +%s); \
	$(GATESYN) tools/synth.tcl > build/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -20 build/$(1)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> build/$(1)/logs/times.txt

# LAYOUT
# Settings of the router's own, sourced by the flow scripts as hooks
export PRE_GLOBAL_PLACE_TCL := tools/hooks/switch_enables.tcl
export PRE_REPAIR_TIMING_TCL := tools/hooks/repair_timing.tcl
export POST_REPAIR_TIMING_TCL := tools/hooks/switch_enables_lift.tcl
export POST_READ_SDC_TCL := tools/hooks/forwarded_clocks.tcl
TOOL_HOOKS := $(PRE_GLOBAL_PLACE_TCL) $(PRE_REPAIR_TIMING_TCL) $(POST_REPAIR_TIMING_TCL) $(POST_READ_SDC_TCL)

# The project's checks open layouts in the router's shell by this name.
PNR_SHELL = $(LAYPNR)

# $(1) level, $(2) stage, $(3) flow script
run_pnr = start=$$(date +%s); \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log build/$(1)/logs/$(2).log $(3) > /dev/null 2>&1 \
	  || { tail -20 build/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/logs/times.txt

# SIMULATION
# $(1) bench top, $(2) file list, $(3) log
POPPY ?= poppy
run_sim = $(POPPY) sim -f $(2) --top $(1) --seed 1 > $(3) 2>&1
