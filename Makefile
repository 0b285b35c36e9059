SHELL := /bin/bash
.DELETE_ON_ERROR:

# Every target is a plain one, never intermediate, so none is deleted.
# With .SECONDARY: every file was intermediate, and make compared the
# prerequisites of a stage's stamp, FORCE among them, with the stage's own
# date, so a stage could run again with its stamp unchanged.
$(if $(filter notintermediate,$(.FEATURES)),,$(error GNU make 4.4 or later is needed))
.NOTINTERMEDIATE:

include flow/config.mk
include tools/tools.mk

OPENROAD ?= openroad
MODE ?= HI

# LEVELS
lane_partition_RTL = $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv))
lane_partition_SDC = constraints/lane_partition.sdc
lane_partition_MACRO_LEFS =
lane_partition_MACRO_LIBS_SS =
lane_partition_PLACE_DENSITY = 0.78
# The receive inputs pass through delay lines that only the receive clock's
# insertion meets: synthesis leaves them untimed, the layout times them.
lane_partition_SYNTH_UNTIMED_INPUTS = phy_rx[*]

VIEWS := build/lane_partition/views
# The partitions are macros at the top: their RTL is read only for the
# module's ports and parameters, and their timing comes from the views.
d2d_bist_RTL = $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv))
d2d_bist_BLACKBOXES = lane_partition
d2d_bist_SDC = constraints/d2d_bist.sdc
d2d_bist_MACRO_LEFS = $(SRAM_LEFS) $(VIEWS)/lane_partition.lef
d2d_bist_MACRO_LIBS_SS = $(SRAM_LIBS) $(VIEWS)/lane_partition_ss.lib
d2d_bist_PLACE_DENSITY = 0.72

# Settings that every stage of a level sees
stage_env = LEVEL=$(1) TOP=$(1) BUILD_DIR=build/$(1) SIGNOFF_MODE=$(MODE) \
	SDC_FILE=$($(1)_SDC) LIBS="$(LIBS_SS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS_SS)" \
	PLACE_DENSITY=$($(1)_PLACE_DENSITY) PORT_BUFFER=BUFx4_ASAP7_75t_L

synth_env = SYNTH_FILES="$($(1)_RTL)" SYNTH_SDC=$($(1)_SDC) SYNTH_LIBS="$(LIBS_SS)" \
	SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS_SS)" SYNTH_LEFS="$(SC_LEFS) $($(1)_MACRO_LEFS)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_UNTIMED_INPUTS="$($(1)_SYNTH_UNTIMED_INPUTS)" SYNTH_EFFORT=high SYNTH_NETLIST=build/$(1)/1_synth.v \
	SYNTH_REPORTS=build/$(1)/reports SDC_HELPER_DIR=/opt/signoff

.PHONY: all synth place views images clean FORCE
all: place views

synth: build/lane_partition/1_synth.v build/d2d_bist/1_synth.v
place: build/lane_partition/4_place.def build/d2d_bist/4_place.def
views: $(VIEWS)/lane_partition.lef
images: doc/images/lane_partition.png doc/images/d2d_bist.png

lane_partition d2d_bist: %: build/%/4_place.def

# STAMPS
# A stage reruns when the content of its inputs or settings changes, not
# their dates: its stamp holds their md5 and is rewritten only on a change.
stamp = @mkdir -p build/$(1)/logs build/$(1)/reports; \
	{ md5sum $(filter-out FORCE,$^); echo '$(call stage_env,$(1))'; } | md5sum > $@.new; \
	cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

COMMON := flow/config.mk tools/tools.mk $(TOOL_HOOKS)

build/%/1_synth.md5: tools/synth.tcl $(COMMON) FORCE ; $(call stamp,$*)
build/%/2_floorplan.md5: build/%/1_synth.v flow/%/floorplan.tcl flow/scan_swap.tcl flow/libraries.tcl $(COMMON) FORCE ; $(call stamp,$*)
build/%/3_pdn.md5: build/%/2_floorplan.odb flow/%/pdn.tcl flow/libraries.tcl $(COMMON) FORCE ; $(call stamp,$*)
build/%/4_place.md5: build/%/3_pdn.odb flow/place.tcl flow/libraries.tcl $(COMMON) FORCE ; $(call stamp,$*)

