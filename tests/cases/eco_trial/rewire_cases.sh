#!/bin/bash
# Usage: rewire_cases.sh WORK [GENERATOR]
# WORK is a scratch folder, and GENERATOR defaults to eco/functional_patch.py.
# In each case of rewire/ the data of register r1 changes.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
cd "$root"
generator=${2:-eco/functional_patch.py}
libs=$(make -s --eval 'print-libs: ; @echo $(SLOW_LIBS)' print-libs)
cells=$(make -s --eval 'print-cells: ; @echo $(ECO_SPARE_CELLS)' print-cells)
failed=0

# $1 case, $2 file, $3 pattern that must be found (or, after !, must not)
expect() {
  local file=$work/$1/$2
  if [ "${3:0:1}" = "!" ]; then
    if grep -Eq -- "${3:1}" "$file"; then
      echo "case $1: $2 holds '${3:1}': $(grep -Em1 -- "${3:1}" "$file")"
      failed=1
    fi
  elif ! grep -Eq -- "$3" "$file"; then
    echo "case $1: no '$3' in $2"
    failed=1
  fi
}

run() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1"
  if ! python3 "$generator" --old "$here/rewire/$1_database.v" --new "$here/rewire/$1_new.v" \
      --database "$here/rewire/$1_database.v" --libs "$libs" --cells "$cells" --inverter INVx2_ASAP7_75t_R \
      --out "$work/$1/patch.tcl" --report "$work/$1/patch.rpt" > "$work/$1/patch.log" 2>&1; then
    echo "case $1: the generator stopped"
    tail -5 "$work/$1/patch.log"
    failed=1
    return 1
  fi
}

# PLAIN MOVE
# g2/B reads the complement of b, and ib carries b itself.
if run plain; then
  expect plain patch.rpt '^  register r1 data: g2/B from nb to ib, level 1 under the root'
  expect plain patch.rpt '^cells to add: 0$'
  expect plain patch.rpt '^root proofs: 1 proved$'
  expect plain patch.tcl '^connect_pin ib \{g2/B\}$'
fi

# ONE INVERTER
# Nothing carries the complement of b, so the pin takes a new inverter.
if run inverter; then
  expect inverter patch.rpt '^  register r1 data: g2/B from ib to ib through new INVx2_ASAP7_75t_R eco_cell_1, level 1'
  expect inverter patch.rpt '^cells to add: 1$'
  expect inverter patch.rpt '^root proofs: 1 proved$'
  expect inverter patch.tcl '^connect_pin eco_net_2 \{g2/B\}$'
fi

# REPEATED INPUT
# Pins B and C of g2 share a net, and only both together can move.
if run repeated; then
  expect repeated patch.rpt '^  register r1 data: g2/B g2/C from nb to ib, level 1 under the root'
  expect repeated patch.rpt '^cells to add: 0$'
  expect repeated patch.rpt '^pins moved: 2$'
  expect repeated patch.tcl '^connect_pin ib \{g2/C\}$'
fi

# SHARED GATE
# An inverter on g1/B would give r1 its new data, but g1 also drives r2.
# The root falls back to a copy of its new cone, and g1 keeps its pins.
if run shared; then
  expect shared patch.rpt '^roots rewired in their old cone: 0$'
  expect shared patch.rpt '^roots with no rewire found: 1$'
  expect shared patch.rpt '^problems: 0$'
  expect shared patch.tcl '!\{g1/'
fi

[ "$failed" -eq 0 ] && echo "every rewire case gave its expected patch"
exit $failed
