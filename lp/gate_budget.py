#!/usr/bin/env python3
"""Clock gate options for the macro clock pins of dce_lp, from the kit's NLDM Liberty."""

import argparse
import gzip
import os
import re
import sys

NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
SEQ = "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
INVBUF = "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"
FLAVOURS = {"R": "RVT", "L": "LVT"}
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x128")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
UNIT = {"f": 1e-3, "p": 1.0, "n": 1e3}


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.groups = {}, []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.args[:1] == [name])]

    def one(self, kind, name=None):
        found = self.find(kind, name)
        if len(found) != 1:
            raise LookupError(f"{self.kind} {self.args}: {len(found)} {kind} groups named {name}")
        return found[0]

    def value(self, name, default=None):
        found = self.attrs.get(name)
        if found is None:
            if default is None:
                raise LookupError(f"{self.kind} {self.args}: no attribute {name}")
            return default
        return found[0] if len(found) == 1 else found


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    at = 0

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def block(group):
        nonlocal at
        while at < len(tokens) and tokens[at] != "}":
            name = tokens[at]
            at += 1
            if tokens[at] == ":":
                group.attrs.setdefault(name, []).append(word(tokens[at + 1]))
                at += 2
            elif tokens[at] == "(":
                close = tokens.index(")", at)
                args = [word(t) for t in tokens[at + 1:close] if t != ","]
                at = close + 1
                if at < len(tokens) and tokens[at] == "{":
                    child = Group(name, args)
                    at += 1
                    block(child)
                    at += 1
                    group.groups.append(child)
                else:
                    group.attrs.setdefault(name, []).append(args)
            if at < len(tokens) and tokens[at] == ";":
                at += 1

    top = Group("file", [])
    block(top)
    return top.groups[0]


class Library:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            self.group = parse(file.read())
        self.time_ps = UNIT[self.group.value("time_unit").strip("1")[0]]
        load_unit = self.group.value("capacitive_load_unit")
        self.cap_ff = float(load_unit[0]) * UNIT[load_unit[1][0].lower()] * 1e3
        # Liberty gives internal energy in the load unit times the voltage unit squared (1 V here).
        self.energy_fj = self.cap_ff
        self.templates = {g.args[0]: g for g in self.group.groups if g.kind.endswith("_template")}

    def cell(self, name):
        return self.group.one("cell", name)

    def max_transition_ps(self):
        return float(self.group.value("default_max_transition")) * self.time_ps

    def lookup(self, table, **axes):
        """Table value by the template's variable names, interpolated and extrapolated as STA does."""
        values = numbers(table, "values")
        if table.args[0] == "scalar":
            return values[0][0]
        template = self.templates[table.args[0]]
        variables = [template.value(f"variable_{n}") for n in (1, 2) if f"variable_{n}" in template.attrs]
        indexes = [numbers(table, f"index_{n}")[0] for n in range(1, len(variables) + 1)]
        points = [axes[v] for v in variables]
        if len(variables) == 1:
            return interpolate(indexes[0], points[0], values[0] if len(values) == 1 else [v[0] for v in values])
        column = [interpolate(indexes[1], points[1], row) for row in values]
        return interpolate(indexes[0], points[0], column)


def numbers(group, name):
    return [[float(x) for x in row.split(",")] for row in group.attrs[name][0]]


def interpolate(index, x, values):
    if len(index) == 1:
        return values[0]
    i = max(0, min(len(index) - 2, sum(1 for point in index if point <= x) - 1))
    share = (x - index[i]) / (index[i + 1] - index[i])
    return values[i] + share * (values[i + 1] - values[i])


def arc(pin, related, kinds):
    return [t for t in pin.find("timing")
            if t.value("related_pin") == related and t.value("timing_type", "combinational") in kinds]


def drive(library, cell_name, input_pin, output_pin, slew_ps, load_ff):
    """Worst rise and fall delay and transition of one arc, in ps."""
    cell = library.cell(cell_name)
    pin = cell.one("pin", output_pin)
    axes = {"input_net_transition": slew_ps / library.time_ps, "total_output_net_capacitance": load_ff / library.cap_ff}
    found = {}
    for timing in arc(pin, input_pin, ("combinational", "combinational_rise", "combinational_fall")):
        for table in timing.groups:
            figure = library.lookup(table, **axes) * library.time_ps
            found[table.kind] = max(found.get(table.kind, 0.0), figure)
    input_cap = float(cell.one("pin", input_pin).value("capacitance")) * library.cap_ff
    return {"rise": found["cell_rise"], "fall": found["cell_fall"], "rise_slew": found["rise_transition"],
            "fall_slew": found["fall_transition"], "input_ff": input_cap, "area": float(cell.value("area"))}


