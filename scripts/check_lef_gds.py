# ============================================================================
# check_lef_gds.py  Hand-off LEF held against the merged GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Every statement of the macro must be known here, so a line that is not
# understood stops the check rather than dropping a pin or an obstruction.
PIN_KEYWORDS = ("DIRECTION", "USE", "SHAPE", "ANTENNA")
MACRO_KEYWORDS = ("CLASS", "FOREIGN", "SYMMETRY", "SITE")
HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")


def read_lef(path, design):
    macro = {"origin": (0.0, 0.0), "size": None, "pins": {}, "uses": {}, "obstructions": {}}
    found = False
    block = []
    shapes = None
    layer = None
    pin = None
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            head = words[0]
            where = "%s:%d" % (path, number)
            state = block[-1] if block else None

            if head == "END":
                if not block:
                    if words[1:2] == ["LIBRARY"]:
                        continue
                    raise LefError("%s: END outside any block" % where)
                closed = block.pop()
                if closed in ("PORT", "OBS"):
                    shapes, layer = None, None
                elif closed == "PIN":
                    pin = None
                continue

            if state is None:
                if head in HEADER_KEYWORDS:
                    continue
                if head == "UNITS":
                    block.append("UNITS")
                    continue
                if head == "MACRO":
                    if words[1] != design:
                        raise LefError("%s: macro %s, expected %s" % (where, words[1], design))
                    found = True
                    block.append("MACRO")
                    continue
            elif state == "UNITS":
                if head in ("DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
                    continue
            elif state == "MACRO":
                if head in MACRO_KEYWORDS:
                    continue
                if head == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                    continue
                if head == "SIZE" and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                    continue
                if head == "PIN":
                    pin = words[1]
                    if pin in macro["pins"]:
                        raise LefError("%s: pin %s given twice" % (where, pin))
                    macro["pins"][pin] = {}
                    block.append("PIN")
                    continue
                if head == "OBS":
                    shapes = macro["obstructions"]
                    block.append("OBS")
                    continue
            elif state == "PIN":
                if head == "USE":
                    macro["uses"][pin] = words[1]
                    continue
                if head.startswith(PIN_KEYWORDS):
                    continue
                if head == "PORT":
                    shapes = macro["pins"][pin]
                    block.append("PORT")
                    continue
            elif state in ("PORT", "OBS"):
                if head == "LAYER":
                    layer = words[1]
                    shapes.setdefault(layer, [])
                    continue
                if head == "RECT" and layer is not None:
                    values = [float(word) for word in words[1:5]]
                    shapes[layer].append(tuple(values))
                    continue
                if head == "POLYGON" and layer is not None:
                    values = [float(word) for word in words[1:] if word != ";"]
                    shapes[layer].append(tuple(values))
                    continue
            raise LefError("%s: statement not understood: %s" % (where, line))

    if not found:
        raise LefError("%s has no macro %s" % (path, design))
    if macro["size"] is None:
        raise LefError("macro %s has no SIZE" % design)
    return macro


def read_layer_map(lyt):
    """LEF layer names to GDS (layer, datatype), from the kit's layer map."""
    with open(lyt) as source:
        text = source.read()
    drawn, pins, labels = {}, {}, {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+?)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text):
        target = {"": drawn, ".PIN": pins, ".LABEL": labels}[purpose]
        target.setdefault(name, (int(layer), int(datatype)))
    if not drawn:
        raise LefError("no layer map in %s" % lyt)
    return drawn, pins, labels


def read_stack(tech_lef):
    """Routing and cut layers of the technology LEF, bottom up."""
    stack = []
    name = None
    with open(tech_lef) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[1] != "LEF58_TYPE":
                name = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and name is not None:
                if words[1] in ("ROUTING", "CUT"):
                    stack.append((name, words[1]))
                name = None
    return stack


