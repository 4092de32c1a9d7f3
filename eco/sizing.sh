#!/usr/bin/env bash
# ECO sizing runs
set -euo pipefail

out=build/eco_sizing
revisions=(base eco1 eco2)
declare -A source=([base]=. [eco1]=build/eco1/src [eco2]=build/eco2/src)

for tool in yosys sta python3; do
  command -v $tool > /dev/null || { echo "sizing: FAIL $tool is not in PATH"; exit 1; }
done
for revision in eco1 eco2; do
  [ -f ${source[$revision]}/.applied ] || { echo "sizing: FAIL ${source[$revision]} is missing, run make $revision-src"; exit 1; }
done

# Synthesize the carrier loop alone, and the whole block with the flow's own script
synthesize() {
  local revision=$1
  local rtl=${source[$revision]}/rtl
  local unit=$out/$revision/unit
  local flow=$out/$revision/flow
  rm -rf $out/$revision
  mkdir -p $unit $flow
  echo "sizing: $revision carrier_loop synthesis started"
  ECO_TOP=carrier_loop ECO_OUT=$unit ECO_RTL="$rtl/clock_gate.sv $rtl/carrier_loop.sv" \
    yosys -q -l $unit/synth.log -c eco/synth_unit.tcl > /dev/null
  echo "sizing: $revision block synthesis started"
  python3 -c 'import json, sys; print("\n".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' $rtl > $flow/rtl_files.txt
  FLOW_DIR=$flow yosys -q -l $flow/synth.log -c flow/synth.tcl > /dev/null
  echo "sizing: $revision synthesis done"
}

pids=()
for revision in "${revisions[@]}"; do
  synthesize $revision &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait $pid || { echo "sizing: FAIL a synthesis run failed, see $out/*/*/synth.log"; exit 1; }
done

# Time the loop filter stage in each netlist
time_stage() {
  local netlist=$1 top=$2 report=$3
  ECO_NETLIST=$netlist ECO_TOP=$top ECO_REPORT=$report sta -no_init -no_splash -exit eco/stage_timing.tcl > ${report%.rpt}.log 2>&1 \
    || { cat ${report%.rpt}.log >&2; echo "sizing: FAIL timing of $netlist" >&2; exit 1; }
  grep "^FIGURE stage_slack_ns" ${report%.rpt}.log | awk '{print $3}'
}

cells() {
  awk '/ cells$/ {print $1; exit}' $1
}

flops() {
  awk '/sg13g2_s?df/ {sum += $1} END {print sum + 0}' $1
}

summary=$out/summary.txt
printf '%-6s %12s %12s %11s %11s %15s %16s\n' revision unit_cells block_cells unit_flops block_flops unit_slack_ns block_slack_ns > $summary
for revision in "${revisions[@]}"; do
  unit=$out/$revision/unit
  flow=$out/$revision/flow
  unit_slack=$(time_stage $unit/carrier_loop.synth.v carrier_loop $unit/stage.rpt)
  block_slack=$(time_stage $flow/synth/elblag_trig.synth.v elblag_trig $flow/stage.rpt)
  printf '%-6s %12s %12s %11s %11s %15s %16s\n' $revision \
    $(cells $unit/stat.rpt) $(cells $flow/synth/stat.rpt) $(flops $unit/stat.rpt) $(flops $flow/synth/stat.rpt) \
    $unit_slack $block_slack >> $summary
done

# Count the changed registers' fan-in cones. The overrun flag's cone stops at
# the nets that the base keeps for it.
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
cone() {
  local revision=$1
  shift
  python3 eco/cone_cells.py $out/$revision/flow/synth/elblag_trig.synth.v --top elblag_trig --liberty $liberty "$@" \
    | awk '/^FIGURE cone_cells/ {print $3}'
}
unit_cells() {
  awk -v unit="$2" '/^=== / {name = $2} / cells$/ && name ~ unit {print $1; exit}' $out/$1/flow/synth/units.rpt
}

cones=$out/cones.txt
printf '%-6s %11s %13s %14s %13s %19s\n' revision term_cone carrier_loop overrun_cone top_module status_read_cone > $cones
for revision in "${revisions[@]}"; do
  term=$(cone $revision --registers '*u_carrier.proportional_term*' '*u_carrier.integral_term*')
  status_read=$(cone $revision --registers '*read_snapshot[[]2]*')
  overrun=-
  if [ $revision = eco2 ]; then
    overrun=$(cone $revision --registers 'overrun_flag*' --stop qualified_trigger record_filling overrun_clear)
  fi
  printf '%-6s %11s %13s %14s %13s %19s\n' $revision $term $(unit_cells $revision '^carrier_loop') $overrun \
    $(unit_cells $revision '^elblag_trig$') $status_read >> $cones
done

# List the flip-flops that each revision adds, with their clocks
python3 - $out > $out/new_flops.txt <<'EOF'
import re
import sys

out = sys.argv[1]

def flops(revision):
    text = open(f"{out}/{revision}/flow/synth/elblag_trig.synth.v").read()
    found = {}
    for match in re.finditer(r"(sg13g2_\w*df\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        clock = re.search(r"\.CLK\(([^)]*)\)", match.group(3))
        found[match.group(2)] = clock.group(1).strip() if clock else "?"
    return found

previous = None
for revision in ("base", "eco1", "eco2"):
    current = flops(revision)
    if previous is not None:
        added = sorted(set(current) - set(previous))
        removed = sorted(set(previous) - set(current))
        print(f"{revision}: {len(added)} flip-flops added, {len(removed)} removed")
        for name in added:
            print(f"  added {name} clocked by {current[name]}")
        for name in removed:
            print(f"  removed {name}")
    previous = current
EOF

cat $summary
cat $cones
cat $out/new_flops.txt
echo "sizing: done, reports in $out"
