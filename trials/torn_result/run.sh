#!/usr/bin/env bash
# Torn result word trial
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: trials/torn_result/run.sh [COMMIT]"
trial=trials/torn_result
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "torn result: FAIL $*"
  exit 1
}

# name the run by its commit, or by the working tree
case ${1:-} in
  -h|--help)
    echo "$usage"
    exit 0
    ;;
  "")
    commit=
    label=worktree
    ;;
  *)
    commit=$(git rev-parse --short "$1^{commit}" 2>/dev/null) || fail "no commit $1"
    label=$commit
    ;;
esac
work=build/torn_result/$label
rm -rf "$work"
mkdir -p "$work/rtl" "$work/tmp"
export TMPDIR=$PWD/$work/tmp
echo "torn result: RTL of ${commit:-the working tree}, work folder $work"

# take the RTL from the commit and the unit from the working tree
for file in rtl/vtx_pkg.sv rtl/vtx_reset_sync.sv rtl/vtx_collector.sv; do
  if [ -n "$commit" ]; then
    git show "$commit:$file" > "$work/$file" || fail "$file is not in $commit"
  else
    cp "$file" "$work/$file" || fail "$file is missing"
  fi
done
cp $trial/result_unit.sv "$work/rtl/"

# synthesise
echo "torn result: synthesis"
RTL_DIR=$work/rtl WORK_DIR=$work yosys -q -l "$work/synth.log" -c $trial/synth.tcl > /dev/null 2>&1 \
  || fail "synthesis, see $work/synth.log"
grep -E "DFF|cells$" "$work/synth_stat.txt" | sed 's/^ */torn result:   /'

# place, build the clock tree and write the SDF
echo "torn result: placement, clock tree and SDF at SS"
WORK_DIR=$work openroad -no_init -exit $trial/place.tcl > "$work/place.log" 2>&1 \
  || fail "placement, see $work/place.log"
grep -q "^place: wrote" "$work/place.log" || fail "placement wrote no SDF, see $work/place.log"
grep -E "setup skew|^worst slack|^place:" "$work/place.log" | sed 's/^ */torn result:   /'

# move the wire delays into the netlist
python3 $trial/annotate.py --netlist "$work/vtx_result_unit.v" --sdf "$work/vtx_result_unit.sdf" \
  --out-netlist "$work/sim_netlist.v" --out-sdf "$work/sim.sdf" | tee "$work/annotate.log"
[ "${PIPESTATUS[0]}" = 0 ] || fail "annotation"

# compile and simulate
echo "torn result: compiling"
iverilog -g2012 -gspecify -DSDF_FILE="\"$work/sim.sdf\"" -s torn_result_tb -o "$work/sim.vvp" \
  $trial/torn_result_tb.sv "$work/sim_netlist.v" \
  "$stdcells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$work/compile.log" 2>&1 || fail "compile, see $work/compile.log"
echo "torn result: simulating"
timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
if grep -q "SDF ERROR\|SDF WARNING" "$work/sim.log"; then
  grep -m 5 "SDF ERROR\|SDF WARNING" "$work/sim.log"
  fail "the SDF did not annotate cleanly, see $work/sim.log"
fi
grep -q "^torn result: [0-9]* phases" "$work/sim.log" || fail "the simulation did not finish, see $work/sim.log"

# Check the time scale on the clock root buffer. Icarus would read the SDF
# in ns if it honoured the file's TIMESCALE, and every delay would shrink.
due=$(sed -n 's/^annotate: clock root buffer due \([0-9.]*\) ps.*/\1/p' "$work/annotate.log")
seen=$(sed -n 's/^torn result: clock root buffer \([0-9.]*\) ps.*/\1/p' "$work/sim.log")
awk -v due="$due" -v seen="$seen" 'BEGIN { exit !(due != "" && seen != "" && (due - seen) ^ 2 < 0.0004) }' \
  || fail "clock root buffer seen at ${seen:-nothing} ps, due at ${due:-nothing} ps"
echo "torn result: clock root buffer at $seen ps, as in the SDF"

grep "^torn result:" "$work/sim.log" | grep -v "clock root"
grep " TORN$" "$work/sim.log"
torn=$(sed -n 's/^torn result: .* \([0-9]*\) torn$/\1/p' "$work/sim.log")
phases=$(sed -n 's/^torn result: \([0-9]*\) phases.*/\1/p' "$work/sim.log")
if [ "$torn" != 0 ]; then
  fail "$torn torn words in $phases phases ($label), see $work/sim.log"
fi
echo "torn result: PASS, no torn word in $phases phases ($label)"
