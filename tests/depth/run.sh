#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Cluster testbench with a 96-entry engine tracker
# ----------------------------------------------------------------------------
#
# usage: tests/depth/run.sh [PLUSARGS ...]
#
# Each argument holds the plusargs of one run, for example "+test=timeout".
# Without arguments the bench runs of designs/rae_cluster.json are used.
# DEPTH, RTL_DIR and OUT_DIR replace the depth, the RTL folder and the output
# folder.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
depth=${DEPTH:-96}
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/depth/$depth}
design=$root/designs/rae_cluster.json

fail() {
  echo "DEPTH FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

for tool in verilator python3 make timeout awk; do
  command -v "$tool" > /dev/null 2>&1 || fail "missing tool $tool"
done
echo "$(verilator --version) from $(command -v verilator)"

# ----------------------------------------------------------------------------
# RTL copy
# ----------------------------------------------------------------------------

# The bench may not override parameters, so the engine's default is rewritten
# in a private copy of the RTL and never in rtl/.
rm -rf "$out"
mkdir -p "$out/rtl"

design_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "cannot read $design"
sources=()
for file in $design_files; do
  [[ -f $rtl/$(basename "$file") ]] || fail "missing $rtl/$(basename "$file")"
  cp "$rtl/$(basename "$file")" "$out/rtl/"
  sources+=("$out/rtl/$(basename "$file")")
done

engine=$out/rtl/rae_engine.sv
grep -Eq '^\s*parameter int TABLE_DEPTH = [0-9]+\s*$' "$engine" || fail "no TABLE_DEPTH default in rae_engine.sv"
sed -i -E "s/^(\s*parameter int TABLE_DEPTH = )[0-9]+(\s*)$/\1$depth\2/" "$engine"
grep -Eq "^\s*parameter int TABLE_DEPTH = $depth\s*$" "$engine" || fail "TABLE_DEPTH not set to $depth"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP --x-initial unique --x-assign unique --top-module rae_tb \
  --Mdir "$out/obj" -o bench -j 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
  -I"$root/tb" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/models/fakeram_256x128.sv" \
  "$root/tb/models/fakeregfile_64x64.sv" "${sources[@]}" \
  "$root/tb/rae_ref_model.sv" "$root/tb/rae_tb_stimulus.sv" "$root/tb/rae_tb.sv" \
  > "$out/build.log" 2>&1 \
  || { grep -E '%Error' "$out/build.log" | head -20; fail "build"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
  mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
                        "$design")
fi
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")

# The bench learns the depth from a plusarg, because it may not reach inside dut
cd "$root"
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -E 's/^\+//; s/ \+/,/g')
  log=$out/run.$name.log
  read -ra args <<< "$run"
  start=$(date +%s%N)
  timeout 300 "$out/obj/bench" +verilator+seed+1 "${args[@]}" +table_depth="$depth" +period_ns="$period" \
    > "$log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [[ $(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1) == "BENCH PASS" ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -E '^ERROR' "$log" | head -5 || true
    result=${result:-no verdict}
  fi
  printf '%-40s %-28s %6s s\n' "$name" "$result" "$seconds"
done

echo "depth $depth: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
