#!/bin/bash
# Project checks on a routed database
#
# Usage: scripts/own_checks.sh final|recovered OUT_DIR, with LAYOUT_COMMAND set to the layout tool's
# command line. Each check writes its log into OUT_DIR and prints its verdict lines.
set -uo pipefail

stage=$1
out=$2
build=build/flow
layout=${LAYOUT_COMMAND:?LAYOUT_COMMAND is not set}
status=0
mkdir -p "$out"

# Run one check, keep its log and print the lines that match
check() {
  local log=$out/$1
  local pattern=$2
  shift 2
  if ! "$@" > "$log" 2>&1; then
    status=1
    echo "own_checks: FAIL, see $log"
  fi
  grep -E "$pattern" "$log" || { status=1; echo "own_checks: no verdict in $log"; }
}

for file in $build/$stage.def $build/$stage.v $build/final.v $build/final.spef; do
  [ -f "$file" ] || { echo "own_checks: missing $file"; exit 1; }
done
echo "own_checks: $stage database into $out"

# Floorplan, keep-out, pin sides and layers
check floorplan.log "FAIL|passed" python3 scripts/check_floorplan.py --def $build/$stage.def --config flow/config.mk --routed

# Density beside the keep-out
check density.log "^placement_density: (band|densest|PASS|FAIL)" python3 scripts/placement_density.py --def $build/$stage.def

# Clock tree at both corners, with the 1.25 GHz constraints
for corner in SS FF; do
  check clock_tree_$corner.log "^clock_tree:" env CORNER=$corner DESIGN_NETLIST=$build/$stage.v \
    DESIGN_SPEF=$build/final.spef DESIGN_SDC=constraints/func_1g25.sdc $layout scripts/clock_tree.tcl
done

# Power by group at each grade's clock
for grade in 1g25 1g125; do
  sdc=constraints/func$([ $grade = 1g25 ] && echo _1g25).sdc
  check power_groups_$grade.log "^power_groups:" env DESIGN_NETLIST=$build/$stage.v DESIGN_SPEF=$build/final.spef \
    DESIGN_SDC=$sdc $layout scripts/power_groups.tcl
done

# Trunk spacing, hold buffers and spare cells
check ndr_spacing.log "^ndr_spacing:" python3 scripts/ndr_spacing.py --def $build/$stage.def
check hold_buffers.log "hold buffers," python3 scripts/hold_buffers.py $build/$stage.v
check spare_cells.log "^spare_cells: PASS|FAIL" python3 scripts/spare_cells.py --def $build/$stage.def

# Threshold mix and leakage at TT and SS, before and after the recovery
stages=final
[ "$stage" = recovered ] && stages="final recovered"
for corner in TT SS; do
  for netlist in $stages; do
    check vt_leakage_${netlist}_$corner.log "^vt_leakage:" env CORNER=$corner DESIGN_NETLIST=$build/$netlist.v \
      $layout scripts/vt_leakage.tcl
  done
done

# Scan chains and the four-state reset check
check scan.log "^scan check: (PASS|FAIL)" tools/scan_check.sh $build/$stage.v $build/$stage.def
[ "$stage" = final ] && check reset.log "RESET CHECK|reset check: (PASS|FAIL)" tools/reset_check.sh
[ "$stage" = final ] && check reset_1g25.log "RESET CHECK|reset check: (PASS|FAIL)" tools/reset_check.sh --half-period 400

# Hand-off views of each grade, read at a top level
if [ "$stage" = recovered ]; then
  for grade in 1g25 1g125; do
    suffix=$([ $grade = 1g25 ] && echo _1g25)
    check views_$grade.log "FAIL|check_views: PASS" env LAYOUT_COMMAND="$layout" python3 scripts/check_views.py \
      --source recovered --view-sdc build/views/duc$suffix.sdc --block-sdc constraints/func$suffix.sdc \
      --table $out/views_$grade.csv
  done
  check views_faults.log "self-test" env LAYOUT_COMMAND="$layout" python3 scripts/check_views.py \
    --source recovered --view-sdc build/views/duc_1g25.sdc --block-sdc constraints/func_1g25.sdc --self-test
  check gate_activity.log "^gate_activity: (PASS|FAIL)" python3 scripts/gate_activity.py $build/$stage.v
  check gate_activity_faults.log "^gate_activity self-test: (PASS|FAIL)" python3 scripts/gate_activity.py --self-test $build/$stage.v
fi

if [ $status -ne 0 ]; then
  echo "own_checks: FAIL on the $stage database"
else
  echo "own_checks: PASS on the $stage database"
fi
exit $status
