#!/usr/bin/env bash
# the PLL loop check on a small routed design around clock_gen: the RTL as it
# is must pass, and a copy without the loop settings must fail
set -u
cd "$(dirname "$0")/.."
out=build/pll_config_test
rm -rf "$out" && mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5

sed '/ICP_CURRENT/d' rtl/clock_gen.sv >"$out/clock_gen_bare.sv"
if cmp -s rtl/clock_gen.sv "$out/clock_gen_bare.sv"; then
  echo "FAIL the copy without loop settings is the same as rtl/clock_gen.sv"
  exit 1
fi

failed=0
for variant in rtl bare; do
  source=rtl/clock_gen.sv
  [ $variant = bare ] && source=$out/clock_gen_bare.sv
  yosys -q -p "read_verilog -lib -specify $cells/cells_sim.v; \
    read_slang $source tests/cases/pll_config/pll_top.sv $cells/cells_bb.v --top pll_top; \
    synth_ecp5 -top pll_top -json $out/$variant.json" || exit 1
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$variant.json" \
    --lpf tests/cases/pll_config/pll_top.lpf --textcfg "$out/$variant.config" \
    --threads 1 --quiet --log "$out/$variant.log" || exit 1
  python3 scripts/check_pll.py "$out/$variant.config" >"$out/$variant.check" 2>&1
  code=$?
  if { [ $variant = rtl ] && [ $code -eq 0 ]; } || { [ $variant = bare ] && [ $code -ne 0 ]; }; then
    echo "ok    $variant: $(tail -1 "$out/$variant.check")"
  else
    echo "WRONG $variant: check_pll exit $code, see $out/$variant.check"
    failed=1
  fi
done
exit $failed
