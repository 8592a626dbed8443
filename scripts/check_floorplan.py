#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
import argparse
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files as lf
import pending

# ============================================================================
# Targets
# ============================================================================
# Starting utilization, from the synthesized cell area over the core area
UTILIZATION           = {"dcw_bank": 52.0, "dcw_walker": 54.0}
UTILIZATION_TOLERANCE = 1.0

# Signal and clock routing layers, and the top's supply layers
LAYERS = {
    "dcw_bank":   ("M1", "M6"),
    "dcw_walker": ("M1", "M6"),
    "dcw_top":    ("M2", "M7"),
}
SUPPLY_LAYERS_TOP = ("M8", "M9")

# Signal pin sides, first matching pattern wins
PIN_SIDES = {
    "dcw_bank": [(r".*", "south")],
    "dcw_walker": [
        (r"seq_req_.*|clk|rst_n", "south"),
        (r"mmu_.*",               "west"),
        (r"lane_.*",              "north"),
        (r".*",                   "east"),
    ],
    "dcw_top": [
        (r"seq_req_.*|desc_ret_.*|clk|rst_n",  "south"),
        (r"l2_.*",                             "north"),
        (r"mmu_.*",                            "west"),
        (r"reg_.*|clk_reg|rst_reg_n|scan_.*",  "east"),
    ],
}
BANK_PIN_LAYER       = "M5"
CLOCK_FROM_MIDDLE_UM = 2.0

# Macros of the partitions
EDGE_UM           = 2.0
TAG_FROM_SOUTH_UM = 10.0

# Top arrangement
OUTLINE_RATIO        = 2.0
OUTLINE_TOLERANCE    = 0.1
CHANNEL_UM           = 12.0
BANK_FROM_NORTH_UM   = 5.0
WALKER_FROM_SOUTH_UM = 15.0

# Mean link of a chain against the mean spacing of its flops. Ordered by
# location it is near 1, in random order about 0.6 times the root of the
# chain length.
ORDER_RATIO = 3.0

# Own chains of each level. The top's chains 0 to 9 pass through the
# partitions, given by instance and partition chain.
CHAINS = {"dcw_bank": [0, 1], "dcw_walker": [0, 1], "dcw_top": [10, 11, 12]}
REGISTER_CHAINS = [12]
PARTITION_CHAINS = {
    0: ("u_bank0", 0), 1: ("u_bank0", 1),
    2: ("u_bank1", 0), 3: ("u_bank1", 1),
    4: ("u_bank2", 0), 5: ("u_bank2", 1),
    6: ("u_bank3", 0), 7: ("u_bank3", 1),
    8: ("u_walker", 0), 9: ("u_walker", 1),
}

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNCHRONIZER = re.compile(r"(^|[./])sync_stage[12]\b")


# ============================================================================
# Report
# ============================================================================
class Report:
    def __init__(self):
        self.misses = []

    def line(self, target, met, figure):
        print(f"  {'pass' if met else 'MISS'}  {target:<22} {figure}")
        if not met:
            self.misses.append(f"{target} {figure}")


def um(value):
    return f"{value:.2f} um"


