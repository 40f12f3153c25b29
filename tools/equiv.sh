#!/bin/sh
# Equivalence of a level's netlist with its RTL: tools/equiv.sh TOP LEVEL_DIR CLOCK..
#
# EQUIV_NETLIST names the netlist below LEVEL_DIR (synth/synth.v), and
# EQUIV_OUT the folder of the check (equiv). For a scan-stitched netlist,
# EQUIV_CONSTANTS holds inputs at a value (scan_en=0), EQUIV_REMOVE_PORTS
# takes outputs off both sides (scan_out), and EQUIV_IGNORED_CELLS names
# cells without function (TAPCELL_ASAP7_75t_R). EQUIV_RTL_DIR names an RTL
# folder other than rtl/ (the final revision's patched copy).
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
netlist=${EQUIV_NETLIST:-synth/synth.v}
out=${EQUIV_OUT:-equiv}
constants=${EQUIV_CONSTANTS:-}
removed=${EQUIV_REMOVE_PORTS:-}
ignored=${EQUIV_IGNORED_CELLS:-}
rtl=$(realpath "${EQUIV_RTL_DIR:-$root/rtl}")
if [ ! -s "$level/$netlist" ] || [ ! -d "$level/synth/stages" ]; then
  echo "equiv: no netlist $netlist or no stages in $level" >&2
  exit 2
fi
rm -rf "$level/$out"
mkdir -p "$level/$out/netlist"

# reference
sources="$rtl/vperm_pkg.sv $rtl/$top.sv"
libs=""
for lib in $SYNTH_LIBS; do
  libs="$libs --lib $lib"
done
remove_options=""
for port in $removed; do
  remove_options="$remove_options --remove-port $port"
done
gatesyn ref --top "$top" $libs -y "$rtl" --threads 4 $remove_options \
  --findings "$level/$out/findings.txt" -o "$level/$out/reference.v" $sources \
  > "$level/$out/reference.log" 2>&1 || { tail -n 20 "$level/$out/reference.log"; exit 1; }

# Removed outputs stay in the netlist copy as wires, so that the cells that
# drive them keep their connections.
python3 - "$level/$netlist" "$level/$out/netlist/netlist.v" "$top" $removed <<'EOF'
import re
import sys

source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
if ports and not start:
    sys.exit(f"equiv: no module {top} in {source}")
for port in ports:
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    new_header, count = re.subn(rf"\s*\b{re.escape(port)}\s*,|,\s*\b{re.escape(port)}(?=\s*$)", "", header)
    declaration = re.compile(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
    if count != 1 or not declaration.search(text, header_end):
        sys.exit(f"equiv: no output {port} in {source}")
    text = text[:start.end()] + new_header + text[header_end:]
    text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
open(target, "w").write(text)
EOF

# An x in the RTL may take any value only where the reference says it has one.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)[[:space:]]' "$level/$out/findings.txt"; then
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
held=""
if [ -n "$constants" ]; then
  held="constants: {$(echo $constants | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')}"
fi
dropped=""
if [ -n "$ignored" ]; then
  dropped="ignored_cells: [$(printf "'%s', " $ignored | sed 's/, $//')]"
fi
cat > "$level/$out/job.yaml" <<EOF
input_paths:
  - ['$out/reference.v', '$out/reference.v.boxes']
  - ['$out/netlist/netlist.v', '$out/reference.v.boxes']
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
report_json: '$out/report.json'
log_file: '$out/eqcheck.log'
$held
$dropped
$control
EOF

# check; only exit 0 is a pass
cd "$level"
status=0
eqcheck --config "$out/job.yaml" > "$out/eqcheck.out" 2>&1 || status=$?
tail -n 5 "$out/eqcheck.out"
if [ $status -ne 0 ]; then
  echo "equiv: $top ($netlist) is not proved equal to its RTL (exit $status)" >&2
  exit 1
fi
echo "equiv: $top ($netlist) proved equal to its RTL"
