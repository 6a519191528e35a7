#!/usr/bin/env python3
# ==============================================================================
# abstract_pins.py  Obstructions cleared around an abstract's pins
# ==============================================================================
"""write_abstract_lef bloats the block's shapes into obstructions, and near a
pin the bloat of the pin's own wire can cover the pin: in partition run 18,
M5 obstructions covered all but 53 nm of cfg_wdata[10], and the top's pin
access found no access point there (DRT-0073). This rewrites the LEF in
place with every obstruction rectangle on a pin's layer cut back from the
signal pin by the layer's minimum spacing. A routed block keeps other nets at least
that far from the pin's metal, so the cleared area holds only the pin's own
net.

Along the pin's length the cut reaches the layer's end-of-line keep-out
(LEF58_EOLKEEPOUT, its forward extension) where that is longer. On top run
28, the router left 20 Lef58EolKeepOut markers on M5 where a top wire ended
on the inner end of a partition pin: the obstruction of the partition's own
wire, 24 nm beyond the pin, lay inside the keep-out's 48 nm. In the layout
that obstruction is the pin's own net, so it is cleared like the rest.

Usage: abstract_pins.py TECH_LEF BLOCK_LEF
Status 0 on success, 1 when a pin or obstruction could not be read."""

import re
import sys

RECT = re.compile(r'^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$')
LAYER = re.compile(r'^\s*LAYER\s+(\S+)\s*;')


def layer_spacing(tech_lef):
    spacing = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) == 2 and words[0] == 'LAYER':
            layer = words[1]
        elif layer and len(words) >= 3 and words[0] == 'SPACING' and words[2] == ';':
            spacing.setdefault(layer, float(words[1]))
        elif len(words) == 2 and words[0] == 'END' and words[1] == layer:
            layer = None
    return spacing


def layer_eol_keepout(tech_lef):
    """Longest forward extension of each layer's LEF58_EOLKEEPOUT rules."""
    keepout = {}
    layer = None
    rule = re.compile(r'EOLKEEPOUT\s+([\d.]+)\s+EXTENSION\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)')
    text = open(tech_lef).read()
    for block in re.finditer(r'^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        layer = block.group(1)
        for match in rule.finditer(block.group(2)):
            keepout[layer] = max(keepout.get(layer, 0.0), float(match.group(4)))
    return keepout


def subtract(rect, hole):
    """Pieces of RECT outside HOLE, all rectangles (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    low, high = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        pieces.append((x0, low, hx0, high))
    if hx1 < x1:
        pieces.append((hx1, low, x1, high))
    return pieces


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    tech_lef, block_lef = sys.argv[1:]
    spacing = layer_spacing(tech_lef)
    keepout = layer_eol_keepout(tech_lef)
    lines = open(block_lef).read().split('\n')

    # Pin shapes by layer
    holes = {}
    section = None
    layer = None
    use = None
    for line in lines:
        words = line.split()
        if words[:1] == ['PIN']:
            section = 'pin'
            use = None
        elif words[:1] == ['USE'] and section == 'pin':
            use = words[1]
        elif words[:1] == ['OBS']:
            section = 'obs'
        elif words[:1] == ['END'] and section == 'pin' and len(words) == 2 and words[1] != 'PORT':
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section == 'pin' and use not in ('POWER', 'GROUND'):
            if layer not in spacing:
                print(f'FAIL abstract_pins: no spacing for pin layer {layer} in {tech_lef}')
                return 1
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            gap = spacing[layer]
            reach = max(gap, keepout.get(layer, 0.0))
            if y1 - y0 > x1 - x0:
                holes.setdefault(layer, []).append((x0 - gap, y0 - reach, x1 + gap, y1 + reach))
            else:
                holes.setdefault(layer, []).append((x0 - reach, y0 - gap, x1 + reach, y1 + gap))
    if not holes:
        print(f'FAIL abstract_pins: no pin shapes read from {block_lef}')
        return 1

    # Obstructions cut back from them
    written = []
    section = None
    layer = None
    cut = 0
    for line in lines:
        words = line.split()
        if words[:1] == ['OBS']:
            section = 'obs'
        elif words == ['END'] and section == 'obs':
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if section == 'obs' and match and layer in holes:
            indent = match.group(1)
            pieces = [tuple(map(float, match.groups()[1:]))]
            for hole in holes[layer]:
                pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
            pieces = [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]
            if pieces != [tuple(map(float, match.groups()[1:]))]:
                cut += 1
            written += [f'{indent}RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;' for x0, y0, x1, y1 in pieces]
            continue
        written.append(line)

    open(block_lef, 'w').write('\n'.join(written))
    count = sum(len(shapes) for shapes in holes.values())
    reaches = ', '.join(f'{layer} {keepout[layer]:.3f}' for layer in sorted(holes) if layer in keepout)
    print(f'PASS abstract_pins: {count} pin shapes, {cut} obstruction rectangles cut back'
          f' (end-of-line reach {reaches or "none"})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
