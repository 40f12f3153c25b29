#!/bin/sh
# Fails when a tracked file outside tools/ names one of the tool-specific
# programs. Those names and their options belong in tools/ so that the rest
# of the repository stays portable.
pattern='gatesyn|laypnr|poppy|eqcheck'
root=${1:-.}
cd "$root" || exit 2
files=$(git ls-files | grep -v '^tools/')
if [ -z "$files" ]; then
  echo "check_tool_names: no tracked files found" >&2
  exit 2
fi
hits=$(printf '%s\n' "$files" | xargs grep -n -i -E "$pattern" -- 2>/dev/null)
if [ -n "$hits" ]; then
  printf '%s\n' "$hits"
  echo "check_tool_names: FAIL"
  exit 1
fi
echo "check_tool_names: PASS"
