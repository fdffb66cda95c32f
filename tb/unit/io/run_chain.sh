#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${IO_BUILD:-$root/build/io/chain}
mkdir -p "$build"
sources=$(ls "$root"/rtl/*_pkg.sv; ls "$root"/rtl/*.sv | grep -v '_pkg\.sv$')
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module chain_tb -Mdir "$build" $sources "$root"/macros/*.v \
  "$root/tb/models/ICGx1_ASAP7_75t_L.v" "$root/tb/unit/io/chain_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }
"$build/Vchain_tb" > "$build/chain.log" 2>&1 || true
grep -E "^(ERROR|aborts)" "$build/chain.log" || true
verdict=$(grep -E "^CHAIN (PASS|FAIL)" "$build/chain.log" || echo "CHAIN FAIL (no verdict)")
echo "$verdict"
case "$verdict" in
  "CHAIN PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
