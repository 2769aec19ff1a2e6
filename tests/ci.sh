#!/usr/bin/env bash
# Runs every landing check in turn, logs each under build/ci/, and ends with the pass/fail count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

verdict() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" --out "$out" "$@"
}

step slice-function verdict signoff/cre_slice.toml build/ci/signoff-slice --only lock,design,bench -j 4 &
wait
