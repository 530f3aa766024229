#!/usr/bin/env bash
# Build and check the protocol models with rumur
set -u

here="$(cd "$(dirname "$0")" && pwd)"
build="${1:-$here/../build/formal}"
limit="${MODEL_TIME_LIMIT:-300}"
threads=4
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done

passed=0
failed=0

# check NAME MODEL CONSTANT VALUE EXPECTED
# EXPECTED is "pass", or the assertion text that the broken variant must hit.
check() {
  local name="$1" model="$2" constant="$3" value="$4" expected="$5"
  local source="$build/$name.m"
  local log="$build/$name.log"
  local result rc start seconds states

  cp "$here/$model" "$source"
  if [ -n "$constant" ]; then
    sed -i "s/^\(  $constant: \)[a-z0-9]*;/\1$value;/" "$source"
    if ! grep -q "^  $constant: $value;" "$source"; then
      echo "FAIL $name: constant $constant not found"
      failed=$((failed + 1))
      return
    fi
  fi

  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
        --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 ||
     ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
        > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: build error, see $build/$name.rumur.log and $name.cc.log"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)

  if [ "$rc" -eq 124 ]; then
    result="FAIL: over the ${limit} s limit"
  elif [ "$expected" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q "No error found" "$log"; then
      result="pass"
    else
      result="FAIL: $(grep -m1 -E 'failed|error|deadlock' "$log")"
    fi
  else
    if [ "$rc" -ne 0 ] && grep -q "Assertion failed: .*$expected" "$log"; then
      result="pass, found: $expected"
    else
      result="FAIL: expected the error \"$expected\""
    fi
  fi

  printf '%-34s %10s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$result"
  case "$result" in
    pass*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# correct models
check messages messages.m "" "" pass
check slice_pipeline slice_pipeline.m "" "" pass

# broken variants must fail
check messages_flush_frees_waiting messages.m FLUSH_KEEPS_WAITING false \
  "staging entry allocated twice"
check messages_flush_frees_requested messages.m FLUSH_KEEPS_REQUESTED false \
  "staging entry allocated while its fill is pending"
check slice_pipeline_no_forwarding slice_pipeline.m FORWARDING false \
  "pass reads another line than it looked up"

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
