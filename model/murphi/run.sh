#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-4}
limit=300
mkdir -p "$out"

# SIZES
stage="STAGES=1 BANKS=2 LOOKUPS=2 ROWS=2 QUEUE_DEPTH=2 WINDOW=2 LOAD_WAIT=2 LOAD_BOUND=2 FILL_BOUND=4 STALL_BOUND=2 MAX_CHOICE=16"
reorder="STAGES=1 BANKS=2 LOOKUPS=1 ROWS=1 QUEUE_DEPTH=2 WINDOW=4 LOAD_WAIT=2 LOAD_BOUND=2 FILL_BOUND=4 STALL_BOUND=1 MAX_CHOICE=2"
two="STAGES=2 BANKS=2 LOOKUPS=1 ROWS=1 QUEUE_DEPTH=2 WINDOW=2 LOAD_WAIT=2 LOAD_BOUND=2 FILL_BOUND=2 STALL_BOUND=1 MAX_CHOICE=6"
two3="STAGES=2 BANKS=2 LOOKUPS=1 ROWS=1 QUEUE_DEPTH=2 WINDOW=3 LOAD_WAIT=2 LOAD_BOUND=2 FILL_BOUND=3 STALL_BOUND=1 MAX_CHOICE=6 CHECK_DRAIN=0"
control="CORE_RESET_MIN=2 CFG_RESET_MIN=1 LOAD_WAIT=16 WRITE_CYCLES=1 ACCESS_BOUND=21"

# Each line: name, model, expected result (pass or the failing property), settings.
# A run that should fail carries a seeded fault or a bound one below the one the real rules meet.
checks=$(cat <<EOF
stage|gather|pass|$stage
reorder|gather|pass|$reorder
two_stage|gather|pass|$two
no_credit|gather|pass|$stage CREDIT_POP=0 CREDIT_RETIRE=0
two_stage_window3|gather|pass|$two3
stage_fill_bound|gather|entry not filled within its bound|$stage FILL_BOUND=3
stage_stall_bound|gather|beat stalled past its bound|$stage STALL_BOUND=1
stage_load_bound|gather|load not written within its bound|$stage LOAD_BOUND=1
reorder_fill_bound|gather|entry not filled within its bound|$reorder FILL_BOUND=3
reorder_stall_bound|gather|beat stalled past its bound|$reorder STALL_BOUND=0
two_stage_fill_bound|gather|entry not filled within its bound|$two FILL_BOUND=1
two_stage_stall_bound|gather|beat stalled past its bound|$two STALL_BOUND=0
two_stage_window3_fill_bound|gather|entry not filled within its bound|$two3 FILL_BOUND=2
two_stage_window3_stall_bound|gather|beat stalled past its bound|$two3 STALL_BOUND=0
shallow_queue|gather|beat stalled past its bound|$stage QUEUE_DEPTH=1
pop_credit|gather|queue overflow|$stage FAULT_POP_CREDIT=1
hold_dispatch|gather|load not written within its bound|$stage FAULT_HOLD_DISPATCH=1 STALL_BOUND=4
no_hold|gather|wrong row returned|$stage FAULT_NO_HOLD=1
retire_credit|gather|allocated a busy entry|$stage FAULT_RETIRE_CREDIT=1
early_retire|gather|return into a free entry|$stage FAULT_EARLY_RETIRE=1
sticky_port|gather|slot written twice|$stage FAULT_STICKY_PORT=1
retire_any|gather|retired out of order|$reorder FAULT_RETIRE_ANY=1
all_slots|gather|entry not filled within its bound|$two FAULT_ALL_SLOTS=1
half_beat|gather|return into an unused slot|$two FAULT_HALF_BEAT=1
all_slots_drain|gather|the gather can drain|$two WINDOW=1 FAULT_ALL_SLOTS=1 CHECK_BOUNDS=0
control|control|pass|$control
control_any_phase|control|pass|$control TAKE_ANY_PHASE=1
control_reset_first|control|pass|$control FAULT_RESET_FIRST=1
control_stated_cancel|control|pass|$control DROP_CANCELLED=0
control_long_write|control|pass|$control WRITE_CYCLES=3 ACCESS_BOUND=23
short_core_reset|control|pass|$control CORE_RESET_MIN=1 CORE_RESET_HOLD=8
control_bound|control|access not completed within its bound|$control ACCESS_BOUND=20
strict_slverr|control|SLVERR access took effect|$control STRICT_SLVERR=1
short_core_reset_no_hold|control|second action on one req|$control CORE_RESET_MIN=1
short_core_reset_hold1|control|second action on one req|$control CORE_RESET_MIN=1 CORE_RESET_HOLD=1
long_write_no_drop|control|stale completion|$control DROP_CANCELLED=0 WRITE_CYCLES=2 ACCESS_BOUND=23
no_taken|control|second action on one req|$control FAULT_NO_TAKEN=1
back_to_back|control|req rose while done was high|$control FAULT_BACK_TO_BACK=1
refused_writes|control|refused access took effect|$control FAULT_REFUSED_WRITES=1
early_done|control|OKAY access took no effect|$control FAULT_EARLY_DONE=1
keep_arm|control|SLVERR access left a register effect|$control FAULT_KEEP_ARM=1 FAULT_RESET_FIRST=1
EOF
)

# RUN
summary="$out/summary.txt"
rm -f "$out/failures.txt"
printf '%-30s %-8s %-8s %10s %6s  %s\n' check model result states secs expected > "$summary"

printf '%s\n' "$checks" | while IFS='|' read -r name model expect settings; do
  dir="$out/$name"
  mkdir -p "$dir"
  cp "$here/$model.m" "$dir/model.m"
  result=ok
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $key: " "$dir/model.m")" != 1 ]; then
      result="no constant $key"
      break
    fi
    sed -i "s/^\(  $key: \)[0-9]*;/\1$value;/" "$dir/model.m"
  done

  start=$(date +%s)
  if [ "$result" = ok ]; then
    # A run that should fail uses one thread, so that the shortest trace and its property are found every time.
    count=$threads
    if [ "$expect" != pass ]; then
      count=1
    fi
    if ! rumur --threads "$count" --output "$dir/model.c" "$dir/model.m" > "$dir/rumur.log" 2>&1; then
      result="rumur failed"
    elif ! cc -O2 -mcx16 -o "$dir/model" "$dir/model.c" -lpthread > "$dir/cc.log" 2>&1; then
      result="compile failed"
    else
      timeout "$limit" "$dir/model" > "$dir/verifier.log" 2>&1
      code=$?
      if [ "$code" = 124 ]; then
        result="time-out"
      elif [ "$expect" = pass ]; then
        if [ "$code" = 0 ] && grep -q 'No error found' "$dir/verifier.log"; then
          result=pass
        else
          result=FAIL
        fi
      elif [ "$code" != 0 ] && grep -E 'Assertion failed|violated' "$dir/verifier.log" | head -n 1 | grep -qF -- "$expect"; then
        result=fails
      else
        result=FAIL
      fi
    fi
  fi
  secs=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$dir/verifier.log" 2>/dev/null | tail -n 1)
  printf '%-30s %-8s %-8s %10s %6s  %s\n' "$name" "$model" "$result" "${states:--}" "$secs" "$expect" | tee -a "$summary"
  case $result in
    pass|fails) ;;
    *) echo "$name: $result" >> "$out/failures.txt" ;;
  esac
done

if [ -s "$out/failures.txt" ]; then
  echo "model checks failed:"
  cat "$out/failures.txt"
  exit 1
fi
echo "every model check gave its expected result (summary in $summary)"
