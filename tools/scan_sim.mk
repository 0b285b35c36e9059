# SCAN SHIFT SIMULATION
# The final netlists in poppy, with the cells' timing paths off (the scan
# check judges order and polarity, not delay): $(1) bench top, $(2) file
# list, $(3) log.
run_scan_sim = $(POPPY) sim -f $(2) --top $(1) --seed 1 -nospecify --threads $(THREADS) > $(3) 2>&1
