#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh
# Content stamp of a stage's inputs and settings
# ----------------------------------------------------------------------------

# Usage: stamp.sh STAMP SETTINGS FILE...
# The stamp is rewritten only when the hash of the settings, the file names
# and their contents changes, so that dates of a fresh checkout do not count.
set -eu

stamp=$1
settings=$2
shift 2

hash=$(
  {
    printf '%s\n' "$settings"
    for file in "$@"; do
      printf '== %s\n' "$file"
      cat "$file"
    done
  } | sha256sum | cut -d ' ' -f 1
)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$hash" > "$stamp"
fi
