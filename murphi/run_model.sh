#!/bin/sh
# Check one Murphi model with Rumur, with any constants overridden

set -u

if [ $# -lt 5 ]; then
  echo "usage: $0 MODEL.m WORKDIR NAME pass|fail DEADLOCK [CONST=VALUE ...]" >&2
  echo "  pass: the verifier must find no error; fail: it must find one" >&2
  exit 2
fi

model=$1
workdir=$2
name=$3
expect=$4
deadlock=$5
shift 5

RUMUR=${RUMUR:-rumur}
CC=${CC:-cc}
THREADS=${THREADS:-4}
TIMEOUT=${TIMEOUT:-300}

case $expect in
  pass|fail) ;;
  *) echo "$name: expectation must be pass or fail, not $expect" >&2; exit 2 ;;
esac

mkdir -p "$workdir" || exit 1
source_file=$workdir/$name.m
cp "$model" "$source_file" || exit 1

# Overrides must each match exactly one constant line.
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  count=$(grep -c "^  $constant: [^;]*;" "$source_file")
  if [ "$count" -ne 1 ]; then
    echo "$name: constant $constant found $count times in $model" >&2
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source_file" || exit 1
  grep -q "^  $constant: $value;" "$source_file" || {
    echo "$name: could not set $constant to $value" >&2
    exit 1
  }
done

"$RUMUR" --quiet --threads "$THREADS" --deadlock-detection "$deadlock" \
  --output "$workdir/$name.c" "$source_file" || {
  echo "$name: rumur failed" >&2
  exit 1
}
"$CC" -O2 -mcx16 -o "$workdir/$name" "$workdir/$name.c" -lpthread || {
  echo "$name: compiling the verifier failed" >&2
  exit 1
}

log=$workdir/$name.log
start=$(date +%s)
timeout "$TIMEOUT" "$workdir/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $TIMEOUT s" >&2
  exit 1
fi

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log")
if [ -z "$states" ]; then
  echo "$name: FAIL, verifier ended without a summary (exit $status), see $log" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: PASS, $states states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $log" >&2
  grep -A 2 "error trace for" "$log" | tail -n 1 >&2
  grep -E 'cover ".*" not hit|liveness property ".*" violated' "$log" >&2
  exit 1
fi

# A collision that is not reached is no counterexample.
if [ $status -ne 0 ] && grep -q "error(s) found" "$log"; then
  message=$( (grep -A 2 "error trace for" "$log" | tail -n 1
    grep -E 'liveness property ".*" violated' "$log") \
    | sed 's/^[[:space:]]*//' | grep -v '^$' | head -n 1)
  if [ -n "$message" ]; then
    echo "$name: counterexample as expected ($message)"
    exit 0
  fi
fi
echo "$name: FAIL, the fault was not caught, see $log" >&2
exit 1
