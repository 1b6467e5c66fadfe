#!/usr/bin/env python3
"""Split a level's sign-off power by unit and by group, and list the registers whose data rarely changes."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
OUTPUTS = {"Y", "Q", "QN", "SN", "CON", "GCLK"}
GROUPS = ("sequential", "combinational", "clock", "macro")
TOLERANCE_MW = 0.005


def fail(message):
    print(f"power_split: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    """{instance: (master, internal, switching, leakage, total)} in watts."""
    table = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, master = fields[0], fields[1]
                watts = tuple(float(field) for field in fields[2:])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            if len(watts) != 4 or not name or not master:
                fail(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            table[name] = (master, *watts)
    return table


def read_netlist(path):
    """{instance: (master, {pin: [nets]})} from a flat Verilog netlist."""
    text = open(path).read()
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^\s)]*)\s*\)", body, re.S):
            pins[pin] = [net.lstrip("\\") for net in re.findall(r"\\\S+|[\w\[\]$.]+", nets.strip("{}"))]
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path}: no instance found")
    return cells


def clock_cells(cells, ports):
    """Instances whose output carries a clock: the tree from each clock port through every cell but registers."""
    sinks = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUTS:
                for net in nets:
                    sinks[net].append(name)
    found, frontier = set(), list(ports)
    while frontier:
        net = frontier.pop()
        for name in sinks[net]:
            master, pins = cells[name]
            if name in found or not STD_CELL.search(master) or REGISTER.match(master):
                continue
            found.add(name)
            frontier += [net for pin, nets in pins.items() if pin in OUTPUTS for net in nets]
    return found


def unit_of_name(name, depth):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    return ".".join(re.sub(r"\[\d+\]$", "", part) for part in parts[:-1][:depth])


def attribute(cells, table, depth):
    """Unit of every instance; cells that synthesis left without a hierarchical name go to the unit they feed."""
    drivers, readers = {}, defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    readers[net].append(name)
    units = {}

    def unit(name):
        if name in units:
            return units[name]
        units[name] = None
        found = unit_of_name(name, depth)
        master = table[name][0] if name in table else cells[name][0]
        if found is None and not STD_CELL.search(master):
            found = name
        if found is None and name in cells:
            master, pins = cells[name]
            outputs = [net for pin, nets in pins.items() if pin in OUTPUTS for net in nets]
            votes = Counter(unit(reader) for net in outputs for reader in readers[net])
            votes.pop(None, None)
            if not votes:
                inputs = [net for pin, nets in pins.items() if pin not in OUTPUTS for net in nets]
                votes = Counter(unit_of_name(drivers[net], depth) for net in inputs if net in drivers)
                votes.pop(None, None)
            if votes:
                found = votes.most_common(1)[0][0]
        units[name] = found
        return found

    sys.setrecursionlimit(1000000)
    return {name: unit(name) or "(top level)" for name in table}


def read_activity(path):
    """{pin: transitions per ns}, pins named instance.PIN."""
    rates = {}
    line_format = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                break
            match = line_format.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse {line!r}")
            try:
                rates[match[1].replace("\\", "")] = float(match[2]) * 1e-9
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line!r}")
    if not rates:
        fail(f"{path}: no activity")
    return rates


def bus_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def rare_registers(table, rates, rare, rows):
    """Register buses whose output changes in at most `rare` of their clock cycles on average."""
    free_running = max(rates.get(f"{name}.CLK", 0.0) for name in table)
    buses = defaultdict(list)
    for name, (master, *watts) in table.items():
        if not REGISTER.match(master):
            continue
        clock = rates.get(f"{name}.CLK")
        output = rates.get(f"{name}.QN", rates.get(f"{name}.Q"))
        data = rates.get(f"{name}.D")
        if clock is None or output is None or data is None:
            fail(f"no activity for the pins of {name}")
        buses[bus_of(name)].append((clock, output, data, watts[3]))
    listed = []
    for bus, flops in buses.items():
        cycles = sum(clock for clock, *_ in flops) / 2
        per_cycle = sum(output for _, output, _, _ in flops) / cycles if cycles else 0.0
        data_per_cycle = sum(data for _, _, data, _ in flops) / cycles if cycles else 0.0
        clocked = sum(clock for clock, *_ in flops) / len(flops) / free_running
        listed.append((sum(flop[3] for flop in flops), bus, len(flops), clocked, per_cycle, data_per_cycle))
    listed.sort(reverse=True)
    chosen = [row for row in listed if row[4] <= rare]
    print(f"\nRegister buses whose Q changes in at most {rare:g} of their clock cycles (mean per flop), by flop power")
    print(f"{'bus':58} {'flops':>6} {'clocked':>8} {'Q/cycle':>8} {'D/cycle':>8} {'mW':>8}")
    for watts, bus, count, clocked, per_cycle, data_per_cycle in chosen[:rows]:
        print(f"{bus:58} {count:6d} {100 * clocked:7.1f}% {per_cycle:8.4f} {data_per_cycle:8.4f} {watts * 1e3:8.3f}")
    rest = chosen[rows:]
    if rest:
        print(f"{f'{len(rest)} more buses':58} {sum(row[2] for row in rest):6d} {'':8} {'':8} {'':8} {sum(row[0] for row in rest) * 1e3:8.3f}")
    every = sum(row[0] for row in listed)
    some = sum(row[0] for row in chosen)
    print(f"{'listed':58} {sum(row[2] for row in chosen):6d} {'':8} {'':8} {'':8} {some * 1e3:8.3f}")
    print(f"{'every register':58} {sum(row[2] for row in listed):6d} {'':8} {'':8} {'':8} {every * 1e3:8.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--netlist", required=True, help="the routed Verilog netlist of the same layout")
    parser.add_argument("--sdc", required=True, help="the mode's SDC, for the clock ports")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW", help="added to each instance")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT", help="a hardened block counts with its own run's power")
    parser.add_argument("--activity", help="activity.tcl of the same run, for the register list")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--rare", type=float, default=1 / 16)
    parser.add_argument("--rows", type=int, default=40)
    args = parser.parse_args()

    table = read_table(args.table)
    figures = json.load(open(args.report))["figures"]
    cells = read_netlist(args.netlist)
    missing = [name for name, row in table.items() if row[4] and name not in cells]
    if missing:
        fail(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")

    # power added to macros
    extra = {}
    for setting in args.macro_mw + args.block:
        master, _, value = setting.partition("=")
        try:
            milliwatts = float(value) if setting in args.macro_mw else json.load(open(value))["figures"]["power_mw"]
        except (ValueError, OSError, KeyError) as error:
            fail(f"cannot read {setting}: {error}")
        if not any(row[0] == master for row in table.values()):
            fail(f"{master} has no instance")
        extra[master] = extra.get(master, 0.0) + milliwatts / 1e3

    # groups
    ports = re.findall(r"create_clock .*\[get_ports \{?([^}\]\s]+)\}?\]", open(args.sdc).read())
    if not ports:
        fail(f"{args.sdc}: no clock port")
    clocks = clock_cells(cells, ports)
    group = {}
    for name, (master, *_) in table.items():
        if not STD_CELL.search(master):
            group[name] = "macro"
        elif name in clocks:
            group[name] = "clock"
        elif REGISTER.match(master):
            group[name] = "sequential"
        else:
            group[name] = "combinational"
    total = {name: row[4] + extra.get(row[0], 0.0) for name, row in table.items()}
    units = attribute(cells, table, args.depth)

    # by group, against the report
    print(f"Power by group (mW), {args.table}")
    print(f"{'group':16} {'cells':>7} {'mW':>9} {'report':>9}")
    sums = {key: sum(watts for name, watts in total.items() if group[name] == key) * 1e3 for key in GROUPS}
    sums["power"] = sum(total.values()) * 1e3
    for column, key in enumerate(("internal", "switching", "leakage"), 1):
        sums[key] = sum(row[column] for row in table.values()) * 1e3
    wrong = []
    for key in (*GROUPS, "internal", "switching", "leakage", "power"):
        count = sum(1 for name in table if group[name] == key) if key in GROUPS else len(table)
        reported = figures.get(f"{key}_power_mw" if key != "power" else "power_mw")
        if reported is None:
            fail(f"{args.report} has no {key} figure")
        print(f"{key:16} {count:7d} {sums[key]:9.3f} {reported:9.3f}")
        if abs(sums[key] - reported) > TOLERANCE_MW:
            wrong.append(f"{key} {sums[key]:.3f} mW against the report's {reported:.3f} mW")

    # by unit
    split = defaultdict(lambda: defaultdict(float))
    for name, watts in total.items():
        split[units[name]][group[name]] += watts * 1e3
        if "." not in name and STD_CELL.search(table[name][0]) and group[name] == "combinational":
            split[units[name]]["attributed"] += watts * 1e3
    print(f"\nPower by unit and group (mW); 'attributed' is the part of combinational power that")
    print("synthesis left without a hierarchical name, given to the unit that its output feeds")
    print(f"{'unit':32} {'sequential':>10} {'combinat.':>10} {'attributed':>10} {'clock':>8} {'macro':>8} {'total':>9} {'share':>6}")
    for unit in sorted(split, key=lambda unit: -sum(split[unit][key] for key in GROUPS)):
        row = split[unit]
        unit_total = sum(row[key] for key in GROUPS)
        print(f"{unit:32} {row['sequential']:10.3f} {row['combinational']:10.3f} {row['attributed']:10.3f}"
              f" {row['clock']:8.3f} {row['macro']:8.3f} {unit_total:9.3f} {100 * unit_total / sums['power']:5.1f}%")

    if args.activity:
        rare_registers(table, read_activity(args.activity), args.rare, args.rows)

    if wrong:
        fail("the split does not reconcile with the report: " + "; ".join(wrong))


if __name__ == "__main__":
    main()
