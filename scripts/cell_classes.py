#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# CLASSES
# Rows in the order of the table. The counted rows make up the level's placed cells, and the
# rows apart are listed below the total.
COUNTED = [
    ("logic", "Synthesized logic"),
    ("scan", "Scan flip-flops"),
    ("clock_gate", "Clock gates"),
    ("lockup", "Lockup latches"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("repair", "Repair buffers and repeaters"),
    ("hold_delay", "Hold delay cells"),
    ("hold_buffer", "Hold buffers"),
    ("port", "Port buffers"),
    ("tie", "Tie cells"),
    ("antenna", "Antenna diodes"),
    ("tap", "Tap cells"),
]
APART = [
    ("fill", "Fill cells"),
    ("decap", "Decap cells"),
    ("sram", "SRAM macros"),
    ("partition", "Partition instances"),
]

# Names that the layout steps give the cells they insert. The whole name must match.
CLOCK_TREE_NAMES = re.compile(r"clkbuf_.+|clkload\d+|delaybuf_\d+_\d+")
REPAIR_BUFFER_NAMES = re.compile(r"(rebuffer|split|max_length|max_cap|fanout|load_slew|wire)\d+")
REPAIR_GATE_NAMES = re.compile(r"(remap|clone)\d+")
HOLD_NAMES = re.compile(r"hold\d+")
PORT_NAMES = re.compile(r"(input|output)\d+")
# The clock tree stage inserts these ahead of each partition's clock pin.
CLOCK_PIN_NAMES = re.compile(r"(.+)_clock_delay_\d+")
DELAY_MASTERS = re.compile(r"sg13g2_dlygate\w*")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


# LEF
def read_lef(path, masters):
    macro = None
    in_pin = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"class": None, "size": None}
                in_pin = False
            elif macro is None:
                continue
            elif words[0] in ("PIN", "OBS"):
                in_pin = True
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif in_pin:
                continue
            elif words[0] == "CLASS" and masters[macro]["class"] is None:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(";").split()
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[macro]["size"] = (float(words[1]), float(words[3]))


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                if kind == "cell" and len(stack) == 1:
                    cell = cells[name] = {"pins": {}, "flags": set()}
                elif cell is not None and len(stack) == 2:
                    if kind == "pin":
                        pin = cell["pins"][name] = {"direction": None, "function": None}
                    elif kind in ("test_cell", "ff", "latch", "statetable"):
                        cell["flags"].add(kind)
                stack.append(kind)
                line = line[group.end():]
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.groups()
                if len(stack) == 2:
                    if key == "clock_gating_integrated_cell":
                        cell["flags"].add("clock_gate")
                    elif key in ("is_filler_cell", "is_decap_cell", "is_tap_cell") and value.strip() == "true":
                        cell["flags"].add(key)
                elif len(stack) == 3 and stack[-1] == "pin" and pin is not None:
                    if key in ("direction", "function"):
                        pin[key] = value.strip()
            for character in line:
                if character == "}":
                    kind = stack.pop()
                    if len(stack) == 2 and kind == "pin":
                        pin = None
                    elif len(stack) == 1 and kind == "cell":
                        cell = None
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end")


def logic_kind(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin["function"] for pin in cell["pins"].values() if pin["direction"] == "output"]
    if not inputs and outputs and all(function in ("0", "1") for function in outputs):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] is not None:
        function = re.sub(r"[\s()]", "", outputs[0])
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    return "gate"


# SYNTHESIZED NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_netlist(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"{path}: no cell instance found")
    return names


# DEF
def def_components(path):
    in_components = False
    statement = ""
    with open(path) as design:
        for line in design:
            if not in_components:
                if line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                fail(f"{path}: cannot read the component statement {' '.join(words)}")
            placed = any(status in words for status in ("PLACED", "FIXED", "COVER"))
            yield words[1].replace("\\", ""), words[2], placed
    fail(f"{path}: no complete COMPONENTS section")


