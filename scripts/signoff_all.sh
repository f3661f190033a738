#!/usr/bin/env bash
# Sign-off of both revisions: builds, sign-off runs and own checks
# The steps and what each needs are in scripts/signoff_all.mk, which runs
# them with make -k, so that independent steps go side by side. This wrapper
# clears the stamps of the last run and prints one line for each step: pass,
# fail, or not run when a step that it needs did not pass.
set -uo pipefail
cd "$(dirname "$0")/.."

log=${SIGNOFF_LOG:-build/release}
parallel=${SIGNOFF_PARALLEL:-3}
vars=(LOG="$log" ECO_PARTITIONS="${ECO_PARTITIONS:-}" ECO_TOP="${ECO_TOP:-}"
      PARTITION_JOBS="${PARTITION_JOBS:-4}" TOP_JOBS="${TOP_JOBS:-8}")

mkdir -p "$log"
rm -f "$log"/*.pass "$log"/*.open "$log"/*.log
steps=$(make --no-print-directory -f scripts/signoff_all.mk "${vars[@]}" steps) || exit 1
make --no-print-directory -k -j "$parallel" -f scripts/signoff_all.mk "${vars[@]}" all
status=$?

failed=0
echo "signoff-all: summary"
for name in $steps; do
    if [ -e "$log/$name.open" ]; then
        result="open (SIGNOFF OPEN: only pending items failed)"
        failed=1
    elif [ -e "$log/$name.pass" ]; then
        result=pass
    elif [ -e "$log/$name.log" ]; then
        result=fail
        failed=1
    else
        result="not run (a step that it needs did not pass)"
        failed=1
    fi
    printf "signoff-all:   %-32s %s\n" "$name" "$result"
done
if [ -z "${ECO_TOP:-}" ] && [ -z "${ECO_PARTITIONS:-}" ]; then
    echo "signoff-all: the ECO revision was not asked for (ECO_PARTITIONS and ECO_TOP empty)"
fi
if [ "$failed" -ne 0 ] || [ "$status" -ne 0 ]; then
    echo "signoff-all: FAIL"
    exit 1
fi
if [ -z "${ECO_TOP:-}" ]; then
    echo "signoff-all: PASS, base revision only"
else
    echo "signoff-all: PASS, every level of both revisions"
fi
