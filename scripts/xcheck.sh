#!/bin/bash
# Four-state reset check in Icarus: no control output unknown after reset
# Usage: scripts/xcheck.sh OUTDIR [--patch FILE] [--netlist FILE] [--chains]
# --chains: the netlist has its scan chains stitched, so scan_out carries the last register of a chain, which
# holds data rather than control, and is left out of the check.
set -euo pipefail

out=$1
shift
patch=""
netlist=""
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) plusargs+=(+chains); shift ;;
    *) echo "xcheck: unknown argument $1"; exit 2 ;;
  esac
done

command -v iverilog >/dev/null || { echo "xcheck: iverilog not found"; exit 2; }
rm -rf "$out"
mkdir -p "$out"

# Sources: the RTL, a patched copy of it, or a netlist with the kit's cells
if [ -n "$netlist" ]; then
  scripts/cell_models.sh "$out/cells.v"
  # Taps, fill and decap cells have no model and no connection: give them empty modules
  for cell in $(grep -oE '^ *(TAPCELL|FILLER|DECAP)\w*' "$netlist" | sort -u); do
    echo "module $cell; endmodule" >> "$out/cells.v"
  done
  sources=("$netlist" "$out/cells.v" rtl/models/fakeram7_128x64.sv rtl/models/fakeram7_64x21.sv)
else
  mkdir -p "$out/src"
  cp -r rtl "$out/src/"
  if [ -n "$patch" ]; then
    patch -d "$out/src" -p1 < "$patch"
  fi
  mapfile -t sources < <(grep -v '^//' rtl/files.f | sed "s|^|$out/src/|")
  sources+=("$out"/src/rtl/models/*.sv)
fi

iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb "${sources[@]}" tests/xcheck/reset_xcheck_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "xcheck: compile failed"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || true
tail -n 12 "$out/sim.log"
grep -qx "XCHECK PASS" "$out/sim.log"
