# ska clock trunk pieces below M6, one line each with what lies around it
# usage: TRUNK_DATABASE=db.odb TRUNK_REPORT=pieces.tsv [TRUNK_SETTINGS=flow/settings.tcl] \
#     openroad -python -no_init -exit scripts/trunk_pieces.py
# The trace and the pieces are those of scripts/check_rules.tcl, so the count must agree with its clock_trunk count.

import os
import re
import sys
from collections import Counter, defaultdict
from bisect import bisect_left, bisect_right

import odb


def fail(message):
    print(f"trunk_pieces: ERROR {message}")
    sys.exit(2)


for name in ("TRUNK_DATABASE", "TRUNK_REPORT"):
    if name not in os.environ:
        fail(f"set {name}")
settings_path = os.environ.get("TRUNK_SETTINGS", "flow/settings.tcl")
access_length = None
with open(settings_path) as handle:
    for line in handle:
        match = re.match(r"\s*set\s+clock_pin_access_length\s+([0-9.]+)\s*$", line)
        if match:
            access_length = float(match.group(1))
if access_length is None:
    fail(f"{settings_path} does not set clock_pin_access_length")

db = odb.dbDatabase.create()
if odb.read_db(db, os.environ["TRUNK_DATABASE"]) is None:
    fail(f"cannot read {os.environ['TRUNK_DATABASE']}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
reach = round(access_length * dbu)
m6 = tech.findLayer("M6")
m7 = tech.findLayer("M7")
lowest = m6.getRoutingLevel()


# trace, as scripts/check_rules.tcl does it
def master_pins(master, cache={}):
    if master.getName() not in cache:
        counts = Counter()
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            counts[mterm.getIoType()] += 1
        others = sum(count for kind, count in counts.items() if kind not in ("INPUT", "OUTPUT"))
        cache[master.getName()] = (counts["INPUT"], counts["OUTPUT"], others)
    return cache[master.getName()]


def driven_net(inst):
    output = inst.getFirstOutput()
    if output is None or output.getNet() is None:
        return None
    net = output.getNet()
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        return None
    return net


def reaches_clock_pin(net):
    pending = [net]
    seen = set()
    while pending and len(seen) < 1000:
        net = pending.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getSigType() == "CLOCK":
                return True
            inst = iterm.getInst()
            inputs, outputs, others = master_pins(inst.getMaster())
            following = inst.getFirstOutput()
            if inputs == 1 and outputs == 1 and others == 0 and following is not None and following.getNet() is not None:
                pending.append(following.getNet())
    return False


trunks = []
pending = []
for port_name in ("clk", "pclk"):
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        fail(f"no net on port {port_name}")
    pending.append((port.getNet(), False))
seen = set()
while pending:
    net, gated = pending.pop(0)
    if net.getId() in seen:
        continue
    seen.add(net.getId())
    tree_loads = 0
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            continue
        inputs, outputs, others = master_pins(master)
        following = driven_net(inst)
        if iterm.getMTerm().getSigType() == "CLOCK":
            if following is not None and reaches_clock_pin(following):
                tree_loads += 1
                pending.append((following, True))
        elif inputs == 1 and outputs == 1 and others == 0 and following is not None:
            tree_loads += 1
            pending.append((following, gated))
    if tree_loads:
        trunks.append((net, gated))
trunk_ids = {net.getId() for net, _ in trunks}


# shapes of a wire as (kind, layer, x1, y1, x2, y2), as the rule check reads them
via_cache = {}


def via_boxes(via):
    key = via.getName()
    if key not in via_cache:
        boxes = []
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        via_cache[key] = boxes
    return via_cache[key]


def wire_shapes(wire):
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    started = False
    virtual = False
    x = y = 0
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT):
            started = False
            virtual = False
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.JUNCTION:
            x, y = decoder.getPoint()[:2]
            started = False
            virtual = False
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.VWIRE:
            started = False
            virtual = True
            layer = decoder.getLayer()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            px, py = point[0], point[1]
            if started and not virtual and (px != x or py != y):
                shape = odb.dbShape()
                wire.getShape(decoder.getJunctionId(), shape)
                shapes.append(("wire", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                               shape.yMax()))
            started = True
            x, y = px, py
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for name, x1, y1, x2, y2 in via_boxes(via):
                shapes.append(("via", name, x + x1, y + y1, x + x2, y + y2))
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.RECT:
            # The decoder's getRect has no usable binding, so the patch's four values, relative to the last point,
            # come from the raw wire data, as in the rule check.
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            shapes.append(("patch", decoder.getLayer().getName(), x + min(dx1, dx2), y + min(dy1, dy2),
                           x + max(dx1, dx2), y + max(dy1, dy2)))
    return shapes


