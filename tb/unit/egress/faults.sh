#!/bin/bash
# plants each fault below in its own copy of rtl/ and requires the testbench to fail on it
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# name|file under rtl/|perl substitution over the whole file
faults=(
  "punt copy rewritten|egress.sv|s/read_data\[H_RW_EN\] && !read_data\[H_PUNT\] && /read_data[H_RW_EN] && /"
  "control frame rewritten|egress.sv|s/ && !read_data\[H_CTRL\] &&/ \&\&/"
  "injected frame rewritten|egress.sv|s/ &&\s+read_data\[H_SRC \+: 3\] != 3'\(CTRL_NODE\)//"
  "push drop from 1514 bytes|egress.sv|s/\(read_data\[1\] && read_data\[0\]\)/read_data[1]/"
  "pop counted on an untagged frame|egress/egress_format.sv|s/ && in_data\[47:32\] == 16'h0081//"
  "fence ends at the first header read|egress.sv|s/fence_busy && !read_fence_header;/fence_busy && !header_read;/"
  "new frame of either kind on room in both queues|egress.sv|s/snk_room_new <= queue_open\[0\];\n(\s*)snk_room_new_ctrl <= queue_open\[DUAL\];/snk_room_new <= all_room;\n\$1snk_room_new_ctrl <= all_room;/"
  "new frame on port 4 with 40 words of room|egress.sv|s/ROOM_NEW = DUAL \? 256 : ROOM;/ROOM_NEW = ROOM;/"
)

# every copy at once: three rounds of three took over the unit limit of
# 480 s on a loaded machine
FAULT_JOBS=${FAULT_JOBS:-9}
source "$root/tests/unit_faults.sh"
