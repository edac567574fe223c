#!/usr/bin/env python3
"""Figures of the top's spine from a DEF: mean place of each station group, repeaters by the bus they serve,
and hold buffers by the kind of path they delay.

usage: scripts/spine_figures.py DEF LEF...

Repeaters are the cells that the flow names rebufferN. Each is traced back through buffers and inverters to the first cell or
port that is not a buffer, and counted under that source: a station or unit (the instance name up to its first
register), a port bus, or a tile output bus. Hold buffers (holdN) are traced forward through buffers to the pins
that they feed, and counted under the kind of the first such pin: a tile input bus, a scan input, a data pin or
an output port, and under the tile output or port that drives them, where one does. The routed wire of every driven net is
counted under its source in the same way. Every figure is structural, read from the DEF and the cells' pin directions in the LEFs.
"""
import re
import sys
from collections import defaultdict

# Station groups, as the floorplan script names them: name prefixes, each with an optional range of bits
SOUTH_ST = [(f"g_return[{t}].u_up1_data.q[", low, high) for t in (2, 3) for low, high in ((102, 149), (0, 5))] + \
    [(f"g_return[{t}].u_up1_ctrl.q[", 0, 0) for t in (2, 3)]
SOUTH_TOUT = [(f"g_return[{t}].u_up1_data.q[", 6, 101) for t in (2, 3)] + \
    [(f"g_return[{t}].u_up1_ctrl.q[", 1, 1) for t in (2, 3)]
GROUPS = [
    ("dsp_port", ["u_dsp_in.", "u_dsp_out."]),
    ("noc_ld", ["u_noc_ld."]),
    ("noc_st", ["u_noc_st."]),
    ("north_down2", ["g_side[0].u_down2_"]),
    ("south_down2", ["g_side[1].u_down2_"]),
    ("down1_data", ["u_down1_data.", "u_down1_ctrl."]),
    ("down1_lanes", ["u_down1_lanes."]),
    ("north_up1", ["g_return[0].u_up1_", "g_return[1].u_up1_"]),
    ("south_up1", ["g_return[2].u_up1_", "g_return[3].u_up1_"]),
    ("south_up1_st", SOUTH_ST),
    ("south_up1_tout", SOUTH_TOUT),
    ("north_up2", ["g_return[0].u_up2_", "g_return[1].u_up2_"]),
    ("south_up2", ["g_return[2].u_up2_", "g_return[3].u_up2_"]),
    ("store", ["u_store."]),
    ("gemm", ["u_gemm."]),
]


def member(name, spec):
    """True if an instance name falls under a group's prefix, and within its bit range where it has one"""
    if isinstance(spec, str):
        return name.startswith(spec)
    prefix, low, high = spec
    if not name.startswith(prefix):
        return False
    bit = re.match(r"(\d+)\]", name[len(prefix):])
    return bit is not None and low <= int(bit.group(1)) <= high


BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
REPEATER = re.compile(r"^rebuffer\d+$")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")


def fail(message):
    print(f"FAIL spine_figures: {message}")
    sys.exit(1)


def read_lef(path, directions, sizes):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