# blocked bands of M6 (rows) and M7 (columns): feedthrough groups and supply straps
def bands(layer):
    horizontal = layer.getDirection() == "HORIZONTAL"
    found = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == layer.getName():
            found.append(("group", box.yMin(), box.yMax()) if horizontal else ("group", box.xMin(), box.xMax()))
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() and sbox.getTechLayer().getName() == layer.getName():
                    found.append(("strap", sbox.yMin(), sbox.yMax()) if horizontal else ("strap", sbox.xMin(),
                                                                                       sbox.xMax()))
    return sorted(found, key=lambda item: item[1])


m6_bands = bands(m6)
m7_bands = bands(m7)
clearance = {layer.getName(): layer.getWidth() // 2 + layer.getSpacing() for layer in (m6, m7)}


def band_state(layer_bands, layer_name, low, high):
    # what blocks the track range low..high (dbu across the layer's direction), after the track clearance
    low -= clearance[layer_name]
    high += clearance[layer_name]
    kinds = {kind for kind, band_low, band_high in layer_bands if band_high > low and band_low < high}
    if "group" in kinds:
        return "group"
    if "strap" in kinds:
        return "strap"
    return "free"


macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def over_macro(x1, y1, x2, y2):
    return any(x2 > mx1 and x1 < mx2 and y2 > my1 and y1 < my2 for mx1, my1, mx2, my2 in macros)


# pieces
pieces = []
for net, gated in trunks:
    wire = net.getWire()
    if wire is None:
        continue
    windows = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        windows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), iterm))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                windows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), bterm))
    shapes = wire_shapes(wire)
    for kind, layer_name, x1, y1, x2, y2 in shapes:
        level = tech.findLayer(layer_name).getRoutingLevel()
        if level >= lowest:
            continue
        best = None
        for wx1, wy1, wx2, wy2, pin in windows:
            margin = max(wx1 - x1, wy1 - y1, x2 - wx2, y2 - wy2, 0)
            if best is None or margin < best[0]:
                best = (margin, pin, (wx1, wy1, wx2, wy2))
        if best is not None and best[0] <= reach:
            continue
        pieces.append(dict(net=net, gated=gated, kind=kind, layer=layer_name, box=(x1, y1, x2, y2), pin=best,
                           windows=windows))
print(f"trunk_pieces: {len(trunks)} trunk nets, {len(pieces)} pieces below M6 further than {access_length} um "
      f"from a pin of their net")

