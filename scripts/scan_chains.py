#!/usr/bin/env python3
"""Scan chain trace of a netlist or DEF."""

import argparse
import collections
import os
import re
import sys
import time

KIT_LEF = "platforms/asap7/lef"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
PASSING = re.compile(r"(BUF|HB|INV)\w*_ASAP7")
INVERTING = re.compile(r"INV\w*_ASAP7")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7")


def say(text):
    print(f"scan chains: {text}", flush=True)


def read_directions(paths):
    directions = {}
    master = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


class Design:
    def __init__(self, directions):
        self.directions = directions
        self.ports = {}
        self.masters = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def connect(self, inst, pin, net):
        self.pins[inst][pin] = net
        base = pin.split("[")[0]
        direction = self.directions.get(self.masters[inst], {}).get(base, "INPUT")
        if direction == "OUTPUT":
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))

    def add_port(self, name, direction):
        self.ports[name] = direction
        if direction == "INPUT":
            self.driver[name] = ("PORT", name)
        else:
            self.loads[name].append(("PORT", name))


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


def read_verilog(path, directions):
    design = Design(directions)
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            bus = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement)
            kind, high, low, name = bus.groups()
            if high is None:
                design.add_port(name, kind.upper())
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    design.add_port(f"{name}[{bit}]", kind.upper())
            continue
        if words[0] == "assign":
            sys.exit(f"scan chains: assign statements are not supported ({statement[:60]})")
        if words[0] == "wire":
            continue
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            continue
        master, name, connections = instance.groups()
        inst = unescape(name)
        design.masters[inst] = master
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            if not expression:
                continue
            if expression.startswith("{"):
                parts = re.split(r",\s*", expression[1:-1].strip())
                for index, part in enumerate(reversed(parts)):
                    if "'" not in part:
                        design.connect(inst, f"{pin}[{index}]", unescape(part))
            elif "'" not in expression:
                design.connect(inst, pin, unescape(expression))
    return design


def read_def(path, directions):
    design = Design(directions)
    section = None
    record = ""
    pin_nets = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        record += " " + line.strip()
        if not record.rstrip().endswith(";"):
            continue
        text = record.strip()
        record = ""
        if section == "COMPONENTS":
            fields = text.split()
            design.masters[unescape(fields[1])] = fields[2]
        elif section == "PINS":
            name = unescape(text.split()[1])
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            if "+ SPECIAL" not in text and direction:
                design.add_port(name, direction.group(1))
                pin_nets[name] = unescape(re.search(r"\+ NET (\S+)", text).group(1))
        elif section == "NETS":
            net = unescape(text.split()[1])

            # Take the connections only, ahead of any routed wiring
            connections = text.split(" + ")[0]
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
                if inst == "PIN":
                    continue
                design.connect(unescape(inst), unescape(pin), net)

    # Join each port to the net that it is placed on
    for name, net in pin_nets.items():
        if net == name:
            continue
        if design.ports[name] == "INPUT":
            design.driver[net] = ("PORT", name)
        else:
            design.loads[net].append(("PORT", name))
    return design


def is_scan_flop(design, inst):
    pins = design.directions.get(design.masters.get(inst, ""), {})
    return "SI" in pins and "SE" in pins and "QN" in pins


def is_flop(design, inst):
    pins = design.directions.get(design.masters.get(inst, ""), {})
    return "CLK" in pins and ("Q" in pins or "QN" in pins)


