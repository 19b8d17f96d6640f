#!/usr/bin/env python3
"""Pin order of a level from its LEF abstract: python3 pin_order.py LEF > PINS"""

import sys
from collections import defaultdict


def read_macro(path):
    name = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and name is None:
                name = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
    if name is None or size is None:
        sys.exit(f"{path}: no MACRO with a SIZE")
    return name, size, pins


def layer_number(layer):
    digits = "".join(character for character in layer if character.isdigit())
    return int(digits) if digits else 0


# The nearest edge to the shape's centre, and the distance along that edge from its west or
# south end
def edge_of(rect, size):
    layer, x0, y0, x1, y1 = rect
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    width, height = size
    distances = {"W": x, "E": width - x, "S": y, "N": height - y}
    edge = min(distances, key=distances.get)
    offset = x if edge in "NS" else y
    return edge, offset, x, y


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    name, size, pins = read_macro(sys.argv[1])

    signals = defaultdict(list)
    supplies = []
    for pin_name, pin in pins.items():
        if not pin["rects"]:
            sys.exit(f"{sys.argv[1]}: pin {pin_name} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((pin_name, pin))
            continue
        layers = ",".join(sorted({rect[0] for rect in pin["rects"]}))
        edge, offset, x, y = edge_of(pin["rects"][0], size)
        signals[edge].append((offset, pin_name, pin["direction"], layers, x, y))

    print(f"# {name}: {size[0]:.3f} x {size[1]:.3f} um, in the block's own frame")
    print("# signal pins by edge; index and offset count from the west end of N and S and the south end of E and W")
    print("# name direction layer edge index offset_um x_um y_um")
    for edge in "NESW":
        for index, (offset, pin_name, direction, layers, x, y) in enumerate(sorted(signals[edge]), 1):
            print(f"{pin_name} {direction} {layers} {edge} {index} {offset:.3f} {x:.3f} {y:.3f}")

    # Supply pins are straps. Only those on the pin's top layer are listed, where the level
    # above connects; the rail ends on M1 and M2 are left out. The abstract gives each strap
    # as its full length and a stub at each end. The stubs are dropped, since each lies across
    # its track and those along an edge would read as one more strap, and shapes on one track
    # are merged.
    print("# supply straps on the top supply layer: name direction layer orientation length_um x_um y_um")
    for pin_name, pin in sorted(supplies):
        top_layer = max((rect[0] for rect in pin["rects"]), key=layer_number)
        shapes = sorted({rect for rect in pin["rects"] if rect[0] == top_layer})
        tracks = {}
        for layer, x0, y0, x1, y1 in shapes:
            if any(other != (layer, x0, y0, x1, y1) and other[1] <= x0 and other[2] <= y0
                   and other[3] >= x1 and other[4] >= y1 for other in shapes):
                continue
            if x1 - x0 >= y1 - y0:
                key = (layer, "horizontal", y0, y1)
                low, high = x0, x1
            else:
                key = (layer, "vertical", x0, x1)
                low, high = y0, y1
            if key in tracks:
                tracks[key] = (min(tracks[key][0], low), max(tracks[key][1], high))
            else:
                tracks[key] = (low, high)
        for (layer, orientation, low_side, high_side), (start, end) in sorted(tracks.items()):
            middle = (low_side + high_side) / 2
            centre = (start + end) / 2
            x, y = (centre, middle) if orientation == "horizontal" else (middle, centre)
            print(f"{pin_name} {pin['direction']} {layer} {orientation} {end - start:.3f} {x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
