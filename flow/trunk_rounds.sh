#!/bin/sh
# Rounds of flow/trunk_reroute.tcl on a routed database, each in a session of
# its own from the last round's database; the round with the least trunk
# wire off Metal4 and Metal5 and, among equals, the fewest trunk vias is
# kept. The layout command comes in $LAYOUT_RUN, with the stage's results
# folder, where each session reads and writes 5_route.odb.
#
#   trunk_rounds.sh INPUT OUTPUT RESULTS LOG ROUNDS REACH
set -eu
input=$1 output=$2 results=$3 log=$4 rounds=$5 reach=$6
script=$(cd "$(dirname "$0")" && pwd)/trunk_reroute.tcl
cp "$input" "$results/5_route.odb"
cp "$input" "$output.best"
: > "$log"
best=
best_vias=
for round in $(seq 1 "$rounds"); do
  round_log=${log%.log}_$round.log
  eval "$LAYOUT_RUN run RUN_SCRIPT=$script RUN_LOG_NAME_STEM=5_5_trunk_$round TRUNK_REROUTE_ROUND=$round \
    TRUNK_REROUTE_REACH=$reach" > "$round_log" 2>&1 || { tail -5 "$round_log"; exit 1; }
  grep -E "^trunk off|^round" "$round_log" >> "$log" || true
  now=$(sed -n 's/^FIGURE trunk_off_layer_um //p' "$round_log")
  vias=$(sed -n 's/^FIGURE trunk_vias //p' "$round_log")
  if [ -z "$now" ] || [ -z "$vias" ]; then echo "no trunk figures in $round_log"; exit 1; fi
  if [ -z "$best" ] || awk "BEGIN {exit !($now < $best || ($now == $best && $vias < $best_vias))}"; then
    best=$now
    best_vias=$vias
    cp "$results/5_route.odb" "$output.best"
    echo "kept round $round: $now um, $vias vias" >> "$log"
  fi
  [ "$now" = "0.00" ] && break
done
mv "$output.best" "$output"
tail -3 "$log"
