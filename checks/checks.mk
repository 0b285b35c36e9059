# The project's own checks. Each prints one PASS or FAIL line per item,
# and its make target passes when every FAIL is listed in signoff/pending.
CHECK_LEVELS := lane_partition d2d_bist
CHECK_DIR := build/checks
PENDING := signoff/pending

.PHONY: check-floorplan check-cases

# Latest database of a level from placement on
placed_db = $(lastword $(sort $(wildcard build/$(1)/[4-9]_*.odb)))

# FLOORPLAN
check-floorplan: $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/floorplan_$(level).log)
	tclsh checks/pending.tcl $(PENDING) '*.floorplan.*' $^

# $(1) level, $(2) database, $(3) edit of a test case or nothing
run_floorplan = LEVEL=$(1) CHECK_DB=$(2) CHECK_EDIT=$(3) PLACE_DENSITY=$($(1)_PLACE_DENSITY) \
	$(LAYPNR) -exit -no_splash checks/floorplan.tcl

$(CHECK_DIR)/floorplan_%.log: FORCE
	@mkdir -p $(CHECK_DIR)
	@database=$(call placed_db,$*); \
	if [ -z "$$database" ]; then \
	  echo "FAIL $*.floorplan.database  no placed database in build/$*" > $@; \
	else \
	  $(call run_floorplan,$*,$$database,) > $@ 2>&1; \
	fi; \
	grep -E '^(PASS|FAIL)' $@ || true

# BAD INPUTS
# Each case edits the level's database in the check's own session, and
# must give the verdict named for its item: level:case:verdict:item.
FLOORPLAN_CASES := \
	lane_partition:floorplan_pin_north:FAIL:pins_phy \
	lane_partition:floorplan_wire_high:FAIL:layers_wires \
	lane_partition:floorplan_wire_high:FAIL:layers_setting \
	lane_partition:floorplan_chains_stitched:PASS:chains \
	lane_partition:floorplan_chains_gap:FAIL:chains \
	d2d_bist:floorplan_channel_cell:FAIL:keepouts \
	d2d_bist:floorplan_macro_flip:FAIL:macros

case_word = $(word $(2),$(subst :, ,$(1)))

# $(1) item key, $(2) case, $(3) verdict, $(4) command
expect_case = { $(4) > $(CHECK_DIR)/cases/$(strip $(2)).log 2>&1; \
	grep "^$(strip $(3)) $(strip $(1)) " $(CHECK_DIR)/cases/$(strip $(2)).log \
	  || { echo "$(strip $(2)): no $(strip $(3)) on $(strip $(1))"; false; }; }

floorplan_case = $(call expect_case,$(call case_word,$(1),1).floorplan.$(call case_word,$(1),4),\
	$(call case_word,$(1),2),$(call case_word,$(1),3),\
	$(call run_floorplan,$(call case_word,$(1),1),$(call placed_db,$(call case_word,$(1),1)),tests/cases/$(call case_word,$(1),2).tcl))

check-cases: check-floorplan-cases

.PHONY: check-floorplan-cases
check-floorplan-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@$(foreach case,$(FLOORPLAN_CASES),$(call floorplan_case,$(case)) && ) true

# EQUIVALENCE
include tools/equiv.mk
