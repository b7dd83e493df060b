#!/usr/bin/env bash
# Top-level testbench case runner

set -u

usage() {
  echo "usage: run_top_cases.sh --bin TESTBENCH --out DIR [--casegen CASEGEN] [--timeout SECONDS] [--plusargs ARGS]" >&2
  echo "                          [--shift BX] [--jobs N] CASE..." >&2
  echo "       run_top_cases.sh --selftest --bin REPLAY_TESTBENCH --out DIR [--casegen CASEGEN]" >&2
  echo "       run_top_cases.sh --selftest-frontend --bin FRONTEND_TESTBENCH --out DIR [--casegen CASEGEN]" >&2
  echo "       run_top_cases.sh --selftest-image --bin TESTBENCH --out DIR [--casegen CASEGEN]" >&2
  exit 2
}

binary=""
out=""
casegen=build/model/casegen
config=model/config/generated_events.cfg
timeout_seconds=600
selftest=0
plusargs=""
shift_bx=0
known=tests/known_misses.txt
jobs=1
cases=()

while [ $# -gt 0 ]; do
  case "$1" in
    --bin) binary="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --casegen) casegen="$2"; shift 2 ;;
    --timeout) timeout_seconds="$2"; shift 2 ;;
    --plusargs) plusargs="$2"; shift 2 ;;
    --shift) shift_bx="$2"; shift 2 ;;
    --known) known="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    --selftest) selftest=1; shift ;;
    --selftest-frontend) selftest=2; shift ;;
    --selftest-image) selftest=3; shift ;;
    -*) usage ;;
    *) cases+=("$1"); shift ;;
  esac
done
[ -n "$binary" ] && [ -n "$out" ] || usage

passed=0
failed=0
mkdir -p "$out/cases" "$out/logs"

if [ ! -x "$binary" ]; then
  echo "run_top_cases: testbench $binary is missing"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ ! -x "$casegen" ]; then
  echo "run_top_cases: case generator $casegen is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

# Write a case's stimulus and expected outputs with the model
generate() {
  local name="$1"
  local source="tests/cases/top/$name.case"
  if [ ! -f "$source" ]; then
    echo "run_top_cases: $source does not exist"
    return 1
  fi

  # Move every BX, fault and reset of the case later by the same time, to give the receivers more time to align
  if [ "$shift_bx" -ne 0 ]; then
    mkdir -p "$out/shifted"
    awk -v bx="$shift_bx" '
      /^#/ || NF == 0 { print; next }
      $1 == "bx" || $1 == "traffic" || $1 == "bx_reset" { for (i = 2; i <= NF; i++) $i += bx }
      $1 == "stall" { $3 += bx; $4 += bx }
      $1 == "track" || $1 == "across" { $3 += bx }
      $1 == "fast_command" { $2 += bx }
      $1 == "fault" { $5 += 25 * bx }
      $1 == "reset" { $3 += 25 * bx; $4 += 25 * bx }
      { print }' "$source" > "$out/shifted/$name.case"
    source="$out/shifted/$name.case"
  fi
  if ! "$casegen" --config "$config" --case "$source" --out "$out/cases/$name" > "$out/logs/$name.casegen.log" 2>&1; then
    echo "run_top_cases: the model fails its own expectations on $name (see $out/logs/$name.casegen.log)"
    grep 'FAIL' "$out/logs/$name.casegen.log" | head -n 5
    return 1
  fi
}

# Run the testbench on a case directory and judge its result line and exit status
simulate() {
  local label="$1"
  local directory="$2"
  local log="$3"
  local start end status last
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$timeout_seconds" "$binary" +case_dir="$directory" $plusargs > "$log" 2>&1
  status=$?
  end=$(date +%s)
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    echo "case $label: time-out after ${timeout_seconds} s"
    return 1
  fi
  if [ -z "$last" ]; then
    echo "case $label: no result line (exit $status, $((end - start)) s), see $log"
    tail -n 5 "$log"
    return 1
  fi
  echo "case $label: $last, exit $status, $((end - start)) s wall, log $log"
  grep -m 5 '^FAIL' "$log"
  [ "$(grep -c '^FAIL' "$log")" -gt 5 ] && { echo "..."; grep '^FAIL' "$log" | tail -n 8; }
  grep '^tb:   ' "$log"
  [ $status -eq 0 ] && [ "$(echo "$last" | cut -d' ' -f3)" = 0 ]
}

record() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# Copy a generated case for a planted fault
plant() {
  rm -rf "$out/cases/$2"
  cp -r "$out/cases/$1" "$out/cases/$2"
}

# A planted fault passes the self-test only when the run fails with the given message
expect_failure() {
  local label="$1"
  local message="$2"
  if simulate "$label" "$out/cases/$label" "$out/logs/$label.log"; then
    echo "self-test: $label passed"
    record 1
  elif grep -q -- "$message" "$out/logs/$label.log"; then
    record 0
  else
    echo "self-test: $label failed without the message '$message'"
    record 1
  fi
}

