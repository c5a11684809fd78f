#!/usr/bin/env bash
# Four-state reset simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${FOUR_STATE_BUILD:-build/checks/four-state}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cd "$root"

fail() {
  echo "$1"
  echo "FOUR-STATE FAIL"
  exit 1
}

# Read the runs
# Each argument holds one run's plusargs. Both scenarios run when none is given.
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+scenario=resets" "+scenario=dr4")
fi

# Find Icarus 13
# An older Icarus is installed as /usr/bin/iverilog and lacks the SystemVerilog that the RTL uses.
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] || fail "cannot read the iverilog version"
[ "$version" -ge 13 ] || fail "iverilog $(command -v iverilog) is version $version, 13 or later is needed"
echo "iverilog $(command -v iverilog), version $version"

# List the sources from the revision's design file, the grade's when GRADE names one
rev=${REV:-base}
design=designs/merrick_sau${GRADE:+_$GRADE}.$rev.json
[ -f "$design" ] || fail "$design is missing"
[ -f "$cells" ] || fail "clock gate model $cells is missing"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join("-D" + name for name in json.load(open(sys.argv[1])).get("defines", [])))' "$design")
[ ${#sources[@]} -gt 0 ] || fail "cannot read the file list of $design"
for file in "${sources[@]}" model/fakeregfile_128x64.v tb/four_state_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "revision $rev: ${#sources[@]} RTL files, register file model, ICGx1_ASAP7_75t_R from the kit's SEQ RVT model"

# Compile
# The kit's cell file is read as a library, so only the clock gate is taken from it. Icarus
# notes that it ignores some specify paths of the file and some constant selects in the RTL's
# sensitivity lists, neither of which changes the function.
mkdir -p "$build"
if ! iverilog -g2012 "${defines[@]}" -o "$build/four_state_tb" -s four_state_tb \
    "${sources[@]}" model/fakeregfile_128x64.v tb/four_state_tb.sv -l "$cells" > "$build/compile.log" 2>&1; then
  grep -v 'sorry:' "$build/compile.log" | head -n 20
  fail "compilation failed, see $build/compile.log"
fi
echo "compiled, $(grep -c 'sorry:' "$build/compile.log") Icarus notes in $build/compile.log"

# Run each scenario
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' | tr '=,' '-_')
  log="$build/$name.log"
  echo "run $run"
  # shellcheck disable=SC2086
  timeout 120 vvp -n "$build/four_state_tb" $run > "$log" 2>&1
  status=$?
  sed 's/^/    /' "$log"
  last=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$log" | tail -n 1)
  if [ $status -ne 0 ]; then
    verdict="FAIL (simulator exit status $status)"
  elif [ -z "$last" ]; then
    verdict="FAIL (no verdict in $log)"
  else
    verdict=${last#FOUR-STATE }
  fi
  echo "  $run: $verdict"
  [ "$verdict" = PASS ] || failed=1
done

# Report
if [ $failed -ne 0 ]; then
  echo "FOUR-STATE FAIL"
  exit 1
fi
echo "FOUR-STATE PASS"
