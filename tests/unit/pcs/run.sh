#!/usr/bin/env bash
# Runs the PCS unit tests
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${UNIT_BUILD:-$root/build/unit/pcs}"
rtl="${UNIT_RTL:-$root/rtl}"
here="$root/tests/unit/pcs"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }
mkdir -p "$out"

run_test() {
  local bench="$1"
  shift
  local log="$out/$bench.log"
  # Verilator's lifetime optimization loses updates made across a delay inside a loop,
  # so it is turned off for the benches.
  verilator --binary --timing -j 4 -Wno-fatal --assert -fno-life --top-module "$bench" \
    --Mdir "$out/$bench" -o "$bench" \
    "$rtl/onu_pkg.sv" "$rtl/sync_cell.sv" "$@" "$here/$bench.sv" >"$out/$bench.build.log" 2>&1 \
    || { echo "FAIL: $bench does not build, see $out/$bench.build.log"; return 1; }
  timeout 120 "$out/$bench/$bench" >"$log" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR)|checked|stream|depth|flush:" "$log" || true
  grep -q "^PASS $bench" "$log" || { echo "FAIL: $bench, see $log"; return 1; }
}

# Four states, so that an unknown after reset shows
run_reset_test() {
  local log="$out/tb_pcs_reset.log"
  iverilog -g2012 -o "$out/tb_pcs_reset.vvp" -s tb_pcs_reset \
    "$rtl/onu_pkg.sv" "$rtl/sync_cell.sv" "$rtl/onu_rx_pcs.sv" "$rtl/onu_tx_pcs_enc8b10b.sv" \
    "$rtl/onu_tx_pcs.sv" "$here/tb_pcs_reset.sv" >"$out/tb_pcs_reset.build.log" 2>&1 \
    || { echo "FAIL: tb_pcs_reset does not build, see $out/tb_pcs_reset.build.log"; return 1; }
  timeout 60 vvp -n "$out/tb_pcs_reset.vvp" >"$log" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR)" "$log" || true
  grep -q "^PASS tb_pcs_reset" "$log" || { echo "FAIL: tb_pcs_reset, see $log"; return 1; }
}

status=0
run_test tb_onu_rx_pcs "$rtl/onu_rx_pcs.sv" || status=1
run_test tb_onu_tx_pcs "$rtl/onu_tx_pcs_enc8b10b.sv" "$rtl/onu_tx_pcs.sv" || status=1
run_reset_test || status=1
exit $status