def read_spacing(tech_lef):
    """Spacing rules of each routing layer: the minimum spacing, and from
    the parallel-run spacing table the width from which metal is wide, the
    run lengths and the wide row's spacings."""
    rules = {}
    name = None
    words = []
    with open(tech_lef) as source:
        for line in source:
            if line.startswith("LAYER "):
                name = line.split()[1]
                rules[name] = {"kind": None, "spacing": None, "table": None}
                continue
            if name is None:
                continue
            text = line.split("#")[0].replace(";", " ; ").split()
            if text[:1] == ["TYPE"]:
                rules[name]["kind"] = text[1]
            elif text[:1] == ["END"] and text[1:2] == [name]:
                name = None
            elif text[:1] == ["SPACING"] and rules[name]["spacing"] is None:
                rules[name]["spacing"] = float(text[1])
            elif text[:1] == ["SPACINGTABLE"] or words:
                words.extend(text)
                if ";" in words:
                    table = words[:words.index(";")]
                    words = []
                    if rules[name]["kind"] != "ROUTING":
                        continue
                    if table[1:2] != ["PARALLELRUNLENGTH"]:
                        raise LefError("layer %s: spacing table %s not understood" % (name, " ".join(table[:3])))
                    rows = " ".join(table[2:]).split("WIDTH")
                    lengths = [float(value) for value in rows[0].split()]
                    wide = [float(value) for value in rows[-1].split()]
                    if len(rows) < 3 or len(wide) != len(lengths) + 1:
                        raise LefError("layer %s: spacing table rows not understood" % name)
                    rules[name]["table"] = (wide[0], lengths, wide[1:])
                    if rules[name]["spacing"] is None:
                        rules[name]["spacing"] = float(rows[1].split()[1])
    return {layer: rule for layer, rule in rules.items()
            if rule["kind"] == "ROUTING" and rule["spacing"] is not None}


def wide_spacing(rule, run):
    """Spacing from wide metal along a parallel run of the given length,
    and the width from which metal is wide; the minimum spacing for a layer
    without a table."""
    if rule["table"] is None:
        return rule["spacing"], None
    width, lengths, spacings = rule["table"]
    column = max(index for index, length in enumerate(lengths) if length <= run)
    return max(spacings[column], rule["spacing"]), width


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def lef_box(values, origin, dbu):
    if len(values) != 4:
        raise LefError("polygon pins and obstructions are not compared: %s" % (values,))
    x1, y1, x2, y2 = values
    return db.Box(round((x1 + origin[0]) / dbu), round((y1 + origin[1]) / dbu),
                  round((x2 + origin[0]) / dbu), round((y2 + origin[1]) / dbu))


