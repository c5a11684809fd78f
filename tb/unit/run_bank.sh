#!/bin/sh
# Bank unit testbench
# Usage: run_bank.sh [CB_ENTRIES] (default: the package value). SEED selects the random seed,
# SAU_BANK_BUILD the build folder and SAU_BUILD_JOBS the build threads.
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
entries=${1:-}
seed=${SEED:-1}
build=${SAU_BANK_BUILD:-/var/cache/merrick-sau/bank}/build${entries:+_cb$entries}

mkdir -p "$build"

# Copy the package, with CB_ENTRIES changed when asked
cp "$repo/rtl/sau_pkg.sv" "$build/sau_pkg.sv"
if [ -n "$entries" ]; then
  sed -i "s/localparam int CB_ENTRIES = [0-9]*;/localparam int CB_ENTRIES = $entries;/" "$build/sau_pkg.sv"
  grep -q "CB_ENTRIES = $entries;" "$build/sau_pkg.sv"
fi

echo "building in $build"
verilator --binary --timing --assert -j "${SAU_BUILD_JOBS:-0}" -Wno-fatal \
  --x-assign unique --x-initial unique \
  --top-module sau_bank_tb -Mdir "$build/obj" -y "$repo/rtl" \
  "$build/sau_pkg.sv" \
  "$repo"/rtl/sau_fpadd.sv \
  "$repo"/rtl/sau_sram_128x64.sv \
  "$repo"/rtl/sau_hazard.sv \
  "$repo"/rtl/sau_bank_front.sv \
  "$repo"/rtl/sau_bank_store.sv \
  "$repo"/rtl/sau_bank.sv \
  "$repo"/model/fakeregfile_128x64.v \
  "$repo"/tb/unit/sau_bank_tb.sv \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "UNIT FAIL: build"; exit 1; }

echo "running with seed $seed"
"$build/obj/Vsau_bank_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run.log"
grep -q "^UNIT PASS" "$build/run.log" || { echo "UNIT FAIL"; exit 1; }
