#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs it, once per run name.
#   tests/run_bench.sh              every run at the package's QUEUES_PER_SLICE (32)
#   tests/run_bench.sh dr1 dr2      the named runs only
#   tests/run_bench.sh --q64 [RUN]  short run at QUEUES_PER_SLICE = 64 (default: reset)
# BENCH_DIR sets the build folder (build/tb), BENCH_REUSE=1 runs an existing build,
# and BENCH_JOBS the Verilator build threads (4).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_DIR:-build/tb}
kit=$FLOW_HOME/platforms/asap7/verilog

runs_all="workload reset backpressure capacity dr1 dr2 dr4 dr5 dr6 cases registers murphi"
# checks that follow a run in the same simulation, as the design files list them
declare -A more_checks=([backpressure]=intake_entries [dr2]=revoked_entries [dr4]=slot_ranges [dr5]=dtc_ways
                        [cases]=inuse_invalidation [reset]=reset_inflight [capacity]=stray_completion
                        [dr1]=pasid_match [murphi]=pasid_change [registers]=ring_rearm)
# Runs that fail on the frozen RTL stay listed here with their figure. None
# does at present.
expected_misses=""

# The kit's fakeram models OR the write data into the old word, so each is
# copied into the build folder with a plain write; a model that no longer has
# that line stops the build. The kit's cell library gives the clock gate. The
# size comes from rbp_pkg, so Q = 64 is a define, not a parameter override.
kit_memories() {
  local dir=$1 name
  for name in fakeram_256x128 fakeram_256x64; do
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$kit/$name.v" > "$dir/$name.v" || return 1
    if ! grep -q 'mem\[addr_in\] <= wd_in;' "$dir/$name.v"; then
      echo "the kit's $name model has no write line to correct"
      return 1
    fi
  done
}

sources() {
  local dir=$1
  echo rtl/common/rbp_pkg.sv
  ls rtl/common/*.sv | grep -v rbp_pkg.sv
  ls rtl/rqs/*.sv rtl/xta/*.sv rtl/rbp/*.sv macros/*.sv
  echo "$dir/fakeram_256x128.v" "$dir/fakeram_256x64.v"
  echo -v "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo tb/rbp_ref_pkg.sv tb/rbp_tb_host.sv tb/rbp_tb_consume.sv tb/rbp_tb_ring.sv tb/rbp_tb.sv
  # reads XTA's internals to confirm the review cases; sign-off builds the bench without it
  echo tb/rbp_tb_probe.sv
}

build_bench() {
  local dir=$1
  shift
  if [ "${BENCH_REUSE:-0}" = 1 ] && [ -x "$dir/obj/rbp_tb" ]; then
    return 0
  fi
  mkdir -p "$dir"
  kit_memories "$dir" || return 1
  verilator --binary --timing -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module rbp_tb --Mdir "$dir/obj" -o rbp_tb "$@" $(sources "$dir") > "$dir/build.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    grep -m 20 -E "%Error" "$dir/build.log"
    echo "build failed, see $dir/build.log"
    return 1
  fi
}

run_one() {
  local dir=$1 name=$2 start end verdict
  start=$(date +%s.%N)
  "$dir/obj/rbp_tb" +verilator+seed+1 +test="$name" ${more_checks[$name]:++more=${more_checks[$name]}} \
    +period_ns=1 > "$dir/$name.log" 2>&1
  end=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$dir/$name.log" | tail -n 1)
  printf "%-14s %6.1f s  %s\n" "$name" "$(echo "$end - $start" | bc)" "${verdict:-no verdict}"
  grep -m 1 "^ERROR" "$dir/$name.log" | sed 's/^/    /'
  grep -h "^FIGURE\|^refill stress\|^inuse invalidation\|^reset in flight\|^PROBE [a-z]*:" "$dir/$name.log" |
    grep -v "FIGURE cycles" | sed 's/^/    /'
  # Verilator prints its own report after the verdict, so the verdict line is searched for
  [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL\|%Error" "$dir/$name.log"
}

# An expected miss must fail with its figure; one that passes is reported, so
# that it leaves the list.
run_counted() {
  local dir=$1 name=$2
  if [[ " $expected_misses " == *" $name "* ]]; then
    if run_one "$dir" "$name"; then
      echo "    $name passed but is listed as an expected miss"
      return 1
    fi
    if ! grep "^FIGURE" "$dir/$name.log" | grep -qv "^FIGURE cycles"; then
      echo "    $name failed without its figure"
      return 1
    fi
    echo "    expected miss: $name"
    return 0
  fi
  run_one "$dir" "$name"
}

failed=0
if [ "${1:-}" = "--q64" ]; then
  shift
  build_bench $build/q64 +define+RBP_QUEUES_PER_SLICE=64 || exit 1
  for name in ${*:-reset}; do run_counted $build/q64 "$name" || failed=1; done
  exit $failed
fi

build_bench $build/q32 || exit 1
total_start=$(date +%s.%N)
for name in ${*:-$runs_all}; do run_counted $build/q32 "$name" || failed=1; done
printf "total %0.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
