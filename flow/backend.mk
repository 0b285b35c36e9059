# BACK END
# Clock tree, global route, detailed route and finish, each stage reading
# the previous one's database. The scan chains are stitched in placement.
build/lane_partition/4_place.md5: flow/lane_partition/scan_stitch.tcl flow/scan_chains.tcl
build/d2d_bist/4_place.md5: flow/d2d_bist/scan_stitch.tcl flow/scan_chains.tcl

.PHONY: cts route final
cts: build/lane_partition/5_cts.odb build/d2d_bist/5_cts.odb
route: build/lane_partition/7_route.odb build/d2d_bist/7_route.odb
final: build/lane_partition/8_final.gds build/d2d_bist/8_final.gds \
	build/lane_partition/reports/final_slack.txt build/d2d_bist/reports/final_slack.txt

# FAST CORNER
# The top reads the partition's fast view beside its slow one.
d2d_bist_MACRO_LIBS_FF = $(SRAM_LIBS) $(VIEWS)/lane_partition_ff.lib
$(VIEWS)/lane_partition_ff.lib $(VIEWS)/lane_partition_tt.lib: $(VIEWS)/lane_partition.lef ;

# Tree targets by level: the skew the builder may spend, and the slew it
# aims for at clock pins at SS, which leaves the 60 ps limit at TT. The top's
# column trees keep to 30 ps, because the spread of an SRAM's launching
# registers bounds how close its clock pin can come to them.
lane_partition_CTS = CTS_MAX_SKEW=40 CTS_MAX_SLEW=70
d2d_bist_CTS = CTS_MAX_SKEW=30 CTS_MAX_SLEW=70

# The partition keeps 8 ps of hold in hand for its wires at the top. Both
# levels repair setup to 10 ps: a top margin of 30 ps (seventh top routing)
# ended 3 ps worse at SS in HI, with 20 times the TNS, and worse SHIFT hold.
lane_partition_SETUP_MARGIN = 10
d2d_bist_SETUP_MARGIN = 10
backend_env = $(call stage_env,$(1)) LIBS_FAST="$(LIBS_FF)" MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FF)" \
	$($(1)_CTS) SETUP_MARGIN=$($(1)_SETUP_MARGIN) HOLD_MARGIN=8

SCENE_SCRIPTS := flow/libraries.tcl flow/corners.tcl flow/modes.tcl flow/report_scenes.tcl

# The back end's stamps hold its settings too, margins and tree targets.
backend_stamp = @mkdir -p build/$(1)/logs build/$(1)/reports; \
	{ md5sum $(filter-out FORCE,$^); echo '$(call backend_env,$(1))'; } | md5sum > $@.new; \
	cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

build/%/5_cts.md5: build/%/4_place.odb flow/cts.tcl $(SCENE_SCRIPTS) $(COMMON) FORCE ; $(call backend_stamp,$*)
build/%/6_grt.md5: build/%/5_cts.odb flow/global_route.tcl $(SCENE_SCRIPTS) $(COMMON) FORCE ; $(call backend_stamp,$*)
build/%/7_route.md5: build/%/6_grt.odb flow/route.tcl $(SCENE_SCRIPTS) $(COMMON) FORCE ; $(call backend_stamp,$*)
build/%/8_final.md5: build/%/7_route.odb flow/finish.tcl flow/libraries.tcl $(COMMON) FORCE ; $(call backend_stamp,$*)
build/d2d_bist/5_cts.md5: $(VIEWS)/lane_partition_ff.lib flow/d2d_bist/clock_trunk.tcl
build/lane_partition/5_cts.md5: flow/lane_partition/forwarded_clock.tcl

# Every stage from placement on reads its level's constraints.
$(foreach stage,4_place 5_cts 6_grt 7_route 8_eco 8_final,build/lane_partition/$(stage).md5): $(lane_partition_SDC)
$(foreach stage,4_place 5_cts 6_grt 7_route 8_eco 8_final,build/d2d_bist/$(stage).md5): $(d2d_bist_SDC)

