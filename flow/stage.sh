#!/bin/sh
# Stage runner with content stamps

set -e

# Split the stamp, the inputs and the command
stamp=$1
shift
inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ "$#" -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

# Hash the inputs and the command
# Inputs under the checkout are named relative to it, so that another
# checkout of the same sources finds its stages up to date.
for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: missing input $input" >&2
    exit 2
  fi
done
hash=$( { for input in $inputs; do printf '%s ' "${input#"$PWD"/}"; sha256sum < "$input"; done; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs and command are unchanged
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage: $(basename "$stamp" .hash) is up to date"
  exit 0
fi

# Stamp nothing under make -n
# Make runs a recipe line that names $(MAKE) even in a dry run, so this
# script runs too, and a stamp written here would claim a stage that never
# ran. The single-letter flags stand first in MAKEFLAGS, without a dash.
flags=${MAKEFLAGS%% *}
case $flags in
  -*|*=*) ;;
  *n*)
    echo "stage: $(basename "$stamp" .hash) would run (dry run, no stamp)"
    exec "$@"
    ;;
esac

# Run it, and stamp it only once it passes
echo "stage: running $(basename "$stamp" .hash)"
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$hash" > "$stamp"
