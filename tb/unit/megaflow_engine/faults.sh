#!/bin/bash
# plants each fault below in a copy of rtl/ and requires the testbench to fail on it
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
file=megaflow_engine.sv
faults=(
  "fence ignores busy misses|s/assign fence_mask_next = .*/assign fence_mask_next = '0;/"
  "parity never checked|s/r2_parity <= (^r1_data\[35:0\]) | (^r1_data\[71:36\]);/r2_parity <= 1'b0;/"
  "install without a record credit|s/assign fin_install = fin_hit \&\& rec_avail;/assign fin_install = fin_hit;/"
  "aux read ahead of waiting probe reads|s/assign ir_ready = sr_load \&\& !(|is_read);/assign ir_ready = sr_load;/"
  "second hit of a consecutive pair misses the first's add at the wrap|s/hits\[j\] == (bump_match\[j\] ? {{(COUNT_W-1){1'b1}}, 1'b0} : {COUNT_W{1'b1}})/hits[j] == {COUNT_W{1'b1}}/"
)
status=0
for entry in "${faults[@]}"; do
  name=${entry%%|*}
  expr=${entry#*|}
  copy=$(mktemp -d)
  cp -r "$root/rtl/." "$copy/"
  sed -i -e "$expr" "$copy/$file"
  if cmp -s "$root/rtl/$file" "$copy/$file"; then
    echo "fault not planted (pattern missing): $name"
    status=1
  elif RTL_DIR=$copy WORK_DIR=$root/build/unit/megaflow_engine_fault "$here/run.sh" > "$copy/run.log" 2>&1; then
    echo "fault not caught: $name"
    status=1
  else
    echo "fault caught: $name ($(grep -m1 -E '^ERROR|^FAIL' "$copy/run.log"))"
  fi
  rm -rf "$copy"
done
exit $status