# other nets' M6 and M7 wires, for the use of the layer above each piece
upper = {"M6": defaultdict(list), "M7": defaultdict(list)}
bin_size = 5 * dbu
if pieces:
    for net in block.getNets():
        if net.getId() in trunk_ids or net.isSpecial() or net.getWire() is None:
            continue
        for kind, layer_name, x1, y1, x2, y2 in wire_shapes(net.getWire()):
            if layer_name in upper:
                for bx in range(x1 // bin_size, x2 // bin_size + 1):
                    for by in range(y1 // bin_size, y2 // bin_size + 1):
                        upper[layer_name][(bx, by)].append((x1, y1, x2, y2))


def upper_use(layer, x1, y1, x2, y2):
    # share of the tracks of layer over the box x1..x2, y1..y2 (bloated by one pitch across) that other nets'
    # wires cross
    name = layer.getName()
    horizontal = layer.getDirection() == "HORIZONTAL"
    pitch = layer.getPitch()
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridY() if horizontal else grid.getGridX()
    low, high = (y1 - pitch, y2 + pitch) if horizontal else (x1 - pitch, x2 + pitch)
    along_low, along_high = (x1, x2) if horizontal else (y1, y2)
    chosen = tracks[bisect_left(tracks, low):bisect_right(tracks, high)]
    if not chosen:
        return 0.0
    shapes = set()
    for bx in range(x1 // bin_size, x2 // bin_size + 1):
        for by in range(y1 // bin_size, y2 // bin_size + 1):
            shapes.update(upper[name].get((bx, by), []))
    used = 0
    for track in chosen:
        for sx1, sy1, sx2, sy2 in shapes:
            across_low, across_high = (sy1, sy2) if horizontal else (sx1, sx2)
            s_low, s_high = (sx1, sx2) if horizontal else (sy1, sy2)
            if across_low <= track <= across_high and s_high > along_low and s_low < along_high:
                used += 1
                break
    return used / len(chosen)


rows = []
for piece in pieces:
    x1, y1, x2, y2 = piece["box"]
    margin, pin, (wx1, wy1, wx2, wy2) = piece["pin"]
    pin_name = pin.getName() if isinstance(pin, odb.dbBTerm) else f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"
    pin_master = "port" if isinstance(pin, odb.dbBTerm) else pin.getInst().getMaster().getName()
    length = max(x2 - x1, y2 - y1) / dbu
    layer = tech.findLayer(piece["layer"])
    horizontal = (x2 - x1) > (y2 - y1)
    pin_m6 = band_state(m6_bands, "M6", wy1, wy2)
    pin_m7 = band_state(m7_bands, "M7", wx1, wx2)
    piece_m6 = band_state(m6_bands, "M6", y1, y2)
    piece_m7 = band_state(m7_bands, "M7", x1, x2)
    # the layer that would carry the piece's run: M6 for a horizontal run, M7 for a vertical one
    run_layer = m6 if horizontal else m7
    use = upper_use(run_layer, x1, y1, x2, y2) if piece["kind"] != "via" else upper_use(m6, x1, y1, x2, y2)
    # a wire whose two ends lie each within reach of a different pin of the net links those pins below M6
    ends = [(x1, y1, x1, y1), (x2, y2, x2, y2)]
    end_pins = []
    for ex1, ey1, ex2, ey2 in ends:
        near = [id(pin) for wx1_, wy1_, wx2_, wy2_, pin in piece["windows"]
                if max(wx1_ - ex1, wy1_ - ey1, ex2 - wx2_, ey2 - wy2_, 0) <= reach]
        end_pins.append(set(near))
    linked = piece["kind"] == "wire" and end_pins[0] and end_pins[1] and (end_pins[0] | end_pins[1]) != \
        (end_pins[0] & end_pins[1])
    if linked:
        place = "pin_link"
    elif margin <= 3 * dbu:
        place = "near_pin"
    elif piece["layer"] in ("M4", "M5") and (piece["kind"] != "wire" or length <= 0.5):
        place = "track_jog"
    else:
        place = "run"
    rows.append([piece["net"].getName(), "gated" if piece["gated"] else "-", piece["layer"], piece["kind"],
                 f"{length:.3f}", f"{margin / dbu:.3f}", pin_name, pin_master, pin_m6, pin_m7, piece_m6, piece_m7,
                 "macro" if over_macro(x1, y1, x2, y2) else "-", f"{use:.2f}", place,
                 f"{x1 / dbu:.3f}", f"{y1 / dbu:.3f}", f"{x2 / dbu:.3f}", f"{y2 / dbu:.3f}"])

header = ["net", "gated", "layer", "kind", "length_um", "pin_distance_um", "nearest_pin", "pin_master", "pin_m6",
          "pin_m7", "piece_m6", "piece_m7", "macro", "upper_use", "place", "x1", "y1", "x2", "y2"]
with open(os.environ["TRUNK_REPORT"], "w") as out:
    out.write("\t".join(header) + "\n")
    for row in rows:
        out.write("\t".join(row) + "\n")

summary = Counter()
for row in rows:
    summary[(row[2], row[3])] += 1
print("trunk_pieces: by layer and kind: " + ", ".join(f"{layer} {kind} {count}"
                                                       for (layer, kind), count in sorted(summary.items())))
kinds = Counter(row[14] for row in rows)
print("trunk_pieces: by kind: " + ", ".join(f"{kind} {kinds[kind]} on {len({row[0] for row in rows if row[14] == kind})} nets"
                                           for kind in ("pin_link", "near_pin", "track_jog", "run")))
print(f"trunk_pieces: {sum(1 for row in rows if row[1] == 'gated')} behind clock gates, "
      f"{len({row[0] for row in rows})} nets")
