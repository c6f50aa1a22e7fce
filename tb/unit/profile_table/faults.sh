#!/bin/bash
# plants each fault below in its own copy of rtl/ and requires the testbench to fail on it
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# name|file under rtl/|perl substitution over the whole file
faults=(
  "held request read again|egress/profile_table.sv|s/open       = request & ~answered;/open       = request;/"
  "busy egress units without round robin|egress/profile_table.sv|s/else if \(busy_after != '0\)/else if (1'b0)/"
  "idle ports not first|egress/profile_table.sv|s/if \(idle_open != '0\)/if (1'b0)/"
  "clear pass one profile word short|egress/profile_table.sv|s/if \(write_address == 9'd511\)/if (write_address == 9'd510)/"
)

source "$root/tests/unit_faults.sh"
