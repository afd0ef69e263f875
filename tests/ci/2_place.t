#!/usr/bin/env bash
# CI step 2 of 7: synthesis and placement with the flow's gates
exec bash "$(dirname "$0")/step.sh" place "synthesis and placement with the flow's gates"
