#!/bin/bash
# egress unit testbench; RTL_DIR selects another copy of rtl/ (planted-fault runs)
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${WORK_DIR:-${OUT_DIR:-$root/build/datapath/unit}}
mkdir -p "$out"
rm -f "$out/sim.log"
status=0
for port in 4 1; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_egress \
    -GPORT=$port --Mdir "$out/egress_$port" -o sim \
    "$rtl/flatey_pkg.sv" $(ls "$rtl"/egress/*.sv) "$rtl/egress.sv" "$here/tb_egress.sv" \
    > "$out/egress_$port.build" 2>&1 || { tail -30 "$out/egress_$port.build"; exit 1; }
  "$out/egress_$port/sim" > "$out/egress_$port.log" 2>&1
  cat "$out/egress_$port.log" >> "$out/sim.log"
  grep -E "^(FAIL|TEST|cut|control|stats|rewrite|fence|start|length|room)" "$out/egress_$port.log" | head -40
  grep -q "^TEST PASSED" "$out/egress_$port.log" || status=1
  grep -q "^FAIL" "$out/egress_$port.log" && status=1
done
exit $status
