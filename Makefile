NUM_THREADS ?= 8
PYTHON_EXE ?= python3

.PHONY: all check bench early signoff clean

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
signoff: gds views
	signoff run signoff/l1d_store.toml --out build/signoff/full

clean:
	rm -rf build/*
