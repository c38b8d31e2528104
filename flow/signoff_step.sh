#!/usr/bin/env bash
set -uo pipefail

# usage: signoff_step.sh STATUS_FILE STEP "NEEDED STEPS" COMMAND ...
#        signoff_step.sh --summary STATUS_FILE
if [ "$1" = --summary ]; then
    status_file=$2
    passed=$(grep -c '^pass ' "$status_file")
    failed=$(grep -c '^fail ' "$status_file")
    echo "signoff: $passed steps passed, $failed failed"
    grep '^fail ' "$status_file" | sed 's/^fail /  FAILED /'
    test "$failed" -eq 0 && test "$passed" -gt 0
    exit
fi

status_file=$1
step=$2
needs=$3
shift 3

# A step whose layout did not build is not run, since make would start the
# failed stage again, and counts as failed.
for need in $needs; do
    if ! grep -qx "pass $need" "$status_file"; then
        echo "signoff: $step not run, $need did not pass"
        echo "fail $step (not run, $need did not pass)" >> "$status_file"
        exit 0
    fi
done

echo "signoff: $step"
start=$(date +%s)
if "$@"; then
    result=pass
else
    result=fail
fi
minutes=$(( ($(date +%s) - start + 30) / 60 ))
echo "$result $step" >> "$status_file"
echo "signoff: $step ${result}ed in $minutes min"
