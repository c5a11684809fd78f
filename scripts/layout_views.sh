#!/usr/bin/env bash
# Shared steps of the layout checks
# Sourced by a check after it sets check_name, build, stage and work. Run alone with a level's
# name, it writes that level's views and prints the netlist's path last.

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lib_dir=$platform/lib/NLDM

fail() {
  echo "ERROR $1"
  echo "$check_name FAIL"
  exit 1
}

need_tool() {
  command -v "$1" > /dev/null || fail "$1 is not on PATH"
}

# Write a level's netlist and parasitics from its database at the stage, unless they are newer
# than the database. Sets view_netlist, view_spef and view_method.
write_views() {
  local level=$1
  local db=$build/$level/$stage.odb
  local out=${VIEWS_DIR:-$build/checks/views}/$stage/$level
  [ -f "$db" ] || fail "$db is missing"
  if [ ! -f "$out.v" ] || [ ! -f "$out.spef" ] || [ ! -f "$out.parasitics" ] || [ "$db" -nt "$out.v" ]; then
    echo "writing the $level netlist and parasitics from $db"
    mkdir -p "$(dirname "$out")"
    if ! VIEW_DB=$db VIEW_OUT=$out openroad -exit -no_init "$root/scripts/write_views.tcl" > "$out.log" 2>&1; then
      grep -E '^(ERROR|Error)' "$out.log" | head -n 5
      fail "cannot write the views of $db, see $out.log"
    fi
  fi
  [ -s "$out.v" ] && [ -s "$out.spef" ] && [ -s "$out.parasitics" ] || fail "the views of $db are incomplete"
  view_netlist=$out.v
  view_spef=$out.spef
  view_method=$(cat "$out.parasitics")
  echo "$level: netlist $view_netlist, parasitics $view_method"
}

# List one corner's Liberty files (SS, FF or TT), LVT, RVT and SLVT, and the register file, on one line
# A missing file is named on the error output and makes the list fail.
corner_libraries() {
  local corner=$1
  local vt group file
  local files=()
  for vt in LVT RVT SLVT; do
    for group in AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120; do
      files+=("$lib_dir/asap7sc7p5t_${group%%:*}_${vt}_${corner}_nldm_${group##*:}.lib.gz")
    done
    files+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib")
  done
  files+=("$lib_dir/fakeregfile_128x64.lib")
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "$file is missing" >&2
      return 1
    fi
  done
  echo "${files[*]}"
}

# Write simulation models of the LVT, RVT and SLVT cells from the typical Liberty, and take the clock
# gates from the kit's own model, since Yosys leaves integrated clock gates out. The Liberty
# models write their flops with nonblocking assignments, so a zero-delay clock tree settles
# before any flop changes. Sets cell_models.
write_cell_models() {
  local out=$work/cells
  local kit_seq=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  cell_models=$out/asap7_cells.v
  [ -f "$kit_seq" ] || fail "$kit_seq is missing"
  if [ -s "$cell_models" ] && [ "$cell_models" -nt "$kit_seq" ] && [ "$cell_models" -nt "${BASH_SOURCE[0]}" ]; then
    return
  fi
  need_tool yosys
  mkdir -p "$out"
  local libraries
  libraries=$(corner_libraries TT) || fail "a Liberty file of the TT corner is missing"
  libraries=${libraries/ $lib_dir\/fakeregfile_128x64.lib/}
  if ! yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $out/liberty_cells.v" \
      > "$out/yosys.log" 2>&1; then
    fail "yosys cannot read the Liberty files, see $out/yosys.log"
  fi
  {
    cat "$out/liberty_cells.v"
    awk '/^primitive altos_latch /,/^endprimitive/' "$kit_seq" | awk '!done; /^endprimitive/ {done = 1}'
    awk '/^module ICG/,/^endmodule/' "$kit_seq"
    awk '/^module ICG/,/^endmodule/' "$kit_seq" | sed 's/_ASAP7_75t_R /_ASAP7_75t_L /'
  } > "$cell_models.part"
  grep -q '^module ICGx1_ASAP7_75t_R' "$cell_models.part" || fail "no ICGx1_ASAP7_75t_R in $kit_seq"
  grep -q '^module SDFHx1_ASAP7_75t_L' "$cell_models.part" || fail "no SDFHx1_ASAP7_75t_L in the Liberty models"
  mv "$cell_models.part" "$cell_models"
  echo "cell models: $(grep -c '^module' "$cell_models") cells in $cell_models"
}

# Write one level's views when run alone
if [ "${BASH_SOURCE[0]}" = "$0" ]; then
  set -u
  root=$(cd "$(dirname "$0")/.." && pwd)
  cd "$root"
  check_name=VIEWS
  build=${BUILD:-build/base}
  stage=${STAGE:-6_final}
  [ $# -eq 1 ] || fail "usage: $0 merrick_sau|sau_bank"
  write_views "$1"
  echo "$view_netlist"
fi
