#!/bin/sh
# Model self-test cases
#
# usage: run_cases.sh LOG_DIR "pass|stop NAME COMMAND..." ...
# A stop case must end in an error that names [RULE], where RULE is NAME up to its first "-".

log_dir=$1
shift
mkdir -p "$log_dir"
passed=0
failed=0

for spec in "$@"; do
  set -- $spec
  mode=$1
  name=$2
  shift 2
  log="$log_dir/$name.log"
  timeout 300 "$@" > "$log" 2>&1
  status=$?
  case $mode in
    pass)
      if [ $status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$' "$log"; then
        result=ok
      else
        result=FAIL
      fi
      ;;
    stop)
      rule=${name%%-*}
      if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -Fq "[$rule]" "$log" \
         && ! grep -q 'went through without a stop' "$log"; then
        result=ok
      else
        result=FAIL
      fi
      ;;
    *)
      echo "run_cases: unknown mode $mode"
      result=FAIL
      ;;
  esac
  if [ $result = ok ]; then
    passed=$((passed + 1))
    echo "ok: $mode $name"
  else
    failed=$((failed + 1))
    echo "FAIL: $mode $name (exit $status, log $log)"
    tail -n 5 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
