NUM_THREADS ?= 8
PYTHON_EXE ?= python3

.PHONY: all check bench early signoff signoff-run sim-scan-final clean

all: place

include $(sort $(wildcard mk/*.mk))

# CHECKS THAT CI RUNS
check:
	scripts/run_checks.sh bench place check-floorplan early

bench:
	signoff run signoff/l1d_store.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/bench

early: place
	signoff run signoff/l1d_store.toml --early build/flow/place/l1d_store.odb --out build/signoff/early

# FULL SIGN-OFF
# The project's own checks run after sign-off on the final netlist and layout, and every one is counted.
# The snoop-hold revision follows on the base's final database.
signoff: gds views
	scripts/run_checks.sh signoff-run sim-reset sim-scan-final check-layout check-resets eco-signoff eco-sim-scan

signoff-run: gds views
	signoff run signoff/l1d_store.toml --out build/signoff/full --record -j 8

sim-scan-final:
	$(MAKE) --no-print-directory sim-scan SCAN_NETLIST=$(FLOW_BUILD)/final/l1d_store.v SCAN_CHAINS=$(FLOW_BUILD)/cts/chains.txt

clean:
	rm -rf build/*
