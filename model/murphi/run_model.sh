#!/bin/sh
# ============================================================================
# run_model.sh  Build and check one Murphi model variant
# ============================================================================
#
# Usage: run_model.sh MODEL NAME [CONSTANT=VALUE ...] [--expect MESSAGE]
#
# Without --expect the run must end with no error. With it the run must fail
# and its error trace must carry MESSAGE, which is how the rules as first
# written are kept failing.

set -eu

model=$1
name=$2
shift 2
out=${MODEL_OUT:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
expect=""
mkdir -p "$out"
cp "$model" "$out/$name.m"

# Constant overrides
while [ $# -gt 0 ]; do
  case $1 in
    --expect)
      expect=$2
      shift 2
      ;;
    *=*)
      constant=${1%%=*}
      value=${1#*=}
      if ! grep -q "^  $constant *: [^;]*;" "$out/$name.m"; then
        echo "$name: FAIL, no constant $constant in $model"
        exit 1
      fi
      sed -i "s/^\(  $constant *: \)[^;]*;/\1$value;/" "$out/$name.m"
      shift
      ;;
    *)
      echo "$name: FAIL, cannot parse argument $1"
      exit 1
      ;;
  esac
done

# Build
built=$(date +%s)
command -v rumur > /dev/null || { echo "$name: FAIL, rumur not installed"; exit 1; }
# Full traces compile in a third of the time that differential ones take.
rumur --quiet --deadlock-detection stuttering --threads "$threads" \
  --counterexample-trace full --output "$out/$name.c" "$out/$name.m"
cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# Check
start=$(date +%s)
built=$(( start - built ))
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$out/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time limit of $limit s reached"
  exit 1
fi
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: PASS, $states states in $seconds s, built in $built s"
    exit 0
  fi
  echo "$name: FAIL, see $out/$name.log"
  grep -v "states explored" "$out/$name.log" | grep -m 3 -E "error|failed|deadlock" || true
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q -F "$expect" "$out/$name.log"; then
  echo "$name: PASS, fails as expected ($expect) after $states states in $seconds s, built in $built s"
  exit 0
fi
echo "$name: FAIL, expected the error \"$expect\", see $out/$name.log"
exit 1
