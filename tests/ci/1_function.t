#!/usr/bin/env bash
# CI step 1 of 7: signoff lock, design, bench, coverage and mutants
exec bash "$(dirname "$0")/step.sh" function "signoff lock, design, bench, coverage and mutants"
