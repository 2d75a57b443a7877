#!/usr/bin/env bash
set -euo pipefail

netlist=${1:-build/flow/place/l1d_store.odb}
chains=${2:-build/flow/scan/chains.txt}
build=build/sim/scan
mkdir -p $build
start=$(date +%s)

# NETLIST
if [[ $netlist == *.odb ]]; then
  printf 'read_db %s\nwrite_verilog %s\n' $netlist $build/l1d_store.v > $build/write_netlist.tcl
  openroad -no_init -threads 1 -exit $build/write_netlist.tcl > $build/write_netlist.log 2>&1 \
    || { cat $build/write_netlist.log; exit 1; }
  netlist=$build/l1d_store.v
fi

# CELL MODELS
# The kit models the RVT cells only, and the other flavours have the same functions under
# their own names. Flop outputs get 20 ps, because the clock gates have no delay and would
# otherwise race the data that they clock.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=$build/cells.v
: > $models
for flavour in R L SL; do
  for file in $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v $kit/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' $file >> $models
  done
done

# CHAIN LENGTHS
lengths=$(awk '{ printf "+length%d=%d ", $1, $2 }' $chains)
[ $(wc -l < $chains) -eq 16 ] || { echo "$chains lists $(wc -l < $chains) chains, not 16"; exit 1; }

iverilog -g2012 -s scan_check -o $build/scan_check.vvp \
  sim/scan_check.sv $netlist $models sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
  > $build/compile.log 2>&1 || { tail -n 40 $build/compile.log; exit 1; }

vvp -n $build/scan_check.vvp $lengths > $build/run.log 2>&1 || true
cat $build/run.log
echo "netlist $netlist, $(( $(date +%s) - start )) s"

# A copy of the netlist with SI of the first flop of chain 5 tied low failed with 301 wrong
# values and no marker on that chain, as it should. So did an older placement's netlist against
# a newer chain list (chain 0 marker after 320 shifts, 322 listed).
grep -q '^SCAN CHECK PASS' $build/run.log
