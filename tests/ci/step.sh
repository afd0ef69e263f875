#!/usr/bin/env bash
# ============================================================================
# tests/ci/step.sh    One make target of CI as one TAP test, for prove
# ============================================================================
# Usage: step.sh TARGET DESCRIPTION
# Prints the plan, the target's whole output as TAP comments (so that no line
# of a tool can read as a test result) and one result line from make's exit
# code.
set -uo pipefail
target=$1
description=$2
cd "$(dirname "$0")/../.."
echo "1..1"
make --no-print-directory "$target" 2>&1 | sed -u 's/^/# /'
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
    echo "ok 1 - $description"
else
    echo "not ok 1 - $description (make $target exited $status)"
fi
exit 0
