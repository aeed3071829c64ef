#!/usr/bin/env bash
# Gram unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${GRAM_BUILD:-$root/build/gramout/gram}
threads=${THREADS:-2}
mkdir -p "$out"

for tool in python3 verilator; do
  command -v "$tool" > /dev/null || { echo "gram tests: $tool not found"; exit 1; }
done

# Write vectors from the model
python3 "$root/tests/unit/gram/gram_vectors.py" "$out/vectors.txt"

# Build the bench
echo "gram tests: building txbf_gram_tb"
rm -rf "$out/obj"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --top-module txbf_gram_tb -Mdir "$out/obj" \
  "$root/rtl/txbf_pkg.sv" "$root/rtl/txbf_clock_gate.sv" "$root/rtl/txbf_gram.sv" \
  "$root/tests/unit/sky130_fd_sc_hd__sdlclkp_4.sv" "$root/tests/unit/gram/txbf_gram_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "gram tests: build failed"; exit 1; }

# Run with the gate working, held open, and toggled at random
status=0
for mode in 0 1 2; do
  log="$out/run_test_enable_$mode.log"
  echo "gram tests: run with test_enable mode $mode"
  "$out/obj/Vtxbf_gram_tb" "+vectors=$out/vectors.txt" "+test_enable=$mode" "+verilator+seed+$((mode + 1))" \
    > "$log" 2>&1 || true
  grep "gram bench" "$log" | tail -3
  if grep -q -x PASS "$log" && ! grep -q -e FAIL -e ERROR -e "Assertion failed" "$log"; then
    echo "gram tests: mode $mode passed"
  else
    echo "gram tests: mode $mode FAILED, see $log"
    status=1
  fi
done
exit $status
