#!/bin/bash
# Run from the project root by make signoff, which passes MAKE, SIGNOFF, BUILD_DIR and the release 1.1 paths.
set -u

MAKE=${MAKE:-make}
SIGNOFF=${SIGNOFF:-signoff}
BUILD_DIR=${BUILD_DIR:-build}
ECO=${ECO:-$BUILD_DIR/release_1_1}
ECO_RTL=${ECO_RTL:-$ECO/src/rtl}
R12=$BUILD_DIR/release_1_2
LOG_DIR=$BUILD_DIR/signoff_run
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"
source scripts/signoff_steps.sh

# The boundary checks read release 1.1's top and release 1.2's views, and every make call that builds a part of them
# must name the same inputs.
MODEL_ARGS="MODEL_TOP=$ECO/top MODEL_VIEWS=$R12/slice/guillemot_slice_CORNER.lib"
TOP_MODEL_ARGS="TOP_MODEL_TOP=$ECO/top TOP_MODEL_VIEW=$R12/top/guillemot_MODE_CORNER.lib"
SESSIONS="func_slow func_typical func_fast shift_slow shift_typical shift_fast"

# LAYOUTS
# The layouts run on eight threads, and what can start beside them on at most seven. Release 1.2's views come
# last: the slice's are taken behind the nets of release 1.1's top, and the top's through the slice's. They run
# three sessions at a time on four threads each once the slice stream has ended, beside the three threads of the
# check stream.
layout_stream() {
  step slice_layout $MAKE THREADS=8 slice-gds slice-views
  finish $? slice || return 1
  step top_layout $MAKE THREADS=8 top-gds top-views
  finish $? top || return 1
  step eco_layout $MAKE THREADS=8 eco-layout
  finish $? eco || return 1
  step release_1_2_top $MAKE r12-top
  finish $? r12_top || return 1
  wait_for slice_stream_end
  step release_1_2_slice_views $MAKE -j 3 THREADS=4 r12-slice-views
  finish $? slice_views || return 1
  step release_1_2_top_views $MAKE -j 3 THREADS=4 r12-top-views
  finish $? top_views || return 1
}

slice_stream() {
  wait_for slice || return 1
  step slice_signoff $SIGNOFF run signoff/guillemot_slice.toml -j 4
  mark slice_signoff done
  wait_for top || return 1
  step release_1_0_checks $MAKE -k checks CHECK_THREADS=4
}

check_stream() {
  wait_for top || return 1
  wait_for slice_signoff || return 1
  step release_1_0_signoff $SIGNOFF run signoff/guillemot.toml -j 3
  step release_1_0_top_floorplan $MAKE check-floorplan LEVEL=top CHECK_THREADS=3
  step release_1_0_eco_wires $MAKE check-eco-wires CHECK_THREADS=3
}

run_stream layout slice top eco r12_top slice_views top_views &
layout_pid=$!
run_stream slice slice_signoff &
slice_pid=$!
run_stream check &
check_pid=$!
status=0
wait $layout_pid || status=1
wait $slice_pid || status=1
wait $check_pid || status=1

# AFTER THE LAYOUTS
# Release 1.1's sign-off and checks and release 1.2's sign-off and boundary checks, each on five threads, three
# at a time, the longest first. The flat sessions of the boundary checks are steps of their own; the top's take
# their conditions from the top's views.
release_steps=()
if [ ! -e "$LOG_DIR/eco.done" ]; then
  not_run "release 1.1's layout failed" release_1_1_checks release_1_1_signoff \
    $(for session in $SESSIONS; do echo release_1_2_slice_flat_$session; done)
fi
if [ ! -e "$LOG_DIR/r12_top.done" ] || [ ! -e "$LOG_DIR/top_views.done" ]; then
  not_run "release 1.2's top or views failed" release_1_2_signoff \
    $(for session in $SESSIONS; do echo release_1_2_top_flat_$session; done) \
    release_1_2_slice_boundary release_1_2_top_boundary
fi
if [ -e "$LOG_DIR/eco.done" ]; then
  release_steps+=("-:release_1_1_checks $MAKE -k checks LEVEL=top BUILD_DIR=$ECO RTL_DIR=$ECO_RTL CHECK_THREADS=5")
  release_steps+=("-:release_1_1_signoff $SIGNOFF run signoff/guillemot_eco.toml -j 5")
fi
if [ -e "$LOG_DIR/r12_top.done" ] && [ -e "$LOG_DIR/top_views.done" ]; then
  release_steps+=("-:release_1_2_signoff $SIGNOFF run signoff/guillemot_release_1_2.toml -j 5")
  for session in $SESSIONS; do
    release_steps+=("-:release_1_2_top_flat_$session $MAKE CHECK_THREADS=5 $TOP_MODEL_ARGS $BUILD_DIR/checks/top_model/${session}_flat.txt")
  done
fi
if [ -e "$LOG_DIR/eco.done" ]; then
  for session in $SESSIONS; do
    release_steps+=("-:release_1_2_slice_flat_$session $MAKE CHECK_THREADS=5 $MODEL_ARGS $BUILD_DIR/checks/model/${session}_flat.txt")
  done
fi

run_queue 3 "${release_steps[@]}"

# The comparisons, once every view and flat session exists
if [ -e "$LOG_DIR/r12_top.done" ] && [ -e "$LOG_DIR/top_views.done" ]; then
  step release_1_2_slice_boundary $MAKE -k check-model-boundary CHECK_THREADS=5 $MODEL_ARGS > /dev/null &
  step release_1_2_top_boundary $MAKE -k check-top-model-boundary CHECK_THREADS=5 $TOP_MODEL_ARGS > /dev/null &
  wait
fi

summarize layout slice check || status=1
exit $status
