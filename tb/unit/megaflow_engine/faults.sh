#!/bin/bash
# plants each fault below in its own copy of rtl/ and requires the testbench to fail on it
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# name|file under rtl/|perl substitution over the whole file
faults=(
  "fence ignores busy misses|megaflow_engine.sv|s/\Qassign fence_busy = ~is_idle;\E/assign fence_busy = '0;/"
  "parity never checked|megaflow_engine.sv|s/\Qr2_parity <= (^r1_data[35:0]) | (^r1_data[71:36]);\E/r2_parity <= 1'b0;/"
  "install without a record credit|megaflow_engine.sv|s/\Qfin_install <= fin_take && rec_avail;\E/fin_install <= fin_take;/"
  "aux read moved into a busy request register|megaflow_engine.sv|s/\Q && !sr_pending && ir_held\E/ \&\& ir_held/"
  "aux read taken while sram_up is low left out of the request register|megaflow_engine.sv|s/\Qassign ir_keep  = ir_held && !up_fall && !any_read;\E/assign ir_keep  = 1'b0;/"
  "aux read dropped while sram_up is low|megaflow_engine.sv|s/\Qir_free  = ir_move || up_fall ||\E/ir_free  = ir_move || !up ||/"
  "second hit of a consecutive pair misses the first's add at the wrap|megaflow_engine.sv|s/\Qhits[j] == (bump_match[j] ? {{(COUNT_W-1){1'b1}}, 1'b0} : {COUNT_W{1'b1}})\E/hits[j] == {COUNT_W{1'b1}}/"
  "fingerprint write not forwarded into a probe read of the same word|megaflow_engine/megaflow_fingerprint.sv|s/\Qassign bypass = b_row_q == a_row_q[bank] ? b_we_q[bank] : '0;\E/assign bypass = '0;/"
)
source "$root/tests/unit_faults.sh"
