#!/usr/bin/env python3
"""Netlist shift simulation of every scan chain of one level."""

import argparse
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"


# Status 2: the simulation could not run
def fail(message):
    print(f"shift_sim: {message}", file=sys.stderr)
    sys.exit(2)


# Liberty

def group_end(text, start):
    """Index just past the brace that closes the group opening at text[start]."""
    depth = 0
    index = start
    while True:
        open_at = text.find("{", index)
        close_at = text.find("}", index)
        if close_at < 0:
            raise ValueError("unbalanced Liberty group")
        if 0 <= open_at < close_at:
            depth += 1
            index = open_at + 1
        else:
            depth -= 1
            index = close_at + 1
            if depth == 0:
                return index


def top_level(body):
    """The body of a group with its nested groups cut out."""
    parts = []
    index = 0
    while True:
        open_at = body.find("{", index)
        if open_at < 0:
            parts.append(body[index:])
            return "".join(parts)
        parts.append(body[index:open_at])
        index = group_end(body, open_at)


def attribute(body, name):
    match = re.search(rf"(?<![\w]){name}\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", body)
    return match.group(1).strip('"') if match else None


def liberty_cells(names):
    """Pins, functions and state groups of the named cells, from the SS Liberty."""
    wanted = set(names)
    cells = {}
    files = sorted(LIBERTY.glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    files = [path for path in files if "FAKE" not in path.name and "SRAM" not in path.name]
    if not files:
        fail(f"no ASAP7 Liberty under {LIBERTY}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end() - 1:group_end(text, match.end() - 1)]
            cell = {"pins": {}, "functions": {}, "state": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = top_level(body[pin.end():group_end(body, pin.end() - 1) - 1])
                direction = attribute(pin_body, "direction")
                if direction in ("input", "output"):
                    cell["pins"][pin.group(1)] = direction
                function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
                if direction == "output" and function:
                    cell["functions"][pin.group(1)] = function
            for kind in ("ff", "latch"):
                for group in re.finditer(rf"\b{kind}\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{{([^}}]*)\}}", body):
                    cell["state"] = (kind, group.group(1), group.group(2), group.group(3))
            table = re.search(r"\bstatetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{[^}]*table\s*:\s*\"([^\"]*)\"", body)
            if table:
                cell["state"] = ("table", table.group(1).split(), table.group(2).split(), table.group(3))
            cells[name] = cell
    return cells


def expression(function):
    """A Liberty Boolean function as a Verilog expression."""
    if re.search(r"[^\w\s()!*+^&|]", function) or re.search(r"\w\s+[\w(!]", function):
        fail(f"cannot convert the Liberty function '{function}'")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def signal_edge(function):
    """An event control for a pin expression: CLK or !CLK."""
    function = function.strip()
    if re.fullmatch(r"\w+", function):
        return f"posedge {function}"
    match = re.fullmatch(r"!\s*(\w+)", function)
    if match:
        return f"negedge {match.group(1)}"
    fail(f"cannot convert the clock or reset '{function}'")


def cell_model(name, cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    lines = [f"module {name} (" + ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]) + ");"]
    state = cell["state"]
    if state and state[0] == "ff":
        _, variable, inverse, body = state
        clocked_on = attribute(body, "clocked_on")
        next_state = attribute(body, "next_state")
        clear = attribute(body, "clear")
        preset = attribute(body, "preset")
        both = attribute(body, "clear_preset_var1")
        events = [signal_edge(clocked_on)] + [signal_edge(pin) for pin in (clear, preset) if pin]
        lines.append(f"    reg {variable};")
        lines.append(f"    wire {inverse} = ~{variable};")
        lines.append(f"    always @({' or '.join(events)}) begin")
        if clear and preset:
            value = "1'b1" if both == "H" else "1'b0"
            lines.append(f"        if (({expression(clear)}) && ({expression(preset)})) {variable} <= {value};")
            lines.append(f"        else if ({expression(clear)}) {variable} <= 1'b0;")
            lines.append(f"        else if ({expression(preset)}) {variable} <= 1'b1;")
            lines.append(f"        else {variable} <= {expression(next_state)};")
        elif clear or preset:
            condition, value = (clear, "1'b0") if clear else (preset, "1'b1")
            lines.append(f"        if ({expression(condition)}) {variable} <= {value};")
            lines.append(f"        else {variable} <= {expression(next_state)};")
        else:
            lines.append(f"        {variable} <= {expression(next_state)};")
        lines.append("    end")
    elif state and state[0] == "latch":
        _, variable, inverse, body = state
        if attribute(body, "clear") or attribute(body, "preset"):
            fail(f"{name}: latches with clear or preset are not modelled")
        lines.append(f"    reg {variable};")
        lines.append(f"    wire {inverse} = ~{variable};")
        lines.append("    always_latch begin")
        lines.append(f"        if ({expression(attribute(body, 'enable'))}) {variable} = {attribute(body, 'data_in')};")
        lines.append("    end")
    elif state and state[0] == "table":
        # Rows of a state table: input levels, the current state, and the next
        # state, where N keeps the state, which makes this a latch
        _, columns, variables, table = state
        if len(variables) != 1:
            fail(f"{name}: state tables of more than one variable are not modelled")
        variable = variables[0]
        lines.append(f"    reg {variable};")
        lines.append("    always_latch begin")
        keyword = "if"
        for row in table.split(","):
            levels, _, following = [part.split() for part in row.split(":")]
            if following[0] == "N":
                condition = " && ".join(f"{'' if level == 'H' else '!'}{column}" for column, level in zip(columns, levels) if level != "-")
                lines.append(f"        {keyword} ({condition}) ;")
            else:
                condition = " && ".join(f"{'' if level == 'H' else '!'}{column}" for column, level in zip(columns, levels) if level != "-")
                value = "1'b1" if following[0] == "H" else "1'b0"
                lines.append(f"        {keyword} ({condition}) {variable} = {value};")
            keyword = "else if"
        lines.append("    end")
    for pin in outputs:
        if pin not in cell["functions"]:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"    assign {pin} = {expression(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|\S")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path):
    """Top module's ports, assigns and instances of a flat structural netlist."""
    tokens = TOKEN.findall(path.read_text())
    ports = {}
    aliases = []
    instances = []
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[net_name(name)] = (head, width)
        elif head == "assign":
            aliases.append((net_name(statement[1]), net_name(statement[3])))
        elif head not in ("module", "wire", "endmodule") and len(statement) > 2 and statement[2] == "(":
            pins = {}
            index = 3
            while index < len(statement) and statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                nets = []
                index += 2
                while True:
                    token = statement[index]
                    index += 1
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ","):
                        nets.append(token)
                pins[pin] = nets
                if statement[index] == ",":
                    index += 1
            instances.append({"cell": head, "token": statement[1], "name": net_name(statement[1]), "pins": pins})
        if head == "endmodule":
            break
        statement = []
    return ports, aliases, instances


