#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

# Targets of the specification and the plan
UTILIZATION = 62.0
GROWTH = 5.0
LANE_ASPECT = 2.0
LANE_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
TOP_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_SUPPLY_LAYERS = ["M8", "M9"]
LANE_NORTH = ["core_clk", "core_rst_n", "scan_en", "scan_in*", "scan_out*",
              "frm_*", "wt_*", "ctl_*", "lst_*"]
LANE_SOUTH = ["dac_clk", "dac_rst_n", "dac_data*", "dac_valid"]
LANE_CHAINS = {"core_clk": 7, "dac_clk": 1}
TOP_CHAINS = {"core_clk": 7, "mon_clk": 1}
TOP_WEST = ["smp_*", "sts_*", "core_clk", "core_rst_n", "scan_clk", "scan_en", "scan_mode", "scan_in*", "scan_out*"]
TOP_EAST = ["lb_*", "mon_clk", "mon_rst_n"]
TOP_SOUTH = ["dac_clk*", "dac_rst_n*", "dac_data*", "dac_valid*"]
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
MAX_CHANNEL = 10.0
# The lanes stand on a 2.16 um grid, so the strip may exceed 3 um by one step
SOUTH_STRIP = 3.0
LANE_STEP_Y = 2.16
MIN_HALO = 1.0
# Spare cells, by name
SPARE = re.compile(r"spare_\d{3}_\w+$")

# Placed utilization before the tree and repair: the outline leaves 5% for
# them, and taps and row rounding move the figure by up to a point.
UTILIZATION_BAND = (UTILIZATION / (1 + GROWTH / 100) - 1.0, UTILIZATION + 1.0)


class Report:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failures.append(text)