build/lane_partition/1_synth.md5: $(lane_partition_RTL) $(lane_partition_SDC)
build/d2d_bist/1_synth.md5: $(d2d_bist_RTL) $(d2d_bist_SDC) $(d2d_bist_MACRO_LEFS) $(d2d_bist_MACRO_LIBS_SS)
build/d2d_bist/2_floorplan.md5: $(d2d_bist_MACRO_LEFS)

# A level's scan stitch hook, once it has one
build/lane_partition/4_place.md5: $(wildcard flow/lane_partition/scan_stitch.tcl)
build/d2d_bist/4_place.md5: $(wildcard flow/d2d_bist/scan_stitch.tcl)

# STAGES
build/%/1_synth.v: build/%/1_synth.md5
	@echo "$*: synthesis"
	@export $(call stage_env,$*) $(call synth_env,$*); $(call run_synth,$*)

build/%/2_floorplan.odb: build/%/2_floorplan.md5
	@echo "$*: floorplan"
	@export $(call stage_env,$*); $(call run_pnr,$*,2_floorplan,flow/$*/floorplan.tcl)

build/%/3_pdn.odb: build/%/3_pdn.md5
	@echo "$*: power grid"
	@export $(call stage_env,$*); $(call run_pnr,$*,3_pdn,flow/$*/pdn.tcl)

build/%/4_place.odb build/%/4_place.def: build/%/4_place.md5
	@echo "$*: placement"
	@export $(call stage_env,$*); $(call run_pnr,$*,4_place,flow/place.tcl)

# PARTITION VIEWS
# The abstract and one timing model per corner, each corner in a session of
# its own, from the constraints without their driving cells.
VIEW_SOURCE := 8_final
build/lane_partition/views.md5: build/lane_partition/$(VIEW_SOURCE).odb build/lane_partition/$(VIEW_SOURCE).spef \
	$(lane_partition_SDC) flow/views.tcl $(COMMON) FORCE
	$(call stamp,lane_partition)

view = export $(call stage_env,lane_partition) LIBS="$(LIBS_$(1))" SDC_FILE=$(VIEWS)/lane_partition.sdc PARTITION_MODEL=1 \
	VIEW_SOURCE=$(VIEW_SOURCE) VIEW_CORNER=$(1); $(call run_pnr,lane_partition,views_$(1),flow/views.tcl)

$(VIEWS)/lane_partition.lef $(VIEWS)/lane_partition_ss.lib &: build/lane_partition/views.md5
	@mkdir -p $(VIEWS)
	@grep -v set_driving_cell $(lane_partition_SDC) > $(VIEWS)/lane_partition.sdc
	@echo "lane_partition: views"
	@$(call view,SS)
	@$(call view,FF)
	@$(call view,TT)

# PICTURES
# The picture shows the routed layout once there is one, else the placed
# one, cut to 16 colours to stay small in the repository.
picture_def = $(firstword $(wildcard build/$(1)/8_final.def) build/$(1)/4_place.def)

.SECONDEXPANSION:
doc/images/%.png: $$(call picture_def,$$*) flow/image.tcl
	@echo "$*: picture"
	@$(call stage_env,$*) DEF_FILE=$< IMAGE_FILE=build/$*/$*.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > build/$*/logs/image.log 2>&1
	@convert build/$*/$*.png -colors 16 PNG8:$@

clean:
	rm -rf build/lane_partition build/d2d_bist
# TESTS
# The README's test command: unit benches, the four-state reset simulation,
# and the sign-off command's lock, design, bench, coverage and mutant checks
# on the RTL of each level (coverage is on from RTL freeze).
SIGNOFF ?= signoff
VERILATOR ?= verilator
.PHONY: test unit unit-partition unit-top bench flow early

test: unit xcheck bench

unit: unit-partition unit-top

unit-partition:
	$(MAKE) -C tests/unit/partition

