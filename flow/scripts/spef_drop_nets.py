#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list (one name a line, as the database names them).

Used by the ECO (eco.tcl): the nets that the ECO changed are dropped from the extraction of the routed
wires, so that they keep the placement estimate instead of parasitics that no longer fit their pins.
New nets are not in the SPEF and are counted as not dropped. Fails on a file without a name map or nets.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(spef_in, names_file, spef_out):
    wanted = {plain(line.strip()) for line in open(names_file) if line.strip()}
    indices = set()
    state = "header"
    dropped = 0
    skipping = False
    with open(spef_in) as source, open(spef_out, "w") as out:
        for line in source:
            if state == "header":
                out.write(line)
                if line.startswith("*NAME_MAP"):
                    state = "map"
                continue
            if state == "map":
                parts = line.split()
                if not parts or (len(parts) == 2 and parts[0][:1] == "*" and parts[0][1:].isdigit()):
                    if parts and plain(parts[1]) in wanted:
                        indices.add(parts[0])
                    out.write(line)
                    continue
                state = "body"
            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = key in indices or plain(key) in wanted
                if skipping:
                    dropped += 1
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if state != "body":
        sys.exit(f"spef_drop_nets: {spef_in} has no name map or no nets")
    print(f"spef_drop_nets: {dropped} of {len(wanted)} named nets dropped from {spef_in}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py SPEF NAMES OUT")
    main(*sys.argv[1:])
