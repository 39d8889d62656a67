#!/usr/bin/env python3
"""List the SRAM macros of the installed ASAP7 platform, less every 256x128 view."""

import argparse
import pathlib
import re
import sys

WITHDRAWN = re.compile(r"256x128")


def platform_macros(platform):
    macros = {}
    for lef in sorted((platform / "lef").glob("*.lef")):
        text = lef.read_text(errors="replace")
        for name in re.findall(r"^MACRO\s+(\S+)\s*$(?:(?!^END).)*?^\s*CLASS\s+BLOCK\b", text, re.M | re.S):
            lib = platform / "lib" / "NLDM" / f"{name}.lib"
            macros[name] = {"lef": lef, "lib": lib if lib.exists() else None}
    return macros


def strip_comments(text, line_comment):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S) if line_comment == "//" else text
    return "\n".join(line.split(line_comment, 1)[0] for line in text.splitlines())


def instantiated(text, names):
    found = set()
    for match in re.finditer(r"^\s*\\?([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[\w.$\[\]]+\s*\(", text, re.M | re.S):
        if match.group(1) in names:
            found.add(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--config", nargs="*", default=[], type=pathlib.Path, help="make files that must name no withdrawn view")
    parser.add_argument("--rtl", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--netlist", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--gds", nargs="*", default=[], type=pathlib.Path, help="layouts whose cells must include no withdrawn view")
    parser.add_argument("--mk", type=pathlib.Path, help="make include to write with the views of the macros the RTL uses")
    args = parser.parse_args()

    every = platform_macros(args.platform)
    if not every:
        sys.exit(f"macro_list: no CLASS BLOCK macro found under {args.platform}/lef")
    withdrawn = sorted(name for name in every if WITHDRAWN.search(name))
    usable = {name: views for name, views in every.items() if name not in withdrawn}
    errors = []

    # Named in the configuration
    for path in args.config:
        text = strip_comments(path.read_text(), "#")
        for number, line in enumerate(text.splitlines(), 1):
            if WITHDRAWN.search(line):
                errors.append(f"{path}:{number}: names a withdrawn 256x128 view: {line.strip()}")

    # Instantiated in the RTL or the netlist
    used = set()
    for path in args.rtl + args.netlist:
        text = strip_comments(path.read_text(errors="replace"), "//")
        for name in instantiated(text, set(every)):
            if name in withdrawn:
                errors.append(f"{path}: instantiates the withdrawn view {name}")
            elif path in args.rtl:
                used.add(name)
        for line in text.splitlines():
            if WITHDRAWN.search(line) and re.search(r"\bfake\w*256x128", line):
                errors.append(f"{path}: refers to a withdrawn view: {line.strip()[:120]}")

    # Cells of the layout
    for path in args.gds:
        try:
            import klayout.db as kdb
        except ImportError:
            sys.exit("macro_list: the klayout module is needed to read a GDS (run with $PYTHON_EXE)")
        layout = kdb.Layout()
        layout.read(str(path))
        cells = [layout.cell(index).name for index in range(layout.cells())]
        if not cells:
            errors.append(f"{path}: no cell read")
        for name in cells:
            if WITHDRAWN.search(name):
                errors.append(f"{path}: holds the withdrawn view {name}")
        placed = sorted(name for name in cells if name in every)
        print(f"{path}: {len(cells)} cells, macros: {' '.join(placed) or 'none'}")

    for name in sorted(used):
        if usable[name]["lib"] is None:
            errors.append(f"{name}: the platform has a LEF but no Liberty view")

    print("withdrawn: " + " ".join(withdrawn))
    print("available: " + " ".join(sorted(usable)))
    if args.rtl:
        print("used by the RTL: " + " ".join(sorted(used)))
    if errors:
        for error in errors:
            print("ERROR: " + error, file=sys.stderr)
        sys.exit(1)
    if args.rtl and not used:
        sys.exit("macro_list: the RTL instantiates none of the platform's macros")

    if args.mk:
        lefs = " ".join(str(usable[name]["lef"]) for name in sorted(used))
        libs = " ".join(str(usable[name]["lib"]) for name in sorted(used))
        args.mk.parent.mkdir(parents=True, exist_ok=True)
        args.mk.write_text(
            "# Written by scripts/macro_list.py from the installed platform\n"
            f"export MACRO_NAMES = {' '.join(sorted(used))}\n"
            f"export ADDITIONAL_LEFS = {lefs}\n"
            f"export ADDITIONAL_LIBS = {libs}\n"
        )


if __name__ == "__main__":
    main()