unit-top:
	@mkdir -p build/unit_top
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module lclk_switch_tb \
	  -Mdir build/unit_top/lclk_switch tb/models/kit_cells.sv rtl/common/clock_gate.sv rtl/common/clock_or.sv \
	  rtl/top/lclk_switch.sv tests/unit/top/lclk_switch_tb.sv > build/unit_top/lclk_switch.build.log
	build/unit_top/lclk_switch/Vlclk_switch_tb > build/unit_top/lclk_switch.log
	@grep lclk_switch: build/unit_top/lclk_switch.log
	@! grep -q '%Error' build/unit_top/lclk_switch.log
	$(MAKE) unit-top-checkers-8

# The top at 8 checkers, built from copies of the partition and the top in
# which both hold 8, runs a margin sweep over both passes.
CHECKERS_8 := build/unit_top/checkers_8
CHECKERS_8_COPIES := rtl/partition/lane_partition.sv rtl/top/d2d_bist.sv
checkers_8_files = $(filter %_pkg.sv,$(d2d_bist_RTL)) $(filter-out %_pkg.sv $(CHECKERS_8_COPIES),$(d2d_bist_RTL)) \
	$(addprefix $(CHECKERS_8)/,$(notdir $(CHECKERS_8_COPIES))) tb/models/kit_cells.sv tb/models/fakeram_256x64.sv \
	tb/models/fakeram_256x128.sv tb/d2d_model_pkg.sv tb/d2d_bist_tb.sv

.PHONY: unit-top-checkers-8
unit-top-checkers-8:
	@mkdir -p $(CHECKERS_8)
	@for file in $(CHECKERS_8_COPIES); do \
	  sed -f tests/unit/top/checkers_8.sed $$file > $(CHECKERS_8)/$$(basename $$file); \
	  grep -q 'int CHECKERS = 8' $(CHECKERS_8)/$$(basename $$file) || { echo "$$file: CHECKERS not set to 8"; exit 1; }; \
	done
	$(VERILATOR) --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-assign unique --x-initial unique --top-module d2d_bist_tb -Itb -Mdir $(CHECKERS_8)/obj \
	  $(checkers_8_files) > $(CHECKERS_8)/build.log 2>&1
	$(CHECKERS_8)/obj/Vd2d_bist_tb +test=margin_passes +checkers=8 +period_ns=0.6667 \
	  +verilator+rand+reset+2 +verilator+seed+3 > $(CHECKERS_8)/run.log
	@grep -E '^BENCH [0-9]+ checks' $(CHECKERS_8)/run.log
	@grep -q '^BENCH PASS' $(CHECKERS_8)/run.log

BENCH_CHECKS := lock,design,bench,coverage,mutants
bench:
	$(SIGNOFF) run signoff/d2d_bist.toml --only $(BENCH_CHECKS) --out build/signoff_bench
	$(SIGNOFF) run signoff/lane_partition.toml --only $(BENCH_CHECKS) --out build/signoff_bench_partition

# FLOW AND EARLY SIGN-OFF
# CI takes the flow as far as it goes, then holds each level's constraints
# and taps to the limits on its placed layout.
flow: place views

early:
	$(SIGNOFF) run signoff/lane_partition.toml --early build/lane_partition/4_place.def
	$(SIGNOFF) run signoff/d2d_bist.toml --early build/d2d_bist/4_place.def

include checks/checks.mk
include flow/backend.mk

# SIGN-OFF
# Both levels rebuilt from nothing to GDS, the sign-off command on each
# level whole, partition first, then the project's own checks. Every step
# runs whatever failed before it, and the target fails at the end if any
# step did. Each level's final target includes its ECO stage. SIGNOFF_FLAGS
# goes to the sign-off command: --release holds each level to the release
# bars, with nothing open.
SIGNOFF_FLAGS ?=
SIGNOFF_BUILD := final views handoff
SIGNOFF_LEVELS := lane_partition d2d_bist
SIGNOFF_CHECKS := check-floorplan equivalence xcheck check-clocks check-sram-clocks check-cells check-flow flat-timing \
	check-switch scan-shift

.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) clean; \
	for target in $(SIGNOFF_BUILD); do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed signoff:$$level"; \
	done; \
	for target in $(SIGNOFF_CHECKS); do \
	  PENDING_STRICT=1 $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
