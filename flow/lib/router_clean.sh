#!/bin/sh
# Fails when the last routing run of a level's final stage left a
# violation: the antenna sessions' report where one of them routed, else
# the ECO's. Neither report means that nothing was routed after the route
# stage, whose markers the ECO takes up. Usage: router_clean.sh REPORTS_DIR
dir=$1
[ -d "$dir" ] || { echo "router_clean: no folder $dir"; exit 1; }
report=$dir/antenna_drc.rpt
[ -f "$report" ] || report=$dir/eco_drc.rpt
if [ ! -f "$report" ]; then
  echo "router_clean: no routing run after the route stage"
  exit 0
fi
count=$(grep -c '^violation type' "$report")
if [ "$count" -ne 0 ]; then
  echo "router_clean: $count violations left in $report"
  grep -A2 '^violation type' "$report" | head -30
  exit 1
fi
echo "router_clean: no violation left in $report"