# RULES
class Classifier:
    def __init__(self, masters, cells, netlist, srams, partitions, partition_instances):
        self.masters = masters
        self.cells = cells
        self.netlist = netlist
        self.srams = set(srams)
        self.partitions = set(partitions)
        self.partition_instances = partition_instances
        self.notes = Counter()

    def classify(self, name, master):
        lef = self.masters.get(master)
        if lef is None:
            return None, "has no LEF macro"
        if lef["size"] is None:
            return None, "has no SIZE in its LEF macro"
        lef_class = lef["class"] or []

        if lef_class[:1] == ["BLOCK"]:
            if master in self.srams:
                return "sram", None
            if master in self.partitions:
                return "partition", None
            return None, "is a block that is neither a named SRAM nor a named partition"
        if lef_class[:2] == ["CORE", "ANTENNACELL"]:
            return "antenna", None
        if lef_class[:2] == ["CORE", "WELLTAP"]:
            return "tap", None

        cell = self.cells.get(master)
        if cell is None:
            if lef_class[:2] == ["CORE", "SPACER"]:
                return None, "is a spacer that the Liberty does not mark as fill or decap"
            return None, "is not in the Liberty"
        flags = cell["flags"]
        if "is_decap_cell" in flags:
            return "decap", None
        if "is_filler_cell" in flags:
            return "fill", None
        if "is_tap_cell" in flags:
            return "tap", None
        if "clock_gate" in flags:
            return "clock_gate", None
        if "test_cell" in flags:
            return "scan", None
        kind = logic_kind(cell)
        if kind == "tie":
            return "tie", None
        if DELAY_MASTERS.fullmatch(master):
            prefix = re.match(r"[A-Za-z_]+?(?=\d|$)", name)
            self.notes[f"delay cells named {prefix.group(0) if prefix else name}*"] += 1
            return "hold_delay", None
        if "latch" in flags and name not in self.netlist:
            return "lockup", None
        if "ff" in flags or "latch" in flags or "statetable" in flags:
            if name in self.netlist:
                return "logic", None
            return None, "is a flip-flop whose name is not in the synthesized netlist"

        if REPAIR_GATE_NAMES.fullmatch(name):
            self.notes[f"{kind}s named {REPAIR_GATE_NAMES.fullmatch(name).group(1)}*, with repair"] += 1
            return "repair", None
        if kind in ("buffer", "inverter"):
            if CLOCK_TREE_NAMES.fullmatch(name):
                return "clock_tree", None
            pin_buffer = CLOCK_PIN_NAMES.fullmatch(name)
            if pin_buffer and self.partition_instances.get(pin_buffer.group(1)) in self.partitions:
                self.notes["partition clock pin buffers, with the clock tree"] += 1
                return "clock_tree", None
            if REPAIR_BUFFER_NAMES.fullmatch(name):
                return "repair", None
            if HOLD_NAMES.fullmatch(name):
                return "hold_buffer", None
            if PORT_NAMES.fullmatch(name):
                return "port", None
        if name in self.netlist:
            if kind in ("buffer", "inverter"):
                self.notes[f"{kind}s found in the synthesized netlist"] += 1
            return "logic", None
        article = "an" if kind == "inverter" else "a"
        if not self.netlist:
            return None, f"is {article} {kind} whose name fits no rule, and no synthesized netlist was given"
        return None, f"is {article} {kind} whose name fits no rule and is not in the synthesized netlist"


# POWER
def read_power(path, classes, instance_masters):
    power = defaultdict(float)
    seen = 0
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(report, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path}:{number}: {len(fields)} columns")
            name, master = fields[0].replace("\\", ""), fields[1]
            if name not in classes:
                fail(f"{path}:{number}: instance {name} is not in the DEF")
            if instance_masters[name] != master:
                fail(f"{path}:{number}: instance {name} is {master} here, {instance_masters[name]} in the DEF")
            power[classes[name]] += float(fields[5])
            seen += 1
    if seen != len(classes):
        fail(f"{path}: {seen} instances, the DEF has {len(classes)}")
    return power


