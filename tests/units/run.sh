#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/units_rtl
mkdir -p $out
seeds="${SEEDS:-1 2 3}"

for unit in vsa_apb vsa_select vsa_merge vsa_result vsa_sram_256x256 vsa_sram_256x32 \
            vsa_rf_128x64 vsa_clock_gate vsa_sync vsa_reset_sync; do
  verilator --lint-only -Wall tests/units/lint.vlt rtl/vsa_pkg.sv -y rtl -y tb/models --top-module $unit rtl/$unit.sv
done

for bench in wrappers apb select merge result; do
  mkdir -p $out/$bench/obj
  verilator --binary --timing -Wno-fatal -j 3 --top-module vsa_${bench}_tb \
    -Mdir $out/$bench/obj -y rtl -y tb/models rtl/vsa_pkg.sv tests/units/vsa_${bench}_tb.sv -o sim >$out/$bench.build.log 2>&1
  for seed in $seeds; do
    $out/$bench/obj/sim +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 >$out/$bench.$seed.log
    grep -E "^vsa_" $out/$bench.$seed.log
    grep -qx PASS $out/$bench.$seed.log
  done
done
