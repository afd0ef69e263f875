#!/usr/bin/env bash
# CI step 4 of 7: floorplan check of the placed database
exec bash "$(dirname "$0")/step.sh" floorplan-check "floorplan check of the placed database"
