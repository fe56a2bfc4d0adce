# ============================================================================
# slice_lef.py  slice abstract with open ways into its pins
# ============================================================================

# Run as: python3 slice_lef.py SLICE.lef OUT.lef
#
# The slice's abstract covers M1 to M6 with one obstruction that reaches
# 23 nm past the outline and over every pin, so the router finds no legal
# way into the pins from the strip. The metal obstructions above M2 are
# clipped to the outline, since the slice draws no metal past it there, and
# the M5 obstruction is opened over each M5 pin, out to the edge. The opening
# leaves 0.072 um to either side of the pin, the M5 spacing to wide metal,
# which the router applies to an obstruction. The slice's own M5 wires keep
# 0.024 um from its pins, so a wire that covers a pin keeps it from them too.
# M1 and M2 keep their reach, which the slice's own supply rails fill.
import re
import sys

SPACING = {"M5": 0.072}
CLIPPED = {"M3", "M4", "M5", "M6"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
width, height = float(size.group(1)), float(size.group(2))

pins = []
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body):
        if layer in SPACING and "USE SIGNAL" in body:
            pins.append((layer, float(x0), float(y0), float(x1), float(y1)))


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    h0, g0, h1, g1 = hole
    if h0 >= x1 or h1 <= x0 or g0 >= y1 or g1 <= y0:
        return [rect]
    pieces = []
    if g0 > y0:
        pieces.append((x0, y0, x1, g0))
    if g1 < y1:
        pieces.append((x0, g1, x1, y1))
    if h0 > x0:
        pieces.append((x0, max(y0, g0), h0, min(y1, g1)))
    if h1 < x1:
        pieces.append((h1, max(y0, g0), x1, min(y1, g1)))
    return pieces


def rewrite(match):
    layer = match.group(1)
    rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2))]
    if layer in CLIPPED:
        rects = [(max(0.0, x0), max(0.0, y0), min(width, x1), min(height, y1)) for x0, y0, x1, y1 in rects]
    if layer in SPACING:
        spacing = SPACING[layer]
        for pin_layer, x0, y0, x1, y1 in pins:
            if pin_layer != layer:
                continue
            low = 0.0 if y0 < height / 2 else y0
            high = y1 if y0 < height / 2 else height
            hole = (x0 - spacing, low, x1 + spacing, high)
            rects = [piece for rect in rects for piece in subtract(rect, hole)]
    lines = [f"    LAYER {layer} ;"]
    lines += [f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects if x1 > x0 and y1 > y0]
    return "\n".join(lines) + "\n"


obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
body = re.sub(r"    LAYER (\S+) ;\n((?:\s*RECT[^\n]*\n)+)", rewrite, obstruction.group(1) + "\n")
text = text[:obstruction.start(1)] + body.rstrip("\n") + text[obstruction.end(1):]
open(target, "w").write(text)
print(f"slice_lef: {len(pins)} pins opened in {target}")