# ============================================================================
# Netlist queries on the placed design
# ============================================================================
class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        for net, members in design.nets.items():
            for inst, pin in members:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.design.components[inst].master

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.ports.get(pin)
            return port.direction if port else ""
        macro = self.library.macros.get(self.master(inst))
        if macro is None or pin not in macro.pins:
            return ""
        return macro.pins[pin].direction

    def output_net(self, inst):
        macro = self.library.macros[self.master(inst)]
        for name, pin in macro.pins.items():
            if pin.direction == "OUTPUT" and (inst, name) in self.pin_net:
                return self.pin_net[(inst, name)]
        return None

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN" and self.direction(inst, pin) == "INPUT":
                return inst, pin
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def source_port(self, net, through_gates=False):
        """Port that drives a net through repeaters (and clock gates), with
        the number of inverters passed."""
        inversions = 0
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return None, inversions
            inst, pin = found
            if inst == "PIN":
                return pin, inversions
            master = self.master(inst)
            if REPEATER.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.pin_net.get((inst, "A"))
            elif through_gates and master.startswith("ICG"):
                net = self.pin_net.get((inst, "CLK"))
            else:
                return None, inversions
            if net is None:
                return None, inversions
        return None, inversions

    def scan_loads(self, net):
        """SI pins, scan outputs and partition scan inputs that a net
        reaches through repeaters, each with the inverters passed."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin, inversions))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                master = self.master(inst)
                if REPEATER.match(master):
                    output = self.output_net(inst)
                    if output:
                        stack.append((output, inversions + bool(INVERTER.match(master))))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append((inst, pin, inversions))
                elif self.library.macros[master].kind == "BLOCK" and pin.startswith("scan_in"):
                    found.append((inst, pin, inversions))
        return found

    def trace_chain(self, start_net, end):
        """Flops from a net to the end terminal, the inverters between
        them, or an error message."""
        flops = []
        inverters = 0
        net = start_net
        while True:
            loads = self.scan_loads(net)
            terminals = [load[:2] for load in loads]
            if terminals == [end]:
                return flops, inverters + loads[0][2], None
            flop_loads = [load for load in loads if load[1] == "SI"]
            if len(loads) != 1 or len(flop_loads) != 1:
                where = flops[-1] if flops else "the scan input"
                return flops, inverters, f"after {where} the chain reaches {len(loads)} scan loads"
            inst = flop_loads[0][0]
            inverters += flop_loads[0][2]
            if inst in flops:
                return flops, inverters, f"loop at {inst}"
            flops.append(inst)
            net = self.pin_net.get((inst, "QN")) or self.pin_net.get((inst, "Q"))
            if net is None:
                return flops, inverters, f"{inst} drives nothing"


# ============================================================================
# Inputs
# ============================================================================
def read_inputs(args):
    root = os.path.abspath(args.root)
    level = args.level
    platform = args.platform
    design_dir = os.path.join(root, "flow", level)
    config = lf.read_config(args.config or os.path.join(design_dir, "config.mk"), {
        "PLATFORM_DIR": platform,
        "DESIGN_DIR": design_dir,
        "LIB_DIR": os.path.join(platform, "lib", "NLDM"),
    })

    lefs = glob.glob(os.path.join(platform, "lef", "asap7_tech_1x_*.lef"))
    vt_names = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
    for vt in config.get("ASAP7_USE_VT", "RVT").split():
        lefs += glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt_names.get(vt, vt)}_1x_*.lef"))
    # The top's settings pick each partition's LEF with make functions, which
    # are not expanded here, so the make target names those LEFs itself.
    if args.lef:
        lefs += [os.path.normpath(path) for path in args.lef]
    else:
        additional = config.get("ADDITIONAL_LEFS", "")
        if "$(" in additional:
            raise lf.LayoutError(f"ADDITIONAL_LEFS is not plain paths ({additional.split()[0]} ...), name the LEFs with --lef")
        lefs += [os.path.normpath(path) for path in additional.split()]
    if len(lefs) < 2:
        raise lf.LayoutError(f"no technology or cell LEF under {platform}")
    library = lf.read_lef(lefs)

    build = os.path.join(root, "build", level)
    design = lf.read_def(args.def_file or os.path.join(build, "3_place.def"))
    if design.name != level:
        raise lf.LayoutError(f"the DEF holds {design.name}, not {level}")
    for component in design.components.values():
        if component.master not in library.macros:
            raise lf.LayoutError(f"no LEF view of {component.master} ({component.name})")
    synth = args.synth or os.path.join(build, "synth", f"{level}.v")
    chains = args.chains or os.path.join(build, "scan_chains.txt")
    return config, library, design, synth, chains


def read_chain_file(path):
    """Flops of each chain in shift order, from the flow's chain order."""
    if not os.path.isfile(path):
        raise lf.LayoutError(f"no chain order at {path}")
    chains = {}
    stated = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = []
            counts = [int(word) for word in words[2:] if word.isdigit()]
            if counts:
                stated[current] = counts[0]
        elif current is None:
            raise lf.LayoutError(f"{path} lists a flop before any chain")
        else:
            chains[current].append(words[0])
    for index, count in stated.items():
        if len(chains[index]) != count:
            raise lf.LayoutError(f"{path} states {count} flops on chain {index} but lists {len(chains[index])}")
    return chains


def core_box(design, library):
    rows = lf.row_boxes(design, library)
    if not rows:
        raise lf.LayoutError("the DEF has no rows")
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[3] for row in rows), max(row[4] for row in rows))