build/%/5_cts.odb: build/%/5_cts.md5
	@echo "$*: clock tree"
	@export $(call backend_env,$*); $(call run_pnr,$*,5_cts,flow/cts.tcl)

build/%/6_grt.odb: build/%/6_grt.md5
	@echo "$*: global route"
	@export $(call backend_env,$*); $(call run_pnr,$*,6_grt,flow/global_route.tcl)

build/%/7_route.odb: build/%/7_route.md5
	@echo "$*: detailed route"
	@export $(call backend_env,$*); $(call run_pnr,$*,7_route,flow/route.tcl)

# The DEF and netlist come with the database. A pattern rule with several
# targets reran the stage whenever two of them were asked for in one run.
build/%/8_final.odb: build/%/8_final.md5
	@echo "$*: fill and final database"
	@export $(call backend_env,$*) FINISH_SOURCE=$(call finish_source,$*); $(call run_pnr,$*,8_final,flow/finish.tcl)

# ECO
# A level in ECO_LEVELS is edited on its routed database before fill, so
# that fill, the final database, its DEF and GDS, and sign-off all take the
# edited layout. At the top the edit sizes the SRAMs' clock leaves again on
# the extracted wires. Repairs on the same wires run only when ECO_REPAIRS
# names them (setup, hold, or both in that order). The partition's edit
# takes the router's hold buffers back out of its receive delay lines, in
# front of the checkers' input registers and on the ts_gray inputs, and no
# repair follows, since the router's hold repair would pad them again.
ECO_LEVELS := lane_partition d2d_bist
# The extracted wires of the routed top read the sideband pointers in SHIFT
# at SS about 55 ps worse for hold than global route's estimate did, and the
# shared logic's setup up to 13 ps worse, so the top repairs both once more
# on them, setup first.
ECO_REPAIRS ?= setup hold
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 5
finish_source = $(if $(filter $(1),$(ECO_LEVELS)),8_eco,7_route)
eco_env = $(call backend_env,$(1)) ECO_ROUNDS=16 ECO_REPAIRS="$(if $(filter d2d_bist,$(1)),$(ECO_REPAIRS))" \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: eco
eco: $(foreach level,$(ECO_LEVELS),build/$(level)/8_eco.odb)

build/%/8_eco.md5: build/%/7_route.odb flow/eco.tcl $(SCENE_SCRIPTS) $(COMMON) FORCE
	@mkdir -p build/$*/logs build/$*/reports
	@{ md5sum $(filter-out FORCE,$^); echo '$(call eco_env,$*)'; } | md5sum > $@.new; \
	cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
build/d2d_bist/8_eco.md5: flow/d2d_bist/eco.tcl
build/d2d_bist/8_final.md5: build/d2d_bist/8_eco.odb
build/lane_partition/8_eco.md5: flow/lane_partition/eco.tcl
build/lane_partition/8_final.md5: build/lane_partition/8_eco.odb

build/%/8_eco.odb: build/%/8_eco.md5
	@echo "$*: ECO on the routed database"
	@export $(call eco_env,$*); $(call run_pnr,$*,8_eco,flow/eco.tcl)

build/%/8_final.def build/%/8_final.v: build/%/8_final.odb ;

# EXTRACTION AND FINAL TIMING
# OpenROAD extracts and times the final DEF as sign-off does, one session
# for each mode at each corner. The router's timer is not used here: it
# reads every port budget that has a -reference_pin about 20 ps worse at
# SS than sign-off does.
build/%/8_final.spef: build/%/8_final.def flow/extract.tcl
	@echo "$*: extraction"
	@export $(call stage_env,$*) SPEF_FILE=$@; $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/extract.tcl \
	  > build/$*/logs/8_extract.log 2>&1 || { tail -5 build/$*/logs/8_extract.log; exit 1; }

FINAL_SCENES := HI.SS HI.FF LO.SS LO.FF SHIFT.SS SHIFT.FF
scene_label = $(subst .,_,$(1))

