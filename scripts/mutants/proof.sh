#!/usr/bin/env bash
# Proofs of one planted mutant against the original RTL at the ports of TOP:
#   proof.sh MUTANT TOP MUTANT_BUILD
# the equivalence checker from a reset (tools/mutant_equiv.sh, mode reset), then the open tools' sequential
# check from a start of zeros (seq_equiv.sh). Writes MUTANT_BUILD/MUTANT/proof.csv with one row a tool
# (mutant, tool, result, seconds) and exits 1 when either tool finds the mutant not equivalent. An
# undecided result is written as such and is never a proof; it does not fail this script.
set -uo pipefail
mutant=$1
top=$2
build=$3
here=$(cd "$(dirname "$0")" && pwd)
folder=$build/$mutant
python3 "$here/plant.py" none "$build/none" > /dev/null
python3 "$here/plant.py" "$mutant" "$folder" > /dev/null

verdict() {
  case $1 in
    0) echo equivalent ;;
    1) echo "not equivalent" ;;
    *) echo "undecided (exit $1)" ;;
  esac
}

line=$(bash tools/mutant_equiv.sh "$top" "$build/none/files.f" "$folder/files.f" "$folder/eq-reset" reset clk 2>&1 | tail -n 1)
# the status is read from the verdict line; a line without one is no answer
eq_status=5
[[ $line =~ mode\ reset:\ exit\ ([0-9]+) ]] && eq_status=${BASH_REMATCH[1]}
eq_seconds=$(echo "$line" | grep -oE '[0-9.]+ s$' | cut -d' ' -f1)
echo "$mutant equivalence checker: $line"

line=$(bash "$here/seq_equiv.sh" "$top" "$build/none/files.f" "$folder/files.f" "$folder/seq" 2>&1 | tail -n 1)
seq_status=2
[[ $line =~ :\ EQUIVALENT ]] && seq_status=0
[[ $line =~ NOT\ EQUIVALENT ]] && seq_status=1
[[ $line =~ UNDECIDED ]] && seq_status=2
seq_seconds=$(echo "$line" | grep -oE '[0-9.]+ s' | head -n 1 | cut -d' ' -f1)
echo "$mutant yosys+abc: $line"

{
  echo "mutant,tool,result,seconds"
  echo "$mutant,\"equivalence checker, reset mode\",$(verdict "$eq_status"),${eq_seconds:-}"
  echo "$mutant,yosys miter + abc dprove,$(verdict "$seq_status"),${seq_seconds:-}"
} > "$folder/proof.csv"
[ "$eq_status" -ne 1 ] && [ "$seq_status" -ne 1 ]
