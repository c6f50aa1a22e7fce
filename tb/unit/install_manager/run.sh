#!/bin/bash
# install manager unit testbench; RTL_DIR selects another copy of rtl/ (planted-fault runs),
# SEED picks the Verilator random seed
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/unit/install_manager}
sources="$rtl/flatey_pkg.sv $rtl/megaflow_engine/megaflow_hash.sv"
if [ -d "$rtl/install_manager" ]; then
  sources="$sources $(ls "$rtl"/install_manager/*.sv)"
fi
sources="$sources $rtl/install_manager.sv $here/tb_install_manager.sv"
mkdir -p "$work"
verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module tb_install_manager \
  --Mdir "$work/obj" -o tb "$here/lint.vlt" $sources > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
"$work/obj/tb" +verilator+seed+${SEED:-1} | tee "$work/sim.log"
grep -q "^PASS" "$work/sim.log"
