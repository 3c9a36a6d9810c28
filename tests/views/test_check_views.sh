#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
db=$root/build/mca/9_final.odb
views=$root/build/mca/views
work=$root/build/views_check/test
spef_dir=
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --spef-dir) spef_dir=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: $0 [--db FINAL_ODB] [--views VIEWS_DIR] [--spef-dir DIR] [--work DIR]"; exit 2 ;;
  esac
done
db=$(realpath -s "$db")
views=$(realpath -s "$views")
spef_dir=$(realpath -s "${spef_dir:-$(dirname "$db")}")
mkdir -p "$work"
work=$(realpath -s "$work")
for case in good both_corners late_min moved_lef moved_pins; do
  rm -rf "${work:?}/$case" "$work/$case.log" "$work/$case.status"
done
export MCA_ROOT=$root

# A views folder that differs from the good one in one file
views_with() {
  local folder=$work/$1/views
  mkdir -p "$folder"
  for file in "$views"/*; do
    ln -s "$file" "$folder/$(basename "$file")"
  done
  rm "$folder/$(basename "$2")"
  cp "$2" "$folder/"
  echo "$folder"
}

# BOTH CORNERS LOADED
# The fast model is written in a session that holds the slow corner as well,
# as flow/common.tcl loads them.
mkdir -p "$work/both_corners"
cat > "$work/both_corners/write_model.tcl" <<'EOF'
set ::env(MCA_SCAN_EN_FREE) 0
set ::clock_tree_built 1
source $::env(MCA_ROOT)/flow/common.tcl
read_db $::env(MCA_IN)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_DIR)/9_final_$corner.spef
}
proc set_driving_cell { args } {}
proc set_load { args } {}
read_sdc $::env(MCA_ROOT)/constraints/mca_func.sdc
write_timing_model -scene fast -library_name mca_fast -cell_name mca $::env(MCA_OUT)
EOF
if ! MCA_IN=$db SPEF_DIR=$spef_dir MCA_OUT=$work/both_corners/mca_fast.lib \
    openroad -exit -no_init -threads 4 "$work/both_corners/write_model.tcl" > "$work/both_corners/write_model.log" 2>&1; then
  tail -20 "$work/both_corners/write_model.log"
  echo "test_check_views: ERROR: the model with both corners was not written"
  exit 2
fi
both_corners=$(views_with both_corners "$work/both_corners/mca_fast.lib")

# LATE TABLES IN THE MIN LIBRARY
# The fast min library is the fast library renamed, so that its
# clock-to-output tables hold the late paths.
mkdir -p "$work/late_min"
sed 's/^library (mca_fast) {/library (mca_fast_min) {/' "$views/mca_fast.lib" > "$work/late_min/mca_fast_min.lib"
late_min=$(views_with late_min "$work/late_min/mca_fast_min.lib")

# MOVED PIN
# The first signal pin moves 2.88 um along its edge, in a copy of the
# abstract and in a copy of the pin order.
mkdir -p "$work/moved_lef" "$work/moved_pins"
lef_pin=$(awk '$1 == "PIN" && $2 != "VDD" && $2 != "VSS" { print $2; exit }' "$views/mca.lef")
awk -v pin="$lef_pin" '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && $1 == "RECT" {
    $0 = sprintf("        RECT  %.3f %s %.3f %s ;", $2 + 2.88, $3, $4 + 2.88, $5)
    inside = 0
  }
  { print }' "$views/mca.lef" > "$work/moved_lef/mca.lef"
moved_lef=$(views_with moved_lef "$work/moved_lef/mca.lef")

csv_pin=$(awk -F, 'NR == 2 { print $1 }' "$views/mca.pins.csv")
awk -F, -v OFS=, 'NR == 2 { $5 = sprintf("%.3f", $5 + 2.88) } { print }' "$views/mca.pins.csv" > "$work/moved_pins/mca.pins.csv"
moved_pins=$(views_with moved_pins "$work/moved_pins/mca.pins.csv")

# CHECKS
check() {
  python3 "$root/scripts/check_views.py" --db "$db" --spef-dir "$spef_dir" --views "$2" > "$work/$1.log" 2>&1
  echo $? > "$work/$1.status"
}
check good "$views" &
check both_corners "$both_corners" &
check late_min "$late_min" &
check moved_lef "$moved_lef" &
check moved_pins "$moved_pins" &
wait

status=0
expect() {
  local name=$1 code=$2 mode=$3 pattern=$4 found
  found=$(cat "$work/$name.status")
  if [ "$found" = "$code" ] && { [ -z "$pattern" ] || grep -q "$mode" -- "$pattern" "$work/$name.log"; }; then
    echo "PASS  $name (exit $found)"
  else
    echo "FAIL  $name (exit $found, expected $code${pattern:+ and \"$pattern\"}, $work/$name.log)"
    status=1
  fi
  if [ -n "$pattern" ]; then
    grep "$mode" -- "$pattern" "$work/$name.log" | head -3
  else
    grep '^FAIL' "$work/$name.log" | head -3
  fi | sed 's/^/      /'
  grep '^check_views' "$work/$name.log" | sed 's/^/      /'
}
expect good 0 -F ""
expect both_corners 1 -E "^FAIL fast (setup|clock-to-output) [^ ]+ (rise|fall) "
expect late_min 1 -E "^FAIL fast_min clock-to-output early [^ ]+ (rise|fall) "
expect moved_lef 1 -F "FAIL lef pin $lef_pin:"
expect moved_pins 1 -F "FAIL pins: $csv_pin listed"
exit $status
