#!/bin/bash
# Timing views of one level: the model writer's figures at each corner and mode, each in a session of its
# own, then the Liberty views. A partition is timed from its final folder (database and extraction), the
# top from a folder of flat exports of every level.
# Usage: flow/views.sh LEVEL SOURCE_DIR VIEW_DIR
set -e
level=$1
source_dir=$2
view_dir=$3
model_dir=$view_dir/model
mkdir -p $model_dir

# FIGURES
# The six sessions run side by side, each with a quarter of the level's threads.
threads=$(( ${THREADS:-8} / 4 > 0 ? ${THREADS:-8} / 4 : 1 ))
pids=()
for corner in SS FF TT; do
  for mode in func shift; do
    log=$model_dir/${level}_${corner}_$mode.log
    if [ $level = vmac ]; then
      FLAT_DIR=$source_dir CORNER=$corner MODE=$mode MODEL_DIR=$model_dir THREADS=$threads \
        ${STA:-sta} -no_init -no_splash -exit flow/top_model.tcl > $log 2>&1 &
    else
      LEVEL=$level OUT_DIR=$source_dir VIEW_DIR=$view_dir CORNER=$corner MODE=$mode SDC=flow/sdc/$level.sdc \
        THREADS=$threads ${OPENROAD:-openroad} -no_init -exit flow/views.tcl > $log 2>&1 &
    fi
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait $pid || status=1
done
if [ $status -ne 0 ]; then
  for log in $model_dir/${level}_*.log; do
    grep -l -E "^Error|^\[ERROR|model.tcl:" $log && tail -5 $log
  done
  echo "views.sh: a session of $level failed"
  exit 1
fi

# VIEWS
# Late and early views of each mode for integration. The top reads one view a corner in both modes: the
# late one at SS, where setup binds, and the early one at TT and FF, where hold does.
for view in slow fast typical; do
  for mode in func shift; do
    for side in late early; do
      ${PYTHON:-python3} flow/model_lib.py --name ${level}_${view}_${mode}_$side --side $side \
        --structure $model_dir/${level}_${view}_$mode.structure.lib --out $view_dir/${level}_${view}_${mode}_$side.lib \
        $model_dir/${level}_${view}_$mode.txt
    done
  done
  side=$([ $view = slow ] && echo late || echo early)
  corner=$(case $view in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac)
  bound=$(sed -n "s/.*$corner {\([a-z]*\) \([0-9.]*\)}.*/--bound \1=\2/p" flow/sdc/partition_views.tcl)
  if [ $level = vmac ]; then bound=; elif [ -z "$bound" ]; then echo "views.sh: no bound for $corner"; exit 1; fi
  ${PYTHON:-python3} flow/model_lib.py --name ${level}_$view --side $side $bound \
    --structure $model_dir/${level}_${view}_func.structure.lib --out $view_dir/${level}_$view.lib \
    $model_dir/${level}_${view}_func.txt $model_dir/${level}_${view}_shift.txt
done