# $(1) level, $(2) mode, $(3) corner
scene_env = $(call stage_env,$(1)) SIGNOFF_MODE=$(2) CORNER=$(3) LIBS="$(LIBS_$(3))" MACRO_LIBS="$($(1)_MACRO_LIBS_$(3))"

define final_scene
build/$(1)/reports/final_$(2)_$(3)_slack.txt: build/$(1)/8_final.spef flow/final_timing.tcl flow/report_scenes.tcl \
	  flow/libraries.tcl $($(1)_SDC) $($(1)_MACRO_LIBS_$(3))
	@echo "$(1): final timing, $(2) at $(3)"
	@export $$(call scene_env,$(1),$(2),$(3)); $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/final_timing.tcl \
	  > build/$(1)/logs/final_$(2)_$(3).log 2>&1 || { tail -5 build/$(1)/logs/final_$(2)_$(3).log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(foreach scene,$(FINAL_SCENES),\
	$(eval $(call final_scene,$(level),$(call scene_mode,$(scene)),$(call scene_corner,$(scene))))))

build/%/reports/final_slack.txt: $(foreach scene,$(FINAL_SCENES),build/%/reports/final_$(call scene_label,$(scene))_slack.txt)
	@cat $^ > $@
	@cat $@

# GDS
# The cells' layouts merged into the routed DEF. The SRAMs have no layout in
# the kit and stay black boxes; the partition's pins are drawn as metal, so
# that the top's wires meet them.
lane_partition_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
d2d_bist_GDS = $(lane_partition_GDS) build/lane_partition/8_final.gds
lane_partition_GDS_OPTIONS = --pins-to-metal
d2d_bist_GDS_OPTIONS = --allow-empty 'fakeram.*'

build/%/8_final.gds: build/%/8_final.def flow/gds.py
	@echo "$*: GDS"
	@$(PYTHON_EXE) flow/gds.py --def $< --top $* --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs $(TECH_LEF) $(SC_LEFS) $($*_MACRO_LEFS) --gds $($*_GDS) $($*_GDS_OPTIONS) --out $@ \
	  > build/$*/logs/8_gds.log 2>&1 || { tail -5 build/$*/logs/8_gds.log; exit 1; }
build/d2d_bist/8_final.gds: build/lane_partition/8_final.gds

# HAND-OFF
# Both levels as the chip receives them, in build/handoff: layout,
# abstract, routed and simulation netlists, parasitics at each corner, and
# constraints and timing models in each mode at each corner, the models'
# check against the netlists, and a manifest. Each session's stamp holds
# the md5 of its inputs, so a level is written again only when its layout,
# constraints or scripts change.
HANDOFF := build/handoff
HANDOFF_CHECKS := build/handoff_checks
HANDOFF_LEVELS := lane_partition d2d_bist
HANDOFF_MODES := HI LO SHIFT
HANDOFF_CORNERS := SS TT FF
lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

.PHONY: handoff check-views
handoff: $(HANDOFF)/MANIFEST
	@tclsh checks/pending.tcl $(PENDING) '*.view_timing.*' $(HANDOFF_LOGS)

# $(1) level, $(2) mode, $(3) corner
handoff_model = $(HANDOFF)/$(1)/$(1).$(2).$(3).lib

# The top's constraints are written with the partition's views, as the top
# was built and is signed off, and its models with the partition's model
# of the same mode and corner. The SRAMs have their typical view at every
# corner.
# $(1) level, $(2) what to write, $(3) mode, $(4) corner
handoff_macro_libs = $(if $(filter d2d_bist,$(1)),$(SRAM_LIBS) \
	$(if $(filter view,$(2)),$(call handoff_model,lane_partition,$(3),$(4)),$(VIEWS)/lane_partition_$(call lower,$(4)).lib))

# The partition's model is written without its forwarded clock, as its
# views are, because the model writer turns a generated clock on an output
# into an arc from that output to itself.
handoff_env = $(call stage_env,$(1)) SIGNOFF_MODE=$(3) LIBS="$(LIBS_$(4))" \
	MACRO_LIBS="$(call handoff_macro_libs,$(1),$(2),$(3),$(4))" \
	$(if $(filter view,$(2)),$(if $(filter lane_partition,$(1)),PARTITION_MODEL=1)) \
	HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WRITE=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	HANDOFF_VIEW_SDC=build/$(1)/handoff_view.sdc
