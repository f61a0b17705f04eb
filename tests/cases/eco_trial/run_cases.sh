#!/bin/bash
# Usage: run_cases.sh WORK MAKE_SETTINGS..
# WORK is a scratch folder. MAKE_SETTINGS are those of the trial's own run
# (ECO_BUILD, ECO_SOURCE, ECO_START_DIR, ECO_RTL_PATCH and the slice views),
# whose metal-only stages must have run. Each case edits a copy of the
# trial's patch or mapping and expects the stage to stop.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
shift
settings=("$@")
cd "$root"
trial=$(make -s "${settings[@]}" --eval 'print-metal: ; @echo $(ECO_METAL_BUILD)' print-metal)
for file in patch.tcl 1_map.def 1_map.odb 1_map.nets 1_map.start spares.tsv; do
  [ -e "$trial/$file" ] || { echo "no $trial/$file: run make eco-metal first"; exit 2; }
done
failed=0

# $1 case, $2 target, $3 expected line; the case's folder is $work/$1
expect() {
  make "${settings[@]}" ECO_METAL_BUILD="$work/$1" -o "$work/$1/patch.tcl" "${@:4}" "$2" > "$work/$1.log" 2>&1
  status=$?
  local log=$work/$1/$([ "$2" = eco-metal-map ] && echo 1_map.log || echo 2_route.log)
  if [ "$status" -eq 0 ] || ! grep -Eq "$3" "$log"; then
    echo "case $1: exit $status, expected a stop with '$3'"
    tail -5 "$log"
    failed=1
  else
    echo "case $1: exit $status, $(grep -Em1 "$3" "$log")"
  fi
}

# $1 case: a folder with the trial's patch
patch_case() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1"
  cp "$trial/patch.tcl" "$work/$1/patch.tcl"
}

# $1 case, $2 master: one more new gate, its input on the net that the
# patch's first connection takes and its output unloaded. The trial's patch
# moves one pin and adds no gate, so the mapping stops need this one.
add_gate() {
  local file=$work/$1/patch.tcl net
  net=$(awk '$1 == "connect_pin" {print $2; exit}' "$file")
  sed -i 's/^set eco_new_cells {\(.*\)}$/set eco_new_cells {\1 eco_case_cell}/' "$file"
  printf '%s\n' "make_instance eco_case_cell $2" 'make_net eco_case_net' \
    "connect_pin $net eco_case_cell/A" 'connect_pin eco_case_net eco_case_cell/Y' >> "$file"
}

# MAPPING STOPS
# No island holds INVx1.
patch_case no_spare
add_gate no_spare INVx1_ASAP7_75t_R
expect no_spare eco-metal-map 'metal-only: no free spare INVx1_ASAP7_75t_R for eco_case_cell'

patch_case base_moved
echo '[[ord::get_db_block] findInst _25098_] setLocation 0 0' >> "$work/base_moved/patch.tcl"
expect base_moved eco-metal-map 'metal-only: 1 changes to the base'

patch_case spare_untied
printf '%s\n' '[[ord::get_db_block] findInst spare_00_nand0] setDoNotTouch 0' \
  '[[ord::get_db_block] findNet spare_00_tielo] setDoNotTouch 0' \
  'disconnect_pin spare_00_tielo spare_00_nand0/A' >> "$work/spare_untied/patch.tcl"
expect spare_untied eco-metal-map "^spare_00_nand0/A is on '', not spare_00_tielo"

patch_case out_of_reach
add_gate out_of_reach INVx2_ASAP7_75t_R
sed 's/^set spare_reach .*/set spare_reach 5.0/' flow/mqr_top/config.tcl > "$work/out_of_reach/config.tcl"
expect out_of_reach eco-metal-map 'for eco_case_cell is .* from its ideal place \(reach 10.0 um\)' \
  TOP_SETTINGS="$work/out_of_reach/config.tcl"

# ROUTING STOP
# A start cell listed at another place than the mapped design holds.
rm -rf "${work:?}/start_differs"
mkdir -p "$work/start_differs"
cp "$trial"/{patch.tcl,1_map.nets,spares.tsv} "$work/start_differs/"
[ -e "$trial/spares_used.tsv" ] && cp "$trial/spares_used.tsv" "$work/start_differs/"
ln -s "$(cd "$trial" && pwd)/1_map.def" "$work/start_differs/1_map.def"
ln -s "$(cd "$trial" && pwd)/1_map.odb" "$work/start_differs/1_map.odb"
awk -F'\t' 'BEGIN {OFS = "\t"} $1 == "spare_20_inv1" {$4 += 270} {print}' "$trial/1_map.start" > "$work/start_differs/1_map.start"
expect start_differs eco-metal-route '^spare_20_inv1 is INVx2_ASAP7_75t_R at .*, not INVx2_ASAP7_75t_R at ' \
  -o "$work/start_differs/1_map.odb"

[ "$failed" -eq 0 ] && echo "every case stopped as expected"
exit $failed
