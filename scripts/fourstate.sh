#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fourstate.sh
# Four-state reset simulation of rae_cluster in Icarus
# ----------------------------------------------------------------------------
#
# usage: scripts/fourstate.sh                                  (RTL)
#        scripts/fourstate.sh CLUSTER_NETLIST ENGINE_NETLIST   (gates, .v or .odb)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
models=$platform/verilog/stdcell
rtl_dir=${RTL_DIR:-$root/rtl}

# The RTL run covers the reload and the engines' hold-off of six timeout
# ticks at the reset value of TIMEOUT. Gates take far longer a cycle.
if [[ $# -eq 0 ]]; then
  out=${OUT_DIR:-$root/build/fourstate/rtl}
  cycles=${CYCLES:-8000}
else
  out=${OUT_DIR:-$root/build/fourstate/gates}
  cycles=${CYCLES:-400}
fi
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if [[ $# -eq 0 ]]; then
  # Icarus does not take all of the RTL's SystemVerilog (packed arrays
  # indexed in loops), so Yosys elaborates it first. Processes become
  # multiplexers and flops with no initial value, which keeps every unknown.
  files=()
  for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
                "$root/designs/rae_cluster.json"); do
    files+=("$rtl_dir/${file#rtl/}")
  done
  yosys -q -l "$out/elaborate.log" -p "
    read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -lib $platform/lib/NLDM/fakeregfile_64x64.lib
    read_slang --top rae_cluster --ignore-assertions --keep-hierarchy ${files[*]}
    hierarchy -check -top rae_cluster
    proc
    opt_clean
    write_verilog -noattr $out/design.v" > /dev/null \
    || { tail -20 "$out/elaborate.log"; echo "FOURSTATE FAIL: RTL elaboration"; exit 1; }
  cells=("$models/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
  # The kit ships RVT models only, and every flavour has the same function.
  # Flops take the delayed wrappers, so that clock buffers cause no race.
  : > "$out/design.v"
  for netlist in "${1:?cluster netlist}" "${2:?engine netlist}"; do
    if [[ $netlist == *.odb ]]; then
      echo "read_db $netlist; write_verilog $out/$(basename "$netlist" .odb).v" \
        | openroad -no_splash -exit > "$out/write_verilog.log" 2>&1
      netlist=$out/$(basename "$netlist" .odb).v
    fi
    sed -E -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(SL|L)\b/\1_ASAP7_75t_R/g' \
           -e 's/\b(SDFHx[0-9]|DFFHQNx[0-9])_ASAP7_75t_R\b/\1_with_delay/g' \
           "$netlist" >> "$out/design.v"
  done
  cells=("$root/tests/scan/rae_flop_delay.sv"
         "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
         "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/empty.v")
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out/fourstate.vvp" -s rae_fourstate_tb \
  "$root/tests/fourstate/rae_fourstate_tb.sv" "$out/design.v" "${cells[@]}" \
  "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeregfile_64x64.sv" \
  > "$out/compile.log" 2>&1 \
  || { grep -v 'sorry:' "$out/compile.log" | tail -20; echo "FOURSTATE FAIL: compile"; exit 1; }

vvp -n "$out/fourstate.vvp" +cycles="$cycles" > "$out/fourstate.log" 2>&1 || true
grep -v '\$finish called' "$out/fourstate.log"
grep -q '^FOURSTATE PASS' "$out/fourstate.log"
