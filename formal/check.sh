#!/bin/sh
# Model check run
set -u

# model, run name, and for a planted bug the expected message and its sed edit
model=$1
name=$2
expect=${3:-}
edit=${4:-}
build=${BUILD:-../build/formal}
limit=${LIMIT:-300}
threads=${THREADS:-2}

# A planted bug runs on one thread, because with two the first violation
# found, and so its message, depends on the threads' timing.
if [ -n "$expect" ]; then
  threads=1
fi

mkdir -p "$build"
build=$(cd "$build" && pwd)
source="$build/$name.m"

# copy the model, planting the bug if one is given
cp "$model" "$source" || exit 1
if [ -n "$edit" ]; then
  sed -i "$edit" "$source"
  if cmp -s "$model" "$source"; then
    echo "$name: FAIL, the planted edit matched nothing"
    exit 1
  fi
fi

# generate and compile the verifier
echo "$name: generating verifier"
rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 || {
  cat "$build/$name.rumur.log"
  echo "$name: FAIL, rumur could not generate the verifier"
  exit 1
}
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 || {
  tail -20 "$build/$name.cc.log"
  echo "$name: FAIL, the verifier does not compile"
  exit 1
}

# run it under the time limit
echo "$name: checking, limit ${limit} s"
start=$(date +%s)
timeout "$limit" stdbuf -oL "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$build/$name.log" | tail -1)
errors=$(sed -n 's/^[[:space:]]*\([0-9]*\) error(s) found.*/\1/p' "$build/$name.log" | tail -1)
if grep -q "^[[:space:]]*No error found" "$build/$name.log"; then
  errors=0
fi

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, did not finish within ${limit} s"
  exit 1
fi

# a planted bug must be caught with the expected message
if [ -n "$expect" ]; then
  if [ "$status" -ne 0 ] && grep -q -- "$expect" "$build/$name.log"; then
    echo "$name: caught in ${seconds} s, ${states:-no state count}"
    sed -n '/error trace for/{n;n;p;q}' "$build/$name.log" | sed "s/^[[:space:]]*/$name: /"
    echo "$name: trace of $(grep -c '^Rule' "$build/$name.log") rules in $build/$name.log"
    exit 0
  fi
  echo "$name: FAIL, the planted bug was not caught (exit $status)"
  tail -5 "$build/$name.log"
  exit 1
fi

if [ "$status" -ne 0 ] || [ -z "$errors" ] || [ "$errors" -ne 0 ] || [ -z "$states" ]; then
  sed -n '/error trace for/{n;n;p;q}' "$build/$name.log"
  tail -5 "$build/$name.log"
  echo "$name: FAIL after ${seconds} s (exit $status), report in $build/$name.log"
  exit 1
fi
echo "$name: passed, ${states}, ${seconds} s"
