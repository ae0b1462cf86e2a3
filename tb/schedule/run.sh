#!/usr/bin/env bash
# MB schedule of the workload run
#
# Usage: tb/schedule/run.sh [LANES] [RUN]
#   Builds the bench with the schedule monitor bound into the intra unit, runs the workload (or
#   RUN, such as worstmb) and prints where the cycles of the longest coded and skipped MB
#   intervals go. DESIGN_FILES replaces the RTL file list, as for tb/run.sh.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${1:-9}
run=${2:-workload}

# Run the bench with the monitor
echo "schedule: run $run at LANES $lanes"
# A run that fails its cycle check ends at the failing case, and the table then covers the MBs before it.
status=0
LANES=$lanes BENCH_BUILD=schedule BENCH_EXTRA=tb/schedule/venc_schedule_monitor.sv \
  "$root/tb/run.sh" "test=$run" || status=$?
log=$root/build/tb/schedule_l$lanes/run.test=$run.log
[[ $status -eq 0 ]] || echo "schedule: run $run failed; the table covers the MBs before the failure"

# Tabulate the steps
every=()
[[ $run == workload ]] || every=(--every)
python3 "$root/tb/schedule/schedule.py" "$log" --lanes "$lanes" "${every[@]}"
