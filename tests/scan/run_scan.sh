#!/bin/bash
netlist=$1
chains=$2
folder=$3
shift 3
here=$(dirname "$0")

give_up() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

# INPUTS
for file in "$netlist" "$chains"; do
  test -s "$file" || give_up "$file is missing or empty"
done
mkdir -p "$folder"
rm -f "$folder/scan.vvp" "$folder/scan.log"

# CHAIN TABLES AND CELL MODELS
python3 "$here/make_scan_tb.py" --netlist "$netlist" --chains "$chains" --liberty "$@" --out "$folder" \
  > "$folder/tables.log" 2>&1 || give_up "$(tail -n 1 "$folder/tables.log")"

# COMPILE
iverilog -g2012 -s scan_tb -I "$folder" -o "$folder/scan.vvp" \
  "$here/scan_tb.sv" "$folder/cells.v" "$here/macros.sv" "$netlist" \
  > "$folder/compile.log" 2>&1 || give_up "iverilog failed, see $folder/compile.log"
grep -i warning "$folder/compile.log" | head -n 5

# SIMULATE
vvp -n "$folder/scan.vvp" > "$folder/scan.log" 2>&1
status=$?
grep -E '^(chain|SCAN) ' "$folder/scan.log"
test $status -eq 0 || give_up "vvp exited with $status, see $folder/scan.log"
test "$(grep -c '^chain ' "$folder/scan.log")" -eq 10 || give_up "not every chain was judged"
test "$(grep -E '^SCAN (PASS|FAIL)$' "$folder/scan.log" | tail -n 1)" = "SCAN PASS"
