#!/usr/bin/env bash
# Landing checks: each step logs to build/ci/NAME.log, independent steps run side by side, and the
# run ends with the pass/fail count. Steps share no output folder.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.rc

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    local rc=$?
    echo "$rc $((SECONDS - start))" > "build/ci/$name.rc"
}

# signoff verdicts must be PARTIAL or better; FAIL and ERROR exit non-zero
# Cores: each bench build takes two and ends within the first ten minutes; the mutants, the longest
# step, take eight for their build and runs, and each early run takes four once its flow is done.
function_checks() {
    signoff run "signoff/$1.toml" --out "build/ci/signoff-$1-function" --only lock,design,bench -j 2
}

mutants() {
    signoff run signoff/cre_top.toml --out build/ci/signoff-cre_top-mutants --only mutants -j 8
}

coverage() {
    signoff run signoff/cre_top.toml --out build/ci/signoff-cre_top-coverage --only coverage -j 2
}

slice_flow() {
    make ci-flow \
        && make check-floorplan \
        && signoff run signoff/cre_slice.toml --out build/ci/signoff-cre_slice-early --early build/cre_slice/3_place.odb -j 4
}

top_early() {
    make top-synth \
        && signoff run signoff/cre_top.toml --out build/ci/signoff-cre_top-early --early build/cre_top/1_synth.v -j 4
}

step slice-function function_checks cre_slice &
step top-function function_checks cre_top &
step slice-flow slice_flow &
step top-early top_early &
step xcheck make xcheck &
step slice-bench make slice-bench &
step pool-bench make pool-bench &
step top-mutants mutants &
step top-coverage coverage &
wait

passed=0
failed=0
for rc_file in build/ci/*.rc; do
    name=$(basename "$rc_file" .rc)
    read -r rc seconds < "$rc_file"
    if [ "$rc" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
        grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' "build/ci/$name.log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $seconds s; last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log" | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
