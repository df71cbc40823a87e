#!/bin/bash
pass='BENCH PASS$'
anywhere=0
while getopts ap: option; do
  case $option in
    a) anywhere=1 ;;
    p) pass=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ]; then
  echo "usage: $0 [-a] [-p PASS] LOG STATUS"
  exit 2
fi
log=$1
status=$2

if [ ! -s "$log" ]; then
  echo "$log is missing or empty"
  exit 2
fi

# ERRORS OF THE CHECKS
# The benches' own lines, then $error, $fatal and failed assertions of a bench or a bound check as
# Poppy prints them (ERROR: or FATAL: at the start) and as Verilator does (after the time in brackets).
check_error='^ERROR cycle |^FAIL |BENCH FAIL|: FAIL|^(ERROR|FATAL): |%(Error|Fatal): .*Assertion failed'
first=$(grep -m 1 -E "$check_error" "$log")
if [ -n "$first" ]; then
  echo "$first"
  exit 1
fi

# ERRORS OF THE SIMULATOR
# Poppy reports compile and run-time faults as FILE:LINE: error:, Verilator as %Error without an
# assertion.
tool_error=': error: |^poppy: error|%Error|%Fatal'
first=$(grep -m 1 -E "$tool_error" "$log")
if [ -n "$first" ]; then
  echo "$first"
  exit 2
fi

if [ "$status" != 0 ]; then
  echo "exit status $status without an error line, last line: $(tail -1 "$log")"
  exit 2
fi

# LINE OF SUCCESS
# Verilator's closing report starts with a dash and follows the bench's last line.
if [ $anywhere -eq 1 ]; then
  if ! grep -q -E "^($pass)" "$log"; then
    echo "no line ${pass%\$}"
    exit 2
  fi
else
  last=$(grep -v '^- ' "$log" | tail -1)
  if ! grep -q -E "^($pass)" <<< "$last"; then
    echo "the last line is not ${pass%\$}: $last"
    exit 2
  fi
fi
