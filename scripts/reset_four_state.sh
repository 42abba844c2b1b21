#!/usr/bin/env bash
# Four-state reset simulation of the netlists
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/reset_four_state.sh [--work DIR] [vtx_part [PART_NETLIST] | vtx_top [TOP_NETLIST [PART_NETLIST]]]"
work_root=build/reset
part_netlist=build/vtx_part/6_final.v
top_netlist=build/vtx_top/results/asap7/vtx_top/base/6_final.v
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
problems=()

if [ "${1:-}" = "--work" ]; then
  work_root=${2:?$usage}
  shift 2
fi

# pick the levels and their netlists
case ${1:-} in
  "")
    levels=(vtx_part vtx_top)
    ;;
  vtx_part)
    levels=(vtx_part)
    part_netlist=${2:-$part_netlist}
    ;;
  vtx_top)
    levels=(vtx_top)
    top_netlist=${2:-$top_netlist}
    part_netlist=${3:-$part_netlist}
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
mkdir -p "$work_root"

# Build the cell models from the kit's four-state models, which exist for
# RVT only. The LVT and SLVT cells are the same logic under other names.
# Every flop output gets 10 ps of delay, so that a flop behind a clock gate
# samples its data before a flop on the ungated clock changes it.
cells=$work_root/asap7_cells.v
: > "$cells"
for vt in R L SL; do
  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    if [ ! -f "$stdcells/asap7sc7p5t_$file.v" ]; then
      echo "reset four-state: FAIL cell models missing ($stdcells/asap7sc7p5t_$file.v)"
      exit 1
    fi
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' \
        "$stdcells/asap7sc7p5t_$file.v" >> "$cells"
  done
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$stdcells/empty.v" >> "$cells"
done
models=("$cells" rtl/fakeregfile_128x64.sv)
echo "reset four-state: $(grep -c '^module' "$cells") cell models in $cells"

# Check that the flop, scan flop, clock gate and reset flop models keep X
iverilog -g2012 -s cell_models_tb -o "$work_root/cell_models.vvp" "$cells" tests/reset/cell_models_tb.sv \
  > "$work_root/cell_models.log" 2>&1
vvp -n "$work_root/cell_models.vvp" | tee -a "$work_root/cell_models.log" | grep "^cell_models_tb"
if ! grep -q "^cell_models_tb: [0-9]* checks, 0 failed$" "$work_root/cell_models.log"; then
  problems+=("cell models, see $work_root/cell_models.log")
fi

for level in "${levels[@]}"; do
  work=$work_root/$level
  mkdir -p "$work"
  level_start=$SECONDS
  if [ "$level" = vtx_top ]; then
    netlists=("$top_netlist" "$part_netlist")
    instance=vtx_reset_x_tb.top_level.dut
    top_level=1
  else
    netlists=("$part_netlist")
    instance=vtx_reset_x_tb.part_level.dut
    top_level=0
  fi
  missing=0
  for netlist in "${netlists[@]}"; do
    if [ ! -f "$netlist" ]; then
      echo "reset four-state: $level: netlist $netlist is missing"
      missing=1
    fi
  done
  if [ $missing = 1 ]; then
    problems+=("$level netlist missing")
    continue
  fi
  echo "reset four-state: $level on ${netlists[*]}"

  # list every flop, clock-gate latch and SRAM, and write the probe
  if ! python3 tests/reset/reset_x.py probe --top "$level" --instance "$instance" --models "${models[@]}" \
      --flops "$work/flops.txt" --probe "$work/probe.sv" --sizes "$work/sizes.f" "${netlists[@]}"; then
    problems+=("$level probe failed")
    continue
  fi

  # compile the bench with Icarus
  {
    echo "+timescale+1ns/1ps"
    printf '%s\n' rtl/vtx_pkg.sv "${models[@]}" "${netlists[@]}" "$work/probe.sv" tb/vtx_reset_x_tb.sv
  } > "$work/files.f"
  echo "reset four-state: $level: compiling"
  compile_start=$SECONDS
  if ! iverilog -g2012 -s vtx_reset_x_tb -Pvtx_reset_x_tb.TOP_LEVEL=$top_level $(cat "$work/sizes.f") \
      -c "$work/files.f" -o "$work/sim.vvp" > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | tail -20
    problems+=("$level compile failed, see $work/compile.log")
    continue
  fi
  echo "reset four-state: $level: compiled in $((SECONDS - compile_start)) s"

  # simulate, with a time limit
  simulate_start=$SECONDS
  timeout 300 vvp -n "$work/sim.vvp" +dump="$work/x_dump.txt" 2>&1 | tee "$work/sim.log"
  echo "reset four-state: $level: simulated in $((SECONDS - simulate_start)) s"
  if ! grep -q "^vtx_reset_x_tb: done" "$work/sim.log"; then
    problems+=("$level simulation did not finish")
    continue
  fi

  # census by unit and the chains behind every X
  python3 tests/reset/reset_x.py report --top "$level" --models "${models[@]}" \
    --flops "$work/flops.txt" --dump "$work/x_dump.txt" "${netlists[@]}" | tee "$work/report.log"
  failures=$(sed -n 's/^vtx_reset_x_tb: done, \([0-9]*\) failures$/\1/p' "$work/sim.log")
  if [ "$failures" != 0 ]; then
    problems+=("$level $failures checks failed")
  fi
  echo "reset four-state: $level: $((SECONDS - level_start)) s in all"
done

if [ ${#problems[@]} -gt 0 ]; then
  echo "reset four-state: FAIL $(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')"
  exit 1
fi
echo "reset four-state: PASS"
