#!/usr/bin/env bash
# sourced by a unit's faults.sh after it sets here, root and faults (name|file under rtl/|perl
# substitution over the whole file); RTL_SRC selects the tree that is copied, FAULT_JOBS how
# many copies run at once
src=${RTL_SRC:-$root/rtl}
jobs_max=${FAULT_JOBS:-3}
out=$root/build/unit/$(basename "$here")_faults
rm -rf "$out"

# A run that stops before its simulation log exists never built, so it is a failure of
# the script and not a catch.
judge() {
  local copy=$1 name=$2
  if RTL_DIR=$copy/rtl WORK_DIR=$copy/work bash "$here/run.sh" >"$copy/run.log" 2>&1; then
    echo pass
  elif [ ! -f "$copy/work/sim.log" ]; then
    echo "FAIL: testbench did not build or run: $name (see $copy/run.log)"
  else
    echo "caught ($(grep -m1 -E '^(ERROR|FAIL|%Error|%Fatal)' "$copy/run.log"))"
  fi
}

# clean copy first among the jobs
plant() {
  local index=$1 entry=$2
  local name=${entry%%|*} rest=${entry#*|}
  local file=${rest%%|*} expr=${rest#*|}
  local copy=$out/$index verdict
  mkdir -p "$copy/rtl"
  cp -r "$src/." "$copy/rtl/"
  if [ "$index" = clean ]; then
    verdict=$(judge "$copy" "clean tree")
    [ "$verdict" = pass ] && verdict="clean tree passes" || verdict="FAIL: testbench fails on the clean tree: ${verdict#FAIL: }"
  else
    [ -f "$copy/rtl/$file" ] && perl -0pi -e "$expr" "$copy/rtl/$file"
    if [ ! -f "$copy/rtl/$file" ] || cmp -s "$src/$file" "$copy/rtl/$file"; then
      verdict="FAIL: fault not planted (pattern missing in $file): $name"
    else
      verdict=$(judge "$copy" "$name")
      case $verdict in
        pass) verdict="FAIL: fault not caught: $name" ;;
        caught*) verdict="fault caught: $name ${verdict#caught }" ;;
      esac
    fi
  fi
  echo "$verdict" >"$copy/verdict"
}

indices=(clean "${!faults[@]}")
for index in "${indices[@]}"; do
  while (($(jobs -rp | wc -l) >= jobs_max)); do
    wait -n
  done
  if [ "$index" = clean ]; then
    plant clean "clean tree||" &
  else
    plant "$index" "${faults[$index]}" &
  fi
done
wait

status=0
for index in "${indices[@]}"; do
  if [ ! -f "$out/$index/verdict" ]; then
    echo "FAIL: no verdict for entry $index"
    status=1
    continue
  fi
  cat "$out/$index/verdict"
  grep -qE "^(fault caught|clean tree passes)" "$out/$index/verdict" || status=1
done
exit $status
