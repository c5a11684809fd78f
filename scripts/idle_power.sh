#!/usr/bin/env bash
# Idle against full-load standard-cell power

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
check_name=IDLE-POWER
build=${BUILD:-build/base}
stage=${STAGE:-6_final}
work=${POWER_WORK:-$build/checks/idle-power}
limit_pct=15
source "$root/scripts/layout_views.sh"
echo "idle power: build $build, stage $stage, limit $limit_pct% of full load"
need_tool verilator
need_tool sta
need_tool perl

# Take both levels' netlists and parasitics at the stage
# At 1_synth the synthesized netlists are simulated and timed with pin loads alone.
if [ "$stage" = 1_synth ]; then
  top_netlist=$build/merrick_sau/1_synth.v
  bank_netlist=$build/sau_bank/1_synth.v
  top_spef=none
  bank_spef=none
  top_method="none, synthesized netlist"
  bank_method=$top_method
  for file in "$top_netlist" "$bank_netlist"; do
    [ -f "$file" ] || fail "$file is missing"
  done
else
  write_views merrick_sau
  top_netlist=$view_netlist
  top_spef=$view_spef
  top_method=$view_method
  write_views sau_bank
  bank_netlist=$view_netlist
  bank_spef=$view_spef
  bank_method=$view_method
fi
bench=${POWER_BENCH:-tb/merrick_sau_tb.sv}
for file in "$bench" model/fakeregfile_128x64.v scripts/power_main.cpp constraints/merrick_sau.func.sdc; do
  [ -f "$file" ] || fail "$file is missing"
done

# Name the windows, each NAME=START_FIGURE:END_FIGURE
# The first is full load, the second idle.
read -r -a windows <<< "${POWER_WINDOWS:-load=load_start_ns:load_end_ns idle=idle_start_ns:idle_end_ns}"
[ ${#windows[@]} -eq 2 ] || fail "POWER_WINDOWS names ${#windows[@]} windows, expected 2"
echo "full load window ${windows[0]}, idle window ${windows[1]}"

# Trace only ports
# Activity is read onto the pins of cells and of the design, so the nets declared inside modules
# and the cells' own variables are left out of the trace, which keeps the model small. Tracing is
# turned on again after the declarations, since it is off for instances below as well.
write_cell_models
mkdir -p "$work/src"
ports_only='
/^ *module / { delete port; off = 0 }
/^ *(input|output|inout) / {
  line = $0
  sub(/^ *(input|output|inout) +(\[[^]]*\] +)?/, "", line)
  sub(/;.*/, "", line)
  count = split(line, names, / *, */)
  for (i = 1; i <= count; i++) port[names[i]] = 1
}
/^ *(wire|reg) / {
  line = $0
  sub(/^ *(wire|reg) +(\[[^]]*\] +)?/, "", line)
  sub(/ *;.*/, "", line)
  if (!off && !(line in port)) { print "/*verilator tracing_off*/"; off = 1 }
  print
  next
}
off && !/^ *$/ { print "/*verilator tracing_on*/"; off = 0 }
{ print }'
sources=()
for file in "$cell_models" "$bank_netlist" "$top_netlist"; do
  name=$(basename "$(dirname "$file")")_$(basename "$file")
  awk "$ports_only" "$file" > "$work/src/$name" || fail "cannot prepare $file"
  sources+=("$work/src/$name")
done

# Build the bench around the netlists, unless it was built from the same files and options
options=(--cc --exe --build --timing -j 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
  --top-module merrick_sau_tb --trace-saif --trace-depth 4 --trace-underscore)
stamp=$work/build.sha256
{
  echo "${options[*]}"
  sha256sum "${sources[@]}" model/fakeregfile_128x64.v "$bench" scripts/power_main.cpp
} > "$stamp.new"
if [ -x "$work/obj/power_tb" ] && cmp -s "$stamp.new" "$stamp"; then
  echo "bench model is up to date"
  rm "$stamp.new"
else
  echo "building the bench around the netlists in Verilator"
  rm -rf "$work/obj"
  start=$(date +%s)
  if ! verilator "${options[@]}" -Mdir "$work/obj" -o power_tb "$root/scripts/power_main.cpp" \
      "${sources[0]}" model/fakeregfile_128x64.v "${sources[1]}" "${sources[2]}" "$bench" > "$work/build.log" 2>&1; then
    grep -E '%Error' "$work/build.log" | head -n 20
    fail "the bench does not build, see $work/build.log"
  fi
  mv "$stamp.new" "$stamp"
  echo "built in $(( $(date +%s) - start )) s"
fi

