#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Checks the outline, utilization, keep-outs around the macros and in narrow
channels, pin sides and order, SRAM orientation, the top's channel row and
gaps, routing layers, scan flops and chains, and the SLVT share. Runs itself
under OpenROAD's Python to read the database.
"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", os.path.abspath(__file__), *sys.argv[1:]])

import tomllib

# Targets from the specification
ASPECT = (2.7, 3.3)
UTILIZATION = (0.47, 0.57)
SLVT_SHARE = 0.25
PIN_TOLERANCE = 0.06
M4_PITCH = 0.048
CHANNEL_COUNT = 8
MAX_CHANNEL_GAP = 10.0


def settings(path):
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2).strip("{}\"")
                try:
                    found[match.group(1)] = float(value)
                except ValueError:
                    found[match.group(1)] = value
    return found


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


class Checker:
    """Collects results by check name; a check fails if any of its items fails."""

    def __init__(self):
        self.results = {}

    def check(self, name, condition, message):
        self.results.setdefault(name, [])
        if not condition:
            self.results[name].append(message)

    def report(self):
        for name, failures in self.results.items():
            print(f"{'FAIL' if failures else 'PASS'}  {name}")
            for message in failures[:5]:
                print(f"        {message}")
            if len(failures) > 5:
                print(f"        and {len(failures) - 5} more")
        failed = sum(1 for failures in self.results.values() if failures)
        print(f"{len(self.results) - failed} passed, {failed} failed")
        return failed


