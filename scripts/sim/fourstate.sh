#!/bin/bash
# ==============================================================================
# fourstate.sh  Four-state reset simulation of the gate-level netlists
# ==============================================================================
# Usage: scripts/sim/fourstate.sh [--selftest]
# Status 0 when no control output is unknown and every unknown register is a
# listed payload register or known over its input cone, 1 when either fails,
# 2 when the run could not be made or gave no verdict. --selftest damages the
# inputs and must see every kind of failure.
set -u
cd "$(dirname "$0")/../.."

top_netlist=${FOURSTATE_TOP:-build/flow/cdf_top/1_synth.v}
port_netlist=${FOURSTATE_PORT:-build/flow/cdf_port/1_synth.v}
out=${FOURSTATE_BUILD:-build/fourstate}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
bench=tb/fourstate/cdf_fourstate_tb.sv
judge=tb/fourstate/judge_registers.py
resolver=tb/fourstate/resolve_registers.py
register_list=tb/fourstate/registers_without_reset.txt
regfile=tb/models/fakeregfile_128x64.sv

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in iverilog vvp python3 sha256sum; do
    command -v $tool > /dev/null || { echo "FOURSTATE ERROR: $tool not found"; exit 2; }
done
for file in "$top_netlist" "$port_netlist" "$bench" "$judge" "$resolver" "$register_list" "$regfile" "$kit/fakeram7_256x32.v"; do
    [[ -f $file ]] || { echo "FOURSTATE ERROR: $file not found"; exit 2; }
done
mkdir -p "$out"

# A netlist of other RTL would judge another design. The synthesis hash
# beside it holds the checksums of the sources it was read from, compared
# here by file name with rtl/. Without a hash the dates are compared.
for netlist in "$top_netlist" "$port_netlist"; do
    hash=$(dirname "$netlist")/1_synth.hash
    if [[ -f $hash ]]; then
        stale=$(awk '$2 ~ /\.sv$/ { n = split($2, part, "/"); print $1 "  rtl/" part[n] }' "$hash" \
                | sha256sum --check 2>&1 | grep -v ': OK$')
    else
        stale=$(find rtl -name '*.sv' -newer "$netlist")
    fi
    if [[ -n $stale ]]; then
        echo "FOURSTATE ERROR: $netlist was synthesized from other RTL:" $stale
        exit 2
    fi
    echo "$netlist: $(date -u -r "$netlist" '+%Y-%m-%d %H:%M UTC'), matches rtl/"
done

python3 scripts/sim/fourstate_cells.py --models "$kit/stdcell" --macros "$kit/fakeram7_256x32.v" \
    --out "$out/cells.v" || { echo "FOURSTATE ERROR: cell models not written"; exit 2; }

# ------------------------------------------------------------------------------
# One run: $1 name, $2 top netlist, $3 partition netlist; sets run_status
# and run_log
# ------------------------------------------------------------------------------
run() {
    local name=$1
    local top=$2
    local port=$3
    run_log=$out/$name.log
    echo "$name: compiling $top with $port"
    if ! iverilog -g2012 -o "$out/$name.vvp" -s cdf_fourstate_tb "$bench" "$out/cells.v" "$regfile" \
            "$port" "$top" > "$out/$name.compile.log" 2>&1; then
        echo "FOURSTATE ERROR: $name does not compile, see $out/$name.compile.log"
        run_status=2
        return
    fi
    timeout 600 vvp -n "$out/$name.vvp" +report_limit=10000000 > "$run_log" 2>&1
    grep -E 'registers checked|^ERROR|register checks|output samples' "$run_log"
    grep -m 20 'UNKNOWN output' "$run_log"

    local outputs=2
    grep -q '^OUTPUTS PASS' "$run_log" && outputs=0
    grep -q '^OUTPUTS FAIL' "$run_log" && outputs=1
    if [[ $outputs -eq 2 ]]; then
        echo "FOURSTATE ERROR: $name gave no verdict, see $run_log"
        run_status=2
        return
    fi
    local report=$out/$name.registers.txt
    judge_run "$register_list" "$top" "$port" "$report"
    local registers=$judge_status

    # Unlisted unknown registers are judged again over their input cones
    if [[ $registers -eq 1 ]] && grep -q '^  UNLISTED' "$report" && ! grep -q '^LIST FAULT' "$report"; then
        resolve_run "$name" "$top" "$port"
        if [[ $resolve_status -ne 0 ]]; then
            registers=2
        else
            judge_run "$register_list" "$top" "$port" "$report" "$out/$name.cones/resolved.txt"
            registers=$judge_status
        fi
    fi
    cat "$report"

    if [[ $outputs -eq 0 && $registers -eq 0 ]]; then
        echo "FOURSTATE PASS"
        run_status=0
    elif [[ $registers -eq 2 ]]; then
        echo "FOURSTATE ERROR: registers not judged, see $report and $out/$name.cones"
        run_status=2
    else
        echo "FOURSTATE FAIL: outputs $( ((outputs)) && echo FAIL || echo PASS)," \
             "registers $( ((registers)) && echo FAIL || echo PASS)"
        run_status=1
    fi
}

