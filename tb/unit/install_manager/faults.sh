#!/bin/bash
# plants each fault below in a copy of rtl/ and requires the testbench to fail on it;
# RTL_SRC selects the tree that is copied, FAULT_JOBS how many run at once
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
src=${RTL_SRC:-$root/rtl}
jobs_max=${FAULT_JOBS:-2}
out=$root/build/unit/install_manager_faults
# name|file under rtl/|perl substitution over the whole file
faults=(
  "new entry marked occupied without its acknowledgement|install_manager.sv|s/(S_WACK: begin\s+step <= '0;\s+if \()wr_done\)/\${1}1'b1)/"
  "moves without an engine fence|install_manager.sv|s/move_fence = state == S_MMARK;/move_fence = 1'b0;/"
  "removal pass started before the front fence ends|install_manager.sv|s/(B_FT_FENCE: begin\s+if \()ft_fence_ack\)/\${1}1'b1)/"
  "used bit not set by an install|install_manager.sv|s/assign bm_we_used  = clearing \|\| act_install \|\| act_keep;/assign bm_we_used  = clearing || act_keep;/"
  "entry read not issued again after an SRAM reset|install_manager/install_manager_read.sv|s/if \(!sram_up\) begin\n(\s+)state <= R_ISSUE;/if (1'b0) begin\n\${1}state <= R_ISSUE;/"
)

plant() {
  local index=$1 entry=$2
  local name=${entry%%|*} rest=${entry#*|}
  local file=${rest%%|*} expr=${rest#*|}
  local copy=$out/$index
  rm -rf "$copy" && mkdir -p "$copy/rtl"
  cp -r "$src/." "$copy/rtl/"
  [ -f "$copy/rtl/$file" ] && perl -0pi -e "$expr" "$copy/rtl/$file"
  if [ ! -f "$copy/rtl/$file" ] || cmp -s "$src/$file" "$copy/rtl/$file"; then
    echo "FAIL: fault not planted (pattern missing): $name" >"$copy/verdict"
  elif RTL_DIR=$copy/rtl WORK_DIR=$copy/work "$here/run.sh" >"$copy/run.log" 2>&1; then
    echo "FAIL: fault not caught: $name" >"$copy/verdict"
  else
    echo "fault caught: $name ($(grep -m1 -E '^ERROR|^FAIL' "$copy/run.log"))" >"$copy/verdict"
  fi
}

for index in "${!faults[@]}"; do
  while (($(jobs -rp | wc -l) >= jobs_max)); do
    wait -n
  done
  plant "$index" "${faults[$index]}" &
done
wait

status=0
for index in "${!faults[@]}"; do
  cat "$out/$index/verdict" 2>/dev/null || { echo "FAIL: no verdict for fault $index"; status=1; continue; }
  grep -q "^fault caught" "$out/$index/verdict" || status=1
done
exit $status
