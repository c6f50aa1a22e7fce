#!/usr/bin/env bash
# full-size release runs; needs a clean checkout, writes build/release/summary.txt
set -u
cd "$(dirname "$0")/.."

dry_run=0
forced=" "
while [ $# -gt 0 ]; do
  case $1 in
    --dry-run) dry_run=1 ;;
    --fail) forced+="$2 "; shift ;;
    *) echo "usage: release.sh [--dry-run [--fail STEP]...]"; exit 2 ;;
  esac
  shift
done

: "${RELEASE_SEED:?RELEASE_SEED is not set; start the release with make release}"
: "${ROUTER:=router1}"
other_seeds=$(printf '%s\n' 1 2 3 4 | grep -vx "$RELEASE_SEED" | head -3 | tr '\n' ' ')
seeds="$RELEASE_SEED $(echo $other_seeds)"
pnr=build/pnr/$ROUTER-seed

# four seeds beside at most four simulation jobs
export UNIT_JOBS=2 FAULT_JOBS=2 UNIT_TIMEOUT=1800
SIM_JOBS=4
STEP_TIMEOUT=${STEP_TIMEOUT:-14400}
SEED_TIMEOUT=${SEED_TIMEOUT:-14400}

out=build/release
rm -rf "$out" && mkdir -p "$out"
summary=$out/summary.txt
failed=0

note() { echo "$*" | tee -a "$summary"; }

# run one step with its log; a time-out or a command that cannot start is a failure.
# A dry run only logs the command, and fails the steps named with --fail.
run() {
  local name=$1 limit=$2
  shift 2
  if [ $dry_run = 1 ]; then
    echo "dry run: $*" >"$out/$name.log"
    [[ "$forced" != *" $name "* ]]
    return
  fi
  timeout -k 60 "$limit" "$@" >"$out/$name.log" 2>&1
}

step() {
  local name=$1 start=$SECONDS code
  shift
  run "$name" "$STEP_TIMEOUT" "$@"
  code=$?
  record "$name" $code $((SECONDS - start))
  last=$code
}

record() {
  local name=$1 code=$2 seconds=$3 verdict=pass
  if [ "$code" = 124 ] || [ "$code" = 137 ]; then
    verdict="FAIL (timed out)"
  elif [ "$code" != 0 ]; then
    verdict="FAIL (exit $code)"
  fi
  [ "$verdict" = pass ] || failed=$((failed + 1))
  note "step $name: $verdict, $seconds s, log $out/$name.log"
}

# the lines of one log that hold figures; a log without them fails the release
section() {
  local title=$1 log=$2 pattern=$3
  echo "== $title" >>"$summary"
  if [ -f "$log" ] && grep -qE "$pattern" "$log"; then
    grep -E "$pattern" "$log" >>"$summary"
  else
    missing "no figures in $log"
  fi
}

missing() {
  echo "missing: $1" >>"$summary"
  failed=$((failed + 1))
}

note "release at commit $(git rev-parse HEAD)"
[ $dry_run = 1 ] && note "dry run: no step was run"
note "committed seed $RELEASE_SEED, router $ROUTER, seeds $seeds"
if [ -n "$(git status --porcelain)" ]; then
  note "step clean_checkout: FAIL (the work tree has uncommitted changes)"
  failed=$((failed + 1))
else
  note "step clean_checkout: pass"
fi

step synth make synth
synth_ok=$([ $last = 0 ] && echo 1 || echo 0)

# seeds first, in the background, so that every other step runs beside them
if [ "$synth_ok" = 1 ]; then
  for seed in $seeds; do
    {
      start=$SECONDS
      run "pnr_seed$seed" "$SEED_TIMEOUT" make pnr SEED="$seed"
      echo "$? $((SECONDS - start))" >"$out/pnr_seed$seed.result"
    } &
  done
fi

step lint make lint
step sram_ports make sram-ports
step pins make pins
step derive make derive
step unit make unit
step pack make pack

# a listed miss of the known issues does not fail the release suite, as in CI
start=$SECONDS
run release_cases "$STEP_TIMEOUT" make -C tb run SUITE=release RUN_JOBS=$SIM_JOBS JOBS=$SIM_JOBS
note "release cases: exit $?, $((SECONDS - start)) s, log $out/release_cases.log"
step release_judge python3 scripts/judge_cases.py release "$out/release_cases.log"

step coverage make -C tb coverage RUN_JOBS=$SIM_JOBS JOBS=$SIM_JOBS
step netlist make -C tb netlist JOBS=$SIM_JOBS
step icarus make -C tb icarus

# a seed's own verdict is a figure; the release rule over all four is the step
wait
for seed in $seeds; do
  if read -r code seconds <"$out/pnr_seed$seed.result" 2>/dev/null; then
    note "seed $seed: make pnr exit $code after $seconds s"
  else
    note "seed $seed: not run because synthesis failed"
  fi
done
judge=()
for seed in $seeds; do judge+=("$pnr$seed"); done
step seeds python3 scripts/check_timing.py --seeds "${judge[@]}"
step pll python3 scripts/check_pll.py "$pnr$RELEASE_SEED/flatey_top.config"
step bitstream make bitstream SEED="$RELEASE_SEED"
step images make images

if [ $dry_run = 1 ]; then
  note "dry run: no figures gathered"
  note "release: $failed failures"
  [ "$failed" -eq 0 ]
  exit
fi

# figures; the netlist of the smoke test is the JSON that the seeds placed
section synthesis build/synth/stat.txt "^\s+[0-9]+\s+(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4|MULT18X18D|EHXPLLL)$"
sha256sum build/synth/flatey_top.json >>"$summary" 2>/dev/null || missing "build/synth/flatey_top.json"
section packing "$out/pack.log" "^[A-Z][A-Z0-9_]+ +[0-9]+ / +[0-9]+ +[0-9]+%$"
for seed in $seeds; do
  echo "== seed $seed" >>"$summary"
  cat "$pnr$seed/timing_summary.txt" >>"$summary" 2>/dev/null || missing "$pnr$seed/timing_summary.txt"
done
section "four seeds" "$out/seeds.log" "met|failed|release rule"
section "release cases" "$out/release_cases.log" "^(PASS|FAIL) |passed, .* failed|simulated |worst bounded latency"
section coverage "$out/coverage.log" "^(unit|total|coverage:)|^[a-z_, ]+ +[0-9]+ +[0-9]+ +[0-9.]+%"
section "netlist smoke test" "$out/netlist.log" "^(PASS|FAIL) |passed, .* failed|simulated |start-up shared|^real"
section "pll loop settings" "$out/pll.log" "^(MIB_|FAIL|check_pll)"
section images "$out/images.log" "^(region|golden|field|FAIL|images:)"
section "four-state run" "$out/icarus.log" "unknown|PASS|FAIL|pass|fail"

note "release: $failed failures"
[ "$failed" -eq 0 ]
