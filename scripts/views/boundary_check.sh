#!/usr/bin/env bash
# usage: scripts/views/boundary_check.sh [VIEWS] [CORNER...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
views=$(realpath "${1:-$root/build/views}")
shift || true
corners=("$@")
((${#corners[@]})) || corners=(SS TT FF)

orfs=(make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$root/flow/config.mk"
  WORK_HOME="${WORK_HOME:-$root/build/flow}" NUM_CORES="${NUM_CORES:-3}"
  ASAP7_USE_VT="LVT SLVT RVT")
# (the final database holds the RVT cells of the ECO's hold swaps, as in the
# Makefile's stages from the ECO on)

for view in eaw.v spef sdc lib; do
  if [[ ! -e $views/$view ]]; then
    echo "boundary: FAIL, $views/$view is missing (make views first)"
    exit 1
  fi
done
rm -rf "$views/boundary"
mkdir -p "$views/boundary"

failed=0
for corner in "${corners[@]}"; do
  for side in flat abstract; do
    "${orfs[@]}" run RUN_SCRIPT="$root/scripts/views/boundary_check.tcl" RUN_LOG_NAME_STEM="boundary_${corner}_$side" \
      VIEWS="$views" CHECK_CORNER="$corner" CHECK_SIDE="$side" >"$views/boundary/${corner}_$side.log" 2>&1
    status=$?
    grep "^boundary" "$views/boundary/${corner}_$side.log"
    if ((status)); then
      failed=1
      grep -q "^boundary $corner: FAIL" "$views/boundary/${corner}_$side.log" ||
        echo "boundary $corner: FAIL, the $side session stopped (see $views/boundary/${corner}_$side.log)"
      break
    fi
  done
done

if ((failed)); then
  echo "boundary: FAIL"
  exit 1
fi
echo "boundary: PASS at ${corners[*]}"
