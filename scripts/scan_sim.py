#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed database and check what comes out."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PEEKS = 16
MARGIN = 64
PERIOD_NS = 5.0

NETLIST_TCL = """\
read_db {database}
write_verilog {netlist}
set out [open {masters} w]
set seen {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  set name [$master getName]
  if {{[dict exists $seen $name]}} continue
  dict set seen $name 1
  foreach mterm [$master getMTerms] {{
    puts $out "$name [$mterm getName] [$mterm getIoType]"
  }}
}}
close $out
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log}):\n" + "".join(tail))
    return time.monotonic() - start


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if IDENTIFIER.match(name) else "\\" + name + " "


def odb_name(name):
    return re.sub(r"\\(.)", r"\1", name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def parse_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split(" ", 1)
        if words[0] == "module":
            name = words[1].split("(", 1)[0].strip()
            module = modules[name] = Module(name)
            continue
        if module is None:
            raise CheckError(f"{path}: statement outside a module: {statement[:80]}")
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.match(r"^(\[(\d+):(\d+)\] )?(\S+)$", words[1])
            if not match:
                raise CheckError(f"{path}: unparsed declaration: {statement[:80]}")
            name = unescape(match.group(4))
            if words[0] == "wire":
                continue
            module.ports.append(name)
            module.directions[name] = words[0]
            if match.group(1):
                module.widths[name] = (int(match.group(2)), int(match.group(3)))
            continue
        if words[0] == "assign":
            match = re.match(r"^(\S+) = (\S+)$", words[1])
            if not match:
                raise CheckError(f"{path}: unparsed assign: {statement[:80]}")
            module.aliases[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = re.match(r"^(\S+) (\S+) ?\((.*)\)$", statement)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, expression in re.findall(r"\.(\\\S+|\w+) ?\(([^()]*)\)", match.group(3)):
            pin = unescape(pin)
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [unescape(item.strip()) for item in expression.strip("{}").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = [] if re.match(r"^\d+'[bh]", net) else [net]
            elif expression and not re.match(r"^\d+'[bh]", expression):
                pins[pin] = [unescape(expression)]
            else:
                pins[pin] = []
        module.instances[unescape(match.group(2))] = (match.group(1), pins)
    return modules


def port_bits(module, name):
    if name not in module.widths:
        return [name]
    high, low = module.widths[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_masters(path):
    directions = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 3:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            master, pin, kind = fields
            directions[(master, re.sub(r"\[\d+\]$", "", pin))] = kind
    return directions


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            chains.setdefault(int(fields[0]), []).append(odb_name(fields[1]))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def chain_numbers(setting):
    numbers = []
    for group in setting.split():
        fields = group.split(":")
        if len(fields) < 2 or not all(field.isdigit() for field in fields[1:]):
            raise CheckError(f"unparsed SCAN_CHAINS entry {group}")
        numbers.extend(int(field) for field in fields[1:])
    return numbers


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Design:
    """One level's netlist, as drivers of nets, with the scan chains traced through buffers, inverters and the plain
    flops that a level puts between its ports and its blocks' chains."""

    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        self.errors = []
        for name in module.ports:
            if module.directions[name] == "input":
                for bit in port_bits(module, name):
                    self.drivers.setdefault(bit, []).append(("port", bit))
        for inst, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                kind = directions.get((master, re.sub(r"\[\d+\]$", "", pin)))
                if kind is None:
                    raise CheckError(f"{master} has no pin {pin} in the database")
                if kind == "OUTPUT":
                    for net in nets:
                        self.drivers.setdefault(net, []).append((inst, pin))

    def trace(self, net):
        """Driver of a net behind buffers and inverters, and the inversions on the way."""
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                return None, inverters, f"loop at {net}"
            seen.add(net)
            if net in self.module.aliases:
                net = self.module.aliases[net]
                continue
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverters, f"net {net} has {len(drivers)} drivers"
            inst, pin = drivers[0]
            if inst == "port":
                return ("port", pin), inverters, None
            master, pins = self.module.instances[inst]
            if re.match(r"^(BUF|HB\d)", master) or re.match(r"^INV", master):
                if re.match(r"^INV", master):
                    inverters += 1
                inputs = pins.get("A", [])
                if len(inputs) != 1:
                    return None, inverters, f"{inst} ({master}) has no input net"
                net = inputs[0]
                continue
            return (inst, pin), inverters, None

    def pin_net(self, inst, pin):
        nets = self.module.instances[inst][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def plain_flop(self, source):
        """True for the output of a flop without a scan input."""
        if source is None or source[0] == "port":
            return False
        pins = self.module.instances[source[0]][1]
        return source[1] in ("Q", "QN") and "D" in pins and "SI" not in pins

    def trace_stages(self, net, expected):
        """Driver of a net behind buffers, inverters and plain flops whose D is the chain, back to the expected
        element: the flops in shift order with their output pins, and the inversions ahead of each flop and after
        the last one."""
        flops = []
        inversions = []
        while True:
            source, count, problem = self.trace(net)
            inversions.append(count)
            if problem or source == expected or not self.plain_flop(source):
                break
            if source in flops:
                problem = f"loop through {source[0]}"
                break
            flops.append(source)
            net = self.pin_net(source[0], "D")
            if net is None:
                problem = f"{source[0]} has no D net"
                break
        return source, flops[::-1], inversions[::-1], problem


def describe(source):
    if source is None:
        return "nothing"
    inst, pin = source
    return f"port {pin}" if inst == "port" else f"{inst}/{pin}"


def analyze(design, chains, blocks, prefix="", port_stages=0):
    """Flops of every chain in shift order, each with the parity of the inversions ahead of it and its output pin, and
    the count to scan_out. A block's chain has port_stages plain flops between it and each of the level's ports;
    no other link may hold a plain flop."""
    module = design.module
    scan_flops = {inst for inst, (master, pins) in module.instances.items() if "SI" in pins and "QN" in pins}
    listed = set()

    # own chains from the chain list, then each hardened block's chains in instance order
    elements = {number: [("flop", name) for name in names] for number, names in chains.items()}
    offset = 0
    for block, block_chains in blocks.items():
        instances = sorted((inst for inst, (master, _) in module.instances.items() if master == block), key=natural_key)
        if not instances:
            design.errors.append(f"{prefix}no instance of {block}")
        for inst in instances:
            for chain in sorted(block_chains):
                if offset + chain in elements:
                    design.errors.append(f"{prefix}chain {offset + chain} is a chain of {inst} and of this level too")
                elements[offset + chain] = [("block", inst, chain)]
            offset += max(block_chains) + 1

    def link(number, sink, net, expected, flops, count):
        """Trace one link back from its sink, append its plain flops, and return the inversion count after it."""
        if net is None:
            source, stages, inversions, problem = None, [], [0], "unconnected"
        else:
            source, stages, inversions, problem = design.trace_stages(net, expected)
        if problem or source != expected:
            design.errors.append(f"{prefix}chain {number}: {describe(sink)} comes from {describe(source)}"
                                 f"{' (' + problem + ')' if problem else ''}, expected {describe(expected)}")
        ends = {sink[0], expected[0]}
        allowed = port_stages if "port" in ends and ends & block_instances else 0
        traced = not problem and source == expected
        if traced and len(stages) != allowed:
            names = ", ".join(flop for flop, _ in stages) or "none"
            design.errors.append(f"{prefix}chain {number}: plain flops from {describe(expected)} to {describe(sink)}: "
                                 f"{len(stages)} ({names}), expected {allowed}")
        elif traced:
            design.stage_flops.extend(flop for flop, _ in stages)
        for (flop, pin), ahead in zip(stages, inversions):
            count += ahead
            flops.append((flop, count & 1, pin))
            count += pin == "QN"
        return count + inversions[-1]

    block_instances = {inst for inst, (master, _) in module.instances.items() if master in blocks}
    design.stage_flops = []
    result = {}
    for number, items in sorted(elements.items()):
        flops = []
        count = 0
        expected = ("port", f"scan_in[{number}]")
        for item in items:
            if item[0] == "flop":
                name = item[1]
                listed.add(name)
                sink = (name, "SI")
                output = (name, "QN")
                if name not in scan_flops:
                    design.errors.append(f"{prefix}chain {number}: {name} is not a scan flop of the netlist")
                    flops.append((None, count & 1, "QN"))
                    count += 1
                    expected = output
                    continue
            else:
                _, name, chain = item
                sink = (name, f"scan_in[{chain}]")
                output = (name, f"scan_out[{chain}]")
            count = link(number, sink, design.pin_net(*sink), expected, flops, count)
            if item[0] == "flop":
                flops.append((name, count & 1, "QN"))
                count += 1
            else:
                block_flops, block_count = blocks[module.instances[name][0]][chain]
                flops.extend((f"{name}/{flop}" if flop else None, (count + parity) & 1, pin)
                             for flop, parity, pin in block_flops)
                count += block_count
            expected = output
        sink = ("port", f"scan_out[{number}]")
        count = link(number, sink, sink[1], expected, flops, count)
        result[number] = (flops, count)

    unlisted = sorted(scan_flops - listed, key=natural_key)
    if unlisted:
        design.errors.append(f"{prefix}{len(unlisted)} scan flops are on no chain, the first {unlisted[0]}")
    for name in ("scan_in", "scan_out"):
        if name not in module.ports:
            design.errors.append(f"{prefix}no port {name}")
            continue
        bits = {int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in port_bits(module, name) if bit.endswith("]")}
        if bits != set(elements):
            design.errors.append(f"{prefix}{name} has bits {sorted(bits)}, the chains are {sorted(elements)}")
    return result


def write_models(platform, flavors, work, timeout, replaced):
    libraries = []
    for flavor in flavors:
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            pattern = re.compile(rf"^asap7sc7p5t_{group}_{flavor}_TT_nldm_\d+\.lib(\.gz)?$")
            folder = os.path.join(platform, "lib", "NLDM")
            found = sorted(name for name in os.listdir(folder) if pattern.match(name)) if os.path.isdir(folder) else []
            if len(found) != 1:
                raise CheckError(f"{len(found)} Liberty files for {group} {flavor} in {folder}")
            libraries.append(os.path.join(folder, found[0]))
    models = os.path.join(work, "cells.v")
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-p", script], os.path.join(work, "cells.out"), timeout)

    # Liberty gives a clock gate no function, so a cell that a model file defines is taken from there
    with open(models) as stream:
        text = stream.read()
    for name in replaced:
        text, count = re.subn(rf"^module {re.escape(name)}\b.*?^endmodule\n", "", text, flags=re.M | re.S)
        if count > 1:
            raise CheckError(f"{count} Liberty models of {name}")
    with open(models, "w") as stream:
        stream.write(text)
    return models


def defined_modules(path):
    with open(path) as stream:
        return set(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))


