#!/usr/bin/env python3
"""Power split of a sign-off power run, duty of every macro port on its workload, and dce_lp's expected power."""

import argparse
import glob
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_budget import Library, seq_library  # noqa: E402

ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}
KINDS = (
    ("hash read", r"^u_hash/", "rclk"),
    ("hash write", r"^u_hash/", "wclk"),
    ("history read", r"^u_history/", "rclk"),
    ("history write", r"^u_history/", "wclk"),
    ("literal tables", r"^u_encode/", "clk"),
    ("slot memories", r"^u_buffer/", "clk"),
)
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
TOLERANCE_MW = 0.01
GATED_TOLERANCE = 0.001


class Failure(Exception):
    pass


def read_activity(path):
    activity = {}
    with open(path) as file:
        for line in file:
            found = ACTIVITY.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def pin_activity(activity, path, pin):
    found = activity.get(pin.replace("/", "."))
    if found is None:
        raise Failure(f"{path}: no activity on {pin}")
    return found


def tcl_variable(path, name):
    with open(path) as file:
        found = re.search(rf'^set ::so::{name} "([^"]*)"', file.read(), re.M)
    if not found:
        raise Failure(f"{path}: no ::so::{name}")
    return found.group(1)


def read_instances(path):
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            raise Failure(f"{path}: unexpected header {header}")
        for line in file:
            name, cell, *figures = line.rstrip("\n").split("\t")
            yield name, cell, [float(x) * 1e3 for x in figures]


def estimates(folder, limits):
    """SRAM estimates per macro (mW) from the limits file the run was made with."""
    if limits is None:
        report = json.load(open(os.path.join(folder, "..", "report.json")))
        root = os.path.normpath(os.path.join(folder, "..", "..", "..", ".."))
        configuration = tomllib.load(open(os.path.join(root, "signoff", report["name"] + ".toml"), "rb"))
        limits = os.path.join(root, configuration["include"])
    with open(limits, "rb") as file:
        table = tomllib.load(file).get("power", {}).get("macro_mw", {})
    if not table:
        raise Failure(f"{limits}: no [power] macro_mw table")
    return limits, table


def kind_of(instance, clock):
    for kind, pattern, pin in KINDS:
        if clock == pin and re.match(pattern, instance):
            return kind
    raise Failure(f"no port kind for {instance}/{clock}")


def clock_energy(library, cell):
    """Internal energy per edge of each clock pin of a macro view, in pJ."""
    energies = {}
    for pin in library.cell(cell).find("pin"):
        if pin.value("clock", "false") != "true":
            continue
        edges = [library.lookup(table, input_transition_time=0.0) for power in pin.find("internal_power")
                 for table in power.groups if table.kind in ("rise_power", "fall_power")]
        energies[pin.args[0]] = sum(edges) / len(edges) * library.energy_fj / 1e3
    return energies


def gate_power(cell, duty, frequency, load_ff):
    """One clock gate at TT: internal, switching of its gated net, and leakage (mW)."""
    library = seq_library(cell, "TT")
    group = library.cell(cell)
    volts = float(library.group.value("nom_voltage"))

    def cycle_energy(enabled):
        total = 0.0
        for pin in (group.one("pin", "GCLK"), group.one("pin", "CLK")):
            for power in pin.find("internal_power"):
                if power.value("related_pg_pin", "VDD") != "VDD" or not holds(power.value("when", "1"), enabled):
                    continue
                for table in power.groups:
                    total += library.lookup(table, input_transition_time=20.0, total_output_net_capacitance=load_ff)
        return total * library.energy_fj

    internal = frequency * (duty * cycle_energy(True) + (1 - duty) * cycle_energy(False)) * 1e-12
    switching = duty * frequency * load_ff * 1e-15 * volts ** 2 * 1e3
    leakage = [float(g.value("value")) for g in group.find("leakage_power")
               if "when" not in g.attrs and g.value("related_pg_pin") == "VDD"][0]
    leakage *= {"1pW": 1e-9, "1nW": 1e-6, "1uW": 1e-3}[library.group.value("leakage_power_unit")]
    return internal, switching, leakage


