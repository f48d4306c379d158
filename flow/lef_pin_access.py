# ============================================================================
# lef_pin_access.py  Cut a block abstract's obstructions for pin access
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

DBU = 1000


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
# The kit's technology LEF says USEMINSPACING OBS OFF, so a router takes an
# obstruction as metal of its drawn width. The obstruction left beside a
# pin is the rest of the block's outline, wider than any width row of a
# spacing table, so its spacing is that of the table's widest row, at the
# parallel run length that the pin's cut gives. A layer without a table
# keeps its SPACING statement.
class Rules:
    def __init__(self):
        self.spacing = None
        self.lengths = [0.0]
        self.rows = []
        self.routing = False

    def obstruction_spacing(self, run):
        """Spacing from a wide obstruction along a run of the given length."""
        if not self.rows:
            return self.spacing
        widest = self.rows[-1][1]
        column = max(index for index, length in enumerate(self.lengths) if length <= run)
        return max(widest[column], self.spacing or 0.0)


def read_rules(tech_lef):
    """Spacing statement and spacing table of each routing layer."""
    rules = {}
    name = None
    table = None
    with open(tech_lef) as source:
        text = source.read()
    for line in text.split("\n"):
        words = line.split("#")[0].replace(";", " ; ").split()
        # A layer's own statement starts its line; LAYER inside a via or a
        # property definition is indented.
        if line.startswith("LAYER ") and len(words) >= 2:
            name, table = words[1], None
            rules[name] = Rules()
            continue
        if name is None or not words:
            continue
        if words[0] == "END" and words[1:2] == [name]:
            name = None
        elif words[0] == "TYPE":
            rules[name].routing = words[1] == "ROUTING"
        elif not rules[name].routing:
            continue
        elif words[0] == "SPACING" and rules[name].spacing is None:
            rules[name].spacing = float(words[1])
        elif words[0] == "SPACINGTABLE":
            table = []
        elif table is not None:
            table.extend(words)
            if ";" in words:
                tokens = table[:table.index(";")]
                table = None
                if tokens[:1] != ["PARALLELRUNLENGTH"]:
                    raise LefError("layer %s: a spacing table other than PARALLELRUNLENGTH is not handled" % name)
                width_at = tokens.index("WIDTH")
                lengths = [float(word) for word in tokens[1:width_at]]
                rows = []
                for chunk in " ".join(tokens[width_at:]).split("WIDTH")[1:]:
                    values = [float(word) for word in chunk.split()]
                    if len(values) != len(lengths) + 1:
                        raise LefError("layer %s: a spacing table row does not match its lengths" % name)
                    rows.append((values[0], values[1:]))
                rules[name].lengths = lengths
                rules[name].rows = sorted(rows)
                if rules[name].spacing is None:
                    rules[name].spacing = rows[0][1][0]
    return {layer: rule for layer, rule in rules.items() if rule.routing and rule.spacing is not None}


