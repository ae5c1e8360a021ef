#!/usr/bin/env python3
"""Write the pin list of a placed or routed level from its DEF: one line a
pin, with its name, direction, use, layer, the edge that it stands on, and
the centre of its placed shape in um, sorted by edge and position.

Usage: pin_list.py LEVEL.def OUT.tsv

Fails (exit 1) on a DEF without a die area, units or pins, on a pin
without a layer or placement, on a pin line that it cannot read, or on a
pin that stands on no edge of the die. Revision B's pin list is compared
with revision A's from these files.
"""
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)\s*;")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
USE = re.compile(r"\+\s+USE\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"FAIL pin list: {message}")
    sys.exit(1)


def pins_of(path):
    units = die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if units is None and (match := UNITS.match(line)):
                units = int(match.group(1))
                continue
            if die is None and (match := DIE.match(line)):
                die = tuple(int(value) for value in match.groups())
                continue
            if line.startswith("PINS "):
                in_pins = True
                continue
            if not in_pins:
                continue
            if line.startswith("END PINS"):
                break
            text = line.strip()
            if not text:
                continue
            if text.startswith("-"):
                match = PIN.match(line)
                if not match:
                    fail(f"unread pin line: {text}")
                current = {"name": match.group(1), "rest": match.group(3)}
                pins.append(current)
            elif current is not None:
                current["rest"] += " " + text
            else:
                fail(f"unread line in PINS: {text}")
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    if not pins:
        fail(f"{path} has no pins")
    return units, die, pins


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_list.py LEVEL.def OUT.tsv")
    units, die, pins = pins_of(sys.argv[1])
    x0, y0, x1, y1 = die
    rows = []
    for pin in pins:
        rest = pin["rest"]
        direction = DIRECTION.search(rest)
        use = USE.search(rest)
        layer = LAYER.search(rest)
        placed = PLACED.search(rest)
        if not (direction and layer and placed):
            fail(f"pin {pin['name']} has no direction, layer or placement")
        px, py = int(placed.group(1)), int(placed.group(2))
        lx0, ly0, lx1, ly1 = (int(layer.group(index)) for index in range(2, 6))
        orient = placed.group(3)
        # The shape's offsets turn with the pin's orientation
        if orient in ("N", "FN", "S", "FS"):
            cx, cy = px + (lx0 + lx1) / 2, py + (ly0 + ly1) / 2
        else:
            cx, cy = px + (ly0 + ly1) / 2, py + (lx0 + lx1) / 2
        reach = max(abs(lx1 - lx0), abs(ly1 - ly0))
        if abs(cy - y1) <= reach:
            edge = "north"
        elif abs(cy - y0) <= reach:
            edge = "south"
        elif abs(cx - x1) <= reach:
            edge = "east"
        elif abs(cx - x0) <= reach:
            edge = "west"
        else:
            fail(f"pin {pin['name']} at ({cx / units}, {cy / units}) um stands on no edge")
        position = cx if edge in ("north", "south") else cy
        rows.append((edge, position, pin["name"], direction.group(1), use.group(1) if use else "SIGNAL",
                     layer.group(1), cx / units, cy / units))
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
    with open(sys.argv[2], "w") as out:
        out.write(f"# pins of {sys.argv[1]}, die ({x0 / units}, {y0 / units}) to ({x1 / units}, {y1 / units}) um\n")
        out.write("name\tdirection\tuse\tlayer\tedge\tx_um\ty_um\n")
        for edge, _, name, direction, use, layer, x, y in rows:
            out.write(f"{name}\t{direction}\t{use}\t{layer}\t{edge}\t{x:.3f}\t{y:.3f}\n")
    counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in order}
    print(f"PIN LIST: {len(rows)} pins, " + ", ".join(f"{counts[edge]} {edge}" for edge in order))


if __name__ == "__main__":
    main()