def constraint(library, cell_name, pin_name, clock_pin, kind, data_slew_ps, clock_slew_ps):
    """Worst of the rise and fall constraint over the arcs of one kind (setup_rising, hold_rising)."""
    pin = library.cell(cell_name).one("pin", pin_name)
    axes = {"constrained_pin_transition": data_slew_ps / library.time_ps,
            "related_pin_transition": clock_slew_ps / library.time_ps}
    return max(library.lookup(table, **axes) * library.time_ps
               for timing in arc(pin, clock_pin, (kind,)) for table in timing.groups)


def slew_span(library):
    return float(library.group.value("slew_upper_threshold_pct_rise")) - \
        float(library.group.value("slew_lower_threshold_pct_rise"))


def macro_clock_pins(lib_folder, kit_span):
    """Clock pins of the macro views: capacitance (fF) and the view's own slew limit in the kit's thresholds (ps)."""
    pins = {}
    for macro in MACROS:
        library = Library(os.path.join(lib_folder, f"{macro}.lib"))
        limit = library.max_transition_ps() * kit_span / slew_span(library)
        for pin in library.cell(macro).find("pin"):
            if pin.value("clock", "false") == "true":
                pins[f"{macro}/{pin.args[0]}"] = (float(pin.value("capacitance")) * library.cap_ff, limit)
    return pins


def options():
    for flavour in FLAVOURS:
        for size in (1, 2, 3, 4, 5):
            yield f"ICGx{size}_ASAP7_75t_{flavour}"


