#!/usr/bin/env python3
import argparse
import json
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "dout0", "dout1"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|dlybuf)")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df")


class TraceError(Exception):
    pass


# NETLIST PARSING
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def tokenize(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> direction
        self.vectors = {}      # name -> (msb, lsb)
        self.port_order = []
        self.instances = []    # (cell, name, {pin: [bits]})


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokenize(strip_comments(handle.read()))
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1])
            end = tokens.index("endmodule", position)
            statement = []
            for token in tokens[tokens.index(";", position) + 1:end]:
                statement.append(token)
                if token == ";":
                    read_statement(module, statement)
                    statement = []
            modules[module.name] = module
            position = end + 1
    return modules


def read_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        return (int(tokens[index + 1]), int(tokens[index + 3])), index + 5
    return None, index


def read_statement(module, tokens):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        bounds, index = read_range(tokens, 1)
        names = [token for token in tokens[index:] if token not in (",", ";")]
        for name in names:
            if bounds:
                module.vectors[name] = bounds
            if keyword != "wire":
                module.ports[name] = keyword
                module.port_order.append(name)
        return
    if keyword == "assign":
        raise TraceError(f"module {module.name}: assign statements are not handled")
    cell, name = tokens[0], tokens[1]
    if tokens[2] == "#":
        raise TraceError(f"instance {name}: parameters are not handled")
    pins = {}
    index = 3
    while index < len(tokens) - 2:
        if tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            start = index + 3
            cursor = start
            while True:
                if tokens[cursor] == "(":
                    depth += 1
                elif tokens[cursor] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                cursor += 1
            pins[pin] = expand(module, tokens[start:cursor])
            index = cursor + 1
        else:
            index += 1
    module.instances.append((cell, name, pins))


def expand(module, tokens):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            bits.extend(["const"] * int(token.split("'")[0]))
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            bits.append(f"{token}[{tokens[index + 2]}]")
            index += 4
            continue
        if token in module.vectors:
            msb, lsb = module.vectors[token]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(token)
        index += 1
    return bits


# CONNECTIVITY
class Graph:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.loads = {}
        self.scan_flops = []
        for cell, instance, pins in self.module.instances:
            if SCAN_FLOP.match(cell):
                self.scan_flops.append(instance)
            for pin, bits in pins.items():
                if self.direction(cell, pin) == "input":
                    for offset, bit in enumerate(bits):
                        self.loads.setdefault(bit, []).append((cell, instance, pin, offset, len(bits), pins))

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, "input")
        return "output" if pin in OUTPUT_PINS else "input"


def port_bit(module, name, index):
    return f"{name}[{index}]" if name in module.vectors else name


