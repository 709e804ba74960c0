#!/bin/sh
set -eu

# ARGUMENTS
# The step runs again only when the content of its inputs or settings, or the key of the step
# before it, changed since it last finished.
stamps=$1
name=$2
previous=$3
output=$4
inputs=$5
settings=$6
shift 6

# An input FILE#SECTION stands for the lines under the comment "# SECTION" up to the next heading.
content() {
  for input in $inputs; do
    file=${input%%#*}
    if [ ! -f "$file" ]; then
      echo "$name: input $file is missing" >&2
      exit 1
    fi
    if [ "$file" = "$input" ]; then
      cat "$file"
    else
      awk -v heading="# ${input#*#}" '/^# [A-Z][A-Z ]*$/ { inside = ($0 == heading) } inside' "$file"
    fi
  done
}

mkdir -p "$stamps"
content > /dev/null
if [ "$previous" != - ] && [ ! -f "$stamps/$previous" ]; then
  echo "$name: step $previous has not run" >&2
  exit 1
fi

key=$( { if [ "$previous" != - ]; then cat "$stamps/$previous"; fi; content; printf '%s\n' "$settings"; } | sha256sum | cut -c1-16)
if [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$key" ] && [ -f "$output" ]; then
  echo "$name: inputs unchanged, kept $(basename "$output")"
  exit 0
fi

rm -f "$stamps/$name"
echo "$name: running"
start=$(date +%s)
"$@"
if [ ! -f "$output" ]; then
  echo "$name: finished without $output" >&2
  exit 1
fi
echo "$key" > "$stamps/$name"
echo "$name: done in $(( $(date +%s) - start )) s"
