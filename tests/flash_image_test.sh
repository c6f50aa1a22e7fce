#!/usr/bin/env bash
# the image check on a small routed design: the images of make images pass,
# a golden image longer than its region fails, and one that boots elsewhere fails
set -u
cd "$(dirname "$0")/.."
out=build/flash_image_test
rm -rf "$out" && mkdir -p "$out"

yosys -q -p "read_verilog -sv tests/cases/flash_image/blink.sv; synth_ecp5 -top blink -json $out/blink.json" || exit 1
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/blink.json" --lpf tests/cases/flash_image/blink.lpf \
  --textcfg "$out/blink.config" --threads 1 --quiet --log "$out/nextpnr.log" || exit 1

failed=0
expect() {
  local want=$1 name=$2
  shift 2
  "$@" >"$out/$name.log" 2>&1
  local code=$?
  if { [ "$want" = pass ] && [ $code -eq 0 ]; } || { [ "$want" = fail ] && [ $code -ne 0 ]; }; then
    echo "ok    $name ($want): $(grep -E '^(FAIL|images|flash_image)' "$out/$name.log" | head -1)"
  else
    echo "WRONG $name: expected $want, exit code $code, see $out/$name.log"
    failed=1
  fi
}

expect pass good make --no-print-directory images IMAGE_CONFIG="$out/blink.config" IMAGE_DIR="$out/good"

# golden image padded past the end of its region
mkdir -p "$out/overrun"
cp "$out/good/golden.bit" "$out/overrun/golden.bit"
head -c $((3 << 20)) /dev/zero >>"$out/overrun/golden.bit"
python3 scripts/flash_image.py join "$out/overrun/golden.bit" "$out/good/field.bit" "$out/overrun/flash.bin" >/dev/null
expect fail overrun python3 scripts/flash_image.py check "$out/overrun/golden.bit" "$out/good/field.bit" "$out/overrun/flash.bin"

# golden image that names the free space above the field region
mkdir -p "$out/boot"
ecppack --bootaddr 0x800000 "$out/blink.config" "$out/boot/golden.bit"
python3 scripts/flash_image.py join "$out/boot/golden.bit" "$out/good/field.bit" "$out/boot/flash.bin" >/dev/null
expect fail boot_address python3 scripts/flash_image.py check "$out/boot/golden.bit" "$out/good/field.bit" "$out/boot/flash.bin"

exit $failed
