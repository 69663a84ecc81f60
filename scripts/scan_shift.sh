#!/usr/bin/env bash
# Scan shift simulation, one Icarus run per chain on the kit's cell models
# usage: scan_shift.sh NAME (reads build/scan_shift/NAME.v and NAME.chains)
set -euo pipefail
name=$1
dir=build/scan_shift
stdcell=$PLATFORM_DIR/verilog/stdcell
jobs=${SCAN_JOBS:-2}

# Cell models
tclsh scripts/asap7_lvt_models.tcl $dir/asap7_lvt.v $stdcell/asap7sc7p5t_*_RVT_*.v
if ! iverilog -g2012 -s scan_shift_tb -o $dir/$name.vvp scripts/scan_shift_tb.sv $dir/$name.v \
     $stdcell/asap7sc7p5t_*_RVT_*.v $dir/asap7_lvt.v tb/models/fakeram_256x128.sv 2> $dir/$name.compile.log; then
  grep error $dir/$name.compile.log | head
  echo "SCAN SHIFT FAIL: $name does not compile"
  exit 1
fi

# Chains in parallel, at most two hours each
chains=$(wc -l < $dir/$name.chains)
rm -f $dir/$name.chain*.log
seq 0 $((chains - 1)) | xargs -P $jobs -I{} sh -c \
  "timeout 7200 vvp -n $dir/$name.vvp +chains=$dir/$name.chains +chain={} > $dir/$name.chain{}.log 2>&1" || true

failed=0
for ((chain = 0; chain < chains; chain++)); do
  if ! grep -h "^chain $chain .*PASS" $dir/$name.chain$chain.log; then
    grep -h "^chain $chain " $dir/$name.chain$chain.log || echo "chain $chain: no result (see $dir/$name.chain$chain.log)"
    failed=1
  fi
done
if ((failed)); then
  echo "SCAN SHIFT FAIL: $name"
  exit 1
fi
echo "SCAN SHIFT PASS: $name, $chains chains"
