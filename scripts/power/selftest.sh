#!/bin/bash
# ==============================================================================
# selftest.sh  Power script against bad activity inputs
# ==============================================================================
# Each case must make power.py stop with status 2 and name the fault. The
# partition database is the flow's placed one unless PORT_ODB is given.
set -u
cd "$(dirname "$0")/../.."

port_odb=${PORT_ODB:-build/flow/cdf_port/3_place.odb}
out=build/power/selftest
failures=0

# $1 case name, $2 SAIF, $3 text the failure must contain
expect_failure() {
    local log=$out/$1.log
    mkdir -p $out
    scripts/power/power.py --level cdf_port --odb "$port_odb" --out $out/$1 \
        --saif idle="$2" --saif workload="$2" > "$log" 2>&1
    local status=$?
    if [[ $status -eq 2 ]] && grep -q "$3" "$log"; then
        echo "PASS $1: $(grep 'FAILED' "$log")"
    else
        echo "FAIL $1: status $status, see $log"
        failures=$((failures + 1))
    fi
}

expect_failure no_toggles       tests/cases/power_no_toggles.saif       "no toggle under"
expect_failure unknown_instance tests/cases/power_unknown_instance.saif "matches no pin"

exit $((failures > 0))
