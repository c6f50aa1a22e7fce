#!/bin/bash
# fabric unit testbench; RTL_DIR selects another copy of rtl/
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/datapath/unit}
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_fabric \
  --Mdir "$out/fabric" -o sim "$rtl/flatey_pkg.sv" "$rtl/fabric.sv" "$here/tb_fabric.sv" \
  > "$out/fabric.build" 2>&1 || { tail -30 "$out/fabric.build"; exit 1; }
"$out/fabric/sim" ${SIM_ARGS:-} > "$out/fabric.log" 2>&1
grep -E "^(FAIL|TEST|room|throughput|single|mixed|idle|contention|refill|supply|turns)" "$out/fabric.log" | head -40
grep -q "^TEST PASSED" "$out/fabric.log" || exit 1
grep -q "^FAIL" "$out/fabric.log" && exit 1
exit 0
