#!/usr/bin/env bash
# ============================================================================
# host_split.sh
# hresetn alone with a split arrival at the core's synchronizers
# ============================================================================
# Builds tests/host_split_tb.sv (hyx_tb inside, with the RTL of
# designs/hyx_top.json and rtl/models, both from RTL_ROOT) with Verilator,
# its C++ unoptimized since the runs are short, and runs hyx_tb's
# host_split test once for each held synchronizer stage. Each run must end
# in BENCH PASS and print its SPLIT HELD line; a missing tool, a failed
# build, a missing line or any other last line fails the check.
#
# usage: scripts/host_split.sh BUILD_DIR [RTL_ROOT]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: host_split.sh BUILD_DIR [RTL_ROOT]}
root=${2:-.}
mkdir -p "$out"
command -v verilator >/dev/null || { echo "host-split: FAIL, no verilator"; exit 1; }

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/hyx_top.json"))["files"]))') \
  || { echo "host-split: FAIL, designs/hyx_top.json unread"; exit 1; }
rtl=()
for f in $files; do rtl+=("$root/$f"); done
models=("$root"/rtl/models/*.v)
[ -e "${models[0]}" ] || { echo "host-split: FAIL, no models in $root/rtl/models"; exit 1; }

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module host_split_tb \
       "${rtl[@]}" "${models[@]}" tb/hyx_tb_pkg.sv tb/hyx_tb.sv tests/host_split_tb.sv \
       -Mdir "$out/obj" -j 8 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "host-split: FAIL, the bench does not build (log in $out/build.log)"
  exit 1
fi

status=0
for run in "hrst 1" "hrst 2" "cmd 1" "snap 1"; do
  set -- $run
  log="$out/hold_${1}_${2}.log"
  timeout 600 "$out/obj/Vhost_split_tb" +test=host_split +hold=$1 +hold_edges=$2 > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -1)
  if grep -q "^SPLIT HELD $1 $2 " "$log" && [ "$last" = "BENCH PASS" ]; then
    echo "host-split: pass, +hold=$1 +hold_edges=$2"
  else
    status=1
    grep -m 5 '^ERROR' "$log"
    grep -q "^SPLIT HELD $1 $2 " "$log" || echo "host-split: no SPLIT HELD line for +hold=$1 +hold_edges=$2"
    echo "host-split: fail, +hold=$1 +hold_edges=$2, last line '$last' (log in $log)"
  fi
done
if [ $status -eq 0 ]; then echo "host-split: PASS"; else echo "host-split: FAIL"; fi
exit $status
