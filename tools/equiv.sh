#!/bin/sh
# Equivalence of a synthesized level with its RTL: tools/equiv.sh TOP LEVEL_DIR CLOCK..
set -eu
if [ $# -lt 3 ]; then
  echo "usage: tools/equiv.sh TOP LEVEL_DIR CLOCK.." >&2
  exit 2
fi
top=$1
shift
# eqcheck refuses paths through links, so we work in the real folder.
level=$(realpath "$1")
shift
root=$(realpath "$(dirname "$0")/..")
if [ ! -s "$level/synth/synth.v" ] || [ ! -d "$level/synth/stages" ]; then
  echo "equiv: no netlist or stages in $level/synth" >&2
  exit 2
fi
rm -rf "$level/equiv"
mkdir -p "$level/equiv"

# reference
sources="$root/rtl/vperm_pkg.sv $root/rtl/$top.sv"
libs=""
for lib in $SYNTH_LIBS; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$top" $libs -y "$root/rtl" --threads 4 \
  --findings "$level/equiv/findings.txt" -o "$level/equiv/reference.v" $sources \
  > "$level/equiv/reference.log" 2>&1 || { tail -n 20 "$level/equiv/reference.log"; exit 1; }

# An x in the RTL may take any value only where the reference says it has one.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)[[:space:]]' "$level/equiv/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the reference holds x, undriven nets or case pragmas; golden_x is dont_care"
fi

# job
clocks=$(printf "'%s', " "$@" | sed 's/, $//')
control=""
if [ $# -gt 1 ]; then
  control="control_rule: off"
fi
liberty=$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')
cat > "$level/equiv/job.yaml" <<EOF
input_paths:
  - ['equiv/reference.v', 'equiv/reference.v.boxes']
  - ['synth/synth.v', 'equiv/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
hints: ['synth/stages']
threads: 4
budget_wall_s: 3600
report_json: 'equiv/report.json'
log_file: 'equiv/eqcheck.log'
$control
EOF

# check; only exit 0 is a pass
cd "$level"
status=0
eqcheck --config equiv/job.yaml > equiv/eqcheck.out 2>&1 || status=$?
tail -n 5 equiv/eqcheck.out
if [ $status -ne 0 ]; then
  echo "equiv: $top is not proved equal to its RTL (exit $status)" >&2
  exit 1
fi
echo "equiv: $top proved equal to its RTL"
