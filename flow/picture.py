import argparse
import glob
import os
import re
import sys
from dataclasses import dataclass, field

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0x14161a

# drawing order, bottom first: kind, fill, frame, legend
STYLES = [
    ("physical", 0x23272e, 0x23272e, "fill and decap"),
    ("logic", 0x3f7d6a, 0x3f7d6a, "logic"),
    ("flop", 0x4f8fe6, 0x4f8fe6, "flops"),
    ("bank", 0x6b5d2e, 0xe0c060, "banks (fakeram7_*)"),
    ("partition", 0x3a2d4d, 0xb48ee0, "partitions"),
    ("clock net", 0x9a6a22, 0x9a6a22, "clock nets"),
    ("clock", 0xffb02e, 0xffb02e, "clock cells"),
    ("tree", 0xff3d7f, 0xff3d7f, "{} to the partitions: root, H-tree, branches"),
    ("port", 0xffffff, 0xffffff, ""),
    ("backing", BACKGROUND, BACKGROUND, ""),
    ("die", BACKGROUND, 0x909090, ""),
    ("text", 0xffffff, 0xffffff, ""),
]


@dataclass
class Master:
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    outputs: set = field(default_factory=set)
    clock_pins: set = field(default_factory=set)


@dataclass
class Net:
    connections: list
    clock: bool = False
    segments: list = field(default_factory=list)
    rects: list = field(default_factory=list)


def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = Master()
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name].kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                masters[name].width = float(words[1])
                masters[name].height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[name].outputs.add(pin)
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                masters[name].clock_pins.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


