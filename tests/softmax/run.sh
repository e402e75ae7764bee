#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/tb/models
work=${WORK:-$root/build/softmax_rtl/sim}
rtl_dir=${RTL:-$root/rtl}
rtl="$rtl_dir/vsa_pkg.sv $rtl_dir/vsa_softmax*.sv $rtl_dir/vsa_probe*.sv"
benches=${*:-"exp2 fp32 code gathered probe reduce"}
failed=""
mkdir -p $work

verilator --lint-only -Wall $root/tests/softmax/waivers.vlt -y $models $rtl_dir/vsa_clock_gate.sv $rtl_dir/vsa_rf_128x64.sv $rtl --top-module vsa_softmax
verilator --lint-only -Wall $root/tests/softmax/waivers.vlt -y $models $rtl_dir/vsa_clock_gate.sv $rtl --top-module vsa_probe_reduce

for bench in $benches; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -I$root/tests/softmax --top-module tb_softmax_$bench -Mdir $work/$bench \
    -y $models $rtl_dir/vsa_clock_gate.sv $rtl_dir/vsa_rf_128x64.sv $rtl $root/tests/softmax/tb_softmax_$bench.sv > $work.$bench.build.log 2>&1
  $work/$bench/Vtb_softmax_$bench > $work.$bench.log 2>&1 || true
  grep -v '^- ' $work.$bench.log | tail -n 2
  tail -n 5 $work.$bench.log | grep -q '^BENCH PASS' || failed="$failed $bench"
done

if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
