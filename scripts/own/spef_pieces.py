#!/usr/bin/env python3
"""Capacitance of nets that cross a partition edge, piece by piece, from the level SPEFs.

spef_pieces.py TOP.spef INSTANCE=PARTITION.spef [...] -- NET [...]

NET is a top net (inv_release[3]) or a partition pin (u_xta/inv_release[3]). Without any NET,
every top net that reaches a partition pin is reported.
"""

import gzip
import sys


def unescape(name):
    return name.replace("\\", "")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_spef(path, wanted):
    """Read the D_NETs for which wanted(net) holds, with capacitance in fF."""
    names = {}
    delimiter = ":"
    scale = 1e3
    nets = {}
    section = None
    current = None
    with open_text(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*DELIMITER":
                delimiter = fields[1]
            elif key == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2]]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = unescape(fields[1])
            elif key == "*D_NET":
                section = "net"
                net = names.get(fields[1], unescape(fields[1]))
                current = {"name": net, "total": float(fields[2]) * scale, "ground": 0.0, "coupling": 0.0,
                           "pins": [], "ports": []}
            elif current is None:
                continue
            elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
            elif key == "*END":
                if wanted(current):
                    nets[current["name"]] = current
                current = None
            elif section == "*CONN" and key == "*P":
                current["ports"].append(unescape(fields[1]))
            elif section == "*CONN" and key == "*I":
                instance, _, pin = fields[1].rpartition(delimiter)
                current["pins"].append((names.get(instance, unescape(instance)), unescape(pin)))
            elif section == "*CAP":
                if len(fields) == 3:
                    current["ground"] += float(fields[2]) * scale
                else:
                    current["coupling"] += float(fields[3]) * scale
    return nets


def main(argv):
    split = argv.index("--") if "--" in argv else 0
    if split < 2 or not all("=" in entry for entry in argv[2:split]):
        sys.exit(__doc__)
    top_path = argv[1]
    partitions = dict(entry.split("=", 1) for entry in argv[2:split])
    requested = argv[split + 1:]

    # top pieces
    top = read_spef(top_path, lambda net: any(instance in partitions for instance, _ in net["pins"]))
    pin_to_net = {}
    for net in top.values():
        for instance, pin in net["pins"]:
            if instance in partitions:
                pin_to_net[(instance, pin)] = net["name"]

    # partition pieces, one read per SPEF file
    if not requested:
        requested = sorted(set(pin_to_net.values()))
    crossings = {}
    unknown = 0
    for name in requested:
        instance, _, pin = name.partition("/")
        if instance in partitions:
            net = pin_to_net.get((instance, pin))
        else:
            net = name
        if net is None or net not in top:
            print(f"{name}: no top net in {top_path}")
            unknown += 1
            continue
        crossings[net] = [(instance, pin) for instance, pin in top[net]["pins"] if instance in partitions]
    by_file = {}
    for net, pins in crossings.items():
        for instance, pin in pins:
            by_file.setdefault(partitions[instance], set()).add(pin)
    pieces = {}
    for path, ports in by_file.items():
        for net in read_spef(path, lambda net: bool(set(net["ports"]) & ports)).values():
            for port in net["ports"]:
                pieces[(path, port)] = net

    print(f"{'net':40} {'piece':28} {'ground fF':>10} {'coupling fF':>11} {'total fF':>9} {'D_NET fF':>9}")
    for net, pins in crossings.items():
        rows = [("top", top[net])]
        for instance, pin in pins:
            # A partition input that nothing inside uses has no D_NET of its own.
            empty = {"ground": 0.0, "coupling": 0.0, "total": 0.0}
            piece = pieces.get((partitions[instance], pin))
            rows.append((f"{instance}/{pin}" + ("" if piece else " (none)"), piece or empty))
        ground = coupling = listed = 0.0
        for label, piece in rows:
            total = piece["ground"] + piece["coupling"]
            ground += piece["ground"]
            coupling += piece["coupling"]
            listed += piece["total"]
            print(f"{net:40} {label:28} {piece['ground']:10.3f} {piece['coupling']:11.3f} "
                  f"{total:9.3f} {piece['total']:9.3f}")
        print(f"{net:40} {'joined':28} {ground:10.3f} {coupling:11.3f} "
              f"{(ground + coupling):9.3f} {listed:9.3f}")
    if unknown:
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv)
