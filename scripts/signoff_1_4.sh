#!/bin/bash
# Run from the project root by make signoff, which passes MAKE, SIGNOFF, BUILD_DIR and the release 1.1 paths.
set -u

MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
BUILD_DIR=${BUILD_DIR:-build}
ECO=${ECO:-$BUILD_DIR/release_1_1}
R14=$BUILD_DIR/release_1_4
R14_RTL=$R14/src/rtl
LOG_DIR=$BUILD_DIR/signoff_run
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"
source scripts/signoff_steps.sh

# The checks of release 1.4 read its own folder, whose slice is release 1.3's, and the boundary checks its
# characterized views.
MODEL_ARGS="BUILD_DIR=$R14 MODEL_VIEWS=$R14/views/slice/guillemot_slice_CORNER.lib"
TOP_MODEL_ARGS="BUILD_DIR=$R14 TOP_MODEL_VIEW=$R14/views/top/guillemot_MODE_CORNER.lib"
SESSIONS="func_slow func_typical func_fast shift_slow shift_typical shift_fast"

# LAYOUTS
# Release 1.0's slice and top, release 1.1's ECO, release 1.3's spares and release 1.4's fix run on eight threads,
# and the slice's spares on six beside them once the slice is routed. The views come last: the slice's behind the
# nets of release 1.4's top, three sessions at a time on four threads each, then the top's.
layout_stream() {
  step slice_layout $MAKE THREADS=8 slice-gds slice-views
  finish $? slice || return 1
  step top_layout $MAKE THREADS=8 top-gds
  finish $? top || return 1
  step eco_layout $MAKE THREADS=8 $ECO/top/final.gds
  finish $? eco || return 1
  wait_for r13_slice || return 1
  step release_1_3_top $MAKE THREADS=8 r13-top
  finish $? r13_top || return 1
  step release_1_4_top $MAKE THREADS=8 r14-top
  finish $? r14_top || return 1
  wait_for spare_stream_end
  step release_1_4_slice_views $MAKE -j 3 THREADS=4 r14-slice-views
  finish $? slice_views || return 1
  step release_1_4_top_views $MAKE -j 3 THREADS=4 r14-top-views
  finish $? top_views || return 1
}

spare_stream() {
  wait_for slice || return 1
  step release_1_3_slice $MAKE THREADS=6 r13-slice
  finish $? r13_slice || return 1
  step release_1_4_slice_signoff $SIGNOFF run signoff/guillemot_slice_release_1_4.toml -j 6
  mark slice_signoff done
}

run_stream layout slice top eco r13_top r14_top slice_views top_views &
layout_pid=$!
run_stream spare r13_slice slice_signoff &
spare_pid=$!
status=0
wait $layout_pid || status=1
wait $spare_pid || status=1

# AFTER THE LAYOUTS
# The top's sign-off, release 1.4's own checks and the flat sessions of the boundary checks, on five threads each,
# three at a time, the longest first.
release_steps=()
if [ -e "$LOG_DIR/r14_top.done" ] && [ -e "$LOG_DIR/r13_slice.done" ]; then
  release_steps+=("top_views:release_1_4_signoff $SIGNOFF run signoff/guillemot_release_1_4.toml -j 5")
  release_steps+=("-:release_1_4_checks $MAKE -k checks LEVEL=top BUILD_DIR=$R14 RTL_DIR=$R14_RTL CHECK_THREADS=5")
  release_steps+=("-:release_1_4_spares $MAKE -k r14-spares check-spares-fault check-clock-tree-fault CHECK_THREADS=5")
  release_steps+=("-:release_1_4_slice_floorplan $MAKE check-floorplan LEVEL=slice BUILD_DIR=$R14 CHECK_THREADS=5")
  for session in $SESSIONS; do
    release_steps+=("top_views:release_1_4_top_flat_$session $MAKE CHECK_THREADS=5 $TOP_MODEL_ARGS $R14/checks/top_model/${session}_flat.txt")
  done
  for session in $SESSIONS; do
    release_steps+=("-:release_1_4_slice_flat_$session $MAKE CHECK_THREADS=5 $MODEL_ARGS $R14/checks/model/${session}_flat.txt")
  done
else
  not_run "release 1.4's layouts failed" release_1_4_signoff release_1_4_checks release_1_4_spares release_1_4_slice_floorplan \
    $(for session in $SESSIONS; do echo release_1_4_top_flat_$session release_1_4_slice_flat_$session; done)
fi
run_queue 3 "${release_steps[@]}"

# The comparisons, once every view and flat session exists
if [ -e "$LOG_DIR/top_views.done" ]; then
  step release_1_4_slice_boundary $MAKE -k check-model-boundary CHECK_THREADS=5 $MODEL_ARGS > /dev/null &
  step release_1_4_top_boundary $MAKE -k check-top-model-boundary CHECK_THREADS=5 $TOP_MODEL_ARGS > /dev/null &
  wait
else
  not_run "release 1.4's views failed" release_1_4_slice_boundary release_1_4_top_boundary
fi

summarize layout spare || status=1
exit $status
