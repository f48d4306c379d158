# ============================================================================
# lef_pin_access.py  Cut a block abstract's obstructions for pin access
# ============================================================================

import argparse
import sys

import klayout.db as db

DBU = 1000


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
def read_spacing(tech_lef):
    """Minimum spacing of each layer: its SPACING statement, or the first
    entry of its spacing table."""
    spacing = {}
    name = None
    table = False
    with open(tech_lef) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[1] != "LEF58_TYPE":
                name, table = words[1], False
            elif name is None or name in spacing:
                continue
            elif words[:1] == ["SPACING"]:
                spacing[name] = float(words[1])
            elif words[:1] == ["SPACINGTABLE"]:
                table = True
            elif table and words[:1] == ["WIDTH"] and len(words) >= 3:
                spacing[name] = float(words[2])
    return spacing


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def to_box(values):
    return db.Box(*(round(value * DBU) for value in values))


def read_macro(lines):
    """Outline, pins and the line span of the OBS block."""
    size = None
    pins = {}
    pin = None
    use = {}
    layer = None
    in_port = False
    obs = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        head = words[0]
        if head == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif head == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise LefError("line %d: a macro origin other than 0 0 is not handled" % (number + 1))
        elif head == "PIN" and obs is None:
            pin = words[1]
            pins[pin] = []
            use[pin] = "SIGNAL"
        elif head == "USE" and pin is not None:
            use[pin] = words[1]
        elif head == "PORT":
            in_port = True
        elif head == "LAYER" and in_port:
            layer = words[1]
        elif head == "RECT" and in_port:
            pins[pin].append((layer, to_box([float(word) for word in words[1:5]])))
        elif head == "POLYGON" and in_port:
            raise LefError("line %d: polygon pin shapes are not handled" % (number + 1))
        elif head == "END" and len(words) >= 2 and words[1] == pin:
            pin = None
        elif head == "END" and in_port:
            in_port = False
        elif head == "OBS":
            obs = [number, None]
        elif head == "END" and obs is not None and obs[1] is None:
            obs[1] = number
    if size is None or obs is None or obs[1] is None:
        raise LefError("the abstract has no SIZE or no OBS block")
    return size, pins, use, obs


def read_obstructions(lines, first, last):
    shapes = {}
    layer = None
    for line in lines[first + 1:last]:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            shapes.setdefault(layer, db.Region())
        elif words[:1] == ["RECT"]:
            shapes[layer].insert(to_box([float(word) for word in words[1:5]]))
        elif words:
            raise LefError("obstruction statement not handled: %s" % line.strip())
    return shapes


# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
def edge_channel(box, outline, margin):
    """The pin shape run out to its nearest outline edge, widened on both
    sides by the margin."""
    gaps = {
        "west": box.left - outline.left,
        "east": outline.right - box.right,
        "south": box.bottom - outline.bottom,
        "north": outline.top - box.top,
    }
    side = min(gaps, key=gaps.get)
    if side == "west":
        return db.Box(outline.left, box.bottom - margin, box.right, box.top + margin)
    if side == "east":
        return db.Box(box.left, box.bottom - margin, outline.right, box.top + margin)
    if side == "south":
        return db.Box(box.left - margin, outline.bottom, box.right + margin, box.top)
    return db.Box(box.left - margin, box.bottom, box.right + margin, outline.top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()

    spacing = read_spacing(arguments.tech_lef)
    with open(arguments.lef) as source:
        lines = source.read().split("\n")
    size, pins, use, (first, last) = read_macro(lines)
    outline = db.Box(0, 0, round(size[0] * DBU), round(size[1] * DBU))
    obstructions = read_obstructions(lines, first, last)

    # Each cut is widened by the layer's minimum spacing, so a wire of the
    # pin's width that lands on it keeps that spacing from the obstruction.
    # Metal of other nets keeps the same spacing from the pin inside the
    # block, so the widening bares none of it.
    cuts = {}
    counts = {"signal": 0, "supply": 0}
    for pin, shapes in pins.items():
        supply = use[pin] in ("POWER", "GROUND")
        for layer, box in shapes:
            if layer not in spacing:
                raise LefError("pin %s on %s, which is not a routing layer" % (pin, layer))
            margin = round(spacing[layer] * DBU)
            cut = box.enlarged(margin, margin) if supply else edge_channel(box, outline, margin)
            cuts.setdefault(layer, db.Region()).insert(cut)
            counts["supply" if supply else "signal"] += 1

    # Obstructions after the cuts
    text = ["  OBS"]
    for layer, region in obstructions.items():
        if layer in cuts:
            region = (region - cuts[layer]).merged()
            rects = min((list(region.decompose_trapezoids_to_region(mode.to_i()).each())
                         for mode in (db.TrapezoidDecompositionMode.TD_htrapezoids,
                                      db.TrapezoidDecompositionMode.TD_vtrapezoids)), key=len)
        else:
            rects = list(region.each())
        text.append("    LAYER %s ;" % layer)
        for polygon in rects:
            if not polygon.is_box():
                raise LefError("obstruction on %s is not rectangular after the cuts" % layer)
            box = polygon.bbox()
            text.append("     RECT  %.3f %.3f %.3f %.3f ;" % (box.left / DBU, box.bottom / DBU,
                                                            box.right / DBU, box.top / DBU))

    header = "# Obstructions cut for pin access by flow/lef_pin_access.py"
    written = [header] + lines[:first] + text + lines[last:]
    with open(arguments.out, "w") as target:
        target.write("\n".join(written))
    print("pin access: %d signal pin shapes run out to the edge, %d supply shapes cleared, layers %s"
          % (counts["signal"], counts["supply"], " ".join(sorted(cuts))))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LefError, OSError, ValueError, IndexError) as error:
        print("pin access FAIL: %s" % error)
        sys.exit(1)
