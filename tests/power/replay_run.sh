#!/bin/sh
# Stands in for the simulator in power-modes-bad: it replays the log and
# activity of the same run in POWER_REPLAY_FROM. The run named by
# POWER_REPLAY_FAIL fails at once, and the other windows end two seconds later.
activity=$1
name=$(basename "$activity" .saif.tmp)
from=${POWER_REPLAY_FROM:?}
if [ "$name" = "${POWER_REPLAY_FAIL:-}" ]; then
  head -n 6 "$from/$name.log"
  exit 1
fi
[ "$name" = whole ] || sleep 2
cat "$from/$name.log" && cp "$from/$name.saif" "$activity"
