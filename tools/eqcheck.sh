#!/bin/sh
# Equivalence of a synthesized netlist with its RTL
#
# usage: tools/eqcheck.sh TOP FILE_LIST NETLIST STAGES WORK CLOCK...
# PLATFORM_DIR names the kit, CONSTANTS the inputs held during the proof (as "scan_en: 0, scan_mode: 0"),
# BLOCK_LIBS the Liberty views of black boxes, THREADS the thread count.
set -eu

top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
shift 5
lib_dir=${PLATFORM_DIR:?PLATFORM_DIR is not set}/lib/NLDM

# Work in the real folder, with the inputs one folder below it
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "eqcheck: $top, $netlist against $file_list in $work"

# Collect the slow-corner libraries of every threshold voltage
libs=""
for vt in LVT RVT SLVT; do
  for file in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
              AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    libs="$libs $lib_dir/asap7sc7p5t_$file"
  done
done
libs="$libs $lib_dir/fakeregfile_128x64.lib ${BLOCK_LIBS:-}"

# Write the reference from the RTL
sources=$(grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*//' -e '^[[:space:]]*#' -e '^+' "$file_list")
lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
gatesyn ref --top "$top" $lib_flags -o "$work/in/ref.v" --findings "$work/in/ref.findings" $sources
if grep -q -E '^(x|undriven|full_case|parallel_case|z|stop) ' "$work/in/ref.findings"; then
  echo "eqcheck: the reference holds unknown values, so the job takes golden_x: dont_care"
  golden_x=dont_care
else
  golden_x=free
fi

# Copy the netlist and the synthesis stages beside it
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# Write the job
lib_list=""
for lib in $libs; do lib_list="$lib_list'$lib', "; done
clock_list=""
for clock in "$@"; do clock_list="$clock_list'$clock', "; done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {${CONSTANTS:-}}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${BUDGET_WALL_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Run the proof; only exit 0 is a pass
cd "$work"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep -E 'Verdict' run.txt || tail -5 run.txt
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL ($top, exit $status), see $work/run.txt"
  exit 1
fi
echo "eqcheck: PASS ($top)"
