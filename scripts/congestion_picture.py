#!/usr/bin/env python3
import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

MICRONS = 1000

# Tracks over the adjusted capacity: lowest value of each band and its colour
BANDS = [
    (1, "#f4d35e"),
    (2, "#f79d3c"),
    (4, "#e4572e"),
    (7, "#b5179e"),
    (10, "#3a0ca3"),
]

# Bus of a net, by the first pattern that its label matches
BUSES = [
    (r"link_", "crossing bus"),
    (r"fill_", "fill broadcast"),
    (r"drain_", "drain beats"),
    (r"cand_|gnt_|u_candidate_steering", "candidates and grants"),
    (r"u_host_intake|req_", "request copies"),
    (r"u_read_decoder|u_return_buffer|u_response_port|host_rsp", "read data"),
    (r"u_read_queue|rd_", "read-address queue"),
    (r"scan_", "scan"),
    (r"u_config_registers|u_error_log|cfg_", "configuration"),
    (r"clk", "clock"),
]
# Cells that a net is followed through
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def read_report(path):
    """Return (direction, capacity, usage, over, box, nets) for each gcell edge in the report."""
    edges = []
    entries = 0
    entry = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                entries += 1
                entry = {"direction": line.split(":", 1)[1].split()[0]}
            elif line.startswith("srcs:"):
                entry["nets"] = [name[4:].replace("\\", "") for name in line.split()[1:]]
            elif line.startswith("comment:"):
                entry["figures"] = dict(re.findall(r"(\w+):(\d+)", line.split(":", 1)[1]))
            elif line.startswith("bbox"):
                corners = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line.split("on Layer")[0])]
                figures = entry.get("figures", {})
                capacity = figures.pop("capacity", None)
                usage = figures.pop("usage", None)
                # The one figure left is the tracks over capacity, summed over the layers.
                if capacity and usage and len(figures) == 1 and len(corners) == 4:
                    over = int(*figures.values())
                    edges.append((entry["direction"], int(capacity), int(usage), over, corners, entry.get("nets", [])))
    # An empty report is a route without congestion, but entries that can't be read are an error.
    if len(edges) != entries:
        raise SystemExit(f"{path}: read {len(edges)} of {entries} gcell edges")
    return edges


def read_lefs(paths):
    """Return the size of every block macro and the direction of every pin."""
    sizes = {}
    blocks = set()
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[(macro, pin)] = words[1]
    return {macro: sizes[macro] for macro in blocks}, directions


def read_def(path, sizes, with_nets):
    """Return the die box, the placed macros as (name, master, box) in um, and the netlist."""
    die = None
    macros = []
    masters = {}
    nets = collections.defaultdict(list)
    units = MICRONS
    section = net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                if words[1:2] == ["NETS"] or (words[1:2] == ["COMPONENTS"] and not with_nets):
                    break
                section = None
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(value) / units for value in re.findall(r"-?\d+", line)][:4]
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                masters[name] = words[2]
                if words[2] in sizes:
                    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                    x, y = float(match.group(1)) / units, float(match.group(2)) / units
                    width, height = sizes[words[2]]
                    if match.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((name, words[2], [x, y, x + width, y + height]))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                if net:
                    connections = line.split("+")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                        nets[net].append((instance.replace("\\", ""), pin.replace("\\", "")))
                if "+" in line or line.rstrip().endswith(";"):
                    net = None
    if die is None:
        raise SystemExit(f"no DIEAREA in {path}")
    return die, macros, masters, nets


def short(name):
    """A wrapped SRAM goes by its generate index alone, such as g_sram[2]."""
    match = re.search(r"([^.]+)\.u_sram\.u_macro$", name)
    return match.group(1) if match else name


def bare(name):
    return re.sub(r"\[\d+\]|\$_.*", "", name)


def band_of(over):
    index = 0
    for number, (lowest, _) in enumerate(BANDS):
        if over >= lowest:
            index = number
    return index


