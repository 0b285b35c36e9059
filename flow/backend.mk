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

build/%/5_cts.odb: build/%/5_cts.md5
	@echo "$*: clock tree"
	@export $(call backend_env,$*); $(call run_pnr,$*,5_cts,flow/cts.tcl)

build/%/6_grt.odb: build/%/6_grt.md5
	@echo "$*: global route"
	@export $(call backend_env,$*); $(call run_pnr,$*,6_grt,flow/global_route.tcl)

build/%/7_route.odb: build/%/7_route.md5
	@echo "$*: detailed route"
	@export $(call backend_env,$*); $(call run_pnr,$*,7_route,flow/route.tcl)

build/%/8_final.odb build/%/8_final.def build/%/8_final.v: build/%/8_final.md5
	@echo "$*: fill and final database"
	@export $(call backend_env,$*); $(call run_pnr,$*,8_final,flow/finish.tcl)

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

# HAND-OFF VIEWS
# Each level's GDS, netlist, extracted SPEF and constraints, and the
# partition's LEF and Liberty at SS, TT and FF, gathered in build/handoff.
HANDOFF := build/handoff
.PHONY: handoff
handoff: final views
	@mkdir -p $(HANDOFF)/lane_partition $(HANDOFF)/d2d_bist
	@for level in lane_partition d2d_bist; do \
	  cp build/$$level/8_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/8_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/8_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp constraints/$$level.sdc $(HANDOFF)/$$level/$$level.sdc; \
	done
	@cp $(VIEWS)/lane_partition.lef $(VIEWS)/lane_partition_ss.lib $(VIEWS)/lane_partition_tt.lib \
	  $(VIEWS)/lane_partition_ff.lib $(HANDOFF)/lane_partition/
	@ls $(HANDOFF)/*
