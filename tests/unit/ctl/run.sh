#!/bin/bash
# Unit tests of the control units and wrappers, with Verilator and with Icarus.
# Usage: tests/unit/ctl/run.sh [build folder]
set -u
cd "$(dirname "$0")/../../.."
build=${1:-build/unit_ctl}
mkdir -p "$build"

cells=tests/unit/ctl/cells
mpcp="rtl/onu_mpcp_add.sv rtl/onu_mpcp_increment.sv rtl/onu_mpcp.sv rtl/onu_mpcp_parser.sv rtl/onu_mpcp_time.sv rtl/onu_mpcp_grants.sv rtl/onu_mpcp_registration.sv"
bridge="rtl/sync_cell.sv rtl/onu_reg_bridge.sv rtl/onu_reg_port.sv rtl/onu_reg_access.sv rtl/onu_reg_file.sv"
clocks="rtl/clock_gate.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/onu_clk_rst.sv"

declare -A sources=(
  [wrappers_tb]="rtl/clock_gate.sv rtl/sync_cell.sv rtl/reset_sync.sv"
  [arith_tb]="rtl/onu_mpcp_add.sv rtl/onu_mpcp_increment.sv"
  [clk_rst_tb]="$clocks"
  [reg_bridge_tb]="$bridge"
  [mpcp_tb]="$mpcp"
)

failed=0
for bench in wrappers_tb arith_tb clk_rst_tb reg_bridge_tb mpcp_tb; do
  files="rtl/onu_pkg.sv ${sources[$bench]} tests/unit/ctl/$bench.sv"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -y $cells --top-module $bench \
    --Mdir "$build/$bench" -j 4 $files > "$build/$bench.verilator.log" 2>&1
  timeout 120 "$build/$bench/V$bench" >> "$build/$bench.verilator.log" 2>&1
  if grep -q "^UNIT PASS" "$build/$bench.verilator.log" && ! grep -q "^FAIL\|UNIT FAIL" "$build/$bench.verilator.log"; then
    echo "PASS $bench verilator"
  else
    echo "FAIL $bench verilator ($build/$bench.verilator.log)"
    failed=1
  fi

  iverilog -g2012 -s $bench -y $cells -Y .sv -o "$build/$bench.vvp" $files > "$build/$bench.icarus.log" 2>&1
  timeout 300 vvp -n "$build/$bench.vvp" >> "$build/$bench.icarus.log" 2>&1
  if grep -q "^UNIT PASS" "$build/$bench.icarus.log" && ! grep -q "^FAIL\|UNIT FAIL" "$build/$bench.icarus.log"; then
    echo "PASS $bench icarus"
  else
    echo "FAIL $bench icarus ($build/$bench.icarus.log)"
    failed=1
  fi
done

exit $failed
