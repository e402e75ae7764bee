#!/usr/bin/env bash
set -euo pipefail

level=${1:?usage: reset_x.sh vsa_top|vsa_tile [rtl directory]}
rtl=${2:-rtl}
work=build/ownchecks/reset_$level
start=$(date +%s)
rm -rf "$work"
mkdir -p "$work"

# RTL SOURCES
if [ "$level" = vsa_tile ]; then
  sources="$rtl/vsa_pkg.sv $(ls "$rtl"/vsa_tile*.sv | tr '\n' ' ')$rtl/vsa_fp8_product.sv $rtl/vsa_clock_gate.sv"
  defines=-DTILE_LEVEL
else
  sources="$rtl/vsa_pkg.sv $(ls "$rtl"/*.sv | grep -v /vsa_pkg.sv | tr '\n' ' ')"
  defines=
fi

# ELABORATION
# Icarus aborts on vsa_band (member selects of an unpacked struct array), so
# the top is elaborated by read_slang and simulated as the processed design.
# Its if-else becomes a mux, which passes X where the RTL would take the else
# branch, so this is the stricter of the two.
if [ "$level" = vsa_top ]; then
  cat > "$work/elaborate.ys" <<EOF
read_verilog -sv -lib $(ls tb/models/*.v | tr '\n' ' ')
read_slang $sources --top vsa_top
hierarchy -top vsa_top
proc
flatten
opt_clean
write_verilog -noattr $work/vsa_top_elaborated.v
EOF
  yosys -q -l "$work/yosys.log" "$work/elaborate.ys" > /dev/null \
    || { tail -20 "$work/yosys.log"; echo "reset_x: $level FAIL, read_slang did not elaborate"; exit 1; }
  sources=$work/vsa_top_elaborated.v
fi

# SIMULATION
iverilog -g2012 $defines -s reset_x_tb -o "$work/sim.vvp" tests/reset/reset_x_tb.sv $sources tb/models/*.v \
  > "$work/iverilog.log" 2>&1 || { cat "$work/iverilog.log"; echo "reset_x: $level FAIL, Icarus did not build"; exit 1; }
vvp -n "$work/sim.vvp" > "$work/vvp.log" 2>&1 || true
grep -v "finish called" "$work/vvp.log"

if grep -q "RESET_X PASS" "$work/vvp.log"; then
  echo "reset_x: $level PASS in $(( $(date +%s) - start )) s"
else
  echo "reset_x: $level FAIL in $(( $(date +%s) - start )) s"
  exit 1
fi
