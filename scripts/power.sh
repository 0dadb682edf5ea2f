#!/usr/bin/env bash
# Power of vtu at full load and idle, at TT and SS, for hand-off
set -uo pipefail
cd "$(dirname "$0")/.."

netlist_arg=${1:-${NETLIST:-build/vtu/6_final.v}}
database=${2:-${POWER_DB:-build/vtu/final.odb}}
spef_dir=${SPEF_DIR:-build/signoff/vtu/parasitics}
out=${POWER_DIR:-build/power}
timeout_s=${POWER_TIMEOUT:-1800}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OPENROAD=${OPENROAD:-openroad}
export FLOW_HOME

name=power
fail() {
  echo "$name: FAIL $*"
  exit 1
}

[[ -s $database ]] || fail "database $database missing or empty"
corners=(TT SS)
for corner in "${corners[@]}"; do
  [[ -s $spef_dir/$corner.spef ]] || fail "no SPEF $spef_dir/$corner.spef (set SPEF_DIR)"
done
spef_dir=$(realpath "$spef_dir")
mkdir -p "$out" || fail "cannot make $out"
out=$(realpath "$out")
rm -f "$out/power.txt" "$out"/{TT,SS}.log

# SRAM figures
limits=signoff/vtu.limits.toml
macro_mw=$(python3 - "$limits" <<'EOF'
import sys, tomllib
with open(sys.argv[1], "rb") as f:
    table = tomllib.load(f)["power"]["macro_mw"]
print(" ".join(f"{master} {float(mw)}" for master, mw in sorted(table.items())))
EOF
) || fail "no [power.macro_mw] table in $limits"
echo "$name: SRAM figures from $limits: $macro_mw"

# Workload run and traces
# The gate-level build is the same as idle-power's, but in a folder of its
# own, because the two can run at the same time, and a shared folder broke
# idle-power's build when they did on run 09.
work=${POWER_SIM_DIR:-build/power/sim}
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
source scripts/power_sim.sh

# Corners
# One session a corner, both at once (about 3 GB each).
power_start=$(date +%s)
pids=()
for corner in "${corners[@]}"; do
  CORNER=$corner POWER_DB=$(realpath "$database") SDC_FILE=$PWD/flow/constraints/vtu_func.sdc \
    SPEF_FILE=$spef_dir/$corner.spef MACRO_MW=$macro_mw \
    STEADY_VCD=$work/steady.vcd IDLE_VCD=$work/idle.vcd VCD_SCOPE=idle_power_tb/bench/dut \
    timeout "$timeout_s" "$OPENROAD" -no_init -exit -threads 1 scripts/power.tcl \
    > "$out/$corner.log" 2>&1 &
  pids+=($!)
done
failed=()
for index in "${!corners[@]}"; do
  wait "${pids[$index]}" || failed+=("${corners[$index]}")
done
for corner in "${failed[@]}"; do
  grep -m1 -E '^(Error|\[ERROR)' "$out/$corner.log"
done
[[ ${#failed[@]} -eq 0 ]] || fail "power analysis failed at ${failed[*]} (see $out/${failed[0]}.log)"
power_s=$(( $(date +%s) - power_start ))

# Table
figure() {
  awk -v corner="$1" -v window="$2" -v field="$3" '
    $1 == "power" && $2 == corner && $3 == window {
      for (i = 4; i < NF; i += 2)
        if ($i == field) { value = $(i + 1); count++ }
    }
    END { if (count == 1 && value ~ /^[0-9]+(\.[0-9]+)?$/) print value; else exit 1 }' "$out/$1.log"
}
copies=96
declare -A label=([steady]="full load" [idle]="idle")
rows=()
for window in steady idle; do
  for corner in "${corners[@]}"; do
    cells=$(figure "$corner" "$window" cells) || fail "no cell power for $window at $corner in $out/$corner.log"
    srams=$(figure "$corner" "$window" srams) || fail "no SRAM power for $window at $corner in $out/$corner.log"
    rows+=("$(awk -v label="${label[$window]}" -v corner="$corner" -v cells="$cells" -v srams="$srams" -v copies="$copies" 'BEGIN {
      total = cells + srams
      printf "%-10s %-6s %9.2f %9.2f %9.2f %13.3f", label, corner, cells, srams, total, total * copies / 1000
    }')")
  done
done
{
  echo "vtu power, netlist $netlist"
  echo "full load: steady window $steady_start to $steady_end ns, idle: idle window $idle_start to $idle_end ns"
  echo "wires from $spef_dir, SRAMs at [power.macro_mw] times their ce_in duty"
  printf "%-10s %-6s %9s %9s %9s %13s\n" window corner "cells mW" "SRAMs mW" "block mW" "$copies copies W"
  printf "%s\n" "${rows[@]}"
} > "$out/power.txt" || fail "cannot write $out/power.txt"
cat "$out/power.txt"
echo "$name: written to $out/power.txt (build $build_s s, runs $run_s s, power $power_s s)"