run_handoff = mkdir -p $(HANDOFF)/$(1); export $(call handoff_env,$(1),$(2),$(3),$(4)); \
	$(call run_pnr,$(1),handoff_$(2)_$(3)_$(4),flow/handoff.tcl)

# A plain copy keeps its date while its content stays.
copy_if_changed = @mkdir -p $(@D); cmp -s $< $@ || cp $< $@

# $(1) level
define handoff_level
build/$(1)/handoff_layout.md5: build/$(1)/8_final.odb flow/handoff.tcl flow/libraries.tcl $$(COMMON) FORCE
	$$(call stamp,$(1))

build/$(1)/handoff_sdc.md5: build/$(1)/8_final.odb build/$(1)/8_final.spef $$($(1)_SDC) \
	  $$(foreach corner,$$(HANDOFF_CORNERS),$$(call handoff_macro_libs,$(1),sdc,HI,$$(corner))) \
	  flow/handoff.tcl flow/libraries.tcl $$(COMMON) FORCE
	$$(call stamp,$(1))

build/$(1)/handoff_model.md5: build/$(1)/8_final.odb build/$(1)/8_final.spef build/$(1)/handoff_view.sdc \
	  $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),\
	    $$(call handoff_macro_libs,$(1),view,$$(mode),$$(corner)))) \
	  flow/handoff.tcl flow/libraries.tcl $$(COMMON) FORCE
	$$(call stamp,$(1))

build/$(1)/handoff_view.sdc: $$($(1)_SDC)
	@grep -v set_driving_cell $$< > $$@.new; cmp -s $$@.new $$@ && rm -f $$@.new || mv -f $$@.new $$@

$(HANDOFF)/$(1)/$(1)_sim.v: build/$(1)/handoff_layout.md5
	@echo "$(1): hand-off netlist for simulation"
	@$$(call run_handoff,$(1),layout,HI,SS)

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/8_final.gds
	$$(copy_if_changed)

$(HANDOFF)/$(1)/$(1).v: build/$(1)/8_final.v
	$$(copy_if_changed)

$(HANDOFF)/$(1)/$(1).%.spef: build/$(1)/8_final.spef
	$$(copy_if_changed)

HANDOFF_FILES += $$(foreach name,$(1).gds $(1).lef $(1).v $(1)_sim.v \
	$$(foreach corner,$$(HANDOFF_CORNERS),$(1).$$(corner).spef) \
	$$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),$(1).$$(mode).$$(corner).sdc $(1).$$(mode).$$(corner).lib)),\
	$(HANDOFF)/$(1)/$$(name))
endef

# $(1) level, $(2) mode, $(3) corner
define handoff_scene
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: build/$(1)/handoff_sdc.md5
	@echo "$(1): hand-off constraints, $(2) at $(3)"
	@$$(call run_handoff,$(1),sdc,$(2),$(3))

$(call handoff_model,$(1),$(2),$(3)): build/$(1)/handoff_model.md5
	@echo "$(1): hand-off timing model, $(2) at $(3)"
	@$$(call run_handoff,$(1),view,$(2),$(3))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_scene,$(level),$(mode),$(corner))))))

# PARTITION ABSTRACT AND MODELS
# The abstract is the one that the top was built with. The models are the
# hand-off's own, one for each mode and corner; the views that the top's
# flow and sign-off read stay in build/lane_partition/views.
$(HANDOFF)/lane_partition/lane_partition.lef: $(VIEWS)/lane_partition.lef
	$(copy_if_changed)

# TOP ABSTRACT AND MODELS
# The abstract comes with the simulation netlist.
$(HANDOFF)/d2d_bist/d2d_bist.lef: $(HANDOFF)/d2d_bist/d2d_bist_sim.v ;

