#!/usr/bin/env bash
# Adder unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rev=${REV:-base}
build=${FPADD_BUILD:-/var/cache/merrick-sau/fpadd/unit}/$rev
mkdir -p "$build"

# pick the revision
case "$rev" in
  base) defines="" ;;
  final) defines="+define+SAU_REV_FINAL" ;;
  *) echo "unknown revision $rev"; echo "UNIT FAIL"; exit 1 ;;
esac

# build the bench
echo "building the $rev revision in $build"
verilator --binary --timing -j 0 $defines \
  --top-module sau_fpadd_tb \
  --Mdir "$build/obj" -o sau_fpadd_tb \
  -CFLAGS -O2 \
  "$root/rtl/sau_pkg.sv" \
  "$root/rtl/sau_lzc.sv" \
  "$root/rtl/sau_fpadd.sv" \
  "$root/tb/unit/sau_fpadd_tb.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "UNIT FAIL"; exit 1; }

# run it and keep the log, and write every issued vector to FPADD_LOG when it is set
cases=${FPADD_CASES:-$root/tests/cases/fpadd_binary32.txt}
seed=${SEED:-1}
echo "running with seed $seed and the cases in $cases"
"$build/obj/sau_fpadd_tb" +verilator+quiet +seed="$seed" +cases="$cases" ${FPADD_LOG:++log=$FPADD_LOG} \
  | sed '/^- .*: Verilog \$finish$/d' | tee "$build/run.log"
verdict=$(grep -E '^UNIT (PASS|FAIL)$' "$build/run.log" | tail -n 1 || true)
test "$verdict" = "UNIT PASS"