def draw(die, macros, sram, edges, image, width):
    layout = db.Layout()
    layout.dbu = 1.0 / MICRONS
    top = layout.create_cell("congestion")
    label_size = 0.022 * (die[3] - die[1])

    # OUTLINES
    die_layer = layout.layer(1, 0)
    partition_layer = layout.layer(2, 0)
    sram_layer = layout.layer(3, 0)
    text_layer = layout.layer(4, 0)
    top.shapes(die_layer).insert(db.DBox(*die))
    for name, master, corners in macros:
        top.shapes(sram_layer if master == sram else partition_layer).insert(db.DBox(*corners))
        text = db.DText(short(name), db.DTrans(db.DBox(*corners).center()))
        text.size = label_size * (0.7 if master == sram else 1.0)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    # CONGESTED EDGES
    # A gcell with both a horizontal and a vertical edge over takes the worse of the two.
    worst = {}
    for direction, capacity, usage, over, corners, nets in edges:
        key = tuple(corners)
        worst[key] = max(worst.get(key, 0), over)
    band_layers = [layout.layer(10 + number, 0) for number in range(len(BANDS))]
    for corners, over in worst.items():
        top.shapes(band_layers[band_of(over)]).insert(db.DBox(*corners))

    # LEGEND
    # A row of swatches under the die, one per band.
    step = (die[2] - die[0]) / 12
    y = die[1] - 2.5 * label_size
    for number, (lowest, _) in enumerate(BANDS):
        x = die[0] + step * (number + 4)
        top.shapes(band_layers[number]).insert(db.DBox(x, y - label_size / 2, x + label_size, y + label_size / 2))
        highest = BANDS[number + 1][0] - 1 if number + 1 < len(BANDS) else None
        if highest is None:
            words = f"{lowest}+"
        elif highest == lowest:
            words = f"{lowest}"
        else:
            words = f"{lowest}-{highest}"
        text = db.DText(words, db.DTrans(db.DVector(x + 1.5 * label_size, y)))
        text.size = label_size
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    text = db.DText("tracks over adjusted capacity", db.DTrans(db.DVector(die[0], y)))
    text.size = label_size
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("bitmap-oversampling", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)

    def add_layer(index, frame, fill):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    add_layer(die_layer, "#000000", "#ffffff")
    add_layer(partition_layer, "#808080", "#e8e8e8")
    add_layer(sram_layer, "#404040", "#c8c8c8")
    for layer, (_, colour) in zip(band_layers, BANDS):
        add_layer(layer, colour, colour)
    add_layer(text_layer, "#202020", "#202020")

    view.max_hier()
    margin = 0.01 * (die[2] - die[0])
    area = db.DBox(die[0] - margin, die[1] - 4 * label_size, die[2] + margin, die[3] + margin)
    view.zoom_box(area)
    view.save_image(image, width, round(width * area.height() / area.width()))


def region_of(x, y, macros, sram):
    """Name the part of the floorplan that holds the point."""
    for name, master, corners in macros:
        if corners[0] <= x <= corners[2] and corners[1] <= y <= corners[3]:
            return "over the SRAMs" if master == sram else "over the partitions"

    # Channels between macros stacked north to south
    column = [(corners, name) for name, _, corners in macros if corners[0] <= x <= corners[2]]
    below = [item for item in column if item[0][3] <= y]
    above = [item for item in column if item[0][1] >= y]
    if below and above:
        lower = max(below, key=lambda item: item[0][3])
        upper = min(above, key=lambda item: item[0][1])
        if upper[0][1] - lower[0][3] <= 100:
            return f"between {short(lower[1])} and {short(upper[1])}"

    # Spine, around the stack of SRAMs
    srams = [corners for _, master, corners in macros if master == sram]
    if not srams:
        return "elsewhere"
    north_row = max((corners[1] for _, master, corners in macros if master != sram), default=float("inf"))
    if y > north_row:
        return "spine north of the channels"
    if y > max(corners[3] for corners in srams):
        return "spine between the SRAMs and the channels"
    if y < min(corners[1] for corners in srams):
        return "spine south of the SRAMs"
    if x < min(corners[0] for corners in srams):
        return "spine west of the SRAMs"
    return "spine east of the SRAMs"


