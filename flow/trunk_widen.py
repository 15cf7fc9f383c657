# ============================================================================
# trunk_widen.py  Trunk segments left at minimum width drawn at the rule's
# ============================================================================

# On release 1.2's first layout the detailed router left one Metal2 segment of
# the clock trunk at the layer's default width, 0.20 um: a 1.68 um step
# from the Via2 under the 0.40 um Metal3 trunk to the Via1 onto the A pin of
# clkbuf_0_clk, drawn without the net's non-default rule. Routing the port
# net and the trunk again on their own (run gated-3, before sign-off run 14)
# drew the same step. Why the router leaves the rule off that step was not
# found.
#
# The script gives each such segment of the clk port net and the trunk net
# the rule's layer width, in place, where the widened shape keeps the rule's
# spacing to every other shape on its layer (other nets' wires and vias,
# special wires, pins and obstructions of the cells and macros). Nothing
# else in the wire changes: the wire is decoded and encoded again, and the
# two decodings must match except for the rule on the widened segments. It
# fails where a segment cannot be widened, or where the wire holds an
# opcode that it does not copy.
#
#   openroad -python flow/trunk_widen.py IN.odb OUT.odb   (IN may be a DEF test case)

import os
import sys

import odb
from openroad import Design, Tech


def finish(status, message=None):
    if message:
        print(message)
    sys.stdout.flush()
    os._exit(status)


if len(sys.argv) != 3:
    finish(1, "usage: trunk_widen.py IN.odb OUT.odb")
source, target = sys.argv[1], sys.argv[2]
if not os.path.isfile(source):
    finish(1, f"FAIL: {source} does not exist")

tech = Tech()
design = Design(tech)
if source.endswith(".def"):
    # A test case: a DEF read with the kit's LEFs
    lef = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef")
    tech.readLef(os.path.join(lef, "sg13g2_tech.lef"))
    tech.readLef(os.path.join(lef, "sg13g2_stdcell.lef"))
    design.readDef(source)
else:
    design.readDb(source)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

# Trunk nets, found as check_trunk.py finds them
port = block.findBTerm("clk")
if port is None or port.getNet() is None:
    finish(1, "FAIL: no net on port clk")
port_net = port.getNet()
loads = [iterm for iterm in port_net.getITerms() if iterm.isInputSignal()]
if len(loads) != 1:
    finish(1, f"FAIL: {port_net.getName()} does not drive exactly one root buffer")
root = loads[0].getInst()
trunk_net = root.findITerm("X").getNet()
trunk = [port_net, trunk_net]
trunk_ids = {net.getId() for net in trunk}


# ----------------------------------------------------------------------------
# Decoding
# ----------------------------------------------------------------------------

