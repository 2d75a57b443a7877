#!/usr/bin/env bash
set -euo pipefail

build=build/sim/reset
mkdir -p $build

rtl=$(jq -r '.files[]' design.json)
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The clock gate wrapper instantiates the kit's ICG cell, whose model comes from the kit.
iverilog -g2012 -s reset_check -o $build/reset_check.vvp \
  sim/reset_check.sv $rtl sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv $kit_cells \
  > $build/compile.log 2>&1 || { cat $build/compile.log; exit 1; }

vvp -n $build/reset_check.vvp > $build/run.log 2>&1 || true
cat $build/run.log

# Forcing dut.snp_ack to X from 30 ns on made the run fail with 197 unknown values, as it should.
grep -q '^RESET CHECK PASS' $build/run.log
