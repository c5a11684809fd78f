#!/usr/bin/env bash
# Flat setup and hold over both levels

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
check_name=FLAT-TIMING
build=${BUILD:-build/base}
stage=${STAGE:-6_final}
work=${FLAT_WORK:-$build/checks/flat-timing}
source "$root/scripts/layout_views.sh"
echo "flat timing: build $build, stage $stage, clocks ${FLAT_CLOCKS:-propagated}, judging ${FLAT_JUDGE:-both}"
need_tool sta
need_tool openroad

# Take both levels' netlists and parasitics at the stage
write_views merrick_sau
top_netlist=$view_netlist
top_spef=$view_spef
top_method=$view_method
write_views sau_bank
bank_netlist=$view_netlist
bank_spef=$view_spef
bank_method=$view_method

# Take each mode's constraints
# FLAT_FUNC_SDC or FLAT_SHIFT_SDC puts another file in a mode's place.
declare -A sdc
sdc[func]=${FLAT_FUNC_SDC:-constraints/merrick_sau.func.sdc}
sdc[shift]=${FLAT_SHIFT_SDC:-constraints/merrick_sau.shift.sdc}
for mode in func shift; do
  [ -f "${sdc[$mode]}" ] || fail "${sdc[$mode]} is missing"
  echo "$mode constraints ${sdc[$mode]}"
done

# Write each mode's constraints as the top alone reads them
# Sign-off times the top with the banks as blocks, so its port budgets count from the top's own
# registers. The flat sessions take those references from the top's database at each corner.
# FLAT_BANK_VIEWS names the folder of the bank's timing views (default: the routed bank's).
bank_views=${FLAT_BANK_VIEWS:-$build/sau_bank}
top_db=$build/merrick_sau/$stage.odb
[ -f "$top_db" ] || fail "$top_db is missing"
mkdir -p "$work"
declare -A bank_lib=([SS]=$bank_views/sau_bank_slow.lib [FF]=$bank_views/sau_bank_fast.lib)
pids=()
runs=()
for mode in func shift; do
  for corner in SS FF; do
    [ -f "${bank_lib[$corner]}" ] || fail "${bank_lib[$corner]} is missing"
    libraries=$(corner_libraries $corner) || fail "a Liberty file of the $corner corner is missing"
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBS=$libraries FLAT_SDC=${sdc[$mode]} FLAT_BANK_LIB=${bank_lib[$corner]} \
      FLAT_TOP_DB=$top_db FLAT_TOP="$top_netlist $top_spef" FLAT_REFERENCE_SDC=$work/${mode}_$corner.sdc \
      timeout 1200 openroad -no_init -exit scripts/flat_reference.tcl > "$work/${mode}_${corner}_reference.log" 2>&1 &
    pids+=($!)
    runs+=("$mode $corner")
  done
done
echo "writing the port references of ${#runs[@]} sessions from $top_db"
for index in "${!pids[@]}"; do
  read -r mode corner <<< "${runs[$index]}"
  if ! wait "${pids[$index]}" || ! grep -q '^wrote ' "$work/${mode}_${corner}_reference.log"; then
    grep -E '^(ERROR|Error)' "$work/${mode}_${corner}_reference.log" | head -n 5
    fail "cannot write the $mode constraints at $corner, see $work/${mode}_${corner}_reference.log"
  fi
  grep '^port budgets' "$work/${mode}_${corner}_reference.log" | sed "s/^/$mode $corner: /"
done

# Time each mode and corner in a session of its own
runs=()
pids=()
for mode in func shift; do
  for corner in SS FF; do
    libraries=$(corner_libraries $corner) || fail "a Liberty file of the $corner corner is missing"
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_LIBS=$libraries FLAT_SDC=$work/${mode}_$corner.sdc \
      FLAT_TOP="$top_netlist $top_spef" FLAT_BANK="$bank_netlist $bank_spef" \
      timeout 1200 sta -no_init -exit scripts/flat_timing.tcl > "$work/${mode}_$corner.log" 2>&1 &
    pids+=($!)
    runs+=("$mode $corner")
  done
done
echo "timing ${#runs[@]} sessions in sta"
statuses=()
for pid in "${pids[@]}"; do
  wait "$pid"
  statuses+=($?)
done

# Judge each session
# Slack is in ps. Setup and hold are both judged at both corners.
failures=0
printf '%-6s %-6s %10s %12s %8s %10s %12s %8s\n' mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing
for index in "${!runs[@]}"; do
  read -r mode corner <<< "${runs[$index]}"
  log=$work/${mode}_$corner.log
  grep -E '^(ERROR|Error|UNCLOCKED)' "$log" | sed 's/^/    /'
  line=$(grep -E "^FLAT $mode $corner " "$log" | tail -n 1)
  if [ "${statuses[$index]}" -ne 0 ] || [ -z "$line" ]; then
    echo "FAIL  $mode $corner: sta exited with status ${statuses[$index]} and gave no slack, see $log"
    failures=$((failures + 1))
    continue
  fi
  read -r _ _ _ _ setup_wns _ setup_tns _ setup_failing _ hold_wns _ hold_tns _ hold_failing _ unclocked _ endpoints <<< "$line"
  [[ $endpoints =~ ^[0-9]+$ ]] || fail "cannot read '$line' in $log"
  printf '%-6s %-6s %10s %12s %8s %10s %12s %8s\n' "$mode" "$corner" "$setup_wns" "$setup_tns" "$setup_failing" \
    "$hold_wns" "$hold_tns" "$hold_failing"
  verdict=PASS
  # Before the clock trees (FLAT_JUDGE=setup) hold is reported but not judged, since it is repaired
  # only once the trees are built.
  judged_failing=$hold_failing
  judged_wns=$hold_wns
  if [ "${FLAT_JUDGE:-both}" = setup ]; then
    judged_failing=0
    judged_wns=0
  fi
  if [ "$setup_failing" -ne 0 ] || [ "$judged_failing" -ne 0 ] || [ "$unclocked" -ne 0 ] \
      || awk -v s="$setup_wns" -v h="$judged_wns" 'BEGIN { exit !(s < 0 || h < 0) }'; then
    verdict=FAIL
    failures=$((failures + 1))
  fi
  runs[$index]="$verdict  $mode $corner: setup WNS $setup_wns ps (TNS $setup_tns, $setup_failing endpoints), hold WNS $hold_wns ps (TNS $hold_tns, $hold_failing endpoints), $unclocked clock sinks without a clock, $endpoints endpoints"
done
for run in "${runs[@]}"; do
  [[ $run =~ ^(PASS|FAIL) ]] && echo "$run"
done
grep -h '^UPDATE ' "$work"/func_SS.log "$work"/func_FF.log | sed 's/^UPDATE /update path: /'

echo "parasitics: top $top_method, bank $bank_method"
if [ $failures -gt 0 ]; then
  echo "$check_name FAIL"
  exit 1
fi
echo "$check_name PASS"
