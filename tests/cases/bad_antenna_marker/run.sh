#!/bin/sh
# The marker count must fail on a strict antenna report with one marker
here=$(dirname "$0")
if python3 scripts/count_markers.py "$here/antenna.lyrdb" --title "Strict antenna deck"; then
  echo "bad_antenna_marker: the count passed a report with a marker"
  exit 1
fi
echo "bad_antenna_marker: the count failed, as it must"