# MODEL CHECK
# Each model against its own level's netlist and parasitics, port by port,
# in the model's mode at its corner. The top's netlist side is flat, with
# the partitions' netlists in it.
HANDOFF_LOGS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/checks/view_timing.$(level).$(mode).$(corner).log)))
check_inputs = $(foreach level,$(2),$(HANDOFF)/$(level)/$(level)_sim.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level).$(corner).spef)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(1),$(mode),$(corner))))

build/lane_partition/handoff_check.md5: $(call check_inputs,lane_partition,lane_partition)
build/d2d_bist/handoff_check.md5: $(call check_inputs,d2d_bist,lane_partition d2d_bist)
build/%/handoff_check.md5: build/%/handoff_view.sdc checks/view_timing.tcl checks/flat_design.tcl flow/libraries.tcl FORCE
	$(call stamp,$*)

# $(1) level, $(2) mode, $(3) corner, $(4) side, $(5) model, $(6) folder
run_view_timing = LEVEL=$(1) SIGNOFF_MODE=$(2) CHECK_CORNER=$(3) CHECK_SIDE=$(4) CHECK_VIEW=$(5) CHECK_OUT=$(6) \
	LIBS="$(LIBS_$(3))" SRAM_LIBS="$(SRAM_LIBS)" SDC_FILE=build/$(1)/handoff_view.sdc \
	CHECK_NETLISTS=$(6)/netlists CHECK_EDIT= THREADS=$(THREADS) \
	$(PNR_SHELL) -exit -no_splash -threads $(THREADS) checks/view_timing.tcl

# The check's folder is emptied first, so that it holds only this run's files.
# $(1) level, $(2) mode, $(3) corner, $(4) model, $(5) folder, $(6) log
view_check = rm -rf $(5); mkdir -p $(5)/netlists; \
	for level in $(HANDOFF_LEVELS); do \
	  ln -sfn $(abspath $(HANDOFF))/$$level/$${level}_sim.v $(5)/netlists/$$level.v; \
	  ln -sfn $(abspath $(HANDOFF))/$$level/$$level.$(3).spef $(5)/netlists/$$level.$(3).spef; \
	done; \
	{ $(call run_view_timing,$(1),$(2),$(3),netlist,$(4),$(5)) && \
	  $(call run_view_timing,$(1),$(2),$(3),view,$(4),$(5)); } > $(6) 2>&1; \
	grep -E '^(PASS|FAIL|NOTE)' $(6) || true

HANDOFF_CHECK_FOLDERS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_CHECKS)/$(level).$(mode).$(corner))))

# $(1) level, $(2) mode, $(3) corner
define handoff_check
$(HANDOFF)/checks/view_timing.$(1).$(2).$(3).log: build/$(1)/handoff_check.md5
	@mkdir -p $$(@D)
	@echo "$(1): timing model, $(2) at $(3), against the netlist"
	@$$(call view_check,$(1),$(2),$(3),$(call handoff_model,$(1),$(2),$(3)),$(HANDOFF_CHECKS)/$(1).$(2).$(3),$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_check,$(level),$(mode),$(corner))))))

check-views: $(HANDOFF_LOGS)
	tclsh checks/pending.tcl $(PENDING) '*.view_timing.*' $^

# BAD INPUTS
# A model of the wrong corner must fail: the partition's FF model read
# against its netlist at SS, in HI. So must a model of the wrong mode: the
# top's HI model read in LO, where TCLK_LO, not TCLK_HI, times its ports.
VIEW_CASES := $(CHECK_DIR)/cases
WRONG_CORNER := $(VIEW_CASES)/view_wrong_corner
WRONG_MODE := $(VIEW_CASES)/view_wrong_mode
check-cases: check-views-cases
.PHONY: check-views-cases
check-views-cases: build/lane_partition/handoff_check.md5 build/d2d_bist/handoff_check.md5
	@mkdir -p $(VIEW_CASES)
	@$(call expect_case,lane_partition.view_timing.hi.ss.inputs,view_wrong_corner,FAIL,\
	  $(call view_check,lane_partition,HI,SS,$(call handoff_model,lane_partition,HI,FF),$(WRONG_CORNER),$(WRONG_CORNER)/check.log))
	@$(call expect_case,d2d_bist.view_timing.lo.ss.coverage,view_wrong_mode,FAIL,\
	  $(call view_check,d2d_bist,LO,SS,$(call handoff_model,d2d_bist,HI,SS),$(WRONG_MODE),$(WRONG_MODE)/check.log))

