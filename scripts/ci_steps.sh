#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh  Landing checks: function, early sign-off, flow, floorplan
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
jobs_function=${CI_FUNCTION_CORES:-6}

# one step: name, log, command
step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "ci: $name passed ($((SECONDS - start)) s)"
        echo "$name" >>"$out/passed"
    else
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 40 "$log" | sed 's/^/    /'
        echo "$name" >>"$out/failed"
    fi
}

rm -f "$out/passed" "$out/failed"
touch "$out/passed" "$out/failed"

# function checks of both levels, with line and branch coverage since the RTL freeze
function_group() {
    step function_port signoff run signoff/cdf_port.toml --only lock,design,bench,coverage,mutants \
        -j "$jobs_function" --out "$out/function_port"
    step function_top signoff run signoff/cdf_top.toml --only lock,design,bench,coverage,mutants \
        -j "$jobs_function" --out "$out/function_top"
}

# partition through global placement with its constraint and floorplan checks, then early sign-off
port_group() {
    step flow_port make ci-flow
    step early_port signoff run signoff/cdf_port.toml --early "$out/cdf_port/3_place.odb" \
        --out "$out/early_port"
}

# top synthesis and its early sign-off
top_group() {
    step synth_top make top-synth FLOW_BUILD="$out"
    step early_top signoff run signoff/cdf_top.toml --early "$out/cdf_top/1_synth.v" \
        --out "$out/early_top"
}

function_group &
port_group &
top_group &
wait

passed=$(wc -l <"$out/passed")
failed=$(wc -l <"$out/failed")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
