# Unit benches of the partition RTL, run in Verilator with a few seeds each.
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/part_unit
SEEDS ?= 1 2 3 4 5 6 7 8
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

BENCHES := async_fifo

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
