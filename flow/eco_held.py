# Routing of the engineering change round with every other net held
#
# Run by flow/eco_route.tcl in OpenROAD's Python (openroad -python), one
# session a step:
#
#   eco_held.py route   In a scratch database read from the changed
#                       design's DEF, every routed net that the round did
#                       not change becomes a special net whose shapes are
#                       special wires, so that the detailed router treats
#                       them as fixed and may neither rip up nor move them.
#                       The router then routes the changed nets alone on
#                       their global-route guides, and their wires are
#                       written to a text file.
#   eco_held.py apply   Reads the changed database, draws those wires into
#                       it, checks that each changed net connects all its
#                       pins, and saves the stage.
#   eco_held.py check DB [cut]
#                       Runs the connectivity check alone on a database;
#                       with "cut", first removes one via from the first
#                       listed net that reaches a port, or else from the
#                       first listed net (the check must then fail).
#   eco_held.py markertest
#                       Counts the router's markers of a made-up report
#                       against made-up obstructions, and fails unless
#                       exactly the markers that are not against an
#                       obstruction of an earlier pass count.
#   eco_held.py copytest DB [damage]
#                       Copies the wire of every routed net through the
#                       text format and back, and compares the encoded
#                       wires entry by entry; with "damage", first drops
#                       the last entry of one wire (the test must then
#                       fail).
#
# A held net keeps the router's own shapes: every segment and via of its
# wire and every patch rectangle. The changed database itself is never
# routed, so its held nets keep their wires exactly.

import os
import sys

import odb
import openroad

build_dir = os.environ["FLOW_BUILD_DIR"]
work_dir = os.path.join(build_dir, "eco_route")
threads = int(os.environ["FLOW_THREADS"])
eco_stage = os.environ.get("FLOW_ECO_STAGE", "eco")
changed_file = os.path.join(build_dir, "reports", f"{eco_stage}.nets.txt")
wires_file = os.path.join(work_dir, "wires.txt")
guides_file = os.path.join(work_dir, "guides.txt")
blocks_file = os.path.join(work_dir, "blocks.txt")
status_file = os.path.join(work_dir, "markers.txt")
seen_file = os.path.join(work_dir, "seen.txt")
neighbour_file = os.path.join(work_dir, "neighbours.txt")
shorted_file = os.path.join(work_dir, "shorted.txt")


class Failure(Exception):
    pass


def read_changed():
    if not os.path.exists(changed_file):
        raise Failure(f"missing {changed_file}, the nets changed by the {eco_stage} stage")
    with open(changed_file) as channel:
        return [line.strip() for line in channel if line.strip()]


def read_neighbours():
    """Read the held nets that a pass routes again, with their guides."""
    neighbours = {}
    if os.path.exists(neighbour_file):
        name = None
        with open(neighbour_file) as channel:
            for line in channel:
                words = line.split()
                if words[0] == "net":
                    name = line.rstrip("\n")[4:]
                    neighbours[name] = []
                elif name is None:
                    raise Failure(f"{neighbour_file}: guide before a net: {line.strip()}")
                else:
                    neighbours[name].append(words)
    return neighbours


def start(threads_count):
    # The design keeps a reference to the technology object, which must
    # outlive it, so both stay in module globals.
    global session_tech, session_design
    session_tech = openroad.Tech()
    session_design = openroad.Design(session_tech)
    openroad.set_thread_count(threads_count)
    return session_design


def tcl(design, command):
    return design.evalTclString(command)


def wire_type_name(value):
    # The decoder gives the wire type as a string or as an enumeration.
    if isinstance(value, str):
        return value
    names = {0: "NONE", 1: "COVER", 2: "FIXED", 3: "ROUTED", 4: "SHIELD", 5: "NOSHIELD"}
    if value not in names:
        raise Failure(f"unknown wire type {value}")
    return names[value]


