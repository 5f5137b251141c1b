#!/usr/bin/env python3
"""Power of a routed layout by unit, cell kind and register group, with the registers' activity.

Reads sign-off's power/instances.tsv and activity/activity.tcl of one run, and the routed DEF for
the clock nets and the clock that reaches each register.
"""
import argparse
import collections
import re
import sys

CLOCK_PORTS = {"core_clk": 128e6, "lane_clk0": 40e6, "lane_clk1": 40e6, "lane_clk2": 40e6,
               "lane_clk3": 40e6, "pclk": 50e6}
OUTPUT_PINS = ("X", "Y", "GCLK", "Q")
CLOCK_INPUTS = ("A", "CLK", "A0")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    instances = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        total_column = header.index("total_w")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: unparsed line {line.strip()}")
            instances[fields[0]] = (fields[1], float(fields[total_column]))
    return instances


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as file:
        for line in file:
            if not line.startswith("set "):
                continue
            found = pattern.match(line.rstrip("\n"))
            if not found:
                fail(f"{path}: unparsed line {line.strip()}")
            name = found.group(1).replace("\\", "")
            rates[name] = float(found.group(2))
    return rates


def read_clock_nets(path):
    """Driver and loads of every net, and which nets are clock nets."""
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    drivers, inputs, clock_nets, port_nets = {}, {}, set(), {}
    in_nets = False
    statement = ""
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                statement = stripped
            elif statement and not stripped.startswith(("+ ROUTED", "NEW", "+ SHAPE")):
                statement += " " + stripped
            if statement and ("+ " in statement or statement.endswith(";")):
                name = statement[2:].split()[0].replace("\\", "")
                head = statement.split("+ ")[0]
                for instance, pin in connection.findall(head):
                    instance = instance.replace("\\", "")
                    if instance == "PIN":
                        port_nets[name] = pin
                    elif pin in OUTPUT_PINS:
                        drivers[name] = instance
                    else:
                        inputs[(instance, pin)] = name
                if "USE CLOCK" in statement:
                    clock_nets.add(name)
                statement = ""
    return drivers, inputs, clock_nets, port_nets


def root_clock(net, drivers, inputs, port_nets):
    """The clock port that a clock net comes from, through buffers, gates and muxes (first input)."""
    for _ in range(64):
        if net in port_nets:
            return port_nets[net]
        driver = drivers.get(net)
        if driver is None:
            return None
        for pin in CLOCK_INPUTS:
            if (driver, pin) in inputs:
                net = inputs[(driver, pin)]
                break
        else:
            return None
    return None


def unit_of(instance):
    if "." not in instance:
        return "top"
    first = instance.split(".")[0]
    second = instance.split(".")[1] if first.startswith("g_") else first
    return re.sub(r"\[\d+\]", "[*]", second if first.startswith("g_") else first)


def group_of(instance):
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(\[\*\])+$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--groups", type=int, default=40, help="register groups listed")
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    rates = read_activity(arguments.activity)
    drivers, inputs, clock_nets, port_nets = read_clock_nets(arguments.def_file)
    if not clock_nets:
        fail(f"{arguments.def_file}: no clock net found")

    total = sum(power for _, power in instances.values())
    kinds = collections.Counter()
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    groups = collections.defaultdict(lambda: {"bits": 0, "power": 0.0, "clocked": 0.0, "loads": 0.0,
                                              "most": 0.0, "clock": None})
    unclocked = 0
    for instance, (cell, power) in instances.items():
        is_macro = cell.startswith("RM_")
        is_register = "dfrbp" in cell or cell.startswith("sg13g2_dll")
        if is_macro:
            kind = "memories"
        elif is_register:
            kind = "flip-flops and latches"
        elif cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")) or power == 0.0:
            kind = "fill, taps and ties"
        else:
            kind = None
        if kind is None:
            kind = "other logic"
        kinds[kind] += power
        unit = units[unit_of(instance)]
        if is_register:
            unit[0] += 1
            unit[1] += power
        elif kind == "other logic":
            unit[3] += power
        if not is_register:
            continue

        clock_net = inputs.get((instance, "CLK")) or inputs.get((instance, "GATE_N")) or inputs.get((instance, "GATE"))
        clock = root_clock(clock_net, drivers, inputs, port_nets) if clock_net else None
        frequency = CLOCK_PORTS.get(clock)
        clock_rate = rates.get(instance + ".CLK", rates.get(instance + ".GATE_N"))
        output_rate = rates.get(instance + ".Q")
        group = groups[group_of(instance)]
        group["bits"] += 1
        group["power"] += power
        if frequency is None or clock_rate is None or output_rate is None:
            unclocked += 1
            continue
        group["clock"] = clock
        group["clocked"] += clock_rate / 2 / frequency
        group["loads"] += output_rate / frequency
        group["most"] = max(group["most"], output_rate / frequency)

    # clock network: every cell that drives a clock net, other than the registers
    clock_power = collections.Counter()
    tree_cells = collections.defaultdict(lambda: [0, 0.0])
    for net in clock_nets:
        driver = drivers.get(net)
        if driver is None or driver not in instances:
            continue
        cell, power = instances[driver]
        if "dfrbp" in cell or cell.startswith("RM_"):
            continue
        root = root_clock(net, drivers, inputs, port_nets)
        tree_cells[(str(root), cell)][0] += 1
        tree_cells[(str(root), cell)][1] += power
        if "dlygate" in cell:
            clock_power["delay cells"] += power
        elif "lgcp" in cell:
            clock_power["clock gates"] += power
        elif "mux" in cell:
            clock_power["clock multiplexers"] += power
        else:
            clock_power["buffers and inverters"] += power
    kinds["other logic"] -= sum(clock_power.values())
    kinds["clock network"] = sum(clock_power.values())

    print(f"total {total * 1e3:.2f} mW over {len(instances)} instances; "
          f"{unclocked} registers with no clock port or activity traced")
    print()
    print("By kind (mW)")
    for kind, power in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"  {kind:28s} {power * 1e3:8.2f}")
    for kind, power in sorted(clock_power.items(), key=lambda item: -item[1]):
        print(f"    clock {kind:22s} {power * 1e3:8.2f}")
    print()
    print("Clock network by clock and cell: count, mW")
    for (root, cell), (count, power) in sorted(tree_cells.items(), key=lambda item: -item[1][1]):
        print(f"  {root:10s} {cell:24s} {count:6d} {power * 1e3:8.3f}")
    print()
    print("By unit: registers, their mW, other logic mW (clock network at the top level)")
    for unit, (count, register_power, _, logic_power) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"  {unit:24s} {count:6d} {register_power * 1e3:8.2f} {logic_power * 1e3:8.2f}")
    print()
    print("Register groups: bits, mW, clock, clocked share, load share per bit (mean, most)")
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    for name, group in ranked[:arguments.groups]:
        bits = group["bits"]
        print(f"  {name:60s} {bits:5d} {group['power'] * 1e3:7.3f} {str(group['clock']):10s} "
              f"{group['clocked'] / bits:6.3f} {group['loads'] / bits:7.4f} {group['most']:7.4f}")
    rest = ranked[arguments.groups:]
    print(f"  {len(rest)} smaller groups: {sum(g['bits'] for _, g in rest)} bits, "
          f"{sum(g['power'] for _, g in rest) * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
