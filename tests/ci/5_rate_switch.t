#!/usr/bin/env bash
# CI step 5 of 7: rate-switch simulations of the RTL
exec bash "$(dirname "$0")/step.sh" rate-switch "rate-switch simulations of the RTL"