# Unknown registers of run_log against a list: $1 list, $2 top netlist,
# $3 partition netlist, $4 report, $5 registers resolved over their cones;
# sets judge_status
judge_run() {
    python3 "$judge" --list "$1" --rtl rtl --log "$run_log" --top "$2" --port "$3" ${5:+--resolved "$5"} > "$4" 2>&1
    judge_status=$?
    [[ $judge_status -le 2 ]] || judge_status=2
}

# Cone judgement of the unlisted unknown registers of run_log: $1 name, $2
# top netlist, $3 partition netlist; sets resolve_status. The run is
# repeated with a probe that records every cone source, and must repeat the
# first run's register checks.
resolve_run() {
    local name=$1
    local cones=$out/$1.cones
    resolve_status=2
    rm -rf "$cones"
    mkdir -p "$cones"
    echo "$name: cone judgement of the unlisted unknown registers"
    if ! python3 "$resolver" probe --list "$register_list" --log "$run_log" --top "$2" --port "$3" \
            --models "$out/cells.v" "$regfile" --out "$cones" > "$cones/probe.txt" 2>&1; then
        cat "$cones/probe.txt"
        echo "FOURSTATE ERROR: cones of $name not traced"
        return
    fi
    cat "$cones/probe.txt"
    if ! iverilog -g2012 -o "$cones/run.vvp" -s cdf_fourstate_tb -s fourstate_probe "$bench" "$out/cells.v" \
            "$regfile" "$3" "$2" "$cones/probe.v" > "$cones/compile.log" 2>&1; then
        echo "FOURSTATE ERROR: probe run of $name does not compile, see $cones/compile.log"
        return
    fi
    timeout 600 vvp -n "$cones/run.vvp" +report_limit=10000000 +probe_vcd="$cones/probe.vcd" > "$cones/run.log" 2>&1
    if ! cmp -s <(grep -E '^UNKNOWN register|registers checked|^OUTPUTS' "$run_log") \
                <(grep -E '^UNKNOWN register|registers checked|^OUTPUTS' "$cones/run.log"); then
        echo "FOURSTATE ERROR: probe run of $name differs from the first run, see $cones/run.log"
        return
    fi
    python3 "$resolver" judge --cones "$cones/cones.json" --models "$out/cells.v" "$regfile" --log "$cones/run.log" \
        --vcd "$cones/probe.vcd" --resolved "$cones/resolved.txt" > "$cones/judge.txt" 2>&1
    resolve_status=$?
    grep -vE '^RESOLVED +(core|register|receive|transmit)|^    unknown source' "$cones/judge.txt" | head -40
    [[ $resolve_status -le 2 ]] || resolve_status=2
}

# ------------------------------------------------------------------------------
# Self-test on damaged inputs
# ------------------------------------------------------------------------------
if [[ ${1:-} == --selftest ]]; then
    bad=$out/cdf_port_hold_ready.v
    python3 - "$port_netlist" "$bad" <<'EOF' || { echo "FOURSTATE ERROR: damaged netlist not written"; exit 2; }
import re, sys
text = open(sys.argv[1]).read()
# The register keeps its own value, as if its reset and its input were lost
pattern = r"(DFFHQNx\w+ \\u_tx_fifo\.egr_ready\$_DFF_P_\s*\(.*?\.D\()[^)]*(\))"
text, count = re.subn(pattern, r"\1egr_ready\2", text, count=1, flags=re.S)
if count != 1:
    sys.exit("egr_ready register of the transmit FIFO not found")
