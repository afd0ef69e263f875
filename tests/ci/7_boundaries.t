#!/usr/bin/env bash
# CI step 7 of 7: smallest block for BOUNDARIES 1 to 3, and its bad input
exec bash "$(dirname "$0")/step.sh" boundaries-cases "smallest block for BOUNDARIES 1 to 3, and its bad input"
