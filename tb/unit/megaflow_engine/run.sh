#!/bin/bash
# megaflow engine unit testbench; RTL_DIR selects another copy of rtl/ (planted-fault runs),
# SIM=icarus runs it on Icarus instead of Verilator, SEED picks the Verilator random seed
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/unit/megaflow_engine}
sources="$rtl/flatey_pkg.sv $(ls "$rtl"/megaflow_engine/*.sv) $rtl/megaflow_engine.sv $here/tb_megaflow_engine.sv"
mkdir -p "$work"
if [ "${SIM:-verilator}" = icarus ]; then
  iverilog -g2012 -o "$work/tb.vvp" -s tb_megaflow_engine $sources 2> >(grep -v "sorry: constant selects" >&2)
  vvp -n "$work/tb.vvp" | tee "$work/sim.log"
else
  verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --top-module tb_megaflow_engine \
    --Mdir "$work/obj" -o tb "$here/lint.vlt" $sources > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
  "$work/obj/tb" +verilator+seed+${SEED:-1} | tee "$work/sim.log"
fi
grep -q "^PASS" "$work/sim.log"