# ============================================================================
# Utilization
# ============================================================================
def check_utilization(report, level, config, library, design, synth):
    if level not in UTILIZATION:
        return
    counts = lf.netlist_masters(synth, library.macros)
    if not counts:
        raise lf.LayoutError(f"no cells of the LEF views found in {synth}")
    cell_area = sum(library.macros[name].width * library.macros[name].height * count
                    for name, count in counts.items())
    x0, y0, x1, y1 = core_box(design, library)
    core_area = (x1 - x0) * (y1 - y0)
    measured = 100.0 * cell_area / core_area
    target = UTILIZATION[level]
    setting = config.get("CORE_UTILIZATION", "unset")
    report.line("utilization", abs(measured - target) <= UTILIZATION_TOLERANCE,
                f"{measured:.1f}% ({cell_area:.0f} of {core_area:.0f} um2, "
                f"target {target:.0f} +- {UTILIZATION_TOLERANCE}, flow {setting})")


# ============================================================================
# Keep-outs around macros
# ============================================================================
def check_halos(report, config, library, design):
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0") or 0)
    macros = [component for component in design.components.values()
              if library.macros[component.master].kind == "BLOCK"]
    if not macros:
        raise lf.LayoutError("the DEF has no macros")
    boxes = {macro.name: lf.component_box(macro, library) for macro in macros}
    gap_x = math.inf
    gap_y = math.inf
    inside = []
    for component in design.components.values():
        if library.macros[component.master].kind == "BLOCK":
            continue
        cell = lf.component_box(component, library)
        for name, box in boxes.items():
            grown = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            if lf.overlap(cell, grown):
                inside.append(component.name)
            if cell[1] < box[3] and cell[3] > box[1]:
                gap_x = min(gap_x, max(box[0] - cell[2], cell[0] - box[2]))
            if cell[0] < box[2] and cell[2] > box[0]:
                gap_y = min(gap_y, max(box[1] - cell[3], cell[1] - box[3]))
    rows_inside = [row[0] for row in lf.row_boxes(design, library) for box in boxes.values()
                   if lf.overlap(row[1:], (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))]
    met = halo_x > 0 and halo_y > 0 and not inside and not rows_inside
    figure = (f"closest cell {um(gap_x)} beside, {um(gap_y)} above or below "
              f"{len(boxes)} macros (halo {halo_x} x {halo_y} um)")
    if inside or rows_inside:
        figure += f", {len(inside)} cells and {len(rows_inside)} rows inside"
    report.line("macro halos", met, figure)


# ============================================================================
# Pins
# ============================================================================
def port_side(port, die):
    layer, x0, y0, x1, y1 = port.shapes[0]
    distance = {
        "west": x0 - die[0],
        "east": die[2] - x1,
        "south": y0 - die[1],
        "north": die[3] - y1,
    }
    side = min(distance, key=distance.get)
    return side if distance[side] < 0.5 else "inside"


def signal_ports(design):
    return [port for port in design.ports.values() if port.use not in ("POWER", "GROUND")]


def check_pins(report, level, library, design):
    rules = [(re.compile(pattern), side) for pattern, side in PIN_SIDES[level]]
    low, high = LAYERS[level]
    allowed = library.layers[library.layer_index(low):library.layer_index(high) + 1]
    wrong_side = []
    wrong_layer = []
    unplaced = []
    sides = {}
    for port in signal_ports(design):
        if not port.shapes:
            unplaced.append(port.name)
            continue
        base = port.name.split("[")[0]
        expected = next(side for pattern, side in rules if pattern.fullmatch(base))
        side = port_side(port, design.die)
        sides[side] = sides.get(side, 0) + 1
        if side != expected:
            wrong_side.append(f"{port.name} on {side}")
        layer = port.shapes[0][0]
        across = "VERTICAL" if side in ("south", "north") else "HORIZONTAL"
        if level == "dcw_bank":
            good_layer = layer == BANK_PIN_LAYER
        else:
            good_layer = layer in allowed and library.direction.get(layer) == across
        if not good_layer:
            wrong_layer.append(f"{port.name} on {layer}")
    placed = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    report.line("pin sides", not wrong_side and not unplaced,
                f"{placed}" + (f"; {len(wrong_side)} wrong, such as {wrong_side[:3]}" if wrong_side else "")
                + (f"; {len(unplaced)} unplaced" if unplaced else ""))
    rule = BANK_PIN_LAYER if level == "dcw_bank" else f"{low}..{high}, across the edge"
    report.line("pin layers", not wrong_layer,
                f"{len(wrong_layer)} off {rule}" + (f", such as {wrong_layer[:3]}" if wrong_layer else ""))

    if level in ("dcw_bank", "dcw_walker"):
        clock = design.ports.get("clk")
        if clock is None or not clock.shapes:
            raise lf.LayoutError("no placed clk port")
        middle = (design.die[0] + design.die[2]) / 2
        offset = abs(lf.center(clock.shapes[0][1:])[0] - middle)
        report.line("clock pin", offset <= CLOCK_FROM_MIDDLE_UM,
                    f"{um(offset)} from the middle of the south edge (at most {CLOCK_FROM_MIDDLE_UM})")


