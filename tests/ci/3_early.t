#!/usr/bin/env bash
# CI step 3 of 7: signoff early run on the placed database
exec bash "$(dirname "$0")/step.sh" early "signoff early run on the placed database"