def chain(first, second):
    return {"rise": first["rise"] + second["rise"], "fall": first["fall"] + second["fall"],
            "rise_slew": second["rise_slew"], "fall_slew": second["fall_slew"], "input_ff": first["input_ff"],
            "area": first["area"] + second["area"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tap-slew", type=float, default=55.0,
                        help="slew at the tap in ps (revision A's worst hookup tap at SS is 55 ps)")
    parser.add_argument("--wire", type=float, nargs="+", default=[5.0, 10.0], help="wire on the gated net, fF")
    parser.add_argument("--hookup-wire", type=float, default=0.6,
                        help="wire of revision A's hookup nets, fF (0.3 to 0.6 fF in release 1.2)")
    parser.add_argument("--limit", type=float, default=320.0, help="the kit's slew limit, ps")
    parser.add_argument("--enable-slew", type=float, default=65.0, help="slew at the gate enable, ps")
    parser.add_argument("--macro-libs", default=NLDM, help="folder of the macros' Liberty views")
    parser.add_argument("--corner", default="SS", choices=("SS", "TT", "FF"))
    args = parser.parse_args()
    corner = args.corner

    buffer_library = Library(os.path.join(NLDM, INVBUF.format(vt="LVT", corner=corner)))
    buffer = "BUFx8_ASAP7_75t_L"
    pins = macro_clock_pins(args.macro_libs, slew_span(buffer_library))
    print("Macro clock pins (Liberty, TT view)")
    print(f"{'pin':28} {'cap fF':>6} {'own slew limit, 10-90 ps':>25}")
    for name, (cap, limit) in pins.items():
        print(f"{name:28} {cap:6.2f} {limit:25.0f}")
    pin_ff = max(cap for cap, _ in pins.values())
    view_limit = min(limit for _, limit in pins.values())

    # revision A's hookup: one BUFx8 per macro, on one clock pin (RAM) or two (register file)
    hookup = {count: drive(buffer_library, buffer, "A", "Y", args.tap_slew, count * pin_ff + args.hookup_wire)
              for count in (1, 2)}
    print(f"\nRevision A's hookup at {corner}, tap slew {args.tap_slew:.0f} ps, {args.hookup_wire} fF of wire")
    for count, figures in hookup.items():
        print(f"{buffer} on {count} pin{'s' if count > 1 else ''}: rise {figures['rise']:.1f} ps, "
              f"slew {figures['rise_slew']:.1f} ps")

    libraries = {cell: seq_library(cell, corner) for cell in options()}
    first_cell = "ICGx1_ASAP7_75t_R"
    buffer_ff = drive(buffer_library, buffer, "A", "Y", args.tap_slew, 1.0)["input_ff"]
    print(f"\n{corner}, tap slew {args.tap_slew:.0f} ps, one macro clock pin ({pin_ff:.0f} fF) plus wire. Tap move: "
          f"revision A's buffer in front of the gates, against its delay on 1 pin (RAM) or 2 pins (register file). "
          f"Behind: the gate's delay and slew behind that buffer")
    print(f"{'option':38} {'wire':>4} {'um2':>5} {'CLK fF':>6} {'rise':>6} {'fall':>6} {'r slew':>6} {'f slew':>6} "
          f"{'<' + format(args.limit, '.0f'):>5} {'<' + format(view_limit, '.0f'):>5} {'move RAM':>8} {'move RF':>7} "
          f"{'behind':>6} {'b slew':>6}")
    for wire in args.wire:
        load = pin_ff + wire
        rows = []
        for cell in options():
            gate = drive(libraries[cell], cell, "CLK", "GCLK", args.tap_slew, load)
            moves = []
            for count in (1, 2):
                ahead = drive(buffer_library, buffer, "A", "Y", args.tap_slew, count * gate["input_ff"] + args.hookup_wire)
                behind = drive(libraries[cell], cell, "CLK", "GCLK", ahead["rise_slew"], load)
                moves.append(ahead["rise"] + behind["rise"] - hookup[count]["rise"])
            rows.append((cell, gate, moves + [behind["rise"], max(behind["rise_slew"], behind["fall_slew"])]))
        first = drive(libraries[first_cell], first_cell, "CLK", "GCLK", args.tap_slew, buffer_ff + 1.0)
        second = drive(buffer_library, buffer, "A", "Y", max(first["rise_slew"], first["fall_slew"]), load)
        both = chain(first, second)
        rows.append((f"{first_cell} + {buffer}", both,
                     [both["rise"] - hookup[count]["rise"] for count in (1, 2)] + [float("nan")] * 2))
        for cell, figures, moves in rows:
            slew = max(figures["rise_slew"], figures["fall_slew"])
            print(f"{cell:38} {wire:4.1f} {figures['area']:5.3f} {figures['input_ff']:6.2f} {figures['rise']:6.1f} "
                  f"{figures['fall']:6.1f} {figures['rise_slew']:6.1f} {figures['fall_slew']:6.1f} "
                  f"{'yes' if slew <= args.limit else 'NO':>5} {'yes' if slew <= view_limit else 'NO':>5} "
                  f"{moves[0]:8.1f} {moves[1]:7.1f} {moves[2]:6.1f} {moves[3]:6.1f}")

    print(f"\nICG enable at {corner} (ENA to CLK, enable slew {args.enable_slew:.0f} ps), clock slew {args.tap_slew:.0f} ps "
          f"at a tap, or that of the hookup buffer on two gates")
    print(f"{'cell':22} {'setup ps':>8} {'hold ps':>8} {'behind: slew':>12} {'setup':>6} {'hold':>6}")
    for cell in options():
        clock_ff = float(libraries[cell].cell(cell).one("pin", "CLK").value("capacitance")) * libraries[cell].cap_ff
        behind = drive(buffer_library, buffer, "A", "Y", args.tap_slew, 2 * clock_ff + args.hookup_wire)["rise_slew"]
        figures = [constraint(libraries[cell], cell, "ENA", "CLK", kind, args.enable_slew, clock_slew)
                   for clock_slew in (args.tap_slew, behind) for kind in ("setup_rising", "hold_rising")]
        print(f"{cell:22} {figures[0]:8.1f} {figures[1]:8.1f} {behind:12.1f} {figures[2]:6.1f} {figures[3]:6.1f}")
    return 0


def seq_library(cell, corner):
    flavour = cell.rsplit("_", 1)[1]
    return Library(os.path.join(NLDM, SEQ.format(vt=FLAVOURS[flavour], corner=corner)))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, LookupError, ValueError) as error:
        print(f"gate_budget: {error}", file=sys.stderr)
        sys.exit(1)
