#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

# the grade's build folder, from make
BUILD = os.environ.get("BUILD", "build")

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

# side of a pin by its name, first match wins
LINK_PIN_SIDES = [
    (r"hub_", "E"),
    (r"ftin_", "E"),
    (r"ftout_", "W"),
    (r"(tx|rx)_", "S"),
    (r"(clk|rst_n|scan_|cfg_link_enable)", "N"),
]

TARGETS = {
    "d2d_link": {
        "utilization": (0.53, 0.59),
        "min_halo_um": 0.5,
        "pin_sides": LINK_PIN_SIDES,
        "bus_layers": {"hub_": {"M4", "M6"}, "ftin_": {"M4", "M6"}, "ftout_": {"M4", "M6"}},
        "twins": ("hub_", "ftout_"),
        "centred": (r"(tx|rx)_", "S", 3.0),
        # macro master: side its pins face (the fakeram pins are on the LEF's left edge)
        "macro_pins": {"fakeregfile_64x64": "W", "fakeram7_64x256": "E"},
        "scan_chains": 4,
        "top_layer": "M6",
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef_sizes(lef_dir=LEF_DIR):
    """Cell and macro sizes in um, by master name."""
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as lef:
            master = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_config(path):
    """Settings of an ORFS config.mk, as plain strings."""
    settings = {}
    if not path:
        return settings
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, components, pins and nets of a DEF, coordinates in um."""
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        component = {"master": match.group(2), "status": None, "x": None, "y": None, "orient": None}
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            status, x, y, orient = place.groups()
            component.update(status=status, x=float(x) / units, y=float(y) / units, orient=orient)
        design["components"][unescape(match.group(1))] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        use = re.search(r"USE\s+(\w+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL"}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        pins = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][unescape(match.group(1))] = pins
    return design


def pin_side(design, pin):
    x0, y0, x1, y1 = design["die"]
    gaps = {"W": pin["x"] - x0, "E": x1 - pin["x"], "S": pin["y"] - y0, "N": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def is_macro(master, sizes):
    return master.startswith("fake") or (master in sizes and sizes[master][1] > 1.0)


# checks: each returns a list of failures


def check_utilization(design, config, targets, sizes):
    """Cells before timing repair, so from the floorplan's DEF where one is given
    (scan flops, clock gates and taps in, no buffers yet)."""
    design = design.get("floorplan", design)
    core = [float(v) for v in config.get("CORE_AREA", "").split()] or design["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    missing = set()
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size is None:
            missing.add(component["master"])
            continue
        if is_macro(component["master"], sizes):
            macros += size[0] * size[1]
        elif not component["master"].startswith(("FILLER", "DECAP")):
            cells += size[0] * size[1]
    if missing:
        return [f"utilization: no LEF size for {sorted(missing)[:5]}"]
    utilization = cells / (core_area - macros)
    low, high = targets["utilization"]
    print(f"utilization: {cells:.0f} um2 of cells over {core_area - macros:.0f} um2 free "
          f"= {100 * utilization:.1f}% (target {100 * low:.0f} to {100 * high:.0f}%)")
    if not low <= utilization <= high:
        return [f"utilization {100 * utilization:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%"]
    return []


def check_halos(design, config, targets, sizes):
    """Keep-out around macros: rows are cut by MACRO_ROWS_HALO_X and _Y, which
    no cell can cross, while MACRO_PLACE_HALO only steers global placement."""
    failures = []
    halo = [float(config.get("MACRO_ROWS_HALO_X", 0)), float(config.get("MACRO_ROWS_HALO_Y", 0))]
    if min(halo) < targets["min_halo_um"]:
        failures.append(f"MACRO_ROWS_HALO {halo} is under {targets['min_halo_um']} um")
    boxes = []
    for name, component in design["components"].items():
        if is_macro(component["master"], sizes):
            width, height = sizes[component["master"]]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes.append((name, component["x"], component["y"], component["x"] + width,
                          component["y"] + height))
    inside = 0
    for name, component in design["components"].items():
        master = component["master"]
        if (master not in sizes or is_macro(master, sizes) or master.startswith("TAPCELL")
                or component["x"] is None):
            continue
        width, height = sizes[master]
        x0, y0 = component["x"], component["y"]
        for _, bx0, by0, bx1, by1 in boxes:
            if (x0 < bx1 + halo[0] - 1e-6 and x0 + width > bx0 - halo[0] + 1e-6 and
                    y0 < by1 + halo[1] - 1e-6 and y0 + height > by0 - halo[1] + 1e-6):
                inside += 1
                break
    print(f"halos: {halo} um, {inside} cells inside a macro's halo")
    if inside:
        failures.append(f"{inside} cells lie inside a macro's halo")
    return failures


def check_pins(design, config, targets, sizes):
    failures = []
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        side = pin_side(design, pin)
        sides[name] = side
        for pattern, wanted in targets["pin_sides"]:
            if re.match(pattern, name):
                if side != wanted:
                    failures.append(f"pin {name} is on the {side} edge, not {wanted}")
                break
        for prefix, layers in targets["bus_layers"].items():
            if name.startswith(prefix) and pin["layer"] not in layers:
                failures.append(f"pin {name} is on {pin['layer']}, not {sorted(layers)}")
    own, twin = targets["twins"]
    for name, pin in design["pins"].items():
        if name.startswith(own) and pin["y"] is not None:
            other = design["pins"].get(twin + name[len(own):])
            if other is None or other["y"] is None:
                failures.append(f"pin {name} has no placed twin {twin}")
            elif abs(other["y"] - pin["y"]) > 1e-3 or other["layer"] != pin["layer"]:
                failures.append(f"pin {twin}{name[len(own):]} is not level with {name}")
    pattern, side, tolerance = targets["centred"]
    group = [pin["x"] for name, pin in design["pins"].items()
             if re.match(pattern, name) and pin["x"] is not None]
    if group:
        x0, _, x1, _ = design["die"]
        offset = (min(group) + max(group)) / 2 - (x0 + x1) / 2
        if abs(offset) > tolerance:
            failures.append(f"link port centre is {offset:+.1f} um off the die's centre")
    print(f"pins: {len(sides)} signal pins checked, {len(failures)} misplaced")
    return failures[:20] + ([f"and {len(failures) - 20} more"] if len(failures) > 20 else [])


# DEF orientation: side that the LEF's left edge ends up on
LEFT_EDGE_SIDE = {"N": "W", "FS": "W", "FN": "E", "S": "E", "W": "S", "FW": "N", "E": "N", "FE": "S"}


def check_macros(design, config, targets, sizes):
    failures = []
    count = 0
    for name, component in design["components"].items():
        wanted = targets["macro_pins"].get(component["master"])
        if wanted is None:
            continue
        count += 1
        side = LEFT_EDGE_SIDE.get(component["orient"])
        if side != wanted:
            failures.append(f"macro {name} ({component['orient']}) faces its pins {side}, not {wanted}")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            failures.append(f"macro {name} is not fixed")
    print(f"macros: {count} checked for orientation")
    return failures


SPARE_FLOP = re.compile(r"spare_\d\d_dff$")


def plain_flops(design):
    """Flops without scan, less the spare flops, which no chain takes."""
    plain = [n for n, c in design["components"].items() if re.match(r"DFF", c["master"])]
    spares = [n for n in plain if SPARE_FLOP.match(n)]
    if spares:
        print(f"scan: {len(spares)} spare flops left out of the chains, first {spares[0]}")
    others = [n for n in plain if not SPARE_FLOP.match(n)]
    return [f"{len(others)} flops are not scan flops, first {others[0]}"] if others else []


def check_scan(design, config, targets, sizes):
    """Trace each chain from scan_in[k] through SI and QN to scan_out[k]."""
    failures = []
    loads = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            loads.setdefault(pin, []).append(net)
    nets = design["nets"]
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    reached = set()

    def onward(net, seen):
        """Next scan flop or scan_out port along a net, through buffers and inverters."""
        for inst, pin in nets.get(net, []):
            if pin == "SI" and inst not in seen:
                return ("flop", inst)
            if inst == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
        for inst, pin in nets.get(net, []):
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                for out_net in loads.get((inst, "Y"), []):
                    found = onward(out_net, seen)
                    if found:
                        return found
        return None

    for chain in range(targets["scan_chains"]):
        start = f"scan_in[{chain}]"
        net = next((n for n, pins in nets.items() if ("PIN", start) in pins), None)
        if net is None:
            failures.append(f"no net on {start}")
            continue
        length = 0
        seen = set()
        end = None
        while True:
            found = onward(net, seen)
            if found is None:
                break
            kind, name = found
            if kind == "port":
                end = name
                break
            seen.add(name)
            length += 1
            qn = loads.get((name, "QN"))
            if not qn:
                break
            net = qn[0]
        reached |= seen
        print(f"scan: chain {chain} has {length} flops and ends at {end}")
        if end != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends at {end}, not scan_out[{chain}]")
    missing = len(scan_flops - reached)
    if missing:
        failures.append(f"{missing} of {len(scan_flops)} scan flops are in no chain")
    failures += plain_flops(design)
    return failures


def check_layers(design, config, targets, sizes):
    failures = []
    top = targets["top_layer"]
    if config.get("MAX_ROUTING_LAYER") != top:
        failures.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {top}")
    limit = LAYER_ORDER.index(top)
    for name, pin in design["pins"].items():
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > limit:
            failures.append(f"pin {name} is on {pin['layer']}, above {top}")
    print(f"layers: routing to {config.get('MAX_ROUTING_LAYER')}, pins up to {top}")
    return failures


CHECKS = {
    "utilization": check_utilization,
    "halos": check_halos,
    "pins": check_pins,
    "macros": check_macros,
    "scan": check_scan,
    "layers": check_layers,
}


# d2d_top: partitions in a row on the south edge, the hub between the inner
# two, link ports under their partitions, buffers at every port


def top_link_size():
    """Width and height of d2d_link from its LEF (LINK_LEF, else the build's views)."""
    for path in (os.environ.get("LINK_LEF", ""), os.path.join(BUILD, "d2d_link/views/d2d_link.lef"),
                 os.path.join(BUILD, "d2d_link/abstract/d2d_link.lef")):
        if path and os.path.exists(path):
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if len(words) >= 4 and words[0] == "SIZE":
                        return float(words[1]), float(words[3])
    return None


def top_partitions(design):
    return sorted(((name, c) for name, c in design["components"].items() if c["master"] == "d2d_link"),
                  key=lambda item: item[1]["x"] if item[1]["x"] is not None else -1)


def check_top_partitions(design, config, targets, sizes):
    failures = []
    size = top_link_size()
    if size is None:
        return ["no LEF of d2d_link (set LINK_LEF)"]
    width, height = size
    links = top_partitions(design)
    names = [name for name, _ in links]
    if names != targets["partition_order"]:
        return [f"partitions run {names} from west to east, not {targets['partition_order']}"]
    for (name, link), orient in zip(links, targets["partition_orient"]):
        if link["orient"] != orient:
            failures.append(f"{name} is {link['orient']}, not {orient}")
        if link["status"] not in ("FIXED", "FIRM"):
            failures.append(f"{name} is not fixed")
        if abs(link["y"] - targets["partition_y"]) > 1e-3:
            failures.append(f"{name} stands at y = {link['y']}, not {targets['partition_y']}")
    edges = [(link["x"], link["x"] + width) for _, link in links]
    for (west, east), name in zip(zip(edges, edges[1:]), ("channel 0-1", "hub", "channel 2-3")):
        gap = east[0] - west[1]
        low, high = targets["hub_width"] if name == "hub" else (0.0, targets["max_channel_um"])
        print(f"partitions: {name} is {gap:.3f} um wide")
        if not low <= gap <= high:
            failures.append(f"{name} is {gap:.3f} um wide, outside {low} to {high}")
    north = design["die"][3] - (targets["partition_y"] + height)
    print(f"partitions: north channel {north:.3f} um, south strip {targets['partition_y']} um")
    if north < targets["min_north_um"]:
        failures.append(f"north channel is {north:.3f} um, under {targets['min_north_um']}")
    return failures


def check_top_srams(design, config, targets, sizes):
    failures = []
    size = top_link_size()
    links = top_partitions(design)
    if size is None or len(links) != 4:
        return ["partitions not found"]
    hub_west = links[1][1]["x"] + size[0]
    hub_east = links[2][1]["x"]
    count = 0
    for name, component in design["components"].items():
        wanted = targets["sram_pins"].get(component["master"])
        if wanted is None:
            continue
        count += 1
        width, height = sizes[component["master"]]
        if component["x"] < hub_west or component["x"] + width > hub_east:
            failures.append(f"{name} lies outside the hub region")
        side = LEFT_EDGE_SIDE.get(component["orient"])
        if side not in wanted:
            failures.append(f"{name} ({component['orient']}) faces its pins {side}")
        if component["status"] not in ("FIXED", "FIRM"):
            failures.append(f"{name} is not fixed")
    print(f"srams: {count} in the hub region checked")
    if count != targets["sram_count"]:
        failures.append(f"{count} SRAMs, not {targets['sram_count']}")
    return failures


def check_top_pins(design, config, targets, sizes):
    failures = []
    size = top_link_size()
    links = dict(top_partitions(design))
    if size is None or len(links) != 4:
        return ["partitions not found"]
    hub_west = links["u_link1"]["x"] + size[0]
    hub_east = links["u_link2"]["x"]
    groups = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        side = pin_side(design, pin)
        match = re.match(r"lnk(\d)_", name)
        if match:
            groups.setdefault(match.group(1), []).append(pin["x"])
            if side != "S":
                failures.append(f"pin {name} is on the {side} edge, not S")
        elif side != "N":
            failures.append(f"pin {name} is on the {side} edge, not N")
        elif re.match(r"(fab_|ahb_|clk|rst_n|hresetn)", name) and not hub_west <= pin["x"] <= hub_east:
            failures.append(f"pin {name} at x = {pin['x']:.1f} is not over the hub")
    for index, xs in sorted(groups.items()):
        link = links[f"u_link{index}"]
        offset = (min(xs) + max(xs)) / 2 - (link["x"] + size[0] / 2)
        print(f"pins: lnk{index} group centre is {offset:+.2f} um off u_link{index}'s centre")
        if abs(offset) > targets["port_centre_um"]:
            failures.append(f"lnk{index} ports are {offset:+.1f} um off u_link{index}'s centre")
    return failures[:20] + ([f"and {len(failures) - 20} more"] if len(failures) > 20 else [])


def check_top_buffers(design, config, targets, sizes):
    """Every port that reaches a load has a buffer of its own near its pin, the
    link ports theirs in the south strip."""
    failures = []
    by_pin = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                by_pin[pin] = [p for p in pins if p[0] != "PIN"]
    far = 0
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL" or name in targets["unbuffered_ports"]:
            continue
        loads = by_pin.get(name, [])
        buffers = [inst for inst, _ in loads if design["components"].get(inst, {}).get("master", "").startswith("BUF")]
        if len(loads) != 1 or not buffers:
            failures.append(f"port {name} has no buffer of its own")
            continue
        buffer = design["components"][buffers[0]]
        distance = abs(buffer["x"] - pin["x"]) + abs(buffer["y"] - pin["y"])
        if distance > targets["buffer_distance_um"]:
            far += 1
            failures.append(f"buffer of {name} is {distance:.1f} um from its pin")
        if name.startswith("lnk") and buffer["y"] >= targets["partition_y"]:
            failures.append(f"buffer of {name} is not in the south strip")
    print(f"buffers: {len(design['pins'])} ports, {far} buffers further than {targets['buffer_distance_um']} um")
    return failures[:20] + ([f"and {len(failures) - 20} more"] if len(failures) > 20 else [])


def check_top_scan(design, config, targets, sizes):
    """Trace the hub's chains from the last partition's scan output through SI and QN to the port."""
    failures = []
    nets = design["nets"]
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of.setdefault(pin, net)
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}

    def loads(net):
        """Pins that a net reaches through buffers alone."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if pin == "A" and design["components"].get(inst, {}).get("master", "").startswith("BUF"):
                    following = net_of.get((inst, "Y"))
                    if following is not None:
                        todo.append(following)
                else:
                    found.append((inst, pin))
        return found

    reached = set()
    for chain in range(targets["scan_chains"]):
        link = "u_link0" if chain < 4 else "u_link3"
        net = net_of.get((link, f"scan_out[{chain % 4}]"))
        end = None
        length = 0
        while net is not None and end is None:
            pins = loads(net)
            step = None
            for inst, pin in pins:
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    end = (inst, pin)
                elif pin == "SI" and inst in scan_flops and inst not in reached:
                    step = inst
            if end or step is None:
                break
            reached.add(step)
            length += 1
            net = net_of.get((step, "QN"))
        print(f"scan: chain {chain} has {length} flops and ends at {end}")
        if end != ("PIN", f"scan_out[{chain}]"):
            failures.append(f"chain {chain} from {link}'s scan_out[{chain % 4}] does not reach the port scan_out[{chain}]")
        elif length == 0:
            failures.append(f"chain {chain} holds no hub flop")
    missing = len(scan_flops - reached)
    if missing:
        failures.append(f"{missing} of {len(scan_flops)} scan flops are in no chain")
    failures += plain_flops(design)
    return failures


def check_top_layers(design, config, targets, sizes):
    """Signals route up to M7 and supplies up to M9."""
    failures = []
    if config.get("MAX_ROUTING_LAYER") != targets["top_layer"]:
        failures.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {targets['top_layer']}")
    for name, pin in design["pins"].items():
        top = targets["top_supply_layer"] if pin["use"] in ("POWER", "GROUND") else targets["top_layer"]
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top):
            failures.append(f"pin {name} is on {pin['layer']}, above {top}")
    print(f"layers: routing to {config.get('MAX_ROUTING_LAYER')}, signal pins up to {targets['top_layer']}")
    return failures


TOP_CHECKS = {
    "partitions": check_top_partitions,
    "srams": check_top_srams,
    "pins": check_top_pins,
    "buffers": check_top_buffers,
    "scan": check_top_scan,
    "layers": check_top_layers,
}

TARGETS["d2d_top"] = {
    "checks": TOP_CHECKS,
    "partition_order": ["u_link0", "u_link1", "u_link2", "u_link3"],
    "partition_orient": ["N", "N", "FN", "FN"],
    "partition_y": 2.304,
    "max_channel_um": 10.0,
    "hub_width": (40.0, 60.0),
    "min_north_um": 7.5,
    # the write buffer SRAMs face out in pairs, the map SRAM faces west
    "sram_pins": {"fakeregfile_64x64": ("W", "E"), "fakeram7_256x34": ("W",)},
    "sram_count": 5,
    "port_centre_um": 5.0,
    "buffer_distance_um": 5.0,
    "unbuffered_ports": {"clk", "ahb_htrans[0]"},
    "scan_chains": 8,
    "top_layer": "M7",
    "top_supply_layer": "M9",
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--config")
    parser.add_argument("--only", help="checks to run, separated by commas: " + ",".join(CHECKS))
    args = parser.parse_args(argv)

    config_path = args.config or f"flow/{args.level}/config.mk"
    config = read_config(config_path if os.path.exists(config_path) else None)
    design = read_def(args.def_path)
    if args.floorplan_def:
        design["floorplan"] = read_def(args.floorplan_def)
    sizes = read_lef_sizes()
    targets = TARGETS[args.level]
    checks = targets.get("checks", CHECKS)
    names = args.only.split(",") if args.only else list(checks)

    failures = []
    for name in names:
        failures += [f"{name}: {failure}" for failure in checks[name](design, config, targets, sizes)]
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
