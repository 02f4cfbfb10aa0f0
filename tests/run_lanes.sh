#!/bin/bash
# The workload on RTL built with the smallest and the largest accepted lane count.
set -u

cd "$(dirname "$0")/.."
status=0
for lanes in 3 6; do
  echo "LANES = $lanes"
  LANES=$lanes tests/run_bench.sh workload || status=1
done
exit $status
