#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# top_layer.sh
# The global router's top layer over the engine, alone and under a ceiling
# ----------------------------------------------------------------------------
#
# usage: ENGINE_LEF=build/rae_engine/rae_engine.lef tests/route/top_layer.sh [out_dir]
#
# Passes when the range M2 to M7 loses M7 over the engine (overflow, no M7
# guide) and the range with the M8 ceiling routes both nets over it on M7
# without overflow. The first case is the router's behaviour that the flow
# works around; if a later OpenROAD routes it cleanly, the test says so and
# fails, so that the ceiling can be dropped.

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$(mktemp -d)}
mkdir -p "$out"
: "${ENGINE_LEF:?ENGINE_LEF names the engine abstract}"
[[ -r $ENGINE_LEF ]] || { echo "top_layer: missing $ENGINE_LEF" >&2; exit 2; }

line_of() {
  CEILING=$1 GUIDES=$out/guides_${2}.txt ENGINE_LEF=$(realpath "$ENGINE_LEF") \
    openroad -no_splash -exit "$here/top_layer.tcl" > "$out/${2}.log" 2>&1 || return 2
  grep '^top_layer:' "$out/${2}.log" | tail -n 1
}

alone=$(line_of "" M7) || { echo "top_layer: the M2 to M7 session failed" >&2; exit 2; }
ceiling=$(line_of M8 M8) || { echo "top_layer: the ceiling session failed" >&2; exit 2; }
echo "M2 to M7:        ${alone#top_layer: }"
echo "M2 to M8 at 0:   ${ceiling#top_layer: }"

status=0
read -r _ _ m7_alone _ over_alone _ guides_alone <<< "$alone"
read -r _ _ m7_ceiling _ over_ceiling _ guides_ceiling <<< "$ceiling"
if [[ $over_alone -eq 0 || $guides_alone == *M7* ]]; then
  echo "top_layer: FAIL: M2 to M7 crosses the engine without overflow; the ceiling may no longer be needed"
  status=1
fi
if [[ $over_ceiling -ne 0 || $guides_ceiling != *M7* || $guides_ceiling == *M8* ]]; then
  echo "top_layer: FAIL: with the M8 ceiling the nets do not cross on M7 alone without overflow"
  status=1
fi
[[ $status -eq 0 ]] && echo "top_layer: PASS"
exit $status
