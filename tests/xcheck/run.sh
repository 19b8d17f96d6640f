#!/usr/bin/env bash
# Four-state reset check of the engine in Icarus.
#   tests/xcheck/run.sh                 reset for 16 cycles, must pass
#   tests/xcheck/run.sh CASE.args       plusargs from a case in tests/cases
# XCHECK_DIR sets the build folder (build/xcheck).
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${XCHECK_DIR:-build/xcheck}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p $build
args=""
if [ $# -gt 0 ]; then
  args=$(grep -v '^#' "$1")
fi

# Icarus 13 rejects some of the RTL's array selects, so the check runs on the
# RTL as Yosys elaborates it (processes as flops and muxes, hierarchy kept),
# with the kit's models for the clock gate and the memories.
rtl=$(echo rtl/common/rbp_pkg.sv $(ls rtl/common/*.sv | grep -v rbp_pkg.sv) rtl/rqs/*.sv rtl/xta/*.sv rtl/rbp/*.sv macros/*.sv)
cat > $build/cells.v <<CELLS
(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule
CELLS
yosys -q -p "read_verilog -lib $build/cells.v; read_slang $rtl --top rbp --keep-hierarchy; hierarchy -top rbp; proc; opt_clean; write_verilog -noattr $build/rbp_elab.v" \
  > $build/elab.log 2>&1 || { tail -20 $build/elab.log; echo "XCHECK FAIL: elaboration"; exit 1; }

# Icarus cannot parse the kit models' specify blocks, so run-time copies
# without them go in the build folder.
mkdir -p $build/kit
for model in fakeram_256x128.v fakeram_256x64.v stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  sed '/^\s*specify/,/^\s*endspecify/d' "$kit/$model" > $build/kit/$(basename $model)
done
iverilog -g2012 -o $build/rbp_xcheck -s rbp_xcheck_tb $build/rbp_elab.v \
  $build/kit/fakeram_256x128.v $build/kit/fakeram_256x64.v -l $build/kit/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tests/xcheck/rbp_xcheck_tb.sv > $build/build.log 2>&1 || { tail -20 $build/build.log; echo "XCHECK FAIL: build"; exit 1; }
# Icarus prints its own lines after the verdict, so the last verdict line is
# taken, and a run without one fails.
vvp -n $build/rbp_xcheck $args | tee $build/run.log | grep -v "^warning: ce_in"
verdict=$(grep -E "^XCHECK (PASS|FAIL)" $build/run.log | tail -n 1)
case "$verdict" in
  "XCHECK PASS"*) exit 0 ;;
  "") echo "XCHECK FAIL: no verdict from the run" ;;
esac
exit 1