def clean(name):
    """Instance name without escapes, with the cells of kept modules (u_dsp_out/...) named as flat ones"""
    return name.replace("\\", "").replace("/", ".")


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {path}")
    dbu = float(units.group(1))
    comps = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no components in {path}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            comps[clean(match.group(1))] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";") if section else []:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
        if match:
            ports[clean(match.group(1))] = match.group(2)
    nets = {}
    lengths = {}
    crossings.clear()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no nets in {path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = clean(match.group(1))
        head, _, routes = match.group(2).partition("+")
        nets[name] = [(clean(a), clean(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        lengths[name] = routed_length(routes) / dbu
        crossings.append(routes)
    return comps, ports, nets, lengths


crossings = []


def vertical_crossings(cut_y, x_low, x_high, dbu):
    """Routed vertical wires that cross the line y = cut_y between x_low and x_high, by layer"""
    count = defaultdict(int)
    y = cut_y * dbu
    for routes in crossings:
        for segment in re.split(r"\bNEW\b|\bROUTED\b", routes):
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            last = None
            for px, py in points:
                if last is None:
                    last = (int(px), int(py))
                    continue
                point = (last[0] if px == "*" else int(px), last[1] if py == "*" else int(py))
                if point[0] == last[0] and min(point[1], last[1]) < y < max(point[1], last[1]) \
                        and x_low * dbu <= point[0] <= x_high * dbu:
                    count[layer] += 1
                last = point
    return count


def routed_length(routes):
    """Length of a net's routed segments in database units, vias left out"""
    total = 0
    for segment in re.split(r"\bNEW\b|\bROUTED\b", routes):
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    directions = {}
    sizes = {}
    for lef in sys.argv[2:]:
        read_lef(lef, directions, sizes)
    comps, ports, nets, lengths = read_def(sys.argv[1])

    # Driver and loads of every net
    driver = {}
    loads = defaultdict(list)
    out_net = {}
    in_nets = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                direction = ports.get(pin)
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            if inst not in comps:
                fail(f"net {net} names an unknown instance {inst}")
            master = comps[inst][0]
            direction = directions.get((master, pin))
            if direction is None:
                fail(f"no direction for {master}/{pin}")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
                out_net[inst] = net
            else:
                loads[net].append((inst, pin))
                in_nets[inst].append(net)

    def is_buffer(inst):
        return inst != "PIN" and BUFFER.match(comps[inst][0]) is not None

    def source_of(inst):
        """First cell or port ahead of inst that is not a buffer or inverter"""
        current = inst
        for _ in range(1000):
            nets_in = in_nets.get(current, [])
            if len(nets_in) != 1 or nets_in[0] not in driver:
                return "undriven"
            src, pin = driver[nets_in[0]]
            if src != "PIN" and (is_buffer(src) or INVERTER.match(comps[src][0])) and src != current:
                current = src
                continue
            return unit(src, pin)
        fail(f"buffer loop at {inst}")

    def unit(inst, pin):
        if inst == "PIN":
            return f"port {bus(pin)}"
        if comps[inst][0] == "mxe_tile":
            return f"tile {bus(pin)}"
        if re.match(r"^_\d+_$", inst):
            return "unnamed gate"
        parts = inst.split(".")
        keep = []
        for part in parts[:-1]:
            keep.append(part)
            if part.startswith("u_"):
                break
        return ".".join(keep) if keep else "top logic"

    # Repeaters by the source they serve, through buffers and inverters
    repeaters = defaultdict(int)
    for inst in comps:
        if REPEATER.match(inst):
            repeaters[source_of(inst)] += 1

    # Hold buffers by the first pins they feed
    holds = defaultdict(int)
    hold_area = defaultdict(float)
    for inst in comps:
        if not HOLD.match(inst):
            continue
        frontier = [inst]
        kind = None
        seen = set()
        while frontier and kind is None:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in loads.get(out_net.get(current), []):
                if load == "PIN":
                    kind = f"output port {bus(pin)}"
                elif comps[load][0] == "mxe_tile":
                    kind = f"tile input {bus(pin)}"
                elif is_buffer(load):
                    frontier.append(load)
                    continue
                elif pin == "SI":
                    kind = "scan link, SI"
                else:
                    kind = f"data pin {pin}" if comps[load][0].startswith(("SDF", "DFF", "fakeram")) else f"logic pin"
                break
        kind = kind or "no load"
        source = source_of(inst)
        if source.startswith(("tile ", "port ")):
            kind = f"{kind}, from {source}"
        master = comps[inst][0]
        width, height = sizes.get(master, (0.0, 0.0))
        holds[kind] += 1
        hold_area[kind] += width * height

    # Routed wire by the source that drives it, through buffers and inverters
    wire = defaultdict(float)
    for net, length in lengths.items():
        if net not in driver:
            continue
        src, pin = driver[net]
        if src != "PIN" and (is_buffer(src) or INVERTER.match(comps[src][0])):
            source = source_of(src)
        else:
            source = unit(src, pin)
        wire[source] += length

    # Vertical wires across the spine at its quarter points, against the vertical tracks between the tiles
    text = open(sys.argv[1]).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    tiles = [(x, sizes[master][0]) for master, x, _ in comps.values() if master == "mxe_tile" and master in sizes]
    if not tiles:
        fail("no tile instances with a size")
    middle = (die[0] + die[2]) / 2
    spine_low = max(x + width for x, width in tiles if x < middle)
    spine_high = min(x for x, width in tiles if x > middle)
    tracks = {}
    for start, count, step, layer in re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
        xs = [(int(start) + i * int(step)) / dbu for i in range(int(count))]
        tracks[layer] = sum(1 for x in xs if spine_low < x < spine_high)

    # Mean place of each station group
    print("spine_figures: station groups, mean place (um)")
    print(f"{'group':14s} {'cells':>6s} {'x':>7s} {'y':>7s} {'y min':>7s} {'y max':>7s}")
    for name, prefixes in GROUPS:
        places = [(x, y) for inst, (_, x, y) in comps.items() if any(member(inst, p) for p in prefixes)]
        if not places:
            fail(f"no cells in group {name}")
        ys = sorted(y for _, y in places)
        print(f"{name:14s} {len(places):6d} {sum(x for x, _ in places) / len(places):7.1f} {sum(ys) / len(ys):7.1f}"
              f" {ys[len(ys) // 20]:7.1f} {ys[-1 - len(ys) // 20]:7.1f}")
    print("spine_figures: y min and y max leave out the outer 5% of each group")
    print()
    print(f"spine_figures: repeaters by source, {sum(repeaters.values())} in all")
    for source, count in sorted(repeaters.items(), key=lambda item: -item[1]):
        print(f"{count:6d}  {source}")
    print()
    print(f"spine_figures: vertical wires across the spine ({spine_low:.3f} to {spine_high:.3f} um), against its tracks")
    for fraction in (0.25, 0.5, 0.75):
        cut = die[1] + fraction * (die[3] - die[1])
        count = vertical_crossings(cut, spine_low, spine_high, dbu)
        print(f"  y {cut:6.1f} um: " + ", ".join(f"{layer} {count.get(layer, 0)} of {tracks.get(layer, 0)}"
                                                for layer in ("M3", "M5", "M7")))
    print()
    print(f"spine_figures: routed signal wire by source, {sum(wire.values()):.0f} um in all, supplies left out")
    for source, length in sorted(wire.items(), key=lambda item: -item[1])[:40]:
        print(f"{length:9.0f}  {source}")
    print()
    print(f"spine_figures: hold buffers by the first pin they feed, {sum(holds.values())} in all,"
          f" {sum(hold_area.values()):.1f} um2")
    for kind, count in sorted(holds.items(), key=lambda item: -item[1]):
        print(f"{count:6d}  {hold_area[kind]:7.1f} um2  {kind}")


if __name__ == "__main__":
    main()
