#!/bin/sh
# Builds and runs the onu_ds_mac unit test with Verilator
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit/dsmac}
mkdir -p "$out"

verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-INITIALDLY \
  --top-module onu_ds_mac_tb -Mdir "$out/obj" -o onu_ds_mac_tb \
  "$root/rtl/onu_pkg.sv" \
  "$root/rtl/onu_ds_pkg.sv" \
  "$root/rtl/sync_cell.sv" \
  "$root/rtl/onu_ds_descrambler.sv" \
  "$root/rtl/onu_ds_classify.sv" \
  "$root/rtl/onu_ds_crc32.sv" \
  "$root/rtl/onu_ds_frame.sv" \
  "$root/rtl/onu_ds_elastic.sv" \
  "$root/rtl/onu_ds_sink.sv" \
  "$root/rtl/onu_ds_oam_mailbox.sv" \
  "$root/rtl/onu_ds_mac.sv" \
  "$root/tests/unit/dsmac/onu_ds_mac_tb.sv" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

"$out/obj/onu_ds_mac_tb" | tee "$out/run.log"
grep -q "^1 passed, 0 failed$" "$out/run.log"