# ============================================================================
# Macros of the partitions
# ============================================================================
def macros_of(design, master):
    return sorted((component for component in design.components.values()
                   if component.master == master), key=lambda component: component.name)


def faces(side, box, point):
    """Whether a pin side of a box looks towards a point."""
    return {
        "west": point[0] < box[0],
        "east": point[0] > box[2],
        "south": point[1] < box[1],
        "north": point[1] > box[3],
    }[side]


def check_bank_macros(report, library, design):
    core = core_box(design, library)
    middle = lf.center(core)

    data = macros_of(design, "fakeram_256x128")
    if len(data) != 2:
        report.line("data SRAMs", False, f"{len(data)} found, 2 expected")
    else:
        west = min(data, key=lambda component: component.x)
        east = max(data, key=lambda component: component.x)
        west_box = lf.component_box(west, library)
        east_box = lf.component_box(east, library)
        west_gap = west_box[0] - core[0]
        east_gap = core[2] - east_box[2]
        west_side = lf.pin_side(west, library)
        east_side = lf.pin_side(east, library)
        met = (west_gap <= EDGE_UM and east_gap <= EDGE_UM and west.orient in ("FN", "FS")
               and faces(west_side, west_box, middle) and faces(east_side, east_box, middle))
        report.line("data SRAMs", met,
                    f"west {um(west_gap)} from edge {west.orient} pins {west_side}, "
                    f"east {um(east_gap)} from edge {east.orient} pins {east_side}")

    tags = macros_of(design, "fakeram_32x46")
    if len(tags) != 4:
        report.line("tag SRAMs", False, f"{len(tags)} found, 4 expected")
        return
    boxes = [lf.component_box(tag, library) for tag in tags]
    group = (min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes))
    third = (core[2] - core[0]) / 3
    column = (core[0] + third, core[2] - third)
    half = (core[1] + core[3]) / 2
    from_south = group[1] - core[1]
    met = (group[0] >= column[0] and group[2] <= column[1] and
           from_south <= TAG_FROM_SOUTH_UM and group[3] <= half)
    report.line("tag SRAMs", met,
                f"x {group[0]:.1f} to {group[2]:.1f} in middle third {column[0]:.1f} to {column[1]:.1f}, "
                f"{um(from_south)} above the south edge, top at {group[3]:.1f} of {core[3]:.1f}")


def flop_centroid(design, library, prefixes):
    points = [lf.center(lf.component_box(component, library))
              for component in design.components.values()
              if component.name.startswith(prefixes) and FLOP.match(component.master)]
    if not points:
        raise lf.LayoutError(f"no flops named {' or '.join(prefixes)}")
    return (sum(point[0] for point in points) / len(points),
            sum(point[1] for point in points) / len(points)), points


def box_distance(box, point):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def check_walker_macros(report, library, design):
    layouts = macros_of(design, "fakeram7_128x64")
    if len(layouts) != 2:
        report.line("layout SRAMs", False, f"{len(layouts)} found, 2 expected")
        return
    request, _ = flop_centroid(design, library, ("u_request.",))
    _, datapath = flop_centroid(design, library, ("u_resolve.", "u_lanes."))

    # Beside means within one SRAM width of the request register's centre.
    # Pins face the datapath when more of its flops lie in front of the pin
    # edge than behind the SRAM.
    figures = []
    met = True
    for layout in layouts:
        box = lf.component_box(layout, library)
        reach = min(box[2] - box[0], box[3] - box[1])
        distance = box_distance(box, request)
        side = lf.pin_side(layout, library)
        opposite = {"west": "east", "east": "west", "south": "north", "north": "south"}[side]
        front = sum(1 for point in datapath if faces(side, box, point))
        behind = sum(1 for point in datapath if faces(opposite, box, point))
        met = met and distance <= reach and front > behind
        figures.append(f"{layout.name.split('.')[1]} {um(distance)} from request register "
                       f"(at most {reach:.1f}), pins {side} with {front} datapath flops in front, {behind} behind")
    report.line("layout SRAMs", met, "; ".join(figures))