open(sys.argv[2], "w").write("// Generated by scripts/sim/fourstate.sh --selftest: egr_ready register holds\n" + text)
EOF
    failures=0

    # Case 1: the lost reset is seen at the output and among the registers,
    # and its cone does not resolve it
    run selftest "$top_netlist" "$bad"
    if [[ $run_status -eq 1 ]] && grep -q 'UNKNOWN output .*egr_ready' "$run_log" \
            && grep -qE 'UNLISTED .* cdf_port u_tx_fifo\.egr_ready$' "$out/selftest.registers.txt" \
            && grep -q '^UNRESOLVED .*u_tx_fifo\.egr_ready' "$out/selftest.cones/judge.txt"; then
        echo "FOURSTATE SELFTEST: held egr_ready reported as an output and an unresolved unlisted register"
    else
        echo "FOURSTATE SELFTEST: held egr_ready not reported every way (status $run_status)"
        failures=$((failures + 1))
    fi

    # Case 2: the same register put on the list, which would hide it
    bad_list=$out/registers_with_egr_ready.txt
    { cat "$register_list"
      printf '%-10s %-58s %-19s %-23s %s\n' cdf_port u_tx_fifo.egr_ready cdf_tx_fifo egr_ready write_binary_q
    } > "$bad_list"
    judge_run "$bad_list" "$top_netlist" "$bad" "$out/selftest_list.registers.txt"
    grep -E '^LIST FAULT|^REGISTERS' "$out/selftest_list.registers.txt"
    if [[ $judge_status -eq 1 ]] && grep -q 'LIST FAULT .*egr_ready has a reset in cdf_tx_fifo' \
            "$out/selftest_list.registers.txt"; then
        echo "FOURSTATE SELFTEST: listed control register egr_ready refused"
    else
        echo "FOURSTATE SELFTEST: listed control register egr_ready accepted (status $judge_status)"
        failures=$((failures + 1))
    fi

    # Case 3: a sequencer register whose D truly follows an event register
    # without a reset, through a term that also reconverges
    planted=$out/cdf_top_planted.v
    if python3 tb/fourstate/plant_unknown.py --top "$top_netlist" --out "$planted"; then
        run selftest_planted "$planted" "$port_netlist"
        if [[ $run_status -eq 1 ]] \
                && grep -q '^UNRESOLVED .*g_tower\[0\]\.u_sequencer\.late_q\[0\]' "$out/selftest_planted.cones/judge.txt" \
                && grep -qE 'UNLISTED .* cdf_top g_tower\[\*\]\.u_sequencer\.late_q$' "$out/selftest_planted.registers.txt"; then
            echo "FOURSTATE SELFTEST: planted unknown late_q[0] of tower 0 not resolved"
        else
            echo "FOURSTATE SELFTEST: planted unknown late_q[0] of tower 0 passed (status $run_status)"
            failures=$((failures + 1))
        fi
    else
        echo "FOURSTATE SELFTEST: planted netlist not written"
        failures=$((failures + 1))
    fi

    # Case 4: the same cones with fewer unknown sources allowed than reach
    # the pessimistic registers, which must then stay failures
    cones=$out/selftest_planted.cones
    run_log=$out/selftest_planted.log
    python3 "$resolver" judge --cones "$cones/cones.json" --models "$out/cells.v" "$regfile" --log "$cones/run.log" \
        --vcd "$cones/probe.vcd" --resolved "$cones/resolved_bounded.txt" --max-unknown 4 > "$cones/judge_bounded.txt" 2>&1
    bound_status=$?
    grep -E '^UNDECIDED' "$cones/judge_bounded.txt" | head -4
    judge_run "$register_list" "$planted" "$port_netlist" "$out/selftest_bounded.registers.txt" "$cones/resolved_bounded.txt"
    grep -E '^  UNLISTED|^REGISTERS' "$out/selftest_bounded.registers.txt"
    if [[ $bound_status -eq 0 && $judge_status -eq 1 ]] \
            && grep -q '^UNDECIDED .*unknown sources reach D, more than 4' "$cones/judge_bounded.txt" \
            && ! grep -q '^RESOLVED' "$cones/judge_bounded.txt"; then
        echo "FOURSTATE SELFTEST: cones over the bound of 4 unknown sources left undecided"
    else
        echo "FOURSTATE SELFTEST: cones over the bound of 4 unknown sources resolved (status $bound_status, $judge_status)"
        failures=$((failures + 1))
    fi

    if [[ $failures -eq 0 ]]; then
        echo "FOURSTATE SELFTEST PASS"
        exit 0
    fi
    echo "FOURSTATE SELFTEST FAIL"
    exit 1
fi

# ------------------------------------------------------------------------------
# The netlists as built
# ------------------------------------------------------------------------------
run reset "$top_netlist" "$port_netlist"
exit $run_status