def scan_endpoints(design, net):
    """Return the scan inputs and output ports that a net reaches through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.loads.get(current, []):
            if inst == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("PORT", pin, inversions))
            elif pin == "SI" and is_scan_flop(design, inst):
                found.append((inst, pin, inversions))
            elif pin == "A" and PASSING.match(design.masters[inst]):
                output = design.pins[inst].get("Y")
                if output:
                    queue.append((output, inversions + bool(INVERTING.match(design.masters[inst]))))
    return found


def trace_back(design, net, through_gates, memo):
    """Follow a net back through buffers and inverters (and clock gates) to a port."""
    path = []
    inversions = 0
    while True:
        if net in memo:
            port, tail = memo[net]
            result = (port, (inversions + tail) % 2 if port else 0)
            break
        path.append((net, inversions))
        source = design.driver.get(net)
        if source is None:
            result = (None, 0)
            break
        inst, pin = source
        if inst == "PORT":
            result = (pin, inversions % 2)
            break
        master = design.masters[inst]
        if PASSING.match(master):
            inversions += bool(INVERTING.match(master))
            net = design.pins[inst].get("A")
        elif through_gates and CLOCK_GATE.match(master):
            net = design.pins[inst].get("CLK")
        else:
            result = (None, 0)
            break
        if net is None:
            result = (None, 0)
            break
    port, total = result
    for visited, before in path:
        memo[visited] = (port, (total - before) % 2 if port else 0)
    return result


def trace_chains(design):
    problems = []
    scan_flops = [inst for inst in design.masters if is_scan_flop(design, inst)]
    say(f"{len(design.masters)} instances, {len(scan_flops)} scan flops")

    # Find each scan flop's clock and edge
    clock_memo = {}
    domain = {}
    for inst in scan_flops:
        clock = design.pins[inst].get("CLK")
        port, inverted = trace_back(design, clock, True, clock_memo) if clock else (None, 0)
        falling = design.masters[inst].startswith("SDFL") != bool(inverted)
        domain[inst] = f"{port} falling" if port and falling else port
        if port is None:
            problems.append(f"{inst} has no clock port behind it")

    # Check that scan_en reaches every scan enable without inversion
    enable_memo = {}
    wrong_enable = []
    for inst in scan_flops:
        enable = design.pins[inst].get("SE")
        port, inverted = trace_back(design, enable, False, enable_memo) if enable else (None, 0)
        if port != "scan_en" or inverted:
            wrong_enable.append(inst)
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan flops not enabled by scan_en, such as {wrong_enable[0]}")
    else:
        say(f"scan_en reaches all {len(scan_flops)} scan enables without inversion")

    # Walk each chain from its scan input
    count = sum(1 for port in design.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    chains = []
    on_chain = {}
    for chain in range(count):
        members = []
        inverters = 0
        parity = 0
        problem = None
        net = f"scan_in[{chain}]"
        while True:
            following = scan_endpoints(design, net)
            if len(following) != 1:
                where = members[-1] if members else f"scan_in[{chain}]"
                problem = f"{len(following)} scan inputs after {where}"
                break
            inst, pin, inversions = following[0]
            inverters += inversions
            parity ^= inversions & 1
            if inst == "PORT":
                if pin != f"scan_out[{chain}]":
                    problem = f"ends at {pin}"
                break
            if inst in on_chain:
                problem = f"{inst} is already on chain {on_chain[inst]}"
                break
            members.append(inst)
            on_chain[inst] = chain
            parity ^= 1
            net = design.pins[inst].get("QN")
            if net is None:
                problem = f"{inst} has no QN net"
                break
        clocks = collections.Counter(domain[inst] for inst in members)
        if problem is None and not members:
            problem = "holds no flop"
        if problem is None and len(clocks) > 1:
            problem = "crosses clocks " + ", ".join(f"{name} {number}" for name, number in clocks.items())
        clock = clocks.most_common(1)[0][0] if clocks else "none"
        chains.append({"members": members, "parity": parity, "clock": clock})
        text = (f"chain {chain} on {clock}, {len(members)} flops, {inverters} inverters, "
                f"{'inverting' if parity else 'not inverting'}")
        if problem:
            problems.append(f"chain {chain}: {problem}")
            say(f"{text}: BROKEN, {problem}")
        else:
            say(text)

    # Find flops on no chain
    missing = [inst for inst in scan_flops if inst not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    plain = [inst for inst in design.masters if is_flop(design, inst) and not is_scan_flop(design, inst)]
    asynchronous = [inst for inst in plain if {"RESETN", "SETN"} & set(design.directions[design.masters[inst]])]
    for inst in asynchronous:
        say(f"not scanned, asynchronous set or reset: {inst}")
    others = [inst for inst in plain if inst not in asynchronous]
    if others:
        problems.append(f"{len(others)} flops without scan, such as {others[0]} ({design.masters[others[0]]})")
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--def", dest="def_path", help="DEF to compare with the netlist")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--members", help="list of each chain's flops, from scan_in to scan_out")
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], KIT_LEF)
    directions = read_directions([os.path.join(kit, name) for name in CELL_LEFS])
    failed = False
    traced = []
    for path in [args.design] + ([args.def_path] if args.def_path else []):
        start = time.time()
        say(f"reading {path}")
        design = (read_def if path.endswith(".def") else read_verilog)(path, directions)
        chains, problems = trace_chains(design)
        for problem in problems:
            say(f"FAIL {problem}")
        failed = failed or bool(problems)
        traced.append(chains)
        say(f"traced {path} in {time.time() - start:.1f} s")

    # Compare the netlist's chains with the DEF's
    if len(traced) == 2:
        differing = [index for index, (first, second) in enumerate(zip(*traced))
                     if first["members"] != second["members"] or first["parity"] != second["parity"]]
        if differing or len(traced[0]) != len(traced[1]):
            say(f"FAIL netlist and DEF differ on chains {differing}")
            failed = True
        else:
            say("netlist and DEF hold the same chains")

    # Write length and parity, one word a chain
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as table:
        for index, chain in enumerate(traced[0]):
            word = chain["parity"] << 16 | len(chain["members"])
            table.write(f"{word:05x}  // chain {index}, {chain['clock']}\n")
    say(f"wrote {args.table}")
    if args.members:
        with open(args.members, "w") as members:
            for index, chain in enumerate(traced[0]):
                members.write(" ".join([str(index)] + chain["members"]) + "\n")
        say(f"wrote {args.members}")
    say("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
