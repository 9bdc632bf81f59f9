#!/usr/bin/env bash
# Equivalence of a mutated design to the original at the ports of its top, by the equivalence checker:
#   mutant_equiv.sh TOP GOLDEN_FILES.f CANDIDATE_FILES.f FOLDER MODE "CLOCKS" [RESET_CYCLES]
# The golden is the checker's reference of the original RTL, the candidate the synthesized mutant
# (the checker takes a netlist as candidate, not a second reference). MODE is a mode of the checker:
# replace (each power-up of the candidate acts as one of the golden, as in equiv.sh) or reset (both
# after rst_n held low for RESET_CYCLES ticks). Prints the checker's verdict line and exits with its
# status: 0 equivalent, 1 not equivalent, 2 no answer; only 0 is a proof.
set -euo pipefail
top=$1
golden_files=$2
candidate_files=$3
folder=$4
mode=$5
clocks=$6
reset_cycles=${7:-4}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(ls "$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,SLVT,RVT}_SS_nldm_*.lib.gz "$lib_dir"/asap7sc7p5t_SEQ_{LVT,SLVT,RVT}_SS_nldm_220123.lib)
constraints=$(realpath "constraints/${top}_func.sdc")

# the checker refuses inputs behind a link and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/synth"
mkdir -p "$work/in" "$work/synth"

# the candidate, synthesized as the flow does (tools/synth.tcl), with its stages for the search
gatesyn tools/synth.tcl "$top" "$(realpath "$candidate_files")" "$constraints" "$work/synth" "${THREADS:-8}" \
  > "$work/synth/synth.log" 2>&1 || { tail -20 "$work/synth/synth.log"; exit 5; }
cp "$work/synth/$top.v" "$work/in/netlist.v"
cp -r "$work/synth/stages" "$work/in/stages"

gatesyn ref --top "$top" --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" --lib "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $(cat "$golden_files") > "$work/ref.log" 2>&1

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
mode: $mode
golden_x: dont_care
coarse_cells: true
clock: [$(quoted $clocks)]
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQCHECK_WALL_S:-1800}
report_json: 'report.json'
JOB
if [ "$mode" != replace ]; then
  printf 'reset: {rst_n: 0}\nreset_cycles: %s\n' "$reset_cycles" >> "$work/job.yaml"
fi
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
status=0
start=$(date +%s.%N)
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
verdict=$(grep -m1 "Verdict:" eqcheck.log | sed 's/.*Verdict: //' || true)
echo "eqcheck $top mode $mode: exit $status, ${verdict:-no verdict in $work/eqcheck.log}, ${seconds} s"
exit $status
