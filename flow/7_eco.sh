#!/bin/sh
# ============================================================================
# 7_eco.sh    ECO sessions on the routed database, in turn
# ============================================================================

# A session that needs another one (a new round, or the round again after a
# pin without access point) leaves that session's settings in a file and
# exits, so that only one session holds the database at a time. Nested
# sessions held up to five copies, 52 GB in all, and one was killed.
set -e
next=$BUILD_DIR/objects/7_eco_next.sh
mkdir -p "$BUILD_DIR/objects"
rm -f "$next"

openroad -exit -no_init -threads "$FLOW_CORES" flow/7_eco.tcl

while [ -f "$next" ]; do
  . "$next"
  rm -f "$next"
  echo "ECO round ${ECO_ROUND:-1}, attempt ${ECO_ATTEMPT:-1}: $ECO_LOG"
  openroad -exit -no_init -threads "$FLOW_CORES" flow/7_eco.tcl > "$ECO_LOG" 2>&1 \
    || { tail -20 "$ECO_LOG"; exit 1; }
  tail -1 "$ECO_LOG"
done
