#!/bin/sh
# Sequential equivalence of one unit against a copy with a mutant patched in.
#   tools/prove_mutant.sh NAME TOP PATCH CLOCK RESETS CONSTANTS FILE...
# RESETS and CONSTANTS are job-file maps, for example '{lane_rst: 1, core_rst: 1}'.
# Exit 0 is a proof, 1 a difference (with its waves), anything else no answer.
set -eu

name=$1
top=$2
patch=$3
clock=$4
resets=$5
constants=$6
shift 6

cd "$(dirname "$0")/.."
mkdir -p "build/proofs/$name"
work=$(cd "build/proofs/$name" && pwd -P)
rm -rf "$work/in" "$work/mutant" "$work/report.json" "$work/equiv.log" "$work/difference.vcd"
mkdir -p "$work/in" "$work/mutant"

# mutant copy of the sources
for file in "$@"; do
  mkdir -p "$work/mutant/$(dirname "$file")"
  cp "$file" "$work/mutant/$file"
done
patch -s -d "$work/mutant" -p1 < "$patch"

settings() {
  make -s --no-print-directory -f tools/flow.mk --eval="print-value: ; @echo \$($1)" print-value
}
make -s --no-print-directory -f tools/flow.mk kit-libs
libs=$(settings EQUIV_LIBS)
lib_options=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
threads=${PROOF_THREADS:-4}
budget=${PROOF_BUDGET_S:-900}

# reference of the unit, flat word-level cells
gatesyn ref --threads "$threads" --top "$top" -o "$work/in/golden.v" --findings "$work/in/golden.findings" \
  $lib_options "$@" > "$work/golden.log" 2>&1
# the mutant synthesized to cells, as the checker takes a netlist on that side
mutant_files=$(for file in "$@"; do printf '%s ' "$work/mutant/$file"; done)
gatesyn --threads "$threads" --top "$top" --same-polarity -o "$work/in/mutant.v" \
  $lib_options $mutant_files > "$work/mutant.log" 2>&1

# Registers pair freely, both designs are compared from the end of the reset,
# and registers that no reset sets start alike in both.
liberty=$(for lib in $libs; do printf "'%s', " "$(readlink -e "$lib")"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
coarse_cells: true
registers: free
mode: reset
reset: $resets
reset_cycles: 20
clock: [$clock]
constants: $constants
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equiv.log'
trace_vcd: 'difference.vcd'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > equiv.out 2>&1 || status=$?
grep -h 'Verdict' equiv.out || tail -3 equiv.out
echo "$name: exit $status"
exit $status
