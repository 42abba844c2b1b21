#!/usr/bin/env bash
# Manufacturability rule check
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/rule_check.sh [--plant] [--placed] vtx_part|vtx_top [database]"
plant=0
placement_only=0
while [[ ${1:-} == --* ]]; do
  case $1 in
    --plant) plant=1 ;;
    --placed) placement_only=1 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift
done
level=${1:-}

# pick the level's routed database unless one is given
case $level in
  vtx_part)
    database=${2:-build/vtx_part/6_final.odb}
    ;;
  vtx_top)
    database=${2:-build/vtx_top/results/asap7/vtx_top/base/6_final.odb}
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
if [ ! -f "$database" ]; then
  echo "rule_check: FAIL $database is missing"
  exit 1
fi
mkdir -p build/rules

# Run the check on one database into a log
check() {
  RULE_LEVEL=$level RULE_DB=$1 RULE_PLACEMENT_ONLY=$placement_only \
    openroad -no_init -exit scripts/rule_check.tcl 2>&1 | grep --line-buffered '^rule_check:\|ERROR\|Error' > "$2" || true
}

if [ $plant -eq 0 ]; then
  log=build/rules/$level.$(basename "$database" .odb).log
  check "$database" "$log"
  cat "$log"
  echo "rule_check: log in $log"
  [[ $(tail -n 1 "$log") == "rule_check: PASS $database"* ]]
  exit
fi

# Count the violations that the database holds before planting
base_log=build/rules/$level.$(basename "$database" .odb).log
check "$database" "$base_log"
base=$(tail -n 1 "$base_log")
if [[ $base == "rule_check: PASS $database"* ]]; then
  base_count=0
elif [[ $base =~ ^rule_check:\ FAIL\ .*\(([0-9]+)\ violations\)$ ]]; then
  base_count=${BASH_REMATCH[1]}
else
  echo "rule_check: FAIL  no verdict on $database, see $base_log"
  exit 1
fi
echo "rule_check: $database holds $base_count violations before planting"

# Plant one violation of each rule in a copy and expect exactly one more.
# A trunk wire needs the trunk check, so it is left out of placement-only runs.
kinds="track padding"
if [ $placement_only -eq 0 ]; then
  kinds="trunk $kinds"
fi
missed=0
for kind in $kinds; do
  copy=build/rules/$level.plant_$kind.odb
  plant_log=build/rules/$level.plant_$kind.write.log
  rm -f "$copy"
  if ! PLANT_KIND=$kind PLANT_DB=$database PLANT_OUT=$copy \
      openroad -no_init -exit scripts/rule_check_plant.tcl > "$plant_log" 2>&1 || [ ! -f "$copy" ]; then
    echo "rule_check: FAIL  plant $kind could not be written, see $plant_log"
    missed=$((missed + 1))
    continue
  fi
  grep '^plant:' "$plant_log"
  log=build/rules/$level.plant_$kind.log
  check "$copy" "$log"
  diff <(grep '^rule_check: FAIL  ' "$base_log") <(grep '^rule_check: FAIL  ' "$log") | sed -n 's/^> //p' || true
  verdict=$(tail -n 1 "$log")
  if [[ $verdict == "rule_check: FAIL $copy ($((base_count + 1)) violations)" ]]; then
    echo "rule_check: ok    plant $kind caught once"
  else
    echo "rule_check: FAIL  plant $kind not caught once: $verdict"
    missed=$((missed + 1))
  fi
done
if [ $missed -ne 0 ]; then
  echo "rule_check: FAIL plants in $database ($missed missed)"
  exit 1
fi
echo "rule_check: PASS plants in $database"
