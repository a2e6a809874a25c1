#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bad_inputs.sh
# Flat timing scripts on bad and complete inputs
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
# Small cluster under the cluster constraints
# ----------------------------------------------------------------------------

# Every port the constraints name, the eight engines above, a clock gate
# with a scan flop behind it, a plain flop on each clock and a dummy load on
# clk. Each flop takes its own output back, so that hold is met without
# delay cells. With unclocked, the plain clk flop takes its clock from a data
# input.
cluster_netlist() {
  local spare_clock=clk
  [[ $1 == unclocked ]] && spare_clock=net_router_up
  echo "module rae_cluster (clk, apb_pclk, rst_n, apb_presetn, scan_en, scan_in, scan_out,"
  echo "  core_cmd_valid, core_cmd_data, core_cpl_ready, core_ls_valid, core_ls_write, core_ls_addr,"
  echo "  core_ls_wdata, core_ls_wstrb, core_cmd_ready, core_cpl_valid, core_cpl_data, core_ls_ready,"
  echo "  core_ls_rvalid, core_ls_rdata, net_in_valid, net_in_flit, net_out_credit, net_router_up,"
  echo "  net_out_valid, net_out_flit, net_in_credit, net_cluster_up, apb_psel, apb_penable, apb_pwrite,"
  echo "  apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr);"
  echo "  input clk, apb_pclk, rst_n, apb_presetn, scan_en, net_in_valid, net_router_up;"
  echo "  input apb_psel, apb_penable, apb_pwrite;"
  echo "  output net_out_valid, net_cluster_up, apb_pready, apb_pslverr;"
  echo "  input [36:0] scan_in;"
  echo "  output [36:0] scan_out;"
  echo "  input [7:0] core_cmd_data;"
  echo "  output [7:0] core_cpl_data;"
  local port
  for port in core_cmd_valid core_cpl_ready core_ls_valid core_ls_write core_ls_addr core_ls_wdata \
              core_ls_wstrb net_in_flit net_out_credit apb_paddr apb_pwdata; do
    echo "  input [0:0] $port;"
  done
  for port in core_cmd_ready core_cpl_valid core_ls_ready core_ls_rvalid core_ls_rdata net_out_flit \
              net_in_credit apb_prdata; do
    echo "  output [0:0] $port;"
  done
  echo "  wire gated_clk;"
  for e in 0 1 2 3 4 5 6 7; do
    echo "  rae_engine \\g_engine[$e].u_engine  (.clk(clk), .d(core_cpl_data[$e]), .q(core_cpl_data[$e]));"
  done
  echo "  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(core_ls_ready[0]), .SE(scan_en), .GCLK(gated_clk));"
  echo "  SDFHx1_ASAP7_75t_L held (.CLK(gated_clk), .D(scan_out[0]), .SE(scan_en), .SI(scan_out[0]), .QN(scan_out[0]));"
  echo "  DFFHQNx1_ASAP7_75t_R spare (.CLK($spare_clock), .D(core_ls_ready[0]), .QN(core_ls_ready[0]));"
  echo "  DFFHQNx1_ASAP7_75t_R apb_flop (.CLK(apb_pclk), .D(apb_prdata[0]), .QN(apb_prdata[0]));"
  echo "  INVx1_ASAP7_75t_R dummy (.A(clk));"
  echo "endmodule"
}

spef_header() {
  cat <<HEADER
*SPEF "ieee 1481-1999"
*DESIGN "$1"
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

HEADER
}

