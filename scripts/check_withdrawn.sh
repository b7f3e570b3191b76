#!/usr/bin/env bash
# usage: scripts/check_withdrawn.sh [ROOT]
# Fails on any reference to the withdrawn 256x128 SRAM in the build's inputs.
set -euo pipefail

root=$(realpath "${1:-$(dirname "$(realpath "${BASH_SOURCE[0]}")")/..}")
cd "$root"

# inputs of the build and of sign-off
inputs=(rtl tb tests flow constraints scripts design.json Makefile)
for file in signoff/*.toml; do
  # The locked limits are kept outside the project and may name the macro as
  # withdrawn, so they are left out.
  [[ $file == *.limits.toml ]] || inputs+=("$file")
done

# This check and the kit set-up name the macro only to find and remove it.
status=0
found=$(grep -rIni --exclude-dir=__pycache__ \
  --exclude=check_withdrawn.sh --exclude=setup_platform.sh \
  '256x128' "${inputs[@]}") || status=$?
if ((status > 1)); then
  echo "withdrawn macro: FAIL, the inputs could not be searched" >&2
  exit 1
fi

if [[ -n $found ]]; then
  echo "$found" >&2
  echo "withdrawn macro: FAIL, 256x128 is referenced in $(echo "$found" | cut -d: -f1 | sort -u | wc -l) file(s)" >&2
  exit 1
fi
echo "withdrawn macro: no 256x128 reference in ${inputs[*]}"
