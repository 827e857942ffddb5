#!/bin/sh
# Build and run one Murphi model: check.sh MODEL BUILD_DIR [FAULT MESSAGE]
#
# With a fault number the model is built with that deliberate bug, and the run
# passes only if the verifier reports an error whose text contains MESSAGE.
set -u

model=$1
build_dir=$2
fault=${3:-0}
message=${4:-}
time_limit=${MODEL_TIME_LIMIT:-300}
memory_kb=${MODEL_MEMORY_KB:-4194304}
source_dir=$(dirname "$0")

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL $model: rumur is not installed (make model-deps)"
  exit 1
fi

if [ "$fault" = 0 ]; then
  name=$model
else
  name=${model}_fault$fault
fi
mkdir -p "$build_dir"
sed "s/^  FAULT : 0;/  FAULT : $fault;/" "$source_dir/$model.m" > "$build_dir/$name.m"
if ! grep -q "^  FAULT : $fault;" "$build_dir/$name.m"; then
  echo "FAIL $name: no FAULT constant to set"
  exit 1
fi

rumur --quiet --threads 1 --deadlock-detection stuck --colour off \
  --output "$build_dir/$name.c" "$build_dir/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread || { echo "FAIL $name: cc"; exit 1; }

start=$(date +%s)
( ulimit -v "$memory_kb"; timeout "$time_limit" "$build_dir/$name" ) > "$build_dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build_dir/$name.log" | tail -n 1)
error=$(sed -n '/error trace for the error:/{n;n;p;}' "$build_dir/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" = 124 ]; then
  echo "FAIL $name: ran past ${time_limit} s"
  exit 1
fi

if [ "$fault" = 0 ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$build_dir/$name.log"; then
    echo "PASS $name: $states states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: exit $status, ${error:-no result} (see $build_dir/$name.log)"
  exit 1
fi

if [ "$status" = 1 ] && printf '%s\n' "$error" | grep -qF "$message"; then
  echo "PASS $name: caught after $states states in $seconds s: $error"
  exit 0
fi
echo "FAIL $name: exit $status, expected \"$message\", got \"${error:-no error}\""
exit 1
