#!/bin/bash
# The workload on RTL built with the planned and the largest accepted lane count; the
# signed-off count, 3, is the default of every other run.
set -u

cd "$(dirname "$0")/.."
status=0
for lanes in 4 6; do
  echo "LANES = $lanes"
  LANES=$lanes tests/run_bench.sh workload || status=1
done
exit $status
