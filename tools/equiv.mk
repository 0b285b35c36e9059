# EQUIVALENCE
# eqcheck proves the latest netlist of each level against its RTL, guided
# by the stages of a gatesyn run with the flow's own settings.
EQCHECK ?= eqcheck
EQUIV_DIR := build/checks/equiv
EQUIV_BUDGET_S := 900
EQUIV_THREADS := 4

equiv_clocks_lane_partition := lclk rclk
equiv_clocks_d2d_bist := tclk_hi tclk_lo $(foreach module,0 1 2 3 4 5 6 7,rclk$(module)) sbclk shclk

# Latest database of a level, from the floorplan on
latest_db = $(lastword $(sort $(wildcard build/$(1)/[2-9]_*.odb)))

.PHONY: equivalence
equivalence: $(foreach level,$(CHECK_LEVELS),$(EQUIV_DIR)/$(level).log)
	tclsh checks/pending.tcl $(PENDING) '*.equivalence' $^

# $(1) level, $(2) work folder
equiv_run = $(call stage_env,$(1)) $(call synth_env,$(1)) \
	WORK=$(2) DATABASE=$(call latest_db,$(1)) RTL="$($(1)_RTL)" \
	LIBS="$(LIBS_SS) $($(1)_MACRO_LIBS_SS)" BLACKBOXES="$($(1)_BLACKBOXES)" CLOCKS="$(equiv_clocks_$(1))" \
	BUDGET=$(EQUIV_BUDGET_S) THREADS=$(EQUIV_THREADS) \
	GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) tools/equiv/prove.sh

$(EQUIV_DIR)/%.log: FORCE
	@mkdir -p $(EQUIV_DIR)
	@$(call equiv_run,$*,$(EQUIV_DIR)/$*) > $@; grep -E "^(PASS|FAIL)" $@ || true

# BAD INPUT
# One gate of the partition's database changed must fail the proof.
.PHONY: check-equivalence-cases
check-cases: check-equivalence-cases
check-equivalence-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@$(call expect_case,lane_partition.equivalence,equiv_gate_swap,FAIL,\
	  EQUIV_EDIT=tests/cases/equiv_gate_swap.tcl $(call equiv_run,lane_partition,$(CHECK_DIR)/cases/equiv_gate_swap))
