# The project's own checks. Each prints one PASS or FAIL line per item,
# and its make target passes when every FAIL is listed in signoff/pending.
CHECK_LEVELS := lane_partition d2d_bist
CHECK_DIR := build/checks
PENDING := signoff/pending

.PHONY: check-floorplan check-cases

# Latest database of a level from placement on
placed_db = $(lastword $(sort $(wildcard build/$(1)/[4-9]_*.odb)))

# FLOORPLAN
check-floorplan: $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/floorplan_$(level).log $(CHECK_DIR)/floorplan_start_$(level).log)
	tclsh checks/pending.tcl $(PENDING) '*.floorplan.*' $^

# $(1) level, $(2) database, $(3) edit of a test case or nothing, $(4) start
# for the starting utilization on the floorplan's database
run_floorplan = LEVEL=$(1) CHECK_DB=$(2) CHECK_EDIT=$(3) CHECK_STAGE=$(4) PLACE_DENSITY=$($(1)_PLACE_DENSITY) \
	$(PNR_SHELL) -exit -no_splash checks/floorplan.tcl

# $(1) level, $(2) check, $(3) log, $(4) command; a level without a placed
# database fails.
check_on_placed = if [ -z "$(call placed_db,$(1))" ]; then \
	  echo "FAIL $(1).$(2).database  no placed database in build/$(1)" > $(3); \
	else \
	  $(4) > $(3) 2>&1; \
	fi; \
	grep -E '^(PASS|FAIL)' $(3) || true

$(CHECK_DIR)/floorplan_%.log: FORCE
	@mkdir -p $(CHECK_DIR)
	@$(call check_on_placed,$*,floorplan,$@,$(call run_floorplan,$*,$(call placed_db,$*),))

$(CHECK_DIR)/floorplan_start_%.log: FORCE
	@mkdir -p $(CHECK_DIR)
	@if [ ! -f build/$*/2_floorplan.odb ]; then \
	  echo "FAIL $*.floorplan.start  no floorplan database in build/$*" > $@; \
	else \
	  $(call run_floorplan,$*,build/$*/2_floorplan.odb,,start) > $@ 2>&1; \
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
	d2d_bist:floorplan_chains_stitched:PASS:chains \
	d2d_bist:floorplan_channel_cell:FAIL:keepouts \
	d2d_bist:floorplan_macro_flip:FAIL:macros

# Cases on the floorplan's database, for the starting utilization
START_CASES := \
	lane_partition:floorplan_start_delay_line:FAIL:start \
	d2d_bist:floorplan_start_delay_line:FAIL:start

case_word = $(word $(2),$(subst :, ,$(1)))

# $(1) item key, $(2) case, $(3) verdict, $(4) command
expect_case = { { $(4); } > $(CHECK_DIR)/cases/$(strip $(2)).log 2>&1; \
	grep "^$(strip $(3)) $(strip $(1)) " $(CHECK_DIR)/cases/$(strip $(2)).log \
	  || { echo "$(strip $(2)): no $(strip $(3)) on $(strip $(1))"; false; }; }

floorplan_case = $(call expect_case,$(call case_word,$(1),1).floorplan.$(call case_word,$(1),4),\
	$(call case_word,$(1),2),$(call case_word,$(1),3),\
	$(call run_floorplan,$(call case_word,$(1),1),$(call placed_db,$(call case_word,$(1),1)),tests/cases/$(call case_word,$(1),2).tcl))

start_case = $(call expect_case,$(call case_word,$(1),1).floorplan.$(call case_word,$(1),4),\
	$(call case_word,$(1),1)_$(call case_word,$(1),2),$(call case_word,$(1),3),\
	$(call run_floorplan,$(call case_word,$(1),1),build/$(call case_word,$(1),1)/2_floorplan.odb,tests/cases/$(call case_word,$(1),2).tcl,start))

check-cases: check-floorplan-cases

.PHONY: check-floorplan-cases
check-floorplan-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@$(foreach case,$(FLOORPLAN_CASES),$(call floorplan_case,$(case)) && ) true
	@$(foreach case,$(START_CASES),$(call start_case,$(case)) && ) true

# EQUIVALENCE
include tools/equiv.mk

# FOUR-STATE RESET SIMULATION
# The simulator's command line is run_sim in tools/tools.mk: $(1) top
# module, $(2) file list, $(3) log.
XCHECK_DIR := $(CHECK_DIR)/xcheck
xcheck_files = $(filter %_pkg.sv,$(d2d_bist_RTL)) $(filter-out %_pkg.sv,$(d2d_bist_RTL)) \
	tb/models/kit_cells.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv checks/xcheck_tb.sv

