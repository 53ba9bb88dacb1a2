#!/usr/bin/env bash
# Unit test of onu_fec_dec. Usage: run.sh [WORK_DIR], FEC_SYMBOLS=2..4 in the environment.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$(mktemp -d)}
symbols=${FEC_SYMBOLS:-2}
mkdir -p "$work"

delay=$(sed -n 's/^ *localparam int FEC_DELAY = \([0-9]*\);.*/\1/p' "$root/rtl/onu_fec_dec.sv")
if [ -z "$delay" ]; then
  echo "FEC_DELAY not found in rtl/onu_fec_dec.sv"
  exit 1
fi

python3 "$here/make_vectors.py" --out "$work/vectors" --delay "$delay"

verilator --binary --assert -j 4 --Mdir "$work/obj" -Wno-fatal -Wno-lint -Wno-style \
  --top-module onu_fec_dec_tb -GFEC_SYMBOLS="$symbols" -GFEC_DELAY="$delay" \
  "$root/rtl/onu_fec_pkg.sv" "$root/rtl/onu_fec_gf_inv.sv" "$root/rtl/onu_fec_syndrome.sv" \
  "$root/rtl/onu_fec_ribm.sv" "$root/rtl/onu_fec_chien.sv" "$root/rtl/sram_cw.sv" \
  "$root/tb/models/fakeregfile_128x64.sv" "$root/rtl/onu_fec_dec.sv" "$here/onu_fec_dec_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

status=0
"$work/obj/Vonu_fec_dec_tb" +vectors="$work/vectors" | tee "$work/sim.log" || status=1
grep -q '^[1-9][0-9]* passed, 0 failed$' "$work/sim.log" || status=1

# The bench must reject a wrong payload bit and a block one cycle late
mkdir -p "$work/bad"
cp "$work/vectors/stimulus.hex" "$work/vectors/verdicts.hex" "$work/vectors/sizes.txt" "$work/bad/"
python3 - "$work/vectors/outputs.hex" "$work/bad/outputs.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split()
middle = len(lines) // 2
word = int(lines[middle], 16) ^ (1 << 6)
lines[middle] = f'{word:025x}'
word = int(lines[middle + 5], 16) + (1 << 68)
lines[middle + 5] = f'{word:025x}'
open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')
EOF
"$work/obj/Vonu_fec_dec_tb" +vectors="$work/bad" > "$work/bad.log" 2>&1 || true
if grep -q '^[0-9]* passed, [1-9][0-9]* failed$' "$work/bad.log"; then
  echo "bad vectors rejected: $(grep 'passed,' "$work/bad.log")"
else
  echo "bench accepted corrupted vectors"
  status=1
fi

exit $status
