#!/usr/bin/env bash
# Image cases with line coverage

set -u

usage() {
  echo "usage: coverage_run.sh --bin TESTBENCH --out DIR [--casegen CASEGEN] [--jobs N] [--timeout SECONDS] CASE..." >&2
  exit 2
}

binary=""
out=""
casegen=build/model/casegen
jobs=3
timeout_seconds=900
cases=()

while [ $# -gt 0 ]; do
  case "$1" in
    --bin) binary="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --casegen) casegen="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    --timeout) timeout_seconds="$2"; shift 2 ;;
    -*) usage ;;
    *) cases+=("$1"); shift ;;
  esac
done
[ -n "$binary" ] && [ -n "$out" ] && [ ${#cases[@]} -gt 0 ] || usage

if [ ! -x "$binary" ]; then
  echo "coverage_run: testbench $binary is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# Start from empty data, so a case that writes none cannot pass on an old file
rm -rf "$out/data" "$out/runner"
mkdir -p "$out/data" "$out/runner"

# Run each case in a runner of its own, because every case needs its own coverage file
echo "coverage_run: ${#cases[@]} cases, $jobs at a time"
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} sh -c '
  scripts/run_top_cases.sh --bin "$1" --casegen "$2" --out "$3/cases" --timeout "$4" \
    --plusargs "+finish_on_failure +verilator+coverage+file+$3/data/$5.dat" "$5" > "$3/runner/$5.log" 2>&1
  echo "$?" > "$3/runner/$5.rc"
  echo "coverage_run: $5 done, $(grep -E "^case $5:|listed miss|time-out" "$3/runner/$5.log" | head -n 1)"
' sh "$binary" "$casegen" "$out" "$timeout_seconds" {}

# Judge every case by its runner and its coverage file
passed=0
failed=0
for name in "${cases[@]}"; do
  status=$(cat "$out/runner/$name.rc" 2>/dev/null || echo missing)
  if [ "$status" != 0 ]; then
    echo "coverage_run: case $name failed in its runner (exit $status), see $out/runner/$name.log"
    failed=$((failed + 1))
  elif [ ! -s "$out/data/$name.dat" ]; then
    echo "coverage_run: case $name wrote no coverage data"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