def decode(wire):
    """Read a routed wire as a list of operations.

    The detailed router writes each path with an explicit layer, optional
    layer rule, points with or without extension, vias and patch
    rectangles. Any other entry (a junction, a short, a virtual wire, a
    pin reference, a property or a mask colour) stops the copy, since it
    would not be carried across.
    """
    ops = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == decoder.END_DECODE:
            break
        if op == decoder.PATH:
            layer = decoder.getLayer().getName()
            kind = wire_type_name(decoder.getWireType())
            rule = "-"
            if decoder.peek() == decoder.RULE:
                decoder.next()
                rule = decoder.getRule().getNonDefaultRule().getName()
            ops.append(("path", layer, kind, rule))
        elif op == decoder.POINT:
            x, y = decoder.getPoint()
            ops.append(("point", x, y))
        elif op == decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            ops.append(("pointx", x, y, ext))
        elif op == decoder.TECH_VIA:
            ops.append(("techvia", decoder.getTechVia().getName()))
        elif op == decoder.VIA:
            ops.append(("via", decoder.getVia().getName()))
        elif op == decoder.RECT:
            # The patch's offsets from the path's last point are the
            # entry's data and the three operands after it.
            index = decoder.getJunctionId()
            ops.append(("rect",) + tuple(wire.getData(index + k) for k in range(4)))
        else:
            raise Failure(f"net {wire.getNet().getName()}: wire entry {op} is not carried across")
        if op in (decoder.POINT, decoder.POINT_EXT) and decoder.getProperty() != 0:
            raise Failure(f"net {wire.getNet().getName()}: a point carries a property")
    return ops


def find_rule(block, tech, name, layer):
    rule = block.findNonDefaultRule(name)
    if rule is None:
        rule = tech.findNonDefaultRule(name)
    if rule is None:
        raise Failure(f"no non-default rule {name}")
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None:
        raise Failure(f"rule {name} has no entry for {layer.getName()}")
    return layer_rule


def encode(net, ops):
    """Draw a wire from its operations into a net that has none."""
    block = net.getBlock()
    tech = block.getTech()
    if net.getWire() is not None:
        raise Failure(f"net {net.getName()} already has a wire")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for op in ops:
        if op[0] == "path":
            layer = tech.findLayer(op[1])
            if layer is None:
                raise Failure(f"no layer {op[1]}")
            if op[3] == "-":
                encoder.newPath(layer, op[2])
            else:
                encoder.newPath(layer, op[2], find_rule(block, tech, op[3], layer))
        elif op[0] == "point":
            encoder.addPoint(op[1], op[2])
        elif op[0] == "pointx":
            encoder.addPoint(op[1], op[2], op[3], 0)
        elif op[0] == "techvia":
            via = tech.findVia(op[1])
            if via is None:
                raise Failure(f"no technology via {op[1]}")
            encoder.addTechVia(via)
        elif op[0] == "via":
            via = block.findVia(op[1])
            if via is None:
                raise Failure(f"no design via {op[1]} in the changed database")
            encoder.addVia(via)
        elif op[0] == "rect":
            encoder.addRect(*op[1:])
        else:
            raise Failure(f"unknown operation {op[0]}")
    encoder.end()
    return wire


def write_wires(path, wires):
    with open(path, "w") as channel:
        for name, ops in wires:
            channel.write(f"net {name}\n")
            for op in ops:
                channel.write(" ".join(str(field) for field in op) + "\n")
            channel.write("end\n")


def read_wires(path):
    wires = []
    name = None
    ops = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "net" and name is None:
                name = line.rstrip("\n")[4:]
                ops = []
            elif words[0] == "end" and name is not None:
                wires.append((name, ops))
                name = None
            elif name is not None and words[0] in ("path", "techvia", "via"):
                ops.append(tuple(words))
            elif name is not None and words[0] in ("point", "pointx", "rect"):
                ops.append((words[0],) + tuple(int(word) for word in words[1:]))
            else:
                raise Failure(f"{path}, line {number}: cannot read {line.strip()}")
    if name is not None:
        raise Failure(f"{path}: the wire of {name} has no end")
    return wires


