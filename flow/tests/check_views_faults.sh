#!/usr/bin/env bash
set -u
views=$1
database=$2
design=$3
clocks=$4
faults=$views/faults
rm -rf "$faults"
mkdir -p "$faults"
caught=0
missed=0

# Each case gets a folder of links to the good views, with one file replaced by a bad copy.
fresh_case() {
  local folder=$faults/$1
  mkdir -p "$folder"
  for file in "$views"/*.lef "$views"/*.lib "$views"/*.spef "$views"/*.sdc "$views"/*.v; do
    ln -s "$(realpath "$file")" "$folder/$(basename "$file")"
  done
  echo "$folder"
}

replace() {
  rm "$1"
  cat > "$1"
}

expect_failure() {
  local title=$1 folder=$2 part=$3 pattern=$4
  local log=$folder/check.log
  if CHECK_PART="$part" VIEW_DESIGN=$design VIEW_DATABASE=$database VIEW_FOLDER=$folder BLOCK_MODELS= BLOCK_LEFS= \
    VIEW_CLOCKS="$clocks" openroad -threads 4 -no_splash -exit flow/scripts/check_views.tcl > "$log" 2>&1; then
    echo "missed: $title"
    missed=$((missed + 1))
  elif grep -q "$pattern" "$log"; then
    echo "caught: $title: $(grep -m 1 "$pattern" "$log")"
    caught=$((caught + 1))
  else
    echo "missed: $title, failed for another reason (see $log)"
    missed=$((missed + 1))
  fi
}

# FAST MODEL WITH THE SLOW CLOCK-TO-OUTPUT
folder=$(fresh_case slow_fast_model)
sed "s/${design}_slow/${design}_fast/" "$views/${design}_slow.lib" | replace "$folder/${design}_fast.lib"
expect_failure "fast model written with the slow corner" "$folder" abstract "arrives at"

# ABSTRACT WITHOUT ONE PIN
folder=$(fresh_case missing_pin)
pin=$(grep -m 1 -oP '^\s*PIN \K(?!VDD|VSS)\S+' "$views/$design.lef")
awk -v pin="$pin" '$1 == "PIN" && $2 == pin { skip = 1 } !skip { print } skip && $1 == "END" && $2 == pin { skip = 0 }' \
  "$views/$design.lef" | replace "$folder/$design.lef"
expect_failure "abstract without pin $pin" "$folder" abstract "has no pin in the abstract"

# SPEF WITHOUT ONE NET
# The file's first net, which an input port drives, loses its parasitics.
folder=$(fresh_case missing_net)
net=$(grep -m 1 -oP '^\*D_NET \K\S+' "$views/${design}_slow.spef")
awk -v net="$net" '$1 == "*D_NET" && $2 == net { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
  "$views/${design}_slow.spef" | replace "$folder/${design}_slow.spef"
expect_failure "SPEF without net $net" "$folder" "parasitics slow" "has no parasitics"

# MODEL CONSTRAINTS WITH ANOTHER BUDGET
folder=$(fresh_case other_budget)
sed '0,/^set_input_delay [1-9]/s/^set_input_delay \([0-9.]*\)/set_input_delay 1.0/' "$views/${design}_slow.constraints.sdc" \
  | replace "$folder/${design}_slow.constraints.sdc"
expect_failure "model constraints with another input budget" "$folder" abstract "constraints differ"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
