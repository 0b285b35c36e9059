# BACK END
# Clock tree, global route, detailed route and finish, each stage reading
# the previous one's database. The scan chains are stitched in placement.
build/lane_partition/4_place.md5: flow/lane_partition/scan_stitch.tcl flow/scan_chains.tcl
build/d2d_bist/4_place.md5: flow/d2d_bist/scan_stitch.tcl flow/scan_chains.tcl

.PHONY: cts
cts: build/lane_partition/5_cts.odb build/d2d_bist/5_cts.odb

# FAST CORNER
# The top reads the partition's fast view beside its slow one.
d2d_bist_MACRO_LIBS_FF = $(SRAM_LIBS) $(VIEWS)/lane_partition_ff.lib
$(VIEWS)/lane_partition_ff.lib $(VIEWS)/lane_partition_tt.lib: $(VIEWS)/lane_partition.lef ;

# Tree targets by level: the skew the builder may spend, and the slew it
# aims for at clock pins at SS, which leaves the 60 ps limit at TT.
lane_partition_CTS = CTS_MAX_SKEW=40 CTS_MAX_SLEW=70
d2d_bist_CTS = CTS_MAX_SKEW=60 CTS_MAX_SLEW=70

# The partition keeps 8 ps of hold in hand for its wires at the top.
backend_env = $(call stage_env,$(1)) LIBS_FAST="$(LIBS_FF)" MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FF)" \
	$($(1)_CTS) SETUP_MARGIN=10 HOLD_MARGIN=8

SCENE_SCRIPTS := flow/libraries.tcl flow/corners.tcl flow/modes.tcl flow/report_scenes.tcl

build/%/5_cts.md5: build/%/4_place.odb flow/cts.tcl $(SCENE_SCRIPTS) $(COMMON) FORCE ; $(call stamp,$*)
build/d2d_bist/5_cts.md5: $(VIEWS)/lane_partition_ff.lib

build/%/5_cts.odb: build/%/5_cts.md5
	@echo "$*: clock tree"
	@export $(call backend_env,$*); $(call run_pnr,$*,5_cts,flow/cts.tcl)
