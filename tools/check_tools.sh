#!/bin/sh
# The installed tools that continuous integration and the project's scripts call
missing=0

# verilator: the sign-off command's design and bench checks, which make ci runs
# openroad: the layout pictures and the readback of the hand-off views
for tool in signoff verilator openroad gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done

# KLayout's Python module, for the GDS merge
python=${PYTHON_EXE:-/opt/eda/bin/python3}
if ! "$python" -c 'import klayout.db' >/dev/null 2>&1; then
  echo "missing tool: klayout.db in $python"
  missing=1
fi
exit $missing
