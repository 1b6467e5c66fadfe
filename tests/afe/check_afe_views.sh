#!/bin/sh
# AFE black-box views against a fresh run of their generator
# usage: tests/afe/check_afe_views.sh [views folder, default views/afe]
# AFE_FRESH names the folder for the generator's output (default build/afe/views).
set -u
cd "$(dirname "$0")/../.." || exit 1
views=${1:-views/afe}
fresh=${AFE_FRESH:-build/afe/views}

rm -rf "$fresh"
if ! python3 scripts/gen_afe_views.py --out "$fresh"; then
  echo "FAIL: generator did not run"
  exit 1
fi

status=0
for file in rxdsp_afe.lef rxdsp_afe.lib; do
  if [ ! -f "$fresh/$file" ]; then
    echo "FAIL: generator wrote no $file"
    status=1
  elif [ ! -f "$views/$file" ]; then
    echo "FAIL: $views/$file is missing"
    status=1
  elif ! diff -u "$views/$file" "$fresh/$file"; then
    echo "FAIL: $views/$file differs from scripts/gen_afe_views.py's output"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS: AFE views are current"
exit $status
