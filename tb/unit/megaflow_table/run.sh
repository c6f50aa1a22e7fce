#!/bin/bash
# megaflow engine and install manager with a zero-latency SRAM model, filled
# from empty; RTL_DIR selects another copy of rtl/, SEED the Verilator random seed
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/unit/megaflow_table}
mkdir -p "$work"
verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_megaflow_table \
  --Mdir "$work/obj" -o tb "$here/lint.vlt" \
  "$rtl/flatey_pkg.sv" "$rtl"/megaflow_engine/*.sv "$rtl/megaflow_engine.sv" \
  $(ls "$rtl"/install_manager/*.sv 2>/dev/null) "$rtl/install_manager.sv" \
  "$here/tb_megaflow_table.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
"$work/obj/tb" +verilator+seed+${SEED:-1} | tee "$work/sim.log"
grep -q "^PASS" "$work/sim.log"