# $(1) folder, $(2) files
xcheck_run = mkdir -p $(1); printf '%s\n' $(2) > $(1)/files.f; \
	$(if $(run_sim),$(call run_sim,xcheck_tb,$(1)/files.f,$(1)/run.log), \
	  echo "FAIL d2d_bist.xcheck.simulator  tools/tools.mk defines no run_sim" > $(1)/run.log); \
	grep -E '^(PASS|FAIL)' $(1)/run.log || true

.PHONY: xcheck check-xcheck-cases
xcheck:
	@$(call xcheck_run,$(XCHECK_DIR),$(xcheck_files))
	tclsh checks/pending.tcl $(PENDING) '*.xcheck.*' $(XCHECK_DIR)/run.log

# BAD INPUT
# A copy of the FIFO with one register left unreset must leave sb_in_ready
# unknown.
XCHECK_CASE_DIR := $(CHECK_DIR)/cases/xcheck_unreset
check-cases: check-xcheck-cases
check-xcheck-cases:
	@mkdir -p $(XCHECK_CASE_DIR)
	@sed -f tests/cases/xcheck_unreset.sed rtl/common/async_fifo.sv > $(XCHECK_CASE_DIR)/async_fifo.sv
	@$(call expect_case,d2d_bist.xcheck.sb_in_ready,xcheck_unreset,FAIL,\
	  $(call xcheck_run,$(XCHECK_CASE_DIR),$(subst rtl/common/async_fifo.sv,$(XCHECK_CASE_DIR)/async_fifo.sv,$(xcheck_files))))

# CLOCKS
# Insertion, skew and SRAM clock offsets in both functional modes
CLOCK_MODES := HI LO

# $(1) level, $(2) mode, $(3) database, $(4) edit of a test case or nothing
run_clocks = $(call stage_env,$(1)) SIGNOFF_MODE=$(2) CHECK_DB=$(3) CHECK_EDIT=$(4) \
	$(PNR_SHELL) -exit -no_splash checks/clocks.tcl

.PHONY: check-clocks
check-clocks: $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CLOCK_MODES),$(CHECK_DIR)/clocks.$(level).$(mode).log))
	tclsh checks/pending.tcl $(PENDING) '*.clocks.*' $^

$(CHECK_DIR)/clocks.%.log: FORCE
	@mkdir -p $(CHECK_DIR)
	@$(call check_on_placed,$(basename $*),clocks,$@,\
	  $(call run_clocks,$(basename $*),$(patsubst .%,%,$(suffix $*)),$(call placed_db,$(basename $*)),))

# A tree built in the session behind a late root must fail the partition's
# insertion limit.
check-cases: check-clocks-cases
.PHONY: check-clocks-cases
check-clocks-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@$(call expect_case,lane_partition.clocks.hi.lclk_insertion,clocks_tree_late,FAIL,\
	  $(call run_clocks,lane_partition,HI,$(call placed_db,lane_partition),tests/cases/clocks_tree_late.tcl))

# The same at the top with one SRAM clock pin late must fail its offset.
check-clocks-cases: check-clocks-sram-case
.PHONY: check-clocks-sram-case
check-clocks-sram-case:
	@mkdir -p $(CHECK_DIR)/cases
	@$(call expect_case,d2d_bist.clocks.hi.sram_offset,clocks_sram_late,FAIL,\
	  $(call run_clocks,d2d_bist,HI,$(call placed_db,d2d_bist),tests/cases/clocks_sram_late.tcl))

# CELL MIX
run_cells = LEVEL=$(1) CHECK_DB=$(2) CHECK_EDIT=$(3) $(PNR_SHELL) -exit -no_splash checks/cells.tcl

.PHONY: check-cells check-cells-cases
check-cells: $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/cells.$(level).log)
	tclsh checks/pending.tcl $(PENDING) '*.cells.*' $^

$(CHECK_DIR)/cells.%.log: FORCE
	@mkdir -p $(CHECK_DIR)
	@$(call check_on_placed,$*,cells,$@,$(call run_cells,$*,$(call placed_db,$*),))

# Every logic cell swapped to SLVT where it can be must fail the limit.
check-cases: check-cells-cases
check-cells-cases:
	@mkdir -p $(CHECK_DIR)/cases
	@$(call expect_case,lane_partition.cells.slvt,cells_slvt,FAIL,\
	  $(call run_cells,lane_partition,$(call placed_db,lane_partition),tests/cases/cells_slvt.tcl))

