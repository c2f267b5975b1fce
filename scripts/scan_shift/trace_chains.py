#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
CORE_CHAINS = 14
CHAIN_CLOCKS = ["clk_core"] * CORE_CHAINS + ["clk_pix", "clk_ring"]

# pattern of chain i: a walking one at cycle WALK + i, then an alternating run, then zeros
WALK = 4
ALTERNATE = range(24, 56)
FLUSH_MARGIN = 16

SCAN_FLOP = re.compile(r"SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(R|L|SL)$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")


def net_name(token):
    token = token.strip()
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)] if text else []


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)[;,)]", module.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[module.group(1)] = names
    return outputs


def port_bits(declaration):
    match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", declaration, re.S)
    direction, high, low, names = match.groups()
    bits = []
    for name in names.split(","):
        name = net_name(name)
        if high is None:
            bits.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            bits.extend(f"{name}[{i}]" for i in range(int(low), int(high) + step, step))
    return direction, bits


class Netlist:
    def __init__(self, path, outputs):
        self.instances = {}
        self.drivers = {}
        text = Path(path).read_text()
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "wire", "endmodule")):
                continue
            if statement.startswith(("input", "output")):
                direction, bits = port_bits(statement)
                if direction == "input":
                    for bit in bits:
                        self.drivers.setdefault(bit, []).append(("port", bit, None))
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.drivers.setdefault(net_name(left), []).append(("assign", None, net_name(right)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"scan chains: can't read netlist statement: {statement[:120]}")
            cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            if cell not in outputs:
                raise SystemExit(f"scan chains: no model for cell {cell} ({name})")
            pins = {}
            for pin, connection in PIN.findall(body):
                nets = split_connection(connection)
                pins[pin] = nets[0] if len(nets) == 1 else nets
                if pin in outputs[cell]:
                    for net in nets:
                        if not net.startswith(("1'b", "1'h")):
                            self.drivers.setdefault(net, []).append(("cell", name, pin))
            self.instances[name] = (cell, pins)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            described = ", ".join(self.describe(driver) for driver in drivers) or "nothing"
            raise ChainError(f"net {net} has {len(drivers)} drivers: {described}")
        return drivers[0]

    def describe(self, driver):
        kind, name, pin = driver
        if kind == "cell":
            return f"{self.instances[name][0]} {name}/{pin}"
        if kind == "assign":
            return f"assign from {pin}"
        return f"port {name}"

    def source_port(self, net, memo, through_clock_gates=False):
        # the input port behind a net, through buffers, inverters and, for clocks, clock gates
        path = []
        port = None
        while isinstance(net, str) and net not in path:
            if net in memo:
                port = memo[net]
                break
            path.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                break
            kind, name, pin = drivers[0]
            if kind == "port":
                port = name
                break
            if kind == "assign":
                net = pin
                continue
            cell, pins = self.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A")
            elif through_clock_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = pins.get("CLK")
            else:
                break
        for visited in path:
            memo[visited] = port
        return port


class ChainError(Exception):
    pass


def step(netlist, chain, driver, load, memos):
    kind, name, pin = driver
    if kind == "port":
        if name != f"scan_in[{chain}]":
            raise ChainError(f"{load} is on input port {name}")
        return "end", None, None
    if kind == "assign":
        return "assign", pin, load
    cell, pins = netlist.instances[name]
    if SCAN_FLOP.match(cell) and pin == "QN":
        if netlist.source_port(pins.get("SE"), memos["enable"]) != "scan_en":
            raise ChainError(f"{name}/SE is on {pins.get('SE')}, not on scan_en")
        clock = netlist.source_port(pins.get("CLK"), memos["clock"], through_clock_gates=True)
        if clock != CHAIN_CLOCKS[chain]:
            raise ChainError(f"{name} is clocked from {clock}, not {CHAIN_CLOCKS[chain]}")
        element, load = "flop", f"{name}/SI"
    elif BUFFER.match(cell):
        element, load = "buffer", f"{name}/A"
    elif INVERTER.match(cell):
        element, load = "inverter", f"{name}/A"
    else:
        raise ChainError(f"{load} is driven by {cell} {name}/{pin}, not by a scan flop, buffer or inverter")
    net = pins.get(load.rsplit("/", 1)[1])
    if not isinstance(net, str):
        raise ChainError(f"{load} is not connected to one net")
    return element, net, load


def trace(netlist, chain, net, load, memos, seen):
    # back from a net to scan_in, as (flops from the scan_out end, inverters, buffers, findings)
    flops = []
    counts = {"inverter": 0, "buffer": 0}
    findings = []
    while True:
        if net in seen:
            raise ChainError(f"loop at net {net}")
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            raise ChainError(f"{load} is on net {net}, which has no driver")

        # several drivers: reported, and followed through the one that reaches scan_in
        if len(drivers) > 1:
            described = ", ".join(netlist.describe(driver) for driver in drivers)
            branches = []
            for driver in drivers:
                try:
                    element, after, after_load = step(netlist, chain, driver, load, memos)
                    rest = trace(netlist, chain, after, after_load, memos, set(seen)) if element != "end" else ([], 0, 0, [])
                    branches.append((element, driver, rest))
                except ChainError:
                    continue
            if len(branches) != 1:
                raise ChainError(f"net {net} has {len(drivers)} drivers: {described}")
            element, driver, (more_flops, more_inverters, more_buffers, more_findings) = branches[0]
            findings.append(f"net {net} has {len(drivers)} drivers: {described}; the chain runs through {netlist.describe(driver)}")
            if element == "flop":
                flops.append(driver[1])
            elif element in counts:
                counts[element] += 1
            return flops + more_flops, counts["inverter"] + more_inverters, counts["buffer"] + more_buffers, findings + more_findings

        element, after, after_load = step(netlist, chain, drivers[0], load, memos)
        if element == "end":
            return flops, counts["inverter"], counts["buffer"], findings
        if element == "flop":
            flops.append(drivers[0][1])
        elif element in counts:
            counts[element] += 1
        net, load = after, after_load


def stimulus_bit(chain, cycle):
    if cycle == WALK + chain:
        return 1
    if cycle in ALTERNATE:
        return (cycle + chain) & 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and write the shift stimulus")
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="Verilog models of every cell and macro in the netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(args.netlist, read_outputs(args.models))
    problems = []

    # chains, walked back from each scan_out
    memos = {"clock": {}, "enable": {}}
    results = []
    owner = {}
    for chain in range(CHAINS):
        try:
            flops, inverters, buffers, findings = trace(netlist, chain, f"scan_out[{chain}]", f"port scan_out[{chain}]", memos, set())
        except ChainError as error:
            problems.append(f"chain {chain}: {error}")
            results.append((chain, 0, 0, 0))
            continue
        problems.extend(f"chain {chain}: {finding}" for finding in findings)
        if not flops:
            problems.append(f"chain {chain}: no scan flops between scan_in[{chain}] and scan_out[{chain}]")
        for flop in flops:
            if flop in owner:
                problems.append(f"chain {chain}: {flop} is also on chain {owner[flop]}")
            owner[flop] = chain
        results.append((chain, len(flops), inverters, buffers))

    # every scan flop on exactly one chain
    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    orphans = [name for name in scan_flops if name not in owner]
    if orphans:
        problems.append(f"{len(orphans)} of {len(scan_flops)} scan flops are on no chain, such as {orphans[0]}")

    # fourteen core chains balanced within one flop
    core_lengths = [length for chain, length, inverters, buffers in results[:CORE_CHAINS]]
    if all(core_lengths) and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"core chains are not balanced within one flop: {min(core_lengths)} to {max(core_lengths)}")

    # report and expectations
    print(f"{'chain':>5}  {'clock':<8} {'flops':>6} {'inverters':>9} {'buffers':>7}  inversion")
    with open(out / "chains.txt", "w") as expectations:
        for chain, length, inverters, buffers in results:
            inverted = (length + inverters) & 1
            print(f"{chain:>5}  {CHAIN_CLOCKS[chain]:<8} {length:>6} {inverters:>9} {buffers:>7}  {'odd' if inverted else 'even'}")
            expectations.write(f"{chain} {length} {inverted}\n")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(owner)}")

    # stimulus, one line a cycle, chain 15 first as $readmemb reads it
    cycles = max(length for chain, length, inverters, buffers in results) + ALTERNATE.stop + FLUSH_MARGIN
    with open(out / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(stimulus_bit(chain, cycle)) for chain in reversed(range(CHAINS))) + "\n")

    for problem in problems:
        print(f"scan chains: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
