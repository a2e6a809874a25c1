#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_flush.sh
# Scan shift simulation through every chain
# ----------------------------------------------------------------------------
#
# usage: scripts/scan_flush.sh rae_engine [ENGINE_NETLIST]
#        scripts/scan_flush.sh rae_cluster [CLUSTER_NETLIST_OR_ODB [ENGINE_NETLIST]]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?usage: scan_flush.sh rae_engine|rae_cluster [netlist] [engine netlist]}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
models=$platform/verilog/stdcell
out=${OUT_DIR:-$root/build/scan/$level}
mkdir -p "$out"

case $level in
  rae_engine)
    engine=$(realpath "${2:-$root/build/rae_engine/4_place.v}")
    design=""
    ;;
  rae_cluster)
    design=$(realpath "${2:-$root/build/rae_cluster/4_place.odb}")
    engine=$(realpath "${3:-$root/build/rae_engine/4_place.v}")
    ;;
  *)
    echo "scan_flush: unknown level $level" >&2
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Chains from the netlists
# ----------------------------------------------------------------------------

trace() {
  local name=$1
  shift
  if ! env "$@" PLATFORM_DIR="$platform" SCAN_CHAINS="$out/$name.chains" \
       openroad -no_splash -exit "$root/tests/scan/rae_scan_chains.tcl" > "$out/$name.trace.log" 2>&1; then
    grep '^scan:' "$out/$name.trace.log" || tail -5 "$out/$name.trace.log"
    echo "SCAN FAIL: chain trace of $name"
    exit 1
  fi
  grep '^scan:' "$out/$name.trace.log"
}

trace rae_engine SCAN_DESIGN="$engine" SCAN_TOP=rae_engine
netlists=("$engine")
defines=()

if [[ $level == rae_cluster ]]; then
  cluster_netlist=$design
  if [[ $design == *.odb ]]; then
    cluster_netlist=$out/rae_cluster.v
  fi
  trace rae_cluster SCAN_DESIGN="$design" SCAN_TOP=rae_cluster SCAN_NETLIST="$out/rae_cluster.v" \
        SCAN_BLOCK_CHAINS="$out/rae_engine.chains" SCAN_BLOCK_LEF="$root/build/rae_engine/rae_engine.lef"
  netlists+=("$cluster_netlist")
  defines+=(-DSCAN_CLUSTER)
fi

# ----------------------------------------------------------------------------
# Simulation netlist
# ----------------------------------------------------------------------------

# The kit ships RVT models only, and every flavour has the same function.
# Flops take the delayed wrappers.
: > "$out/netlist.v"
for netlist in "${netlists[@]}"; do
  sed -E -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(SL|L)\b/\1_ASAP7_75t_R/g' \
         -e 's/\b(SDFHx[0-9]|DFFHQNx[0-9])_ASAP7_75t_R\b/\1_with_delay/g' \
         "$netlist" >> "$out/netlist.v"
done

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out/scan.vvp" -s rae_scan_tb "${defines[@]}" \
  "$root/tests/scan/rae_scan_tb.sv" "$root/tests/scan/rae_flop_delay.sv" "$out/netlist.v" \
  "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$models/empty.v" "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeregfile_64x64.sv" \
  > "$out/compile.log" 2>&1 || { grep -v '^.*: sorry: ifnone' "$out/compile.log" | tail -20; echo "SCAN FAIL: compile"; exit 1; }

vvp -n "$out/scan.vvp" +chains="$out/$level.chains" > "$out/scan.log" 2>&1 || true
grep -v '\$finish called' "$out/scan.log"
grep -q '^SCAN PASS' "$out/scan.log"
