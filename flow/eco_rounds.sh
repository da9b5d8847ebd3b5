#!/bin/bash
# ECO rounds
set -eo pipefail
rounds=${ECO_ROUNDS:-2}

# Run the ECO with the OpenROAD command given, until setup and hold are met
for round in $(seq 1 "$rounds"); do
  echo "eco_rounds: round $round of at most $rounds"
  ECO_ROUND=$round "$@" flow/eco.tcl
  status=$(cat "$RUN/12_eco_$round.status")
  echo "eco_rounds: round $round done, $status"
  if [ "$status" = stop ]; then
    break
  fi
done

# Take the last round
cp "$RUN/12_eco_$round.odb" "$RUN/12_eco.odb"
cp "$RUN/12_eco_$round.spef" "$RUN/12_eco.spef"
echo "eco_rounds: 12_eco.odb is round $round"
