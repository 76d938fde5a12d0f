# Verilog models of a netlist's kit cells, made from the kit's Liberty

import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_VTS = ["LVT", "RVT", "SLVT"]
MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tb", "models")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.)?", re.M)
BRACES = re.compile(r"[{}]")
HEADER = re.compile(r"(\w+)\s*\(([^)]*)\)\s*$")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;]*?)\s*;", re.S)


class ModelError(Exception):
    pass


def liberty_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    found = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            found += sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
    if not found:
        raise ModelError(f"no Liberty under {platform} (is FLOW_HOME set?)")
    return found


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def split_groups(body):
    """Top-level groups of a Liberty body as (kind, name, text), and the text outside them."""
    groups = []
    outside = []
    depth = 0
    start = 0
    header = None
    for brace in BRACES.finditer(body):
        if brace.group() == "{":
            if depth == 0:
                before = body[start:brace.start()]
                match = HEADER.search(before)
                outside.append(before[:match.start()] if match else before)
                header = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                start = brace.end()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                groups.append((header[0], header[1], body[start:brace.start()]))
                start = brace.end()
    outside.append(body[start:])
    return groups, "".join(outside)


def attributes(text):
    _, outside = split_groups(text)
    outside = re.sub(r"\\\s*\n", " ", outside)
    return {name: value.strip('"') for name, value in ATTRIBUTE.findall(outside)}


def cell_bodies(names):
    """Text of each named cell's group, from the first Liberty file that holds it."""
    wanted = set(names)
    bodies = {}
    for path in liberty_files():
        if not wanted - bodies.keys():
            break
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in bodies:
                continue
            depth = 1
            for brace in BRACES.finditer(text, match.end()):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    bodies[name] = text[match.end():brace.start()]
                    break
    return bodies


def expression(function):
    """A Liberty function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ModelError(f"cannot read the function '{function}'")
    out = []
    previous = None
    for token in tokens:
        starts_operand = token in ("(", "!") or re.match(r"\w", token)
        ends_operand = previous is not None and (previous == ")" or re.match(r"\w", previous))
        if starts_operand and ends_operand:
            out.append(" & ")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append(token)
        previous = token
    return "".join(out)


def cell_model(name, body):
    groups, _ = split_groups(body)
    cell_attributes = attributes(body)
    inputs = []
    outputs = []
    lines = []
    gate_pins = {}
    for kind, pin, text in groups:
        if kind != "pin":
            continue
        pin_attributes = attributes(text)
        direction = pin_attributes.get("direction")
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
            if pin_attributes.get(role) == "true":
                gate_pins[role] = pin
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
            function = pin_attributes.get("function") or pin_attributes.get("state_function")
            if function is None:
                raise ModelError(f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    for kind, states, text in groups:
        if kind not in ("ff", "latch", "statetable"):
            continue
        group_attributes = attributes(text)
        if kind == "statetable":
            gating = cell_attributes.get("clock_gating_integrated_cell")
            if gating != "latch_posedge_precontrol" or len(gate_pins) != 3:
                raise ModelError(f"{name} is a clock gate of kind {gating}, which has no model here")
            state = states.split(",")[-1].strip().strip('"')
            clock, enable, test = (gate_pins[role] for role in
                                   ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"))
            lines[:0] = [f"  reg {state};", "  always @* begin",
                         f"    if ({clock} === 1'b0) {state} = {enable} | {test};",
                         f"    else if ({clock} !== 1'b1 && {state} !== ({enable} | {test})) {state} = 1'bx;",
                         "  end"]
            continue
        for unsupported in ("clear", "preset", "clear_preset_var1"):
            if unsupported in group_attributes:
                raise ModelError(f"{name} has a {kind} with {unsupported}, which has no model here")
        state, inverse = [part.strip().strip('"') for part in states.split(",")]
        declarations = [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        if kind == "ff":
            # A clock edge to or from X loads the next state only where it equals the old one,
            # so that a gated clock with an unknown enable gives X and not a clean load.
            clock = group_attributes["clocked_on"].replace(" ", "")
            clock_level = f"~{clock[1:]}" if clock.startswith("!") else clock
            next_state = expression(group_attributes["next_state"])
            declarations += [f"  wire clock_level = {clock_level};", "  reg clock_last;",
                             "  always @(clock_level) begin",
                             "    if (clock_last === 1'b0 && clock_level === 1'b1)",
                             f"      {state} <= {next_state};",
                             "    else if (clock_last !== 1'b1 && clock_level !== 1'b0 && clock_last !== clock_level)",
                             f"      {state} <= ({state} === ({next_state})) ? {state} : 1'bx;",
                             "    clock_last = clock_level;", "  end"]
        else:
            enable = expression(group_attributes["enable"])
            data = expression(group_attributes["data_in"])
            declarations += ["  always @* begin",
                             f"    if (({enable}) === 1'b1) {state} = {data};",
                             f"    else if (({enable}) !== 1'b0 && {state} !== {data}) {state} = 1'bx;",
                             "  end"]
        lines[:0] = declarations
    ports = [f"  input {pin}" for pin in inputs] + [f"  output {pin}" for pin in outputs]
    return "\n".join([f"module {name} (", ",\n".join(ports), ");"] + lines + ["endmodule", ""])


def macro_model(path, stub):
    """The project's macro model, or with stub a module of the same ports whose outputs are 0."""
    text = open(path).read()
    if not stub:
        return text
    header = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S).group()
    outputs = re.findall(r"output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header)
    return "\n".join([header] + [f"  assign {name} = '0;" for name in outputs] + ["endmodule", ""])


def netlist_masters(path):
    masters = {}
    for master, _, first in INSTANCE.findall(open(path).read()):
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        masters[master] = masters.get(master, False) or first != ")"
    return masters


def main():
    parser = argparse.ArgumentParser(description="kit cell models for a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--stub-macros", action="store_true", help="macros with constant outputs")
    args = parser.parse_args()

    masters = netlist_masters(args.netlist)
    macros = {os.path.basename(path)[:-3]: path for path in glob.glob(os.path.join(MODEL_DIR, "*.sv"))
              if "_ASAP7_" not in path}
    bodies = cell_bodies([name for name in masters if name not in macros])
    models = []
    for name, connected in sorted(masters.items()):
        if name in macros:
            models.append(macro_model(macros[name], args.stub_macros))
        elif name in bodies:
            models.append(cell_model(name, bodies[name]))
        elif not connected:
            # Taps, fill and decaps have only supply pins, which the netlist leaves out.
            models.append(f"module {name} ();\nendmodule\n")
        else:
            raise ModelError(f"no Liberty cell and no model for {name}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(models))
    print(f"cell models: {len(models)} masters written to {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (ModelError, OSError, KeyError) as error:
        print(f"cell models could not be made: {error}")
        sys.exit(2)
