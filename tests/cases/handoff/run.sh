#!/bin/sh
# The readback on its bad inputs: it must pass the views of tiny.v, and fail a view written
# from the netlist before its last change, a view of the wrong corner and a LEF view that
# lacks a pin
# usage: tests/cases/handoff/run.sh OUT_DIR, with FLOW_DIR, THREADS, PNR_SHELL, VIEW_SHELL
# and READBACK_TOLERANCE_PS set
set -u
cd "$(dirname "$0")/../../.." || exit 1
case=tests/cases/handoff
out=$1
mkdir -p "$out"

# views of tiny.v at SS and FF, and of tiny.stale.v at SS
view() {
  NETLIST=$case/$1 CORNER=$2 SDC_FILE=$case/tiny.views.sdc VIEW_LIB=$out/$3 \
    $PNR_SHELL $case/write_view.tcl > "$out/$3.log" 2>&1 && [ -s "$out/$3" ] ||
    { echo "FAIL: $3 was not written, see $out/$3.log"; exit 1; }
}
view tiny.v SS tiny.SS.lib
view tiny.v FF tiny.FF.lib
view tiny.stale.v SS tiny.stale.SS.lib

# Each readback is at SS against tiny.v. A bad Liberty view must fail in the comparison and
# a bad LEF view when it is loaded, not by a session that could not run.
status=0
readback() {
  name=$1
  NETLIST=$case/tiny.v PARASITICS= SDC_FILE=$case/tiny.views.sdc MACRO_LEFS= MACRO_LIBS= NETLIST_SHELL="$PNR_SHELL" \
    VIEW_LEF=$case/$2 VIEW_LIB=$out/$3 sh scripts/readback.sh tiny SS func "$out/$name" > "$out/$name.out" 2>&1
  result=$?
  case $name:$result in
    good:0)
      echo "good views passed, as they must" ;;
    good:*)
      echo "FAIL: good views did not pass, see $out/$name.out"; status=1 ;;
    *:0)
      echo "FAIL: $name passed its bad input"; status=1 ;;
    lef:*)
      if grep -q "LEF and Liberty pins differ" "$out/$name.view.log"; then
        echo "lef failed its bad input, as it must"
      else
        echo "FAIL: lef stopped for another reason, see $out/$name.view.log"; status=1
      fi ;;
    *)
      if grep -q "^tiny SS func: FAIL" "$out/$name.txt" 2>/dev/null; then
        echo "$name failed its bad input, as it must"
      else
        echo "FAIL: $name could not run, see $out/$name.out"; status=1
      fi ;;
  esac
}
readback good tiny.lef tiny.SS.lib
readback stale tiny.lef tiny.stale.SS.lib
readback corner tiny.lef tiny.FF.lib
readback lef tiny.short.lef tiny.SS.lib
exit $status