def holds(condition, enabled):
    """A when condition with ENA given, SE low, and either phase of CLK and GCLK allowed."""
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\bnot\s+(CLK|GCLK)\b", "True", expression)
    expression = re.sub(r"\b(CLK|GCLK)\b", "True", expression)
    expression = re.sub(r"\bENA\b", str(enabled), expression)
    expression = re.sub(r"\bSE\b", "False", expression)
    if not re.fullmatch(r"(\s|True|False|and|or|not|1|\(|\))+", expression):
        raise Failure(f"cannot read the when condition {condition}")
    return eval(expression)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="the power folder of a sign-off run (build/signoff/NAME/power)")
    parser.add_argument("--limits", help="limits file with the SRAM estimates (default: the run's configuration)")
    parser.add_argument("--gate", default="ICGx4_ASAP7_75t_L", help="clock gate cell for the expected power")
    parser.add_argument("--wire", type=float, default=0.6, help="wire on each gated and hookup clock net, fF")
    parser.add_argument("--hookup", default="clkbuf_macro_", help="name prefix of the macro clock hookup cells")
    parser.add_argument("--instances", action="store_true", help="list every port, not only the kinds")
    args = parser.parse_args()

    folder = os.path.normpath(args.power)
    power_tcl = os.path.join(folder, "power.tcl")
    activity_path = tcl_variable(power_tcl, "annotate")
    activity = read_activity(activity_path)
    limits, sram = estimates(folder, args.limits)
    report = json.load(open(os.path.join(folder, "..", "report.json")))
    signed_off = report["figures"]["power_mw"]

    run_cmd = os.path.join(os.path.dirname(activity_path), "run.log.cmd")
    workload = " ".join(re.findall(r"\+(test=\S+|period_ns=\S+)", open(run_cmd).read()))
    cycles = re.search(r"^SIGNOFF clock core_clk \S+ (\d+)", open(run_cmd[:-4]).read(), re.M)
    print(f"power run    {folder}")
    print(f"activity     {activity_path} ({workload}, {cycles.group(1) if cycles else '?'} core_clk cycles)")
    print(f"estimates    {limits}")

    libraries = {}
    for path in sorted(glob.glob(os.path.join(folder, "macro*.lib"))):
        library = Library(path)
        libraries[library.group.args[0]] = library
    if not libraries:
        raise Failure(f"{folder}: no macro views")
    frequency = pin_activity(activity, activity_path, "core_clk")[0] / 2

    # power split
    split = dict.fromkeys(("cells", "clock gates", "hookup", "macro clock pins", "macro other", "leakage", "sram"), 0.0)
    ports = []
    hookup_switching, hookups = 0.0, 0
    for name, cell, (internal, switching, leakage, total) in read_instances(os.path.join(folder, "instances.tsv")):
        if cell in libraries:
            clock_total = 0.0
            for clock, energy in clock_energy(libraries[cell], cell).items():
                density, _ = pin_activity(activity, activity_path, f"{name}/{clock}")
                enable = pin_activity(activity, activity_path, f"{name}/{ENABLES[clock]}")
                pin_power = energy * density * 1e-9
                full = energy * 2 * frequency * 1e-9
                ports.append((kind_of(name, clock), name, clock, enable[1], density / (2 * frequency), pin_power, full))
                clock_total += pin_power
            split["macro clock pins"] += clock_total
            split["macro other"] += internal + switching - clock_total
            split["leakage"] += leakage
            if cell not in sram:
                raise Failure(f"{limits}: no SRAM estimate for {cell}")
            split["sram"] += sram[cell]
        elif cell.startswith("ICG"):
            split["clock gates"] += internal + switching
            split["leakage"] += leakage
        elif name.startswith(args.hookup):
            split["hookup"] += internal + switching
            split["leakage"] += leakage
            hookup_switching += switching
            hookups += 1
        else:
            split["cells"] += internal + switching
            split["leakage"] += leakage
    total = sum(split.values())
    if abs(total - signed_off) > TOLERANCE_MW:
        raise Failure(f"the split adds up to {total:.3f} mW, the run signed off {signed_off:.3f} mW")

    labels = {"cells": "standard cells, internal and switching", "clock gates": "clock gates (ICG)",
              "hookup": f"macro clock hookup ({args.hookup}*)", "macro clock pins": "macro views, clock-pin internal",
              "macro other": "macro views, other pins and nets", "leakage": "leakage, cells and macros",
              "sram": "SRAM estimates added per instance"}
    print(f"\n{'Power at TT':44} {'mW':>8} {'share':>6}")
    for key, label in labels.items():
        print(f"{label:44} {split[key]:8.2f} {split[key] / total:6.1%}")
    print(f"{'total (run: ' + format(signed_off, '.2f') + ' mW)':44} {total:8.2f}")

    # duty
    ports.sort(key=lambda port: ([k for k, _, _ in KINDS].index(port[0]), port[1], port[2]))
    if args.instances:
        print(f"\n{'instance':44} {'pin':5} {'enable':>6} {'clocked':>7} {'pin mW':>7}")
        for kind, name, clock, duty, clocked, pin_power, _ in ports:
            print(f"{name:44} {clock:5} {duty:6.1%} {clocked:7.1%} {pin_power:7.3f}")
    print(f"\n{'Port kind':16} {'pins':>4} {'mean duty':>9} {'min':>6} {'max':>6} {'clocked':>7} "
          f"{'pins mW':>7} {'gated mW':>8}")
    for kind, _, _ in KINDS:
        group = [port for port in ports if port[0] == kind]
        duties = [port[3] for port in group]
        print(f"{kind:16} {len(group):4d} {sum(duties) / len(group):9.1%} {min(duties):6.1%} {max(duties):6.1%} "
              f"{sum(port[4] for port in group) / len(group):7.1%} {sum(port[5] for port in group):7.2f} "
              f"{sum(port[3] * port[6] for port in group):8.2f}")
    duties = [port[3] for port in ports]
    gated = sum(port[3] * port[6] for port in ports)
    print(f"{'all':16} {len(ports):4d} {sum(duties) / len(ports):9.1%} {min(duties):6.1%} {max(duties):6.1%} "
          f"{sum(port[4] for port in ports) / len(ports):7.1%} {split['macro clock pins']:7.2f} {gated:8.2f}")

    # expected power with a gate on every macro clock pin
    if any(port[4] < 0.999 for port in ports):
        apart = [port for port in ports if abs(port[4] - port[3]) > GATED_TOLERANCE]
        for kind, name, clock, duty, clocked, *_ in apart:
            print(f"{name}/{clock} is clocked in {clocked:.2%} of cycles, its enable is high in {duty:.2%}")
        if apart:
            raise Failure(f"{len(apart)} gated clock pins do not follow their enables")
        print(f"\nEvery macro clock pin is clocked in its enable's share of cycles (within {GATED_TOLERANCE:.1%}).")
        return 0
    # The hookup buffers stay in front of the gates, so their nets now carry the gates' clock inputs.
    pin_ff = max(float(library.cell(cell).one("pin", clock).value("capacitance")) * library.cap_ff
                 for cell, library in libraries.items() for clock in clock_energy(library, cell))
    gate_library = seq_library(args.gate, "TT")
    clock_input_ff = float(gate_library.cell(args.gate).one("pin", "CLK").value("capacitance")) * gate_library.cap_ff
    volts = float(gate_library.group.value("nom_voltage"))
    hookup_nets = (len(ports) * clock_input_ff + hookups * args.wire) * 1e-15 * volts ** 2 * frequency * 1e3
    gates = [0.0, 0.0, 0.0]
    for port in ports:
        for part, figure in enumerate(gate_power(args.gate, port[3], frequency, pin_ff + args.wire)):
            gates[part] += figure
    expected = total - split["macro clock pins"] + gated - hookup_switching + hookup_nets + sum(gates)
    print(f"\nExpected with {args.gate} on each of the {len(ports)} macro clock pins, at the run's duties")
    print(f"{'run total':44} {total:8.2f}")
    print(f"{'less the clock pins as run':44} {-split['macro clock pins']:8.2f}")
    print(f"{'clock pins at their enable duty':44} {gated:8.2f}")
    print(f"{'less the hookup nets as run':44} {-hookup_switching:8.2f}")
    print(f"{'hookup nets to the gates':44} {hookup_nets:8.2f}")
    print(f"{'gates: internal, gated nets, leakage':44} {sum(gates):8.2f}"
          f"  ({gates[0]:.3f}, {gates[1]:.3f}, {gates[2]:.5f})")
    print(f"{'expected':44} {expected:8.2f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, LookupError, ValueError) as error:
        print(f"duty: {error}", file=sys.stderr)
        sys.exit(1)