# ============================================================================
# Top arrangement
# ============================================================================
def check_top_arrangement(report, library, design):
    die = design.die
    core = core_box(design, library)
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.line("outline", abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE,
                f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {ratio:.2f}:1 "
                f"(target {OUTLINE_RATIO:.0f}:1 +- {OUTLINE_TOLERANCE})")

    banks = [design.components.get(f"u_bank{index}") for index in range(4)]
    walker = design.components.get("u_walker")
    if None in banks or walker is None:
        raise lf.LayoutError("the top has not all of u_bank0 to u_bank3 and u_walker")
    boxes = [lf.component_box(bank, library) for bank in banks]
    in_row = all(boxes[index][0] < boxes[index + 1][0] for index in range(3))
    from_north = max(core[3] - box[3] for box in boxes)
    report.line("bank row", in_row and from_north <= BANK_FROM_NORTH_UM,
                f"west to east {'in order' if in_row else 'out of order'}, "
                f"at most {um(from_north)} below the north edge (at most {BANK_FROM_NORTH_UM})")

    channels = [boxes[index + 1][0] - boxes[index][2] for index in range(3)]
    report.line("channels", all(0 < width <= CHANNEL_UM for width in channels),
                ", ".join(f"{width:.3f}" for width in channels) + f" um (at most {CHANNEL_UM})")

    walker_box = lf.component_box(walker, library)
    walker_middle = lf.center(walker_box)[0]
    from_south = walker_box[1] - core[1]
    under = boxes[1][0] <= walker_middle <= boxes[1][2]
    report.line("walker", under and from_south <= WALKER_FROM_SOUTH_UM,
                f"x {walker_box[0]:.1f} to {walker_box[2]:.1f}, middle "
                f"{'under' if under else 'not under'} bank 1 ({boxes[1][0]:.1f} to {boxes[1][2]:.1f}), "
                f"{um(from_south)} above the south edge (at most {WALKER_FROM_SOUTH_UM})")

    partitions = boxes + [walker_box]
    regions = [(boxes[index][2], boxes[index][1], boxes[index + 1][0], core[3]) for index in range(3)]
    over = []
    in_channels = []
    for component in design.components.values():
        if library.macros[component.master].kind == "BLOCK":
            continue
        cell = lf.component_box(component, library)
        if any(lf.overlap(cell, box) for box in partitions):
            over.append(component.name)
        if any(lf.overlap(cell, region) for region in regions):
            if not REPEATER.match(component.master) and not PHYSICAL.match(component.master):
                in_channels.append(component.name)
    report.line("cells over partitions", not over,
                f"{len(over)}" + (f", such as {over[:3]}" if over else ""))
    report.line("channel contents", not in_channels,
                f"{len(in_channels)} cells other than repeaters"
                + (f", such as {in_channels[:3]}" if in_channels else ""))

    # The sequencer request lies under the walker and L2 above the middle banks.
    def span(pattern):
        xs = [lf.center(port.shapes[0][1:])[0] for port in signal_ports(design)
              if port.shapes and re.fullmatch(pattern, port.name.split("[")[0])]
        return min(xs), max(xs)

    request = span(r"seq_req_.*")
    level2 = span(r"l2_.*")
    report.line("sequencer pins", walker_box[0] <= request[0] and request[1] <= walker_box[2],
                f"x {request[0]:.1f} to {request[1]:.1f} under the walker "
                f"({walker_box[0]:.1f} to {walker_box[2]:.1f})")
    report.line("L2 pins", boxes[1][0] <= level2[0] and level2[1] <= boxes[2][2],
                f"x {level2[0]:.1f} to {level2[1]:.1f} over banks 1 and 2 "
                f"({boxes[1][0]:.1f} to {boxes[2][2]:.1f})")