def read_route(text):
    segments = []
    rects = []
    for part in text.split(" NEW "):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        point = None
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    segments.append((point, (x, y)))
                point = (x, y)
                index = close + 1
            elif tokens[index] == "RECT":
                close = tokens.index(")", index)
                x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:close])
                rects.append(db.Box(point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                index = close + 1
            else:
                index += 1
    return segments, rects


def statements(path):
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if section is None:
                if text.startswith(("DESIGN ", "UNITS DISTANCE MICRONS", "DIEAREA")):
                    yield None, text
                elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = text.split()[0]
            elif text.startswith("END " + section):
                section = None
            else:
                statement.append(text)
                if text.endswith(";"):
                    yield section, " ".join(statement)
                    statement = []


def read_def(path):
    design = None
    dbu = 1000
    die = None
    components = []
    pins = {}
    nets = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for section, text in statements(path):
        if section is None and text.startswith("DESIGN"):
            design = text.split()[1]
        elif section is None and text.startswith("UNITS"):
            dbu = int(text.split()[3])
        elif section is None:
            die = db.Box(*(int(value) for value in re.findall(r"-?\d+", text)[:4]))
        elif section in ("COMPONENTS", "PINS"):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            words = text.split()
            if place and section == "COMPONENTS":
                components.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
            elif place:
                pins[words[1]] = db.Point(int(place.group(1)), int(place.group(2)))
        else:
            header = text.partition("+ ROUTED")[0]
            nets[header.split()[1]] = Net(connection.findall(header), "+ USE CLOCK" in header)
    if design is None or die is None or not components:
        sys.exit(f"{path}: no design, die area or placed components")
    if not any(net.clock for net in nets.values()):
        sys.exit(f"{path}: no clock nets")
    return design, dbu, die, components, pins, nets


def read_routes(path, nets):
    for section, text in statements(path):
        name = text.split(maxsplit=2)[1] if section == "NETS" else None
        if name in nets:
            nets[name].segments, nets[name].rects = read_route(text.partition("+ ROUTED")[2].rstrip(" ;"))


def cell_box(master, x, y, orient, dbu):
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("--width", type=int, default=1400, help="pixels")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partitions")
    parser.add_argument("--clock", action="append", default=[], help="clock port to name and to draw on to the partitions")
    arguments = parser.parse_args()
    def_file = arguments.def_file
    out_file = arguments.out_file
    width_px = arguments.width

    platform = os.environ["PLATFORM_DIR"]
    libraries = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef")
    lefs = [os.path.join(platform, "lef", name) for name in libraries]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef")))
    lefs += arguments.lef
    masters = {}
    for lef in lefs:
        if not os.path.exists(lef):
            sys.exit(f"missing LEF {lef}")
        read_lef(lef, masters)

    design, dbu, die, components, pins, nets = read_def(def_file)
    missing = sorted({master for _, master, *_ in components if master not in masters})
    if missing:
        sys.exit(f"no LEF for {' '.join(missing[:10])}")

    # drivers and loads
    instances = {}
    for name, master, x, y, orient in components:
        instances[name] = (masters[master], master, cell_box(masters[master], x, y, orient, dbu))
    drivers = {}
    for net_name, net in nets.items():
        for inst, pin in net.connections:
            if inst == "PIN" or (inst in instances and pin in instances[inst][0].outputs):
                drivers[net_name] = inst
    loads = {}
    for net_name, net in nets.items():
        for inst, pin in net.connections:
            if inst != drivers.get(net_name):
                loads.setdefault(drivers.get(net_name), []).append((net_name, inst))
    clock_cells = {drivers[name] for name, net in nets.items() if net.clock and name in drivers} - {"PIN"}
    banks = {name for name, (_, master, _) in instances.items() if master.startswith("fakeram7_")}
    blocks = {name for name, (master, _, _) in instances.items() if master.kind.startswith("BLOCK")}
    partitions = blocks - banks
    if arguments.lef and not partitions:
        sys.exit(f"{def_file}: no instances of the partitions")

    # clock from the port to the partitions
    # The cells on the way from the clock port to the partitions, the nets they drive and the
    # port's net. The walk passes through clock cells and through logic without a clock pin,
    # because the clock mux drives a signal net, and it stops at flops and banks.
    def passes(inst):
        if inst not in instances or inst in banks or inst in partitions:
            return False
        return inst in clock_cells or not instances[inst][0].clock_pins

    def walk(cell, path, cells):
        found = False
        for net_name, inst in loads.get(cell, []):
            if inst in partitions and nets[net_name].clock:
                found = True
            elif inst not in path and passes(inst) and walk(inst, path | {inst}, cells):
                cells.add(inst)
                found = True
        return found

    sys.setrecursionlimit(100000)
    ports = {}
    for port in arguments.clock:
        ports[port] = next((name for name, net in nets.items() if ("PIN", port) in net.connections), None)
        if ports[port] is None or port not in pins:
            sys.exit(f"no port {port} with a net")
    tree = set()
    for port, port_net in ports.items():
        if not partitions:
            break
        cells = set()
        for inst in {inst for net_name, inst in loads["PIN"] if net_name == port_net}:
            if passes(inst) and walk(inst, {inst}, cells):
                cells.add(inst)
        if not cells:
            sys.exit(f"no clock cells between {port} and the partitions")
        tree |= cells | {port_net} | {name for name, driver in drivers.items() if driver in cells}
    print(f"{design}: {len(partitions)} partitions, {len(banks)} banks, {len(clock_cells)} clock cells, "
          f"{len(tree)} cells and nets from {' '.join(ports) or 'no port'} to the partitions")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(design)
    layers = {kind: layout.layer(index + 1, 0) for index, (kind, *_) in enumerate(STYLES)}

    # scale
    # Cells far below a pixel still draw, but clock cells and the clock tree to the partitions
    # are kept at a few pixels so that they stay visible at the top's scale.
    margin = round(0.02 * die.width())
    pixel = round((die.width() + 2 * margin) / width_px)

    def at_least(box, size):
        return box.enlarged(max(0, (size - box.width()) // 2), max(0, (size - box.height()) // 2))

    # cells
    for name, (master, _, box) in instances.items():
        if name in banks:
            kind = "bank"
        elif name in partitions:
            kind = "partition"
        elif master.kind.startswith(("CORE SPACER", "CORE WELLTAP")):
            kind = "physical"
        elif name in tree:
            kind, box = "tree", at_least(box, 9 * pixel)
        elif name in clock_cells:
            kind, box = "clock", at_least(box, 2 * pixel)
        elif master.clock_pins:
            kind = "flop"
        else:
            kind = "logic"
        top.shapes(layers[kind]).insert(box)
    if top.shapes(layers["flop"]).is_empty() or top.shapes(layers["logic"]).is_empty():
        sys.exit(f"{def_file}: no flops or no logic placed")

    # clock wiring
    wired = {name: net for name, net in nets.items() if net.clock or name in tree}
    read_routes(def_file, wired)
    for net_name, net in wired.items():
        kind = "tree" if net_name in tree else "clock net"
        width = (3 if kind == "tree" else 1) * pixel
        for start, end in net.segments:
            top.shapes(layers[kind]).insert(db.Path([db.Point(*start), db.Point(*end)], width))
        for rect in net.rects:
            top.shapes(layers[kind]).insert(rect)
    top.shapes(layers["die"]).insert(die)

    # labels
    # The viewer's own font has a fixed size, about 7.5 pixels a character.
    def label(string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
        text = db.Text(string, db.Trans(x, y))
        text.halign = halign
        text.valign = valign
        top.shapes(layers["text"]).insert(text)

    for name in sorted(partitions):
        centre = instances[name][2].center()
        label(name, centre.x, centre.y, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # clock ports
    for port in ports:
        point = pins[port]
        top.shapes(layers["port"]).insert(at_least(db.Box(point, point), 7 * pixel))
        x = min(point.x + 8 * pixel, die.right - round(7.5 * len(port) + 4) * pixel)
        y = min(max(point.y, die.bottom + 8 * pixel), die.top - 8 * pixel)
        right = x + round(7.5 * len(port) + 2) * pixel
        top.shapes(layers["backing"]).insert(db.Box(x - 2 * pixel, y - 7 * pixel, right, y + 7 * pixel))
        label(port, x, y, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)

    # legend under the die
    row = die.bottom - margin - 14 * pixel
    x = die.left
    for kind, _, _, name in STYLES:
        if not name or top.shapes(layers[kind]).is_empty():
            continue
        name = name.format(", ".join(ports))
        top.shapes(layers[kind]).insert(db.Box(x, row, x + 12 * pixel, row + 12 * pixel))
        label(name, x + 18 * pixel, row + 1 * pixel)
        x += round(36 + 7.5 * len(name)) * pixel
    size = f"{design}  {die.width() / dbu:.1f} x {die.height() / dbu:.1f} um"
    label(size, die.right - round(7.5 * len(size)) * pixel, row + 1 * pixel)
    if x > die.right - round(7.5 * len(size)) * pixel:
        sys.exit(f"the legend is wider than {width_px} pixels")
    bottom = row - margin

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (kind, fill, frame, _) in enumerate(STYLES):
        node = lay.LayerProperties()
        node.source_layer = index + 1
        node.source_datatype = 0
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    area = db.Box(die.left - margin, bottom, die.right + margin, die.top + margin)
    height_px = round(area.height() / pixel)
    area = db.Box(area.left, area.top - height_px * pixel, area.left + width_px * pixel, area.top)
    view.save_image_with_options(out_file, width_px, height_px, 1, 2, 0, db.DBox(area) * layout.dbu, False)
    print(f"{out_file}: {width_px} x {height_px} pixels, {pixel / dbu:.3f} um a pixel")


if __name__ == "__main__":
    main()
