#!/usr/bin/env python3
# =============================================================================
# spef_drop.py
# Copy of a SPEF without the named nets
# =============================================================================
"""Usage: spef_drop.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line. Names are compared without the escape
backslashes that the SPEF and the database put in. A name that the SPEF does
not hold is an error, since the ECO would then time a stale net. So is a
SPEF without its header or nets, or one that ends inside a net, and no copy
is left behind then.
"""

import os
import sys


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_names(nets_file):
    try:
        with open(nets_file) as stream:
            return {plain(line.strip()) for line in stream if line.strip()}
    except OSError as error:
        raise SpefError("cannot read %s: %s" % (nets_file, error.strerror))


def drop(source, wanted, out):
    dropped_ids = set()
    found = set()
    nets = 0
    net = None
    net_line = 0
    in_map = False
    skipping = False
    with open(source) as stream:
        for number, line in enumerate(stream, 1):
            if number == 1 and not line.startswith("*SPEF"):
                raise SpefError("%s does not start with *SPEF" % source)

            # Name map
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line.strip():
                index, name = line.split(None, 1)
                if plain(name.strip()) in wanted:
                    dropped_ids.add(index)
                    found.add(plain(name.strip()))
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False

            # Nets
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) < 2:
                    raise SpefError("line %d of %s names no net: %s" % (number, source, line.strip()))
                if net is not None:
                    raise SpefError("line %d of %s starts a net inside %s, which begins at line %d"
                                    % (number, source, net, net_line))
                net = fields[1]
                net_line = number
                nets += 1
                key = fields[1] if fields[1] in dropped_ids else plain(fields[1])
                skipping = key in dropped_ids or key in wanted
                if skipping and key in wanted:
                    found.add(key)
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                if net is None:
                    raise SpefError("line %d of %s ends no net" % (number, source))
                net = None
                skipping = False

    if net is not None:
        raise SpefError("%s ends inside net %s, which begins at line %d" % (source, net, net_line))
    if nets == 0:
        raise SpefError("%s holds no *D_NET" % source)
    missing = sorted(wanted - found)
    if missing:
        raise SpefError("not in %s: %s" % (source, " ".join(missing[:10])))
    return len(found)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, nets_file, target = sys.argv[1:]
    try:
        wanted = read_names(nets_file)
        with open(target, "w") as out:
            count = drop(source, wanted, out)
    except (SpefError, OSError) as error:
        if os.path.exists(target):
            os.remove(target)
        message = error if isinstance(error, SpefError) else "%s: %s" % (error.filename, error.strerror)
        sys.exit("spef_drop.py: %s" % message)
    print("spef_drop.py: %d nets dropped from %s" % (count, source))


if __name__ == "__main__":
    main()
