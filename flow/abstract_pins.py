#!/usr/bin/env python3
"""Opens the abstract's obstructions in front of each pin.

The router's abstract blocks every used layer over the whole die, pins included, so a
wire of the level above cannot reach a pin. Each pin gets a notch in the obstruction of
its own layer: its width plus a track on each side, from below the die edge up to a
spacing past the pin. The pins stand on every second track, so a notch holds only the
pin's own metal.

usage: abstract_pins.py IN.lef OUT.lef
"""
import re
import sys

PITCH = {"M1": 0.036, "M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}


def subtract(rect, hole):
    """Pieces of rect outside hole; rects are (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    band0, band1 = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        pieces.append((x0, band0, hx0, band1))
    if hx1 < x1:
        pieces.append((hx1, band0, x1, band1))
    return pieces


def main():
    text = open(sys.argv[1]).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit("abstract_pins: no SIZE in " + sys.argv[1])
    width, height = float(size.group(1)), float(size.group(2))

    # pin shapes by layer
    holes = {}
    count = 0
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", text, re.MULTILINE | re.DOTALL):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match and layer:
                x0, y0, x1, y1 = map(float, match.groups())
                pitch = PITCH.get(layer)
                if pitch is None:
                    sys.exit(f"abstract_pins: pin {pin.group(1)} on unknown layer {layer}")
                # notch towards the edge that the pin lies on
                if y0 <= 1e-6:
                    hole = (x0 - pitch, -1.0, x1 + pitch, y1 + pitch)
                elif y1 >= height - 1e-6:
                    hole = (x0 - pitch, y0 - pitch, x1 + pitch, height + 1.0)
                elif x0 <= 1e-6:
                    hole = (-1.0, y0 - pitch, x1 + pitch, y1 + pitch)
                elif x1 >= width - 1e-6:
                    hole = (x0 - pitch, y0 - pitch, width + 1.0, y1 + pitch)
                else:
                    sys.exit(f"abstract_pins: pin {pin.group(1)} is not on the boundary")
                holes.setdefault(layer, []).append(hole)
                count += 1
    if count == 0:
        sys.exit("abstract_pins: no signal pins found")

    # obstructions, with the pins' layers cut
    start = text.find("  OBS")
    end = text.find("  END", start)
    if start < 0 or end < 0:
        sys.exit("abstract_pins: no OBS section")
    lines = ["  OBS"]
    layer = None
    for line in text[start:end].splitlines()[1:]:
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            lines.append(line)
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if not match:
            if line.strip():
                sys.exit("abstract_pins: unparsed OBS line: " + line)
            continue
        pieces = [tuple(map(float, match.groups()))]
        for hole in holes.get(layer, []):
            pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
        for x0, y0, x1, y1 in pieces:
            lines.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    open(sys.argv[2], "w").write(text[:start] + "\n".join(lines) + "\n" + text[end:])
    print(f"abstract_pins: {count} pin shapes opened on {', '.join(sorted(holes))}")


main()