# Net name, then the driver and the loads, each as "*P port dir" or
# "*I instance:pin dir". Each load hangs on its own 10 ohm from the driver.
spef_net() {
  local name=$1 node count=1
  shift
  echo "*D_NET $name $#"
  echo "*CONN"
  printf '%s\n' "$@"
  echo "*CAP"
  for node in "$@"; do
    node=${node#\*[PI] }
    echo "$count ${node% *} 1"
    count=$((count + 1))
  done
  echo "*RES"
  local driver=${1#\*[PI] }
  driver=${driver% *}
  count=1
  for node in "${@:2}"; do
    node=${node#\*[PI] }
    echo "$count $driver ${node% *} 0.01"
    count=$((count + 1))
  done
  echo "*END"
  echo
}

# Variant (good or unclocked), then the nets to leave out
cluster_spef() {
  local variant=$1 skip=" ${*:2} "
  local engine spare_clock=clk
  [[ $variant == unclocked ]] && spare_clock=net_router_up
  {
    spef_header rae_cluster
    local clk_loads=("*I gate:CLK I" "*I dummy:A I")
    [[ $spare_clock == clk ]] && clk_loads+=("*I spare:CLK I")
    for e in 0 1 2 3 4 5 6 7; do
      engine="g_engine\\[$e\\]\\.u_engine"
      clk_loads+=("*I $engine:clk I")
      spef_net "core_cpl_data[$e]" "*I $engine:q O" "*I $engine:d I" "*P core_cpl_data[$e] O"
    done
    spef_net clk "*P clk I" "${clk_loads[@]}"
    [[ $spare_clock == clk ]] || spef_net $spare_clock "*P $spare_clock I" "*I spare:CLK I"
    spef_net apb_pclk "*P apb_pclk I" "*I apb_flop:CLK I"
    spef_net scan_en "*P scan_en I" "*I gate:SE I" "*I held:SE I"
    spef_net gated_clk "*I gate:GCLK O" "*I held:CLK I"
    spef_net "scan_out[0]" "*I held:QN O" "*I held:D I" "*I held:SI I" "*P scan_out[0] O"
    spef_net "core_ls_ready[0]" "*I spare:QN O" "*I spare:D I" "*I gate:ENA I" "*P core_ls_ready[0] O"
    spef_net "apb_prdata[0]" "*I apb_flop:QN O" "*I apb_flop:D I" "*P apb_prdata[0] O"
  } | awk -v skip="$skip" '
    /^\*D_NET / { dropping = index(skip, " " $2 " ") > 0 }
    !dropping { print }
    /^\*END/ { dropping = 0 }'
}

cluster_netlist good > "$out/cluster_full.v"
cluster_netlist unclocked > "$out/cluster_unclocked.v"
cluster_spef good > "$out/cluster_full.spef"
cluster_spef good gated_clk > "$out/cluster_less_one_net.spef"
cluster_spef unclocked > "$out/cluster_unclocked.spef"
{
  spef_header rae_engine
  spef_net clk "*P clk I" "*I r:CLK I"
  spef_net d "*P d I" "*I r:D I"
  spef_net q "*I r:QN O" "*P q O"
} > "$out/engine_full.spef"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

failures=0

# Name, script, expected exit code and message in the log or summary, then
# the environment of the run
expect_exit() {
  local name=$1 script=$2 expected=$3 message=$4
  shift 4
  env "$@" FLAT_OUT="$out/$name" "$sta" -no_splash -exit "$root/scripts/$script" > "$out/$name.log" 2>&1
  local code=$?
  local found
  found=$(cat "$out/$name.log" "$out/$name/summary.txt" 2>/dev/null | grep -m 1 -e "$message")
  if [[ $code -eq $expected && -n $found ]]; then
    echo "ok   $name: exit $code, $found"
  else
    echo "FAIL $name: exit $code, expected $expected and '$message' (log $out/$name.log)"
    failures=$((failures + 1))
  fi
}

expect_refusal() {
  local name=$1 script=$2 message=$3
  shift 3
  expect_exit "$name" "$script" 2 "$message" "$@"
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

full=(CLUSTER_NETLIST="$out/cluster_full.v" ENGINE_NETLIST="$out/engine.v" ENGINE_SPEF="$out/engine_full.spef")

# The same small cluster passes in both modes, the gated flop clocked in shift
expect_exit complete_func flat_timing.tcl 0 "flat timing func SS: PASS" \
  "${full[@]}" CLUSTER_SPEF="$out/cluster_full.spef" FLAT_MODE=func

expect_exit complete_shift clock_hierarchy.tcl 0 "clock hierarchy shift SS: PASS" \
  "${full[@]}" CLUSTER_SPEF="$out/cluster_full.spef" FLAT_MODE=shift

expect_exit unannotated_net flat_timing.tcl 1 "FAIL: unannotated drivers with a load: 1 (for example gate/GCLK)" \
  "${full[@]}" CLUSTER_SPEF="$out/cluster_less_one_net.spef" FLAT_MODE=shift

expect_exit unannotated_net_clocks clock_hierarchy.tcl 1 "FAIL: unannotated drivers with a load: 1 (for example gate/GCLK)" \
  "${full[@]}" CLUSTER_SPEF="$out/cluster_less_one_net.spef"

unclocked=(CLUSTER_NETLIST="$out/cluster_unclocked.v" CLUSTER_SPEF="$out/cluster_unclocked.spef"
           ENGINE_NETLIST="$out/engine.v" ENGINE_SPEF="$out/engine_full.spef")

expect_exit unclocked_register flat_timing.tcl 1 "FAIL: registers without a clock: 1 (for example spare/CLK)" \
  "${unclocked[@]}" FLAT_MODE=shift

expect_exit unclocked_register_clocks clock_hierarchy.tcl 1 "FAIL: registers without a clock: 1 (for example spare/CLK)" \
  "${unclocked[@]}"

if [[ $failures -ne 0 ]]; then
  echo "bad inputs: $failures cases not as expected"
  exit 1
fi
echo "bad inputs: every case as expected"
