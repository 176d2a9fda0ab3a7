#!/bin/bash
# Project test suite
# Runs the model tests, the unit benches, the halo spill queue search, the
# four-state reset simulation, the sign-off function checks of both levels,
# the quarter's flow through global placement with its floorplan, early
# constraint and scan shift checks, and the tile's early checks on its
# netlist. A step that cannot run counts as failed.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
jobs=${JOBS:-8}
passed=0
failed=0
failures=()

cd "$root" || exit 1
mkdir -p "$build/tests"

step() {
  local name=$1
  shift
  echo "test: $name"
  if "$@" > "$build/tests/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "test: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$build/tests/$name.log"
    echo "test: $name failed (log in $build/tests/$name.log)"
  fi
}

# Accept a sign-off run only on its closing verdict line
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  cat "$log"
  tail -1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

lane_unit() {
  local out=$build/tests/lane
  mkdir -p "$out"
  python3 tests/unit/make_lane_vectors.py "$out/vectors.txt" &&
    verilator --binary --timing -Wno-fatal -j "$jobs" --timescale 1ns/1ps --top-module lbm_collide_lane_tb \
      -Mdir "$out/obj" -o lane_tb rtl/lbm_pkg.sv rtl/lbm_csa_tree.sv rtl/lbm_multiply_cs.sv \
      rtl/lbm_constant_multiply_cs.sv rtl/lbm_square_cs.sv rtl/lbm_saturate.sv rtl/lbm_lane_moments.sv \
      rtl/lbm_lane_equilibrium.sv rtl/lbm_relax_unit.sv rtl/lbm_collide_lane.sv \
      tests/unit/lbm_collide_lane_tb.sv > "$out/build.log" 2>&1 &&
    "$out/obj/lane_tb" "+vectors=$out/vectors.txt" | tee "$out/run.log" | tail -3 &&
    grep -q '^LANE PASS' "$out/run.log" && ! grep -q 'LANE FAIL' "$out/run.log"
}

ring_unit() {
  local out=$build/tests/ring
  mkdir -p "$out"
  verilator --binary --timing -Wno-fatal -j "$jobs" --timescale 1ns/1ps --top-module lbm_register_ring_tb \
    -Mdir "$out/obj" -o ring_tb rtl/lbm_sync.sv rtl/lbm_register_ring.sv \
    tests/unit/lbm_register_ring_tb.sv > "$out/build.log" 2>&1 &&
    "$out/obj/ring_tb" | tee "$out/run.log" | tail -3 &&
    grep -q '^RING PASS' "$out/run.log" && ! grep -q 'RING FAIL' "$out/run.log"
}

# Search the halo write ports for the spill queue depth of the RTL
halo_spill() {
  local out=$build/tests/halo_spill
  local depth
  depth=$(sed -n 's/^ *localparam int SPILL_DEPTH = \([0-9]*\);.*/\1/p' rtl/lbm_halo_unit.sv)
  mkdir -p "$out"
  [ -n "$depth" ] &&
    g++ -O2 -o "$out/halo_spill_search" scripts/halo_spill_search.cpp &&
    "$out/halo_spill_search" "$depth"
}

# Place the quarter without timing-driven net weights
# The weights' trial repairs run on one thread and take three quarters of
# the placement's 27 minutes; the recorded runs keep them. The floorplan,
# scan and constraint checks below do not depend on them.
quarter_flow() {
  make --no-print-directory BUILD="$build" GPL_TIMING_DRIVEN=0 synth-quarter floorplan-quarter gplace-quarter
}

# Count a background part's steps
join_part() {
  local pid=$1 log=$2 expected=$3 name=$4
  wait "$pid"
  cat "$log"
  local part_passed part_failed
  part_passed=$(grep -c ' passed$' "$log")
  part_failed=$(grep -c ' failed (log' "$log")
  passed=$((passed + part_passed))
  failed=$((failed + part_failed))
  if [ "$part_failed" -gt 0 ]; then
    failures+=("$name")
  fi
  if [ "$((part_passed + part_failed))" -ne "$expected" ]; then
    failed=$((failed + 1))
    failures+=("${name}_incomplete")
  fi
}

