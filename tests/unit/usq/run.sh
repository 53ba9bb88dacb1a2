#!/usr/bin/env bash
# Builds and runs the unit tests of the upstream queue manager and framer
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${UNIT_BUILD:-$root/build/unit/usq}"
rtl="${UNIT_RTL:-$root/rtl}"
here="$root/tests/unit/usq"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
command -v iverilog >/dev/null || { echo "FAIL: iverilog not found"; exit 1; }
command -v python3 >/dev/null || { echo "FAIL: python3 not found"; exit 1; }
mkdir -p "$out"

sources=(
  "$rtl/onu_pkg.sv" "$rtl/sync_cell.sv" "$rtl/sram_bank.sv" "$rtl/sram_desc.sv"
  "$rtl/onu_us_ingress.sv" "$rtl/onu_us_freelist.sv" "$rtl/onu_us_report.sv" "$rtl/onu_us_bqm.sv"
  "$rtl/onu_us_rs_enc.sv" "$rtl/onu_us_txfifo.sv" "$rtl/onu_us_fit.sv" "$rtl/onu_us_mpcp_gen.sv"
  "$rtl/onu_us_crc32.sv" "$rtl/onu_us_framer.sv"
  "$here/fakeram_256x64.sv" "$here/fakeram7_256x32.sv"
)
status=0

# Bench with the region clock running, and again gated as the clock unit gates it
verilator --binary --timing -j 4 -Wno-fatal --assert --top-module usq_tb --Mdir "$out/usq_tb" -o usq_tb \
  "${sources[@]}" "$here/usq_tb.sv" >"$out/usq_tb.build.log" 2>&1 \
  || { echo "FAIL: usq_tb does not build, see $out/usq_tb.build.log"; exit 1; }
for run in free gated; do
  log="$out/usq_tb_$run.log"
  args=("+dump=$out/bursts_$run.txt")
  [ "$run" = gated ] && args+=("+gated")
  "$out/usq_tb/usq_tb" "${args[@]}" >"$log" 2>&1 || true
  grep -E "^(ERROR|UNIT|FIGURE)|grant of" "$log" || true
  grep -q "^UNIT PASS" "$log" || { echo "FAIL: usq_tb ($run), see $log"; status=1; }
done

# Line bits of every burst against the reference model
python3 "$here/check_bursts.py" "$out/bursts_free.txt" || { echo "FAIL: bursts differ from the model"; status=1; }

# Four states, so that an unknown output after reset shows
iverilog -g2012 -o "$out/tb_usq_reset.vvp" -s tb_usq_reset "${sources[@]}" "$here/tb_usq_reset.sv" \
  >"$out/tb_usq_reset.build.log" 2>&1 \
  || { echo "FAIL: tb_usq_reset does not build, see $out/tb_usq_reset.build.log"; exit 1; }
vvp -n "$out/tb_usq_reset.vvp" >"$out/tb_usq_reset.log" 2>&1 || true
grep -E "^(PASS|FAIL|ERROR)" "$out/tb_usq_reset.log" || true
grep -q "^PASS tb_usq_reset" "$out/tb_usq_reset.log" || { echo "FAIL: tb_usq_reset"; status=1; }

exit $status
