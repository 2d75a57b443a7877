# The base flow's makefile is read after this one, so its names are not used in rules here.
ECO_TOP := l1d_store
ECO_BASE_BUILD ?= build/flow
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_FLOW := $(ECO_BUILD)/flow
ECO_STAMPS := $(ECO_BUILD)/inputs
ECO_BASE ?= $(ECO_BASE_BUILD)/final/$(ECO_TOP).odb
ECO_THREADS ?= $(NUM_THREADS)

ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED := rtl tb sim model tests design.json

.PHONY: eco-source eco-synth eco-bench eco eco-gds eco-equiv eco-signoff eco-sim-scan

# INPUT STAMPS
# As for the base flow, a step reruns when the content of its inputs changes.
define eco_stamp
$(ECO_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_stamp,source,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' 2>/dev/null | sort)))
$(eval $(call eco_stamp,synth,flow/synth.tcl flow/settings.tcl))
$(eval $(call eco_stamp,eco,eco/eco.tcl flow/settings.tcl flow/common.tcl))
$(eval $(call eco_stamp,gds,flow/finish.py))

# PATCHED SOURCES
# The copy's design.json names the copied files, so that synthesis and the bench read the patched
# RTL. The specification and the constraints stay those of the repository.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(PYTHON_EXE) -c 'import json, sys; \
	  root, path = sys.argv[1], sys.argv[1] + "/design.json"; \
	  design = json.load(open(path)); \
	  moved = lambda names: [root + "/" + name for name in names]; \
	  design["files"] = moved(design["files"]); \
	  design["inc"] = moved(design["inc"]); \
	  design["model"] = root + "/" + design["model"]; \
	  [design["bench"].__setitem__(key, moved(design["bench"][key])) for key in ("files", "inc", "data")]; \
	  json.dump(design, open(path, "w"), indent=2)' $(ECO_SOURCE)

# SYNTHESIS
eco-synth: $(ECO_FLOW)/synth/$(ECO_TOP).v

$(ECO_FLOW)/synth/$(ECO_TOP).v: $(ECO_STAMPS)/synth.sha $(ECO_SOURCE)/design.json
	mkdir -p $(ECO_FLOW)/synth
	FLOW_BUILD=$(ECO_FLOW) FLOW_DESIGN=$(ECO_SOURCE)/design.json NUM_THREADS=1 \
	  yosys -c flow/synth.tcl > $(ECO_FLOW)/synth/synth.log 2>&1 || { tail -n 40 $(ECO_FLOW)/synth/synth.log; exit 1; }
	cat $(ECO_FLOW)/synth/counts.txt

# BENCH
eco-bench: $(ECO_SOURCE)/design.json
	signoff run signoff/l1d_store_eco.toml --only design,bench -j $(ECO_THREADS) --out $(ECO_BUILD)/signoff_bench

# PATCH ON THE BASE LAYOUT
# The base database is copied first, so that the ECO never writes into the base's build folder.
# ECO_STAGE=logic stops after the netlist patch.
eco: $(ECO_FLOW)/final/$(ECO_TOP).odb

$(ECO_FLOW)/final/$(ECO_TOP).odb: $(ECO_STAMPS)/eco.sha $(ECO_FLOW)/synth/$(ECO_TOP).v $(ECO_BASE)
	mkdir -p $(ECO_FLOW)/base $(ECO_FLOW)/eco $(ECO_FLOW)/final
	cp $(ECO_BASE) $(ECO_FLOW)/base/$(ECO_TOP).odb
	cp $(ECO_BASE_BUILD)/cts/chains.txt $(ECO_FLOW)/base/chains.txt
	FLOW_BUILD=$(ECO_FLOW) NUM_THREADS=$(ECO_THREADS) ECO_BASE=$(ECO_FLOW)/base/$(ECO_TOP).odb ECO_CHAINS=$(ECO_FLOW)/base/chains.txt \
	  openroad -no_init -exit eco/eco.tcl > $(ECO_FLOW)/eco/eco.log 2>&1 || { tail -n 40 $(ECO_FLOW)/eco/eco.log; exit 1; }
	grep -v '^  ' $(ECO_FLOW)/eco/patch.txt

eco-gds: $(ECO_FLOW)/final/$(ECO_TOP).gds

$(ECO_FLOW)/final/$(ECO_TOP).gds: $(ECO_STAMPS)/gds.sha $(ECO_FLOW)/final/$(ECO_TOP).odb
	$(PYTHON_EXE) flow/finish.py $(ECO_FLOW) > $(ECO_FLOW)/final/gds.log 2>&1 || { tail -n 20 $(ECO_FLOW)/final/gds.log; exit 1; }

# EQUIVALENCE
# The patched layout against the ECO's own synthesis.
eco-equiv: $(ECO_FLOW)/final/$(ECO_TOP).odb
	signoff run signoff/l1d_store_eco.toml --only equiv -j $(ECO_THREADS) --out $(ECO_BUILD)/signoff_equiv

# SIGN-OFF OF THE REVISION
eco-signoff: $(ECO_FLOW)/final/$(ECO_TOP).gds $(ECO_SOURCE)/design.json
	signoff run signoff/l1d_store_eco.toml --out $(ECO_BUILD)/signoff --record -j 8

eco-sim-scan: $(ECO_FLOW)/final/$(ECO_TOP).odb
	$(MAKE) --no-print-directory sim-scan SCAN_NETLIST=$(ECO_FLOW)/final/$(ECO_TOP).v SCAN_CHAINS=$(ECO_FLOW)/final/chains.txt
