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

# The boundary checks read release 1.1's top and release 1.2's views, and every make call that builds a part of them
# must name the same inputs.
MODEL_ARGS="MODEL_TOP=$ECO/top MODEL_VIEWS=$R12/slice/guillemot_slice_CORNER.lib"
TOP_MODEL_ARGS="TOP_MODEL_TOP=$ECO/top TOP_MODEL_VIEW=$R12/top/guillemot_MODE_CORNER.lib"
SESSIONS="func_slow func_typical func_fast shift_slow shift_typical shift_fast"

# STEPS
# A step keeps its output in its own log and adds a line to steps.txt: name, exit status, minutes, command.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "signoff: $name started $(date -u +%H:%M)"
  "$@" > "$LOG_DIR/$name.log" 2>&1
  local status=$?
  local minutes=$(( ($(date +%s) - start) / 60 ))
  echo "$name $status $minutes $*" >> "$LOG_DIR/steps.txt"
  echo "signoff: $name ended with status $status after $minutes min"
  return $status
}

# A stream marks what it has built, and another waits for the mark. A failed stage leaves a failed mark, so
# that nothing waits for ever.
mark() {
  touch "$LOG_DIR/$1.$2"
}

wait_for() {
  while [ ! -e "$LOG_DIR/$1.done" ] && [ ! -e "$LOG_DIR/$1.failed" ]; do
    sleep 20
  done
  if [ -e "$LOG_DIR/$1.failed" ]; then
    echo "signoff: $1 failed, so the steps after it in this stream do not run"
    return 1
  fi
}

finish() {
  if [ "$1" -eq 0 ]; then mark "$2" done; else mark "$2" failed; fi
  return $1
}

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

# A stream that stops marks as failed whatever it has not yet built, and every stream marks its end.
run_stream() {
  local stream=$1
  shift
  local status=0
  if ! ${stream}_stream > "$LOG_DIR/${stream}_stream.txt" 2>&1; then
    for name in "$@"; do
      [ -e "$LOG_DIR/$name.done" ] || mark $name failed
    done
    status=1
  fi
  mark ${stream}_stream_end done
  return $status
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
# their conditions from the top's views. An entry names before a colon a mark that it waits for, or none.
# A step that cannot run for want of what it reads is listed as failed.
not_run() {
  local reason=$1
  shift
  for name in "$@"; do
    echo "$name 1 0 not run, since $reason" >> "$LOG_DIR/steps.txt"
  done
}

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

# A step that names a mark runs once the mark is there, and is recorded as failed without running if the mark
# failed.
run_entry() {
  step ${1#*:} > /dev/null
}

slots=3
queue=("${release_steps[@]}")
while [ ${#queue[@]} -gt 0 ]; do
  waiting=()
  for entry in "${queue[@]}"; do
    need=${entry%%:*}
    if [ "$need" != - ] && [ -e "$LOG_DIR/$need.failed" ]; then
      name=${entry#*:}
      echo "${name%% *} 1 0 not run, since $need failed" >> "$LOG_DIR/steps.txt"
      continue
    fi
    if [ "$need" != - ] && [ ! -e "$LOG_DIR/$need.done" ] || [ "$(jobs -rp | wc -l)" -ge $slots ]; then
      waiting+=("$entry")
      continue
    fi
    run_entry "$entry" &
  done
  queue=("${waiting[@]}")
  [ ${#queue[@]} -gt 0 ] && sleep 10
done
wait

# The comparisons, once every view and flat session exists
if [ -e "$LOG_DIR/r12_top.done" ] && [ -e "$LOG_DIR/top_views.done" ]; then
  step release_1_2_slice_boundary $MAKE -k check-model-boundary CHECK_THREADS=5 $MODEL_ARGS > /dev/null &
  step release_1_2_top_boundary $MAKE -k check-top-model-boundary CHECK_THREADS=5 $TOP_MODEL_ARGS > /dev/null &
  wait
fi

# SUMMARY
echo "signoff: steps (name, exit status, minutes)"
awk '{ note = ($4 == "not") ? "  " substr($0, index($0, "not run")) : ""; printf "  %-36s %3s %5s%s\n", $1, $2, $3, note }' \
  "$LOG_DIR/steps.txt"
if awk '$2 != 0 { failed = 1 } END { exit !failed }' "$LOG_DIR/steps.txt"; then
  status=1
fi
for stream in layout slice check; do
  grep -h "failed, so" "$LOG_DIR/${stream}_stream.txt"
done
exit $status
