#!/bin/bash
# plants each fault below in its own copy of rtl/ and requires the testbench to fail on it
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# name|file under rtl/|perl substitution over the whole file
faults=(
  "new entry marked occupied without its acknowledgement|install_manager.sv|s/(S_WACK: begin\s+step <= '0;\s+if \()wr_done\)/\${1}1'b1)/"
  "moves without an engine fence|install_manager.sv|s/move_fence = state == S_MMARK;/move_fence = 1'b0;/"
  "removal pass started before the front fence ends|install_manager.sv|s/(B_FT_FENCE: begin\s+if \()ft_fence_ack\)/\${1}1'b1)/"
  "used bit not set by an install|install_manager.sv|s/assign bm_we_used  = clearing \|\| act_install \|\| act_keep;/assign bm_we_used  = clearing || act_keep;/"
  "entry read not issued again after an SRAM reset|install_manager/install_manager_read.sv|s/assign refetch = busy && up_qq && !up_q && !offered;/assign refetch = 1'b0;/"
  "entry read taken as sram_up falls offered again|install_manager/install_manager_read.sv|s/assign refetch = busy && up_qq && !up_q && !offered;/assign refetch = busy \&\& up_qq \&\& !up_q;/"
)

# every copy at once: a build takes most of the run, and two rounds came
# within two minutes of the unit limit on a loaded machine
FAULT_JOBS=${FAULT_JOBS:-6}
source "$root/tests/unit_faults.sh"
