#!/bin/sh
# equiv.sh TOP DIR NETLIST HINTS SOURCES..., with LIBS, CLOCKS, THREADS, WALL_S and GOLDEN_X from the environment
set -e
top=$1 dir=$2 netlist=$3 hints=$4
shift 4

rm -rf "$dir"
mkdir -p "$dir/in"
dir=$(realpath "$dir")

# reference without the scan outputs, which the functional comparison leaves out
libs=""
for lib in $LIBS; do libs="$libs --lib $lib"; done
gatesyn ref --top "$top" $libs --remove-port scan_out --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" "$@" \
  > "$dir/ref.log" 2>&1

# the netlist likewise, with scan_out turned into a plain wire
sed -e '1,/);/ s/ scan_out,//' -e 's/^\( *\)output\(.*\) scan_out;/\1wire\2 scan_out;/' "$netlist" > "$dir/in/synth.v"
cp -r "$hints" "$dir/in/hints"

# the netlist must agree whatever an x of the text holds, unless GOLDEN_X=dont_care lets it take any value there
grep -E '^(x|undriven|full_case|parallel_case) ' "$dir/in/ref.findings" > "$dir/x_findings.txt" || true

libraries=$(for lib in $LIBS; do printf "'%s', " "$lib"; done)
clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done)

# glitches and crossings between several clocks are left to the crossing check
control_rule=on
if [ $(echo $CLOCKS | wc -w) -gt 1 ]; then
  control_rule=off
fi

cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: ${GOLDEN_X:-free}
coarse_cells: true
clock: [${clocks%, }]
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['in/hints']
threads: $THREADS
budget_wall_s: $WALL_S
report_json: report.json
log_file: eqcheck.log
JOB

cd "$dir"
eqcheck --config job.yaml > eqcheck.out 2>&1 || { status=$?; tail -5 eqcheck.out; exit $status; }
grep Verdict eqcheck.out
