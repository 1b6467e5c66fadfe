#!/bin/sh
# The installed tools that continuous integration calls: each must be on the path.
missing=0
for tool in signoff verilator yosys openroad gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
