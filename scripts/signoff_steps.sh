# Steps, marks and queues of make signoff, sourced by scripts/signoff.sh and scripts/signoff_1_3.sh after they set
# MAKE, SIGNOFF and LOG_DIR.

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

# A step that cannot run for want of what it reads is listed as failed.
not_run() {
  local reason=$1
  shift
  for name in "$@"; do
    echo "$name 1 0 not run, since $reason" >> "$LOG_DIR/steps.txt"
  done
}

# QUEUE
# Entries run side by side, at most SLOTS at a time, in the order given. An entry names before a colon a mark
# that it waits for, or none; it is recorded as failed without running if the mark failed.
run_entry() {
  step ${1#*:} > /dev/null
}

run_queue() {
  local slots=$1
  shift
  local queue=("$@")
  local waiting entry need name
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
}

# SUMMARY
# Fails if any step failed, and names the streams' steps that did not run.
summarize() {
  local status=0
  echo "signoff: steps (name, exit status, minutes)"
  awk '{ note = ($4 == "not") ? "  " substr($0, index($0, "not run")) : ""; printf "  %-36s %3s %5s%s\n", $1, $2, $3, note }' \
    "$LOG_DIR/steps.txt"
  if awk '$2 != 0 { failed = 1 } END { exit !failed }' "$LOG_DIR/steps.txt"; then
    status=1
  fi
  for stream in "$@"; do
    grep -h "failed, so" "$LOG_DIR/${stream}_stream.txt"
  done
  return $status
}