# The RTL is frozen, so the tile's bench also measures line and branch
# coverage of the whole RTL.
tile_function_steps() {
  step signoff_tile_function signoff_step "$build/tests/signoff_tile.txt" \
    run signoff/lbm_tile.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out "$build/signoff/ci_tile"
}

function_steps() {
  # Start the tile's bench and mutants, the longest step
  tile_function_steps > "$build/tests/tile_function_part.log" 2>&1 &
  local tile_function_pid=$!

  # Model and units
  step model python3 -m pytest -q -p no:cacheprovider tests/model
  step lane_unit lane_unit
  step ring_unit ring_unit
  step halo_unit env HALO_BUILD="$build/tests/halo" bash tests/unit/run_halo_unit.sh
  step halo_spill halo_spill
  step quarter_unit env QUARTER_BUILD="$build/tests/quarter" bash tests/unit/run_quarter_unit.sh
  step reset_x python3 scripts/reset_x_sim.py --work "$build/reset_x"

  # Sign-off function checks of both levels
  step signoff_quarter_function signoff_step "$build/tests/signoff_quarter.txt" \
    run signoff/lbm_quarter.toml --only lock,design,bench -j "$jobs" --out "$build/signoff/ci_quarter"
  join_part "$tile_function_pid" "$build/tests/tile_function_part.log" 1 tile_function
}

tile_steps() {
  step tile_synth make --no-print-directory BUILD="$build" CPUS=12-13 synth-tile
  step tile_early signoff_step "$build/tests/early_tile.txt" \
    run signoff/lbm_tile.toml --early "$build/flow_tile/results/asap7/lbm_tile/base/1_2_yosys.v" \
    --out "$build/signoff/ci_tile_early"
}

flow_steps() {
  # Tile netlist and its early checks, beside the quarter
  tile_steps > "$build/tests/tile_part.log" 2>&1 &
  local tile_pid=$!

  # Quarter through global placement, then its floorplan and early checks
  local placed=$build/flow_quarter/results/asap7/lbm_quarter/base/3_3_place_gp.odb
  step quarter_flow quarter_flow
  step quarter_floorplan_check python3 scripts/check_floorplan.py --level quarter --build "$build" \
    --placed-db "$placed" --global-placement

  # Run the early checks beside the scan shift
  step quarter_early signoff_step "$build/tests/early_quarter.txt" \
    run signoff/lbm_quarter.toml --early "$placed" --out "$build/signoff/ci_quarter_early" \
    > "$build/tests/quarter_early_part.log" 2>&1 &
  local early_pid=$!
  step quarter_scan_shift python3 scripts/scan_shift_sim.py --level quarter \
    --results "$build/flow_quarter/results/asap7/lbm_quarter/base" --stage 3_3_place_gp \
    --work "$build/scan_shift/quarter"
  join_part "$early_pid" "$build/tests/quarter_early_part.log" 1 quarter_early

  join_part "$tile_pid" "$build/tests/tile_part.log" 2 tile_steps
}

# Run the flow beside the function checks
# The flow keeps to its own four threads, so the two parts share the machine.
part=${1:-all}
case "$part" in
  flow)
    flow_steps
    ;;
  function)
    function_steps
    ;;
  all)
    echo "test: flow steps start in the background (log in $build/tests/flow_part.log)"
    bash "$0" flow > "$build/tests/flow_part.log" 2>&1 &
    flow_pid=$!
    function_steps
    echo "test: waiting for the flow steps"
    wait "$flow_pid"
    cat "$build/tests/flow_part.log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/tests/flow_part.log" | tail -1)
    if [ -z "$summary" ]; then
      failed=$((failed + 1))
      failures+=("flow_part")
    else
      passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
      failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
      if ! echo "$summary" | grep -q ' 0 failed$'; then
        failures+=("flow_part")
      fi
    fi
    ;;
  *)
    echo "usage: run_tests.sh [all|function|flow]"
    exit 2
    ;;
esac

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
