#!/usr/bin/env bash
# Builds the run-time ASAP7 platform under build/platform/asap7 from the
# installed kit. The 256x128 SRAM is withdrawn from the memory release, so all
# of its views are left out and any reference to it fails the build.
set -euo pipefail

self=$(realpath "${BASH_SOURCE[0]}")
root=$(dirname "$(dirname "$self")")
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:-$root/build/platform/asap7}

# stale references to the withdrawn macro
"$root/scripts/check_withdrawn.sh" "$root"

# rebuild only when the kit or this script changed
digest=$( (cd "$kit" && find . -type f -print0 | sort -z | xargs -0 sha1sum; sha1sum <"$self") | sha1sum | cut -d' ' -f1)
if [[ -f $target/.digest && $(cat "$target/.digest") == "$digest" ]]; then
  echo "platform up to date: $target"
  exit 0
fi

staging=$target.partial
rm -rf "$staging"
mkdir -p "$(dirname "$target")"
cp -a "$kit" "$staging"

# withdrawn macro
find "$staging" -name '*256x128*' -print -delete
sed -i '/256x128/d' "$staging/config.mk" "$staging/fakeram.cfg"

# M8 and M9 resistance
# The kit gives the two top layers no resistance, which stops the drop
# analysis (PSM-0021) once the supply mesh reaches them. Values are the
# extraction rules' sheet figures.
cat >>"$staging/setRC.tcl" <<'EOF'

set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
EOF

if grep -rIl '256x128' "$staging"; then
  echo "error: 256x128 still referenced in the platform copy" >&2
  exit 1
fi

rm -rf "$target"
mv "$staging" "$target"
echo "$digest" >"$target/.digest"
echo "platform built: $target"
