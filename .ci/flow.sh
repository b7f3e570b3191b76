#!/usr/bin/env bash
# Synthesis and placement of eaw with the flow's own checks, the early
# sign-off run and the floorplan check. Called from .ci/run.
set -euo pipefail

cd "$(dirname "${BASH_SOURCE[0]}")/.."
# The flow's make runs one recipe at a time. Under CI's make -j3 the
# jobserver would reach it, and its one rule for 1_2_yosys.v and
# 1_2_yosys.sdc would then run twice at once: two full syntheses writing
# the same files (seen in CI's log of a clean clone at f0b4314).
unset MAKEFLAGS MFLAGS
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-8}
work=$PWD/build/ci/flow
results=$work/results/asap7/eaw/base
logs=$work/logs/asap7/eaw/base
out=build/ci
mkdir -p "$out"
started=$SECONDS

step() {
  echo "flow: $1 after $((SECONDS - started)) s"
}

# tools
for tool in yosys openroad signoff make; do
  command -v "$tool" >/dev/null || { echo "flow: $tool is not installed" >&2; exit 1; }
done

# CI judges constraints, floorplan, scan and pins, not timing or congestion.
# The flow here reads the slow corner alone and places without the timing
# and routability passes and the detailed placement optimizer, at the
# default step of 1.05, which needs a third of the iterations of the 1.02
# that flow/config.mk keeps for the routability passes. The reports and the
# early run read both corners themselves. CI has its own work folder, so
# these settings never reach the sign-off database.
settings=(WORK="$work" NUM_CORES="$threads" CORNERS= GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
  ENABLE_DPO=0 MAX_PLACE_STEP_COEF=1.05)

step synthesis
make synth "${settings[@]}"

step floorplan
make floorplan "${settings[@]}"

step placement
make place "${settings[@]}"
placed=$results/3_place.odb
test -s "$placed"

# The early runs are the longest of the checks, so the tool reports (one
# session a mode) and the floorplan check run beside them.
step "early sign-off, flow reports and floorplan check"
# Both grades' constraints are judged on the one placed database.
signoff run signoff/eaw.toml --early "$placed" --out "$out/early" -j "$((threads / 2))" >"$out/early.log" 2>&1 &
early_run=$!
signoff run signoff/eaw_1150.toml --early "$placed" --out "$out/early_1150" -j "$((threads / 2))" >"$out/early_1150.log" 2>&1 &
early_grade=$!

orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work")
# The power grid check reads no constraints, so it runs once a supply net
# in sessions of its own, beside the two modes.
reports=()
for mode in func shift; do
  rm -f "$logs/ci_$mode.log"
  "${orfs[@]}" run RUN_SCRIPT="$PWD/scripts/flow_report.tcl" RUN_LOG_NAME_STEM="ci_$mode" \
    ODB="$placed" MODE="$mode" >/dev/null 2>&1 &
  reports+=($!)
done
for net in VDD VSS; do
  rm -f "$logs/ci_$net.log"
  "${orfs[@]}" run RUN_SCRIPT="$PWD/scripts/flow_report.tcl" RUN_LOG_NAME_STEM="ci_$net" \
    ODB="$placed" NET="$net" >/dev/null 2>&1 &
  reports+=($!)
done
wait "${reports[@]}" || true

failed=0
fail() {
  echo "flow: FAIL $1"
  failed=1
}
section() {
  sed -n "/^== $2/,/^== end $2/p" "$1"
}

for mode in func shift; do
  report=$logs/ci_$mode.log
  if [[ ! -s $report ]]; then
    fail "no report $report"
    continue
  fi
  for name in read_sdc check_placement; do
    section "$report" "$name" | grep -q "^== end $name" || fail "$mode: the $name section is missing"
  done

  # a constraint that matches nothing
  if section "$report" read_sdc | grep -E "STA-|not found|Error"; then
    fail "$mode: the SDC names objects that do not exist"
  fi

  # Unconstrained endpoints are judged by the early sign-off run. OpenSTA's
  # check_setup also lists the first SI pin of every chain in func mode,
  # which the SDC bounds from scan_in by set_max_delay alone.

  # illegal placement, macros included
  section "$report" check_placement | grep -q "^placement: legal$" || fail "$mode: placement is not legal"

done

# supplies
for net in VDD VSS; do
  report=$logs/ci_$net.log
  if [[ ! -s $report ]]; then
    fail "no report $report"
    continue
  fi
  section "$report" "check_power_grid $net" | grep -q "^== end check_power_grid $net$" ||
    fail "$net: the check_power_grid section is missing"
  section "$report" "check_power_grid $net" | grep -q "^power grid $net: connected$" || fail "$net is not connected"
done

step "floorplan check"
values=$("${orfs[@]}" print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER)
value() {
  echo "$values" | sed -n "s/^$1: //p"
}
if ! ODB="$placed" HALO_X=$(value MACRO_ROWS_HALO_X) HALO_Y=$(value MACRO_ROWS_HALO_Y) \
    MIN_ROUTING_LAYER=$(value MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(value MAX_ROUTING_LAYER) \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl | tee "$out/check_floorplan.log"; then
  fail "floorplan check"
fi
grep -q "^check_floorplan: all checks passed" "$out/check_floorplan.log" || fail "floorplan check"

step "early sign-off"
early=0
wait "$early_run" || early=1
cat "$out/early.log"
if ((early)); then
  fail "early sign-off at 1.06 GHz"
fi
early=0
wait "$early_grade" || early=1
cat "$out/early_1150.log"
if ((early)); then
  fail "early sign-off at 1.15 GHz"
fi

step done
exit $failed
