#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

export TMPDIR=/tmp
build=${CORDIC_BUILD:-build/cordic}
here=tests/unit/cordic
cases=${CORDIC_CASES:-5000}
mkdir -p "$build"

boundary="rtl/chamois_pkg.sv rtl/chamois_boundary.sv"
rotation="rtl/chamois_pkg.sv rtl/chamois_rotation_core.sv rtl/chamois_rotation.sv"

# LINT
verilator --lint-only -Wall $here/lint.vlt $boundary --top-module chamois_boundary
for cycles in 1 2 3 4; do
  verilator --lint-only -Wall -GCYCLES=$cycles $here/lint.vlt $rotation --top-module chamois_rotation
done

# VECTORS
# Two random seeds of the reference model and a set of corner cases.
sets="vectors1 vectors2 corners"
for seed in 1 2; do
  python3 model/chamois_fixed.py unit-vectors "$build/vectors$seed" "$cases" "$seed"
done
python3 $here/corner_vectors.py "$build/corners"

# SIMULATION
run_bench() {
  local name=$1 log=$2
  shift 2
  rm -rf "$build/$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/$name" -o bench \
    "$@" > "$build/$name.log" 2>&1 || { tail -30 "$build/$name.log"; exit 1; }
  local seed=0
  for set in $sets; do
    seed=$((seed + 1))
    timeout 600 "$build/$name/bench" +vectors="$build/$set" +seed=$seed | tee "$log.$set"
    grep -q "^PASS" "$log.$set"
  done
}

run_bench boundary "$build/boundary.sim" --top-module chamois_boundary_tb $boundary \
  $here/chamois_boundary_tb.sv
for cycles in 1 2 3 4; do
  run_bench rotation$cycles "$build/rotation$cycles.sim" --top-module chamois_rotation_tb \
    -GCYCLES=$cycles $rotation $here/chamois_rotation_tb.sv
done
echo "CORDIC UNITS PASS"