# FINAL NETLISTS
# Each level's netlist, parasitics and scan chains, written from its final
# layout (the DEF that signoff/LEVEL.toml names) or, until the flow gets
# there, from its latest database. Once a whole sign-off run is newer than
# that layout, its own netlist and extracted parasitics replace them.
NETLISTS := $(CHECK_DIR)/netlists
files_def = $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' signoff/$(1).toml)
final_db = $(firstword $(wildcard $(call files_def,$(1))) $(call placed_db,$(1)))
signoff_out = build/signoff/$(1)

run_netlist = $(call stage_env,$(1)) CHECK_DB=$(2) CHECK_OUT=$(NETLISTS) \
	$(PNR_SHELL) -exit -no_splash -threads $(THREADS) checks/netlist.tcl

# $(1) level; a level without a database leaves no source file, so every
# check that reads it fails.
write_netlist = rm -f $(NETLISTS)/$(1).*; \
	if [ -z "$(call final_db,$(1))" ]; then \
	  echo "$(1): no database in build/$(1)" > $(NETLISTS)/$(1).log; \
	elif $(call run_netlist,$(1),$(call final_db,$(1))) > $(NETLISTS)/$(1).log 2>&1; then \
	  if [ -f $(call signoff_out,$(1))/layout/final.v -a -f $(call signoff_out,$(1))/parasitics/SS.spef \
	       -a -f $(call signoff_out,$(1))/parasitics/FF.spef \
	       -a $(call signoff_out,$(1))/layout/final.v -nt $(call final_db,$(1)) ]; then \
	    cp $(call signoff_out,$(1))/layout/final.v $(NETLISTS)/$(1).v; \
	    for corner in SS FF; do \
	      ln -sfn $(abspath $(call signoff_out,$(1)))/parasitics/$$corner.spef $(NETLISTS)/$(1).$$corner.spef; \
	    done; \
	    echo "$(call signoff_out,$(1)), the last whole sign-off run, parasitics extracted" > $(NETLISTS)/$(1).source; \
	  fi; \
	else \
	  rm -f $(NETLISTS)/$(1).source; \
	fi; \
	echo "$(1): $$(cat $(NETLISTS)/$(1).source 2>/dev/null || echo 'no netlist, see $(NETLISTS)/$(1).log')"

# A level's files are written again when its layout, its final extraction,
# a sign-off run's netlist or the script is newer, and after a failed
# attempt. The layout is no prerequisite, so that no check starts the flow.
netlist_current = [ -f $(NETLISTS)/$(1).source -a $(NETLISTS)/$(1).source -nt checks/netlist.tcl ] && \
	[ -n "$(call final_db,$(1))" ] && [ $(NETLISTS)/$(1).source -nt "$(call final_db,$(1))" ] && \
	[ ! -f $(basename $(call final_db,$(1))).spef -o $(NETLISTS)/$(1).source -nt $(basename $(call final_db,$(1))).spef ] && \
	[ ! -f $(call signoff_out,$(1))/layout/final.v -o $(NETLISTS)/$(1).source -nt $(call signoff_out,$(1))/layout/final.v ]

$(NETLISTS)/%.source: FORCE
	@mkdir -p $(NETLISTS)
	@$(call netlist_current,$*) || { $(call write_netlist,$*); }
NETLIST_SOURCES := $(foreach level,$(CHECK_LEVELS),$(NETLISTS)/$(level).source)

# FLAT TIMING
# The top linked with the eight partitions' netlists, in each mode at both
# corners, with the top's constraints.
FLAT_SCENES := HI.SS HI.FF LO.SS LO.FF SHIFT.SS SHIFT.FF
scene_mode = $(word 1,$(subst ., ,$(1)))
scene_corner = $(word 2,$(subst ., ,$(1)))

# $(1) scene, $(2) script, $(3) edit of a test case or nothing
run_flat = SIGNOFF_MODE=$(call scene_mode,$(1)) CHECK_CORNER=$(call scene_corner,$(1)) \
	LIBS="$(LIBS_$(call scene_corner,$(1)))" SRAM_LIBS="$(SRAM_LIBS)" SDC_FILE=$(d2d_bist_SDC) \
	CHECK_NETLISTS=$(NETLISTS) CHECK_EDIT=$(3) THREADS=$(THREADS) \
	$(PNR_SHELL) -exit -no_splash -threads $(THREADS) $(2)

