#!/usr/bin/env bash
# Hand-off views read back

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
[ $# -eq 1 ] || { echo "usage: $0 base|final"; exit 1; }
rev=$1
views=${HANDOFF_DIR:-build/handoff/$rev}
work=${READBACK_DIR:-/var/cache/merrick-sau/readback}/$rev
python=${PYTHON_EXE:-python3}
ports='upd0_value[0] sp_in_data[0] s_axi_wdata[0] upd0_ready sp_out_data[0] s_axi_rdata[0]'
failures=0
pids=()
echo "read back: revision $rev, views $views, logs $work"

fail() {
  echo "FAIL  $1"
  failures=$((failures + 1))
}

# Check that every view is there
name=$views/merrick_sau_$rev
for file in $name.odb $views/sau_bank_$rev.odb $name.gds $name.lef ${name}_SS.lib ${name}_TT.lib ${name}_FF.lib \
    $name.v $name.spef $views/sau_bank_$rev.spef ${name}_func.sdc ${name}_shift.sdc; do
  [ -s "$file" ] || { echo "ERROR $file is missing"; exit 1; }
done
mkdir -p "$work"
export READBACK_REV=$rev READBACK_VIEWS=$views READBACK_PORTS=$ports

# Read the LEF and each corner's Liberty into OpenROAD, and check the supplies of its pins
for corner in SS TT FF; do
  echo "pins: LEF and $corner Liberty"
  READBACK_STEP=pins READBACK_CORNER=$corner timeout 600 openroad -exit -no_init scripts/handoff_readback.tcl \
    > "$work/pins_$corner.log" 2>&1 || fail "pins $corner: openroad exited with $?"
  grep -E '^(PINS|MISMATCH|ERROR)' "$work/pins_$corner.log"
  grep -q "^PINS $corner 0 mismatches" "$work/pins_$corner.log" || fail "pins $corner: LEF and Liberty differ"
  timeout 300 "$python" scripts/handoff_readback.py supplies ${name}_$corner.lib > "$work/supplies_$corner.log" 2>&1 \
    || fail "supplies $corner: script exited with $?"
  cat "$work/supplies_$corner.log"
  grep -q '^SUPPLIES .* 0 without related supply pins' "$work/supplies_$corner.log" \
    || fail "supplies $corner: signal pins without related supply pins"
done

# Link the netlist
echo "link: $name.v"
READBACK_STEP=link READBACK_CORNER=SS timeout 600 openroad -exit -no_init scripts/handoff_readback.tcl \
  > "$work/link.log" 2>&1 || fail "link: openroad exited with $?"
grep -E '^(LINK|UNRESOLVED|ERROR)|not found' "$work/link.log"
grep -q '^LINK .* 0 unresolved' "$work/link.log" || fail "link: unresolved cells"

# Open the GDS in KLayout
echo "gds: $name.gds"
timeout 600 "$python" scripts/handoff_readback.py gds $name.gds $name.lef > "$work/gds.log" 2>&1 \
  || fail "gds: klayout script exited with $?"
cat "$work/gds.log"
grep -q '^GDS 0 layers drawn outside' "$work/gds.log" || fail "gds: drawn outside the LEF outline"

# Time the ports flat at SS and FF, side by side
echo "flat timing of $ports at SS and FF"
for corner in SS FF; do
  READBACK_STEP=flat READBACK_CORNER=$corner timeout 1200 sta -no_init -exit scripts/handoff_readback.tcl \
    > "$work/flat_$corner.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || fail "flat timing: sta exited with $?"
done
grep -h -E '^(FLAT .* drivers|FLAT .* clk driver|ERROR|Error)' "$work/flat_SS.log" "$work/flat_FF.log" | sort -u

# Compare the Liberty's port figures with the flat ones
timeout 300 "$python" scripts/handoff_readback.py ports ${name}_SS.lib ${name}_FF.lib \
  "$work/flat_SS.log" "$work/flat_FF.log" | tee "$work/ports.log" || fail "ports: comparison exited with $?"
grep -q ' no arc ' "$work/ports.log" && fail "ports: Liberty arcs missing at some ports"
grep -q -E 'clk latency (missing|.*reversed)' "$work/ports.log" && fail "ports: Liberty clock latency missing or reversed"

if [ $failures -gt 0 ]; then
  echo "READBACK $rev FAIL ($failures)"
  exit 1
fi
echo "READBACK $rev PASS"
