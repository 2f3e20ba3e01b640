#!/usr/bin/env python3
"""Scan shift check of a netlist"""

import argparse
import fnmatch
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_CELLS = ["AO", "INVBUF", "OA", "SIMPLE"]
VT_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CORE_CHAINS = 7
SYNC_FIRST_STAGE = "*sync_stage1*"
RESET_SYNC = ["*rst_sync_stage*", "*reset_sync*"]

# Shift mode as the constraints hold it
SHIFT_PERIOD_NS = 10
SHIFT_PINS = {"scan_en": 1, "test_mode": 1, "rst_core_n": 1, "rst_sched_n": 1}
SCHED_PHASE_NS = 3

# Behavioural cells for the simulator
# The kit's sequential models clock through delayed_* nets that only timing checks drive, so Verilator sees them undriven.
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""",
}
EMPTY_CELLS = ("TAPCELL", "FILLER", "DECAP")


LOG = []


def log(message):
    print(message, flush=True)
    for handle in LOG:
        handle.write(message + "\n")
        handle.flush()


def tokens_of(text):
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


# Parse one connection expression into a list of nets, most significant first
def parse_expression(tokens, index):
    if tokens[index] == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(tokens, index)
            nets.extend(part)
            if tokens[index] == ",":
                index += 1
        return nets, index + 1
    if tokens[index] == ")":
        return [], index
    name = net_name(tokens[index])
    index += 1
    if "'" in name:
        return [f"const:{name}"], index
    if index < len(tokens) and tokens[index] == "[":
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return [name], index


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        tokens = tokens_of(text)
        self.top = None
        self.ports = {}
        self.port_width = {}
        self.instances = {}
        self.order = []
        self.aliases = {}
        index = 0
        count = len(tokens)
        while index < count:
            word = tokens[index]
            if word == "module":
                self.top = net_name(tokens[index + 1])
                while tokens[index] != ";":
                    index += 1
                index += 1
            elif word in ("input", "output", "inout", "wire"):
                index = self._declaration(tokens, index)
            elif word == "assign":
                left, index = parse_expression(tokens, index + 1)
                right, index = parse_expression(tokens, index + 1)
                for target, source in zip(left, right):
                    self._alias(target, source)
                index += 1
            elif word == "endmodule":
                index += 1
            else:
                index = self._instance(tokens, index)

    def _declaration(self, tokens, index):
        kind = tokens[index]
        index += 1
        msb = lsb = None
        if tokens[index] == "[":
            msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
            index += 5
        while tokens[index] != ";":
            if tokens[index] != ",":
                name = net_name(tokens[index])
                if kind != "wire":
                    self.ports[name] = kind
                    self.port_width[name] = (msb, lsb)
            index += 1
        return index + 1

    def _instance(self, tokens, index):
        master = tokens[index]
        index += 1
        if tokens[index] == "#":
            depth = 0
            while True:
                index += 1
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            index += 1
        name = net_name(tokens[index])
        index += 2
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise ValueError(f"unparsed connection in {name} at token {tokens[index]!r}")
            pin = tokens[index + 1]
            nets, index = parse_expression(tokens, index + 3)
            pins[pin] = nets
            index += 1
        if tokens[index + 1] != ";":
            raise ValueError(f"unparsed end of instance {name}")
        self.instances[name] = (master, pins)
        self.order.append(name)
        return index + 2

    def _alias(self, target, source):
        self.aliases.setdefault(source, []).append(target)
        self.aliases.setdefault(target, []).append(source)

    # Join nets that assign statements tie together
    def resolve(self):
        root = {}
        for start in self.aliases:
            if start in root:
                continue
            stack = [start]
            root[start] = start
            while stack:
                net = stack.pop()
                for other in self.aliases.get(net, []):
                    if other not in root:
                        root[other] = start
                        stack.append(other)
        return root


# Read port directions of every cell model
def model_directions(text):
    directions = {}
    tokens = tokens_of(re.sub(r"//.*", "", text))
    module = None
    kind = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "module":
            module = tokens[index + 1]
            directions[module] = {}
            kind = None
            index += 2
            continue
        if word in ("endmodule", ";"):
            kind = None
        elif word in ("input", "output", "inout"):
            kind = word
        elif word == "[" and kind:
            while tokens[index] != "]":
                index += 1
        elif kind and module and re.match(r"^[A-Za-z_]\w*$", word) and word not in ("reg", "wire", "logic"):
            directions[module][word] = kind
        elif word == ")" and kind:
            kind = None
        index += 1
    return directions


# Build the cell library for the masters that the netlist uses
def write_cells(masters, flow_home, path):
    stdcell = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    kit = {}
    for group in KIT_CELLS:
        found = glob.glob(os.path.join(stdcell, f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise FileNotFoundError(f"kit cell models asap7sc7p5t_{group}_RVT_TT_*.v not found in {stdcell}")
        text = open(found[0]).read()
        text = re.sub(r"(?s)primitive\s.*?endprimitive", "", text)
        text = re.sub(r"(?s)specify.*?endspecify", "", text)
        text = re.sub(r"(?m)^\s*`.*$", "", text)
        for match in re.finditer(r"(?s)module\s+(\w+)\s*\(.*?endmodule", text):
            kit[match.group(1)] = match.group(0)

    pieces = []
    behavioural = []
    for master in sorted(masters):
        match = VT_SUFFIX.match(master)
        if not match:
            continue
        base, vt = match.groups()
        family = next((key for key in SEQUENTIAL_MODELS if base.startswith(key)), None)
        if family:
            pieces.append(SEQUENTIAL_MODELS[family].format(name=master))
            behavioural.append(master)
        elif base.startswith(EMPTY_CELLS):
            pieces.append(f"module {master};\nendmodule\n")
        elif f"{base}_ASAP7_75t_R" in kit:
            body = kit[f"{base}_ASAP7_75t_R"]
            pieces.append(re.sub(r"^module\s+\w+", f"module {master}", body) + "\n")
        else:
            raise LookupError(f"no model for cell {master}")
    with open(path, "w") as handle:
        handle.write("// Cell models for the scan shift simulation, written by scripts/scan_shift.py\n")
        handle.write("".join(pieces))
    return behavioural


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        root = netlist.resolve()
        self.root = lambda net: root.get(net, net)
        self.drivers = {}
        self.loads = {}
        self.port_of = {}
        for port, kind in netlist.ports.items():
            msb, lsb = netlist.port_width[port]
            bits = [port] if msb is None else [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                net = self.root(bit)
                self.port_of.setdefault(net, []).append(bit)
                if kind == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for name, (master, pins) in netlist.instances.items():
            pin_kinds = directions.get(master)
            if pin_kinds is None:
                raise LookupError(f"no model for {master} ({name})")
            for pin, nets in pins.items():
                kind = pin_kinds.get(pin)
                if kind is None:
                    raise LookupError(f"{master} has no pin {pin} ({name})")
                for net in nets:
                    if net.startswith("const:"):
                        continue
                    net = self.root(net)
                    if kind == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.enable_cache = {}
        self.clock_cache = {}

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        if len(nets) != 1 or nets[0].startswith("const:"):
            return None
        return self.root(nets[0])

    def output_net(self, name):
        for pin, kind in self.directions[self.master(name)].items():
            if kind == "output":
                return pin, self.pin_net(name, pin)
        return None, None

    # Tell whether a net carries scan_en through buffers
    def is_scan_enable(self, net):
        if net in self.enable_cache:
            return self.enable_cache[net]
        result = False
        seen = 0
        current = net
        while current is not None and seen < 64:
            driver = self.drivers.get(current)
            if driver is None:
                break
            if driver[0] == "port":
                result = driver[1] == "scan_en"
                break
            if not self.master(driver[0]).startswith(("BUF", "HB")):
                break
            current = self.pin_net(driver[0], "A")
            seen += 1
        self.enable_cache[net] = result
        return result

    # Give the output and inversion of a cell that passes a shift bit
    def passes(self, name, pin):
        master = self.master(name)
        if master.startswith(("BUF", "HB")) and pin == "A":
            return self.pin_net(name, "Y"), 0
        if master.startswith(("INV", "CKINV")) and pin == "A":
            return self.pin_net(name, "Y"), 1
        if master.startswith("AND2") and pin in ("A", "B"):
            other = self.pin_net(name, "B" if pin == "A" else "A")
            if other is not None and self.is_scan_enable(other):
                return self.pin_net(name, "Y"), 0
        return None, 0

    # Find every SI pin and scan output that a net reaches through buffers, inverters and the scan_en gate
    def reach(self, net):
        flops = []
        outputs = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, parity = queue.pop()
            for name, pin in self.loads.get(current, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        outputs.append((pin, parity))
                    continue
                if pin == "SI" and self.master(name).startswith("SDF"):
                    flops.append((name, parity))
                    continue
                following, inversion = self.passes(name, pin)
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, parity ^ inversion))
        return flops, outputs

    # Trace a clock pin back to its port
    def clock_root(self, net):
        path = []
        inverted = 0
        result = None
        for _ in range(128):
            if net in self.clock_cache:
                result, tail = self.clock_cache[net]
                inverted ^= tail
                break
            path.append((net, inverted))
            driver = self.drivers.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                result = driver[1]
                break
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.pin_net(driver[0], "CLK")
            elif master.startswith(("BUF", "HB")):
                net = self.pin_net(driver[0], "A")
            elif master.startswith(("INV", "CKINV")):
                net = self.pin_net(driver[0], "A")
                inverted ^= 1
            else:
                break
        for step, before in path:
            self.clock_cache[step] = (result, inverted ^ before)
        return result, inverted


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parity = 0
        self.clocks = set()
        self.errors = []
        self.end = None


# Trace every chain from scan_in to scan_out
def trace_chains(design, count):
    owner = {}
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        port = f"scan_in[{index}]"
        net = design.root(port)
        if design.drivers.get(net) != ("port", port):
            chain.errors.append(f"{port} drives nothing in the netlist")
            continue
        parity = 0
        while True:
            flops, outputs = design.reach(net)
            where = chain.flops[-1] if chain.flops else port
            if len(flops) > 1:
                chain.errors.append(f"{where} forks to {len(flops)} SI pins: " + ", ".join(name for name, _ in flops[:4]))
                break
            if flops and outputs:
                chain.errors.append(f"{where} reaches both an SI pin and {outputs[0][0]}")
                break
            if not flops:
                scan_outputs = outputs
                if len(scan_outputs) != 1:
                    chain.errors.append(f"chain stops after {where}: no SI pin and {len(scan_outputs)} scan outputs reached")
                    break
                chain.end = scan_outputs[0][0]
                parity ^= scan_outputs[0][1]
                if chain.end != f"scan_out[{index}]":
                    chain.errors.append(f"chain reaches {chain.end} and not scan_out[{index}]")
                break
            name, link = flops[0]
            if name in owner:
                where_else = "twice on this chain" if owner[name] == index else f"also on chain {owner[name]}"
                chain.errors.append(f"{name} is {where_else}")
                break
            owner[name] = index
            chain.flops.append(name)
            pin, net = design.output_net(name)
            if net is None:
                chain.errors.append(f"{name} has an open {pin}")
                break
            parity ^= link ^ (1 if pin == "QN" else 0)
            clock_net = design.pin_net(name, "CLK")
            clock, inverted = design.clock_root(clock_net) if clock_net else (None, 0)
            chain.clocks.add(f"{clock}{' inverted' if inverted else ''}" if clock else "no clock port")
        chain.parity = parity

        if chain.flops and fnmatch.fnmatch(chain.flops[-1], SYNC_FIRST_STAGE):
            chain.errors.append(f"chain ends on synchronizer first stage {chain.flops[-1]}")
        if len(chain.clocks) > 1:
            chain.errors.append("chain mixes clocks " + ", ".join(sorted(chain.clocks)))
        elif chain.clocks and next(iter(chain.clocks)) not in ("clk_core", "clk_sched"):
            chain.errors.append(f"chain is clocked by {next(iter(chain.clocks))}")
    return chains, owner


# Shift stimulus for every chain
def stimulus(chains, cycles):
    streams = []
    for chain in chains:
        state = 0x1234567 + 7919 * (chain.index + 1)
        bits = [0] * 64 + [1] * 64
        while len(bits) < cycles:
            feedback = ((state >> 30) ^ (state >> 27)) & 1
            state = ((state << 1) | feedback) & 0x7FFFFFFF
            bits.append(feedback)
        streams.append(bits[:cycles])
    return streams


def write_testbench(netlist, chains, cycles, path):
    inputs = [port for port, kind in netlist.ports.items() if kind == "input"]
    outputs = [port for port, kind in netlist.ports.items() if kind != "input"]
    core_mask = "".join("1" if "clk_sched" not in chain.clocks else "0" for chain in reversed(chains))
    lines = ["// Scan shift testbench, written by scripts/scan_shift.py", "`timescale 1ns/1ps", "module scan_shift_tb;"]

    # Declare the top's ports
    for port in inputs + outputs:
        msb, lsb = netlist.port_width[port]
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {'reg' if port in inputs and port != 'scan_in' else 'wire'} {width}{port};")
    count = len(chains)
    lines += [
        f"  reg [{count - 1}:0] stimulus [0:{cycles - 1}];",
        f"  localparam [{count - 1}:0] CORE_CHAINS = {count}'b{core_mask};",
        f"  reg [{count - 1}:0] core_bits;",
        f"  reg [{count - 1}:0] sched_bits;",
        "  integer core_cycle;",
        "  integer sched_cycle;",
        "",
        "  // Drive each chain from its own clock domain",
        "  assign scan_in = (core_bits & CORE_CHAINS) | (sched_bits & ~CORE_CHAINS);",
        "",
        "  chennai_gre dut (",
        ",\n".join(f"    .{port}({port})" for port in inputs + outputs),
        "  );",
        "",
        "  // Hold the shift-mode pins",
        "  initial begin",
        f'    $readmemb("{os.path.basename(path).replace("_tb.sv", "_stimulus.mem")}", stimulus);',
    ]
    for port in (port for port in inputs if port != "scan_in"):
        value = SHIFT_PINS.get(port, 0)
        lines.append(f"    {port} = {value};" if netlist.port_width[port][0] is None else f"    {port} = 0;")
    lines += [
        "    core_bits = stimulus[0];",
        "    sched_bits = stimulus[0];",
        "    core_cycle = 0;",
        "    sched_cycle = 0;",
        "  end",
        "",
        "  // Run both clocks at the shift period",
        f"  always #{SHIFT_PERIOD_NS / 2} clk_core = ~clk_core;",
        "  initial begin",
        f"    #{SCHED_PHASE_NS};",
        f"    forever #{SHIFT_PERIOD_NS / 2} clk_sched = ~clk_sched;",
        "  end",
        "",
        "  // Sample scan_out and drive the next bit at each falling edge",
        "  // A random start of a clock at 1 makes a falling edge at time zero, which must not count as a shift cycle.",
        "  always @(negedge clk_core) begin",
        f"    if ($time > 0 && core_cycle < {cycles}) begin",
        '      $display("S core %0d %b", core_cycle, scan_out);',
        "      core_cycle = core_cycle + 1;",
        f"      if (core_cycle < {cycles}) core_bits = stimulus[core_cycle];",
        "    end",
        "  end",
        "  always @(negedge clk_sched) begin",
        f"    if ($time > 0 && sched_cycle < {cycles}) begin",
        '      $display("S sched %0d %b", sched_cycle, scan_out);',
        "      sched_cycle = sched_cycle + 1;",
        f"      if (sched_cycle < {cycles}) sched_bits = stimulus[sched_cycle];",
        "    end",
        "  end",
        "",
        "  // Stop when both domains are done",
        "  initial begin",
        f"    wait (core_cycle >= {cycles} && sched_cycle >= {cycles});",
        '    $display("DONE");',
        "    $finish;",
        "  end",
        "  initial begin",
        f"    #{(cycles + 10) * SHIFT_PERIOD_NS};",
        '    $display("WATCHDOG");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stimulus(streams, path):
    with open(path, "w") as handle:
        for cycle in range(len(streams[0])):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(len(streams)))) + "\n")


def run_logged(command, log_path, cwd, timeout):
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# Read the sampled scan_out streams of one run
def read_samples(log_path, count):
    samples = {"core": {}, "sched": {}}
    done = False
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("S "):
                _, domain, cycle, bits = line.split()
                samples[domain][int(cycle)] = bits[::-1][:count]
            elif line.strip() == "DONE":
                done = True
    return samples, done


# Compare one chain's scan_out with its shifted stimulus
def compare(stream, samples, length, parity, cycles):
    compared = 0
    mismatches = 0
    unknown = 0
    first = None
    for cycle in range(length - 1, cycles):
        observed = samples.get(cycle)
        expected = stream[cycle + 1 - length] ^ parity
        compared += 1
        if observed is None or observed not in "01":
            unknown += 1
            mismatches += 1
        elif int(observed) != expected:
            mismatches += 1
        else:
            continue
        if first is None:
            first = cycle
    return compared, mismatches, unknown, first


# Find the delay at which the observed stream matches, to tell a wrong length from a broken chain
def best_delay(stream, samples, cycles):
    observed = "".join(samples.get(cycle, "x") for cycle in range(cycles))
    text = "".join(str(bit) for bit in stream)
    inverted = "".join(str(1 - bit) for bit in stream)
    for delay in range(1, cycles - 256):
        window = observed[delay - 1:]
        if window == text[:len(window)]:
            return delay, 0
        if window == inverted[:len(window)]:
            return delay, 1
    return None, None


# Write a netlist copy with one fault for the failing run
def corrupt(netlist_path, design, chains, mode, directory):
    text = open(netlist_path).read()
    os.makedirs(directory, exist_ok=True)

    # Replace one pin's connection inside one instance
    def reconnect(text, instance, pin, net):
        spelling = instance if re.match(r"^[A-Za-z_]\w*$", instance) else "\\" + instance
        start = re.search(r"\s" + re.escape(spelling) + r"\s*\(", text)
        end = text.index(";", start.end())
        body = re.sub(r"\." + pin + r"\((?:[^()]*)\)", f".{pin}({net})", text[start.end():end], count=1)
        return text[:start.end()] + body + text[end:]

    def spelled(net):
        bus = re.match(r"^([A-Za-z_]\w*)\[\d+\]$", net)
        if re.match(r"^[A-Za-z_]\w*$", net) or (bus and bus.group(1) in design.netlist.ports):
            return net
        return "\\" + net + " "

    def si_source(name):
        nets = design.netlist.instances[name][1]["SI"]
        return nets[0]

    if mode == "swap":
        first = chains[0].flops[100]
        second = chains[1].flops[200]
        first_net = si_source(first)
        second_net = si_source(second)
        text = reconnect(text, first, "SI", spelled(second_net))
        text = reconnect(text, second, "SI", spelled(first_net))
        note = f"SI of {first} (chain 0) and {second} (chain 1) swapped"
    elif mode == "break":
        flop = chains[2].flops[500]
        text = reconnect(text, flop, "SI", "1'b0")
        note = f"SI of {flop} (chain 2) tied low"
    elif mode == "gate":
        gates = [name for name in design.netlist.order if design.master(name).startswith("ICG")]
        gate = gates[0]
        text = reconnect(text, gate, "SE", "1'b0")
        note = f"SE of clock gate {gate} tied low"
    else:
        raise ValueError(f"unknown fault {mode}")
    path = os.path.join(directory, f"{mode}.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, note


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--corrupt", choices=["swap", "break", "gate"],
                        help="check a copy of the netlist with one fault, written under the build folder's bad/")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for each simulator step")
    arguments = parser.parse_args()
    started = time.time()
    log_name = f"bad/{arguments.corrupt}.log" if arguments.corrupt else "scan_shift.log"
    log_path = os.path.join(os.path.abspath(arguments.build), log_name)
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    LOG.append(open(log_path, "w"))
    try:
        failed = check(arguments)
    except Exception as error:
        log(f"FAIL check stopped: {type(error).__name__}: {error}")
        failed = True
    log(f"run time {time.time() - started:.0f} s")
    log("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


def check(arguments):
    build = os.path.abspath(arguments.build)
    netlist_path = os.path.abspath(arguments.netlist)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(build, exist_ok=True)
    failed = False

    # Parse the netlist
    log(f"scan shift: reading {netlist_path}")
    netlist = Netlist(netlist_path)
    masters = {master for master, _ in netlist.instances.values()}
    log(f"scan shift: {len(netlist.instances)} instances of {len(masters)} masters in {netlist.top}")

    # Write the cell library
    cells_path = os.path.join(build, "cells.v")
    behavioural = write_cells(masters, flow_home, cells_path)
    models = sorted(glob.glob(os.path.join(ROOT, "models", "*.v")))
    library = open(cells_path).read() + "".join(open(model).read() for model in models)
    directions = model_directions(library)
    log(f"scan shift: combinational cells from the kit's Verilog, {len(models)} SRAM models from models/")
    log("scan shift: behavioural models written for " + ", ".join(behavioural))

    # Trace the chains
    design = Design(netlist, directions)
    scan_width = netlist.port_width.get("scan_in", (None, None))
    count = (abs(scan_width[0] - scan_width[1]) + 1) if scan_width[0] is not None else 0
    if count == 0:
        log("FAIL netlist has no scan_in bus")
        return True
    chains, owner = trace_chains(design, count)

    if arguments.corrupt:
        bad_path, note = corrupt(netlist_path, design, chains, arguments.corrupt, os.path.join(build, "bad"))
        log(f"scan shift: fault {arguments.corrupt}: {note}")
        log(f"scan shift: checking {bad_path}")
        arguments.netlist = bad_path
        arguments.corrupt = None
        arguments.build = os.path.join(build, "bad", "run")
        return check(arguments)

    scan_flops = [name for name in netlist.order if design.master(name).startswith("SDF")]
    other_flops = [name for name in netlist.order if design.master(name).startswith("DFF")]
    spares = [name for name in scan_flops if name.startswith("spare_") and name not in owner]
    unchained = [name for name in scan_flops if name not in owner and not name.startswith("spare_")]
    unscanned = [name for name in other_flops if not any(fnmatch.fnmatch(name, pattern) for pattern in RESET_SYNC)]
    log(f"scan shift: {len(scan_flops)} scan flops, {len(owner)} on chains, {len(spares)} spare, "
        f"{len(other_flops)} other flops ({len(other_flops) - len(unscanned)} reset synchronizer stages)")
    for name in unchained[:10]:
        log(f"FAIL scan flop on no chain: {name}")
    for name in unscanned[:10]:
        log(f"FAIL flop without scan that is no reset synchronizer: {name} ({design.master(name)})")
    if unchained or unscanned:
        log(f"FAIL {len(unchained)} scan flops on no chain, {len(unscanned)} flops without scan")
        failed = True
    for chain in chains:
        syncs = sum(1 for name in chain.flops if fnmatch.fnmatch(name, SYNC_FIRST_STAGE))
        clock = ", ".join(sorted(chain.clocks)) or "none"
        log(f"trace chain {chain.index}: {len(chain.flops)} flops on {clock}, parity {'inverting' if chain.parity else 'true'}, "
            f"{syncs} synchronizer first stages inside, last {chain.flops[-1] if chain.flops else 'none'}")
        for error in chain.errors:
            log(f"FAIL chain {chain.index}: {error}")
            failed = True
    if len(chains) == 8 and [len(chain.clocks & {"clk_sched"}) for chain in chains] != [0] * CORE_CHAINS + [1]:
        log("FAIL chains 0 to 6 must be on clk_core and chain 7 on clk_sched")
        failed = True

    # Write the testbench and stimulus
    longest = max(len(chain.flops) for chain in chains)
    cycles = 128 + longest + 256 + longest + 16
    streams = stimulus(chains, cycles)
    tb_path = os.path.join(build, "scan_shift_tb.sv")
    write_testbench(netlist, chains, cycles, tb_path)
    write_stimulus(streams, os.path.join(build, "scan_shift_stimulus.mem"))
    log(f"scan shift: {cycles} shift cycles on each chain (longest chain {longest})")

    # Build the simulation
    verilator = shutil.which("verilator")
    if verilator is None:
        log("FAIL verilator is not on PATH")
        return True
    object_dir = os.path.join(build, "obj")
    shutil.rmtree(object_dir, ignore_errors=True)
    command = [verilator, "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "-Mdir", object_dir,
               "-CFLAGS", "-O1", cells_path] + models + [netlist_path, tb_path]
    log("scan shift: building the Verilator model")
    step = time.time()
    status = run_logged(command, os.path.join(build, "verilator.log"), build, arguments.timeout)
    binary = os.path.join(object_dir, "Vscan_shift_tb")
    if status != 0 or not os.path.exists(binary):
        log(f"FAIL Verilator build {'timed out' if status is None else f'exited {status}'}, see {build}/verilator.log")
        return True
    log(f"scan shift: model built in {time.time() - step:.0f} s")

    # Shift from three start states
    # Verilator has no X, so the runs start from all zeros, all ones and random flop contents, and any output that follows the start state shows as a mismatch.
    starts = [("zeros", ["+verilator+rand+reset+0"]), ("ones", ["+verilator+rand+reset+1"]),
              ("random", ["+verilator+rand+reset+2", "+verilator+seed+11"])]
    totals = {chain.index: [0, 0, 0] for chain in chains}
    firsts = {chain.index: None for chain in chains}
    delays = {}
    for label, plusargs in starts:
        step = time.time()
        run_log = os.path.join(build, f"shift_{label}.log")
        status = run_logged([binary] + plusargs, run_log, build, arguments.timeout)
        samples, done = read_samples(run_log, count)
        if status != 0 or not done:
            log(f"FAIL shift from {label} start {'timed out' if status is None else 'did not finish'}, see {run_log}")
            return True
        log(f"scan shift: shift from {label} start ran in {time.time() - step:.0f} s")
        for chain in chains:
            if chain.errors or not chain.flops:
                continue
            domain = "sched" if "clk_sched" in chain.clocks else "core"
            chain_samples = {cycle: bits[chain.index] for cycle, bits in samples[domain].items()}
            compared, mismatches, unknown, first = compare(streams[chain.index], chain_samples,
                                                           len(chain.flops), chain.parity, cycles)
            totals[chain.index][0] += compared
            totals[chain.index][1] += mismatches
            totals[chain.index][2] += unknown
            if first is not None and firsts[chain.index] is None:
                firsts[chain.index] = (label, first)
                delays[chain.index] = best_delay(streams[chain.index], chain_samples, cycles)

    # Report every chain
    log("chain  clock      length  parity     bits compared  mismatches  unknown")
    for chain in chains:
        clock = "/".join(sorted(chain.clocks)) or "none"
        compared, mismatches, unknown = totals[chain.index]
        simulated = not chain.errors and chain.flops
        log(f"{chain.index:5d}  {clock:9s}  {len(chain.flops):6d}  {'inverting' if chain.parity else 'true':9s}  "
            f"{compared if simulated else 'not run':>13}  {mismatches:10d}  {unknown:7d}")
        if not simulated:
            log(f"FAIL chain {chain.index}: not simulated, its trace failed")
            failed = True
        elif mismatches or compared == 0:
            label, first = firsts[chain.index] or ("none", 0)
            delay, parity = delays.get(chain.index, (None, None))
            found = (f"the stream comes out after {delay} cycles, {'inverted' if parity else 'true'}" if delay
                     else "the stream comes out at no delay")
            log(f"FAIL chain {chain.index}: first mismatch at cycle {first} from the {label} start, {found}")
            failed = True
    return failed


if __name__ == "__main__":
    sys.exit(main())