def decode(wire):
    """The wire's opcodes with their operands, in order."""
    ops = []
    # The decoder's getRect has output arguments that Python cannot pass, so
    # rectangles are read from the raw codes: opcode 14 and three operands
    rects = [tuple(wire.getData(i + k) for k in range(4)) for i in range(wire.length())
             if wire.getOpcode(i) & 0x1F == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            if rects:
                finish(1, f"FAIL: {wire.getNet().getName()} has raw rectangle codes that the decoder did not give")
            return ops
        if op == odb.dbWireDecoder.PATH:
            ops.append(("PATH", decoder.getLayer(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.RULE:
            ops.append(("RULE", decoder.getRule()))
        elif op == odb.dbWireDecoder.POINT:
            ops.append(("POINT", tuple(decoder.getPoint())))
        elif op == odb.dbWireDecoder.POINT_EXT:
            ops.append(("POINT_EXT", tuple(decoder.getPoint_ext())))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append(("TECH_VIA", decoder.getTechVia()))
        elif op == odb.dbWireDecoder.VIA:
            ops.append(("VIA", decoder.getVia()))
        elif op == odb.dbWireDecoder.RECT:
            if not rects:
                finish(1, f"FAIL: {wire.getNet().getName()} has more rectangles than raw rectangle codes")
            ops.append(("RECT", rects.pop(0)))
        elif op == odb.dbWireDecoder.ITERM:
            ops.append(("ITERM", decoder.getITerm()))
        elif op == odb.dbWireDecoder.BTERM:
            ops.append(("BTERM", decoder.getBTerm()))
        else:
            finish(1, f"FAIL: {wire.getNet().getName()} holds opcode {op}, which this stage does not copy")


def plain(op):
    """An opcode with its operands as names and numbers, for comparison."""
    kind, *rest = op
    if kind == "PATH":
        return (kind, rest[0].getName(), str(rest[1]))
    if kind == "RULE":
        return (kind, rest[0].getLayer().getName(), rest[0].getWidth(), rest[0].getSpacing())
    if kind in ("TECH_VIA", "VIA"):
        return (kind, rest[0].getName())
    if kind == "ITERM":
        return (kind, rest[0].getInst().getName(), rest[0].getMTerm().getName())
    if kind == "BTERM":
        return (kind, rest[0].getName())
    return (kind, rest[0])


def paths(ops):
    """Each path as (index of its PATH op, layer, rule or None, its points)."""
    found = []
    for index, op in enumerate(ops):
        if op[0] != "PATH":
            continue
        rule = ops[index + 1][1] if index + 1 < len(ops) and ops[index + 1][0] == "RULE" else None
        points = []
        for later in ops[index + 1:]:
            if later[0] == "PATH":
                break
            if later[0] in ("POINT", "POINT_EXT"):
                points.append(later[1][:2])
            elif later[0] in ("TECH_VIA", "VIA"):
                break
        found.append((index, op[1], rule, points))
    return found


# ----------------------------------------------------------------------------
# Shapes on a layer, for the spacing check
# ----------------------------------------------------------------------------

def rect_of_segment(a, b, half):
    return (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)


def wire_shapes(net, layer):
    """Rectangles of a net's wire on a layer: path segments and via pads."""
    rects = []
    ops = decode(net.getWire())
    current = None
    width = None
    last = None
    for op in ops:
        kind = op[0]
        if kind == "PATH":
            current = op[1]
            width = current.getWidth()
            last = None
        elif kind == "RULE":
            width = op[1].getWidth()
        elif kind in ("POINT", "POINT_EXT"):
            point = op[1][:2]
            if last is not None and current.getName() == layer.getName():
                rects.append(rect_of_segment(last, point, width // 2))
            last = point
        elif kind in ("TECH_VIA", "VIA"):
            via = op[1]
            boxes = via.getBoxes()
            for box in boxes:
                if box.getTechLayer().getName() == layer.getName() and last is not None:
                    rects.append((last[0] + box.xMin(), last[1] + box.yMin(),
                                  last[0] + box.xMax(), last[1] + box.yMax()))
            current = via.getTopLayer() if current.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
            width = current.getWidth()
    return rects


def near(rect, window):
    return not (rect[2] < window[0] or rect[0] > window[2] or rect[3] < window[1] or rect[1] > window[3])


def gap(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return (dx * dx + dy * dy) ** 0.5


def other_shapes(layer, window, own):
    """Every shape on the layer within the window that is not the trunk's."""
    shapes = []
    for net in block.getNets():
        if net.getId() in own:
            continue
        if net.getWire() is not None:
            shapes += [(net.getName(), r) for r in wire_shapes(net, layer) if near(r, window)]
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    ox, oy = box.getViaXY()[:2]
                    rects = [(ox + cut.xMin(), oy + cut.yMin(), ox + cut.xMax(),
                              oy + cut.yMax()) for cut in via.getBoxes()
                             if cut.getTechLayer() is not None and cut.getTechLayer().getName() == layer.getName()]
                elif box.getTechLayer().getName() == layer.getName():
                    rects = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                else:
                    rects = []
                shapes += [(net.getName() + " (special)", r) for r in rects if near(r, window)]
    for inst in block.getInsts():
        bbox = inst.getBBox()
        if not near((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), window):
            continue
        transform = inst.getTransform()
        master = inst.getMaster()
        boxes = [(f"{inst.getName()} obstruction", box) for box in master.getObstructions()]
        for mterm in master.getMTerms():
            iterm = inst.findITerm(mterm.getName())
            if iterm is not None and iterm.getNet() is not None and iterm.getNet().getId() in own:
                continue
            for mpin in mterm.getMPins():
                boxes += [(f"{inst.getName()}/{mterm.getName()}", box) for box in mpin.getGeometry()]
        for name, box in boxes:
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
                continue
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            transform.apply(rect)
            r = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            if near(r, window):
                shapes.append((name, r))
    return shapes


# ----------------------------------------------------------------------------
# Widening
# ----------------------------------------------------------------------------

changed = 0
for net in trunk:
    rule = net.getNonDefaultRule()
    if rule is None:
        finish(1, f"FAIL: {net.getName()} has no non-default rule")
    if net.getWire() is None:
        finish(1, f"FAIL: {net.getName()} is not routed")
    ops = decode(net.getWire())
    widen = {}
    for index, layer, path_rule, points in paths(ops):
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None or len(points) < 2:
            continue
        width = path_rule.getWidth() if path_rule is not None else layer.getWidth()
        if width >= layer_rule.getWidth():
            continue
        spacing = layer_rule.getSpacing()
        half = layer_rule.getWidth() // 2
        for a, b in zip(points, points[1:]):
            wide = rect_of_segment(a, b, half)
            reach = spacing + 2 * micron
            window = (wide[0] - reach, wide[1] - reach, wide[2] + reach, wide[3] + reach)
            closest = min(((gap(wide, r), name) for name, r in other_shapes(layer, window, trunk_ids)),
                          default=(None, None))
            where = f"({a[0] / micron:.2f}, {a[1] / micron:.2f}) to ({b[0] / micron:.2f}, {b[1] / micron:.2f}) um"
            if closest[0] is not None and closest[0] < spacing:
                finish(1, f"FAIL: {net.getName()} {layer.getName()} segment {where} cannot be widened to "
                          f"{layer_rule.getWidth() / micron:.2f} um: {closest[1]} is {closest[0] / micron:.3f} um "
                          f"away, the rule's spacing is {spacing / micron:.3f} um")
            nearest = "none within 2 um" if closest[0] is None else f"{closest[1]} at {closest[0] / micron:.3f} um"
            print(f"widen: {net.getName()} {layer.getName()} segment {where} from {width / micron:.2f} to "
                  f"{layer_rule.getWidth() / micron:.2f} um; nearest other shape on the layer: {nearest} "
                  f"(rule spacing {spacing / micron:.3f} um)")
        widen[index] = layer_rule
    if not widen:
        continue

    # Encode the wire again with the rule on the widened paths
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for index, op in enumerate(ops):
        kind = op[0]
        if kind == "PATH":
            rule_here = widen.get(index)
            if rule_here is None and index + 1 < len(ops) and ops[index + 1][0] == "RULE":
                rule_here = ops[index + 1][1]
            if rule_here is None:
                encoder.newPath(op[1], op[2])
            else:
                encoder.newPath(op[1], op[2], rule_here)
        elif kind == "RULE":
            pass
        elif kind == "POINT":
            encoder.addPoint(*op[1])
        elif kind == "POINT_EXT":
            encoder.addPoint(*op[1])
        elif kind == "TECH_VIA":
            encoder.addTechVia(op[1])
        elif kind == "VIA":
            encoder.addVia(op[1])
        elif kind == "RECT":
            encoder.addRect(*op[1])
        elif kind == "ITERM":
            encoder.addITerm(op[1])
        elif kind == "BTERM":
            encoder.addBTerm(op[1])
    encoder.end()

    # The new wire decodes as the old one, with a rule on each widened path
    expected = []
    for index, op in enumerate(ops):
        expected.append(op)
        if index in widen and not (index + 1 < len(ops) and ops[index + 1][0] == "RULE"):
            expected.append(("RULE", widen[index]))
    again = decode(net.getWire())
    if [plain(op) for op in again] != [plain(op) for op in expected]:
        finish(1, f"FAIL: {net.getName()}'s wire encoded again does not match the decoded wire")
    changed += len(widen)

print(f"trunk segments widened: {changed}")
design.writeDb(target)
finish(0)