if [ $selftest -eq 1 ]; then
  # The replay plays the model's own output lanes, so a good case must pass and every planted fault must fail
  generate baseline
  record $?
  if [ -d "$out/cases/baseline" ]; then
    echo "== self-test: model output lanes of baseline, must pass"
    simulate replay-good "$out/cases/baseline" "$out/logs/selftest-good.log"
    record $?

    echo "== self-test: one cluster word changed in expected_link0.txt, must fail"
    plant baseline selftest-word
    awk '!done && /^C / { i = index("0123456789ABCDEF", substr($2, 8, 1));
                          $2 = substr($2, 1, 7) substr("123456789ABCDEF0", i, 1); done = 1 } { print }' \
      "$out/cases/baseline/expected_link0.txt" > "$out/cases/selftest-word/expected_link0.txt"
    expect_failure selftest-word 'word 1: expected'

    # Change the tenth K28.0 so that the receiver is already framed and must see the wrong header position
    echo "== self-test: a frame K-code of link 0 changed from K28.0 to K28.4, must fail"
    plant baseline selftest-kcode
    awk '{ for (i = 1; i <= NF; i++) if ($i == "0F4" || $i == "30B") { if (++seen == 10) $i = $i == "0F4" ? "0F2" : "30D" } }
         { print }' "$out/cases/baseline/out_link0.lanes" > "$out/cases/selftest-kcode/out_link0.lanes"
    expect_failure selftest-kcode 'frame start K-code gives header position'

    echo "== self-test: the last EE of event 1800 moved 9 us earlier in events.txt, must fail"
    plant baseline selftest-latency
    awk '$2 == 1800 && $1 == 0 { $14 = $14 - 9000 } { print }' \
      "$out/cases/baseline/events.txt" > "$out/cases/selftest-latency/events.txt"
    expect_failure selftest-latency 'limit 8000 ns'
  fi
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit $?
fi

if [ $selftest -eq 3 ]; then
  # A counter changed in the model's file must be reported by name
  generate stall
  record $?
  if [ -d "$out/cases/stall" ]; then
    echo "== self-test: FC_PARITY changed from 0 to 5 in counters.txt of stall, must fail"
    plant stall selftest-counter
    sed 's/^FC_PARITY 0$/FC_PARITY 5/' "$out/cases/stall/counters.txt" > "$out/cases/selftest-counter/counters.txt"
    expect_failure selftest-counter 'counter FC_PARITY: model 5, image 0'
  fi
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit $?
fi

if [ $selftest -eq 2 ]; then
  # An invalid code that the stimulus does not list as a fault must show up as an unexpected drop
  generate baseline
  record $?
  if [ -d "$out/cases/baseline" ]; then
    echo "== self-test: one code of link 0 lane 0 made invalid at about 45 us, must fail"
    plant baseline selftest-code
    awk '/^segment / && !segment { segment = NR } segment && NR == segment + 110 { $5 = "000" } { print }' \
      "$out/cases/baseline/stimulus.txt" > "$out/cases/selftest-code/stimulus.txt"
    expect_failure selftest-code 'the model has no drop there'
  fi

  # Move the listed fault 2 us earlier, so the drop seems to come 2 us after its cause
  generate code_error
  record $?
  if [ -d "$out/cases/code_error" ]; then
    echo "== self-test: the code error of code_error listed 2 us early, must fail"
    plant code_error selftest-late-drop
    awk '$1 == "fault" { $5 -= 2000000000 } { print }' \
      "$out/cases/code_error/stimulus.txt" > "$out/cases/selftest-late-drop/stimulus.txt"
    expect_failure selftest-late-drop 'limit 1000 ns'
  fi
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit $?
fi

# A case listed in the known-issues file is a listed miss: its failure is reported but expected, and a listed
# case that passes fails the run until the list is brought up to date
listed_reason() {
  [ -f "$known" ] && awk -v name="$1" '$1 == name { $1 = ""; sub(/^ /, ""); print; exit }' "$known"
}

[ ${#cases[@]} -gt 0 ] || usage

# Run one case into its own result file: the first line is 0 for a pass, 1 for a failure
run_one() {
  local name="$1"
  local result="$out/results/$name"
  {
    echo "== case $name"
    if generate "$name" && simulate "$name" "$out/cases/$name" "$out/logs/$name.log"; then
      echo "status 0"
    else
      echo "status 1"
    fi
  } > "$result.text" 2>&1
}

# Run the cases side by side, at most jobs at a time, and report them in the order given
mkdir -p "$out/results"
running=0
for name in "${cases[@]}"; do
  rm -f "$out/results/$name.text"
  run_one "$name" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

misses=()
for name in "${cases[@]}"; do
  text="$out/results/$name.text"
  if [ ! -f "$text" ] || ! grep -q '^status [01]$' "$text"; then
    echo "case $name: no result from its run"
    record 1
    continue
  fi
  grep -v '^status [01]$' "$text"
  reason=$(listed_reason "$name")
  if grep -q '^status 0$' "$text"; then
    if [ -n "$reason" ]; then
      echo "case $name: passes but is listed as a miss in $known; remove it from the list"
      record 1
    else
      record 0
    fi
  elif [ -n "$reason" ]; then
    echo "case $name: listed miss ($reason)"
    misses+=("$name")
  else
    record 1
  fi
done
if [ ${#misses[@]} -gt 0 ]; then
  echo "run_top_cases: ${#misses[@]} listed misses still fail: ${misses[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