# CLOCK INSERTION
# Each clock's insertion in each mode at SS, TT and FF on the flat design,
# from the hand-off netlists and parasitics, for the integration notes.
INSERTION := $(HANDOFF_CHECKS)/insertion
INSERTION_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(INSERTION)/clock_insertion.$(mode).$(corner).rpt))
.PHONY: clock-insertion
clock-insertion: $(INSERTION_REPORTS)

$(INSERTION)/clock_insertion.%.rpt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level)_sim.v) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level).$(corner).spef)) \
	  $(d2d_bist_SDC) flow/clock_insertion.tcl checks/flat_design.tcl
	@mkdir -p $(INSERTION)/netlists
	@for level in $(HANDOFF_LEVELS); do \
	  ln -sfn $(abspath $(HANDOFF))/$$level/$${level}_sim.v $(INSERTION)/netlists/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    ln -sfn $(abspath $(HANDOFF))/$$level/$$level.$$corner.spef $(INSERTION)/netlists/$$level.$$corner.spef; \
	  done; \
	done
	@echo "d2d_bist: clock insertion, $(call scene_mode,$*) at $(call scene_corner,$*)"
	@SIGNOFF_MODE=$(call scene_mode,$*) CHECK_CORNER=$(call scene_corner,$*) \
	  LIBS="$(LIBS_$(call scene_corner,$*))" SRAM_LIBS="$(SRAM_LIBS)" SDC_FILE=$(d2d_bist_SDC) \
	  CHECK_NETLISTS=$(INSERTION)/netlists CHECK_EDIT= THREADS=$(THREADS) \
	  $(PNR_SHELL) -exit -no_splash -threads $(THREADS) flow/clock_insertion.tcl > $@.log 2>&1 \
	  && sed -n '/^clock insertion of/,$$p' $@.log > $@ && grep -q '^Clock' $@ \
	  || { rm -f $@; tail -5 $@.log; exit 1; }

# MANIFEST
# The commit, marked dirty if the tree differs from it, and the md5 of
# every file that a rule above names. It is written again only when a line
# changes.
#
# A file in build/handoff that no rule names, or a folder in
# build/handoff_checks that no rule names, is left from an earlier run,
# and is removed before the manifest is written. The folders are not
# emptied first, because every hand-off session would then run again.
HANDOFF_KEPT := $(HANDOFF_FILES) $(HANDOFF_LOGS) $(HANDOFF)/MANIFEST
HANDOFF_CHECKS_KEPT := $(HANDOFF_CHECK_FOLDERS) $(INSERTION)

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_LOGS) flow/manifest.tcl FORCE
	@kept=" $(HANDOFF_KEPT) "; \
	find $(HANDOFF) -mindepth 1 ! -type d | sort | while read -r path; do \
	  case "$$kept" in *" $$path "*) ;; *) echo "handoff: $$path is written by no rule, removed"; rm -f "$$path";; esac; \
	done; \
	find $(HANDOFF) -mindepth 1 -type d -empty -delete; \
	kept=" $(HANDOFF_CHECKS_KEPT) "; \
	find $(HANDOFF_CHECKS) -mindepth 1 -maxdepth 1 2>/dev/null | sort | while read -r path; do \
	  case "$$kept" in *" $$path "*) ;; *) echo "handoff: $$path is made by no rule, removed"; rm -rf "$$path";; esac; \
	done
	@tclsh flow/manifest.tcl $(HANDOFF) $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES) $(HANDOFF_LOGS)) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
	@echo "handoff: $$(grep -c '^md5' $@) files in $(HANDOFF), $$(grep '^commit' $@)"
