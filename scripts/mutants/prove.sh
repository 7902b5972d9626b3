#!/bin/bash
# ------------------------------------------------------------------
# prove.sh   Miter proof of one mutant against its unit
# ------------------------------------------------------------------
# usage: prove.sh NUMBER MODULE CONSTRAINTS FOLDER [SECONDS [DEPTH [NAME=VALUE...]]]
# DEPTH is the induction depth (2 by default), which is also the depth
# of the base case from reset. NAME=VALUE sets a parameter of the unit,
# as in the block's instance.
# Exit 0: proved equal. Exit 1: a difference was found. Exit 2: no
# answer (time-out, error or unknown status), which is never a pass.
set -uo pipefail

number=$1
module=$2
constraints=$3
folder=$4
seconds=${5:-600}
depth=${6:-2}
parameters=""
for parameter in "${@:7}"; do
  parameters+=" -G $parameter"
done
root=$(pwd)

rm -rf "$folder"
mkdir -p "$folder"

# Mutant and gold copies, clock gates as enables
source=$(python3 -c "import sys; sys.path.insert(0, 'scripts/mutants'); import mutate; print(mutate.MUTANTS[$number][0])") || exit 2
python3 scripts/mutants/mutate.py "$number" "$folder/mutant.sv" || exit 2
sed -i "s/^module $module\b/module ${module}_mutant/" "$folder/mutant.sv"
python3 scripts/mutants/ungate.py "$source" "$folder/gold.sv" || exit 2
python3 scripts/mutants/ungate.py "$folder/mutant.sv" "$folder/gate.sv" || exit 2

# Flattened miter. A read past the end of a register array is X in
# the RTL, which the solver would take apart in the two copies, so it
# reads as 0 in both, as one netlist reads one value.
yosys -q -l "$folder/miter.log" -p "read_slang rtl/sic_pkg.sv formal/cells.sv rtl/sic_clock_gate.sv \
    $folder/gold.sv $folder/gate.sv --top $module --top ${module}_mutant$parameters --ignore-assertions; \
  proc; memory_map; bmuxmap; techmap t:\$shiftx; setundef -zero; opt_clean; \
  miter -equiv -flatten -make_assert $module ${module}_mutant miter; \
  hierarchy -top miter; bwmuxmap; setundef -zero; opt_clean; \
  write_verilog -noattr $folder/flat.v" > /dev/null || { tail -5 "$folder/miter.log"; exit 2; }
python3 scripts/mutants/miter.py "$folder/flat.v" "$folder/miter.v" "$constraints" || exit 2

# Proof
sed "s/^depth .*/depth $depth/" formal/miter.sby > "$folder/miter.sby"
cd "$folder"
timeout --kill-after=30 "$seconds" sby -f miter.sby > sby.log 2>&1
status=$?
cd "$root"
result=$(grep -o 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)' "$folder/sby.log" | tail -n 1)
case "$status:$result" in
  "0:DONE (PASS")  exit 0 ;;
  "2:DONE (FAIL")  exit 1 ;;
  *)               echo "prove: no answer for mutant $number (exit $status, ${result:-no status})"; exit 2 ;;
esac
