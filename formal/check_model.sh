#!/bin/sh
# usage: check_model.sh pass|fail MODEL.m NAME [CONSTANT=value ...]
# pass: the model must finish clean; fail: it must report a counterexample
set -u
expect=$1
model=$2
name=$3
shift 3
build=${FORMAL_BUILD:-build/formal}
limit=${MODEL_TIME_LIMIT:-300}

mkdir -p "$build" || exit 1
command -v rumur >/dev/null || { echo "FAIL $name: rumur not installed"; exit 1; }
cp "$model" "$build/$name.m" || exit 1

# constant overrides
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$build/$name.m" || { echo "FAIL $name: no constant $constant"; exit 1; }
  sed -i "s/^  $constant: [a-z0-9]*;/  $constant: $value;/" "$build/$name.m"
done

rumur --threads 4 --output "$build/$name.c" "$build/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
${CC:-cc} -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: compile"; exit 1; }

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
if [ $status -eq 124 ]; then
  echo "FAIL $name: timed out after $limit s"
  exit 1
fi

# the first line naming what failed
found=$(grep -m1 -E 'Assertion failed|invariant ".*" failed|liveness property|deadlock|read of undefined|not hit' "$build/$name.log" | sed 's/^[[:space:]]*//')

case $expect in
pass)
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log" && ! grep -q 'not hit' "$build/$name.log"; then
    echo "PASS $name: $states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: ${found:-exit $status} ($states in $seconds s, see $build/$name.log)"
  exit 1
  ;;
fail)
  if [ $status -ne 0 ] && [ -n "$found" ] && ! echo "$found" | grep -q -E 'undefined|not hit'; then
    echo "CAUGHT $name: $found ($states, trace in $build/$name.log)"
    exit 0
  fi
  echo "FAIL $name: no counterexample (${found:-exit $status}, $states in $seconds s)"
  exit 1
  ;;
esac
echo "FAIL $name: unknown expectation $expect"
exit 1
