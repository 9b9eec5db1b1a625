#!/usr/bin/env python3
# ============================================================================
# lef_pin_clearance.py
# Cut abstract obstructions back around edge pins
# ============================================================================
"""Usage: lef_pin_clearance.py IN.lef OUT.lef CLEARANCE_UM

The abstract merges the drawn shapes near the slice edge into obstruction
rectangles that cover the edge pins themselves. The top's router then reads
its own wire on a pin as a spacing fault against the obstruction. Each
obstruction rectangle on a pin's layer is cut around the pin, widened by the
clearance on every inner side.
"""

import re
import sys


def subtract(rect, hole):
    """Pieces of rect outside hole, as rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hx0 > x0:
        pieces.append((x0, y0, hx0, y1))
    if hx1 < x1:
        pieces.append((hx1, y0, x1, y1))
    mid_x0 = max(x0, hx0)
    mid_x1 = min(x1, hx1)
    if hy0 > y0:
        pieces.append((mid_x0, y0, mid_x1, hy0))
    if hy1 < y1:
        pieces.append((mid_x0, hy1, mid_x1, y1))
    return [p for p in pieces if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, clearance = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(source).read()

    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.M)
    if not size:
        sys.exit('lef_pin_clearance: no SIZE in ' + source)
    width, height = float(size.group(1)), float(size.group(2))

    # Pins on the north and south edges, by layer
    pins = {}
    for match in re.finditer(r'^\s*PIN (\S+)\n(.*?)^\s*END \1', text, re.M | re.S):
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r'\s*LAYER (\S+)', line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r'\s*RECT\s+(\S+) (\S+) (\S+) (\S+)', line)
            if found and layer:
                x0, y0, x1, y1 = map(float, found.groups())
                if y0 <= 1e-6 or y1 >= height - 1e-6:
                    pins.setdefault(layer, []).append((x0, y0, x1, y1))
    if not pins:
        sys.exit('lef_pin_clearance: no edge pins in ' + source)

    start = text.find('\n  OBS')
    if start < 0:
        sys.exit('lef_pin_clearance: no OBS in ' + source)
    end = text.index('\n  END', start + 1)
    lines = text[start:end].splitlines()

    output = []
    layer = None
    cut = 0
    for line in lines:
        found = re.match(r'\s*LAYER (\S+)', line)
        if found:
            layer = found.group(1)
            output.append(line)
            continue
        found = re.match(r'(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+)\s*;', line)
        if not found or layer not in pins:
            output.append(line)
            continue
        indent = found.group(1)
        pieces = [tuple(map(float, found.groups()[1:]))]
        for x0, y0, x1, y1 in pins[layer]:
            if y0 <= 1e-6:
                hole = (x0 - clearance, 0.0, x1 + clearance, y1 + clearance)
            else:
                hole = (x0 - clearance, y0 - clearance, x1 + clearance, height)
            next_pieces = []
            for piece in pieces:
                next_pieces.extend(subtract(piece, hole))
            pieces = next_pieces
        if len(pieces) != 1 or pieces[0] != tuple(map(float, found.groups()[1:])):
            cut += 1
        for x0, y0, x1, y1 in pieces:
            output.append('%sRECT  %.3f %.3f %.3f %.3f ;' % (indent, x0, y0, x1, y1))

    open(target, 'w').write(text[:start] + '\n'.join(output) + text[end:])
    print('lef_pin_clearance: %d obstruction rectangles cut around %d edge pins'
          % (cut, sum(len(p) for p in pins.values())))


if __name__ == '__main__':
    main()
