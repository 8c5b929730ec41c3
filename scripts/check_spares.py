#!/usr/bin/env python3
"""Spare-cell groups of one level's layout: their mix, ties, count, reach and keep-outs."""
import argparse
import glob
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LEF_DIR = os.path.join(netlist.FLOW_HOME, "platforms", "asap7", "lef")

# The twelve cells of a group as the layout flow places them. Only their
# widths are used here, to size the shortest row segment that can hold a group.
GROUP_MASTERS = {
    "nand2_a": "NAND2x1_ASAP7_75t_R", "nand2_b": "NAND2x1_ASAP7_75t_R",
    "nor2_a": "NOR2x1_ASAP7_75t_R", "nor2_b": "NOR2x1_ASAP7_75t_R",
    "inv_a": "INVx1_ASAP7_75t_R", "inv_b": "INVx1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R",
    "buf": "BUFx4f_ASAP7_75t_R", "dff": "DFFHQNx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R",
}
SPARE_NAME = re.compile(r"spare_(\d\d)_(\w+)")

# kinds by master name, and how many of each a group needs
KINDS = [
    ("NAND2", re.compile(r"NAND2x"), 2),
    ("NOR2", re.compile(r"NOR2x"), 2),
    ("INV", re.compile(r"INVx"), 2),
    ("AOI22", re.compile(r"AOI22x"), 1),
    ("XOR2", re.compile(r"XOR2x"), 1),
    ("BUF x4+", re.compile(r"BUFx([4-9]|\d\d)"), 1),
    ("DFF", re.compile(r"DFF"), 1),
    ("TIEHI", re.compile(r"TIEHI"), 1),
    ("TIELO", re.compile(r"TIELO"), 1),
]
TIE_KINDS = ("TIEHI", "TIELO")

SHARE_MIN_PCT = 1.0
REACH_UM = 20.0
LISTED = 12


class CheckError(Exception):
    pass


def kind_of(master):
    for kind, pattern, _ in KINDS:
        if pattern.match(master):
            return kind
    return "other"


class Lef:
    """Sizes and signal pin directions of every MACRO and SITE, and the class of each MACRO."""

    def __init__(self, paths):
        self.sizes, self.classes, self.pins = {}, {}, {}
        for path in paths:
            if not os.path.isfile(path):
                raise CheckError(f"no LEF {path}")
            self.read(path)

    def read(self, path):
        block = pin = None
        direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and block is None:
                    block = words[1]
                    self.pins[block] = {}
                elif block is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == block:
                    block = None
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    self.sizes[block] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    self.classes[block] = " ".join(words[1:])
                elif words[0] == "PIN" and len(words) == 2:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        self.pins[block][pin] = (direction, use)
                    pin = None

    def is_standard(self, master):
        return bool(netlist.VT_SUFFIX.search(master)) or self.classes.get(master, "").startswith("CORE")


