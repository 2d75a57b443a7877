#!/usr/bin/env bash
set -euo pipefail

base=${1:-690b5d3}
seed=${2:-1}
build=build/sim/compare
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rm -rf $build/base $build/current
mkdir -p $build/base $build/current

# SOURCES
git archive $base rtl design.json | tar -x -C $build/base
base_rtl=$(jq -r '.files[]' $build/base/design.json | sed "s|^|$build/base/|")
current_rtl=$(jq -r '.files[]' design.json)

# BUILD AND RUN BOTH
for revision in base current; do
  if [ $revision = base ]; then rtl=$base_rtl; else rtl=$current_rtl; fi
  iverilog -g2012 -s compare_bench -o $build/$revision/bench.vvp \
    sim/compare_bench.sv $rtl sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv $kit_cells \
    > $build/$revision/compile.log 2>&1 || { tail -n 40 $build/$revision/compile.log; exit 1; }
done

for revision in base current; do
  vvp -n $build/$revision/bench.vvp +seed=$seed +core_trace=$build/$revision/core.txt \
    +fabric_trace=$build/$revision/fabric.txt > $build/$revision/run.log 2>&1 &
done
wait

# COMPARISON
# The traces start at the first st0_ready and the first ahb_hreadyout of each run, which
# absorbs the two cycles that the reset synchronizers gained.
status=0
for trace in core fabric; do
  for revision in base current; do
    grep -q '^COMPARE RUN DONE' $build/$revision/run.log || { tail $build/$revision/run.log; exit 1; }
    [ -s $build/$revision/$trace.txt ] || { echo "$revision $trace trace is empty"; exit 1; }
  done
  cycles=$(wc -l < $build/current/$trace.txt)
  if cmp -s $build/base/$trace.txt $build/current/$trace.txt; then
    echo "$trace outputs: $cycles cycles compared, identical"
  else
    echo "$trace outputs: first mismatch"
    diff $build/base/$trace.txt $build/current/$trace.txt | head -n 4
    status=1
  fi
done
echo "base $base ($(git rev-parse --short $base)), seed $seed"

# A copy of the current RTL with snp_ack delayed by one register gave its first mismatch at
# aligned cycle 1443, as it should.
exit $status
