# Unit benches of the partition RTL and the sideband FIFO, run in Verilator with a few seeds each.
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/part_unit
$(shell mkdir -p $(BUILD))
SEEDS ?= 1 2 3 4 5 6 7 8
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

BENCHES := async_fifo sideband_request sideband_response lane_partition lane_partition_8

PARTITION := $(addprefix $(ROOT)/rtl/partition/, lane_pattern_pkg.sv lane_generator.sv lane_checker.sv \
  checker_select.sv record_arbiter.sv record_fifo.sv timestamp_sync.sv margin_window.sv \
  partition_regs.sv rx_clock_select.sv rx_activity_monitor.sv lane_partition.sv)
COMMON := $(addprefix $(ROOT)/rtl/common/, sync_2ff.sv reset_sync.sv clock_mux.sv clock_buffer.sv delay_line.sv async_fifo.sv)

.PHONY: all $(BENCHES)
all: $(BENCHES)

# The FIFO bench uses its own synchronizer model, in which a changing bit may
# resolve one cycle late, so pointer skew is exercised.
async_fifo:
	$(VERILATOR) $(VFLAGS) --top-module async_fifo_tb -Mdir $(BUILD)/$@ \
	  sync_2ff_skew.sv $(ROOT)/rtl/common/async_fifo.sv async_fifo_tb.sv > $(BUILD)/$@.build.log
	for seed in $(SEEDS); do \
	  $(BUILD)/$@/V$@_tb +seed=$$seed > $(BUILD)/$@.$$seed.log; \
	  grep -q '^PASS' $(BUILD)/$@.$$seed.log || { echo "$@ seed $$seed failed"; exit 1; }; \
	done
	@echo "$@: $(words $(SEEDS)) seeds passed"

# The same bench on the top's sideband FIFO in each direction, with the reset
# of its SBCLK side falling between clock edges.
sideband_request: DIRECTION := REQUEST
sideband_response: DIRECTION := RESPONSE
sideband_request sideband_response:
	$(VERILATOR) $(VFLAGS) +define+SIDEBAND_$(DIRECTION) --top-module async_fifo_tb -Mdir $(BUILD)/$@ \
	  sync_2ff_skew.sv $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/rtl/top/sideband_fifo.sv async_fifo_tb.sv > $(BUILD)/$@.build.log
	for seed in $(SEEDS); do \
	  $(BUILD)/$@/Vasync_fifo_tb +seed=$$seed > $(BUILD)/$@.$$seed.log; \
	  grep -q '^PASS' $(BUILD)/$@.$$seed.log || { echo "$@ seed $$seed failed"; exit 1; }; \
	done
	@echo "$@: $(words $(SEEDS)) seeds passed"

lane_partition:
	$(VERILATOR) $(VFLAGS) --assert --top-module $@_tb -Mdir $(BUILD)/$@ \
	  $(PARTITION) $(COMMON) $(ROOT)/tb/models/kit_cells.sv $@_tb.sv > $(BUILD)/$@.build.log
	for seed in $(SEEDS); do \
	  $(BUILD)/$@/V$@_tb +seed=$$seed > $(BUILD)/$@.$$seed.log; \
	  grep -q '^PASS' $(BUILD)/$@.$$seed.log || { echo "$@ seed $$seed failed"; exit 1; }; \
	done
	@echo "$@: $(words $(SEEDS)) seeds passed"

# The same bench with eight checkers, on pass 1.
lane_partition_8:
	$(VERILATOR) $(VFLAGS) --assert -GCHECKERS=8 --top-module lane_partition_tb -Mdir $(BUILD)/$@ \
	  $(PARTITION) $(COMMON) $(ROOT)/tb/models/kit_cells.sv lane_partition_tb.sv > $(BUILD)/$@.build.log
	for seed in $(SEEDS); do \
	  $(BUILD)/$@/Vlane_partition_tb +seed=$$seed > $(BUILD)/$@.$$seed.log; \
	  grep -q '^PASS' $(BUILD)/$@.$$seed.log || { echo "$@ seed $$seed failed"; exit 1; }; \
	done
	@echo "$@: $(words $(SEEDS)) seeds passed"
