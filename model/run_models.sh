#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
limit=300
threads=2
status=0

if ! command -v rumur >/dev/null 2>&1; then
    echo "run_models: rumur not found (apt package rumur)" >&2
    exit 2
fi
mkdir -p "$out" || exit 2

# model variants, each substitution must change its source
variant() {
    name=$1
    cp "$here/$2.m" "$out/$name.m"
    shift 2
    for expression in "$@"; do
        sed "$expression" "$out/$name.m" > "$out/$name.tmp"
        if cmp -s "$out/$name.tmp" "$out/$name.m"; then
            echo "run_models: $name, no line matched $expression" >&2
            exit 2
        fi
        mv "$out/$name.tmp" "$out/$name.m"
    done
}
variant message_datapath message 's/^  FULL_LINK: true;/  FULL_LINK: false;/'
cp "$here/message.m" "$out/message_link.m"
cp "$here/front_pipeline.m" "$out/front_pipeline.m"
variant front_pipeline_nobypass front_pipeline 's/^  BYPASS: true;/  BYPASS: false;/'
cp "$here/megaflow.m" "$out/megaflow_moves.m"
variant megaflow_removal megaflow 's/^  MOVES: true;/  MOVES: false;/'
variant megaflow_early_clear megaflow 's/^  MOVE_ACK_FIRST: true;/  MOVE_ACK_FIRST: false;/'
variant megaflow_no_fence megaflow 's/^  MOVE_FENCE: true;/  MOVE_FENCE: false;/'
variant megaflow_move_keeps_used megaflow 's/^  MOVE_SETS_USED: true;/  MOVE_SETS_USED: false;/'
variant megaflow_no_step1 megaflow 's/^  MOVES: true;/  MOVES: false;/' \
    's/^  STEP1_CHECK: true;/  STEP1_CHECK: false;/'
variant megaflow_walk_unchecked megaflow 's/^  MOVES: true;/  MOVES: false;/' \
    's/^  WALK_CHECK: true;/  WALK_CHECK: false;/'

# run one model, expect pass or fail
run() {
    name=$1
    expect=$2
    log="$out/$name.log"

    if ! rumur --threads $threads --deadlock-detection stuck --pack-state off \
            "$out/$name.m" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
        echo "$name: FAIL (rumur could not generate the verifier, see $out/$name.rumur.log)"
        status=1
        return
    fi
    if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        echo "$name: FAIL (verifier did not compile, see $out/$name.cc.log)"
        status=1
        return
    fi

    start=$(date +%s)
    timeout $limit "$out/$name" > "$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
    : "${states:=unknown}"

    if [ $rc -eq 124 ]; then
        result="FAIL (timed out after $limit s)"
        status=1
    elif grep -q "No error found" "$log" && [ $rc -eq 0 ]; then
        if [ "$expect" = pass ]; then
            result="PASS"
        else
            result="FAIL (expected a counterexample, none found)"
            status=1
        fi
    elif grep -q "error(s) found" "$log"; then
        message=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
        [ -n "$message" ] || message=$(grep -m1 "violated\|not hit" "$log" | sed 's/^[[:space:]]*//')
        if [ "$expect" = fail ]; then
            result="PASS (expected counterexample: $message)"
            cp "$log" "$out/$name.trace"
        else
            result="FAIL ($message)"
            status=1
        fi
    else
        result="FAIL (verifier exit $rc with no verdict)"
        status=1
    fi
    echo "$name: $result, $states states, $seconds s"
}

run message_link pass
run message_datapath pass
run front_pipeline pass
run front_pipeline_nobypass fail
run megaflow_moves pass
run megaflow_removal pass
run megaflow_early_clear fail
run megaflow_no_fence fail
run megaflow_move_keeps_used fail
run megaflow_no_step1 fail
run megaflow_walk_unchecked fail

exit $status
