#!/bin/sh
# Readback of one level's timing and LEF views against its netlist at one corner and mode
# usage: scripts/readback.sh LEVEL CORNER MODE OUT_PREFIX, with NETLIST, PARASITICS, SDC_FILE,
# MACRO_LEFS, MACRO_LIBS, VIEW_LEF, VIEW_LIB, NETLIST_SHELL, VIEW_SHELL and READBACK_TOLERANCE_PS set.
# The netlist is timed in the shell that wrote the views, and the views in the open timer.
set -eu
level=$1
corner=$2
mode=$3
out=$4

export LEVEL="$level" CORNER="$corner" OUT="$out"
SIDE=netlist $NETLIST_SHELL scripts/readback_views.tcl > "$out.netlist.log" 2>&1 ||
  { echo "FAIL: $level $corner $mode netlist session stopped, see $out.netlist.log"; exit 1; }
python3 scripts/readback_views.py shell --netlist "$NETLIST" --level "$level" --applied "$out.applied.sdc" "$out"
SIDE=view SHELL_NETLIST="$out.shell.v" SHELL_SDC="$out.shell.sdc" \
  $VIEW_SHELL scripts/readback_views.tcl > "$out.view.log" 2>&1 ||
  { echo "FAIL: $level $corner $mode views did not load, see $out.view.log"; grep -h '^\[ERROR\|^Error' "$out.view.log" || true; exit 1; }
python3 scripts/readback_views.py compare --label "$level $corner $mode" --tolerance "$READBACK_TOLERANCE_PS" \
  --netlist "$out.netlist.csv" --view "$out.view.csv" --ports "$out.ports.csv" -o "$out.txt"