.PHONY: flat-timing
flat-timing: $(foreach scene,$(FLAT_SCENES),$(CHECK_DIR)/flat_timing.$(scene).log)
	tclsh checks/pending.tcl $(PENDING) '*.flat_timing.*' $^

$(CHECK_DIR)/flat_timing.%.log: $(NETLIST_SOURCES) FORCE
	@$(call run_flat,$*,checks/flat_timing.tcl,) > $@ 2>&1; grep -E '^(PASS|FAIL|source)' $@ || true

# CLOCK SWITCH
# Setup and hold at lclk_switch's two clock gate enables, on the top with
# the partitions' views
SWITCH_SCENES := HI.SS HI.FF LO.SS LO.FF

# $(1) scene, $(2) edit of a test case or nothing
run_switch = SIGNOFF_MODE=$(call scene_mode,$(1)) CHECK_CORNER=$(call scene_corner,$(1)) \
	LIBS="$(LIBS_$(call scene_corner,$(1)))" SDC_FILE=$(d2d_bist_SDC) CHECK_NETLISTS=$(NETLISTS) CHECK_EDIT=$(2) \
	MACRO_LIBS="$(SRAM_LIBS) $(VIEWS)/lane_partition_$(subst SS,ss,$(subst FF,ff,$(call scene_corner,$(1)))).lib" \
	$(PNR_SHELL) -exit -no_splash -threads $(THREADS) checks/switch.tcl

.PHONY: check-switch
check-switch: $(foreach scene,$(SWITCH_SCENES),$(CHECK_DIR)/switch.$(scene).log)
	tclsh checks/pending.tcl $(PENDING) '*.switch.*' $^

$(CHECK_DIR)/switch.%.log: $(NETLISTS)/d2d_bist.source FORCE
	@$(call run_switch,$*,) > $@ 2>&1; grep -E '^(PASS|FAIL|source)' $@ || true

# SCAN SHIFT
# A known pattern through every chain of each level's final netlist, the
# top's through the partitions' chains. The kit's models serve the RVT
# cells, and checks/models/ the rest.
include tools/scan_sim.mk
SCAN_DIR := $(CHECK_DIR)/scan
KIT_MODELS := $(foreach group,AO OA INVBUF SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
scan_files_lane_partition = $(NETLISTS)/lane_partition.v
scan_files_d2d_bist = tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv $(NETLISTS)/lane_partition.v $(NETLISTS)/d2d_bist.v

# $(1) level, $(2) folder, $(3) netlist files
scan_run = mkdir -p $(2); \
	if tclsh checks/scan_setup.tcl $(1) $(NETLISTS) $(2) > $(2)/setup.log 2>&1; then \
	  printf '%s\n' $(KIT_MODELS) checks/models/cells.sv $(3) +incdir+$(2) checks/scan_shift_tb.sv > $(2)/files.f; \
	  $(call run_scan_sim,scan_shift_tb,$(2)/files.f,$(2)/run.log); \
	  cat $(2)/setup.log $(2)/run.log > $(2)/scan_shift.log; \
	else \
	  cp $(2)/setup.log $(2)/scan_shift.log; \
	fi; \
	grep -E '^(PASS|FAIL)' $(2)/scan_shift.log || true

.PHONY: scan-shift
scan-shift: $(foreach level,$(CHECK_LEVELS),$(SCAN_DIR)/$(level)/scan_shift.log)
	tclsh checks/pending.tcl $(PENDING) '*.scan_shift.*' $^

$(SCAN_DIR)/%/scan_shift.log: $(NETLIST_SOURCES) FORCE
	@$(call scan_run,$*,$(SCAN_DIR)/$*,$(scan_files_$*))

# BAD INPUTS OF THE LAYOUT CHECKS
# Each case edits the design in the check's own session: a partition
# clocked late must fail a crossing, and a slow enable the clock switch's
# setup.
check-cases: check-flat-cases
.PHONY: check-flat-cases
check-flat-cases: $(NETLIST_SOURCES)
	@mkdir -p $(CHECK_DIR)/cases
	@$(call expect_case,d2d_bist.flat_timing.hi.ff.reg.hold,flat_partition_late,FAIL,\
	  $(call run_flat,HI.FF,checks/flat_timing.tcl,tests/cases/flat_partition_late.tcl))
	@$(call expect_case,d2d_bist.switch.hi.ss.gate_hi.setup,switch_enable_slow,FAIL,\
	  $(call run_switch,HI.SS,tests/cases/switch_enable_slow.tcl))

# A copy of the partition's netlist with one SI pin tied low must fail
# the simulation of one chain.
SCAN_CASE_DIR := $(CHECK_DIR)/cases/scan_shift_si_tied
check-cases: check-scan-cases
.PHONY: check-scan-cases
check-scan-cases: $(NETLIST_SOURCES)
	@mkdir -p $(SCAN_CASE_DIR)
	@sed -f tests/cases/scan_shift_si_tied.sed $(NETLISTS)/lane_partition.v > $(SCAN_CASE_DIR)/lane_partition.v
	@$(call expect_case,lane_partition.scan_shift.chain_[0-9]*,scan_shift_si_tied,FAIL,\
	  $(call scan_run,lane_partition,$(SCAN_CASE_DIR),$(SCAN_CASE_DIR)/lane_partition.v))

# FLOW RESULTS
# Holds the latest stage of each level to legal placement, connected
# supplies, routed nets, router DRC and slack in every scene.
latest_db = $(lastword $(sort $(wildcard build/$(1)/[5-9]_*.odb)))

check-flow: $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/flow_$(level).log)
	tclsh checks/pending.tcl $(PENDING) '*.flow.*' $^

