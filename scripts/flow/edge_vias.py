#!/usr/bin/env python3
"""List the V6 vias of a routed top that stand just inside a partition's
east or west edge, where their M6 landing falls on the partition's
obstruction and pins (see flow/tapir_fbc/edge_cut.tcl).

Usage: edge_vias.py TOP.def PARTITION.lef [REACH_UM]
Exits 1 on a DEF or LEF that it cannot read; the count is a report, not a
verdict.
"""
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
MACRO = re.compile(r"^MACRO\s+(\S+)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
VIA = re.compile(r"(?:\+ ROUTED|NEW)\s+M6\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+(VIA67\w*)")


def read_lef(path):
    with open(path) as handle:
        macro = None
        for line in handle:
            match = MACRO.match(line)
            if match:
                macro = match.group(1)
            match = SIZE.match(line)
            if match and macro:
                return macro, float(match.group(1)), float(match.group(2))
    raise ValueError(f"{path}: no macro with a SIZE")


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip(), file=sys.stderr)
        return 1
    macro, width, height = read_lef(sys.argv[2])
    reach = float(sys.argv[3]) if len(sys.argv) == 4 else 1.0

    units = None
    blocks = []
    hits = []
    section = None
    net = None
    seen_nets = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = UNITS.match(line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                seen_nets = True
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "components":
                match = PLACED.match(line)
                if match and match.group(2) == macro:
                    if match.group(5) not in ("N", "FN", "S", "FS"):
                        raise ValueError(f"{match.group(1)}: orientation {match.group(5)} is not read")
                    x, y = int(match.group(3)), int(match.group(4))
                    blocks.append((match.group(1), x, y, x + round(width * units), y + round(height * units)))

            if section == "nets":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                match = VIA.search(line)
                if match:
                    x, y = int(match.group(1)), int(match.group(2))
                    span = round(reach * units)
                    for name, x1, y1, x2, y2 in blocks:
                        if y1 <= y <= y2 and (x1 <= x <= x1 + span or x2 - span <= x <= x2):
                            hits.append((net, name, x / units, y / units))

    if units is None or not blocks or not seen_nets:
        raise ValueError(f"{sys.argv[1]}: no units, no {macro} instance or no NETS section")
    for net, name, x, y in hits:
        print(f"{net}\t{name}\t{x:.3f}\t{y:.3f}")
    print(f"{len(hits)} V6 vias within {reach} um inside an east or west edge of {len(blocks)} {macro} instances")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"edge_vias: {error}", file=sys.stderr)
        sys.exit(1)
