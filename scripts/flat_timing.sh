#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing.sh
# Flat timing and clock sessions by mode and corner
# ----------------------------------------------------------------------------
#
# usage: scripts/flat_timing.sh [timing|clocks|all]
#        CLUSTER_ODB=build/rerun/rae_cluster/4_place.odb scripts/flat_timing.sh all

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
what=${1:-all}
out=${FLAT_OUT_ROOT:-$root/build/flat}
sta=${STA:-sta}
export THREADS=${THREADS:-4}
export LIB_DIR=${LIB_DIR:-$root/build/lib}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out"

case $what in
  timing) sessions="timing" ;;
  clocks) sessions="clocks" ;;
  all)    sessions="timing clocks" ;;
  *)      echo "usage: flat_timing.sh [timing|clocks|all]" >&2; exit 2 ;;
esac

# ----------------------------------------------------------------------------
# Cluster from a database
# ----------------------------------------------------------------------------

# A cluster that is not yet routed is read from its database, with wire
# parasitics estimated from placement unless CLUSTER_SPEF says otherwise.
if [[ -n ${CLUSTER_ODB:-} ]]; then
  [[ -r $CLUSTER_ODB ]] || { echo "flat: missing input $CLUSTER_ODB" >&2; exit 2; }
  cat > "$out/cluster_from_odb.tcl" <<EOF
set_thread_count $THREADS
source $root/flow/engine/corners.tcl
read_corner_libraries SS
read_db $(realpath "$CLUSTER_ODB")
write_verilog $out/rae_cluster.v
source $PLATFORM_DIR/setRC.tcl
estimate_parasitics -placement -spef_file $out/rae_cluster_estimate.spef
EOF
  openroad -no_splash -exit "$out/cluster_from_odb.tcl" > "$out/cluster_from_odb.log" 2>&1 \
    || { tail -5 "$out/cluster_from_odb.log" >&2; exit 2; }
  export CLUSTER_NETLIST=$out/rae_cluster.v
  export CLUSTER_SPEF=${CLUSTER_SPEF:-$out/rae_cluster_estimate.spef}
fi

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

status=0
for session in $sessions; do
  if [[ $session == timing ]]; then
    script=flat_timing.tcl
    corners=${TIMING_CORNERS:-SS FF}
  else
    script=clock_hierarchy.tcl
    corners=${CLOCK_CORNERS:-SS TT FF}
  fi
  for mode in ${MODES:-func shift}; do
    for corner in $corners; do
      dir=$out/$session/${mode}_$corner
      mkdir -p "$dir"
      start=$(date +%s)
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir \
        "$sta" -no_splash -exit "$root/scripts/$script" > "$dir/session.log" 2>&1
      code=$?

      # A session that ends without its summary's PASS line has failed,
      # whatever its exit code
      if [[ $code -ne 0 ]] || ! tail -n 1 "$dir/summary.txt" 2>/dev/null | grep -q ": PASS$"; then
        status=1
      fi
      echo "$session $mode $corner: exit $code in $(( $(date +%s) - start )) s: $(tail -n 1 "$dir/session.log")"
    done
  done
done
exit $status
