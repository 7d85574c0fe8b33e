#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"\bmodule\s+([^\s(;]+)\s*(?:\([^;]*\))?\s*;(.*?)\bendmodule", re.S)
STATEMENT = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[\w$]+(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")
DECLARATION = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
ASSIGNMENT = re.compile(r"\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$")
KEYWORDS = {"module", "assign", "always", "if", "else", "reg", "wire", "initial"}

# Cells a chain may pass through: repair buffers and hold delays
FOLLOW = re.compile(r"sg13g2_(buf|dlygate)")
CLOCK_PATH = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)")
FLOP = re.compile(r"sg13g2_s?df")
SYNC_FIRST_STAGE = re.compile(r"/meta\$|/stage1_n\$")


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else re.sub(r"\s+", "", name)


def nets_of(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [bare(token) for token in NET.findall(text[1:-1])]
    return [bare(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def parse(netlists, models):
    """Modules of the netlists, and the ports alone of the cell and macro models"""
    modules = {}
    for path in models + netlists:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for header, body in MODULE.findall(text):
            module = modules[header] = Module(header)
            for statement in body.split(";"):
                if not parse_statement(module, statement) and path in netlists and statement.strip():
                    fail(f"{path}: cannot parse '{' '.join(statement.split())[:80]}'")
    return modules


def parse_statement(module, statement):
    declaration = DECLARATION.match(statement)
    if declaration:
        direction, high, low, names = declaration.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            name = bare(name)
            if high is None:
                module.ports[name] = direction
            for bit in range(int(low or 0), int(high or -1) + 1):
                module.ports[f"{name}[{bit}]"] = direction
        return True
    if re.match(r"\s*wire\b", statement):
        return True
    assignment = ASSIGNMENT.match(statement)
    if assignment:
        left, right = (bare(part) for part in assignment.groups())
        module.alias[left] = right
        return True
    instance = STATEMENT.match(statement)
    if not instance or instance.group(1) in KEYWORDS:
        return False
    pins = {}
    found = PIN.findall(instance.group(3))
    if len(found) != len(re.findall(r"\.\w+\s*\(", instance.group(3))):
        return False
    for pin, connection in found:
        nets = nets_of(connection)
        if connection.strip().startswith("{"):
            for index, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        elif nets:
            pins[pin] = nets[0]
    module.instances[bare(instance.group(2))] = (instance.group(1), pins)
    return True


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        if top not in modules:
            fail(f"module {top} is not in the netlist")
        self.top = modules[top]
        self.loads = {}
        self.drivers = {}
        self.ports_on = {}

    def direction(self, cell, pin):
        if cell not in self.modules:
            fail(f"no model for cell {cell}")
        ports = self.modules[cell].ports
        if pin not in ports:
            fail(f"cell {cell} has no pin {pin}")
        return ports[pin]

    def index(self, module):
        if module.name in self.loads:
            return
        loads = defaultdict(list)
        drivers = {}
        ports_on = defaultdict(list)
        for port in module.ports:
            ports_on[module.net(port)].append(port)
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                net = module.net(net)
                if self.direction(cell, pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        self.loads[module.name] = loads
        self.drivers[module.name] = drivers
        self.ports_on[module.name] = ports_on

    def hierarchical(self, cell):
        return cell in self.modules and bool(self.modules[cell].instances)

    def forward(self, module, net):
        """Nets reached from net through buffers and delay cells"""
        self.index(module)
        reached = [module.net(net)]
        for current in reached:
            for name, pin in self.loads[module.name].get(current, []):
                cell, pins = module.instances[name]
                if FOLLOW.match(cell):
                    reached.append(module.net(pins["X"]))
        return reached

    def backward(self, module, net, through):
        """Driver of net, found through cells that match through"""
        self.index(module)
        for _ in range(100):
            net = module.net(net)
            driver = self.drivers[module.name].get(net)
            if driver is None:
                return ("port", net) if module.ports.get(net) == "input" else ("none", net)
            name, pin = driver
            cell, pins = module.instances[name]
            if not through.match(cell):
                return (name, pin)
            net = pins["CLK" if "CLK" in pins else "A"]
        fail(f"no driver found behind {net}")

    def walk(self, module, port, prefix, clock_roots):
        """Flops from scan_in port to the scan_out port the chain leaves by"""
        flops = []
        net = port
        while True:
            nets = self.forward(module, net)
            successors = []
            for current in nets:
                for name, pin in self.loads[module.name].get(current, []):
                    cell = module.instances[name][0]
                    if pin == "SCD" or (self.hierarchical(cell) and pin.startswith("scan_in")):
                        successors.append((name, pin))
            exits = [port for current in nets for port in self.ports_on[module.name][current]
                     if port.startswith("scan_out") and module.ports[port] == "output"]
            if len(successors) > 1:
                fail(f"{prefix}{net} feeds {len(successors)} scan inputs")
            if not successors:
                if not exits:
                    return flops, None
                return flops, exits[0]
            name, pin = successors[0]
            cell, pins = module.instances[name]
            if pin == "SCD":
                flops.append((prefix + name, clock_roots(module, name), module, name))
                net = pins["Q"]
                continue
            child = self.modules[cell]
            roots = self.child_roots(module, name)
            inner, leaving = self.walk(child, pin, f"{prefix}{name}/", roots)
            flops += inner
            if leaving is None:
                return flops, None
            net = pins[leaving]

    def child_roots(self, module, name):
        pins = module.instances[name][1]

        def roots(child, flop):
            root = self.backward(child, child.instances[flop][1]["CLK"], CLOCK_PATH)
            if root[0] == "port":
                return self.root_name(self.backward(module, pins[root[1]], CLOCK_PATH))
            return f"{name}/{self.root_name(root)}"
        return roots

    def root_name(self, root):
        return root[1] if root[0] in ("port", "none") else root[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists, arguments.models)
    design = Design(modules, arguments.top)
    top = design.top

    def top_roots(module, flop):
        clock = module.instances[flop][1]["CLK"]
        return design.root_name(design.backward(module, clock, CLOCK_PATH))

    # WALK EVERY CHAIN
    failures = []
    chains = []
    inputs = sorted((port for port in top.ports if re.fullmatch(r"scan_in\[\d+\]", port)),
                    key=lambda port: int(port[8:-1]))
    if not inputs:
        fail(f"{arguments.top} has no scan_in ports")
    for port in inputs:
        index = int(port[8:-1])
        flops, leaving = design.walk(top, port, "", top_roots)
        chains.append((index, flops, leaving))
        if leaving is None:
            failures.append(f"chain {index} from {port} reaches no scan_out port")
        elif leaving != f"scan_out[{index}]":
            failures.append(f"chain {index} from {port} leaves by {leaving}")
        if not flops:
            failures.append(f"chain {index} holds no flop")

    # DOMAINS AND SYNCHRONISERS
    # A first stage is found by its wrapper's register name and by a D input driven from a
    # flop of another domain.
    domain_of = {name: root for _, flops, _ in chains for name, root, _, _ in flops}
    for index, flops, leaving in chains:
        roots = sorted({root for _, root, _, _ in flops})
        if len(roots) > 1:
            failures.append(f"chain {index} crosses clock domains {', '.join(roots)}")
        if not flops:
            continue
        last, root, module, name = flops[-1]
        feeding = design.backward(module, module.instances[name][1]["D"], FOLLOW)[0]
        feeding = last[:len(last) - len(name)] + feeding
        if SYNC_FIRST_STAGE.search(last) or domain_of.get(feeding, root) != root:
            failures.append(f"chain {index} ends on synchroniser first stage {last}")

    # SRAM OUTPUTS
    for module in modules.values():
        if not module.instances:
            continue
        design.index(module)
        for name, (cell, pins) in module.instances.items():
            if not cell.startswith("RM_"):
                continue
            for pin, net in pins.items():
                if design.direction(cell, pin) != "output":
                    continue
                for current in design.forward(module, net):
                    for load, load_pin in design.loads[module.name].get(current, []):
                        if load_pin == "SCD":
                            failures.append(f"{module.name}/{name} {pin} drives the scan input of {load}")
                    for port in design.ports_on[module.name][current]:
                        if port.startswith("scan_out"):
                            failures.append(f"{module.name}/{name} {pin} drives {port}")

    # FLOPS ON NO CHAIN
    def count_flops(module):
        total = 0
        for cell, _ in module.instances.values():
            if design.hierarchical(cell):
                total += count_flops(modules[cell])
            elif FLOP.match(cell):
                total += 1
        return total
    chained = sum(len(flops) for _, flops, _ in chains)
    total = count_flops(top)
    if chained != total:
        failures.append(f"{total - chained} of {total} flops are on no chain")

    # REPORT
    with open(arguments.lengths, "w") as handle:
        for index, flops, leaving in chains:
            roots = sorted({root for _, root, _, _ in flops}) or ["none"]
            print(f"chain {index:2d}  {leaving or '-':12s}  {len(flops):5d} flops  {' '.join(roots)}")
            handle.write(f"{index} {len(flops)}\n")
    print(f"scan chains {len(chains)} holding {chained} of {total} flops")
    for failure in failures:
        print(f"SCAN CHAINS FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
