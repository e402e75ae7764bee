#!/usr/bin/env bash
set -euo pipefail

level=${1:?usage: cut_chain.sh vsa_tile|vsa_top [flop index]}
index=${2:-1000}
work=build/ownchecks/cut_$level
mkdir -p "$work"

# Tie the scan input of one flop low, which cuts whichever chain it is on.
awk -v index_wanted="$index" '
  /\.SI\(/ && ++count == index_wanted { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "cut: " $0 > "/dev/stderr" }
  { print }
' "build/$level/3_place.v" > "$work/3_place.v"

python3 scripts/scan_shift.py "$level" --netlist "$work/3_place.v" --out "$work/sim"
