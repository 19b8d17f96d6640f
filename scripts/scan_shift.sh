#!/usr/bin/env bash
# Scan shift simulation of a placed level: scripts/scan_shift.sh [rbp|rqs|xta] [OUT_DIR]
#
# The top's two runs cover all twelve chains, the partitions' through their placed netlists.
# SHIFT_NETLIST_rqs, _xta and _rbp replace a level's netlist (for the bad case); the expected
# chains come from the chain reports.
set -euo pipefail

level=${1:-rbp}
pd=${PD:-build/pd}
out=${2:-$pd/scan_shift/$level}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

case $level in
  rbp) parts="rbp rqs xta"; chains=12 ;;
  rqs|xta) parts=$level; chains=2 ;;
  *) fail "unknown level $level" ;;
esac

# Netlists. Fill, decap and tap instances have no ports, so the simulator reads copies
# without them. They are most of a final netlist's instances and of the compile time.
netlists=()
for part in $parts; do
  var=SHIFT_NETLIST_$part
  netlist=${!var:-$pd/$part/${SCAN_STAGE:-3_place}.v}
  [ -f "$netlist" ] || fail "no netlist $netlist"
  grep -vE '^\s*(FILLER|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) [^ ]+ \(\);$' "$netlist" \
    > "$out/netlist_$part.v" || fail "nothing left of $netlist without fill"
  netlists+=("$out/netlist_$part.v")
done

# Expected chains: the top's chains 2k and 2k+1 are u_rqs{k}'s 0 and 1, and 8 and 9 are u_xta's.
# Chains are stitched again once the trees are built, so later netlists take that report.
case ${SCAN_STAGE:-3_place} in
  3_place) chain_report=scan_chains.txt ;;
  4_cts|5_1_grt|5_route|6_final) chain_report=scan_chains_4_cts.txt ;;
  *) fail "SCAN_STAGE ${SCAN_STAGE} is not 3_place, 4_cts, 5_1_grt, 5_route or 6_final" ;;
esac
chain_rows() {
  local report=$pd/$1/reports/$chain_report
  [ -f "$report" ] || fail "no chain report $report"
  awk -v first="$2" '$1 ~ /^[0-9]+$/ {
      if ($4 != "yes" && $4 != "no") { print "bad inverting column: " $0 > "/dev/stderr"; exit 1 }
      print $1 + first, $3, ($4 == "yes")
    }' "$report" || fail "$report: a chain row whose inverting column is neither yes nor no"
}
{
  if [ "$level" = rbp ]; then
    for k in 0 1 2 3; do
      chain_rows rqs $((2 * k))
    done
    chain_rows xta 8
    chain_rows rbp 0
  else
    chain_rows "$level" 0
  fi
} > "$out/chains.txt"
[ "$(wc -l < "$out/chains.txt")" -eq "$chains" ] || fail "$out/chains.txt lists $(wc -l < "$out/chains.txt") chains, not $chains"

# Cell models: the kit ships RVT models only, so the LVT and SLVT cells get renamed copies
# without the shared primitives. The empty fill, decap and tap models are copied too, for
# any fill instance that the filter above does not match.
models=()
for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
  models+=("$file")
  for vt in L SL; do
    copy=$out/$(basename "$file" .v)_$vt.v
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" \
      | sed -E "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" > "$copy"
    models+=("$copy")
  done
done

# The top's chains take two runs of one build. In each run only the partitions whose chains
# it checks are clocked, since the time goes into clocking every flop. XTA's chains are the
# longest, so one run shifts them with the slices' clocks held and the other shifts the
# slices' and the top's chains with XTA's clocks held.
declare -A run_args
if [ "$level" = rbp ]; then
  awk '$1 == 8 || $1 == 9' "$out/chains.txt" > "$out/chains_xta.txt"
  awk '$1 != 8 && $1 != 9' "$out/chains.txt" > "$out/chains_rqs.txt"
  run_args[xta]="+subset +hold_rqs"
  run_args[rqs]="+subset +hold_xta"
  roots=(-s scan_shift_tb -s scan_hold)
  sources=(tests/scan/scan_hold.v)
else
  cp "$out/chains.txt" "$out/chains_$level.txt"
  run_args[$level]=""
  roots=(-s scan_shift_tb)
  sources=()
fi

start=$(date +%s)
iverilog -g2012 "${roots[@]}" -o "$out/scan_shift.vvp" -DSCAN_DUT="$level" -DSCAN_CHAINS="$chains" \
  tests/scan/scan_shift_tb.sv "${sources[@]}" tests/scan/macro_stubs.v "${netlists[@]}" "${models[@]}" \
  > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "iverilog stopped, see $out/compile.log"; }
compiled=$(date +%s)

# simulations, two at a time unless SCAN_JOBS=1
jobs=${SCAN_JOBS:-2}
rm -f "$out"/sim_*.log
for run in "${!run_args[@]}"; do
  vvp -n "$out/scan_shift.vvp" +chains="$out/chains_$run.txt" ${run_args[$run]} > "$out/sim_$run.log" 2>&1 &
  [ "$jobs" -gt 1 ] || wait
done
wait
finished=$(date +%s)

grep -hE '^chain [0-9]+:' "$out"/sim_*.log | sort -s -n -k2,2 || true
echo "compile $((compiled - start)) s, simulation $((finished - compiled)) s"
status=0
for run in "${!run_args[@]}"; do
  result=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim_$run.log" || true)
  [ -n "$result" ] || fail "the simulation gave no verdict, see $out/sim_$run.log"
  [[ $result == "SCAN SHIFT PASS"* ]] || status=1
  if [ "$level" = rbp ]; then
    echo "$result (rbp, $run run)"
  else
    echo "$result ($level)"
  fi
done

# A pass needs every chain reported once over the runs.
if [ "$status" -eq 0 ]; then
  grep -hE '^chain [0-9]+: [0-9]+ flops' "$out"/sim_*.log | awk '{ print $2 + 0 }' | sort -n > "$out/reported.txt"
  seq 0 $((chains - 1)) | cmp -s - "$out/reported.txt" || fail "the runs did not report each of the $chains chains once"
fi
if [ "$level" = rbp ]; then
  if [ "$status" -eq 0 ]; then
    echo "SCAN SHIFT PASS: $chains chains (rbp)"
  else
    echo "SCAN SHIFT FAIL (rbp)"
  fi
fi
exit "$status"
