#!/usr/bin/env python3
"""One-instance netlist and port constraints for reading a level's views back, and the comparison of its boundary slacks."""

import argparse
import csv
import re
import sys

# Commands of the applied SDC that the one-instance netlist takes over, when they name ports
# and clocks only. Exceptions and anything on inner pins stay behind, and so do the ports
# that they name, since the view cannot carry them.
PORT_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_clock_groups",
                 "set_input_delay", "set_output_delay", "set_load", "set_case_analysis", "set_timing_derate"}
INNER = re.compile(r"get_(pins|cells|nets|lib_cells|lib_pins)\b")
PORTS = re.compile(r"get_ports \{([^}]*)\}")
DELAY = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\]")


def ports_of(netlist, level):
    """(direction, range, name) of each port of the module, in declaration order."""
    text = open(netlist).read()
    start = re.search(rf"^module {re.escape(level)}\s*\(", text, re.MULTILINE)
    if not start:
        sys.exit(f"{netlist}: no module {level}")
    body = text[start.end():text.index("endmodule", start.end())]
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.MULTILINE):
        found += [(direction, width, name.strip()) for name in names.split(",")]
    if not found:
        sys.exit(f"{netlist}: module {level} declares no ports")
    return found


def shell(args):
    ports = ports_of(args.netlist, args.level)
    with open(args.prefix + ".shell.v", "w") as out:
        out.write(f"module {args.level}_shell ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        out.write(f"  {args.level} u_view (\n    {connections});\nendmodule\n")

    text = open(args.applied).read().replace("\\\n", " ")
    kept, left_out, clocks = [], set(), {}
    for line in text.splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("current_design"):
            continue
        command = line.split()[0]
        names = PORTS.findall(line)
        if command in PORT_COMMANDS and not INNER.search(line):
            kept.append(line)
            if command == "set_case_analysis":
                left_out.update(names)
            delay = DELAY.match(line)
            if delay:
                for name in names:
                    clocks.setdefault(name, set()).add((delay.group(1), delay.group(2)))
        else:
            left_out.update(names)
    with open(args.prefix + ".shell.sdc", "w") as out:
        out.write("".join(line + "\n" for line in kept))
    with open(args.prefix + ".ports.csv", "w") as out:
        for name in sorted(set(clocks) - left_out):
            for direction, clock in sorted(clocks[name]):
                out.write(f"{name},{direction},{clock}\n")
    print(f"{args.prefix}: {len(kept)} port constraints kept, {len(set(clocks) - left_out)} ports compared, "
          f"{len(left_out)} left out (exceptions or case analysis)")


def slacks(path):
    """{port: (setup, hold)}, None where the port is not timed."""
    table = {}
    for row in csv.reader(open(path)):
        if len(row) != 3:
            sys.exit(f"{path}: unparsed line {row}")
        values = []
        for value in row[1:]:
            number = float(value) if value not in ("", "INF", "-INF") else None
            values.append(number if number is None or abs(number) < 1e20 else None)
        table[row[0]] = tuple(values)
    if not table:
        sys.exit(f"{path}: no ports")
    return table


def compare(args):
    netlist = slacks(args.netlist)
    view = slacks(args.view)
    groups = {}
    for row in csv.reader(open(args.ports)):
        name, direction, clock = row
        groups.setdefault((clock, direction), []).append(name)
    if not groups:
        sys.exit(f"{args.ports}: no ports to compare")

    lines = [f"{args.label}: worst boundary slack, netlist against view (ps), every port within {args.tolerance:g} ps",
             f"{'clock':<10} {'ports':<7} {'check':<6} {'ports':>6} {'netlist':>10} {'view':>10} {'difference':>11}"]
    misses = 0
    largest = (0.0, "")
    for (clock, direction), names in sorted(groups.items()):
        for index, check in enumerate(("setup", "hold")):
            missing = [name for name in names if name not in view]
            if missing:
                sys.exit(f"{args.view}: ports missing, such as {missing[0]}")
            one_sided = [name for name in names if (netlist[name][index] is None) != (view[name][index] is None)]
            timed = [name for name in names if netlist[name][index] is not None and view[name][index] is not None]
            outside = []
            for name in timed:
                gap = abs(view[name][index] - netlist[name][index])
                if gap > largest[0]:
                    largest = (gap, f"{name} {check}")
                if gap > args.tolerance:
                    outside.append(name)
            if not timed and not one_sided:
                continue
            worst_netlist = min(netlist[name][index] for name in timed) if timed else None
            worst_view = min(view[name][index] for name in timed) if timed else None
            difference = worst_view - worst_netlist if timed else None
            verdict = ""
            if one_sided:
                verdict = f"  MISS: {len(one_sided)} ports timed on one side only, such as {one_sided[0]}"
                misses += 1
            elif outside:
                verdict = f"  MISS: {len(outside)} ports outside the tolerance, such as {outside[0]}"
                misses += 1
            lines.append(f"{clock:<10} {direction + 's':<7} {check:<6} {len(timed):>6} "
                         f"{worst_netlist if timed else float('nan'):>10.2f} {worst_view if timed else float('nan'):>10.2f} "
                         f"{difference if timed else float('nan'):>+11.2f}{verdict}")
    lines.append(f"largest difference at one port: {largest[0]:.2f} ps ({largest[1] or 'none'})")
    lines.append(f"{args.label}: {'FAIL' if misses else 'PASS'}")
    report = "\n".join(lines) + "\n"
    with open(args.output, "w") as out:
        out.write(report)
    sys.stdout.write(report)
    sys.exit(1 if misses else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make_shell = commands.add_parser("shell", help="one-instance netlist and port constraints")
    make_shell.add_argument("--netlist", required=True, help="the level's netlist")
    make_shell.add_argument("--level", required=True)
    make_shell.add_argument("--applied", required=True, help="SDC written by the netlist session")
    make_shell.add_argument("prefix")
    check = commands.add_parser("compare", help="boundary slacks of netlist and view")
    check.add_argument("--netlist", required=True)
    check.add_argument("--view", required=True)
    check.add_argument("--ports", required=True)
    check.add_argument("--tolerance", type=float, required=True, help="ps")
    check.add_argument("--label", required=True)
    check.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    shell(args) if args.command == "shell" else compare(args)


if __name__ == "__main__":
    main()
