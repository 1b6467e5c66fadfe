#!/bin/sh
# Prints a search path on which TOOL is not found: each folder of PATH that holds it is
# replaced by a folder under OUT with links to its other programs.
#   tests/cases/tools/path_without.sh TOOL OUT
set -eu
tool=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

path=
count=0
for dir in $(echo "$PATH" | tr ':' ' '); do
  if [ -e "$dir/$tool" ]; then
    count=$((count + 1))
    mkdir "$out/$count"
    ln -s "$dir"/* "$out/$count/"
    rm "$out/$count/$tool"
    dir=$out/$count
  fi
  path=${path:+$path:}$dir
done
echo "$path"
