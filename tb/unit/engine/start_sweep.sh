#!/bin/sh
# Random start sweep

if [ $# -lt 4 ]; then
  echo "usage: start_sweep.sh BENCH CASES FIRST_SEED LAST_SEED [BENCH OPTIONS]" >&2
  echo "0 passed, 1 failed"
  exit 1
fi
bench=$1
cases=$2
first=$3
last=$4
shift 4

out=$(mktemp)
trap 'rm -f "$out"' EXIT
passed=0
failed=0
shown=0

# run the bench once per seed, each from its own random start
echo "random start of $cases, seeds $first to $last"
for seed in $(seq "$first" "$last"); do
  "$bench" "$cases" "$@" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out" 2>&1
  status=$?
  line=$(grep -v '^- ' "$out" | tail -n 1)
  if echo "$line" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
    seed_passed=$(echo "$line" | cut -d' ' -f1)
    seed_failed=$(echo "$line" | cut -d' ' -f3)
  else
    seed_passed=0
    seed_failed=1
    line="no result line (exit $status)"
  fi
  if [ "$status" -ne 0 ] && [ "$seed_failed" -eq 0 ]; then seed_failed=1; fi
  passed=$((passed + seed_passed))
  failed=$((failed + seed_failed))

  # show the first failing runs whole
  if [ "$seed_failed" -ne 0 ]; then
    echo "seed $seed: $line"
    if [ "$shown" -lt 2 ]; then
      head -n 12 "$out" | sed 's/^/  /'
      shown=$((shown + 1))
    fi
  fi
  if [ $(((seed - first + 1) % 250)) -eq 0 ]; then echo "  seeds $first to $seed run"; fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
