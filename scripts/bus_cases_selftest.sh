#!/usr/bin/env bash
# Planted faults for the register, reset and spy capture cases

set -u

binary=""
cases=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bin) binary="$2"; shift 2 ;;
    --cases) cases="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    *) echo "usage: bus_cases_selftest.sh --bin TESTBENCH --cases GENERATED_CASES --out DIR" >&2; exit 2 ;;
  esac
done
if [ -z "$binary" ] || [ -z "$cases" ] || [ -z "$out" ]; then
  echo "usage: bus_cases_selftest.sh --bin TESTBENCH --cases GENERATED_CASES --out DIR" >&2
  exit 2
fi

passed=0
failed=0

# Copy a generated case under its own name, because the case name selects the scenario
plant() {
  local name="$1"
  if [ ! -d "$cases/$name" ] || [ ! -x "$binary" ]; then
    echo "bus self-test: $cases/$name or $binary is missing"
    return 1
  fi
  rm -rf "${out:?}/$name"
  mkdir -p "$out"
  cp -r "$cases/$name" "$out/$name"
}

# A planted fault passes only when the run fails with the given message
expect_failure() {
  local name="$1"
  local message="$2"
  local log="$out/$name.log"
  "$binary" +case_dir="$out/$name" > "$log" 2>&1
  if grep -q -- "$message" "$log" && ! grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
    echo "bus self-test: $name refused, as expected"
    passed=$((passed + 1))
  else
    echo "bus self-test: $name was not refused with '$message', see $log"
    failed=$((failed + 1))
  fi
}

echo "== bus self-test: word 197 of the model's link 1 stream changed in spy_capture, must fail"
if plant spy_capture; then
  awk 'NR == 200 { $1 = "12345678" } { print }' "$cases/spy_capture/spy_link1.txt" > "$out/spy_capture/spy_link1.txt"
  expect_failure spy_capture 'first capture: stored words from'
else
  failed=$((failed + 1))
fi

echo "== bus self-test: SLOT_SPLITS of slot 3 set to 99 in matrix_overflow, must fail"
if plant matrix_overflow; then
  sed -i 's/^SLOT_SPLITS\[3\] [0-9]*$/SLOT_SPLITS[3] 99/' "$out/matrix_overflow/counters.txt"
  expect_failure matrix_overflow 'counter SLOT_SPLITS\[3\]: model 99'
else
  failed=$((failed + 1))
fi

echo "== bus self-test: the TRUNCATED_EVENTS range of low_deadline cut to 0 to 300, must fail"
if plant low_deadline; then
  sed -i 's/^\(TRUNCATED_EVENTS [0-9]* range\) [0-9]* [0-9]*$/\1 0 300/' "$out/low_deadline/counters.txt"
  expect_failure low_deadline 'counter TRUNCATED_EVENTS: model'
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
