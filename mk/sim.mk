SCAN_NETLIST ?= $(FLOW_BUILD)/place/l1d_store.odb
SCAN_CHAINS ?= $(FLOW_BUILD)/scan/chains.txt
COMPARE_BASE ?= 690b5d3
COMPARE_SEED ?= 1

.PHONY: sim-reset sim-scan compare-base

sim-reset:
	scripts/sim_reset.sh

# SCAN_NETLIST takes a Verilog netlist or a database, whose netlist is written first.
sim-scan:
	scripts/sim_scan.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

compare-base:
	scripts/compare_base.sh $(COMPARE_BASE) $(COMPARE_SEED)
