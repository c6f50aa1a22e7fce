#!/bin/bash
# plants each fault below in its own copy of rtl/ and requires the header rewrite testbench to fail on it
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# name|file under rtl/|perl substitution over the whole file
faults=(
  "pop taken on 81 at byte 12 alone|rgmii_mac/rgmii_mac_tx.sv|s/head_tagged <= fifo_data\[15:0\] == 16'h0081/head_tagged <= fifo_data[7:0] == 8'h81/"
  "first edit word leaves the drop on|rgmii_mac/rgmii_mac_tx.sv|s/if \(discard && fifo_valid && fifo_data\[35\]\)/if (discard \&\& fifo_valid \&\& fifo_data[35] \&\& !fifo_data[34])/"
  "edit enables kept after the frame|rgmii_mac/rgmii_mac_tx.sv|s/if \(load && fifo_data\[35\] \|\| edit_fail \|\| set_drop\) begin/if (edit_fail || set_drop) begin/"
  "pushed tag waits for an empty word|rgmii_mac/rgmii_mac_tx.sv|s/assign word_gate   = load_gate \|\| tag_insert;/assign word_gate   = load_gate || tag_insert \&\& !word_valid;/"
  "new first edit word leaves the started frame on|rgmii_mac/rgmii_mac_tx.sv|s/      if \(restart\)\n        cut <= 1'b1;\n//"
  "underrun drops a set begun in its cycle|rgmii_mac/rgmii_mac_tx.sv|s/assign set_drop   = underrun && !cut && !first_take;/assign set_drop   = underrun \&\& !cut;/"
  "split takes a beat every third cycle|rgmii_mac/rgmii_mac_tx_split.sv|s/assign tx_ready = port_up && !hold_valid;/assign tx_ready = port_up \&\& !hold_valid \&\& !upper_valid;/"
)

# the gigabit run of the rewrite target alone catches each of them
export MAC_TARGET=rewrite REWRITE_SPEEDS=1000
source "$root/tests/unit_faults.sh"
