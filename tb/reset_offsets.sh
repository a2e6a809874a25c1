#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_offsets.sh
# Staggered reset release run of the cluster testbench
# ----------------------------------------------------------------------------
#
# usage: tb/reset_offsets.sh [OUT_DIR [CLUSTER [ENGINE]]]
#
# CLUSTER and ENGINE are rtl (the default) or a netlist of that level

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/reset_offsets}
cluster=${2:-rtl}
engine=${3:-rtl}
seed=${SEED:-1}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Each level comes from its RTL or from its netlist, which replaces that level's
# top module. The bench fails on the kit's own Verilog cell models under
# Verilator, so each netlist is flattened onto the functions of the kit's
# Liberty cells instead. Flattening keeps the names that the hold module forces.
design=()
defines=()
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
              "$root/designs/rae_cluster.json"); do
  [[ $cluster != rtl && $file == rtl/rae_cluster.sv ]] && continue
  [[ $engine != rtl && $file == rtl/rae_engine.sv ]] && continue
  design+=("$root/$file")
done

if [[ $cluster != rtl || $engine != rtl ]]; then
  libs=$platform/lib/NLDM
  read_cells=""
  for group in AO_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 OA_RVT_TT_nldm_211120 SIMPLE_RVT_TT_nldm_211120; do
    gunzip -c "$libs/asap7sc7p5t_$group.lib.gz" > "$out/$group.lib"
    read_cells+="read_liberty -ignore_miss_func $out/$group.lib; "
  done
  read_cells+="read_liberty -ignore_miss_func $libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; "
  read_cells+="read_liberty -lib $libs/fakeram_256x128.lib $libs/fakeregfile_64x64.lib; "
fi

for level in cluster engine; do
  netlist=${!level}
  [[ $netlist == rtl ]] && continue
  sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(SL|L)\b/\1_ASAP7_75t_R/g' "$netlist" > "$out/$level.v"
  yosys -q -l "$out/$level-flatten.log" -p "$read_cells read_verilog $out/$level.v; hierarchy -top rae_$level;
    delete t:TAPCELL_* t:FILLER* t:DECAP*; flatten; write_verilog -noattr $out/${level}_flat.v" > /dev/null \
    || { tail -20 "$out/$level-flatten.log"; echo "RESET OFFSETS FAIL: $level netlist"; exit 1; }
  design+=("$out/${level}_flat.v")
done

# A cluster netlist names each engine instance with an escaped identifier
[[ $cluster == rtl ]] || defines+=(+define+RAE_HOLD_NETLIST)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The hold module reaches into the cluster, so only this run compiles it. A
# synchronizer output that a netlist does not have stops the build here.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MODDUP --top-module rae_tb --Mdir "$out/obj" -o bench -j 3 \
  --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
  -I"$root/tb" "${defines[@]}" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
  "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeregfile_64x64.sv" "${design[@]}" \
  "$root/tb/rae_ref_model.sv" "$root/tb/rae_tb_stimulus.sv" "$root/tb/rae_tb.sv" "$root/tb/rae_reset_hold.sv" \
  > "$out/build.log" 2>&1 \
  || { grep -E '%Error' "$out/build.log" | head -20; echo "RESET OFFSETS FAIL: build"; exit 1; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

cd "$root"
"$out/obj/bench" +verilator+seed+"$seed" +test=reset_offsets +seed="$seed" > "$out/run.log" 2>&1 || true
grep -E '^(staggered reset|engine [0-9] before|ERROR|BENCH)' "$out/run.log"
grep -q '^BENCH PASS' "$out/run.log"
