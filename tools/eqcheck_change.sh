#!/bin/sh
# compare two synthesized netlists register by register and list what differs: eqcheck_change.sh OLD NEW WORK
set -e
old=$1
new=$2
work=$(realpath -m "$3")
rm -rf "$work" && mkdir -p "$work/old" "$work/new"
cp "$old" "$work/old/netlist.v"
cp "$new" "$work/new/netlist.v"

libraries=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/change.yaml" <<YAML
input_paths:
  - ['old/netlist.v']
  - ['new/netlist.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libraries%, }]
mode: strict
clock: ['core_clk', 'apb_clk']
control_rule: off
ignored_cells: [$EQ_IGNORED]
threads: 4
budget_wall_s: 900
report_json: 'change.report.json'
log_file: 'change.log'
YAML

# netlists that differ end with a diagnosis; equal ones with the verdict and exit 0; anything else fails
cd "$work"
status=0
$EQ_TOOL --config change.yaml > change.out 2>&1 || status=$?
if [ $status -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" change.log; then
  echo "change: no point differs (equivalent, register by register)"
  exit 0
fi
grep -h "diagnosis:" change.log | sed 's/^.*diagnosis: /change: /' | cut -c1-400
grep -q "diagnosis: points that differ" change.log
