#!/bin/bash
# usage: run_set.sh BINARY LOG_DIR
set -u

binary=$1
logs=$2
jobs=${JOBS:-4}

# longest first, so that the set ends soon after the long stripes
runs=(
  "long-8192 --seed 8192 --widths 512 --heights 8192 --stripes 1 --resets 2 --reset-kinds axil --gap 2 --stall 2"
  "long-6144 --seed 6144 --widths 512 --heights 6144 --stripes 1 --resets 2 --reset-kinds axil --gap 2 --stall 2"
)
for seed in $(seq 1 16); do
  runs+=("random-$seed --seed $seed --widths all --heights 8-512 --stripes 10 --resets 6 --gap 20 --stall 20")
done
runs+=(
  "full-rate --seed 101 --widths all --heights 8-128 --stripes 10 --gap 0 --stall 0 --traffic 2"
  "stalls --seed 102 --widths all --heights 8-64 --stripes 8 --resets 2 --gap 60 --stall 60"
  "traffic --seed 103 --widths all --heights 8-64 --stripes 8 --resets 4 --traffic 60 --changes 100"
  "framing --seed 104 --widths all --heights 8-64 --stripes 12 --errors 100"
  "resets --seed 105 --widths all --heights 8-64 --stripes 10 --resets 20"
  "races --seed 106 --widths all --heights 8-64 --stripes 16 --races 100"
)
for width in 64 96 128 160 192 224 256 288 320 352 384 416 448 480 512; do
  runs+=("width-$width --seed $width --widths $width --heights 8-128 --stripes 8 --resets 3 --gap 15 --stall 15")
done

mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status "$logs"/*.seconds
set_start=$(date +%s)

# one run: its log, exit status and seconds
launch() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$binary" "$@" > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.status"
  echo $(( $(date +%s) - start )) > "$logs/$name.seconds"
}

for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  read -r -a words <<< "$run"
  launch "${words[@]}" &
done
wait

# summary
failures=0
printf '%-12s %-6s %8s %10s %9s %6s %6s %7s %6s %8s %7s\n' \
  run result seconds cycles output tuser tlast reads irq stripes resets
for run in "${runs[@]}"; do
  name=${run%% *}
  log=$logs/$name.log
  status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
  result=FAIL
  if [ "$status" = 0 ] && grep -q '^PASS seed' "$log"; then
    result=PASS
  else
    failures=$((failures + 1))
  fi
  counts=$(grep -m1 '^counts:' "$log" 2>/dev/null)
  field() {
    echo "$counts" | awk -v key="$1" '{ for (i = 2; i < NF; i++) if ($i == key) { print $(i + 1); exit } }'
  }
  resets=$(echo "$counts" | awk '$1 == "counts:" { for (i = 2; i < NF; i += 2) if ($i ~ /_resets$/) n += $(i + 1); print n }')
  printf '%-12s %-6s %8s %10s %9s %6s %6s %7s %6s %8s %7s\n' "$name" "$result" \
    "$(cat "$logs/$name.seconds" 2>/dev/null)" "$(field cycles)" "$(field output)" "$(field tuser)" \
    "$(field tlast)" "$(field reads)" "$(field irq_edges)" "$(field stripes)" "$resets"
  if [ "$result" = FAIL ]; then
    grep -m3 '^MISMATCH\|^FAIL\|%Error' "$log" | sed 's/^/    /'
  fi
done

total=$(cat "$logs"/*.log | awk '
  $1 == "counts:" { for (i = 2; i < NF; i += 2) sum[$i] += $(i + 1) }
  END { printf "%d cycles, %d output samples (%d TUSER, %d TLAST), %d register reads, %d irq edges, %d stripes, %d resets",
        sum["cycles"], sum["output"], sum["tuser"], sum["tlast"], sum["reads"], sum["irq_edges"], sum["stripes"],
        sum["core_resets"] + sum["axil_resets"] + sum["both_resets"] }')
echo "total: $total"
echo "wall time: $(( $(date +%s) - set_start )) s for ${#runs[@]} runs at $jobs at a time"
if [ "$failures" -ne 0 ]; then
  echo "DIFF FAIL: $failures of ${#runs[@]} runs failed"
  exit 1
fi
echo "DIFF PASS: ${#runs[@]} runs"
