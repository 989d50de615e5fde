#!/usr/bin/env python3
# =============================================================================
# spef_drop.py
# Copy of a SPEF without the named nets
# =============================================================================
"""Usage: spef_drop.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line. Names are compared without the escape
backslashes that the SPEF and the database put in. A name that the SPEF does
not hold is an error, since the ECO would then time a stale net.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, nets_file, target = sys.argv[1:]
    with open(nets_file) as stream:
        wanted = {plain(line.strip()) for line in stream if line.strip()}

    dropped_ids = set()
    found = set()
    with open(source) as stream, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line.strip():
                index, name = line.split(None, 1)
                if plain(name.strip()) in wanted:
                    dropped_ids.add(index)
                    found.add(plain(name.strip()))
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                key = fields[1] if fields[1] in dropped_ids else plain(fields[1])
                skipping = key in dropped_ids or key in wanted
                if skipping and key in wanted:
                    found.add(key)
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    missing = sorted(wanted - found)
    if missing:
        sys.exit("spef_drop.py: not in %s: %s" % (source, " ".join(missing[:10])))
    print("spef_drop.py: %d nets dropped from %s" % (len(found), source))


if __name__ == "__main__":
    main()
