#!/usr/bin/env bash
# Check run and verdict
set -uo pipefail

mode="$1"
log="$2"
expected="$3"
shift 3

mkdir -p "$(dirname "$log")"
echo "running $*"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

case "$mode" in

  # a good design: exit status 0 and the pass line
  pass)
    if [ "$status" -ne 0 ]; then
      echo "FAIL: the check ended with status $status, see $log"
      exit 1
    fi
    if ! grep -qF -- "$expected" "$log"; then
      echo "FAIL: no '$expected' line in $log"
      exit 1
    fi
    echo "PASS: status 0 and '$expected' in $log"
    ;;

  # a faulty design: a failure, with every expected message
  fail)
    if [ "$status" -eq 0 ]; then
      echo "FAIL: the check passed a faulty design, see $log"
      exit 1
    fi
    if [ ! -s "$expected" ]; then
      echo "FAIL: no expected messages in $expected"
      exit 1
    fi
    while IFS= read -r line; do
      if ! grep -qF -- "$line" "$log"; then
        echo "FAIL: the check failed without '$line', see $log"
        exit 1
      fi
    done < "$expected"
    echo "PASS: the faulty design failed as expected"
    ;;

  *)
    echo "FAIL: unknown mode $mode"
    exit 1
    ;;
esac
