#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_manifest.sh
# Manifest of the hand-off set
# ----------------------------------------------------------------------------
#
# usage: scripts/handoff_manifest.sh DIR RUN FILE:SOURCE:DATABASE...
#        FILE is relative to DIR, and the manifest is written to DIR/manifest.txt.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
dir=${1:?handoff folder}
run=${2:-}
shift 2 || true
if [[ -z $run ]]; then
  echo "handoff: no run named (HANDOFF_RUN)" >&2
  exit 2
fi
if [[ $# -eq 0 ]]; then
  echo "handoff: no files listed" >&2
  exit 2
fi
commit=$(git -C "$root" describe --always --dirty)

# A manifest left from an earlier call would outlive a failure of this one
rm -f "$dir/manifest.txt"

# Files and their sources
listed=()
rows=()
for entry in "$@"; do
  IFS=: read -r file source database <<< "$entry"
  path=$dir/$file
  for input in "$path" "$source" "$database"; do
    if [[ ! -s $input ]]; then
      echo "handoff: missing or empty $input" >&2
      exit 2
    fi
  done
  case $file in
    *.spef) note="one extraction, the same file for ss, tt and ff" ;;
    *_func.sdc) note="write_sdc, mode func" ;;
    *_shift.sdc) note="write_sdc, mode shift" ;;
    *) note="-" ;;
  esac
  bytes=$(stat -c %s "$path")
  sum=$(sha256sum "$path" | cut -d ' ' -f 1)
  rows+=("$file"$'\t'"$bytes"$'\t'"$sum"$'\t'"$(realpath "$source")"$'\t'"$(realpath "$database")"$'\t'"$run"$'\t'"$commit"$'\t'"$note")
  listed+=("$file")
done

# A file in the folder that the manifest does not list would reach the chip
# team unchecked, so it stops the hand-off.
extra=$(cd "$dir" && find . -type f ! -name 'manifest.txt*' | sed 's|^\./||' | sort \
          | comm -23 - <(printf '%s\n' "${listed[@]}" | sort))
if [[ -n $extra ]]; then
  echo "handoff: files in $dir that are not listed:" >&2
  echo "$extra" >&2
  exit 2
fi

# Manifest
temporary=$dir/manifest.txt.part
{
  echo "# Hand-off set of rae_cluster from run $run"
  echo "# Written by scripts/handoff_manifest.sh (make handoff) in a checkout of"
  echo "# commit $commit."
  echo "# The SPEF files of ss, tt and ff are one extraction, copied once per corner"
  echo "# name. The kit has one set of extraction rules, and the flow times every"
  echo "# corner on the same parasitics."
  echo "# Each SDC was written by OpenROAD's write_sdc from the level's constraints"
  echo "# (the source column) in the named mode, on the final layout and its SPEF."
  printf 'file\tbytes\tsha256\tsource\tdatabase\trun\tcommit\tnote\n'
  printf '%s\n' "${rows[@]}"
} > "$temporary"
mv "$temporary" "$dir/manifest.txt"
echo "handoff: ${#rows[@]} files listed in $dir/manifest.txt"
