#!/usr/bin/env bash
# Lane unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${LANE_BUILD:-$root/build/lane}
threads=${THREADS:-3}
benches=${*:-cordic rotation lane}
mkdir -p "$out"

# Write vectors from the model
echo "lane tests: writing vectors into $out/vec"
python3 "$root/tests/unit/lane/make_vectors.py" "$out/vec"

status=0
for bench in $benches; do
  # The rotation bench runs the CORDIC built without vectoring on the rotations of the CORDIC vectors
  top=$bench
  vectors=$bench
  options=()
  case $bench in
    cordic) sources=("$root/rtl/txbf_cordic.sv") ;;
    rotation) sources=("$root/rtl/txbf_cordic.sv"); top=cordic; vectors=cordic; options=(-GVECTORING=0) ;;
    lane) sources=("$root/rtl/txbf_pkg.sv" "$root/rtl/txbf_cordic.sv" "$root/rtl/txbf_clock_gate.sv"
                   "$root/tests/unit/lane/sky130_fd_sc_hd__sdlclkp_4.sv" "$root/rtl/txbf_lane.sv") ;;
    *) echo "lane tests: unknown bench $bench"; exit 2 ;;
  esac

  # Build the bench
  echo "lane tests: building txbf_${top}_tb for $bench"
  rm -rf "$out/obj_$bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" "${options[@]}" \
    --top-module "txbf_${top}_tb" -Mdir "$out/obj_$bench" \
    "${sources[@]}" "$root/tests/unit/lane/txbf_${top}_tb.sv" > "$out/${bench}_build.log" 2>&1 \
    || { echo "lane tests: build of $bench failed, see $out/${bench}_build.log"; exit 1; }

  # Run it, the lane also with its clock gate held open
  runs=("")
  [ "$bench" = lane ] && runs=("" "+test_enable")
  for plusarg in "${runs[@]}"; do
    name=$bench${plusarg:+_open}
    echo "lane tests: running txbf_${top}_tb for $bench $plusarg"
    if "$out/obj_$bench/Vtxbf_${top}_tb" "+vectors=$out/vec/$vectors.vec" $plusarg > "$out/$name.log" 2>&1 \
        && grep -q "PASS" "$out/$name.log"; then
      grep -E "FIGURE|PASS|saturated" "$out/$name.log"
    else
      tail -20 "$out/$name.log"
      echo "lane tests: $name FAILED"
      status=1
    fi
  done
done
exit $status
