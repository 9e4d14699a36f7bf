#!/usr/bin/env bash
# the top's bench with the slice at LANES = 2 and 3, each on its own copy of the RTL
set -uo pipefail
cd "$(dirname "$0")/.."

folder=${1:?usage: bench_lanes.sh FOLDER (under build/)}
case "$folder" in
  build/*) ;;
  *) echo "bench_lanes: $folder is not under build/" >&2; exit 2 ;;
esac
jobs=${BENCH_JOBS:-4}

status=0
for lanes in 2 3; do
  copy=$folder/lanes$lanes
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -i -E "s/^(  parameter int LANES = )[0-9]+/\1$lanes/" "$copy/rtl/slice/npf_slice.sv"
  if ! grep -q "^  parameter int LANES = $lanes\$" "$copy/rtl/slice/npf_slice.sv"; then
    echo "bench_lanes: LANES not found in $copy/rtl/slice/npf_slice.sv" >&2
    exit 1
  fi

  # the sign-off configuration and design of the top, pointed at the copy
  sed "s#\"rtl/#\"$copy/rtl/#" designs/npf.json > "$copy/npf.json"
  sed "s#^design = .*#design = \"$copy/npf.json\"#" signoff/npf.toml > "$copy/npf.toml"

  echo "bench_lanes: LANES = $lanes"
  if ! signoff run "$copy/npf.toml" --only design,bench -j "$jobs" --out "$copy/signoff"; then
    echo "bench_lanes: LANES = $lanes failed" >&2
    status=1
  fi
done
exit $status
