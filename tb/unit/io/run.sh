#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${IO_BUILD:-$root/build/io/unit}
mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module io_tb -Mdir "$build" -I"$root/tb/unit/io" \
  "$root/rtl/aoa_pkg.sv" "$root/rtl/aoa_reset_reg.sv" "$root/rtl/aoa_skid_buffer.sv" \
  "$root/rtl/aoa_output_stage.sv" "$root/rtl/aoa_header_queue.sv" "$root/rtl/aoa_config_regs.sv" \
  "$root/rtl/aoa_sram_256x128.sv" "$root/rtl/aoa_result_queue.sv" \
  "$root/rtl/aoa_response_queue.sv" "$root/rtl/aoa_ingress.sv" "$root/rtl/aoa_egress.sv" \
  "$root/macros/fakeram_256x128.v" "$root/tb/unit/io/io_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }
status=0
for test in ${IO_TESTS:-passthrough jobs config reset abort credit merge reserve late}; do
  "$build/Vio_tb" +test=$test +seed=${SEED:-1} > "$build/$test.log" 2>&1 || true
  verdict=$(grep -E "^IO (PASS|FAIL)" "$build/$test.log" || echo "IO FAIL $test (no verdict)")
  echo "$verdict"
  case "$verdict" in
    "IO PASS"*) ;;
    *) status=1; grep -m 10 -E "ERROR|Error|error" "$build/$test.log" || true ;;
  esac
done
exit $status