def buffered_nets(net):
    """The ids of net and of every net that it drives through buffers."""
    found = set()
    waiting = [net]
    while waiting:
        net = waiting.pop()
        if net is None or net.getId() in found:
            continue
        found.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                waiting.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--odb", help="placed database (default build/LEVEL/place.odb)")
    args = parser.parse_args()

    config = settings(f"flow/{args.level}.cfg.tcl")
    with open(f"signoff/{args.level}.limits.toml", "rb") as file:
        limits = tomllib.load(file)

    path = args.odb or f"build/{args.level}/place.odb"
    if not os.path.isfile(path):
        print(f"FAIL  {path} does not exist")
        sys.stdout.flush()
        os._exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def microns(box):
        return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    checker = Checker()
    core = microns(block.getCoreArea())
    die = microns(block.getDieArea())
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Outline of the channel
    top = "channel_master" in config
    if not top:
        aspect = core_width / core_height
        checker.check("outline", ASPECT[0] <= aspect <= ASPECT[1], f"core aspect {aspect:.2f} is outside {ASPECT}")

    # Utilization, counting cells, taps and macros but no fill or decap
    # The band is the channel's. The top's strips have no utilization target.
    instances = list(block.getInsts())
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances if inst.getMaster().getType() != "CORE_SPACER") / dbu**2
    utilization = used / (core_width * core_height)
    print(f"utilization {utilization:.3f}, core {core_width:.2f} x {core_height:.2f} um, {len(cells)} cells, {len(macros)} macros")
    if not top:
        checker.check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1], f"utilization {utilization:.3f} is outside {UTILIZATION}")

    # Every instance placed
    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    checker.check("placed", not unplaced, f"{len(unplaced)} instances are not placed ({unplaced[:3]})")

    # Channel row at the top
    row_height = next(iter(block.getRows())).getSite().getHeight() / dbu
    if top:
        channels = sorted((inst for inst in macros if inst.getMaster().getName() == config["channel_master"]), key=lambda inst: inst.getBBox().xMin())
        row = [microns(inst.getBBox()) for inst in channels]
        print(f"{len(channels)} channels from x = {row[0][0] if row else 0:.3f} to {row[-1][2] if row else 0:.3f} um")
        checker.check("channel row", len(channels) == CHANNEL_COUNT, f"{len(channels)} instances of {config['channel_master']}, not {CHANNEL_COUNT}")
        for index, inst in enumerate(channels):
            name = inst.getName()
            checker.check("channel row", f"[{index}]" in name.replace("\\", ""), f"{name} is channel {index} from the west")
            checker.check("channel row", inst.getOrient() == "R0", f"{name} is turned to {inst.getOrient()}")
            checker.check("channel row", abs(row[index][1] - row[0][1]) < 0.001, f"{name} stands at y = {row[index][1]:.3f}, the row at {row[0][1]:.3f}")

        # Gaps between neighbouring channel edges
        gaps = [b[0] - a[2] for a, b in zip(row, row[1:])]
        if gaps:
            print(f"channel gaps {min(gaps):.3f} to {max(gaps):.3f} um")
        for index, gap in enumerate(gaps):
            checker.check("channel gaps", gap <= MAX_CHANNEL_GAP, f"channels {index} and {index + 1} are {gap:.3f} um apart, above {MAX_CHANNEL_GAP} um")
        for index, a in enumerate(row):
            for other, b in enumerate(row[index + 1:], index + 1):
                checker.check("channel overlap", not overlaps(a, b), f"channels {index} and {other} overlap")

        # Die: the rows of the strips, halos and channels, and an equal margin at each end
        rows = config["south_rows"] + 2 * config["channel_halo_rows"] + round((row[0][3] - row[0][1]) / row_height) + config["north_rows"] if row else 0
        height = 2 * config["core_margin"] + rows * row_height
        checker.check("outline", abs(die[3] - die[1] - height) < 0.001, f"die is {die[3] - die[1]:.3f} um high, the rows give {height:.3f} um")
        inset = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
        checker.check("outline", all(abs(margin - config["core_margin"]) < 0.001 for margin in inset), f"core is inset by {', '.join(f'{margin:.3f}' for margin in inset)} um, not {config['core_margin']} um")
        if row:
            south = config["core_margin"] + (config["south_rows"] + config["channel_halo_rows"]) * row_height
            checker.check("outline", abs(row[0][1] - die[1] - south) < 0.001, f"channels stand at y = {row[0][1]:.3f} um, above a south strip that ends at {south:.3f} um")
            ends = (row[0][0] - die[0], die[2] - row[-1][2])
            checker.check("outline", abs(ends[0] - ends[1]) < 0.001, f"end channels stand {ends[0]:.3f} and {ends[1]:.3f} um from the die's ends")
            print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, end margins {ends[0]:.3f} um")

    # SRAM orientation, and keep-outs around every macro
    halo = config.get("macro_halo", config.get("channel_halo_rows", 0) * row_height)
    narrow = config["narrow_channel"]
    boxes = {inst.getName(): microns(inst.getBBox()) for inst in macros}
    srams = [] if top else macros
    for inst in srams:
        name = inst.getName()
        box = boxes[name]
        orientation = inst.getOrient()
        checker.check("macro orientation", orientation in ("R0", "MY"), f"{name} is turned to {orientation}; the SRAMs stand unrotated")
        checker.check("macro orientation", core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3], f"{name} leaves the core")
        if inst.getMaster().getName() == "fakeram_256x128":
            checker.check("macro orientation", abs(box[1] - core[1]) < M4_PITCH, f"{name} is not flush with the south edge")

        # The pins are on the west edge, or the east edge once mirrored
        pin_x = box[0] if orientation == "R0" else box[2]
        facing = core[0] if orientation == "R0" else core[2]
        for other, other_box in boxes.items():
            if other == name or not (other_box[1] < box[3] and box[1] < other_box[3]):
                continue
            if orientation == "R0" and other_box[2] <= pin_x:
                facing = max(facing, other_box[2])
            if orientation == "MY" and other_box[0] >= pin_x:
                facing = min(facing, other_box[0])
        channel = abs(pin_x - facing)
        checker.check("macro pin channels", channel >= narrow, f"{name}'s pin edge faces a channel of {channel:.2f} um")

    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    blockages = [microns(blockage.getBBox()) for blockage in block.getBlockages()]
    for name, a in boxes.items():
        for other, b in boxes.items():
            gap_x = b[0] - a[2]
            gap_y = b[1] - a[3]
            if 0 < gap_x < narrow and a[1] < b[3] and b[1] < a[3]:
                keep_outs.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
            if 0 < gap_y < narrow and a[0] < b[2] and b[0] < a[2]:
                keep_outs.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
    intruders = []
    for inst in cells:
        if inst.getMaster().getType() != "CORE":
            continue
        box = microns(inst.getBBox())
        shrunk = (box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001)
        if any(overlaps(shrunk, keep_out) for keep_out in keep_outs + blockages):
            intruders.append(inst.getName())
    checker.check("keep-outs", not intruders, f"{len(intruders)} cells lie in a macro halo, narrow channel or blockage ({intruders[:3]})")

    # Pins: side, position, layer and order from the pin-order file
    pin_file = config.get("pin_file")
    if pin_file:
        expected = {}
        north_order = []
        with open(pin_file) as file:
            for line in file:
                if line.startswith("#") or not line.strip():
                    continue
                pin, side, x, layer = line.split()
                expected[pin] = (side, float(x), layer)
                if side == "N":
                    north_order.append(float(x))
        checker.check("pin order", all(b > a for a, b in zip(north_order, north_order[1:])), "north pins are not in file order from west to east")
        seen = set()
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            seen.add(name)
            if name not in expected:
                checker.check("pin order", False, f"{name} is not in {pin_file}")
                continue
            side, x, layer = expected[name]
            shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
            if not shapes:
                checker.check("pin sides", False, f"{name} has no pin shape")
                continue
            box = shapes[0]
            centre = (box.xMin() + box.xMax()) / 2 / dbu
            edge_y = box.yMax() / dbu if side == "N" else box.yMin() / dbu
            on_edge = abs(edge_y - (die[3] if side == "N" else die[1])) < 0.001
            placed_right = on_edge and abs(centre - x) <= PIN_TOLERANCE and box.getTechLayer().getName() == layer
            checker.check("pin sides", placed_right, f"{name} is not at {side} x = {x} on {layer}")
        missing = sorted(set(expected) - seen)
        checker.check("pin order", not missing, f"{len(missing)} pins of {pin_file} are not in the design ({missing[:3]})")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    checker.check("routing layers", config.get("max_layer") == top_layer, f"the flow routes to {config.get('max_layer')}, the limit is {top_layer}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                limit = supply_layer if bterm.getSigType() in ("POWER", "GROUND") else top_layer
                layer = box.getTechLayer().getName()
                checker.check("routing layers", layer_number(layer) <= layer_number(limit), f"{bterm.getName()} has a pin on {layer}, above {limit}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                name = layer.getName() if layer else ""
                checker.check("routing layers", layer_number(name) <= layer_number(supply_layer), f"{net.getName()} has a supply wire on {name}")

    # Scan: plain flops only where excluded, every scan and gate enable on scan_en
    exclude = config.get("scan_exclude", "")
    patterns = [re.compile(re.escape(p).replace(r"\*", ".*")) for p in str(exclude).split()]
    # At the top, flops take the gated net on the channels' scan_en pins, traced back through its buffers
    scan_enable = block.findBTerm("scan_en")
    enable_net = scan_enable.getNet() if scan_enable else None
    if config.get("scan_enable_pin"):
        enable_master, enable_pin = config["scan_enable_pin"].split()
        holder = next((inst for inst in macros if inst.getMaster().getName() == enable_master), None)
        enable_net = holder.findITerm(enable_pin).getNet() if holder else None
        while enable_net is not None and enable_net.getFirstOutput() is not None:
            driver = enable_net.getFirstOutput().getInst()
            if not driver.getMaster().getName().startswith(("BUF", "HB")):
                break
            enable_net = next((iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal()), None)
    scan_nets = buffered_nets(enable_net) if enable_net else set()
    plain = []
    stray_enables = []
    for inst in cells:
        master = inst.getMaster().getName()
        if re.match(r"DFF[HL]QN", master) and not any(p.fullmatch(inst.getName()) for p in patterns):
            plain.append(inst.getName())
        # The excluded units make the shift clocks, and their clock gates take the shift-run flop as enable
        if re.match(r"(SDF[HL]|ICG)", master) and not any(p.fullmatch(inst.getName()) for p in patterns):
            enable = inst.findITerm("SE").getNet()
            if enable is None or enable.getId() not in scan_nets:
                stray_enables.append(inst.getName())
    checker.check("scan flops", not plain, f"{len(plain)} flops are not scan flops ({plain[:3]})")
    checker.check("scan enables", not stray_enables, f"{len(stray_enables)} scan flops or clock gates have SE off scan_en ({stray_enables[:3]})")

    # Chains: from each scan_in through SI pins, lockup latches and buffers to its scan_out
    def next_link(net, chain, depth=0):
        """The next SI or latch input behind net, through buffers, or 'out' at the chain's port."""
        if any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms()):
            return "out"
        buffers = []
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (master.startswith("SDF") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
                return iterm
            if master.startswith(("BUF", "HB")) and iterm.isInputSignal():
                buffers.append(iterm)
        for iterm in buffers if depth < 20 else []:
            outputs = [out for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
            found = next_link(outputs[0].getNet(), chain, depth + 1) if outputs else None
            if found is not None:
                return found
        return None

    # At the top, the channels' chains come first on the scan bus and the top's own follow
    chains = int(config.get("scan_chains", 0))
    if chains:
        lengths = []
        visited = set()
        first = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")) - chains
        for chain in range(first, first + chains):
            port = block.findBTerm(f"scan_in[{chain}]")
            net = port.getNet() if port else None
            flops = 0
            last = None
            complete = False
            while net is not None:
                link = next_link(net, chain)
                if link == "out":
                    complete = True
                    break
                if link is None or link.getInst().getName() in visited:
                    break
                inst = link.getInst()
                visited.add(inst.getName())
                if inst.getMaster().getName().startswith("SDF"):
                    flops += 1
                    last = inst.getName()
                outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
                net = outputs[0].getNet() if outputs else None
            checker.check("scan chains", complete, f"chain {chain} does not run from scan_in to scan_out")
            checker.check("scan chains", last is None or "first_stage" not in last, f"chain {chain} ends on the synchronizer stage {last}")
            lengths.append(flops)
        scan_flops = sum(1 for inst in cells if inst.getMaster().getName().startswith("SDF"))
        checker.check("scan chains", sum(lengths) == scan_flops, f"the chains hold {sum(lengths)} of {scan_flops} scan flops")
        if lengths and min(lengths) > 0:
            checker.check("scan chains", max(lengths) <= 1.1 * min(lengths), f"chain lengths run from {min(lengths)} to {max(lengths)}")
        print(f"{chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    # Vt mix
    logic = [inst for inst in cells if inst.getMaster().getType() == "CORE" and not inst.getMaster().getName().startswith("TAPCELL")]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    share = slvt / max(1, len(logic))
    print(f"SLVT {slvt} of {len(logic)} cells ({share:.1%})")
    checker.check("SLVT share", share <= SLVT_SHARE, f"SLVT is {share:.1%} of the cells, above {SLVT_SHARE:.0%}")

    failed = checker.report()
    sys.stdout.flush()
    # OpenROAD's Python prints a traceback for sys.exit, so leave directly
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    main()
