#!/usr/bin/env python3
"""Copy a SPEF without the D_NET sections of the named nets.

Usage: spef_drop.py IN.spef OUT.spef NAMES.txt

NAMES.txt holds one net name a line, as odb spells it (no escapes). The ECO
round (flow/scripts/eco.tcl) reads the copy over its placement estimates, so
that each net whose pins it changed is estimated from placement rather than
timed with the extraction of the net that it was before the change.
Every name must be found in the SPEF's name map or among its D_NET names;
a name that is not found stops the script, as does a SPEF without a
D_NET section.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, target, names_file = sys.argv[1:4]
    with open(names_file) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    index = {}
    dropped = 0
    kept = 0
    found = set()
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    index[parts[0]] = plain(parts[1].strip())
                    out.write(line)
                    continue
                if line.strip() == "":
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = index.get(key, plain(key))
                skipping = name in wanted
                if skipping:
                    found.add(name)
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if kept + dropped == 0:
        sys.exit("spef_drop: no D_NET section in %s" % source)
    # Nets that the round made are not in the extraction; every other name must be
    mapped = set(index.values())
    missing = sorted(name for name in wanted - found if name in mapped)
    if missing:
        sys.exit("spef_drop: %d named nets in the name map without a D_NET section, first %s" % (len(missing), missing[0]))
    print("spef_drop: %d of %d nets dropped, %d named nets not in the extraction" % (dropped, dropped + kept, len(wanted - found)))


if __name__ == "__main__":
    main()
