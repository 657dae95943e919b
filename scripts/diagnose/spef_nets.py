#!/usr/bin/env python3
"""Parasitics of chosen nets in an extracted SPEF.

usage: spef_nets.py SPEF NET [NET ...]

For each net prints its total capacitance as the SPEF states it, its
grounded and coupling capacitance, the sum of its resistors, and each
coupling partner with the capacitance to it, largest first. Names are
given as in the netlist (escapes and brackets as the SPEF's name map has
them, with or without backslashes). A net that the SPEF does not hold, or
a line of a held net's sections that does not parse, stops it with
status 1. Run on the SPEF of two layouts, it shows whether a net's own
wire or a new neighbour moved its load (run record r10, section 5).
"""

import sys


def plain(name):
    return name.replace("\\", "")


def node_net(node, names):
    """Net of a node: *N:M or *N or NAME:M."""
    base = node.rsplit(":", 1)[0] if ":" in node else node
    return plain(names.get(base, base))


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    path = argv[1]
    wanted = {plain(n) for n in argv[2:]}
    names = {}
    found = {}
    units = {"C": 1.0}
    section = None
    current = None
    current_name = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = {"FF": 1.0, "PF": 1e3}.get(unit.upper())
                if scale is None:
                    raise SystemExit(f"spef_nets: {path}:{number}: unit {unit} not known")
                units["C"] = float(value) * scale
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = plain(names.get(fields[1], fields[1]))
                section = "net"
                current_name = net
                if net in wanted:
                    current = {"total": float(fields[2]) * units["C"],
                               "ground": 0.0, "coupling": {}, "res": 0.0}
                    found[net] = current
                else:
                    current = None
                continue
            if line.startswith("*END"):
                current = None
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*"):
                if section in ("cap", "res"):
                    section = "net"
                continue
            if current is None:
                continue
            fields = line.split()
            try:
                if section == "cap" and len(fields) == 3:
                    current["ground"] += float(fields[2]) * units["C"]
                elif section == "cap" and len(fields) == 4:
                    first, second = node_net(fields[1], names), node_net(fields[2], names)
                    other = second if first == current_name else first
                    value = float(fields[3]) * units["C"]
                    current["coupling"][other] = current["coupling"].get(other, 0.0) + value
                elif section == "res" and len(fields) == 4:
                    current["res"] += float(fields[3])
                elif section in ("cap", "res"):
                    raise ValueError(line)
            except ValueError:
                raise SystemExit(f"spef_nets: {path}:{number}: line not parsed: {line}")
    missing = wanted - set(found)
    if missing:
        raise SystemExit(f"spef_nets: {path} holds no net {', '.join(sorted(missing))}")
    for net in argv[2:]:
        data = found[plain(net)]
        coupled = sum(data["coupling"].values())
        print(f"NET {plain(net)} total {data['total']:.3f} fF ground {data['ground']:.3f} "
              f"coupling {coupled:.3f} res {data['res']:.1f} ohm")
        for other, value in sorted(data["coupling"].items(), key=lambda item: -item[1]):
            print(f"  {other} {value:.4f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