# Run the workload once to find its windows
run="+test=workload +seed=1"
echo "running $run"
# shellcheck disable=SC2086
"$work/obj/power_tb" $run > "$work/workload.log" 2>&1
status=$?
grep -E '^(FIGURE|ERROR|BENCH)' "$work/workload.log" | sed 's/^/    /'
[ $status -eq 0 ] || fail "the bench exited with status $status, see $work/workload.log"
[ "$(grep -v '^- ' "$work/workload.log" | tail -n 1)" = "BENCH PASS" ] || fail "the bench did not pass on the netlists"
figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$work/workload.log" | tail -n 1)
  [ -n "$value" ] || return 1
  echo "$value"
}
window_args=()
names=()
for window in "${windows[@]}"; do
  [[ $window =~ ^([a-z]+)=([a-z_]+):([a-z_]+)$ ]] || fail "cannot read window '$window'"
  name=${BASH_REMATCH[1]}
  start_figure=${BASH_REMATCH[2]}
  end_figure=${BASH_REMATCH[3]}
  start_ns=$(figure "$start_figure") || fail "the bench printed no FIGURE $start_figure"
  end_ns=$(figure "$end_figure") || fail "the bench printed no FIGURE $end_figure"
  start_ps=$(awk -v t="$start_ns" 'BEGIN { printf "%.0f", t * 1000 }')
  end_ps=$(awk -v t="$end_ns" 'BEGIN { printf "%.0f", t * 1000 }')
  [ "$end_ps" -gt "$start_ps" ] || fail "window $name ends at $end_ns ns, before its start at $start_ns ns"
  echo "window $name: $start_ns ns to $end_ns ns ($(( (end_ps - start_ps) / 1250 )) cycles)"
  window_args+=("+window=$work/$name.saif,$start_ps,$end_ps")
  names+=("$name")
done

# Run it again, tracing each window into its own activity file
echo "running $run with activity traced in both windows"
rm -f "$work"/*.saif
# shellcheck disable=SC2086
"$work/obj/power_tb" $run "${window_args[@]}" > "$work/traced.log" 2>&1
status=$?
grep -E '^(ACTIVITY|ERROR)' "$work/traced.log" | sed 's/^/    /'
[ $status -eq 0 ] || fail "the traced run exited with status $status, see $work/traced.log"
[ "$(grep -v '^- ' "$work/traced.log" | tail -n 1)" = "BENCH PASS" ] || fail "the traced run did not pass"

# Quote names that hold the path divider
# The netlists keep hierarchical names such as u_front/_5220_ as single names, which the activity
# reader cannot take as a plain name. It reads a quoted name ahead of the plain one instead, in
# which the divider is escaped as in the timing session's own instance names.
for name in "${names[@]}"; do
  [ -s "$work/$name.saif" ] || fail "no activity was written for window $name"
  perl -pe 's{^(\s*)\(INSTANCE ([^\s()"]*/[^\s()"]*)$}{my ($space, $path) = ($1, $2); (my $plain = $path) =~ tr|/|_|; $path =~ s|/|\\\\/|g; "$space(INSTANCE \"$path\" $plain"}e' \
    "$work/$name.saif" > "$work/$name.quoted.saif" || fail "cannot rewrite $work/$name.saif"
done

# Find each window's power at the typical corner, one session each
libraries=$(corner_libraries TT) || fail "a Liberty file of the TT corner is missing"
pids=()
for name in "${names[@]}"; do
  POWER_WINDOW=$name POWER_SAIF=$work/$name.quoted.saif FLAT_CORNER=TT FLAT_MODE=func FLAT_LIBS=$libraries \
    FLAT_SDC=constraints/merrick_sau.func.sdc FLAT_TOP="$top_netlist $top_spef" FLAT_BANK="$bank_netlist $bank_spef" \
    timeout 900 sta -no_init -exit scripts/idle_power.tcl > "$work/power_$name.log" 2>&1 &
  pids+=($!)
done
echo "finding the power of both windows in sta"
declare -A cells_mw
index=0
for pid in "${pids[@]}"; do
  wait "$pid"
  status=$?
  name=${names[$index]}
  index=$((index + 1))
  log=$work/power_$name.log
  grep -E '^(ERROR|Error)' "$log" | sed 's/^/    /'
  line=$(grep -E "^POWER $name " "$log" | tail -n 1)
  [ $status -eq 0 ] && [ -n "$line" ] || fail "sta exited with status $status and gave no power for window $name, see $log"
  read -r _ _ _ total _ sram _ cells _ clock _ leakage _ pins _ annotated <<< "$line"
  [[ $annotated =~ ^[0-9]+$ ]] || fail "cannot read '$line' in $log"
  printf '    %-5s all %.3f mW, register files %.3f mW, standard cells %.3f mW (clock network %.3f mW, cell leakage %.3f mW), %d of %d pins annotated\n' \
    "$name" "$total" "$sram" "$cells" "$clock" "$leakage" "$annotated" "$pins"
  if [ $((annotated * 100)) -lt $((pins * 95)) ]; then
    fail "window $name annotates $annotated of $pins pins, under 95%"
  fi
  cells_mw[$name]=$cells
done

# Judge the ratio
load=${names[0]}
idle=${names[1]}
ratio=$(awk -v i="${cells_mw[$idle]}" -v l="${cells_mw[$load]}" 'BEGIN { if (l <= 0) print "none"; else printf "%.2f", 100 * i / l }')
[ "$ratio" != none ] || fail "full-load standard-cell power is not positive"
echo "parasitics: top $top_method, bank $bank_method"
if awk -v r="$ratio" -v l="$limit_pct" 'BEGIN { exit !(r > l) }'; then
  echo "FAIL  idle standard-cell power ${cells_mw[$idle]} mW is $ratio% of full load ${cells_mw[$load]} mW (limit $limit_pct%)"
  echo "$check_name FAIL"
  exit 1
fi
echo "PASS  idle standard-cell power ${cells_mw[$idle]} mW is $ratio% of full load ${cells_mw[$load]} mW (limit $limit_pct%)"
echo "$check_name PASS"
