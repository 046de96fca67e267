#!/usr/bin/env bash
# Layout stage stamp
set -euo pipefail

results=$1
stamps=$2
stage=$3
shift 3

# Record the settings from standard input and the files' content
mkdir -p "$stamps"
{ cat; cat "$@"; } | sha256sum > "$stamps/$stage.new"

# Remove this stage's results and every later stage's when the record changed
if ! cmp -s "$stamps/$stage.new" "$stamps/$stage.sha256"; then
  echo "stage $stage: inputs changed, removing the results of stage $stage and later"
  for later in $(seq "$stage" 6); do
    rm -f "$results/${later}"_* "$stamps/$later.sha256"
  done
fi
mv "$stamps/$stage.new" "$stamps/$stage.sha256"
