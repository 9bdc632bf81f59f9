#!/usr/bin/env bash
# Sequential equivalence from reset of a mutated design to the original at the ports of TOP, with open
# tools: Yosys builds a miter of the two (each flattened, x and undriven nets 0, every register starting
# at 0 by zinit, which puts the tile's registered reset low on the first tick; for the tile both copies
# stay whole, 18,792 latches on release 1.1), then ABC runs a bounded search of SEQ_BMC_FRAMES ticks,
# which finds a difference near the reset at once, and dprove (scorr, induction, interpolation,
# property-directed reachability) to prove that the miter's output never rises.
#   seq_equiv.sh TOP GOLDEN_FILES.f CANDIDATE_FILES.f FOLDER [EXTRA_FILES..]
# EXTRA_FILES (a wrapper top, models) are read on both sides. Both sides read every clock gate as an
# enable on its flops (formal_copy.py), the same on both, since the formal tools take one clock; the
# mutants lie outside the gated registers.
# Prints one line, "seq_equiv TOP: EQUIVALENT|NOT EQUIVALENT|UNDECIDED, N s", and exits 0, 1 or 2.
set -euo pipefail
top=$1
golden_files=$2
candidate_files=$3
folder=$4
shift 4
extra=("$@")
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$folder"
work=$(realpath "$folder")
start=$(date +%s.%N)

for side in gold gate; do
  list=$golden_files
  [ "$side" = gate ] && list=$candidate_files
  rm -rf "$work/$side"
  mkdir -p "$work/$side"
  files=()
  for file in $(cat "$list") "${extra[@]}"; do
    cp "$file" "$work/$side/"
    files+=("$work/$side/$(basename "$file")")
  done
  python3 "$here/formal_copy.py" "$work/$side"
  cat > "$work/$side.ys" <<YS
read_slang -D SYNTHESIS --top $top ${files[*]} $work/$side/formal_cells.v
hierarchy -top $top
proc
flatten
opt_clean
rename $top $side
setundef -undriven -zero
write_rtlil $work/$side.il
YS
  yosys -q -l "$work/$side.log" "$work/$side.ys" > /dev/null
done

cat > "$work/miter.ys" <<YS
read_rtlil $work/gold.il
read_rtlil $work/gate.il
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory -nomap
memory_map
opt -fast
zinit -all
opt -full
techmap
opt -fast
dffunmap
setundef -zero
aigmap
opt_clean
stat
write_aiger $work/miter.aig
YS
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null

# a short bounded search first, which finds a difference near the reset at once, then the proof
status=0
timeout "${SEQ_TIMEOUT_S:-3600}" yosys-abc -c "read_aiger $work/miter.aig; print_stats; bmc3 -F ${SEQ_BMC_FRAMES:-12} -T 300" \
  > "$work/abc.log" 2>&1 || status=$?
if ! grep -q "was asserted in frame" "$work/abc.log"; then
  timeout "${SEQ_TIMEOUT_S:-3600}" yosys-abc -c "read_aiger $work/miter.aig; print_stats; strash; dprove -v -b -T ${SEQ_PDR_S:-600}; print_stats" \
    >> "$work/abc.log" 2>&1 || status=$?
fi
seconds=$(echo "$(date +%s.%N) - $start" | bc)
# a miter that Yosys reduced to no register is closed by ABC's combinational check instead
if grep -qE "Networks are equivalent|^UNSATISFIABLE" "$work/abc.log"; then
  verdict="EQUIVALENT"; code=0
elif grep -qE "Networks are NOT EQUIVALENT|^SATISFIABLE|was asserted in frame" "$work/abc.log"; then
  verdict="NOT EQUIVALENT"; code=1
else
  verdict="UNDECIDED (abc status $status)"; code=2
fi
echo "seq_equiv $top: $verdict, $seconds s ($(grep -m1 -E 'Networks are|SATISFIABLE|asserted' "$work/abc.log" || echo 'no verdict line'))"
exit $code