def label_net(net, nets, masters, directions, connected):
    """Name a net by the partition pin, port or register that it reaches through repeaters."""
    seen = {net}
    pending = [net]
    ends = []
    while pending:
        for instance, pin in nets.get(pending.pop(), []):
            if instance != "PIN" and REPEATER.search(masters.get(instance, "")):
                for other in connected[instance]:
                    if other not in seen:
                        seen.add(other)
                        pending.append(other)
            else:
                ends.append((instance, pin))
    for instance, pin in ends:
        if masters.get(instance, "").startswith("write_buffer"):
            return "partition " + bare(pin)
    for instance, pin in ends:
        if instance == "PIN":
            return "port " + bare(pin)
    registers = [(instance, pin) for instance, pin in ends if instance.startswith("u_")]
    for instance, pin in registers:
        if directions.get((masters.get(instance), pin)) == "OUTPUT":
            return bare(instance)
    if registers:
        return bare(registers[0][0])
    return "unnamed logic"


def bus_of(label):
    for pattern, bus in BUSES:
        if re.search(pattern, label):
            return bus
    return label


def summarize(edges, macros, sram, nets, masters, directions, limit):
    connected = collections.defaultdict(set)
    for net, connections in nets.items():
        for instance, _ in connections:
            connected[instance].add(net)
    regions = collections.defaultdict(collections.Counter)
    buses = collections.defaultdict(collections.Counter)
    labels = {}
    for direction, capacity, usage, over, corners, through in edges:
        region = region_of((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2, macros, sram)
        regions[region][direction] += 1
        regions[region]["tracks"] += over
        regions[region]["worst"] = max(regions[region]["worst"], over)
        for net in through:
            if net not in labels:
                labels[net] = bus_of(label_net(net, nets, masters, directions, connected)) if net in nets \
                    else "not in the DEF"
            buses[region][labels[net]] += 1
    print(f"{'region':48s} {'horiz':>6s} {'vert':>6s} {'tracks':>7s} {'worst':>6s}  buses (share of nets through the edges)")
    for region, counts in sorted(regions.items(), key=lambda item: -item[1]["tracks"]):
        total = sum(buses[region].values())
        shares = ", ".join(f"{bus} {100 * count / total:.0f}%" for bus, count in buses[region].most_common(limit))
        print(f"{region:48s} {counts['Horizontal']:6d} {counts['Vertical']:6d} {counts['tracks']:7d} "
              f"{counts['worst']:6d}  {shares}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="global router's congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the level, placed or routed")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--sram", required=True, help="master of the SRAM macro")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--buses", type=int, default=0, help="list this many buses per region")
    arguments = parser.parse_args()

    edges = read_report(arguments.report)
    sizes, directions = read_lefs(arguments.lef)
    die, macros, masters, nets = read_def(arguments.def_path, sizes, arguments.buses > 0)
    if not macros:
        raise SystemExit(f"no macros of the LEF files placed in {arguments.def_path}")
    draw(die, macros, arguments.sram, edges, arguments.image, arguments.width)

    count = collections.Counter(direction for direction, *_ in edges)
    total = sum(over for _, _, _, over, _, _ in edges)
    print(f"{len(edges)} gcell edges over the adjusted capacity by {total} tracks "
          f"({count['Horizontal']} horizontal, {count['Vertical']} vertical)")
    if arguments.buses:
        summarize(edges, macros, arguments.sram, nets, masters, directions, arguments.buses)


if __name__ == "__main__":
    main()
