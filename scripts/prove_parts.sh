#!/bin/bash
# ------------------------------------------------------------------
# prove_parts.sh   Proof that a lane reads its part registers in range
# ------------------------------------------------------------------
# usage: prove_parts.sh LANES INDEX FOLDER [SECONDS [DEPTH [SOURCE]]]
#
# A lane keeps its symbol parts in PARTS registers and reads them with
# an index of $clog2(PARTS) bits, which reads 0 at indexes at or past
# PARTS. This proof shows that in functional mode no such read reaches
# a register: whenever a part is loaded, the index is below PARTS, so
# no part is lost. The lane's range length follows the interface
# specification (ceil(512 / LANES), made odd; the last lane the rest),
# and PARTS is counted in the flattened netlist.
#
# DEPTH is the induction depth (2 by default), which is also the depth
# of the base case from reset: a changed copy needs the depth at which
# its fault shows. SOURCE is the lane's RTL (rtl/sic_lane.sv by
# default), so that a changed copy can show the proof failing.
# Exit 0: proved. Exit 1: a property fails. Exit 2: no answer (time-out,
# error or unknown status), which is never a pass.
set -uo pipefail

lanes=$1
index=$2
folder=$3
seconds=${4:-600}
depth=${5:-2}
source=${6:-rtl/sic_lane.sv}

rm -rf "$folder"
mkdir -p "$folder"

# Range of the lane, from the specification's rule
read -r range last < <(python3 -c "
lanes, index = $lanes, $index
chips = -(-512 // lanes)
chips += chips % 2 == 0
length = 512 - (lanes - 1) * chips if index == lanes - 1 else chips
print(chips, length - 1)") || exit 2
if [ "$index" -ge "$lanes" ] || [ "$last" -lt 1 ]; then
  echo "prove_parts: no lane $index of $lanes"; exit 2
fi

# Flattened lane, clock gates as enables
python3 scripts/mutants/ungate.py "$source" "$folder/lane.sv" || exit 2
yosys -q -l "$folder/flat.log" -p "read_slang rtl/sic_pkg.sv formal/cells.sv rtl/sic_clock_gate.sv \
    $folder/lane.sv --top sic_lane -G LANES=$lanes -G INDEX=$index --ignore-assertions; \
  proc; memory_map; bmuxmap; techmap t:\$shiftx; opt_clean; flatten; bwmuxmap; opt_clean; \
  write_verilog -noattr $folder/flat.v" > /dev/null || { tail -5 "$folder/flat.log"; exit 2; }
parts=$(grep -c '^\s*reg \[[0-9]*:0\] \\parts_d\[[0-9]*\] ;' "$folder/flat.v")
if [ "$parts" -lt 2 ]; then
  echo "prove_parts: no part registers found in the flattened lane"; exit 2
fi

# Properties before the end of the module
sed -e "s/@LAST@/$last/g; s/@PARTS@/$parts/g" formal/parts.sv > "$folder/parts.sv"
python3 - "$folder/flat.v" "$folder/parts.sv" "$folder/parts.v" <<'PY' || exit 2
import sys
text = open(sys.argv[1]).read()
cut = text.rfind("endmodule")
if cut < 0 or text.count("\nmodule ") + text.startswith("module ") != 1:
    sys.exit("prove_parts: the flattened lane is not one module")
open(sys.argv[3], "w").write(text[:cut] + open(sys.argv[2]).read() + "\n" + text[cut:])
PY

# Proof
sed "s/^depth .*/depth $depth/" formal/parts.sby > "$folder/parts.sby"
cd "$folder"
timeout --kill-after=30 "$seconds" sby -f parts.sby > sby.log 2>&1
status=$?
result=$(grep -o 'DONE (\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\)' sby.log | tail -n 1)
echo "lanes $lanes lane $index: chips 0 to $last, $parts part registers: ${result:-no status} (exit $status)"
case "$status:$result" in
  "0:DONE (PASS")  exit 0 ;;
  "2:DONE (FAIL")  exit 1 ;;
  *)               exit 2 ;;
esac
