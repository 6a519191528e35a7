#!/bin/bash
# ==============================================================================
# fourstate.sh  Four-state reset simulation of the gate-level netlists
# ==============================================================================
# Usage: scripts/sim/fourstate.sh [--selftest]
# Status 0 when no control output is unknown and every unknown register is a
# listed payload register, 1 when either fails, 2 when the run could not be
# made or gave no verdict. --selftest damages the inputs and must see both
# kinds of failure.
set -u
cd "$(dirname "$0")/../.."

top_netlist=${FOURSTATE_TOP:-build/flow/cdf_top/1_synth.v}
port_netlist=${FOURSTATE_PORT:-build/flow/cdf_port/1_synth.v}
out=${FOURSTATE_BUILD:-build/fourstate}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
bench=tb/fourstate/cdf_fourstate_tb.sv
judge=tb/fourstate/judge_registers.py
register_list=tb/fourstate/registers_without_reset.txt
regfile=tb/models/fakeregfile_128x64.sv

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in iverilog vvp python3 sha256sum; do
    command -v $tool > /dev/null || { echo "FOURSTATE ERROR: $tool not found"; exit 2; }
done
for file in "$top_netlist" "$port_netlist" "$bench" "$judge" "$register_list" "$regfile" "$kit/fakeram7_256x32.v"; do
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
# One run: $1 name, $2 partition netlist; sets run_status and run_log
# ------------------------------------------------------------------------------
run() {
    local name=$1
    local port=$2
    run_log=$out/$name.log
    echo "$name: compiling $top_netlist with $port"
    if ! iverilog -g2012 -o "$out/$name.vvp" -s cdf_fourstate_tb "$bench" "$out/cells.v" "$regfile" \
            "$port" "$top_netlist" > "$out/$name.compile.log" 2>&1; then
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
    judge_run "$register_list" "$port" "$out/$name.registers.txt"
    local registers=$judge_status

    if [[ $outputs -eq 0 && $registers -eq 0 ]]; then
        echo "FOURSTATE PASS"
        run_status=0
    elif [[ $registers -eq 2 ]]; then
        echo "FOURSTATE ERROR: registers not judged, see $out/$name.registers.txt"
        run_status=2
    else
        echo "FOURSTATE FAIL: outputs $( ((outputs)) && echo FAIL || echo PASS)," \
             "registers $( ((registers)) && echo FAIL || echo PASS)"
        run_status=1
    fi
}

# Unknown registers of run_log against a list: $1 list, $2 partition
# netlist, $3 report; sets judge_status
judge_run() {
    python3 "$judge" --list "$1" --rtl rtl --log "$run_log" --top "$top_netlist" --port "$2" > "$3" 2>&1
    judge_status=$?
    [[ $judge_status -le 2 ]] || judge_status=2
    cat "$3"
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

    # Case 1: the lost reset is seen at the output and among the registers
    run selftest "$bad"
    if [[ $run_status -eq 1 ]] && grep -q 'UNKNOWN output .*egr_ready' "$run_log" \
            && grep -qE 'UNLISTED .* cdf_port u_tx_fifo\.egr_ready$' "$out/selftest.registers.txt"; then
        echo "FOURSTATE SELFTEST: held egr_ready reported as an output and an unlisted register"
    else
        echo "FOURSTATE SELFTEST: held egr_ready not reported both ways (status $run_status)"
        failures=$((failures + 1))
    fi

    # Case 2: the same register put on the list, which would hide it
    bad_list=$out/registers_with_egr_ready.txt
    { cat "$register_list"
      printf '%-10s %-58s %-19s %-23s %s\n' cdf_port u_tx_fifo.egr_ready cdf_tx_fifo egr_ready write_binary_q
    } > "$bad_list"
    judge_run "$bad_list" "$bad" "$out/selftest_list.registers.txt"
    if [[ $judge_status -eq 1 ]] && grep -q 'LIST FAULT .*egr_ready has a reset in cdf_tx_fifo' \
            "$out/selftest_list.registers.txt"; then
        echo "FOURSTATE SELFTEST: listed control register egr_ready refused"
    else
        echo "FOURSTATE SELFTEST: listed control register egr_ready accepted (status $judge_status)"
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
run reset "$port_netlist"
exit $run_status