def def_statements(text, section):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    statements = [s for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise CheckError(f"read {len(statements)} of {match.group(1)} {section.lower()}")
    return statements


COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", re.M)
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")


def read_def(path):
    """Components, rows and net connections, coordinates in database units."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
    if not units or not die or not design:
        raise CheckError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")

    components = {}
    statements = def_statements(text, "COMPONENTS")
    if statements is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise CheckError(f"{path}: component not understood: {statement.strip()[:80]}")
        place = PLACEMENT.search(statement)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        components[match.group(1)] = (match.group(2), location)

    statements = def_statements(text, "NETS")
    if statements is None:
        raise CheckError(f"{path}: no NETS section")
    nets, pin_net = {}, {}
    for statement in statements:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: net not understood: {statement.strip()[:80]}")
        name, position, pins = match.group(1), match.end(), []
        while True:
            connection = CONNECTION.match(statement, position)
            if not connection:
                break
            pins.append((connection.group(1), connection.group(2)))
            pin_net[(connection.group(1), connection.group(2))] = name
            position = connection.end()
        use = re.search(r"\+\s*USE\s+(\w+)", statement[position:position + 400])
        nets[name] = (pins, use.group(1) if use else "SIGNAL")

    rows = [(m.group(1), int(m.group(2)), int(m.group(3)), int(m.group(4) or 1), int(m.group(5) or 1),
             int(m.group(6) or 0), int(m.group(7) or 0)) for m in ROW.finditer(text)]
    if len(rows) != len(re.findall(r"^ROW\s", text, re.M)):
        raise CheckError(f"{path}: a ROW statement not understood")
    return {"name": design.group(1), "scale": int(units.group(1)),
            "die": tuple(int(v) for v in die.groups()), "components": components,
            "nets": nets, "pin_net": pin_net, "rows": rows}


class Level:
    """The layout read against the LEF: cells, macros, groups and row segments."""

    def __init__(self, layout, lef):
        self.layout, self.lef = layout, lef
        self.scale = layout["scale"]
        self.boxes, self.standard, self.macros, self.unplaced = {}, [], [], []
        missing = set()
        for name, (master, location) in layout["components"].items():
            standard = lef.is_standard(master)
            if master not in lef.sizes:
                if standard:
                    missing.add(master)
                    continue
                if location:
                    self.macros.append((name, master))
                continue
            if location is None:
                if standard and not master.startswith(netlist.PHYSICAL_ONLY):
                    self.unplaced.append(name)
                continue
            self.boxes[name] = self.outline(master, location)
            if not standard:
                self.macros.append((name, master))
            elif not master.startswith(netlist.PHYSICAL_ONLY):
                self.standard.append(name)
        if missing:
            raise CheckError(f"no LEF size for standard cells {sorted(missing)[:5]}")

        self.groups = {}
        self.foreign_spares = []
        for name in self.standard:
            match = SPARE_NAME.fullmatch(name)
            if match:
                self.groups.setdefault(match.group(1), {})[match.group(2)] = name
            elif name.startswith("spare_"):
                self.foreign_spares.append(name)
        self.group_of = {name: index for index, roles in self.groups.items() for name in roles.values()}
        self.centres = {}
        for index, roles in self.groups.items():
            boxes = [self.boxes[name] for name in roles.values()]
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                   max(b[2] for b in boxes), max(b[3] for b in boxes))
            self.centres[index] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, box)

    def master(self, name):
        return self.layout["components"][name][0]

    def outline(self, master, location):
        width, height = (round(v * self.scale) for v in self.lef.sizes[master])
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def um(self, value):
        return value / self.scale

    def segments(self):
        """Row segments by y, abutting rows on one y merged."""
        pieces = {}
        for site, x, y, count_x, count_y, step_x, step_y in self.layout["rows"]:
            if site not in self.lef.sizes:
                raise CheckError(f"no LEF size for row site {site}")
            width = round(self.lef.sizes[site][0] * self.scale)
            for j in range(count_y):
                span = (count_x - 1) * step_x + width if count_y == 1 else width
                pieces.setdefault(y + j * step_y, []).append((x, x + span))
        merged = {}
        for y, spans in pieces.items():
            spans.sort()
            joined = [list(spans[0])]
            for start, end in spans[1:]:
                if start <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], end)
                else:
                    joined.append([start, end])
            merged[y] = joined
        return merged


def check_mix(level):
    failures = []
    for index, roles in sorted(level.groups.items()):
        have = {}
        for role, name in roles.items():
            if role not in GROUP_MASTERS:
                failures.append(f"{name}: {role} is not a role of a spare group")
            have[kind_of(level.master(name))] = have.get(kind_of(level.master(name)), 0) + 1
        for kind, _, need in KINDS:
            if have.get(kind, 0) < need:
                failures.append(f"group {index} has {have.get(kind, 0)} {kind}, needs {need}")
        for name in sorted(roles.values()):
            if kind_of(level.master(name)) == "other":
                failures.append(f"{name} ({level.master(name)}) is of no spare kind")
    for name in level.foreign_spares:
        failures.append(f"{name} is named as a spare but not as spare_NN_ROLE")
    if not level.groups:
        failures.append("no spare groups")
    need = ", ".join(f"{n} {k}" for k, _, n in KINDS)
    count = len(level.groups)
    return f"{count} group{'' if count == 1 else 's'}, each needs {need}", failures


def check_ties(level):
    """Every logic input on the group's own tie nets, the flop's clock on no tie net, no output loaded."""
    layout = level.layout
    nets, pin_net = layout["nets"], layout["pin_net"]
    failures, clocks = [], {}
    if not level.group_of:
        return "no spare cell", ["no spare cell whose inputs could be checked"]
    tie_nets = set()
    for net, (pins, _) in nets.items():
        for component, pin in pins:
            master = layout["components"].get(component, (None,))[0]
            if master and kind_of(master) in TIE_KINDS and \
                    level.lef.pins.get(master, {}).get(pin, ("",))[0] == "OUTPUT":
                tie_nets.add(net)
    for index, roles in sorted(level.groups.items()):
        members = set(roles.values())
        own = set()
        for name in members:
            if kind_of(level.master(name)) in TIE_KINDS:
                own.update(pin_net.get((name, pin)) for pin, (direction, _) in
                           level.lef.pins[level.master(name)].items() if direction == "OUTPUT")
        own.discard(None)
        for net in sorted(own):
            outside = [f"{c} {p}" for c, p in nets[net][0] if c not in members]
            if outside:
                failures.append(f"tie net {net} of group {index} also reaches {', '.join(outside[:3])}")
        for name in sorted(members):
            master = level.master(name)
            tie = kind_of(master) in TIE_KINDS
            for pin, (direction, use) in sorted(level.lef.pins[master].items()):
                net = pin_net.get((name, pin))
                if direction == "OUTPUT" and not tie and net:
                    loads = [f"{c} {p}" for c, p in nets[net][0] if (c, p) != (name, pin)]
                    if loads:
                        failures.append(f"{name} {pin} drives {', '.join(loads[:3])} on {net}")
                if direction != "INPUT":
                    continue
                if net is None:
                    failures.append(f"{name} {pin} is not connected")
                elif use == "CLOCK":
                    clocks[net] = nets[net][1]
                    if net in tie_nets:
                        failures.append(f"{name} {pin} is on tie net {net}")
                elif net not in own:
                    failures.append(f"{name} {pin} is on {net}, not on a tie net of group {index}")
    logic = sum(1 for name in level.group_of if kind_of(level.master(name)) not in TIE_KINDS)
    unclocked = sorted(net for net, use in clocks.items() if use != "CLOCK")
    clock_text = f"{len(clocks)} nets, first {min(clocks)}" if clocks else "no net"
    if unclocked:
        clock_text += f", not clock nets: {', '.join(unclocked[:3])}"
    return f"inputs of {logic} spare logic cells, flop clocks on {clock_text}", failures


def kind_table(level):
    table = {}
    for name in level.group_of:
        master = level.master(name)
        width, height = level.lef.sizes[master]
        entry = table.setdefault(kind_of(master), [0, 0.0])
        entry[0] += 1
        entry[1] += width * height
    return table


def check_count(level):
    table = kind_table(level)
    spares = sum(count for kind, (count, _) in table.items() if kind not in TIE_KINDS)
    ties = sum(count for kind, (count, _) in table.items() if kind in TIE_KINDS)
    placed = len(level.standard)
    share = 100 * spares / placed if placed else 0.0
    failures = []
    if not placed:
        failures.append("no placed standard cell")
    elif share < SHARE_MIN_PCT:
        failures.append(f"spare share {share:.2f}% under {SHARE_MIN_PCT:.0f}%")
    if level.unplaced:
        failures.append(f"{len(level.unplaced)} standard cells are not placed, first {level.unplaced[:3]}")
    figure = (f"{spares} spare logic cells (and {ties} tie cells) of {placed} placed cells = "
              f"{share:.2f}% (at least {SHARE_MIN_PCT:.0f}%)")
    return figure, failures, share


def check_reach(level):
    """Manhattan distance of every cell centre to the nearest group centre."""
    reach = {"width": round(sum(level.lef.sizes[m][0] for m in GROUP_MASTERS.values()) * level.scale),
             "farthest": None, "judged": None, "exempt": [], "far": []}
    if not level.centres:
        return "no group", ["no group to measure from"], reach
    segments = level.segments()
    limit = round(REACH_UM * level.scale)
    centres = list(level.centres.items())
    for name in level.standard:
        if name in level.group_of:
            continue
        x1, y1, x2, y2 = level.boxes[name]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distance, index = min((abs(x - cx) + abs(y - cy), i) for i, (cx, cy, _) in centres)
        entry = (distance, name, index)
        reach["farthest"] = max(reach["farthest"] or entry, entry)
        row = next((s for s in segments.get(y1, []) if s[0] <= x < s[1]), None)
        if row and row[1] - row[0] < reach["width"]:
            reach["exempt"].append(entry + (row,))
            continue
        reach["judged"] = max(reach["judged"] or entry, entry)
        if distance > limit:
            reach["far"].append(entry + (row,))
    reach["exempt"].sort(reverse=True)
    reach["far"].sort(reverse=True)

    failures = []
    for distance, name, index, row in reach["far"][:LISTED]:
        where = (f"in a row of {level.um(row[1] - row[0]):.3f} um" if row else "on no row")
        failures.append(f"{name} is {level.um(distance):.3f} um from group {index}, {where}")
    if len(reach["far"]) > LISTED:
        failures.append(f"and {len(reach['far']) - LISTED} more cells out of reach")
    if reach["judged"] is None:
        return "no standard cell to measure", failures, reach
    distance, name, index = reach["judged"]
    figure = f"farthest cell {name} at {level.um(distance):.3f} um from group {index} (at most {REACH_UM:.0f} um)"
    if reach["exempt"]:
        distance, name, index, _ = reach["exempt"][0]
        figure += (f", {len(reach['exempt'])} exempt in rows under {level.um(reach['width']):.3f} um "
                   f"(farthest {name} at {level.um(distance):.3f} um)")
    return figure, failures, reach


def keepout_boxes(args, level):
    boxes = []
    for text in args.keepout:
        try:
            values = [float(v) for v in text.split(",")]
        except ValueError:
            values = []
        if len(values) != 4:
            raise CheckError(f"keep-out {text} is not x1,y1,x2,y2")
        boxes.append((f"box {text}", values))
    if args.keepout_tcl:
        path, variable = args.keepout_tcl
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
        with open(path) as source:
            match = re.search(rf"^\s*set\s+(?:::)?{re.escape(variable)}\s+\{{([^}}]*)\}}", source.read(), re.M)
        if not match or len(match.group(1).split()) != 4:
            raise CheckError(f"{path} sets no box {variable}")
        boxes.append((f"{variable} of {display_path(path)}", [float(v) for v in match.group(1).split()]))
    for pair in args.channel:
        names = pair.split(",")
        outlines = []
        for name in names:
            if name not in level.boxes:
                raise CheckError(f"no placed instance {name} with a LEF size for the channel {pair}")
            outlines.append(level.boxes[name])
        if len(outlines) != 2:
            raise CheckError(f"channel {pair} does not name two instances")
        left, right = sorted(outlines)
        box = [level.um(v) for v in (left[2], min(left[1], right[1]), right[0], max(left[3], right[3]))]
        boxes.append((f"channel {names[0]} to {names[1]}", box))
    return [(label, tuple(round(v * level.scale) for v in box)) for label, box in boxes]


def check_keepouts(level, boxes):
    failures, inside = [], set()
    for label, (x1, y1, x2, y2) in boxes:
        if x2 <= x1 or y2 <= y1:
            failures.append(f"{label} is empty")
            continue
        for name in sorted(level.group_of):
            bx1, by1, bx2, by2 = level.boxes[name]
            if bx1 < x2 and bx2 > x1 and by1 < y2 and by2 > y1:
                failures.append(f"{name} is in {label}")
                inside.add(name)
    if not boxes:
        return "no keep-out given", failures
    if not level.group_of:
        failures.append("no spare cell to hold to the keep-outs")
    return f"{len(inside)} spare cells in " + "; ".join(
        f"{label} ({' '.join(f'{level.um(v):.3f}' for v in box)} um)" for label, box in boxes), failures


def display_path(path):
    absolute = os.path.abspath(path)
    if absolute.startswith(netlist.PROJECT + os.sep):
        return os.path.relpath(absolute, netlist.PROJECT)
    return path


def plain(text):
    return re.sub(r"([\\*`_|])", r"\\\1", text)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def write_report(path, args, level, results, verdict, share, reach):
    name = level.layout["name"]
    title = f"Spare cells of {name}"
    lines = [title, "=" * len(title), "",
             f"This file is generated by ``scripts/check_spares.py`` from ``{display_path(args.def_file)}``"
             " and is not edited by hand.", ""]
    if args.commit:
        lines += [f"The layout is that of commit {args.commit}.", ""]
    lines += [f"The check gives **{verdict}**.", "",
              table(["Rule", "Result", "Figure"], [(rule, "FAIL" if fails else "PASS", plain(figure))
                                                  for rule, figure, fails in results])]
    failed = [failure for _, _, fails in results for failure in fails]
    if failed:
        lines += ["Failures:", ""] + [f"- {plain(failure)}" for failure in failed] + [""]

    lines += ["Cells", "-----", ""]
    kinds = kind_table(level)
    rows = [(kind, kinds[kind][0], f"{kinds[kind][1]:.3f}") for kind in [k for k, _, _ in KINDS] + ["other"]
            if kind in kinds]
    if rows:
        lines += [table(["Kind", "Cells", "Area (um2)"], rows)]
    logic = sum(kinds[k][0] for k in kinds if k not in TIE_KINDS)
    logic_area = sum(kinds[k][1] for k in kinds if k not in TIE_KINDS)
    lines += [f"The level holds {len(level.groups)} spare groups with {logic} logic cells "
              f"({logic_area:.3f} um2), which are {share:.2f}% of its {len(level.standard)} placed "
              f"standard cells, against at least {SHARE_MIN_PCT:.0f}%. Tie cells are counted apart, "
              "and filler, decap and tap cells and macros not at all.", ""]

    lines += ["Groups", "------", ""]
    rows = [(index, len(level.groups[index]), f"{level.um(x):.3f}", f"{level.um(y):.3f}",
             f"{level.um(box[2] - box[0]):.3f} x {level.um(box[3] - box[1]):.3f}")
            for index, (x, y, box) in sorted(level.centres.items())]
    lines += [table(["Group", "Cells", "Centre x (um)", "Centre y (um)", "Box (um)"], rows) if rows
              else "No spare group was found.\n"]

    lines += ["Reach", "-----", ""]
    if reach["judged"]:
        distance, cell, index = reach["judged"]
        lines += [f"Every standard cell must lie within {REACH_UM:.0f} um of a group, measured Manhattan "
                  f"from its centre to the centre of the group's box. Cells in row segments shorter than "
                  f"{level.um(reach['width']):.3f} um, the width of a group's twelve cells, are exempt. "
                  f"The farthest cell that is not exempt is ``{cell}`` at {level.um(distance):.3f} um "
                  f"from group {index}.", ""]
    if reach["farthest"]:
        distance, cell, index = reach["farthest"]
        lines += [f"The farthest of all is ``{cell}`` at {level.um(distance):.3f} um from group {index}, "
                  f"and {len(reach['exempt'])} cells are exempt.", ""]
        if reach["exempt"]:
            if len(reach["exempt"]) > LISTED * 2:
                if args.exempt:
                    lines += [f"Every exempt cell is listed with its distance in ``{os.path.basename(args.exempt)}``.", ""]
                lines += [f"The {LISTED * 2} farthest exempt cells:", ""]
            rows = [(f"``{n}``", f"{level.um(d):.3f}", i, f"{level.um(r[0]):.3f} to {level.um(r[1]):.3f}")
                    for d, n, i, r in reach["exempt"][:LISTED * 2]]
            lines += [table(["Exempt cell", "Distance (um)", "Group", "Row segment x (um)"], rows)]
        if reach["far"]:
            lines += [f"{len(reach['far'])} cells are out of reach and not exempt.", ""]
    else:
        lines += ["No distance was measured.", ""]

    lines += ["Keep-outs", "---------", ""]
    _, figure, fails = results[-1]
    lines += [f"Keep-out check: {plain(figure)}.", ""]

    if args.picture:
        picture = os.path.relpath(os.path.abspath(args.picture), os.path.dirname(os.path.abspath(path)))
        lines += ["Picture", "-------", "",
                  "Macros are grey and standard cells a blue shade by density. Each group is a red mark with "
                  f"its {REACH_UM:.0f} um diamond, keep-outs are orange outlines, exempt cells green dots and "
                  "cells out of reach black crosses.", "",
                  f".. image:: {picture}", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, x1, y1, x2, y2, colour):
        x1, x2 = max(0, min(x1, x2)), min(self.width - 1, max(x1, x2))
        y1, y2 = max(0, min(y1, y2)), min(self.height - 1, max(y1, y2))
        row = bytes(colour) * (x2 - x1 + 1)
        for y in range(y1, y2 + 1):
            offset = (y * self.width + x1) * 3
            self.pixels[offset:offset + len(row)] = row

    def line(self, x1, y1, x2, y2, colour):
        steps = max(abs(x2 - x1), abs(y2 - y1), 1)
        for step in range(steps + 1):
            self.dot(round(x1 + (x2 - x1) * step / steps), round(y1 + (y2 - y1) * step / steps), colour)

    def outline(self, x1, y1, x2, y2, colour):
        for a, b, c, d in ((x1, y1, x2, y1), (x2, y1, x2, y2), (x2, y2, x1, y2), (x1, y2, x1, y1)):
            self.line(a, b, c, d, colour)

    def save(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def draw(path, level, reach, boxes, longest=1200):
    dx1, dy1, dx2, dy2 = level.layout["die"]
    scale = longest / max(dx2 - dx1, dy2 - dy1)
    margin = 10
    canvas = Canvas(round((dx2 - dx1) * scale) + 2 * margin, round((dy2 - dy1) * scale) + 2 * margin)

    def px(x, y):
        return round((x - dx1) * scale) + margin, canvas.height - 1 - margin - round((y - dy1) * scale)

    # density of standard cells in bins of 2 um or 8 pixels
    bin_size = max(2 * level.scale, round(8 / scale))
    area = {}
    for name in level.standard:
        x1, y1, x2, y2 = level.boxes[name]
        key = (int((x1 + x2) / 2 - dx1) // bin_size, int((y1 + y2) / 2 - dy1) // bin_size)
        area[key] = area.get(key, 0) + (x2 - x1) * (y2 - y1)
    for (bx, by), used in area.items():
        density = min(1.0, used / bin_size ** 2)
        shade = (round(235 - 175 * density), round(240 - 150 * density), 255)
        left, top = px(dx1 + bx * bin_size, min(dy2, dy1 + (by + 1) * bin_size))
        right, bottom = px(min(dx2, dx1 + (bx + 1) * bin_size), dy1 + by * bin_size)
        canvas.fill(left, top, right - 1, bottom - 1, shade)

    for name, _ in level.macros:
        if name in level.boxes:
            x1, y1, x2, y2 = level.boxes[name]
            left, top = px(x1, y2)
            right, bottom = px(x2, y1)
            canvas.fill(left, top, right, bottom, (165, 165, 165))
            canvas.outline(left, top, right, bottom, (90, 90, 90))

    left, top = px(dx1, dy2)
    right, bottom = px(dx2, dy1)
    canvas.outline(left, top, right, bottom, (0, 0, 0))

    for _, (x1, y1, x2, y2) in boxes:
        left, top = px(x1, y2)
        right, bottom = px(x2, y1)
        canvas.outline(left, top, right, bottom, (255, 140, 0))
        canvas.outline(left - 1, top - 1, right + 1, bottom + 1, (255, 140, 0))

    for _, name, _, _ in reach["exempt"]:
        x1, y1, x2, y2 = level.boxes[name]
        x, y = px((x1 + x2) / 2, (y1 + y2) / 2)
        canvas.fill(x - 1, y - 1, x + 1, y + 1, (0, 150, 0))
    for _, name, _, _ in reach["far"]:
        x1, y1, x2, y2 = level.boxes[name]
        x, y = px((x1 + x2) / 2, (y1 + y2) / 2)
        canvas.line(x - 3, y - 3, x + 3, y + 3, (0, 0, 0))
        canvas.line(x - 3, y + 3, x + 3, y - 3, (0, 0, 0))

    radius = REACH_UM * level.scale
    for x, y, _ in level.centres.values():
        corners = [px(x + radius, y), px(x, y + radius), px(x - radius, y), px(x, y - radius)]
        for (a, b), (c, d) in zip(corners, corners[1:] + corners[:1]):
            canvas.line(a, b, c, d, (230, 90, 90))
    for x, y, _ in level.centres.values():
        cx, cy = px(x, y)
        canvas.fill(cx - 3, cy - 3, cx + 3, cy + 3, (210, 0, 0))
    canvas.save(path)


def kit_lefs():
    paths = sorted(glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_*.lef")) +
                   glob.glob(os.path.join(LEF_DIR, "fake*.lef")))
    if not paths:
        raise CheckError(f"no LEF in {LEF_DIR}")
    return paths


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL: {message}")
        print("spares: FAIL")
        sys.exit(1)


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF, for macros such as a partition (the kit's are read anyway)")
    parser.add_argument("--keepout", action="append", default=[], metavar="X1,Y1,X2,Y2",
                        help="box in um that holds no spare cell")
    parser.add_argument("--keepout-tcl", nargs=2, metavar=("FILE", "VARIABLE"),
                        help="keep-out box set as a Tcl list of four numbers in um")
    parser.add_argument("--channel", action="append", default=[], metavar="LEFT,RIGHT",
                        help="keep-out between two placed macros, over their height")
    parser.add_argument("--report", help="reStructuredText report to write")
    parser.add_argument("--picture", help="PNG picture to write")
    parser.add_argument("--commit", help="commit that built the layout, named in the report")
    parser.add_argument("--exempt", help="CSV of every cell in a row too short for a group, with its distance")
    args = parser.parse_args()

    results, failures = [], []
    try:
        lef = Lef(kit_lefs() + args.lef)
        level = Level(read_def(args.def_file), lef)
        boxes = keepout_boxes(args, level)
        if args.picture:
            undrawn = [name for name, _ in level.macros if name not in level.boxes]
            if undrawn:
                raise CheckError(f"no LEF size for macros {undrawn[:5]}, the picture would miss them")
        results.append(("mix", *check_mix(level)))
        results.append(("ties", *check_ties(level)))
        figure, fails, share = check_count(level)
        results.append(("count", figure, fails))
        figure, fails, reach = check_reach(level)
        results.append(("reach", figure, fails))
        results.append(("keep-outs", *check_keepouts(level, boxes)))
    except CheckError as error:
        failures.append(str(error))
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"could not read the inputs: {error!r}")

    for rule, figure, fails in results:
        print(f"{rule}: {'FAIL' if fails else 'PASS'}, {figure}")
        failures.extend(fails)
    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"

    if failures and len(results) < 5:
        if args.report or args.picture:
            print("FAIL: no report or picture written, the layout could not be read")
    else:
        try:
            for path in (args.report, args.picture, args.exempt):
                if path and os.path.dirname(path):
                    os.makedirs(os.path.dirname(path), exist_ok=True)
            if args.exempt:
                write_exempt(args.exempt, args, level, reach)
                print(f"exempt cells: {args.exempt}")
            if args.picture:
                draw(args.picture, level, reach, boxes)
                print(f"picture: {args.picture}")
            if args.report:
                write_report(args.report, args, level, results, verdict, share, reach)
                print(f"report: {args.report}")
        except OSError as error:
            print(f"FAIL: could not write the report or picture: {error!r}")
            verdict = "FAIL"
    print(f"spares: {verdict}")
    return 1 if verdict == "FAIL" else 0


def write_exempt(path, args, level, reach):
    """Every exempt cell, farthest first, as the report names them."""
    with open(path, "w") as out:
        out.write(f"# generated by scripts/check_spares.py from {args.def_file}; cells in rows too short for a group\n")
        out.write("cell,x_um,y_um,distance_um,group,row_x1_um,row_x2_um\n")
        for distance, name, index, row in reach["exempt"]:
            x1, y1, x2, y2 = level.boxes[name]
            out.write(f"{name},{level.um((x1 + x2) / 2):.3f},{level.um((y1 + y2) / 2):.3f},"
                      f"{level.um(distance):.3f},{index},{level.um(row[0]):.3f},{level.um(row[1]):.3f}\n")


if __name__ == "__main__":
    sys.exit(main())
