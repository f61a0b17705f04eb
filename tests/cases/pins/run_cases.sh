#!/bin/bash
# Usage: run_cases.sh LEF DEF WORK
# LEF and DEF are a level's abstract and routed DEF, WORK a scratch folder.
set -u
here=$(cd "$(dirname "$0")" && pwd)
compare="python3 $here/../../../scripts/compare_pins.py"
lef=$1
def=$2
work=$3
mkdir -p "$work"
failed=0

# $1 case, $2 input, $3 edited copy, $4 expected exit, $5 expected line
expect() {
  $compare "$2" "$3" > "$work/$1.log" 2>&1
  status=$?
  if [ "$status" -ne "$4" ] || ! grep -Eq "$5" "$work/$1.log"; then
    echo "case $1: exit $status, expected $4 with '$5'"
    tail -5 "$work/$1.log"
    failed=1
  else
    echo "case $1: exit $status, $(grep -Em1 "$5" "$work/$1.log")"
  fi
}

# $1 case, $2 input, $3 edit command
edit() {
  local output=$work/$1.${2##*.}
  $3 < "$2" > "$output" || { echo "case $1: the edit did not run"; failed=1; return 1; }
  if cmp -s "$2" "$output"; then
    echo "case $1: the edit changes nothing"
    failed=1
    return 1
  fi
}

# DIFFERENCES, EXIT 1
edit pin_removed "$lef" "sed -f $here/pin_removed.sed" &&
  expect pin_removed "$lef" "$work/pin_removed.lef" 1 '^DIFF pin cfg_req_bank: missing from the second'
edit pins_swapped "$lef" "python3 $here/pins_swapped.py" &&
  expect pins_swapped "$lef" "$work/pins_swapped.lef" 1 '^DIFF order on the top edge: 2 of'
edit outline_grown "$lef" "python3 $here/outline_grown.py" &&
  expect outline_grown "$lef" "$work/outline_grown.lef" 1 '^DIFF outline SIZE: '
edit layer_moved "$lef" "sed -f $here/layer_moved.sed" &&
  expect layer_moved "$lef" "$work/layer_moved.lef" 1 '^DIFF pin busy: shape M4 .* only in the second'
edit def_pin_moved "$def" "python3 $here/def_pin_moved.py" &&
  expect def_pin_moved "$def" "$work/def_pin_moved.def" 1 '^DIFF pin busy: placed FIXED'

# NOT ABLE TO RUN, EXIT 2
expect file_missing "$lef" "$work/no_such.lef" 2 'No such file'
edit macro_missing "$lef" "sed -f $here/macro_missing.sed" &&
  expect macro_missing "$lef" "$work/macro_missing.lef" 2 'no MACRO'
edit pin_unparsed "$lef" "sed -f $here/pin_unparsed.sed" &&
  expect pin_unparsed "$lef" "$work/pin_unparsed.lef" 2 'pin busy: unparsed ANTENNAGATEAREA'

if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
