#!/usr/bin/env bash
# MB schedule of the workload run
#
# Usage: tb/schedule/run.sh [LANES]
#   Builds the bench with the schedule monitor bound into the intra unit, runs the workload and
#   prints where the cycles of the longest coded and skipped MB intervals go. DESIGN_FILES
#   replaces the RTL file list, as for tb/run.sh.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${1:-8}

# Run the workload with the monitor
echo "schedule: workload at LANES $lanes"
LANES=$lanes BENCH_BUILD=schedule BENCH_EXTRA=tb/schedule/venc_schedule_monitor.sv \
  "$root/tb/run.sh" test=workload
log=$root/build/tb/schedule_l$lanes/run.test=workload.log

# Tabulate the steps
python3 "$root/tb/schedule/schedule.py" "$log" --lanes "$lanes"
