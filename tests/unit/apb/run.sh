#!/usr/bin/env bash
# APB bridge and register unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${APB_BUILD:-$root/build/apb/unit}
rtl=${APB_RTL:-$root/rtl}
threads=${THREADS:-2}
sram=sky130_sram_2kbyte_1rw1r_32x512_8
model=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v
mkdir -p "$out"

command -v verilator > /dev/null || { echo "apb test: verilator not found"; exit 1; }
[ -f "$model" ] || { echo "apb test: SRAM model $model not found"; exit 1; }

# Copy the kit's SRAM model with its per-access messages turned off
echo "apb test: preparing the SRAM model"
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$model" > "$out/$sram.v"
grep -q "parameter VERBOSE = 0" "$out/$sram.v" || { echo "apb test: could not quiet the SRAM model"; exit 1; }

# Build the bench
echo "apb test: building txbf_apb_tb"
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --top-module txbf_apb_tb -Mdir "$out/obj" \
  "$rtl/txbf_sync.sv" "$rtl/txbf_reset.sv" "$rtl/txbf_sram.sv" \
  "$rtl/txbf_apb.sv" "$rtl/txbf_regs.sv" "$out/$sram.v" \
  "$root/tests/unit/apb/txbf_apb_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "apb test: build failed, see $out/build.log"; exit 1; }

# Run it, showing progress
echo "apb test: running"
status=0
timeout "${APB_TIMEOUT:-1200}" stdbuf -oL "$out/obj/Vtxbf_apb_tb" "$@" 2>&1 | tee "$out/run.log" | grep --line-buffered -E "^apb:|^FIGURE" || true
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  status=1
fi
grep -qE "^apb: [0-9]+ passed, 0 failed$" "$out/run.log" || status=1
if [ $status -ne 0 ]; then
  tail -5 "$out/run.log"
  echo "apb test: FAILED, see $out/run.log"
fi
exit $status