# TABLE
def format_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Placed cells of one level by class.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", help="the level's synthesized netlist")
    parser.add_argument("--sram", action="append", default=[], help="SRAM master")
    parser.add_argument("--partition", action="append", default=[], help="hardened partition master")
    parser.add_argument("--power", help="sign-off power by instance (TSV)")
    parser.add_argument("--output")
    args = parser.parse_args()

    inputs = args.lef + args.liberty + [args.design] + [path for path in (args.netlist, args.power) if path]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"{args.level}: {path} is missing")

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    if not cells:
        fail("no cell found in the Liberty files")
    netlist = read_netlist(args.netlist) if args.netlist else set()

    # Partition instances first, so that the names of their clock pin buffers can be checked.
    partition_instances = {}
    for name, master, _ in def_components(args.design):
        if master in args.partition:
            partition_instances[name] = master

    classifier = Classifier(masters, cells, netlist, args.sram, args.partition, partition_instances)
    classes = {}
    instance_masters = {}
    counts = Counter()
    areas = defaultdict(float)
    failures = []
    for name, master, placed in def_components(args.design):
        if not placed:
            failures.append(f"{args.level}: instance {name} ({master}) is not placed")
            continue
        found, reason = classifier.classify(name, master)
        if found is None:
            failures.append(f"{args.level}: instance {name} of master {master} {reason}")
            continue
        width, height = masters[master]["size"]
        classes[name] = found
        instance_masters[name] = master
        counts[found] += 1
        areas[found] += width * height
    if failures:
        for message in failures[:20]:
            print(f"FAIL {message}", file=sys.stderr)
        if len(failures) > 20:
            print(f"FAIL {args.level}: {len(failures) - 20} more instances without a class", file=sys.stderr)
        sys.exit(1)

    power = read_power(args.power, classes, instance_masters) if args.power else None

    # REPORT
    total_count = sum(counts[key] for key, _ in COUNTED)
    total_area = sum(areas[key] for key, _ in COUNTED)
    level_power = sum(power.values()) if power else 0.0

    def row(label, count, area, share, watts):
        entries = [label, f"{count:,}", f"{area:,.1f}"] + ([share] if share is not None else [])
        if power:
            entries += [f"{watts * 1e3:.3f}", f"{100 * watts / level_power:.1f}%" if level_power else "0.0%"]
        return entries

    power_header = ["Power (mW)", "Share of power"] if power else []
    counted = [row(label, counts[key], areas[key], f"{100 * counts[key] / total_count:.1f}%",
                   power[key] if power else 0.0) for key, label in COUNTED]
    counted.append(row("Total", total_count, total_area, "100.0%",
                       sum(power[key] for key, _ in COUNTED) if power else 0.0))
    apart = [row(label, counts[key], areas[key], None, power[key] if power else 0.0) for key, label in APART]

    title = f"Placed cells of {args.level} by class"
    lines = [title, "=" * len(title), "",
             f"The cells are read from ``{args.design}``. Fill, decap, SRAMs and partitions are "
             "listed apart and are not in the total.", ""]
    if power:
        lines += [f"Power is the sign-off total by instance from ``{args.power}``. Every share is of "
                  f"the sum over all instances of the level, {level_power * 1e3:.3f} mW."]
        if counts["partition"]:
            lines += ["The partition instances have 0 W in that report, so the partitions' own power "
                      "is not in this sum and stands in the partition's table."]
        lines += [""]
    lines += format_table(["Class", "Instances", "Area (um2)", "Share of count"] + power_header, counted)
    lines += ["", "Listed apart:", ""]
    lines += format_table(["Class", "Instances", "Area (um2)"] + power_header, apart)

    lines += ["", "How classes were decided", "-" * 24, ""]
    lines += [
        "- Fill and decap by the Liberty's ``is_filler_cell`` and ``is_decap_cell``, antenna diodes and "
        "tap cells by the LEF class (``CORE ANTENNACELL``, ``CORE WELLTAP``), SRAMs and partitions by "
        f"master ({', '.join(args.sram + args.partition) or 'none named'}).",
        "- Clock gates by the Liberty's ``clock_gating_integrated_cell``, scan flip-flops by ``test_cell`` "
        "and tie cells by an output function of constant 0 or 1 with no input.",
        "- Every delay cell (``sg13g2_dlygate*``) counts as a hold delay cell, whatever its name, since "
        "hold repair both inserts them and sizes other buffers to them. Their names are counted below.",
        "- Other buffers and inverters by the name that the layout gave them: ``clkbuf_*``, "
        "``clkload*``, ``delaybuf_*`` and the partitions' ``<instance>_clock_delay_*`` for the clock "
        "tree, ``rebuffer``, ``split``, ``max_length``, ``max_cap``, ``fanout``, ``load_slew`` and "
        "``wire`` for repair, ``hold`` for hold, ``input`` and ``output`` for the port buffers.",
        "- Gates named ``remap*`` or ``clone*`` were made by the timing repair and count with repair.",
        "- Any other cell counts as synthesized logic only if its name is in the synthesized netlist "
        f"``{args.netlist or 'not given'}``. A latch that is not in it counts as a lockup latch.",
        "- An instance that fits no rule, or whose master is missing from the LEF, stops the script.",
    ]
    if classifier.notes:
        lines += ["", "Instances decided by these special rules:", ""]
        lines += [f"- {note}: {count:,}" for note, count in sorted(classifier.notes.items())]
    text = "\n".join(lines) + "\n"

    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    print(f"{args.level}: {total_count:,} placed cells in the total", file=sys.stderr)


if __name__ == "__main__":
    main()
