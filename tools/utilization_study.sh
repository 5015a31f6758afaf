#!/bin/bash
# Placement study of the engine's utilization
#
# Places an engine again from its own floorplan (the database after pin
# placement) under one change, and measures the placed utilization as the
# own check does. The floorplan, outline, pins, macros and grid are those of
# the level's layout; only global placement, repair and legalization run
# again, in a folder of their own.
#
#   tools/utilization_study.sh CASE OUT LEVEL [SDC_EXTRA] [OPT_CONFIG] [SDC_EDIT]
#     CASE        name of the case, for the summary line
#     OUT         folder of the case, emptied first
#     LEVEL       mysid_engine (A0) or mysid_engine_c0, already placed by make
#     SDC_EXTRA   constraints appended to the floorplan's SDC, or -
#     OPT_CONFIG  options of the layout tool's set_opt_config, stored in the
#                 design before global placement, or -
#     SDC_EDIT    a sed expression applied to the floorplan's SDC, or -
#
# Environment: FLOW_HOME, STUDY_THREADS (4), PYTHON (python3).
# The last line of OUT/summary.txt is the case's result.

set -euo pipefail
case_name=$1 out=$2 level=$3
sdc_extra=${4:--} opt_config=${5:--} sdc_edit=${6:--}
threads=${STUDY_THREADS:-4}
python=${PYTHON:-python3}
root=$(pwd)
platform=$FLOW_HOME/platforms/asap7
source_results=$root/build/$level/results/asap7/mysid_engine/base

for file in 2_floorplan.sdc 3_2_place_iop.odb 1_2_yosys.v 1_2_yosys.sdc; do
  [ -e "$source_results/$file" ] || { echo "$case_name: $source_results/$file is missing: run make place-$level first"; exit 1; }
done

work=$root/$out
results=$work/results/asap7/mysid_engine/base
rm -rf "$work"
mkdir -p "$results" "$work/logs/asap7/mysid_engine/base" "$work/reports/asap7/mysid_engine/base" \
  "$work/objects/asap7/mysid_engine/base"
cp -r "$root/build/$level/objects/asap7/mysid_engine/base/." "$work/objects/asap7/mysid_engine/base/"
for file in 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_1_floorplan.sdc \
  2_2_floorplan_macro.odb 2_2_floorplan_macro.tcl 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb \
  2_floorplan.odb 2_floorplan.sdc 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_2_place_iop.tcl; do
  cp "$source_results/$file" "$results/"
done

# The change of the case
if [ "$sdc_extra" != "-" ]; then
  cat "$root/$sdc_extra" >> "$results/2_floorplan.sdc"
fi
if [ "$sdc_edit" != "-" ]; then
  cp "$results/2_floorplan.sdc" "$work/2_floorplan.sdc.before"
  sed -i "$sdc_edit" "$results/2_floorplan.sdc"
  if cmp -s "$work/2_floorplan.sdc.before" "$results/2_floorplan.sdc"; then
    echo "$case_name: the SDC edit changed nothing"; exit 1
  fi
fi
if [ "$opt_config" != "-" ]; then
  printf 'read_db %s\nset_opt_config %s\nreport_opt_config\nwrite_db %s\n' \
    "$results/3_2_place_iop.odb" "$opt_config" "$results/3_2_place_iop.odb" > "$work/opt_config.tcl"
  laypnr -exit -no_splash "$work/opt_config.tcl" > "$work/opt_config.log" 2>&1 \
    || { tail -20 "$work/opt_config.log"; exit 1; }
  grep -q "LPN-0119" "$work/opt_config.log" || { echo "$case_name: the settings were not reported"; exit 1; }
fi
# The flow's stages take their inputs' dates: make every copy older than
# the stages to run.
touch "$results"/*

sdc=$results/2_floorplan.sdc
orfs=(make -j1 --no-print-directory -f "$FLOW_HOME/Makefile"
  DESIGN_CONFIG="$root/flow/mysid_engine/config.mk" WORK_HOME="$work"
  SDC_FILE="$sdc" SDC_MODE=flow MACRO_LIB_DIR="$root/build/macros" NUM_CORES="$threads"
  OPENROAD_EXE="$(command -v laypnr)" PARTITION_SDC="$sdc"
  ESTIMATE_RULES_TCL="$root/tools/estimate_rules.tcl" SYNTH_NETLIST_FILES="$results/1_2_yosys.v")
"${orfs[@]}" do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
  > "$work/make.log" 2>&1 || { tail -20 "$work/make.log"; exit 1; }
"${orfs[@]}" run RUN_SCRIPT="$root/flow/scripts/write_def.tcl" RUN_LOG_NAME_STEM=3_place_def STAGE=3_place \
  >> "$work/make.log" 2>&1 || { tail -20 "$work/make.log"; exit 1; }

# Setup before and after repair, and the utilization as the own check takes it
logs=$work/logs/asap7/mysid_engine/base
before=$(grep -A1 "^setup before repair" "$logs/3_4_place_resized.log" | sed -n 's/^wns max //p')
after=$(grep -A1 "^setup after the second repair" "$logs/3_5_place_dp.log" | sed -n 's/^wns max //p')
[ -n "$before" ] && [ -n "$after" ] || { echo "$case_name: no setup figures in the placement logs"; exit 1; }
lefs=()
for lef in "$platform/lef/asap7_tech_1x_201209.lef" "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
  "$platform/lef/fakeram_256x128.lef"; do
  lefs+=(--lef "$lef")
done
set +e
"$python" "$root/scripts/utilization.py" --placed "$results/3_place.def" "${lefs[@]}" \
  --target 0.54 --tolerance 0.03 > "$work/utilization.txt" 2>&1
set -e
line=$(grep -E "^(PASS|FAIL) +placed utilization" "$work/utilization.txt") \
  || { cat "$work/utilization.txt"; echo "$case_name: no utilization line"; exit 1; }
figure=$(echo "$line" | sed -n 's/.*placed utilization \([0-9.]*%\): \([0-9.]*\) um2.*/\1 \2/p')
[ -n "$figure" ] || { echo "$case_name: unparsed utilization line: $line"; exit 1; }
{
  cat "$work/utilization.txt"
  printf '%-34s %-16s %6s %8s um2  setup %7s -> %5s ps\n' "$case_name" "$level" $figure "$before" "$after"
} > "$work/summary.txt"
tail -1 "$work/summary.txt"
