#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bad_inputs.sh
# Flat timing scripts refuse missing and mismatched inputs
# ----------------------------------------------------------------------------
#
# usage: tests/flat/bad_inputs.sh

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/flat/tests}
sta=${STA:-sta}
export THREADS=${THREADS:-4}
export LIB_DIR=${LIB_DIR:-$root/build/lib}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Small design
# ----------------------------------------------------------------------------

# Eight one-flop engines in a cluster, enough to link and read parasitics
cat > "$out/engine.v" <<'EOF'
module rae_engine (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(q));
endmodule
EOF

{
  echo "module rae_cluster (clk, d, q);"
  echo "  input clk;"
  echo "  input [7:0] d;"
  echo "  output [7:0] q;"
  for e in 0 1 2 3 4 5 6 7; do
    echo "  rae_engine \\g_engine[$e].u_engine  (.clk(clk), .d(d[$e]), .q(q[$e]));"
  done
  echo "endmodule"
} > "$out/cluster.v"

# Same ports, no engine module
sed 's/module rae_engine/module rae_other/' "$out/engine.v" > "$out/other.v"

# A net the engine does not have
cat > "$out/engine.spef" <<'EOF'
*SPEF "ieee 1481-1999"
*DESIGN "rae_engine"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET no_such_net 0.5
*CONN
*I r:QN O
*CAP
1 no_such_net 0.5
*END
EOF

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

failures=0

# Name, script, expected message, then the environment of the run
expect_refusal() {
  local name=$1 script=$2 message=$3
  shift 3
  env "$@" FLAT_OUT="$out/$name" "$sta" -no_splash -exit "$root/scripts/$script" > "$out/$name.log" 2>&1
  local code=$?
  if [[ $code -eq 2 ]] && grep -q "$message" "$out/$name.log"; then
    echo "ok   $name: exit $code, $(grep -m 1 "$message" "$out/$name.log")"
  else
    echo "FAIL $name: exit $code, expected 2 and '$message' (log $out/$name.log)"
    failures=$((failures + 1))
  fi
}

expect_refusal missing_cluster_spef flat_timing.tcl "missing input $out/absent.spef" \
  CLUSTER_NETLIST="$out/cluster.v" CLUSTER_SPEF="$out/absent.spef" \
  ENGINE_NETLIST="$out/engine.v" ENGINE_SPEF="$out/engine.spef"

expect_refusal missing_engine_spef clock_hierarchy.tcl "missing input $out/absent.spef" \
  CLUSTER_NETLIST="$out/cluster.v" CLUSTER_SPEF=none \
  ENGINE_NETLIST="$out/engine.v" ENGINE_SPEF="$out/absent.spef"

expect_refusal unmatched_engine_spef flat_timing.tcl "engine.spef -path g_engine\[0\].u_engine read with [0-9]* warnings" \
  CLUSTER_NETLIST="$out/cluster.v" CLUSTER_SPEF=none \
  ENGINE_NETLIST="$out/engine.v" ENGINE_SPEF="$out/engine.spef"

expect_refusal engine_module_missing clock_hierarchy.tcl "cells without a timing view: rae_engine 8" \
  CLUSTER_NETLIST="$out/cluster.v" CLUSTER_SPEF=none \
  ENGINE_NETLIST="$out/other.v" ENGINE_SPEF="$out/engine.spef"

if [[ $failures -ne 0 ]]; then
  echo "bad inputs: $failures cases not refused"
  exit 1
fi
echo "bad inputs: every case refused"
