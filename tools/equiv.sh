#!/usr/bin/env bash
set -euo pipefail
top=$1
file_list=$2
netlist=$3
stages=$4
folder=$5
clocks=$6
blackboxes=${7:-}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(ls "$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,SLVT,RVT}_SS_nldm_*.lib.gz "$lib_dir"/asap7sc7p5t_SEQ_{LVT,SLVT,RVT}_SS_nldm_220123.lib)

# the checker refuses inputs behind a link and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
# scan_out leaves the header, also where it is the last port
perl -0pe 's/\n    scan_out,\n/\n/; s/,\n    scan_out\);/);/; s/^ output (\[[0-9:]*\] )?scan_out;/ wire $1scan_out;/m' "$netlist" > "$work/in/netlist.v"

box_words=()
for box in $blackboxes; do
  box_words+=(--blackbox "$box")
done
gatesyn ref --top "$top" --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" --lib "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" "${box_words[@]}" \
  --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.findings" $(cat "$file_list") > "$work/ref.log" 2>&1

quoted() {
  local words=()
  for word in "$@"; do
    words+=("'$word'")
  done
  local IFS=,
  echo "${words[*]}"
}
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted $libs)]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(quoted $clocks)]
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
JOB
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -m1 "Verdict:" eqcheck.log || echo "no verdict in $work/eqcheck.log"
exit $status
