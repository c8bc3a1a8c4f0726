#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs has changed.
#   stage.sh NAME OUTPUT INPUT... -- COMMAND...
# An input FILE@SECTION+SECTION stands for the settings in those sections of a make
# file, each starting at a comment line in capitals, plus those before the first
# section; comments and blank lines do not count.
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

stamps=${STAMP_DIR:?}
mkdir -p "$stamps"

digest=$(
  for input in "${inputs[@]}"; do
    file=${input%@*}
    echo "== $input"
    if [ ! -f "$file" ]; then
      echo "missing"
    elif [ "$file" != "$input" ]; then
      awk -v wanted="+${input#*@}+" '
        /^# [A-Z][A-Z ]*$/ { section = substr($0, 3); next }
        /^[ \t]*(#|$)/ { next }
        section == "" || index(wanted, "+" section "+") { print }' "$file"
    else
      sha256sum < "$file"
    fi
  done | sha256sum | cut -d' ' -f1
)

stamp=$stamps/$name.sha256
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged, $output kept"
  exit 0
fi

rm -f "$stamp"
echo "$name: running"
"$@"
if [ ! -e "$output" ]; then
  echo "$name: $output was not written" >&2
  exit 1
fi
echo "$digest" > "$stamp"