def successors(graph, net, polarity):
    """Scan-chain elements reached from net through buffers and inverters."""
    found = []
    stack = [(net, polarity)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if (current, parity) in seen:
            continue
        seen.add((current, parity))
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match or current == "scan_out":
            found.append(("port", int(match.group(1)) if match else 0, parity, None))
        for cell, instance, pin, offset, width, pins in graph.loads.get(current, []):
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", instance, parity, pins))
            elif cell in graph.modules and pin == "scan_in":
                found.append(("block", (cell, instance, width - 1 - offset), parity, pins))
            elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                stack.append((pins["X"][0], parity))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"][0], parity ^ 1))
    return found


def trace_module(modules, name, cache):
    if name in cache:
        return cache[name]
    graph = Graph(modules, name)
    module = graph.module
    width = module.vectors.get("scan_in", (0, 0))[0] + 1
    chains = []
    on_chain = set()
    for chain in range(width):
        result = {"chain": chain, "length": 0, "parity": 0, "error": None}
        members = []
        try:
            length, parity = trace_chain(modules, graph, chain, cache, members)
            result.update(length=length, parity=parity)
        except TraceError as error:
            result["error"] = str(error)
        for member in members:
            if member in on_chain and not result["error"]:
                result["error"] = f"chain {chain}: {member} lies on two chains"
            on_chain.add(member)
        chains.append(result)
    missing = [flop for flop in graph.scan_flops if flop not in on_chain]
    for cell, instance, pins in module.instances:
        if cell in modules and "scan_in" in pins:
            missing.extend(f"{instance}:{inner}" for inner in range(len(pins["scan_in"]))
                           if f"{instance}:{inner}" not in on_chain)
    summary = {"module": name, "chains": chains, "scan_flops": len(graph.scan_flops), "unchained": missing}
    cache[name] = summary
    return summary


def trace_chain(modules, graph, chain, cache, members):
    module = graph.module
    net = port_bit(module, "scan_in", chain)
    length = 0
    visited = set()
    starts = [(net, 0)]
    while True:
        found = [item for start, value in starts for item in successors(graph, start, value)]
        if not found:
            raise TraceError(f"chain {chain} stops at net {starts[0][0]} after {length} flops")
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            raise TraceError(f"chain {chain} forks at net {starts[0][0]} after {length} flops ({names})")
        kind, item, parity, pins = found[0]
        if kind == "port":
            if item != chain:
                raise TraceError(f"chain {chain} ends at scan_out[{item}]")
            return length, parity
        key = item if kind == "flop" else item[1:]
        if key in visited:
            raise TraceError(f"chain {chain} loops at {item}")
        visited.add(key)
        if kind == "flop":
            members.append(item)
            length += 1
            starts = [(pins[pin][0], parity ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]
            continue
        cell, instance, inner = item
        block = trace_module(modules, cell, cache)
        if inner >= len(block["chains"]) or block["chains"][inner]["error"]:
            raise TraceError(f"chain {chain} enters {instance} chain {inner}, which does not trace")
        length += block["chains"][inner]["length"]
        parity ^= block["chains"][inner]["parity"]
        members.append(f"{instance}:{inner}")
        outputs = pins["scan_out"]
        starts = [(outputs[len(outputs) - 1 - inner], parity)]


def command_trace(arguments):
    modules = parse(arguments.netlists)
    cache = {}
    summary = trace_module(modules, arguments.top, cache)
    blocks = {name: data for name, data in cache.items() if name != arguments.top}
    summary["blocks"] = {name: {"scan_flops": data["scan_flops"], "unchained": len(data["unchained"])}
                         for name, data in blocks.items()}
    failed = False
    for name, data in cache.items():
        for flop in data["unchained"][:10]:
            print(f"{name}: scan flop or block chain {flop} is on no chain")
        if data["unchained"]:
            print(f"{name}: {len(data['unchained'])} scan flops or block chains are on no chain")
            failed = True
    for chain in summary["chains"]:
        if chain["error"]:
            print(f"{arguments.top}: {chain['error']}")
            failed = True
    summary["trace_ok"] = not failed
    with open(arguments.output, "w") as handle:
        json.dump(summary, handle, indent=1)
    return 0


# BENCH INSTANCE
def command_instance(arguments):
    module = parse([arguments.netlist])[arguments.top]
    lines = [f"  {arguments.top} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in ("core_clk", "port_clk", "scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port.endswith("_rst_n") or port in ("scan_en", "scan_mode"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


# STREAM COMPARISON
def command_compare(arguments):
    with open(arguments.trace) as handle:
        summary = json.load(handle)
    with open(arguments.stream) as handle:
        rows = [line.split() for line in handle if line.strip()]
    chains = len(summary["chains"])
    cycles = len(rows)
    passed = 0
    print(f"{'chain':>5} {'traced':>7} {'measured':>8} {'compared':>8}  result")
    for chain in summary["chains"]:
        index = chain["chain"]
        column = chains - 1 - index
        sent = "".join(row[0][column] for row in rows)
        seen = "".join(row[1][column] for row in rows)
        if chain["parity"]:
            sent = sent.translate(str.maketrans("01", "10"))
        measured = None
        for delay in range(cycles - arguments.minimum + 1):
            if seen[delay:] == sent[:cycles - delay]:
                measured = delay
                break
        traced = "-" if chain["error"] else str(chain["length"])
        shown = "-" if measured is None else str(measured)
        compared = 0 if measured is None else cycles - measured
        good = chain["error"] is None and measured == chain["length"]
        passed += good
        print(f"{index:>5} {traced:>7} {shown:>8} {compared:>8}  {'PASS' if good else 'FAIL'}")
    print(f"{passed} passed, {chains - passed} failed")
    if not summary["trace_ok"]:
        print("trace: FAIL (see the trace log)")
        return 1
    return 0 if passed == chains else 1


# CHAIN BREAKING
def command_break(arguments):
    modules = parse([arguments.netlist])
    graph = Graph(modules, arguments.top)
    members = []
    length, _ = trace_chain(modules, graph, arguments.chain, {}, members)
    victim = members[length // 2]
    pattern = re.compile(r"(\s" + re.escape(victim) + r"\s*\([^;]*?\.)" + arguments.pin + r"\(([^)]*)\)")
    with open(arguments.netlist) as handle:
        text = handle.read()
    text, count = pattern.subn(lambda match: f"{match.group(1)}{arguments.pin}(1'b0)", text, count=1)
    if count != 1:
        raise TraceError(f"pin {arguments.pin} of {victim} not found")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"tied {arguments.pin} of {victim} low (flop {length // 2} of {length} on chain {arguments.chain})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--output", required=True)
    trace.add_argument("netlists", nargs="+")
    instance = commands.add_parser("instance")
    instance.add_argument("--top", required=True)
    instance.add_argument("--output", required=True)
    instance.add_argument("netlist")
    compare = commands.add_parser("compare")
    compare.add_argument("--minimum", type=int, default=64)
    compare.add_argument("trace")
    compare.add_argument("stream")
    breaking = commands.add_parser("break")
    breaking.add_argument("--top", required=True)
    breaking.add_argument("--chain", type=int, required=True)
    breaking.add_argument("--pin", required=True, choices=["SCD", "SCE"])
    breaking.add_argument("--output", required=True)
    breaking.add_argument("netlist")
    arguments = parser.parse_args()
    handlers = {"trace": command_trace, "instance": command_instance,
                "compare": command_compare, "break": command_break}
    try:
        return handlers[arguments.command](arguments)
    except TraceError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
