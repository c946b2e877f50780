#!/bin/sh
# prove one netlist against the reference: eqcheck.sh NAME NETLIST
set -e
name=$1
netlist=$2
work=$(realpath "$RESULTS_DIR")/equivalence
mkdir -p "$work/$name"

# scan outputs are off the reference, so they come off this copy too
python3 - "$netlist" "$work/$name/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+\[16:0\]\s+scan_out\s*;", "wire [16:0] scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY

# an x of the rtl may take any value in the netlist only where the reference reports one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$REPORTS_DIR/eqcheck_findings.txt"; then
  golden_x=dont_care
fi

libraries=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/$name.yaml" <<YAML
input_paths:
  - ['ref/reference.v', 'ref/reference.v.boxes']
  - ['$name/netlist.v', 'ref/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
reset: {core_rst_n: 0, apb_rst_n: 0}
reset_cycles: 8
coarse_cells: true
clock: ['core_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: [$EQ_IGNORED]
hints: ['stages']
threads: $THREADS
budget_wall_s: 3600
report_json: '$name.report.json'
log_file: '$name.log'
YAML

cd "$work"
$EQ_TOOL --config "$name.yaml"
