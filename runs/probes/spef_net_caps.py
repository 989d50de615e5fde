#!/usr/bin/env python3
# =============================================================================
# spef_net_caps.py
# Net capacitance and resistance in two SPEFs
# =============================================================================
"""Usage: spef_net_caps.py BEFORE.spef AFTER.spef REGEX

Gives the ground and coupling capacitance (fF) and summed resistance (ohm)
of every net that matches REGEX in both files, then the nets whose
resistance is unchanged but whose total capacitance moved by more than
1 fF. A missing file, a file without a name map or no matching net is an
error.
"""
import re
import sys


def read(path, pattern):
    names, nets = {}, {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"spef_net_caps: {error}")
    section = None
    net = None
    with stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and head.startswith("*") and len(fields) == 2 and head[1:].isdigit():
                names[head] = fields[1].replace("\\", "")
                continue
            if head == "*D_NET":
                section = "net"
                name = names.get(fields[1], fields[1])
                net = [0.0, 0.0, 0.0] if re.search(pattern, name) else None
                if net is not None:
                    nets[name] = net
                continue
            if net is None:
                continue
            if head in ("*CAP", "*RES", "*CONN"):
                section = head
            elif head == "*END":
                net = None
            elif section == "*CAP" and len(fields) == 3:
                net[0] += float(fields[2])
            elif section == "*CAP" and len(fields) == 4:
                net[1] += float(fields[3])
            elif section == "*RES" and len(fields) == 4:
                net[2] += float(fields[3])
    if not names:
        sys.exit(f"spef_net_caps: {path} has no name map")
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before = read(sys.argv[1], sys.argv[3])
    after = read(sys.argv[2], sys.argv[3])
    common = sorted(set(before) & set(after))
    if not common:
        sys.exit(f"spef_net_caps: no net matches {sys.argv[3]} in both files")
    scale = 1000.0  # pF to fF
    print("net,total_before_ff,ground_before_ff,coupling_before_ff,res_before_ohm,"
          "total_after_ff,ground_after_ff,coupling_after_ff,res_after_ohm")
    moved = []
    for name in common:
        b, a = before[name], after[name]
        print("%s,%.2f,%.2f,%.2f,%.1f,%.2f,%.2f,%.2f,%.1f" % (
            name, scale * (b[0] + b[1]), scale * b[0], scale * b[1], b[2],
            scale * (a[0] + a[1]), scale * a[0], scale * a[1], a[2]))
        change = scale * ((a[0] + a[1]) - (b[0] + b[1]))
        if abs(a[2] - b[2]) < 0.05 and abs(change) > 1.0:
            moved.append((change, name))
    print(f"# {len(common)} nets in both; {len(moved)} keep their wires but moved by more than 1 fF")
    for change, name in sorted(moved):
        print(f"# {change:+.2f} fF {name}")


main()
