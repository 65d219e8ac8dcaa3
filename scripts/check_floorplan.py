#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py LEVEL PLACED.def
"""
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
HALO = 1.08

TARGETS = {
    "cap_lane": {"utilization": 58.0, "die": (95.04, 59.94), "die_area_max": 6010, "signal_top": "M5", "supply_top": "M5"},
    "dojran_cap": {"utilization": 52.0, "aspect": (3.4, 3.6), "pitch": 105.84, "channel_max": 12.0, "die_area_max": 209000,
                   "signal_top": "M7", "supply_top": "M9"},
}


def lef_sizes(path):
    """Sizes of the cells, the banks and the partition; the partition's abstract is taken from the
    build that holds the DEF (LEVEL/../cap_lane), so that an older build is read with its own outline."""
    sizes = {}
    lefs = list((PLATFORM / "lef").glob("asap7sc7p5t_28_[LR]_1x_*.lef"))
    lefs += [PLATFORM / "lef/fakeram7_256x256.lef", PLATFORM / "lef/fakeram7_256x32.lef"]
    beside = Path(path).resolve().parent.parent / "cap_lane/cap_lane.lef"
    lefs += [beside if beside.exists() else ROOT / "build/cap_lane/cap_lane.lef"]
    for lef in lefs:
        if not lef.exists():
            continue
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(n), int(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section, re.M):
        components[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units, orient)
    placed = len(components)
    total = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*- ", section):
        name = block.split()[0] if block.split() else ""
        layer = re.search(r"\+ LAYER (\S+)", block)
        where = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", block)
        if name and layer and where and "+ SPECIAL" not in block:
            pins[name] = (layer.group(1), int(where.group(1)) / units, int(where.group(2)) / units)
    special = set(re.findall(r"(?:ROUTED|NEW) (M\d)\b", re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0))) \
        if "SPECIALNETS" in text else set()
    return {"die": die, "rows": rows, "components": components, "unplaced": total - placed, "pins": pins, "special": special}


class Findings:
    def __init__(self):
        self.faults = []

    def check(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if not ok:
            self.faults.append(what)


def flow_setting(name):
    text = (ROOT / "flow/flow.mk").read_text()
    found = re.search(rf"^{re.escape(name)}\s*=\s*(\S+)", text, re.M)
    return found.group(1) if found else None


def side(die, x, y):
    x0, y0, x1, y1 = die
    gaps = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
    return min(gaps, key=gaps.get)


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


def number(name):
    found = re.search(r"(\d+)", name)
    return int(found.group(1)) if found else -1


def filler(master):
    return master.startswith(("FILLER", "DECAP"))


def judge_utilization(design, findings, percent, target, what):
    """The targets are placement figures: a routed DEF, which holds fill, has the tree and the repair
    buffers as well, so its utilization is printed and not judged."""
    if any(filler(master) for master, *_ in design["components"].values()):
        print(f"note  utilization {percent:.1f}%{what} in a routed layout, not judged: the target ({target:.0f} +- 2) is the placement's")
        return
    findings.check(abs(percent - target) <= 2.0, f"utilization {percent:.1f}%{what} ({target:.0f} +- 2)")


def common(level, design, sizes, findings):
    targets = TARGETS[level]
    top = targets["signal_top"]
    setting = flow_setting(f"routing_layers_{level}")
    findings.check(setting is not None and setting.split("-")[-1] == top, f"routing layers in the flow end at {top} ({setting})")
    layers = {layer for layer, _, _ in design["pins"].values()}
    findings.check(bool(layers) and all(LAYERS.index(layer) <= LAYERS.index(top) for layer in layers),
                   f"signal pins on {sorted(layers)}, none above {top}")
    findings.check(bool(design["special"]) and max(LAYERS.index(layer) for layer in design["special"]) == LAYERS.index(targets["supply_top"]),
                   f"grid reaches {targets['supply_top']} ({sorted(design['special'])})")
    findings.check(design["unplaced"] == 0, f"every instance placed ({design['unplaced']} not)")
    unknown = sorted({master for master, *_ in design["components"].values() if master not in sizes})
    findings.check(not unknown, f"every master has a size ({unknown[:5]})")
    plain = [name for name, (master, *_rest) in design["components"].items() if re.match(r"DFF|DHL|DLL", master)]
    findings.check(not plain, f"every flop is a scan flop ({len(plain)} plain, such as {plain[:3]})")


def check_cap_lane(design, sizes, findings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    target = TARGETS["cap_lane"]["die"]
    findings.check(abs(width - target[0]) < 0.5 and abs(height - target[1]) < 0.5,
                   f"outline {width:.2f} x {height:.2f} um ({target[0]} x {target[1]} +- 0.5)")
    limit = TARGETS["cap_lane"]["die_area_max"]
    findings.check(width * height <= limit, f"outline area {width * height:,.0f} um2 (at most {limit:,})")
    cells = sum(sizes[m][0] * sizes[m][1] for m, *_ in design["components"].values() if m in sizes and not filler(m))
    core = width * height
    percent = 100 * cells / core
    judge_utilization(design, findings, percent, 58.0, "")
    pins = design["pins"]
    lane = [name for name in pins if name.startswith("lane_") and not name.startswith("lane_id")]
    findings.check(bool(lane) and all(side(die, *pins[n][1:]) == "south" for n in lane), "lane_ pins on the south edge")
    data = sorted((n for n in lane if n.startswith("lane_data")), key=bit)
    xs = [pins[n][1] for n in data]
    findings.check(len(data) == 16 and xs == sorted(xs), "lane_data in bit order, west to east")
    if data:
        clock = pins.get("lane_fclk", (None, -1, -1))[1]
        findings.check(xs[7] < clock < xs[8], f"lane_fclk between lane_data[7] and lane_data[8] ({clock:.2f})")
    north = [n for n in pins if n.split("_")[0] in ("ring", "flow", "cfg", "reg") or n in ("core_clk", "core_rst_n") or n.startswith("lane_id")]
    findings.check(len(north) > 0 and all(side(die, *pins[n][1:]) == "north" for n in north), f"ring_, flow_, cfg_, reg_, lane_id, core_clk and core_rst_n on the north edge ({len(north)})")
    scan = [n for n in pins if n.startswith("scan_")]
    findings.check(len(scan) > 0 and all(side(die, *pins[n][1:]) in ("west", "east") for n in scan), "scan_ pins on the west and east edges")
    macros = [n for n, (m, *_) in design["components"].items() if m.startswith("fakeram")]
    findings.check(not macros, "no memory inside the partition")


def check_dojran_cap(design, sizes, findings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = TARGETS["dojran_cap"]["aspect"]
    findings.check(low <= width / height <= high, f"die {width:.1f} x {height:.1f} um, aspect {width / height:.2f} ({low} to {high})")
    limit = TARGETS["dojran_cap"]["die_area_max"]
    findings.check(width * height <= limit, f"die area {width * height:,.0f} um2 (at most {limit:,})")
    components = design["components"]
    rows = design["rows"]

    def box(name):
        master, _, x, y, orient = components[name]
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (x, y, x + w, y + h)

    lanes = sorted((n for n, (m, *_) in components.items() if m == "cap_lane"), key=number)
    rings = [n for n, (m, *_) in components.items() if m == "fakeram7_256x256"]
    flows = sorted((n for n, (m, *_) in components.items() if m == "fakeram7_256x32"), key=lambda n: box(n)[0])
    findings.check(len(lanes) == 8 and len(rings) == 16 and len(flows) == 8, f"8 partitions, 16 ring and 8 flow banks ({len(lanes)}, {len(rings)}, {len(flows)})")
    if len(lanes) != 8:
        return
    boxes = [box(n) for n in lanes]
    findings.check(len({b[1] for b in boxes}) == 1 and boxes[0][1] - die[1] < 5, "partitions in one row on the south edge")
    findings.check(all(components[n][4] == "N" for n in lanes), "partitions unmirrored")
    lefts = [b[0] for b in boxes]
    findings.check(lefts == sorted(lefts), "partitions in lane order, west to east")
    pitches = [b - a for a, b in zip(lefts, lefts[1:])]
    pitch = TARGETS["dojran_cap"]["pitch"]
    findings.check(all(abs(p - pitch) < 0.1 for p in pitches), f"partition pitch {pitch} um ({min(pitches):.2f} to {max(pitches):.2f})")
    # A channel between partitions is plain: too narrow for tap cells, it carries routing only.
    limit = TARGETS["dojran_cap"]["channel_max"]
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(7)]
    findings.check(all(0 < c <= limit for c in channels), f"channels between partitions at most {limit:g} um ({min(channels):.2f} to {max(channels):.2f})")
    plain = [n for n, (m, _, x, y, _) in components.items() if m.startswith("TAPCELL") and boxes[0][1] <= y < boxes[0][3]
             and any(boxes[i][2] <= x and x + sizes.get(m, (0, 0))[0] <= boxes[i + 1][0] for i in range(7))]
    findings.check(not plain, f"channels between partitions plain, with no tap rows ({len(plain)} taps)")
    partition_top = max(b[3] for b in boxes)
    for lane, pbox in zip(lanes, boxes):
        mine = sorted((n for n in rings if pbox[0] - 0.1 <= box(n)[0] and box(n)[2] <= pbox[2] + 0.1), key=lambda n: box(n)[0])
        ok = len(mine) == 2
        if ok:
            left, right = box(mine[0]), box(mine[1])
            channel = right[0] - left[2]
            ok = components[mine[0]][4] == "FN" and components[mine[1]][4] == "N" and 18 <= channel <= 22 \
                and min(left[1], right[1]) - partition_top >= 14
            what = f"{lane}: banks above it, left mirrored, channel {channel:.2f} um, band {min(left[1], right[1]) - partition_top:.2f} um"
        else:
            what = f"{lane}: two banks above it ({len(mine)})"
        findings.check(ok, what)
    # The gaps between neighbouring bank pairs carry routing only: logic there reaches its
    # neighbours only over the banks.
    pairs = sorted(box(n) for n in rings)
    gaps = [(pairs[i][2], pairs[i + 1][0], pairs[i][1], pairs[i][3]) for i in range(1, len(pairs) - 1, 2)]
    inside = [n for n, (m, _, x, y, _) in components.items() if m != "cap_lane" and not m.startswith("fakeram")
              and any(g0 <= x < g1 and b0 <= y < b1 for g0, g1, b0, b1 in gaps)]
    findings.check(len(gaps) == 7 and not inside,
                   f"gaps between bank pairs free of cells ({len(inside)} cells in {len(gaps)} gaps of {min((g[1] - g[0] for g in gaps), default=0):.2f} um)")
    ring_top = max(box(n)[3] for n in rings)
    findings.check(die[3] - ring_top >= 60, f"north band {die[3] - ring_top:.1f} um")
    findings.check(all(box(n)[1] >= ring_top for n in flows), "flow banks in the north band")
    orients = [components[n][4] for n in flows]
    findings.check(orients == ["FN", "N"] * 4, f"flow banks in facing pairs ({orients})")
    centre = (die[0] + die[2]) / 2
    middle = (box(flows[0])[0] + box(flows[-1])[2]) / 2
    findings.check(abs(middle - centre) < 10, f"flow banks centred ({middle:.1f} against {centre:.1f})")
    macros = [box(n) for n in lanes + rings + flows]
    cells = [(n, m, x, y) for n, (m, _, x, y, _) in components.items() if m not in ("cap_lane",) and not m.startswith("fakeram")]
    intruders = 0
    for name, master, x, y in cells:
        w, h = sizes.get(master, (0, 0))
        for mx0, my0, mx1, my1 in macros:
            if x < mx1 + HALO - 0.01 and x + w > mx0 - HALO + 0.01 and y < my1 + HALO - 0.01 and y + h > my0 - HALO + 0.01:
                intruders += 1
                break
    findings.check(intruders == 0, f"no cell inside a macro's {HALO} um keep-out ({intruders})")
    edges = [(x, y, x + n * step, y + 0.27) for x, y, n, step in rows] + macros
    core = (max(e[2] for e in edges) - min(e[0] for e in edges)) * (max(e[3] for e in edges) - min(e[1] for e in edges))
    area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if m in sizes and not filler(m))
    percent = 100 * area / core
    judge_utilization(design, findings, percent, 52.0, " with SRAMs and partitions")
    pins = design["pins"]
    for index, pbox in enumerate(boxes):
        group = [n for n in pins if (n.startswith("lane_data[") and bit(n) // 16 == index) or
                 (n.split("[")[0] in ("lane_fclk", "lane_frame", "lane_rst_n") and bit(n) == index)]
        ok = len(group) == 19 and all(side(die, *pins[n][1:]) == "south" and pbox[0] <= pins[n][1] <= pbox[2] for n in group)
        findings.check(ok, f"lane {index} pins on the south edge under its partition ({len(group)})")
    north = [n for n in pins if n.startswith("exp_") or n in ("core_clk", "core_rst_n")]
    mean = sum(pins[n][1] for n in north) / max(len(north), 1)
    findings.check(bool(north) and all(side(die, *pins[n][1:]) == "north" for n in north) and abs(mean - centre) < 20,
                   f"exp_, core_clk and core_rst_n on the north edge, centred ({mean:.1f})")
    trig = [n for n in pins if n.startswith("trig_")]
    findings.check(bool(trig) and all(side(die, *pins[n][1:]) == "east" for n in trig), "trig_ pins on the east edge")
    scan = [n for n in pins if n.startswith("scan_")]
    if any(filler(master) for master, *_ in design["components"].values()):
        # stitching moves each scan port beside its chain's end, in the channels of the south and north edges
        chains = [n for n in scan if n.startswith(("scan_in", "scan_out"))]
        controls = [n for n in scan if n not in chains]
        findings.check(bool(chains) and all(side(die, *pins[n][1:]) in ("south", "north") for n in chains),
                       "scan_in and scan_out pins on the south and north edges after stitching")
        findings.check(bool(controls) and all(side(die, *pins[n][1:]) == "west" for n in controls), "scan_clk, scan_en and scan_mode on the west edge")
    else:
        findings.check(bool(scan) and all(side(die, *pins[n][1:]) == "west" for n in scan), "scan_ pins on the west edge")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        sys.exit("usage: check_floorplan.py cap_lane|dojran_cap PLACED.def")
    level, path = sys.argv[1:]
    findings = Findings()
    try:
        design = read_def(path)
        sizes = lef_sizes(path)
        common(level, design, sizes, findings)
        (check_cap_lane if level == "cap_lane" else check_dojran_cap)(design, sizes, findings)
    except Exception as error:
        findings.check(False, f"could not read {path}: {error!r}")
    print(f"{level}: {len(findings.faults)} faults")
    sys.exit(1 if findings.faults else 0)


if __name__ == "__main__":
    main()