# ============================================================================
# Scan chains
# ============================================================================
def check_scan(report, level, library, design, chain_file):
    netlist = Netlist(design, library)
    written = read_chain_file(chain_file)

    traced = {}
    inverted = {}
    broken = []
    for index in CHAINS[level]:
        port = design.ports.get(f"scan_in[{index}]")
        if port is None or not port.net:
            broken.append(f"scan_in[{index}] unconnected")
            continue
        flops, inverters, error = netlist.trace_chain(port.net, ("PIN", f"scan_out[{index}]"))
        if error:
            broken.append(f"chain {index}: {error}")
        else:
            traced[index] = flops
            inverted[index] = inverters
    lengths = ", ".join(f"{index}: {len(flops)}" + (f" and {inverted[index]} inverters" if inverted[index] else "")
                        for index, flops in sorted(traced.items()))
    report.line("chains", not broken and len(traced) == len(CHAINS[level]),
                f"{len(traced)} of {len(CHAINS[level])} traced ({lengths})"
                + (f"; {broken[:2]}" if broken else ""))

    if level == "dcw_top":
        check_partition_chains(report, netlist, design)

    # Every flop but the synchronizers and the reset registers
    on_chain = {flop for flops in traced.values() for flop in flops}
    off_chain = []
    kept = 0
    for component in design.components.values():
        if not FLOP.match(component.master) or component.name in on_chain:
            continue
        reset_register = netlist.source_port(netlist.pin_net.get((component.name, "D"), ""))[0] == "rst_n"
        if SYNCHRONIZER.search(component.name) or reset_register:
            kept += 1
        else:
            off_chain.append(component.name)
    report.line("flops on chains", not off_chain,
                f"{len(on_chain)} on chains, {kept} synchronizer or reset flops kept off, "
                f"{len(off_chain)} others off" + (f", such as {off_chain[:3]}" if off_chain else ""))

    enable_off = []
    for flop in on_chain:
        port, inversions = netlist.source_port(netlist.pin_net.get((flop, "SE"), ""))
        if port != "scan_en" or inversions % 2:
            enable_off.append(flop)
    report.line("scan enable", not enable_off,
                f"{len(on_chain) - len(enable_off)} of {len(on_chain)} scan flops on scan_en"
                + (f", such as {sorted(enable_off)[:2]}" if enable_off else ""))

    mismatched = [index for index in traced if written.get(index) != traced[index]]
    missing = [index for index in CHAINS[level] if index not in written]
    report.line("chain order file", not mismatched and not missing,
                f"{len(written)} chains written" +
                (f", chains {mismatched} differ from the netlist" if mismatched else "") +
                (f", chains {missing} missing" if missing else ""))

    # Order by location: mean link against the mean flop spacing
    ratios = []
    for index, flops in sorted(traced.items()):
        points = [lf.center(lf.component_box(design.components[flop], library)) for flop in flops]
        if len(points) < 2:
            continue
        links = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        spacing = math.sqrt(max((max(xs) - min(xs)) * (max(ys) - min(ys)), 1e-6) / len(points))
        ratios.append((index, sum(links) / len(links), sum(links) / len(links) / spacing))
    report.line("chain order", bool(ratios) and all(ratio <= ORDER_RATIO for _, _, ratio in ratios),
                ", ".join(f"{index}: {link:.1f} um {ratio:.1f}x" for index, link, ratio in ratios)
                + f" (mean link at most {ORDER_RATIO:.0f}x flop spacing)")

    if level == "dcw_top":
        mixed = []
        for index, flops in traced.items():
            wanted = "clk_reg" if index in REGISTER_CHAINS else "clk"
            clocks = {netlist.source_port(netlist.pin_net.get((flop, "CLK"), ""), True)[0] for flop in flops}
            if clocks != {wanted}:
                mixed.append(f"chain {index} on {sorted(str(clock) for clock in clocks)}")
        report.line("chain clocks", not mixed,
                    "each chain on one clock, clk_reg on chain 12" if not mixed else "; ".join(mixed))


def check_partition_chains(report, netlist, design):
    wrong = []
    for index, (inst, chain) in PARTITION_CHAINS.items():
        port = design.ports.get(f"scan_in[{index}]")
        loads = [load[:2] for load in netlist.scan_loads(port.net)] if port and port.net else []
        if loads != [(inst, f"scan_in[{chain}]")]:
            wrong.append(f"scan_in[{index}]")
        out_net = netlist.pin_net.get((inst, f"scan_out[{chain}]"))
        if out_net is None or [load[:2] for load in netlist.scan_loads(out_net)] != [("PIN", f"scan_out[{index}]")]:
            wrong.append(f"scan_out[{index}]")
    report.line("partition chains", not wrong,
                f"{len(PARTITION_CHAINS) - len(set(name.split('[')[1] for name in wrong))} of "
                f"{len(PARTITION_CHAINS)} reach their partition" + (f"; {wrong[:4]} do not" if wrong else ""))


