#!/bin/bash
# Note made hand-off files in the manifest

set -e
job=$1
command=$2
shift 2
commit=$(git rev-parse HEAD)
state=clean
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  state=dirty
fi

# Check every file before noting any
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "handoff: $job did not make $file"
    exit 1
  fi
done

mkdir -p build/handoff/.manifest
for file in "$@"; do
  printf '%s\t%s\t%s %s\n' "${file#build/handoff/}" "$command" "$commit" "$state"
done > "build/handoff/.manifest/$job"
echo "handoff: $job made $# files at $commit ($state)"
