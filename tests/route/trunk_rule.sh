#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# trunk_rule.sh
# The trunk-rule check passes a good DEF and fails bad ones
# ----------------------------------------------------------------------------
#
# usage: tests/route/trunk_rule.sh [out_dir]
#
# Six small DEFs: a trunk net with the rule on M6 (exit 0), one without the
# rule (exit 1), one with the rule but routed on M4 (exit 1), one whose rule
# has single spacing (exit 1), one whose rule has a width that the kit does
# not allow (exit 1), and one with no NETS section (exit 2). Passes when
# each gives its exit status.

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$(mktemp -d)}
mkdir -p "$out"

write_def() {
  local file=$1 rule=$2 layer=$3 width=${4:-32} spacing=${5:-64}
  {
    echo "VERSION 5.8 ;"
    echo "DESIGN small ;"
    echo "UNITS DISTANCE MICRONS 1000 ;"
    echo "NONDEFAULTRULES 1 ;"
    echo "    - clock_trunk"
    echo "      + LAYER M6 WIDTH $width SPACING $spacing"
    echo "      + LAYER M7 WIDTH $width SPACING $spacing"
    echo "    ;"
    echo "END NONDEFAULTRULES"
    echo "NETS 2 ;"
    echo "    - clknet_trunk_1 ( clkbuf_trunk_1 Y ) ( clkbuf_trunk_centre_1 A ) + USE CLOCK"
    echo "      + ROUTED $layer ( 25000 157000 ) ( 202000 * )"
    echo "      NEW M5 ( 202000 157000 ) ( * 157500 ) $rule ;"
    echo "    - other ( u_a Y ) ( u_b A ) + USE SIGNAL"
    echo "      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;"
    echo "END NETS"
    echo "END DESIGN"
  }  > "$file"
}

write_def "$out/good.def" "+ NONDEFAULTRULE clock_trunk" M6
write_def "$out/no_rule.def" "" M6
write_def "$out/low_layer.def" "+ NONDEFAULTRULE clock_trunk" M4
write_def "$out/single_spacing.def" "+ NONDEFAULTRULE clock_trunk" M6 32 32
write_def "$out/illegal_width.def" "+ NONDEFAULTRULE clock_trunk" M6 64 64
printf 'VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n' > "$out/no_nets.def"

status=0
for case in good:0 no_rule:1 low_layer:1 single_spacing:1 illegal_width:1 no_nets:2; do
  name=${case%%:*}
  want=${case##*:}
  python3 "$root/scripts/trunk_rule.py" "$out/$name.def" > "$out/$name.log" 2>&1
  got=$?
  if [[ $got -eq $want ]]; then
    echo "trunk_rule $name: exit $got, as expected"
  else
    echo "trunk_rule $name: exit $got, expected $want"
    status=1
  fi
done
exit $status
