.PHONY: check-layout check-resets

# CHECK_STAGE, CHECK_DB, CHECK_SPEF and CHECK_PARASITICS choose the database and its parasitics,
# and FLOW_OVERRIDE tightens a bound. A missing database fails the check.
check-layout:
	openroad -no_init -exit scripts/check_layout.tcl

# CHECK_RTL names files that replace the design's files of the same name.
check-resets:
	yosys -q -c scripts/check_resets.tcl
