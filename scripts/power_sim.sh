# Gate-level workload run of vtu and its two window traces, sourced by
# idle_power.sh and power.sh once they have set name, netlist_arg, database,
# work, timeout_s and fail

# Netlist
# A netlist given as an .odb is written out first, so that it matches the
# database exactly.
if [[ $netlist_arg == *.odb ]]; then
  [[ -s $netlist_arg ]] || fail "database $netlist_arg missing or empty"
  netlist=$work/$(basename "$netlist_arg" .odb).v
  cat > "$work/write_netlist.tcl" <<EOF
read_db $(realpath "$netlist_arg")
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
EOF
  "$OPENROAD" -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write $netlist_arg as Verilog (see $work/write_netlist.log)"
else
  netlist=$netlist_arg
fi
[[ -s $netlist ]] || fail "netlist $netlist missing or empty"
grep -q '^ *module vtu *(' "$netlist" || fail "no module vtu in $netlist"
echo "$name: netlist $netlist, database $database"

# Cell models
# The kit has behavioural models for RVT only. They are copied for LVT and
# SLVT under the renamed suffix, with each primitive defined once and the flop
# primitives swapped for the modules in idle_power_tb.sv. Only output pins are
# traced, because an input pin takes the activity of its net's driver and the
# full trace nearly doubles the build time.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$work/cells.v
shopt -s nullglob
kit_files=("$kit"/asap7sc7p5t_*_RVT_*.v)
shopt -u nullglob
[[ ${#kit_files[@]} -gt 0 && -s $kit/empty.v ]] || fail "kit cell models not found in $kit"
{
  echo "// Run-time copy of the cell models in $kit, written by scripts/power_sim.sh"
  for vt in R L SL; do
    cat "${kit_files[@]}" "$kit/empty.v" | awk -v vt="$vt" '
      /^primitive/ {
        name = $2
        skip = (vt != "R" || name in defined)
        defined[name] = 1
      }
      /^primitive/, /^endprimitive/ {
        if (!skip) print
        next
      }
      /^module/ {
        sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt)
        ports = 1
        print
        next
      }
      ports && !/^[ \t]*output/ {
        print "/*verilator tracing_off*/"
        ports = 0
      }
      /^endmodule/ { print "/*verilator tracing_on*/" }
      {
        sub(/^[ \t]*altos_dff \(/, "\tidle_power_dff state (")
        sub(/^[ \t]*altos_dff_sr_0 \(/, "\tidle_power_dff_sr state (")
        print
      }'
  done
} > "$cells" || fail "cannot write $cells"
flop_models=$(grep -cE '^module (DFF|SDF)' "$cells")
swapped=$(grep -cE '^[[:space:]]+idle_power_dff(_sr)? state \(' "$cells")
[[ $flop_models -gt 0 && $swapped -eq $flop_models ]] \
  || fail "cell models: $swapped flop primitives swapped in $flop_models flop models"
missing=$(comm -23 \
  <(grep -oE '^ *[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL) ' "$netlist" | tr -d ' ' | sort -u) \
  <(grep -oE '^module [A-Za-z0-9_]+' "$cells" | awk '{print $2}' | sort -u))
[[ -z $missing ]] || fail "no model for cells: $(echo $missing)"

# Gate-level build
# Unknowns start and stay at 0, so every run gives the same activity. The build
# is reused while its inputs and options are unchanged.
macros=(tb/fakeram_256x128.sv tb/fakeram7_64x28.sv tb/fakeram7_64x256.sv)
for model in "${macros[@]}" tb/vtu_tb.sv scripts/idle_power_tb.sv; do
  [[ -s $model ]] || fail "$model missing"
done
sim_options=(--binary --timing -j 2 --top-module idle_power_tb
  --trace-vcd --trace-underscore --x-assign 0 --x-initial 0
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
sim_sources=("$cells" "$netlist" "${macros[@]}" tb/vtu_tb.sv scripts/idle_power_tb.sv)
build_key=$( { verilator --version; echo "${sim_options[@]}"; sha256sum "${sim_sources[@]}" | cut -d' ' -f1; } | sha256sum)
build_start=$(date +%s)
if [[ -x $work/obj/sim && $(cat "$work/obj/build_key" 2>/dev/null) == "$build_key" ]]; then
  echo "$name: gate-level build unchanged, reused"
else
  rm -rf "$work/obj"
  timeout "$timeout_s" verilator "${sim_options[@]}" -Mdir "$work/obj" -o sim "${sim_sources[@]}" \
    > "$work/build.log" 2>&1
  status=$?
  [[ $status -eq 124 ]] && fail "gate-level build timed out after $timeout_s s"
  [[ $status -eq 0 && -x $work/obj/sim ]] || fail "gate-level build failed (see $work/build.log)"
  echo "$build_key" > "$work/obj/build_key"
fi
build_s=$(( $(date +%s) - build_start ))

# Workload run
# The bench must pass on the gates, and its marks give the two windows.
run_start=$(date +%s)
timeout 600 "$work/obj/sim" +test=workload > "$work/workload.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "workload run timed out"
[[ $status -eq 0 ]] && grep -q '^BENCH PASS' "$work/workload.log" \
  || fail "workload run did not pass on the gates (see $work/workload.log)"
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3; count++ }
    END { if (count == 1 && value ~ /^[0-9]+(\.[0-9]+)?$/) print value; else exit 1 }' "$work/workload.log"
}
steady_start=$(figure steady_start_ns) || fail "no steady_start_ns in $work/workload.log"
steady_end=$(figure steady_end_ns) || fail "no steady_end_ns in $work/workload.log"
idle_start=$(figure idle_start_ns) || fail "no idle_start_ns in $work/workload.log"
idle_end=$(figure idle_end_ns) || fail "no idle_end_ns in $work/workload.log"
echo "$name: steady window $steady_start to $steady_end ns, idle window $idle_start to $idle_end ns"
awk -v a="$steady_start" -v b="$steady_end" -v c="$idle_start" -v d="$idle_end" \
  'BEGIN { exit !(a < b && b <= c && c < d) }' || fail "windows out of order"

# Window traces
# Each window is traced by a run of its own that stops at the window's end.
rm -f "$work"/steady.vcd "$work"/idle.vcd
trace() {
  timeout 600 "$work/obj/sim" +test=workload +trace_file="$work/$1.vcd" \
    +window_start_ns="$2" +window_end_ns="$3" > "$work/$1.log" 2>&1
}
trace steady "$steady_start" "$steady_end" &
steady_job=$!
trace idle "$idle_start" "$idle_end" &
idle_job=$!
wait "$steady_job" || fail "steady trace run failed (see $work/steady.log)"
wait "$idle_job" || fail "idle trace run failed (see $work/idle.log)"
for window in steady idle; do
  grep -q "^TRACE $work/$window.vcd " "$work/$window.log" || fail "$window trace run ended early (see $work/$window.log)"
  [[ -s $work/$window.vcd ]] || fail "no trace $work/$window.vcd"
done
python3 scripts/vcd_ids.py "$work"/steady.vcd "$work"/idle.vcd || fail "cannot rename the traces' '#' codes"
run_s=$(( $(date +%s) - run_start ))
echo "$name: gate-level build $build_s s, workload run and traces $run_s s"
