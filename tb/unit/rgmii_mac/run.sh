#!/bin/bash
# rgmii_mac unit testbenches through the Makefile. RTL_DIR selects another copy of rtl/
# (planted-fault runs), MAC_TARGET another make target
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK_DIR:-$root/build/unit/rgmii_mac}
mkdir -p "$work"
rm -f "$work"/tb.log "$work"/tb_agent.log "$work"/rewrite_*.log "$work/sim.log"
make --no-print-directory -C "$here" "${MAC_TARGET:-test}" RTL="${RTL_DIR:-$root/rtl}" BUILD="$work"
status=$?

# sim.log exists only once a simulation has run
logs=$(ls "$work"/tb.log "$work"/tb_agent.log "$work"/rewrite_*.log 2>/dev/null)
[ -n "$logs" ] && cat $logs >"$work/sim.log"
exit $status