def token_text(token):
    """A name as it stands in Verilog source: an escaped name ends in a space."""
    return token + " " if token.startswith("\\") else token


def netlist_from_odb(odb, out, name="netlist.v"):
    """The netlist of a database, written by OpenROAD into the work folder."""
    if not odb.exists():
        fail(f"no database {odb}")
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / name
    script = out / f"write_{Path(name).stem}.tcl"
    script.write_text(f"read_db {odb.resolve()}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_init", str(script)], capture_output=True, text=True)
    if result.returncode or not netlist.exists():
        fail(f"openroad could not write the netlist of {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return netlist


def level_netlist(level, odb, netlist, out):
    """The netlist to simulate and where it came from: the final netlist of the
    level, or the netlist of its final or placed database while there is none."""
    if netlist:
        if not netlist.exists():
            fail(f"no netlist {netlist}")
        return netlist.resolve(), netlist
    build = ROOT / "build" / level
    if not odb:
        if (build / "final.v").exists():
            return (build / "final.v").resolve(), build / "final.v"
        odb = build / "final.odb" if (build / "final.odb").exists() else build / "place.odb"
    return netlist_from_odb(odb, out, f"{level}.v"), odb


def hierarchical(path, pin, root="dut"):
    return root + "." + "".join(token_text(token) + "." for token in path) + pin


class Design:
    """A flat netlist with the driver of each net, to trace through buffers."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.ports, self.aliases, self.instances = parse_netlist(netlist)
        module = re.search(r"\bmodule\s+(\w+)", netlist.read_text()[:1000])
        if not module:
            fail(f"no module in {netlist}")
        self.module = module.group(1)
        self.by_name = {instance["name"]: instance for instance in self.instances}
        self.scan_flops = {instance["name"] for instance in self.instances if instance["cell"].startswith("SDF")}

    def connect(self, cells):
        self.cells = cells
        self.parent = {}
        for left, right in self.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.driver = {}
        for instance in self.instances:
            cell = cells.get(instance["cell"])
            if not cell:
                continue
            for pin, nets in instance["pins"].items():
                if cell["pins"].get(pin) == "output":
                    for net in nets:
                        self.driver[self.find(net_name(net))] = (instance, pin)

    def find(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def is_buffer(self, instance):
        cell = self.cells.get(instance["cell"])
        return (cell and not cell["state"] and len(cell["pins"]) == 2
                and re.fullmatch(r"!?\s*\w+", next(iter(cell["functions"].values()), "")))

    def trace(self, net):
        """The first driver that is not a buffer, with the inversions on the way."""
        inversions = 0
        while True:
            source = self.driver.get(self.find(net_name(net)))
            if not source or not self.is_buffer(source[0]):
                return source, inversions
            instance, pin = source
            inversions += self.cells[instance["cell"]]["functions"][pin].startswith("!")
            net = next(nets[0] for name, nets in instance["pins"].items() if name != pin)


# Chains

def read_chains(path):
    chains = defaultdict(list)
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:2] + fields[3:]):
            fail(f"{path}: cannot read the line '{line}'")
        chain, position, instance, phase, inverted = fields
        chains[int(chain)].append((int(position), instance.replace("\\", ""), int(phase), int(inverted)))
    for chain in chains.values():
        chain.sort()
    return dict(chains)


def replace_scan_inputs(netlist, out, instances, changes):
    """A copy of the netlist with the scan inputs of some flops reconnected."""
    by_name = {instance["name"]: instance for instance in instances}
    text = netlist.read_text()
    for name, new in changes:
        old = by_name[name]["pins"]["SI"][0]
        start = re.search(" " + re.escape(by_name[name]["token"]) + r"\s+\(", text).start()
        end = text.index(";", start)
        statement = text[start:end]
        pin = f".SI({token_text(old)})"
        if pin not in statement:
            fail(f"{name} has no scan input {old}")
        text = text[:start] + statement.replace(pin, f".SI({token_text(new)})") + text[end:]
    out.write_text(text)


def middle_flops(chain):
    middle = len(chain) // 2
    while not (chain[middle][3] and chain[middle + 1][3] and chain[middle + 2][3]):
        middle += 1
    return [chain[middle + offset][1] for offset in range(3)]


def exchange_flops(netlist, out, instances, chain):
    """A copy of the netlist in which two neighbouring flops of one chain trade places."""
    first, second, follower = middle_flops(chain)
    by_name = {instance["name"]: instance for instance in instances}
    into_first, into_second, into_follower = (by_name[name]["pins"]["SI"][0] for name in (first, second, follower))
    replace_scan_inputs(netlist, out, instances,
                        ((second, into_first), (first, into_follower), (follower, into_second)))
    return first, second


def cut_link(netlist, out, instances, chain):
    """A copy of the netlist in which one flop of a chain has its scan input tied low."""
    flop = middle_flops(chain)[0]
    replace_scan_inputs(netlist, out, instances, ((flop, "1'b0"),))
    return flop


# Bench

PHASE_GENERATOR = ROOT / "tests/shift/shift_phases.sv"

# Frames of the unload beyond the longest chain, in which every chain passes a
# random stream from scan_in to scan_out, so that its length can be measured
FLUSH_FRAMES = 64


def write_bench(path, top, ports, flops, frames, loads, phase_middle, entry_cycles):
    generated_phases = "shift_clk0" in ports
    lines = ["`timescale 1ns / 1ps", "", "module shift_tb;", ""]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    logic {vector}{name};")
    if generated_phases:
        lines.append("    logic shift_run;")
    lines += ["", f"    {top} dut ("]
    lines.append(",\n".join(f"        .{name} ({name})" for name in ports))
    lines += ["    );"]
    if generated_phases:
        lines += ["",
                  "    // The phases that the top would drive",
                  "    logic test_clk;",
                  "",
                  "    shift_phases u_phases (",
                  "        .test_clk  (test_clk),",
                  "        .test_mode (test_mode),",
                  "        .scan_en   (scan_en),",
                  "        .shift_run (shift_run),",
                  "        .shift_clk ({shift_clk3, shift_clk2, shift_clk1, shift_clk0})",
                  "    );"]
    lines += ["", "    always #1.25 test_clk = ~test_clk;", ""]

    # Results are printed in slices, since a line holds at most 8192 bits
    slice_bits = 4096
    count = -(-sum(width for width, *_ in flops) // slice_bits) * slice_bits
    lines += [f"    localparam int FRAMES = {frames};",
              f"    localparam int LOADS = {loads};",
              f"    localparam int FLUSH = {FLUSH_FRAMES};",
              "",
              f"    logic [{ports['scan_in'][1] - 1}:0] pattern [LOADS * FRAMES + FRAMES + FLUSH];",
              f"    localparam int SLICES = {count // slice_bits};",
              f"    logic [{count - 1}:0] state;",
              f"    logic [{count - 1}:0] data;",
              f"    logic [{count - 1}:0] clock_enable;",
              "    logic phase_middle;",
              "",
              f"    assign phase_middle = {phase_middle};"]
    index = 0
    for width, state, data, enable in flops:
        select = f"[{index}]" if width == 1 else f"[{index} +: {width}]"
        lines.append(f"    assign state{select} = {state};")
        lines.append(f"    assign data{select} = {data};")
        lines.append(f"    assign clock_enable{select} = {enable};")
        index += width

    lines += ["",
              "    // One shift: a frame a bit, the bits set between frames, and",
              "    // scan_out sampled at the same point, after the last phase",
              "    task automatic shift(input int start, input int length, input bit unload);",
              "        scan_in = pattern[start];",
              "        shift_run = 1'b1;",
              "        for (int frame = 0; frame < length; frame++) begin",
              "            @(posedge phase_middle);",
              "            if (unload) begin",
              "                $display(\"U %0d %b\", frame, scan_out);",
              "            end",
              "            if (frame + 1 < length) begin",
              "                scan_in = pattern[start + frame + 1];",
              "            end else begin",
              "                shift_run = 1'b0;",
              "            end",
              "        end",
              "        #20;",
              "    endtask",
              "",
              "    initial begin",
              "        $readmemb(\"pattern.mem\", pattern);"]
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in ("test_clk",) and not (generated_phases and name.startswith("shift_clk")):
            lines.append(f"        {name} = '0;")
    lines += ["        rst_n = 1'b1;",
              "        ring_rst_n = 1'b1;",
              "        shift_run = 1'b0;"]
    lines.append("        test_clk = 1'b0;")
    lines += ["        #20;",
              "",
              "        // Test entry, then eight test_clk cycles with the functional clocks stopped low before scan_en rises",
              "        repeat (8) begin",
              "            #0.5 clk = 1'b1;",
              "            #0.5 clk = 1'b0;",
              "        end",
              "        test_mode = 1'b1;",
              f"        repeat ({entry_cycles}) begin",
              "            #0.5 clk = 1'b1;",
              "            #0.5 clk = 1'b0;",
              "        end",
              "        repeat (8) @(posedge test_clk);",
              "        #0.5 scan_en = 1'b1;",
              "        #20;",
              "",
              "        for (int load = 0; load < LOADS; load++) begin",
              "            shift(load * FRAMES, FRAMES, 1'b0);",
              "            for (int part = 0; part < SLICES; part++) begin",
              f"                $display(\"L %0d %0d %b\", load, part, state[part * {slice_bits} +: {slice_bits}]);",
              "            end",
              "        end",
              "",
              "        // Capture: one pulse of each functional clock",
              "        scan_en = 1'b0;",
              "        #5;",
              "        for (int part = 0; part < SLICES; part++) begin",
              f"            $display(\"P %0d %b %b\", part, data[part * {slice_bits} +: {slice_bits}], clock_enable[part * {slice_bits} +: {slice_bits}]);",
              "        end",
              "        clk = 1'b1;",
              "        ring_clk = 1'b1;",
              "        #0.5;",
              "        clk = 1'b0;",
              "        ring_clk = 1'b0;",
              "        #5;",
              "        for (int part = 0; part < SLICES; part++) begin",
              f"            $display(\"C %0d %b\", part, state[part * {slice_bits} +: {slice_bits}]);",
              "        end",
              "        scan_en = 1'b1;",
              "        #20;",
              "        shift(LOADS * FRAMES, FRAMES + FLUSH, 1'b1);",
              "        $display(\"SHIFT END\");",
              "        $finish;",
              "    end",
              "",
              "endmodule",
              ""]
    path.write_text("\n".join(lines))


# Channel block

def write_channel_block(out, channel, probes):
    """The channel netlist under a wrapper that Verilator builds once as a block
    of its own, with the probes of the channel's flops on extra ports."""
    text = channel.netlist.read_text()
    (out / "mee_channel_netlist.v").write_text(re.sub(r"\bmodule\s+mee_channel\b", "module mee_channel_netlist", text, count=1))
    count = len(probes)
    ports = [f"    {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name}" for name, (direction, width) in channel.ports.items()]
    ports += [f"    output [{count - 1}:0] probe_{kind}" for kind in ("state", "data", "enable")]
    lines = ["module mee_channel (", ",\n".join(ports), ");", "    /*verilator hier_block*/", "",
             "    mee_channel_netlist u_netlist ("]
    lines.append(",\n".join(f"        .{name} ({name})" for name in channel.ports))
    lines += ["    );", ""]
    for index, (state, data, enable) in enumerate(probes):
        lines.append(f"    assign probe_state[{index}] = {state};")
        lines.append(f"    assign probe_data[{index}] = {data};")
        lines.append(f"    assign probe_enable[{index}] = {enable};")
    lines += ["", "endmodule", ""]
    (out / "mee_channel_block.sv").write_text("\n".join(lines))
    return [out / "mee_channel_block.sv", out / "mee_channel_netlist.v"]


def probe_channels(netlist, out, channels, count):
    """A copy of the top netlist in which each channel's probe ports drive wires
    channel_KIND_C of the top."""
    text = netlist.read_text()
    for token, number in channels.items():
        start = re.search(r"\bmee_channel\s+" + re.escape(token_text(token)) + r"\s*\(", text)
        if not start:
            fail(f"cannot find the instance {token} in {netlist}")
        end = text.rindex(")", start.end(), text.index(";", start.end()))
        connections = "".join(f",\n    .probe_{kind}(channel_{kind}_{number})" for kind in ("state", "data", "enable"))
        text = text[:end] + connections + text[end:]
    header = re.search(r"\bmodule\s+\w+\s*\([^;]*\);", text)
    wires = "".join(f"\n  wire [{count - 1}:0] channel_{kind}_{number};" for number in channels.values() for kind in ("state", "data", "enable"))
    text = text[:header.end()] + wires + text[header.end():]
    probed = out / f"{netlist.stem}_probed.v"
    probed.write_text(text)
    return probed


# Checks

def run_limited(command, folder, timeout, what):
    """Run a command in a process group of its own, which is killed whole at
    the time limit, since Verilator leaves its compiler running otherwise."""
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, cwd=folder,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"{what} did not finish within {timeout} s")
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", help="mee_channel or mee_top")
    parser.add_argument("--odb", type=Path, help="stitched database (default build/LEVEL/final.odb, or place.odb while there is none)")
    parser.add_argument("--netlist", type=Path, help="stitched netlist, in place of the database (default build/LEVEL/final.v where it exists)")
    parser.add_argument("--chains", type=Path, help="chain description (default build/LEVEL/scan_chains.txt)")
    parser.add_argument("--channel-odb", type=Path, help="channel database that the top's channels are bound to")
    parser.add_argument("--channel-netlist", type=Path, help="channel netlist that the top's channels are bound to")
    parser.add_argument("--channel-chains", type=Path, help="the channel's chain description (default build/mee_channel/scan_chains.txt)")
    parser.add_argument("--exchange", action="store_true",
                        help="let two neighbouring flops of the level's first chain trade places in a copy of the netlist, which must fail")
    parser.add_argument("--cut", action="store_true",
                        help="tie one scan input of the level's first chain low in a copy of the netlist, which must fail")
    parser.add_argument("--out", type=Path, help="work folder (default build/dft/shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=1, help="threads of the simulation")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the build and for the run, each")
    args = parser.parse_args()

    suffix = "-exchanged" if args.exchange else "-cut" if args.cut else ""
    out = (args.out or ROOT / "build/dft/shift" / (args.level + suffix)).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Netlists and chain descriptions of the level and, at the top, of the channel
    chain_path = (args.chains or ROOT / "build" / args.level / "scan_chains.txt").resolve()
    if not chain_path.exists():
        fail(f"no chain description {chain_path}")
    netlist, origin = level_netlist(args.level, args.odb, args.netlist, out)
    design = Design(netlist)
    top = design.module
    print(f"{top}: netlist {origin}")
    own_chains = read_chains(chain_path)
    if not own_chains:
        fail(f"{chain_path} lists no chain")

    if args.exchange or args.cut:
        first_chain = own_chains[min(own_chains)]
        broken = out / f"netlist{suffix.replace('-', '_')}.v"
        if args.exchange:
            first, second = exchange_flops(netlist, broken, design.instances, first_chain)
            print(f"{top}: chain {min(own_chains)} has {first} and {second} exchanged in {broken}")
        else:
            flop = cut_link(netlist, broken, design.instances, first_chain)
            print(f"{top}: chain {min(own_chains)} is cut at the scan input of {flop} in {broken}")
        netlist = broken
        design = Design(netlist)

    blocks = sorted({instance["cell"] for instance in design.instances
                     if "_ASAP7_" not in instance["cell"] and not (ROOT / "sram" / f"{instance['cell']}.sv").exists()})
    channel = None
    if blocks:
        if blocks != ["mee_channel"]:
            fail(f"no model for {', '.join(block for block in blocks if block != 'mee_channel')}")
        channel_netlist, channel_origin = level_netlist("mee_channel", args.channel_odb, args.channel_netlist, out)
        channel = Design(channel_netlist)
        if channel.module != "mee_channel":
            fail(f"{channel_netlist} holds {channel.module}, not mee_channel")
        print(f"{top}: channels bound to {channel_origin}")
        channel_chain_path = (args.channel_chains or ROOT / "build/mee_channel/scan_chains.txt").resolve()
        if not channel_chain_path.exists():
            fail(f"no chain description {channel_chain_path}")
        channel_chains = read_chains(channel_chain_path)
    designs = [design] + ([channel] if channel else [])

    # Cell models
    # Physical cells such as taps have no Liberty and no pins
    instances = [instance for each in designs for instance in each.instances]
    kit_cells = sorted({instance["cell"] for instance in instances if "_ASAP7_" in instance["cell"]})
    cells = liberty_cells(kit_cells)
    pinless = {instance["cell"] for instance in instances if not instance["pins"]}
    missing = set(kit_cells) - set(cells) - pinless
    if missing:
        fail(f"no Liberty for {', '.join(sorted(missing))}")
    models = out / "cells.v"
    models.write_text("".join(cell_model(name, cells[name]) if name in cells else f"module {name};\nendmodule\n" for name in kit_cells))
    sources = [models]
    for cell in sorted({instance["cell"] for instance in instances if "_ASAP7_" not in instance["cell"]}):
        if cell == "mee_channel":
            continue
        if (ROOT / "sram" / f"{cell}.sv").exists():
            sources.append(ROOT / "sram" / f"{cell}.sv")
        else:
            fail(f"no model for {cell}")
    for each in designs:
        each.connect(cells)

    # Chains of the whole level
    # A channel's chain k is chain 16c + k of the top, for the channel c of the
    # instance name, and each of its flops is named through that instance.
    chains = dict(own_chains)
    members = {entry[1]: (design, (), entry[1]) for chain in own_chains.values() for entry in chain}
    channel_numbers = {}
    if channel:
        width = channel.ports["scan_in"][1]
        for instance in design.instances:
            if instance["cell"] != "mee_channel":
                continue
            number = re.fullmatch(r"g_channel\[(\d+)\]\.u_channel", instance["name"])
            if not number:
                fail(f"cannot tell the channel number of {instance['name']}")
            channel_numbers[instance["token"]] = int(number.group(1))
            for chain_number, chain in channel_chains.items():
                if not 0 <= chain_number < width:
                    fail(f"channel chain {chain_number} has no scan_in bit of the channel")
                top_number = width * int(number.group(1)) + chain_number
                if top_number in chains:
                    fail(f"chain {top_number} is described twice")
                chains[top_number] = []
                for position, name, phase, inverted in chain:
                    key = f"{instance['name']}/{name}"
                    members[key] = (channel, (instance["token"],), name)
                    chains[top_number].append((position, key, phase, inverted))
    if "scan_in" not in design.ports or "scan_out" not in design.ports:
        fail(f"{top} has no scan_in or scan_out port")
    width = design.ports["scan_in"][1]
    if sorted(chains) != list(range(width)) or design.ports["scan_out"][1] != width:
        unchained = sorted(set(range(width)) - set(chains))
        extra = sorted(set(chains) - set(range(width)))
        fail(f"chains against the {width} scan ports: no chain at scan_in {unchained[:8]}, no port for chains {extra[:8]}")

    # Description against the netlists, once for each design
    problems = []
    for each, described in [(design, own_chains)] + ([(channel, channel_chains)] if channel else []):
        listed = [entry[1] for chain in described.values() for entry in chain if entry[3]]
        latches = [entry[1] for chain in described.values() for entry in chain if not entry[3]]
        missing = each.scan_flops - set(listed)
        unknown = (set(listed) - each.scan_flops) | (set(latches) - set(each.by_name))
        if missing or unknown or len(listed) != len(set(listed)):
            problems.append(f"chain description against the {each.module} netlist: {len(missing)} scan flops in no chain, "
                            f"{len(unknown)} listed flops or latches not in the netlist, {len(listed) - len(set(listed))} listed twice")
        for number, chain in described.items():
            if not any(entry[3] for entry in chain):
                problems.append(f"{each.module} chain {number} holds no flop")
    if problems:
        for problem in problems:
            print(f"{top}: {problem}")
        print(f"SHIFT FAIL {top}")
        sys.exit(1)

    # Probes of each flop: its output, its D and the enable of the clock gate
    # that it sits behind, if any
    def probe(owner, name, root):
        instance = owner.by_name[name]
        source, _ = owner.trace(instance["pins"]["CLK"][0])
        state = cells[source[0]["cell"]]["state"] if source else None
        flop = (instance["token"],)
        gate = hierarchical((source[0]["token"],), "ENA", root) if state and state[0] == "table" else "1'b1"
        return hierarchical(flop, "QN", root), hierarchical(flop, "D", root), gate

    # Eight flat channels take more memory in Verilator than a build may use,
    # so the channel is built once as a block of its own. A block cannot be
    # probed from outside, so its flops' probes come out on ports.
    channel_index = {}
    if channel:
        channel_probes = []
        for number in sorted(channel_chains):
            for position, name, phase, inverted in channel_chains[number]:
                if inverted:
                    channel_index[name] = len(channel_probes)
                    channel_probes.append(probe(channel, name, "u_netlist"))

    # A channel's flops are probed as one vector, in the order of its chains
    flops = []
    index_of = {}
    start = 0
    for number in sorted(chains):
        for position, key, phase, inverted in chains[number]:
            if not inverted:
                continue
            owner, scope, name = members[key]
            index_of[key] = len(index_of)
            if not scope:
                flops.append((1,) + probe(owner, name, "dut"))
            elif channel_index[name] == 0:
                start = index_of[key]
                flops.append((len(channel_probes),) + tuple(f"dut.channel_{kind}_{channel_numbers[scope[0]]}" for kind in ("state", "data", "enable")))
            if scope and index_of[key] != start + channel_index[name]:
                fail(f"{key} is out of the order of its channel's chains")
    flop_count = len(index_of)

    # Patterns: one load for each bit of a flop's position code, so that every
    # flop shows its own position, then a random load for the capture
    lengths = {number: sum(1 for entry in chain if entry[3]) for number, chain in chains.items()}
    frames = max(lengths.values())
    code_bits = (frames + 1).bit_length()
    loads = code_bits + 1
    generator = random.Random(args.seed)
    expected = []
    words = [[0] * frames for _ in range(loads)]
    for load in range(loads):
        values = {}
        for number, chain in chains.items():
            parity = 0
            flop_index = 0
            for position, name, phase, inverted in chain:
                parity ^= inverted
                if not inverted:
                    continue
                value = ((flop_index + 1) >> load) & 1 if load < code_bits else generator.randint(0, 1)
                values[name] = value
                frame = frames - 1 - flop_index
                words[load][frame] |= (value ^ parity) << number
                flop_index += 1
        expected.append(values)
    stream = [generator.getrandbits(width) for _ in range(frames + FLUSH_FRAMES)]
    (out / "pattern.mem").write_text("".join(f"{word:0{width}b}\n" for word in sum(words, []) + stream))

    # Phase 2 of the frame, where scan_in is set and scan_out sampled
    if "shift_clk2" in design.ports:
        phase_middle = "shift_clk2"
    else:
        pin_nets = [nets[0] for instance in design.instances for pin, nets in instance["pins"].items() if pin == "shift_clk2"]
        if not pin_nets:
            fail("no net carries shift phase 2")
        phase_middle = f"dut.{token_text(pin_nets[0])}"
    bench = out / "shift_tb.sv"
    write_bench(bench, top, design.ports, flops, frames, loads, phase_middle, entry_cycles=48)

    # Build and run
    # The netlists are compiled with light optimization, since the build takes
    # far longer than the run.
    if channel:
        netlist = probe_channels(netlist, out, channel_numbers, len(channel_probes))
        sources += write_channel_block(out, channel, channel_probes)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--top-module", "shift_tb", "-Mdir", str(out / "obj"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique"]
    # Hierarchical builds run with one make job, because make -j runs the
    # block's verilation twice at once for the two targets of its rule.
    if channel:
        command += ["--hierarchical", "--build-jobs", "1"]
    command += [str(bench), str(netlist), str(PHASE_GENERATOR)] + [str(path) for path in sources]
    started = time.monotonic()
    build = run_limited(command, out, args.timeout, "verilator")
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        fail(f"verilator failed, see {out / 'build.log'}:\n" + "\n".join((build.stdout + build.stderr).splitlines()[-15:]))
    built = time.monotonic()
    run = run_limited([str(out / "obj" / "Vshift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                      out, args.timeout, "the simulation")
    (out / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode or "SHIFT END" not in run.stdout:
        fail(f"simulation did not finish, see {out / 'run.log'}")
    finished = time.monotonic()

    # Each slice is printed most significant bit first
    loaded = defaultdict(dict)
    unloaded = {}
    data, enable, captured = {}, {}, {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["L"]:
            loaded[int(fields[1])][int(fields[2])] = fields[3][::-1]
        elif fields[:1] == ["P"]:
            data[int(fields[1])], enable[int(fields[1])] = fields[2][::-1], fields[3][::-1]
        elif fields[:1] == ["C"]:
            captured[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["U"]:
            unloaded[int(fields[1])] = fields[2][::-1]
    join = lambda parts: "".join(parts[part] for part in sorted(parts))
    loaded = {load: join(parts) for load, parts in loaded.items()}
    data, enable, captured = join(data), join(enable), join(captured)

    if len(loaded) != loads or len(unloaded) != frames + FLUSH_FRAMES or len(captured) < flop_count:
        fail(f"the simulation printed too few results, see {out / 'run.log'}")
    probed = [text[:flop_count] for text in [data, enable, captured] + list(loaded.values())]
    if any(set(text) - set("01") for text in probed + list(unloaded.values())):
        fail(f"the simulation printed values other than 0 and 1, see {out / 'run.log'}")
    failures = defaultdict(list)

    # Order and polarity after each load
    for load in range(loads):
        for name, index in index_of.items():
            if int(loaded[load][index]) != expected[load][name]:
                failures["load"].append(f"{name} after load {load}")

    # Capture: every clocked flop takes the inverse of its D, and a flop whose D
    # comes straight from another flop takes that flop's loaded bit
    last = expected[loads - 1]
    predicted = 0
    for key, index in index_of.items():
        held = last[key]
        clocked = enable[index] == "1"
        if int(captured[index]) != ((1 - int(data[index])) if clocked else held):
            failures["capture"].append(key)
        owner, scope, name = members[key]
        source, inversions = owner.trace(owner.by_name[name]["pins"]["D"][0])
        if source and source[1] == "QN":
            source_key = key[:len(key) - len(name)] + source[0]["name"]
            if source_key in index_of:
                predicted += 1
                bit = last[source_key] ^ (inversions % 2)
                if int(captured[index]) != ((1 - bit) if clocked else held):
                    failures["capture from the load"].append(f"{key} from {source_key}")

    # Unload: each flop's captured bit comes out after the flops behind it,
    # inverted by each of them
    for number, chain in chains.items():
        behind = 0
        shift = 0
        for position, name, phase, inverted in reversed(chain):
            if inverted:
                bit = int(unloaded[shift][number]) ^ behind
                if bit != int(captured[index_of[name]]):
                    failures["unload"].append(f"{name} in chain {number}")
                shift += 1
            behind ^= inverted

    # Length: the delay at which scan_out repeats the stream on scan_in, with
    # the chain's polarity, over at least the flush frames
    total = frames + FLUSH_FRAMES
    measured = {}
    for number, chain in chains.items():
        outputs = sum(int(unloaded[frame][number]) << frame for frame in range(total))
        inputs = sum(((stream[frame] >> number) & 1) << frame for frame in range(total))
        parity = sum(entry[3] for entry in chain) % 2
        matches = []
        for delay in range(1, frames + 1):
            mask = (1 << (total - delay)) - 1
            difference = (outputs >> delay) ^ (inputs & mask)
            if difference in (0, mask):
                matches.append((delay, int(difference == mask)))
        measured[number] = matches
        if matches != [(lengths[number], parity)]:
            found = ", ".join(f"{delay}{' inverted' if inverted else ''}" for delay, inverted in matches) or "none"
            failures["length"].append(f"chain {number} of {lengths[number]} measured {found}")
    (out / "lengths.txt").write_text("# chain listed measured\n" + "".join(
        f"{number} {lengths[number]} {' '.join(str(delay) for delay, _ in measured[number]) or '-'}\n" for number in sorted(chains)))

    latches = sum(1 for chain in chains.values() for entry in chain if not entry[3])
    print(f"{top}: {len(chains)} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"{flop_count} flops and {latches} lockup latches, {loads} loads of {frames} frames")
    print(f"{top}: {predicted} flops take D straight from another flop, "
          f"{enable[:flop_count].count('1')} of {flop_count} clocked in the capture")
    print(f"{top}: build {built - started:.0f} s, run {finished - built:.0f} s")
    for check in ("load", "capture", "capture from the load", "unload", "length"):
        found = failures[check]
        print(f"{top}: {check}: {'pass' if not found else f'{len(found)} mismatches, first ' + ', '.join(found[:3])}")
    if any(failures.values()):
        print(f"SHIFT FAIL {top}")
        sys.exit(1)
    print(f"SHIFT PASS {top}")


if __name__ == "__main__":
    main()
