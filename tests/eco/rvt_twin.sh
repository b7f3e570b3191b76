#!/usr/bin/env bash
# usage: tests/eco/rvt_twin.sh
# The ECO swaps a cell to RVT only when the twin's routing shapes equal the
# cell's. This runs its check on the kit's RVT abstracts, where BUFx3 must
# get its twin, and on a copy with one pin rectangle of the RVT BUFx3
# widened, where it must get none.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lef=$root/build/platform/asap7/lef
if [[ ! -s $lef/asap7sc7p5t_28_R_1x_220121a.lef ]]; then
  echo "RVT TWIN FAIL: no platform copy at $lef (make platform)"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

line=$(grep -n "^MACRO BUFx3_ASAP7_75t_R" "$lef/asap7sc7p5t_28_R_1x_220121a.lef" | cut -d: -f1)
sed "$((line + 12))s/RECT 0.018 0.126 0.073 0.144/RECT 0.018 0.126 0.080 0.144/" \
  "$lef/asap7sc7p5t_28_R_1x_220121a.lef" > "$work/bad.lef"
if cmp -s "$lef/asap7sc7p5t_28_R_1x_220121a.lef" "$work/bad.lef"; then
  echo "RVT TWIN FAIL: the planted change did not apply"
  exit 1
fi

run() {
  PLATFORM_LEF=$lef R_LEF=$1 ECO_SCRIPT=$root/flow/eco/hold.tcl \
    openroad -no_init -no_splash -exit "$root/tests/eco/rvt_twin.tcl" 2>&1 | sed -n 's/^rvt_twin BUFx3_ASAP7_75t_L: //p'
}
good=$(run "$lef/asap7sc7p5t_28_R_1x_220121a.lef")
bad=$(run "$work/bad.lef")
echo "kit abstracts: $good; widened pin: $bad"
if [[ $good == BUFx3_ASAP7_75t_R && $bad == NULL ]]; then
  echo "RVT TWIN PASS"
else
  echo "RVT TWIN FAIL"
  exit 1
fi
