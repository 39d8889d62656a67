#!/bin/bash
# Scan shift simulation in Icarus through every chain of a database's netlist
# Usage: scripts/scan_shift.sh ODB OUTDIR [--break]   (--break cuts one chain, to see the check fail)
set -euo pipefail
odb=$1
out=$2
mode=${3:-}
command -v iverilog >/dev/null || { echo "scan_shift: iverilog not found"; exit 2; }
rm -rf "$out"
mkdir -p "$out"

# Netlist without physical cells, and the count of scan flops in it
cat > "$out/write.tcl" <<TCL
read_db $odb
write_verilog $out/netlist.v
TCL
openroad -exit -no_splash "$out/write.tcl" > "$out/write.log" 2>&1
flops=$(grep -cE '^ *SDFH' "$out/netlist.v")
if [ "$flops" -eq 0 ]; then
  echo "scan_shift: no scan flop in the netlist"
  exit 1
fi

# A cut chain: the first scan flop's SI is tied low
if [ "$mode" = "--break" ]; then
  python3 - "$out/netlist.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r"(SDFH\w+\s+\S+\s*\([^;]*?\.SI\()([^)]*)(\))", text, re.S)
text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
open(path, "w").write(text)
PY
fi

scripts/cell_models.sh "$out/cells.v"

# Taps, fill and decap cells have no model and no connection: give them empty modules
for cell in $(grep -oE '^ *(TAPCELL|FILLER|DECAP)\w*' "$out/netlist.v" | sort -u); do
  echo "module $cell; endmodule" >> "$out/cells.v"
done
iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb "$out/netlist.v" "$out/cells.v" \
  rtl/models/fakeram7_128x64.sv rtl/models/fakeram7_64x21.sv tests/scan/scan_shift_tb.sv > "$out/compile.log" 2>&1 \
  || { tail "$out/compile.log"; echo "scan_shift: compile failed"; exit 1; }
timeout 1800 vvp -n "$out/scan.vvp" +flops="$flops" > "$out/sim.log" 2>&1 || true
grep -E "^chain|^scan|SCAN|ERROR" "$out/sim.log" || tail -n 5 "$out/sim.log"
grep -qx "SCAN PASS" "$out/sim.log"