$(CHECK_DIR)/flow_%.log: FORCE
	@mkdir -p $(CHECK_DIR)
	@if [ -z "$(call latest_db,$*)" ]; then \
	  echo "FAIL $*.flow.database  no database after the clock tree in build/$*" > $@; \
	else \
	  LEVEL=$* CHECK_DB=$(call latest_db,$*) CHECK_EDIT= $(PNR_SHELL) -exit -no_splash checks/flow.tcl > $@ 2>&1; \
	fi; \
	grep -E '^(PASS|FAIL)' $@ || true

check-cases: check-flow-cases
check-flow-cases:
	@mkdir -p $(CHECK_DIR)
	@LEVEL=lane_partition CHECK_DB=$(call latest_db,lane_partition) CHECK_EDIT=tests/cases/flow_supply_open.tcl \
	  $(PNR_SHELL) -exit -no_splash checks/flow.tcl > $(CHECK_DIR)/case_flow_supply_open.log 2>&1 || true
	@grep -q '^FAIL lane_partition.flow.supplies' $(CHECK_DIR)/case_flow_supply_open.log \
	  && echo "case flow_supply_open: FAIL supplies, as expected" \
	  || { echo "case flow_supply_open: the check did not fail on an open supply pin"; exit 1; }

# SRAM CLOCK PINS BY CORNER
# Each SRAM's clock pin against its launching registers at SS, TT and FF,
# with the buffers on its inputs and their hold slack
SRAM_CLOCK_SCENES := HI.SS HI.TT HI.FF LO.SS LO.TT LO.FF
corner_view = $(VIEWS)/lane_partition_$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1)))).lib

# $(1) scene, $(2) database, $(3) edit of a test case or nothing
run_sram_clocks = $(call stage_env,d2d_bist) SIGNOFF_MODE=$(call scene_mode,$(1)) CHECK_CORNER=$(call scene_corner,$(1)) \
	LIBS="$(LIBS_$(call scene_corner,$(1)))" MACRO_LIBS="$(SRAM_LIBS) $(call corner_view,$(call scene_corner,$(1)))" \
	CHECK_DB=$(2) CHECK_EDIT=$(3) $(PNR_SHELL) -exit -no_splash checks/sram_clocks.tcl

.PHONY: check-sram-clocks check-sram-clocks-case
check-sram-clocks: $(foreach scene,$(SRAM_CLOCK_SCENES),$(CHECK_DIR)/sram_clocks.$(scene).log)
	tclsh checks/pending.tcl $(PENDING) '*.sram_clocks.*' $^

$(CHECK_DIR)/sram_clocks.%.log: FORCE
	@mkdir -p $(CHECK_DIR)
	@$(call check_on_placed,d2d_bist,sram_clocks,$@,$(call run_sram_clocks,$*,$(call placed_db,d2d_bist),))

# One SRAM's leaf buffer swapped for the slowest one must fail its offset.
check-cases: check-sram-clocks-case
check-sram-clocks-case:
	@mkdir -p $(CHECK_DIR)/cases
	@$(call expect_case,d2d_bist.sram_clocks.hi.ss.offset,sram_clocks_leaf_slow,FAIL,\
	  $(call run_sram_clocks,HI.SS,$(call placed_db,d2d_bist),tests/cases/sram_clocks_leaf_slow.tcl))
