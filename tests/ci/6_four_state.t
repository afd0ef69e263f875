#!/usr/bin/env bash
# CI step 6 of 7: four-state simulation of the RTL
exec bash "$(dirname "$0")/step.sh" four-state "four-state simulation of the RTL"
