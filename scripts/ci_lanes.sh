#!/bin/bash
set -u
logs=$1
first=$2
shift 2
make_command=${MAKE:-make}

rm -rf "$logs"
mkdir -p "$logs"
start=$(date +%s)

# ONE STEP
# Its output goes to a log of its own, which is printed whole under a lock
# when the step ends, so that lanes never mix their lines.
run_step() {
    local step=$1 threads=$2 begin status seconds
    begin=$(date +%s)
    if $make_command --no-print-directory "$step" THREADS="$threads" < /dev/null > "$logs/$step.log" 2>&1; then
        status=PASS
    else
        status=FAIL
    fi
    seconds=$(( $(date +%s) - begin ))
    echo "$status $seconds $threads" > "$logs/$step.result"
    {
        flock 9
        echo "=== $step"
        cat "$logs/$step.log"
        echo "=== step $step: $status in $seconds s"
    } 9> "$logs/print.lock"
}

# SHARED INPUTS, THEN THE LANES
# A lane is its thread count, a colon and its steps joined by commas.
run_step "${first#*:}" "${first%%:*}"

steps=("${first#*:}")
lane_threads=0
for lane in "$@"; do
    threads=${lane%%:*}
    lane_threads=$((lane_threads + threads))
    IFS=, read -r -a lane_steps <<< "${lane#*:}"
    steps+=("${lane_steps[@]}")
    (
        for step in "${lane_steps[@]}"; do
            run_step "$step" "$threads"
        done
    ) &
done
wait

# TIMES AND TALLY
# A step without a result counts as failed.
passed=0
failed=0
echo "=== times"
for step in "${steps[@]}"; do
    result=$(cat "$logs/$step.result" 2> /dev/null || echo "FAIL - -")
    read -r status seconds threads <<< "$result"
    printf '%-24s %s %6s s on %s threads\n' "$step" "$status" "$seconds" "$threads"
    if [ "$status" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "=== total: $(( $(date +%s) - start )) s, $# lanes of $lane_threads threads in all"
echo "$passed passed, $failed failed"
test $failed -eq 0
