#!/bin/bash
# ingress unit testbench; RTL_DIR selects another copy of rtl/
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/datapath/unit}
mkdir -p "$out"
status=0
for port in 4 1; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_ingress \
    -GPORT=$port --Mdir "$out/ingress_$port" -o sim \
    "$rtl/flatey_pkg.sv" "$rtl/ingress/ingress_parser.sv" "$rtl/ingress.sv" "$here/tb_ingress.sv" \
    > "$out/ingress_$port.build" 2>&1 || { tail -30 "$out/ingress_$port.build"; exit 1; }
  "$out/ingress_$port/sim" > "$out/ingress_$port.log" 2>&1
  grep -E "^(FAIL|TEST|parser|ihl and arp|order|stats|random|clear pass)" "$out/ingress_$port.log" | head -40
  grep -q "^TEST PASSED" "$out/ingress_$port.log" || status=1
  grep -q "^FAIL" "$out/ingress_$port.log" && status=1
done
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_lookup_arbiter \
  --Mdir "$out/lookup_arbiter" -o sim "$rtl/flatey_pkg.sv" "$rtl/lookup_arbiter.sv" "$here/tb_lookup_arbiter.sv" \
  > "$out/lookup_arbiter.build" 2>&1 || { tail -30 "$out/lookup_arbiter.build"; exit 1; }
"$out/lookup_arbiter/sim" > "$out/lookup_arbiter.log" 2>&1
grep -E "^(FAIL|TEST|keys|bucket)" "$out/lookup_arbiter.log" | head -20
grep -q "^TEST PASSED" "$out/lookup_arbiter.log" || status=1
grep -q "^FAIL" "$out/lookup_arbiter.log" && status=1
exit $status
