#!/usr/bin/env bash
# Release steps
set -uo pipefail

log_dir=${RELEASE_LOGS:-build/release}
make_command=${MAKE:-make}
signoff_jobs=${SIGNOFF_JOBS:-14}
step_timeout=${RELEASE_STEP_TIMEOUT:-21600}

# NAME|STEPS IT NEEDS|COMMAND, in the order they run. RELEASE_STEPS may give another table,
# and RELEASE_ONLY the names of the steps to run.
read -r -d '' default_steps <<EOF
release-1.0||$make_command release-1.0
channel-final|release-1.0|$make_command channel-final
channel-netlist|channel-final|$make_command build/dipper_channel/final.v
channel-views|channel-final|$make_command channel-views
top-final|channel-views|$make_command top-final
top-netlist|top-final|$make_command build/dipper_siel/final.v
signoff-channel|channel-views|signoff run signoff/dipper_channel.toml -j $signoff_jobs --record --out build/signoff/channel-record
signoff-top|top-final|signoff run signoff/dipper_siel.toml -j $signoff_jobs --record --out build/signoff/top-record
netlist-ci|channel-netlist top-netlist|$make_command netlist-ci
flat-timing|channel-netlist top-netlist|$make_command flat-timing
check-flow|channel-final top-final|$make_command check-flow
floorplan-final|channel-final top-final|$make_command check-floorplan-final
port-skew|top-final|$make_command port-skew
unit-tests||$make_command unit-tests
equivalence-channel|channel-final|$make_command equivalence-channel
equivalence-top|top-final|$make_command equivalence-top
handoff|channel-netlist top-netlist|$make_command handoff
check-views|handoff flat-timing|$make_command check-views
EOF
steps=${RELEASE_STEPS:-$default_steps}

mkdir -p "$log_dir"
mapfile -t rows < <(printf '%s\n' "$steps" | grep -v '^\s*$')
total=${#rows[@]}
declare -A result
names=()
failed=0
number=0

for row in "${rows[@]}"; do
    IFS='|' read -r name needs command <<< "$row"
    number=$((number + 1))
    names+=("$name")
    log="$log_dir/$name.log"
    printf 'release: [%2d/%d] %-20s ' "$number" "$total" "$name"

    # A step left out by RELEASE_ONLY counts as failed, since the release is then incomplete.
    if [ -n "${RELEASE_ONLY:-}" ] && [[ " $RELEASE_ONLY " != *" $name "* ]]; then
        result[$name]="FAIL, left out by RELEASE_ONLY"
        echo "left out by RELEASE_ONLY" > "$log"
        failed=$((failed + 1))
        echo "${result[$name]}"
        continue
    fi

    # Skip a step whose inputs come from a failed step, and count it as failed.
    missing=""
    for need in $needs; do
        if [ "${result[$need]:-}" != PASS ]; then
            missing="$missing $need"
        fi
    done
    if [ -n "$missing" ]; then
        result[$name]="FAIL, not run: needs$missing"
        echo "not run: needs$missing" > "$log"
        failed=$((failed + 1))
        echo "${result[$name]}"
        continue
    fi

    start=$SECONDS
    timeout "$step_timeout" bash -c "$command" > "$log" 2>&1 < /dev/null
    status=$?
    elapsed=$((SECONDS - start))
    if [ "$status" -eq 0 ]; then
        result[$name]=PASS
    elif [ "$status" -eq 124 ]; then
        result[$name]="FAIL, timed out after $step_timeout s"
    else
        result[$name]="FAIL, exit $status"
    fi
    [ "${result[$name]}" = PASS ] || failed=$((failed + 1))

    # The sign-off command's last line is its verdict.
    verdict=""
    if [[ "$command" == signoff\ * ]]; then
        verdict=", $(grep -E '^SIGNOFF ' "$log" | tail -1)"
    fi
    printf '%s in %d:%02d%s, log %s\n' "${result[$name]}" $((elapsed / 60)) $((elapsed % 60)) "$verdict" "$log"
done

# summary, with the last lines of each failed step's log
echo "release: summary"
for name in "${names[@]}"; do
    printf 'release:   %-20s %s\n' "$name" "${result[$name]}"
done
for name in "${names[@]}"; do
    if [ "${result[$name]}" != PASS ]; then
        echo "release: last lines of $log_dir/$name.log"
        tail -n 3 "$log_dir/$name.log" | sed 's/^/release:     /'
    fi
done
echo "release: $((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