def wire_shapes(wire):
    """Return the segment and via shapes of a wire and its patches.

    Segments and vias come from the database's own path iterator, which
    applies each segment's width and extension; patches are read from the
    encoded wire, at their offsets from the path's last point.
    """
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, x, y))
            else:
                shapes.append(("box", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == decoder.END_DECODE:
            break
        if op == decoder.POINT:
            last = decoder.getPoint()
        elif op == decoder.POINT_EXT:
            last = decoder.getPoint_ext()[:2]
        elif op == decoder.RECT:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            shapes.append(("box", decoder.getLayer(), last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
    return shapes


def hold(net):
    """Make a routed net special, with its shapes as special wires."""
    wire = net.getWire()
    shapes = wire_shapes(wire)
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
        else:
            odb.dbSBox_create(swire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return len(shapes)


# Connectivity of a net
def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        boxes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return boxes


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def pin_boxes(iterm):
    boxes = []
    for layer, rect in iterm.getGeometries():
        boxes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    if not boxes:
        raise Failure(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no shapes")
    return boxes


def port_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        raise Failure(f"port {bterm.getName()} has no shapes")
    return boxes


def net_opens(net):
    """List the pins of a net that its wire does not join to the rest.

    Every shape of the wire (segments, patches, and each via's boxes on
    its three layers) is a node; nodes on one layer that overlap or abut
    are joined, and a via joins its own boxes. Each pin joins the nodes
    that its shapes touch. The net is open when its pins fall into more
    than one group. A port's pin shapes count as a pin.
    """
    wire = net.getWire()
    pins = [(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", pin_boxes(iterm))
            for iterm in net.getITerms()]
    pins += [(f"port {bterm.getName()}", port_boxes(bterm)) for bterm in net.getBTerms()]
    if wire is None:
        return [f"{net.getName()} has no wire"] if len(pins) > 1 else []
    nodes = []
    groups = []
    for shape in wire_shapes(wire):
        if shape[0] == "via":
            boxes = via_boxes(shape[1], shape[2], shape[3])
        else:
            boxes = [(shape[1].getName(),) + tuple(shape[2:])]
        group = len(groups)
        groups.append(group)
        for box in boxes:
            nodes.append((box, group))
    parent = list(range(len(groups) + len(pins)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    for i in range(len(nodes)):
        for j in range(i + 1, len(nodes)):
            if nodes[i][1] != nodes[j][1] and touch(nodes[i][0], nodes[j][0]):
                join(nodes[i][1], nodes[j][1])
    for k, (label, boxes) in enumerate(pins):
        for box in boxes:
            for node in nodes:
                if touch(box, node[0]):
                    join(len(groups) + k, node[1])
    roots = {find(len(groups) + k) for k in range(len(pins))}
    if len(roots) <= 1:
        return []
    first = find(len(groups))
    return [f"{net.getName()}: {label} is not joined to {pins[0][0]}"
            for k, (label, boxes) in enumerate(pins) if find(len(groups) + k) != first]


def check_opens(block, names):
    problems = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            problems.append(f"no net {name}")
            continue
        problems.extend(net_opens(net))
    return problems


def read_blocks():
    blocks = []
    if os.path.exists(blocks_file):
        with open(blocks_file) as channel:
            for line in channel:
                words = line.split()
                if len(words) != 5:
                    raise Failure(f"{blocks_file}: cannot read {line.strip()}")
                blocks.append((words[0], tuple(int(word) for word in words[1:])))
    return blocks


def read_markers(report, units):
    """Read a router report: each marker's type, nets, layer and box."""
    markers = []
    with open(report) as channel:
        text = channel.read()
    for chunk in text.split("violation type:")[1:]:
        lines = chunk.strip().split("\n")
        kind = lines[0].strip()
        nets = []
        box = None
        layer = None
        for line in lines[1:]:
            line = line.strip()
            if line.startswith("srcs:"):
                nets = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
            elif line.startswith("bbox ="):
                numbers = [float(number) for number in
                           line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()[2:6]]
                box = tuple(int(round(number * units)) for number in numbers)
                layer = line.split("on Layer")[1].strip()
        if box is None or layer is None:
            raise Failure(f"{report}: cannot read the marker {chunk.strip()[:200]}")
        markers.append((kind, nets, layer, box))
    return markers


def window_markers(design, block, names):
    units = block.getDbUnitsPerMicron()
    wanted = set(names)
    found = []
    seen = set()
    for index, name in enumerate(names):
        boxes = []
        for shape in wire_shapes(block.findNet(name).getWire()):
            if shape[0] == "via":
                boxes.extend(box[1:] for box in via_boxes(shape[1], shape[2], shape[3]))
            else:
                boxes.append(shape[2:])
        window = [min(box[0] for box in boxes) - units, min(box[1] for box in boxes) - units,
                  max(box[2] for box in boxes) + units, max(box[3] for box in boxes) + units]
        report = os.path.join(work_dir, f"window_{index}.rpt")
        if os.path.exists(report):
            os.remove(report)
        tcl(design, f"drt::check_drc -box {{{' '.join(str(v) for v in window)}}} "
                    f"-output_file {report} -marker_name eco_window_{index}")
        if not os.path.exists(report):
            raise Failure(f"the rule check of {name}'s window wrote no report")
        for marker in read_markers(report, units):
            key = (marker[0], marker[2], marker[3])
            if key not in seen and wanted.intersection(marker[1]):
                seen.add(key)
                found.append(marker)
    print(f"eco_held: {len(names)} windows checked")
    # The markers go in a fixed order (layer, box, type, nets), so that the
    # obstructions and the files of the next pass do not depend on the
    # order in which the checker reports them.
    return sorted(found, key=lambda marker: (marker[2], marker[3], marker[0], sorted(marker[1])))


def count_markers(report, blocks, units):
    """Count a router report's markers, less those against the pass's own obstructions."""
    return len(counted_markers(report, blocks, units))


def counted_markers(report, blocks, units):
    """List a router report's markers, less those against the pass's own obstructions."""
    if not os.path.exists(report):
        raise Failure(f"missing {report}, the router's markers")
    with open(report) as channel:
        text = channel.read()
    chunks = text.split("violation type:")[1:]
    markers = read_markers(report, units)
    if len(markers) != len(chunks):
        raise Failure(f"{report}: {len(chunks)} markers, {len(markers)} read")
    counted = []
    for chunk, (kind, nets, layer, box) in zip(chunks, markers):
        sources = next((line.split()[1:] for line in chunk.split("\n") if line.strip().startswith("srcs:")), [])
        scratch = "obstruction:" in sources and any(
            touch((layer,) + box, (block_layer,) + block_box) for block_layer, block_box in blocks)
        if scratch:
            print(f"eco_held: marker {kind} on {layer} at {box} is against an obstruction of this pass only")
        else:
            counted.append((kind, nets, layer, box))
    return counted


def markertest():
    """Check the marker count on a made-up report."""
    report = os.path.join(work_dir, "markertest.rpt")
    with open(report, "w") as channel:
        channel.write("violation type: Lef58EolKeepOut\n\tsrcs: obstruction:  net:a\n"
                      "\tbbox = (16.2620, 99.7480) - (16.2620, 99.7740) on Layer M2\n"
                      "violation type: Lef58EolKeepOut\n\tsrcs: obstruction:  net:b\n"
                      "\tbbox = (40.0000, 10.0000) - (40.0000, 10.0260) on Layer M2\n"
                      "violation type: Lef58EolKeepOut\n\tsrcs: obstruction:  net:c\n"
                      "\tbbox = (16.2620, 99.7480) - (16.2620, 99.7740) on Layer M3\n"
                      "violation type: Corner Spacing\n\tsrcs: net:d net:e\n"
                      "\tbbox = (16.2590, 99.7200) - (16.2620, 99.7380) on Layer M2\n")
    blocks = [("M2", (16249, 99710, 16272, 99748))]
    counted = count_markers(report, blocks, 1000)
    print(f"eco_held: {counted} of 4 made-up markers count")
    if counted != 3:
        raise Failure(f"{counted} of 4 made-up markers count, where the three off the obstruction must")


def route():
    neighbours = read_neighbours()
    changed = read_changed() + sorted(neighbours)
    design = start(threads)
    for lef in os.environ["FLOW_LEF_FILES"].split():
        tcl(design, f"read_lef {lef}")
    tcl(design, f"read_def {work_dir}/changed.def")
    block = openroad.get_db_block()

    # Hold every routed net that the round did not change
    wanted = set(changed)
    held = 0
    shapes = 0
    for net in list(block.getNets()):
        if net.isSpecial() or net.getName() in wanted or net.getWire() is None:
            continue
        shapes += hold(net)
        held += 1
    print(f"eco_held: {held} nets held with {shapes} shapes")

    # Route again each held net that twice met a changed net at a marker
    # Its wire goes, and it takes its own global-route guides.
    layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
    for name, guides in sorted(neighbours.items()):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            raise Failure(f"no routed net {name} to route again")
        odb.dbWire_destroy(net.getWire())
        for words in guides:
            layer, via_layer = layers[words[0]], layers.get(words[1])
            box = odb.Rect(*(int(word) for word in words[2:6]))
            guide = odb.dbGuide_create(net, layer, via_layer, box, words[6] == "1")
            guide.setIsConnectedToTerm(words[7] == "1")
            guide.setIsJumper(words[8] == "1")
    if neighbours:
        print(f"eco_held: {len(neighbours)} held nets routed again: {' '.join(sorted(neighbours))}")

    # Give the changed nets their global-route guides
    net = None
    count = 0
    with open(guides_file) as channel:
        for line in channel:
            words = line.split()
            if words[0] == "net":
                net = block.findNet(line.rstrip("\n")[4:])
                if net is None or net.getName() not in wanted:
                    raise Failure(f"guides for an unlisted net: {line.strip()}")
                if net.getWire() is not None:
                    raise Failure(f"changed net {net.getName()} has a wire")
            else:
                layer, via_layer = layers[words[0]], layers.get(words[1])
                box = odb.Rect(*(int(word) for word in words[2:6]))
                guide = odb.dbGuide_create(net, layer, via_layer, box, words[6] == "1")
                guide.setIsConnectedToTerm(words[7] == "1")
                guide.setIsJumper(words[8] == "1")
                count += 1
    print(f"eco_held: {count} guides on {len(changed)} changed nets")

    # Keep the changed nets off the places of earlier markers
    # The router does not check a changed net's corners against the
    # special wiring of a held net (Corner Spacing on M2 and M3 was missed
    # so), which the check after the copy finds. A later pass puts a
    # routing obstruction over each such marker, widened by 10 nm, in this
    # scratch database only, so that the changed net is drawn clear of it.
    blocks = read_blocks()
    for layer_name, box in blocks:
        layer = layers[layer_name]
        odb.dbObstruction_create(block, layer, *box)
    if blocks:
        print(f"eco_held: {len(blocks)} obstructions over earlier markers")

    # Route the changed nets
    # The flow's own settings: signal and clock layers, and at most 20
    # rounds, as in the detailed-routing stage.
    tcl(design, "set_routing_layers -signal M2-M7 -clock M6-M7")
    report = os.path.join(work_dir, "route.drc.rpt")
    if os.path.exists(report):
        os.remove(report)
    tcl(design, f"detailed_route -output_drc {report} -output_maze {work_dir}/route.maze.log "
                f"-droute_end_iter 20 -verbose 1")
    # Markers against the obstructions of this pass are left out, because
    # the obstructions live in this scratch database only and the check
    # after the copy judges the wires against the real layout.
    markers = count_markers(report, blocks, block.getDbUnitsPerMicron())
    print(f"eco_held: {markers} markers after routing the changed nets")

    # Route again a held net that a changed net had to cross
    # Where a changed net can reach its pin only across a held net's wire,
    # the router draws a short against the held wire. When every marker
    # pairs a changed net with held nets, those held nets are listed, and
    # the copy step makes the pass fail and has the next pass route them
    # again with the changed nets.
    if os.path.exists(shorted_file):
        os.remove(shorted_file)
    shorted = set()
    if markers > 0:
        found = counted_markers(report, blocks, block.getDbUnitsPerMicron())
        if all(wanted.intersection(marker[1]) and set(marker[1]) - wanted for marker in found):
            for kind, nets, layer, box in found:
                print(f"eco_held: marker {kind} on {layer} at {box}: {' '.join(nets)}")
                shorted.update(name for name in nets if name not in wanted)
            with open(shorted_file, "w") as channel:
                channel.write("".join(f"{name}\n" for name in sorted(shorted)))
            print(f"eco_held: {len(shorted)} held nets met by changed nets, routed again next pass: "
                  f"{' '.join(sorted(shorted))}")

    # Check and write the wires
    problems = check_opens(block, changed)
    for problem in problems:
        print(f"eco_held: open {problem}")
    wires = []
    for name in changed:
        net = block.findNet(name)
        if net.getWire() is None:
            raise Failure(f"the router left {name} without a wire")
        wires.append((name, decode(net.getWire())))
    write_wires(wires_file, wires)
    print(f"eco_held: {len(wires)} wires written")
    if markers > 0 and not shorted:
        raise Failure(f"the changed nets leave {markers} router markers")
    if problems:
        raise Failure(f"{len(problems)} pins of changed nets are not joined")


def write_neighbours(block, names):
    """Add held nets, with their global-route guides, to those the next pass routes again."""
    with open(neighbour_file, "a") as channel:
        for name in names:
            net = block.findNet(name)
            if net is None or net.getWire() is None or not net.getGuides():
                raise Failure(f"held net {name} has no wire or no global-route guides to route again")
            channel.write(f"net {name}\n")
            for guide in net.getGuides():
                box = guide.getBox()
                via_layer = guide.getViaLayer()
                channel.write(" ".join([guide.getLayer().getName(),
                                        "-" if via_layer is None else via_layer.getName(),
                                        str(box.xMin()), str(box.yMin()), str(box.xMax()), str(box.yMax()),
                                        str(int(guide.isCongested())), str(int(guide.isConnectedToTerm())),
                                        str(int(guide.isJumper()))]) + "\n")


def apply():
    neighbours = read_neighbours()
    changed = read_changed() + sorted(neighbours)
    design = start(threads)
    tcl(design, f"read_db {build_dir}/{eco_stage}.odb")
    block = openroad.get_db_block()

    # Fail a pass whose routing crossed held nets
    # Those held nets take their global-route guides into the next pass,
    # which routes them again with the changed nets. Nothing is copied.
    if os.path.exists(shorted_file):
        with open(shorted_file) as channel:
            shorted = sorted({line.strip() for line in channel if line.strip()} - set(neighbours))
        os.remove(shorted_file)
        if not shorted:
            raise Failure("held nets crossed again that are already routed again")
        write_neighbours(block, shorted)
        with open(status_file, "w") as channel:
            channel.write(f"{len(shorted)}\n")
        print(f"eco_held: {len(shorted)} held nets to route again in the next pass: {' '.join(shorted)}")
        return
    wires = read_wires(wires_file)
    names = [name for name, ops in wires]
    if sorted(names) != sorted(changed):
        raise Failure("the routed wires do not match the changed nets")
    for name, ops in wires:
        net = block.findNet(name)
        if net is None:
            raise Failure(f"no net {name} in the changed database")
        if name in neighbours:
            odb.dbWire_destroy(net.getWire())
        encode(net, ops)
    problems = check_opens(block, changed)
    for problem in problems:
        print(f"eco_held: open {problem}")
    if problems:
        raise Failure(f"{len(problems)} pins of changed nets are not joined")
    print(f"eco_held: {len(wires)} wires drawn, every changed net joins its pins")

    # Check the rules around each changed net
    # The sign-off routing check's own checker (drt::check_drc) runs on a
    # window of 1 um around each changed net's wire, here where every net
    # is a plain net again. A marker that names a changed net fails the
    # pass; its place is added to the obstructions of the next pass.
    markers = window_markers(design, block, changed)
    with open(status_file, "w") as channel:
        channel.write(f"{len(markers)}\n")
    if markers:
        blocks = read_blocks()
        with open(blocks_file, "a") as channel:
            for kind, nets, layer, box in markers:
                print(f"eco_held: marker {kind} on {layer} at {box}: {' '.join(nets)}")
                channel.write(f"{layer} {box[0] - 10} {box[1] - 10} {box[2] + 10} {box[3] + 10}\n")
        print(f"eco_held: {len(markers)} markers on changed nets, nothing saved")

        # Route again a held net that meets a changed net at a marker twice
        # An obstruction cannot move a changed net off a pin that it must
        # reach, so the held net at the pin must move instead.
        seen = set()
        if os.path.exists(seen_file):
            with open(seen_file) as channel:
                seen = {line.strip() for line in channel if line.strip()}
        again = set()
        with open(seen_file, "a") as channel:
            for kind, nets, layer, box in markers:
                key = f"{kind}|{layer}|{' '.join(sorted(nets))}"
                if key in seen:
                    again.update(name for name in nets if name not in changed)
                else:
                    channel.write(key + "\n")
                    seen.add(key)
        again -= set(neighbours)
        if again:
            write_neighbours(block, sorted(again))
            print(f"eco_held: {len(again)} held nets to route again in the next pass: {' '.join(sorted(again))}")
        return
    print("eco_held: no marker on a changed net")
    tcl(design, f"check_antennas -report_file {build_dir}/reports/eco_route.antennas.rpt")
    if tcl(design, "design_is_routed") != "1":
        raise Failure("the design has unrouted nets")
    tcl(design, "add_global_connection -net VDD -pin_pattern {^VDD$} -power")
    tcl(design, "add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
    tcl(design, "global_connect")
    tcl(design, f"write_db {build_dir}/eco_route.odb")


def check(database, cut):
    changed = read_changed()
    design = start(threads)
    tcl(design, f"read_db {database}")
    block = openroad.get_db_block()
    if cut:
        # Cut a net that reaches a port where there is one, so that the
        # port's pins are judged too
        names = [name for name in changed if block.findNet(name).getBTerms()] or changed
        net = block.findNet(names[0])
        ops = decode(net.getWire())
        index = next(i for i, op in enumerate(ops) if op[0] in ("techvia", "via"))
        print(f"eco_held: removing {ops[index][1]} from {names[0]}")
        odb.dbWire_destroy(net.getWire())
        encode(net, ops[:index] + ops[index + 1:])
    problems = check_opens(block, changed)
    for problem in problems:
        print(f"eco_held: open {problem}")
    if problems:
        raise Failure(f"{len(problems)} pins of changed nets are not joined")
    print(f"eco_held: every one of {len(changed)} changed nets joins its pins")


def copytest(database, damage):
    changed = read_changed()
    design = start(threads)
    tcl(design, f"read_db {database}")
    block = openroad.get_db_block()
    path = os.path.join(work_dir, "copytest.txt")
    before = {}
    wires = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        wire = net.getWire()
        before[net.getName()] = [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]
        wires.append((net.getName(), decode(wire)))
    if damage:
        # Drop the last entry of the first wire, so that the test must fail
        print(f"eco_held: dropping {wires[0][1][-1][0]} from the copy of {wires[0][0]}")
        wires[0] = (wires[0][0], wires[0][1][:-1])
    write_wires(path, wires)
    differ = 0
    for name, ops in read_wires(path):
        net = block.findNet(name)
        odb.dbWire_destroy(net.getWire())
        wire = encode(net, ops)
        after = [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]
        if after != before[name]:
            differ += 1
            if differ <= 5:
                print(f"eco_held: copy of {name} differs")
    print(f"eco_held: {len(wires)} wires copied, {differ} differ")
    if differ:
        raise Failure(f"{differ} copied wires differ")


def main():
    os.makedirs(work_dir, exist_ok=True)
    try:
        step = sys.argv[1] if len(sys.argv) > 1 else ""
        if step == "route":
            route()
        elif step == "apply":
            apply()
        elif step == "check" and len(sys.argv) in (3, 4):
            check(sys.argv[2], len(sys.argv) == 4 and sys.argv[3] == "cut")
        elif step == "markertest" and len(sys.argv) == 2:
            markertest()
        elif step == "copytest" and len(sys.argv) in (3, 4):
            copytest(sys.argv[2], len(sys.argv) == 4 and sys.argv[3] == "damage")
        else:
            raise Failure("usage: eco_held.py route | apply | check DB [cut] | markertest | copytest DB [damage]")
    except Failure as failure:
        print(f"eco_held: error: {failure}", file=sys.stderr)
        sys.exit(1)


main()