def show(box, dbu):
    return "(%.3f %.3f %.3f %.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def wide_part(region, width):
    """The parts of an obstruction at least the given width across."""
    if width is None:
        return region
    half = int(width // 2) + 1
    return region.sized(-half).sized(half) & region


def edge_path(box, outline, margin):
    """The pin shape run out to its nearest outline edge, widened on each
    side by the margin, and the name of that edge."""
    gaps = {
        "west": box.left - outline.left,
        "east": outline.right - box.right,
        "south": box.bottom - outline.bottom,
        "north": outline.top - box.top,
    }
    side = min(gaps, key=gaps.get)
    if side == "west":
        return db.Box(outline.left, box.bottom - margin, box.right, box.top + margin), side
    if side == "east":
        return db.Box(box.left, box.bottom - margin, outline.right, box.top + margin), side
    if side == "south":
        return db.Box(box.left - margin, outline.bottom, box.right + margin, box.top), side
    return db.Box(box.left - margin, box.bottom, box.right + margin, outline.top), side


def supply_names(layout, top, drawn, labels, layer_name, stack, boxes):
    """Net names of pin shapes that carry no label, found through their
    connection to a labelled shape. The stack below the pin layer is added
    one cut and metal at a time until every shape is named."""
    names = [name for name, _ in stack]
    index = names.index(layer_name)
    dbu = layout.dbu
    found = {}
    for depth in range(0, index // 2 + 1):
        extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        metal = extractor.make_layer(layout.layer(*drawn[layer_name]), "metal")
        text = extractor.make_text_layer(layout.layer(*labels[layer_name]), "text")
        extractor.connect(metal)
        extractor.connect(metal, text)
        upper = metal
        for step in range(depth):
            cut_name, lower_name = names[index - 2 * step - 1], names[index - 2 * step - 2]
            if cut_name not in drawn or lower_name not in drawn:
                break
            cut = extractor.make_layer(layout.layer(*drawn[cut_name]), "cut%d" % step)
            lower = extractor.make_layer(layout.layer(*drawn[lower_name]), "lower%d" % step)
            extractor.connect(cut)
            extractor.connect(lower)
            extractor.connect(upper, cut)
            extractor.connect(cut, lower)
            upper = lower
        extractor.extract_netlist()
        for box in boxes:
            net = extractor.probe_net(metal, db.DPoint(box.center().x * dbu, box.center().y * dbu))
            name = net.expanded_name() if net is not None else ""
            if name and not name.startswith("$"):
                found[box] = name
        if len(found) == len(boxes):
            break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--supply-layer", required=True, help="layer of the supply straps")
    parser.add_argument("--top-layer", required=True, help="highest routing layer of a parent's signals and grid")
    arguments = parser.parse_args()

    failures = []

    def verdict(item, problems, detail):
        status = "FAIL" if problems else "PASS"
        print("VIEW %-14s %s  %s" % (item, status, detail))
        for problem in problems[:12]:
            print("VIEW %-14s   %s" % (item, problem))
        if len(problems) > 12:
            print("VIEW %-14s   and %d more" % (item, len(problems) - 12))
        if problems:
            failures.append(item)

    macro = read_lef(arguments.lef, arguments.design)
    drawn, pin_layers, label_layers = read_layer_map(arguments.layer_map)
    stack = read_stack(arguments.tech_lef)
    kinds = dict(stack)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.design)
    if top is None:
        raise LefError("%s has no cell %s" % (arguments.gds, arguments.design))
    dbu = layout.dbu
    origin = (-macro["origin"][0], -macro["origin"][1])

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    width, height = macro["size"]
    outline = lef_box((0.0, 0.0, width, height), origin, dbu)
    problems = []
    if "DIEAREA" not in drawn:
        raise LefError("the layer map has no DIEAREA layer")
    die_index = layout.find_layer(*drawn["DIEAREA"])
    die_shapes = list(top.shapes(die_index).each()) if die_index is not None else []
    if len(die_shapes) != 1:
        problems.append("the GDS has %d die-area shapes, expected one" % len(die_shapes))
    else:
        die = die_shapes[0].bbox()
        if die != outline:
            problems.append("LEF outline %s, GDS die area %s" % (show(outline, dbu), show(die, dbu)))
    if not top.bbox().inside(outline):
        problems.append("GDS extent %s lies outside the LEF outline %s" % (show(top.bbox(), dbu), show(outline, dbu)))
    verdict("outline", problems, "LEF %.3f x %.3f um" % (width, height))

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    lef_pins = set()
    for name, layers in macro["pins"].items():
        if not layers:
            failures.append("pins")
            print("VIEW pins           FAIL  pin %s has no shape" % name)
        for layer, rects in layers.items():
            for values in rects:
                lef_pins.add((name, layer, lef_box(values, origin, dbu)))

    gds_pins = set()
    unnamed = []
    labelled = 0
    for layer, (number, datatype) in sorted(pin_layers.items()):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        texts = []
        if layer in label_layers:
            label_index = layout.find_layer(*label_layers[layer])
            if label_index is not None:
                texts = [(shape.text.trans.disp, shape.text.string)
                         for shape in top.shapes(label_index).each() if shape.is_text()]
        by_point = {}
        for point, string in texts:
            by_point.setdefault((point.x, point.y), set()).add(string)
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                unnamed.append((layer, box, "pin shape is not a rectangle"))
                continue
            names = set()
            for (x, y), strings in by_point.items():
                if box.contains(db.Point(x, y)):
                    names |= strings
            if len(names) == 1:
                gds_pins.add((names.pop(), layer, box))
                labelled += 1
            elif len(names) > 1:
                unnamed.append((layer, box, "labels %s" % " ".join(sorted(names))))
            else:
                unnamed.append((layer, box, None))

    # Supply straps carry one label a net, so the other straps are named
    # by their connection to it.
    problems = []
    unresolved = [entry for entry in unnamed if entry[2] is None]
    for layer in sorted({entry[0] for entry in unresolved}):
        boxes = [entry[1] for entry in unresolved if entry[0] == layer]
        found = supply_names(layout, top, drawn, label_layers, layer, stack, boxes)
        for box in boxes:
            if box in found:
                gds_pins.add((found[box], layer, box))
            else:
                problems.append("GDS pin shape on %s at %s has no name" % (layer, show(box, dbu)))
    for layer, box, reason in unnamed:
        if reason is not None:
            problems.append("GDS pin shape on %s at %s: %s" % (layer, show(box, dbu), reason))

    only_lef = sorted(lef_pins - gds_pins, key=lambda item: (item[0], item[1]))
    only_gds = sorted(gds_pins - lef_pins, key=lambda item: (item[0], item[1]))
    for name, layer, box in only_lef:
        problems.append("LEF pin %s on %s at %s has no GDS pin shape" % (name, layer, show(box, dbu)))
    for name, layer, box in only_gds:
        problems.append("GDS pin %s on %s at %s is not in the LEF" % (name, layer, show(box, dbu)))
    if not lef_pins:
        problems.append("the LEF has no pin shapes")
    supplies = sorted({name for name, layer, box in lef_pins if name in ("VDD", "VSS")})
    verdict("pins", problems, "%d pins, %d shapes in the LEF, %d in the GDS (%d labelled), supplies %s"
            % (len(macro["pins"]), len(lef_pins), len(gds_pins), labelled, " ".join(supplies) or "none"))

    # ------------------------------------------------------------------------
    # Obstructions
    # ------------------------------------------------------------------------
    # Every routing layer with shapes in the GDS must be obstructed over
    # them, pins aside. A cut layer is covered by its own obstruction or by
    # those of the routing layers next to it.
    def covered(layer, index):
        rects = [lef_box(values, origin, dbu) for values in macro["obstructions"].get(layer, [])]
        if not rects:
            return False
        extent = top.bbox(index)
        if any(extent.inside(rect) for rect in rects):
            return True
        region = db.Region(top.begin_shapes_rec(index))
        region -= db.Region(rects)
        region -= db.Region([box for name, pin_layer, box in lef_pins if pin_layer == layer])
        return region.is_empty()

    problems = []
    used = []
    names = [name for name, _ in stack]
    for position, (layer, kind) in enumerate(stack):
        if layer not in drawn:
            continue
        index = layout.find_layer(*drawn[layer])
        if index is None or top.bbox(index).empty():
            continue
        used.append(layer)
        if covered(layer, index):
            continue
        if kind == "CUT":
            neighbours = [names[i] for i in (position - 1, position + 1)
                          if 0 <= i < len(names) and kinds[names[i]] == "ROUTING"]
            if neighbours and all(neighbour in drawn and covered(neighbour, layout.find_layer(*drawn[neighbour]))
                                  for neighbour in neighbours):
                continue
        problems.append("%s is used in the GDS and not obstructed in the LEF" % layer)
    if not used:
        problems.append("no LEF layer has shapes in the GDS")
    verdict("obstructions", problems, "layers used %s" % " ".join(used))

    # ------------------------------------------------------------------------
    # Pin access
    # ------------------------------------------------------------------------
    # A signal pin shape must have a path to its nearest outline edge on its
    # own layer, as wide as the shape plus the layer's minimum spacing on
    # each side, that no obstruction on that layer overlaps. The kit takes
    # an obstruction as metal of its drawn width (USEMINSPACING OBS OFF),
    # so the path widened by the wide-metal spacing, at the path's length,
    # must also clear every part of the obstruction that is wide. The
    # supply straps must be POWER and GROUND pins, no obstruction on their
    # layer may overlap them, and none that is wide may come within the
    # wide-metal spacing at the strap's length.
    spacing = read_spacing(arguments.tech_lef)
    blocked = {layer: db.Region([lef_box(values, origin, dbu) for values in rects]).merged()
               for layer, rects in macro["obstructions"].items()}
    wide_blocked = {}

    def wide_obstruction(layer, width):
        if (layer, width) not in wide_blocked:
            wide_blocked[(layer, width)] = wide_part(blocked.get(layer, db.Region()),
                                                     None if width is None else width / dbu)
        return wide_blocked[(layer, width)]
    problems = []
    signal_shapes = 0
    for name, layers in sorted(macro["pins"].items()):
        if macro["uses"].get(name, "SIGNAL") in ("POWER", "GROUND"):
            continue
        for layer, rects in sorted(layers.items()):
            if layer not in spacing:
                problems.append("pin %s on %s: no spacing for the layer in the technology LEF" % (name, layer))
                continue
            margin = round(spacing[layer]["spacing"] / dbu)
            for values in rects:
                box = lef_box(values, origin, dbu)
                path, side = edge_path(box, outline, margin)
                overlap = blocked.get(layer, db.Region()) & db.Region(path)
                signal_shapes += 1
                if not overlap.is_empty():
                    problems.append("pin %s on %s at %s: the path to the %s edge is obstructed at %s"
                                    % (name, layer, show(box, dbu), side, show(overlap.bbox(), dbu)))
                    continue
                run = max(path.width(), path.height()) * dbu
                wide, width = wide_spacing(spacing[layer], run)
                path, side = edge_path(box, outline, round(wide / dbu))
                overlap = wide_obstruction(layer, width) & db.Region(path)
                if not overlap.is_empty():
                    problems.append("pin %s on %s at %s: wide obstruction within %.3f um of the path to the %s edge at %s"
                                    % (name, layer, show(box, dbu), wide, side, show(overlap.bbox(), dbu)))

    # A strap with a free routing layer above it, up to the parent's highest
    # layer, is reached from there by vias inside it, so only the strap
    # itself must be clear.
    supply = arguments.supply_layer
    routing = [name for name, kind in stack if kind == "ROUTING"]
    reached_from_above = False
    if arguments.top_layer not in routing or supply not in routing:
        problems.append("%s or %s is not a routing layer of the technology LEF" % (arguments.top_layer, supply))
    elif routing.index(supply) < routing.index(arguments.top_layer):
        reached_from_above = routing[routing.index(supply) + 1] not in macro["obstructions"]
    uses = {}
    strap_count = 0
    for name, layers in sorted(macro["pins"].items()):
        if supply not in layers:
            continue
        use = macro["uses"].get(name, "SIGNAL")
        if use not in ("POWER", "GROUND"):
            problems.append("pin %s on the supply layer %s is USE %s, not POWER or GROUND" % (name, supply, use))
            continue
        uses.setdefault(use, []).append(name)
        for values in layers[supply]:
            box = lef_box(values, origin, dbu)
            strap_count += 1
            overlap = blocked.get(supply, db.Region()) & db.Region(box)
            if not overlap.is_empty():
                problems.append("%s pin %s on %s at %s is obstructed at %s"
                                % (use, name, supply, show(box, dbu), show(overlap.bbox(), dbu)))
                continue
            if supply not in spacing:
                problems.append("supply layer %s has no spacing in the technology LEF" % supply)
                continue
            if reached_from_above:
                continue
            wide, width = wide_spacing(spacing[supply], max(box.width(), box.height()) * dbu)
            margin = round(wide / dbu)
            overlap = wide_obstruction(supply, width) & db.Region(box.enlarged(margin, margin))
            if not overlap.is_empty():
                problems.append("%s pin %s on %s at %s: wide obstruction within %.3f um at %s"
                                % (use, name, supply, show(box, dbu), wide, show(overlap.bbox(), dbu)))
    for use in ("POWER", "GROUND"):
        if use not in uses:
            problems.append("no USE %s pin on %s" % (use, supply))
    if not signal_shapes:
        problems.append("the LEF has no signal pin shapes")
    verdict("access", problems, "%d signal pin shapes, %d supply shapes on %s (%s)"
            % (signal_shapes, strap_count, supply,
               ", ".join("%s %s" % (use, " ".join(names)) for use, names in sorted(uses.items()))))

    if failures:
        print("LEF-GDS FAIL %s (%s)" % (arguments.design, ", ".join(dict.fromkeys(failures))))
        return 1
    print("LEF-GDS PASS %s" % arguments.design)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LefError, OSError, RuntimeError, ValueError, IndexError) as error:
        print("LEF-GDS FAIL: %s" % error)
        sys.exit(1)
