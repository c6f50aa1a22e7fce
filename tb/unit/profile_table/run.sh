#!/bin/bash
# profile table unit testbench; RTL_DIR selects another copy of rtl/ (planted-fault runs),
# SEED picks the Verilator random seed
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/unit/profile_table}
table=$(grep -rl --include=*.sv "^module profile_table" "$rtl" | head -1)
if [ -z "$table" ]; then
  echo "FAIL: no module profile_table under $rtl"
  exit 1
fi
mkdir -p "$work"
verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module tb_profile_table \
  --Mdir "$work/obj" -o tb "$rtl/flatey_pkg.sv" "$table" "$here/tb_profile_table.sv" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
"$work/obj/tb" +verilator+seed+${SEED:-1} | tee "$work/sim.log"
grep -q "^TEST PASSED" "$work/sim.log"
! grep -q "^FAIL" "$work/sim.log"
