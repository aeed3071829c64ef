#!/usr/bin/env bash
# Output stage unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUTPUT_BUILD:-$root/build/gramout/output}
threads=${THREADS:-2}
mkdir -p "$out"

for tool in python3 verilator; do
  command -v "$tool" > /dev/null || { echo "output tests: $tool not found"; exit 1; }
done

# Write vectors from the model
python3 "$root/tests/unit/output/output_vectors.py" "$out/vectors.txt"

status=0
for lanes in 1 2 3 4; do
  # Build the bench for this lane count
  echo "output tests: building txbf_output_tb with LANES $lanes"
  obj="$out/obj_lanes$lanes"
  rm -rf "$obj"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      --top-module txbf_output_tb -GLANES=$lanes -Mdir "$obj" \
      "$root/rtl/txbf_pkg.sv" "$root/rtl/txbf_clock_gate.sv" "$root/rtl/txbf_cordic.sv" \
      "$root/rtl/txbf_output.sv" "$root/tests/unit/sky130_fd_sc_hd__sdlclkp_4.sv" \
      "$root/tests/unit/output/txbf_output_tb.sv" > "$out/build_lanes$lanes.log" 2>&1; then
    tail -20 "$out/build_lanes$lanes.log"
    echo "output tests: build with LANES $lanes failed"
    exit 1
  fi

  # Run with the gate working, and at three lanes also held open
  modes=0
  [ "$lanes" = 3 ] && modes="0 1"
  for mode in $modes; do
    log="$out/run_lanes${lanes}_test_enable_$mode.log"
    echo "output tests: run with LANES $lanes, test_enable mode $mode"
    "$obj/Vtxbf_output_tb" "+vectors=$out/vectors.txt" "+test_enable=$mode" "+verilator+seed+$lanes" \
      > "$log" 2>&1 || true
    grep -e "output bench" -e FIGURE "$log" | tail -14
    if grep -q -x PASS "$log" && ! grep -q -e FAIL -e ERROR -e "Assertion failed" "$log"; then
      echo "output tests: LANES $lanes mode $mode passed"
    else
      echo "output tests: LANES $lanes mode $mode FAILED, see $log"
      status=1
    fi
  done
done
exit $status