def write_stubs(modules, available, work):
    """Empty modules for physical cells (taps, fill); a cell with connections and no model stops the check."""
    used = {}
    for module in modules:
        for inst, (master, pins) in module.instances.items():
            used.setdefault(master, []).append(any(pins.values()))
    stubs = []
    for master, connected in sorted(used.items()):
        if master in available:
            continue
        if any(connected):
            raise CheckError(f"no simulation model for {master}, which {sum(connected)} instances use")
        stubs.append(f"module {master}();\nendmodule\n")
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as stream:
        stream.write("\n".join(stubs))
    return path


def lfsr_bits(seed, count):
    state = seed
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        state >>= 1
        if bits[-1]:
            state ^= 0xB400
    return bits


def hierarchical(path, pin):
    return "dut." + ".".join(verilog_name(part) for part in path.split("/")) + "." + pin


def write_bench(module, chains, clock, cycles, peek_first, work):
    width = max(chains) + 1
    stimulus = {number: lfsr_bits(0x1D0F + 977 * number, cycles) for number in chains}
    with open(os.path.join(work, "stimulus.txt"), "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(stimulus[number][cycle]) if number in stimulus else "0"
                                 for number in reversed(range(width))) + "\n")

    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    for name in module.ports:
        declared = ""
        if name in module.widths:
            declared = "[{}:{}] ".format(*module.widths[name])
        kind = "reg" if module.directions[name] == "input" else "wire"
        lines.append(f"  {kind} {declared}{verilog_name(name)};")
        connections.append(f"    .{name}({verilog_name(name)})")
    lines.append(f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle, observed, peeks;")
    lines.append(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );")

    lines.append("  task peek;")
    lines.append("    begin")
    for number, (flops, _) in sorted(chains.items()):
        for start in range(0, len(flops), 32):
            group = [hierarchical(flop, pin) if flop else "1'bx" for flop, _, pin in flops[start:start + 32]]
            lines.append(f"      $fwrite(peeks, \"{'%b' * len(group)}\", {', '.join(group)});")
    lines.append("      $fwrite(peeks, \"\\n\");")
    lines.append("    end")
    lines.append("  endtask")

    lines.append("  initial begin")
    for name in module.ports:
        if module.directions[name] == "input":
            value = 1 if name in ("scan_mode", "scan_en") else 0
            lines.append(f"    {verilog_name(name)} = {value};")
    lines.append(f"    $readmemb(\"stimulus.txt\", stimulus);")
    lines.append("    observed = $fopen(\"observed.txt\", \"w\");")
    lines.append("    peeks = $fopen(\"peeks.txt\", \"w\");")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #1;")
    lines.append("      $fwrite(observed, \"%b\\n\", scan_out);")
    lines.append(f"      if (cycle >= {peek_first} && cycle < {peek_first + PEEKS}) peek;")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append(f"      #{PERIOD_NS / 2 - 1} {clock} = 1;")
    lines.append(f"      #{PERIOD_NS / 2} {clock} = 0;")
    lines.append("    end")
    lines.append("    $fclose(observed);")
    lines.append("    $fclose(peeks);")
    lines.append("    $display(\"shift done after %0d cycles\", cycle);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_bench.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path, stimulus


def compare(chains, stimulus, cycles, peek_first, work):
    with open(os.path.join(work, "observed.txt")) as stream:
        observed = [line.strip() for line in stream]
    with open(os.path.join(work, "peeks.txt")) as stream:
        peeks = [line.strip() for line in stream]
    if len(observed) != cycles or len(peeks) != PEEKS:
        raise CheckError(f"the bench wrote {len(observed)} of {cycles} cycles and {len(peeks)} of {PEEKS} peeks")
    width = len(observed[0])
    total = sum(len(flops) for flops, _ in chains.values())
    if any(len(line) != width for line in observed) or any(len(line) != total for line in peeks):
        raise CheckError("the bench wrote lines of the wrong length")

    findings = {}
    start = 0
    for number, (flops, inversions) in sorted(chains.items()):
        length = len(flops)
        problems = []
        if number >= width:
            problems.append(f"no scan_out[{number}] in the bench")
        else:
            wrong = [cycle for cycle in range(length, cycles)
                     if observed[cycle][width - 1 - number] != str(stimulus[number][cycle - length] ^ (inversions & 1))]
            if wrong:
                problems.append(f"scan_out wrong in {len(wrong)} of {cycles - length} cycles, first after {wrong[0]} shifts")
        misplaced = []
        for position, (flop, parity, pin) in enumerate(flops):
            for peek in range(PEEKS):
                shifted = peek_first + peek - 1 - position
                value = str((pin == "QN") ^ stimulus[number][shifted] ^ parity)
                if peeks[peek][start + position] != value:
                    misplaced.append((position, flop))
                    break
        if misplaced:
            position, flop = misplaced[0]
            problems.append(f"{len(misplaced)} flops hold the wrong bits, first at position {position} ({flop or 'not in the netlist'})")
        findings[number] = problems
        start += length
    return findings


def check_icarus():
    # a vvp of another release refuses the compiled file, and the PATH can hold two
    versions = []
    for tool in ("iverilog", "vvp"):
        result = subprocess.run([tool, "-V"], capture_output=True, text=True)
        output = result.stdout + result.stderr
        match = re.search(r"version (\S+)", output)
        if not match:
            raise CheckError(f"{tool} -V gives no version")
        versions.append(match.group(1))
    if versions[0] != versions[1]:
        raise CheckError(f"iverilog {versions[0]} and vvp {versions[1]} are of different releases")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the database, one line per flop")
    parser.add_argument("--scan-chains", required=True, help="the level's SCAN_CHAINS setting")
    parser.add_argument("--block", action="append", default=[], metavar="NAME:DATABASE:CHAINS",
                        help="a hardened block that the level instantiates")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or of a library cell")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flavors", default="LVT SLVT")
    parser.add_argument("--port-stages", type=int, default=0,
                        help="plain flops between each of the level's scan ports and a block's chain")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=2400, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.monotonic()
    args.work = os.path.abspath(args.work)

    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    check_icarus()
    inputs = [args.database, args.chains] + args.model
    blocks = []
    for item in args.block:
        fields = item.split(":")
        if len(fields) != 3:
            raise CheckError(f"unparsed --block {item}")
        blocks.append(fields)
        inputs.extend(fields[1:])
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    os.makedirs(args.work, exist_ok=True)
    for name in ("observed.txt", "peeks.txt", "scan_bench.vvp"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))

    # netlists from the databases
    levels = [(args.level, args.database, args.chains, None)] + [(name, database, chains, name)
                                                                 for name, database, chains in blocks]
    netlists = {}
    directions = {}
    modules = {}
    for name, database, chains, _ in levels:
        netlist = os.path.join(args.work, f"{name}.v")
        masters = os.path.join(args.work, f"{name}.masters")
        script = os.path.join(args.work, f"{name}_netlist.tcl")
        with open(script, "w") as stream:
            stream.write(NETLIST_TCL.format(database=os.path.abspath(database), netlist=netlist, masters=masters))
        run(["openroad", "-no_init", "-exit", script], os.path.join(args.work, f"{name}_netlist.log"), args.timeout)
        written = parse_netlist(netlist)
        if name not in written:
            raise CheckError(f"{netlist} has no module {name}")
        netlists[name] = netlist
        directions[name] = read_masters(masters)
        modules.update(written)

    # chains, traced in the netlists
    errors = []
    traced = {}
    for name, _, chain_path, block in reversed(levels):
        design = Design(modules[name], directions[name])
        listed = read_chains(chain_path)
        if block is None:
            numbers = chain_numbers(args.scan_chains)
            if sorted(numbers) != sorted(listed):
                errors.append(f"SCAN_CHAINS names chains {sorted(numbers)}, the chain list has {sorted(listed)}")
        inner = {block_name: traced[block_name] for block_name, _, _ in blocks} if block is None else {}
        traced[name] = analyze(design, listed, inner, f"{name}: " if block else "", 0 if block else args.port_stages)
        errors.extend(design.errors)
        if block is None:
            stage_flops = len(design.stage_flops)
    chains = traced[args.level]

    # cell models and bench
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    flavors = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    found = sorted({flavors[match.group(1)] for master in used
                    for match in [re.search(r"_ASAP7_75t_(L|SL|R)$", master)] if match})
    if set(found) - set(args.flavors.split()):
        raise CheckError(f"the netlist uses {found}, the level's flavors are {args.flavors}")
    modelled = set()
    for path in args.model:
        modelled |= defined_modules(path)
    models = write_models(args.platform, found, args.work, args.timeout, modelled)
    available = defined_modules(models) | set(modules) | modelled
    stubs = write_stubs(modules.values(), available, args.work)
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = longest + PEEKS + MARGIN
    bench, stimulus = write_bench(modules[args.level], chains, args.clock, cycles, longest, args.work)

    # simulation
    sources = [bench] + list(netlists.values()) + [models, stubs] + [os.path.abspath(path) for path in args.model]
    compile_seconds = run(["iverilog", "-g2012", "-o", "scan_bench.vvp", "-s", "scan_bench"] + sources,
                          os.path.join(args.work, "compile.log"), args.timeout, cwd=args.work)
    shift_seconds = run(["vvp", "-n", "scan_bench.vvp"], os.path.join(args.work, "shift.log"), args.timeout, cwd=args.work)
    findings = compare(chains, stimulus, cycles, longest, args.work)

    # verdict
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'scan_out':>8}  result")
    for number, (flops, inversions) in sorted(chains.items()):
        polarity = "inverted" if inversions & 1 else "true"
        verdict = "; ".join(findings[number]) or "pass"
        print(f"{number:>5} {len(flops):>6} {inversions:>10} {polarity:>8}  {verdict}")
    for error in errors:
        print(f"netlist: {error}")
    failed = bool(errors) or any(findings.values())
    flops = sum(len(flops) for flops, _ in chains.values())
    if stage_flops:
        print(f"{stage_flops} plain flops between the ports and the blocks' chains are counted in the chains")
    print(f"compile {compile_seconds:.0f} s, shift of {cycles} cycles {shift_seconds:.0f} s, "
          f"total {time.monotonic() - started:.0f} s")
    print(f"scan-sim {args.level}: {'FAIL' if failed else 'PASS'}, {len(chains)} chains, {flops} flops")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan-sim: FAIL, {error}")
        sys.exit(1)
