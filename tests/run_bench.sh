#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs it, once per run name.
#   tests/run_bench.sh              every run at QUEUES_PER_SLICE = 64, then the short Q = 32 run
#   tests/run_bench.sh dr1 dr2      the named runs only
#   tests/run_bench.sh --q32        the Q = 32 run only
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb
kit=$FLOW_HOME/platforms/asap7/verilog

runs_all="workload reset_core reset_ring backpressure slots_tags dr1 dr2 dr4 dr6 cases registers model_cases"
runs_q32="dr6"

# The kit's memory models are used as they are (they OR a write into the row)
# and its cell library gives the clock gate.
sources() {
  local top=${1:-tb/rbp_tb.sv}
  echo rtl/common/rbp_pkg.sv
  ls rtl/common/*.sv | grep -v rbp_pkg.sv
  ls rtl/rqs/*.sv rtl/xta/*.sv rtl/rbp/*.sv macros/*.sv
  echo "$kit/fakeram_256x128.v" "$kit/fakeram_256x64.v"
  echo -v "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo tb/rbp_ref_pkg.sv tb/rbp_tb_host.sv tb/rbp_tb_consume.sv tb/rbp_tb_ring.sv "$top"
}

# The bench instantiates the engine at its default size, so the Q = 32 build
# elaborates a copy of the top with the size passed down to dut.
build_bench() {
  local dir=$1 top=tb/rbp_tb.sv
  shift
  mkdir -p "$dir"
  if [ $# -gt 0 ]; then
    top=$dir/rbp_tb.sv
    sed 's/^  rbp dut (/  rbp #(.QUEUES_PER_SLICE(QUEUES_PER_SLICE)) dut (/' tb/rbp_tb.sv > "$top"
    grep -q "rbp #(.QUEUES_PER_SLICE" "$top" || { echo "cannot size the engine in $top"; return 1; }
  fi
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module rbp_tb --Mdir "$dir/obj" -o rbp_tb "$@" $(sources "$top") > "$dir/build.log" 2>&1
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
  "$dir/obj/rbp_tb" +test="$name" +period_ns=1 > "$dir/$name.log" 2>&1
  end=$(date +%s.%N)
  verdict=$(grep -v "^- " "$dir/$name.log" | tail -n 1)
  printf "%-14s %6.1f s  %s\n" "$name" "$(echo "$end - $start" | bc)" "$verdict"
  grep -h "^FIGURE" "$dir/$name.log" | grep -v "FIGURE cycles" | sed 's/^/    /'
  [ "$verdict" = "BENCH PASS" ]
}

failed=0
if [ "${1:-}" = "--q32" ]; then
  build_bench $build/q32 -GQUEUES_PER_SLICE=32 || exit 1
  for name in $runs_q32; do run_one $build/q32 "$name" || failed=1; done
  exit $failed
fi

build_bench $build/q64 || exit 1
selected=${*:-$runs_all}
total_start=$(date +%s.%N)
for name in $selected; do run_one $build/q64 "$name" || failed=1; done
printf "total %0.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
if [ $# -eq 0 ]; then
  build_bench $build/q32 -GQUEUES_PER_SLICE=32 || exit 1
  for name in $runs_q32; do run_one $build/q32 "$name" || failed=1; done
fi
exit $failed