def read_settings(path):
    """Simple `set name value` lines of a flow settings file."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    return masters


def statements(text, section):
    """The `- ... ;` statements of one DEF section."""
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / dbu for v in die]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x) / dbu, int(y) / dbu, int(n) * int(step) / dbu)
                      for x, y, n, _, step, _ in rows]

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        entry = {"master": words[2], "placed": None, "orient": None}
        if place:
            entry["placed"] = (int(place.group(2)) / dbu, int(place.group(3)) / dbu)
            entry["orient"] = place.group(4)
        design["components"][unescape(words[1])] = entry

    design["pins"] = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        boxes = []
        for layer, x1, y1, x2, y2 in layers:
            ox, oy = (int(place.group(2)), int(place.group(3))) if place else (0, 0)
            boxes.append((layer, (ox + int(x1)) / dbu, (oy + int(y1)) / dbu,
                          (ox + int(x2)) / dbu, (oy + int(y2)) / dbu))
        design["pins"][unescape(words[1])] = {
            "special": "+ SPECIAL" in statement, "boxes": boxes,
            "use": re.search(r"\+ USE (\S+)", statement).group(1) if "+ USE" in statement else "SIGNAL"}

    design["nets"] = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        # Pins come before the first option, since a routed net's points
        # read like pins
        pins = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        connections = [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", pins)]
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        design["nets"][name] = {"connections": connections, "layers": layers}

    # Straps and rails only: the via stacks between them land on the layers between
    special_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        special_layers |= set(re.findall(
            r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN|RING|COREWIRE|BLOCKWIRE) \( [^)]*\) \(", statement))
    design["special_layers"] = special_layers
    return design


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(base, p) for p in patterns)


def check_settings(report, settings, level):
    layers = LANE_LAYERS if level == "txeq_lane" else TOP_LAYERS
    report.check(settings.get("max_signal_layer") == layers[-1],
                 "%s routes signals up to %s (setting %s)" % (level, layers[-1], settings.get("max_signal_layer")))
    if level == "txeq_lane":
        report.check(abs(float(settings.get("utilization", 0)) * 100 - UTILIZATION) < 1e-6,
                     "lane outline sized for %.0f%% utilization (setting %s)" % (UTILIZATION, settings.get("utilization")))
        report.check(abs(float(settings.get("growth", 0)) * 100 - GROWTH) < 1e-6,
                     "lane outline leaves %.0f%% for tree and repair (setting %s)" % (GROWTH, settings.get("growth")))
        report.check(settings.get("pin_layer") == "M5", "lane pins on M5 (setting %s)" % settings.get("pin_layer"))
    expected = LANE_CHAINS if level == "txeq_lane" else TOP_CHAINS
    domains = settings.get("scan_domains", [])
    chains = dict(zip(domains[0::2], [int(c) for c in domains[1::2]]))
    report.check(chains == expected, "scan chains by clock %s (setting %s)" % (expected, chains))


def cell_area(design, masters, skip):
    """Standard-cell area of the function and of the spare cells, apart."""
    function = spares = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or matches(component["master"], skip):
            continue
        width, height = master["size"]
        if SPARE.match(name):
            spares += width * height
        else:
            function += width * height
    return function, spares


def core_box(design):
    rows = design["rows"]
    x1 = min(r[0] for r in rows)
    y1 = min(r[1] for r in rows)
    x2 = max(r[0] + r[2] for r in rows)
    y2 = max(r[1] for r in rows) + 0.27
    return x1, y1, x2, y2


def check_pins(report, design, north, south, pin_layer):
    x1, y1, x2, y2 = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        layers = {b[0] for b in pin["boxes"]}
        if layers != {pin_layer}:
            wrong.append("%s on %s" % (name, ",".join(sorted(layers))))
            continue
        top = max(b[4] for b in pin["boxes"])
        bottom = min(b[2] for b in pin["boxes"])
        if matches(name, north) and abs(top - y2) > 1e-3:
            wrong.append("%s not on the north edge" % name)
        elif matches(name, south) and abs(bottom - y1) > 1e-3:
            wrong.append("%s not on the south edge" % name)
        elif not matches(name, north) and not matches(name, south):
            wrong.append("%s has no side" % name)
    report.check(not wrong, "pins on their edges and on %s%s" % (pin_layer, ": " + "; ".join(wrong[:8]) if wrong else ""))


def drivers_and_loads(design, masters):
    """Net of every instance pin, and the driver of every net."""
    pin_net = {}
    driver = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["connections"]:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = masters.get(design["components"].get(inst, {}).get("master"))
            if master and master["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
    for net, entry in design["nets"].items():
        if net not in driver:
            for inst, pin in entry["connections"]:
                if inst == "PIN":
                    driver[net] = ("PIN", pin)
    return pin_net, driver


def check_scan(report, design, masters, settings, expected):
    # Spare flops stay off the chains until a fix puts one there
    flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH") and not SPARE.match(n)}
    plain = [n for n, c in design["components"].items() if re.match(r"DFF", c["master"])]
    report.check(not plain, "every flop is a scan flop (%d plain left)" % len(plain))

    pin_net, driver = drivers_and_loads(design, masters)
    inputs_of = {}
    for (inst, pin), net in pin_net.items():
        inputs_of.setdefault(inst, {})[pin] = net

    def port_behind(net):
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst == "PIN":
                return pin
            if inst is None or not re.match(r"(BUF|INV|HB)", design["components"][inst]["master"]):
                return None
            net = inputs_of[inst].get("A")
        return None

    # Chains, from each scan input to the scan output that it reaches
    loads_of = {}
    for (inst, pin), net in pin_net.items():
        loads_of.setdefault(net, []).append((inst, pin))
    chains = {}
    on_chain = {}
    scan_in = settings.get("scan_in_port", "scan_in")
    scan_out = settings.get("scan_out_port", "scan_out")
    def reached(net, depth=0):
        """Scan inputs and scan outputs behind a net, through buffers and inverters.
        A chain far from its port at the top starts behind a dozen repeaters."""
        found, outs = [], []
        for inst, pin in loads_of.get(net, []):
            if inst == "PIN":
                if pin.startswith(scan_out + "["):
                    outs.append(pin)
            elif pin == "SI" and inst in flops:
                found.append(inst)
            elif pin == "A" and depth < 64 and re.match(r"(BUF|INV|HB)", design["components"][inst]["master"]):
                more, more_outs = reached(pin_net.get((inst, "Y")), depth + 1)
                found += more
                outs += more_outs
        return found, outs

    for name in sorted(design["pins"]):
        if not name.startswith(scan_in + "["):
            continue
        net = pin_net.get(("PIN", name))
        members = []
        end = None
        while net is not None and len(members) <= len(flops):
            nexts, outs = reached(net)
            if outs and not nexts:
                end = outs[0]
                break
            if len(nexts) != 1:
                break
            members.append(nexts[0])
            net = pin_net.get((nexts[0], "QN"))
        chains[name] = (members, end)
        for member in members:
            on_chain[member] = on_chain.get(member, 0) + 1

    complete = {k: v for k, v in chains.items() if v[1] is not None and v[0]}
    report.check(len(complete) == sum(expected.values()),
                 "%d complete chains from %s to %s" % (len(complete), scan_in, scan_out))
    missing = [f for f in flops if on_chain.get(f) != 1]
    report.check(not missing, "every scan flop on exactly one chain (%d not)" % len(missing))

    def clocks_behind(net):
        """Clock ports behind a clock net, through buffers, clock gates (at
        their clock pin) and the clock muxes, leaving out the scan clock and
        mode select that every mux also sees."""
        ports = set()
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen or len(seen) > 64:
                continue
            seen.add(net)
            inst, pin = driver.get(net, (None, None))
            if inst == "PIN":
                ports.add(pin)
            elif inst is not None:
                master = design["components"][inst]["master"]
                if master.startswith("ICG"):
                    todo.append(inputs_of[inst].get("CLK"))
                    continue
                inputs = masters[master]["pins"]
                todo += [inputs_of[inst].get(p) for p, d in inputs.items() if d == "INPUT"]
        return frozenset(ports - {"scan_clk", "scan_mode"})

    # Clock-domain purity
    per_domain = {}
    mixed = []
    for name, (members, end) in sorted(complete.items()):
        clocks = set()
        for member in members:
            clocks |= clocks_behind(pin_net.get((member, "CLK")))
        if len(clocks) != 1:
            mixed.append("%s: %s" % (name, ",".join(sorted(str(c) for c in clocks))))
            continue
        clock = clocks.pop()
        per_domain[clock] = per_domain.get(clock, 0) + 1
    report.check(not mixed, "every chain on one clock%s" % (": " + "; ".join(mixed) if mixed else ""))
    report.check(per_domain == expected, "chains by clock %s" % per_domain)

    # Scan enable reaches every flop through a buffer tree
    enable = settings.get("scan_enable", "scan_en")
    max_fanout = int(settings.get("max_fanout", 24))
    unbuffered = [f for f in flops if port_behind(pin_net.get((f, "SE"))) != enable]
    # A net's pins include its driver
    widest = max((len(loads_of.get(pin_net.get((f, "SE")), [])) - 1 for f in flops), default=0)
    report.check(not unbuffered, "%s reaches every scan flop (%d not)" % (enable, len(unbuffered)))
    report.check(widest <= max_fanout, "%s is buffered: widest net has %d loads, limit %d"
                 % (enable, widest, max_fanout))


def check_layers(report, design, signal_layers, supply_layers):
    routed = set()
    for entry in design["nets"].values():
        routed |= entry["layers"]
    report.check(routed <= set(signal_layers),
                 "signal wires on %s-%s%s" % (signal_layers[0], signal_layers[-1],
                                              "" if routed <= set(signal_layers) else ": " + ",".join(sorted(routed))))
    report.check(design["special_layers"] <= set(supply_layers),
                 "supply wires on %s" % ",".join(sorted(design["special_layers"])))


def check_lane(report, design, masters, settings):
    check_settings(report, settings, "txeq_lane")
    x1, y1, x2, y2 = design["die"]
    aspect = (y2 - y1) / (x2 - x1)
    report.check(abs(aspect - LANE_ASPECT) < 0.02, "outline %.3f x %.3f um, height over width %.3f"
                 % (x2 - x1, y2 - y1, aspect))
    core = core_box(design)
    area, spare_area = cell_area(design, masters, ["FILLER*", "DECAP*"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * area / core_area
    low, high = UTILIZATION_BAND
    report.check(low <= utilization <= high, "utilization %.1f%% (cells and taps %.1f um2 over core %.1f um2), band %.1f-%.1f%%"
                 % (utilization, area, core_area, low, high) + ", spares %.1f um2 apart" % spare_area)
    outside = [n for n, c in design["components"].items() if c["placed"] is None or not
               (core[0] - 1e-3 <= c["placed"][0] and core[1] - 1e-3 <= c["placed"][1]
                and c["placed"][0] <= core[2] and c["placed"][1] <= core[3])]
    report.check(not outside, "every cell placed inside the core (%d not)" % len(outside))
    check_pins(report, design, LANE_NORTH, LANE_SOUTH, "M5")
    check_scan(report, design, masters, settings, LANE_CHAINS)
    check_layers(report, design, LANE_LAYERS, ["M1", "M2", "M5"])


def check_top(report, design, masters, settings):
    check_settings(report, settings, "txeq")
    blocks = {n: c for n, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}

    wrong = ["%s in %s" % (n, c["orient"]) for n, c in blocks.items() if c["orient"] not in MACRO_ORIENTATIONS]
    report.check(not wrong, "macros in R0 or MY%s" % (": " + ", ".join(wrong) if wrong else ""))

    def box(name):
        component = blocks[name]
        width, height = masters[component["master"]]["size"]
        x, y = component["placed"]
        return x, y, x + width, y + height

    # Lanes in a row along the south edge, west to east
    lanes = sorted((n for n, c in blocks.items() if c["master"] == "txeq_lane"),
                   key=lambda n: int(re.search(r"(\d+)$", n).group(1)))
    report.check(len(lanes) == 4, "four lane partitions (%d)" % len(lanes))
    boxes = [box(n) for n in lanes]
    report.check(len({round(b[1], 3) for b in boxes}) == 1, "lanes on one row")
    report.check(all(boxes[i][0] < boxes[i + 1][0] for i in range(len(boxes) - 1)), "lanes in order west to east")
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    report.check(all(0 < c <= MAX_CHANNEL for c in channels),
                 "channels between lanes %s um, at most %.0f" % (", ".join("%.2f" % c for c in channels), MAX_CHANNEL))
    strip = min(b[1] for b in boxes) - design["die"][1]
    report.check(0 < strip <= SOUTH_STRIP + LANE_STEP_Y, "south strip %.2f um" % strip)

    # Memories at their sides
    def find(pattern):
        return [n for n in blocks if fnmatch.fnmatchcase(n, pattern)]
    for name in find("*ref_ram*"):
        report.check(box(name)[2] < boxes[0][0] and blocks[name]["orient"] == "FN",
                     "%s in the west column, pins east (%s)" % (name, blocks[name]["orient"]))
    for pattern in ("*loop_ram*", "*accum_ram*"):
        for name in find(pattern):
            report.check(box(name)[0] > boxes[-1][2] and blocks[name]["orient"] == "N",
                         "%s in the east column, pins west (%s)" % (name, blocks[name]["orient"]))
    weights = [n for n, c in blocks.items() if c["master"] == "fakeregfile_32x46"]
    for index, lane in enumerate(lanes):
        above = [n for n in weights if box(n)[1] >= boxes[index][3]
                 and boxes[index][0] <= box(n)[0] and box(n)[2] <= boxes[index][2]]
        report.check(len(above) == 1, "one weight memory above %s (%s)" % (lane, ", ".join(above)))

    # Keep-outs: no standard cell within the halo of a memory or in a channel
    halo_x = float(settings.get("macro_halo_x", 0))
    halo_y = float(settings.get("macro_halo_y", 0))
    report.check(min(halo_x, halo_y) >= MIN_HALO, "macro halo %.2f x %.2f um, at least %.1f"
                 % (halo_x, halo_y, MIN_HALO))
    keepouts = [(box(n)[0] - halo_x, box(n)[1] - halo_y, box(n)[2] + halo_x, box(n)[3] + halo_y)
                for n in blocks]
    keepouts += [(boxes[i][2], boxes[i][1], boxes[i + 1][0], boxes[i][3]) for i in range(len(boxes) - 1)]
    intruders = []
    for name, component in design["components"].items():
        if name in blocks or component["placed"] is None:
            continue
        cell_width, cell_height = masters[component["master"]]["size"]
        x, y = component["placed"]
        for k in keepouts:
            if x < k[2] - 1e-3 and k[0] + 1e-3 < x + cell_width and y < k[3] - 1e-3 and k[1] + 1e-3 < y + cell_height:
                intruders.append(name)
                break
    report.check(not intruders, "no cell in a keep-out or channel (%d)" % len(intruders))
    check_top_pins(report, design, boxes)
    check_scan(report, design, masters, settings, TOP_CHAINS)
    check_layers(report, design, TOP_LAYERS, TOP_LAYERS[:] + TOP_SUPPLY_LAYERS)


def check_top_pins(report, design, lane_boxes):
    """West and east pins on M4, each DAC port on M5 in front of its lane."""
    x1, y1, x2, y2 = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        layers = {b[0] for b in pin["boxes"]}
        left = min(b[1] for b in pin["boxes"])
        right = max(b[3] for b in pin["boxes"])
        bottom = min(b[2] for b in pin["boxes"])
        if matches(name, TOP_WEST):
            ok = layers == {"M4"} and abs(left - x1) < 1e-3
        elif matches(name, TOP_EAST):
            ok = layers == {"M4"} and abs(right - x2) < 1e-3
        elif matches(name, TOP_SOUTH):
            lane = int(re.search(r"(\d+)(\[\d+\])?$", name).group(1))
            ok = (layers == {"M5"} and abs(bottom - y1) < 1e-3
                  and lane_boxes[lane][0] <= left and right <= lane_boxes[lane][2])
        else:
            ok = False
        if not ok:
            wrong.append(name)
    report.check(not wrong, "top pins on their edges and layers%s" % (": " + ", ".join(wrong[:8]) if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["txeq_lane", "txeq"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the lane's abstract")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += glob.glob(os.path.join(platform, "lef", "fakeram*.lef")) + glob.glob(os.path.join(platform, "lef", "fakeregfile*.lef"))
    masters = read_lefs(lefs + args.lef)
    settings = read_settings(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", args.level, "setup.tcl"))
    design = read_def(args.def_file)

    report = Report()
    if args.level == "txeq_lane":
        check_lane(report, design, masters, settings)
    else:
        check_top(report, design, masters, settings)
    print("%s: %d passed, %d failed" % (args.level, report.passed, len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