# ============================================================================
# Routing layers and supply
# ============================================================================
def check_layers(report, level, config, library, design):
    low, high = LAYERS[level]
    order = library.layer_index
    settings = {name: config.get(name, "") for name in
                ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER")}
    unset = [name for name, value in settings.items() if order(value) < 0]
    met = (not unset and settings["MAX_ROUTING_LAYER"] == high and
           order(settings["MIN_ROUTING_LAYER"]) >= order(low) and
           order(settings["MIN_ROUTING_LAYER"]) <= order(settings["MIN_CLK_ROUTING_LAYER"]) <= order(high))
    report.line("routing layers", met,
                f"signal {settings['MIN_ROUTING_LAYER']}..{settings['MAX_ROUTING_LAYER']}, "
                f"clock {settings['MIN_CLK_ROUTING_LAYER']}..{settings['MAX_ROUTING_LAYER']} "
                f"(plan {low}..{high})")

    supply_layers = set()
    for layers in design.special_layers.values():
        supply_layers |= layers
    supply_ports = {shape[0] for port in design.ports.values()
                    if port.use in ("POWER", "GROUND") for shape in port.shapes}
    used = ", ".join(sorted(supply_layers, key=order))
    pins = ", ".join(sorted(supply_ports, key=order))
    if level == "dcw_top":
        signal_high = [port.name for port in signal_ports(design)
                       if port.shapes and port.shapes[0][0] in SUPPLY_LAYERS_TOP]
        met = (set(SUPPLY_LAYERS_TOP) <= supply_layers and bool(supply_ports) and
               supply_ports <= set(SUPPLY_LAYERS_TOP) and not signal_high)
        report.line("supply layers", met,
                    f"grid on {used}, supply pins on {pins}, {len(signal_high)} signal pins on M8 or M9")

        # Partition views may not reach above their own top layer.
        tall = []
        for name in ("dcw_bank", "dcw_walker"):
            macro = library.macros.get(name)
            layers = {shape[0] for pin in macro.pins.values() for shape in pin.shapes} | macro.obstruction_layers
            if any(order(layer) > order("M6") for layer in layers):
                tall.append(name)
        report.line("partition views", not tall,
                    "no partition shape above M6" if not tall else f"{tall} reach above M6")
    else:
        above = [layer for layer in supply_layers | supply_ports if order(layer) > order(high)]
        met = not above and supply_ports == {high}
        report.line("supply layers", met, f"grid on {used}, supply pins on {pins} (plan {low}..{high}, pins on {high})")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LAYERS))
    parser.add_argument("--root", default=".")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--synth")
    parser.add_argument("--chains")
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[],
                        help="partition LEF, in place of the settings' ADDITIONAL_LEFS")
    parser.add_argument("--platform",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--pending", help="file of open items to update")
    parser.add_argument("--key", help="key of this check's row (default floorplan-LEVEL)")
    args = parser.parse_args()
    key = args.key or f"floorplan-{args.level}"

    report = Report()
    print(f"{args.level}: floorplan and scan targets")
    try:
        config, library, design, synth, chains = read_inputs(args)
        check_utilization(report, args.level, config, library, design, synth)
        check_halos(report, config, library, design)
        check_pins(report, args.level, library, design)
        if args.level == "dcw_bank":
            check_bank_macros(report, library, design)
        elif args.level == "dcw_walker":
            check_walker_macros(report, library, design)
        else:
            check_top_arrangement(report, library, design)
        check_scan(report, args.level, library, design, chains)
        check_layers(report, args.level, config, library, design)
    except (lf.LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        message = f"cannot check: {error}".replace(os.path.abspath(args.root) + os.sep, "")
        print(f"  FAIL  {message}")
        if args.pending:
            pending.update(args.pending, key, message)
        return 2

    if report.misses:
        print(f"{args.level}: {len(report.misses)} floorplan or scan targets missed")
        if args.pending:
            pending.update(args.pending, key, f"{len(report.misses)} missed: " + "; ".join(report.misses))
        return 1
    print(f"{args.level}: every floorplan and scan target met")
    if args.pending:
        pending.update(args.pending, key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
