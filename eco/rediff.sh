#!/bin/sh
# Rewrites an eco/ patch from an edited copy: eco/rediff.sh rtl /path/to/copy
# diffs rtl/ of the repository against rtl/ of the copy into eco/rtl.patch, or
# into eco/NAME.patch with a third word. A fourth word names the patch of eco/
# that the new one follows, which is applied to the repository's side first.
# The comment lines at the top of the old patch are kept, and new or removed
# files get /dev/null.
set -eu
folder=$1
copy=$2
root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$root/eco/${3:-$folder}.patch
after=${4:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir "$work/a" "$work/b"
cp -r "$root/$folder" "$work/a/"
if [ -n "$after" ]; then
  patch -d "$work/a" -p1 -s --no-backup-if-mismatch < "$root/eco/$after.patch"
fi
cp -r "$copy/$folder" "$work/b/"

if [ -f "$patch_file" ]; then
  sed -n '/^diff /q;p' "$patch_file" > "$work/header"
else
  : > "$work/header"
fi
(cd "$work" && diff -ruN -x '*.orig' -x '*.rej' "a/$folder" "b/$folder" > body) || [ $? -eq 1 ]
tab=$(printf '\t')
sed -E -e "s#^--- [^$tab]*$tab"'1970-01-01 .*#--- /dev/null#' \
  -e "s#^\+\+\+ [^$tab]*$tab"'1970-01-01 .*#+++ /dev/null#' \
  -e "s#^((---|\+\+\+) [^$tab]*)$tab.*#\\1#" "$work/body" | cat "$work/header" - > "$patch_file"
