#!/usr/bin/env bash
# One stage's record for make staged-records: its worst paths on the
# parasitics that the stage judged by (scripts/stage_paths.tcl), its layout
# picture and, with TREE = tree, its clk tree picture.
#   scripts/stage_record.sh NAME VARIANT STEM PARASITICS SPEF_STEM TREE [SDC_STEM]
# The environment gives FLOW_HOME, WORK_HOME, OUT_DIR, PYTHON and MAKE.
set -euo pipefail
name=$1 variant=$2 stem=$3 parasitics=$4 spef=$5 tree=$6 sdc=${7:-$3}
results=$WORK_HOME/results/sky130hd/ddc_rx
odb=$results/$variant/$stem.odb
test -f "$odb" || { echo "stage_record: missing $odb" >&2; exit 1; }
$MAKE -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/staged/config.mk" WORK_HOME="$WORK_HOME" \
  FLOW_VARIANT="$variant" NUM_CORES=4 run RUN_SCRIPT="$PWD/scripts/stage_paths.tcl" \
  RUN_LOG_NAME_STEM="record_$name" STAGE_DB="$stem" STAGE_SDC="$sdc" PARASITICS="$parasitics" \
  OUT="$OUT_DIR/${name}_paths.rpt" \
  SPEF_SLOW="$results/staged_eco/${spef}_slow.spef" SPEF_FAST="$results/staged_eco/${spef}_fast.spef"
QT_QPA_PLATFORM=offscreen IMAGE="$OUT_DIR/layout_$name.png" ODB="$odb" \
  openroad -no_init -no_splash -threads 4 -exit flow/image.tcl
if [ "$tree" = tree ]; then
  ODB="$odb" OUT="$OUT_DIR/clock_tree_$name.txt" openroad -no_init -no_splash -exit scripts/clock_tree_image.tcl
  "$PYTHON" scripts/clock_tree_image.py "$OUT_DIR/clock_tree_$name.txt" "$OUT_DIR/clock_tree_$name.png"
fi
