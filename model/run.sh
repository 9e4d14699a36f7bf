#!/bin/bash
# builds and checks both protocol models, exits non-zero on an error or an unfinished run
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${NPF_MODEL_BUILD:-$(cd "$here/.." && pwd)/build/model}
limit=${NPF_MODEL_SECONDS:-300}
mkdir -p "$work"

if ! command -v rumur >/dev/null; then
  apt-get install -y rumur >/dev/null || { echo "rumur not available"; exit 1; }
fi

status=0
for name in npf_messages npf_pipeline; do
  rumur --threads 4 --pack-state off --set-capacity 268435456 --output "$work/$name.c" "$here/$name.m" || { status=1; continue; }
  gcc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" || { status=1; continue; }

  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(awk '/ states, .* rules fired/ && !/thread/ { print $1 }' "$work/$name.log" | tail -1)

  if [ $rc -eq 124 ]; then
    echo "$name: not finished in $limit s"
    status=1
  elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$work/$name.log"; then
    echo "$name: error, see $work/$name.log"
    grep -m1 -A2 'error trace' "$work/$name.log"
    status=1
  else
    echo "$name: passed, $states states in $seconds s"
  fi
done
exit $status