def routing_layer_above(rules, top_layer):
    """The next routing layer up from each routing layer, None for the
    highest that a parent routes on. The rules hold the layers in the
    technology LEF's order."""
    order = list(rules)
    if top_layer not in order:
        raise LefError("%s is not a routing layer of the technology LEF" % top_layer)
    order = order[:order.index(top_layer) + 1]
    return {layer: (order[index + 1] if index + 1 < len(order) else None) for index, layer in enumerate(order)}


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_layer_map(lyt):
    """LEF layer names to the GDS layer and datatype of their drawn shapes,
    from the kit's layer map."""
    with open(lyt) as source:
        text = source.read()
    drawn = {}
    for name, layer, datatype in re.findall(r"'(\w+?) : (\d+)/(\d+)'", text):
        drawn.setdefault(name, (int(layer), int(datatype)))
    if not drawn:
        raise LefError("no layer map in %s" % lyt)
    return drawn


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
    sides by the margin, and the length of the run from the edge to the
    pin's inner end."""
    gaps = {
        "west": box.left - outline.left,
        "east": outline.right - box.right,
        "south": box.bottom - outline.bottom,
        "north": outline.top - box.top,
    }
    side = min(gaps, key=gaps.get)
    if side == "west":
        return db.Box(outline.left, box.bottom - margin, box.right, box.top + margin), box.right - outline.left
    if side == "east":
        return db.Box(box.left, box.bottom - margin, outline.right, box.top + margin), outline.right - box.left
    if side == "south":
        return db.Box(box.left - margin, outline.bottom, box.right + margin, box.top), box.top - outline.bottom
    return db.Box(box.left - margin, box.bottom, box.right + margin, outline.top), outline.top - box.bottom


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", required=True, help="highest routing layer of a parent's signals and grid")
    parser.add_argument("--gds", help="the block's layout, whose metal inside a cut stays obstructed")
    parser.add_argument("--layer-map", help="the kit's layer map (.lyt)")
    parser.add_argument("--unrouted", action="store_true",
                        help="the abstract comes from a placed block with no layout to read")
    arguments = parser.parse_args()

    rules = read_rules(arguments.tech_lef)
    with open(arguments.lef) as source:
        lines = source.read().split("\n")
    size, pins, use, (first, last) = read_macro(lines)
    outline = db.Box(0, 0, round(size[0] * DBU), round(size[1] * DBU))
    obstructions = read_obstructions(lines, first, last)

    # A signal pin's cut runs from the outline edge to the pin's inner end,
    # widened by the obstruction spacing of its layer (see Rules) at the
    # cut's run length, so a wire of the pin's width that runs along it from
    # the edge keeps that spacing from the rest of the obstruction.
    #
    # A supply strap with a free routing layer above it is reached from
    # there, by vias inside the strap, and its cut is the strap alone. A
    # margin beside it would open a slot too narrow for any wire, since a
    # wire needs the wide-metal spacing from the strap and again from the
    # obstruction, and a global router counts such slots over the whole
    # block as capacity. A strap on the highest routing layer in use is
    # reached along its own layer, so its cut keeps the margin.
    above = routing_layer_above(rules, arguments.top_layer)
    cuts = {}
    margins = {}
    counts = {"signal": 0, "supply": 0}
    for pin, shapes in pins.items():
        supply = use[pin] in ("POWER", "GROUND")
        for layer, box in shapes:
            if layer not in rules:
                raise LefError("pin %s on %s, which is not a routing layer" % (pin, layer))
            if supply and above.get(layer) is not None and above[layer] not in obstructions:
                margin = 0
                cut = box
            elif supply:
                run = max(box.width(), box.height()) / DBU
                margin = round(rules[layer].obstruction_spacing(run) * DBU)
                cut = box.enlarged(margin, margin)
            else:
                _, run = edge_channel(box, outline, 0)
                margin = round(rules[layer].obstruction_spacing(run / DBU) * DBU)
                cut, _ = edge_channel(box, outline, margin)
            margins.setdefault(layer, set()).add(margin)
            cuts.setdefault(layer, db.Region()).insert(cut)
            counts["supply" if supply else "signal"] += 1

    # The cuts' margins reach past the pin onto the block's own metal, such
    # as a neighbour wire one track away. That metal goes back into the
    # obstruction as drawn, so that a router sees its true width and keeps
    # the spacing that applies to it, and the abstract bares nothing but
    # the pin shapes.
    kept = {}
    if arguments.unrouted == bool(arguments.gds and arguments.layer_map):
        raise LefError("give either --gds and --layer-map, or --unrouted")
    if arguments.unrouted:
        print("pin access: the block is not routed, and no layout is read for metal inside the cuts")
        cuts_with_layout = {}
    else:
        drawn = read_layer_map(arguments.layer_map)
        layout = db.Layout()
        layout.read(arguments.gds)
        if layout.top_cell() is None:
            raise LefError("%s has no top cell" % arguments.gds)
        scale = layout.dbu * DBU
        cuts_with_layout = cuts
    for layer, region in cuts_with_layout.items():
        if layer not in drawn:
            raise LefError("no GDS layer for %s in the layer map" % layer)
        index = layout.find_layer(*drawn[layer])
        if index is None:
            kept[layer] = db.Region()
            continue

        # Only the shapes that touch a cut are read, not the whole layer
        # of every tile.
        shapes = layout.top_cell().begin_shapes_rec(index)
        shapes.region = region.transformed(db.ICplxTrans(1.0 / scale))
        shapes = db.Region(shapes)
        if abs(scale - 1.0) > 1e-9:
            shapes = shapes.transformed(db.ICplxTrans(scale))
        pin_shapes = db.Region([box for pin_boxes in pins.values() for pin_layer, box in pin_boxes if pin_layer == layer])
        kept[layer] = ((shapes & region) - pin_shapes).merged()
        region -= kept[layer]
        cuts[layer] = region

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
    print("pin access: %d signal pin shapes run out to the edge, %d supply shapes cleared, "
          "%d block shapes kept inside the cuts, margins %s"
          % (counts["signal"], counts["supply"], sum(region.count() for region in kept.values()),
             ", ".join("%s %s um" % (layer, "/".join("%.3f" % (value / DBU) for value in sorted(margins[layer])))
                       for layer in sorted(margins))))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LefError, OSError, ValueError, IndexError) as error:
        print("pin access FAIL: %s" % error)
        sys.exit(1)
