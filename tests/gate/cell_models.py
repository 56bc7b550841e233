#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Generates four-state ASAP7 cell models from the Liberty
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

FAMILIES = ("AO", "OA", "INVBUF", "SEQ", "SIMPLE")
THRESHOLDS = ("RVT", "LVT", "SLVT")

# Statetable of the kit's clock gates, whitespace removed
ICG_TABLE = "LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N"

GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;[\s}]*$")
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")
WANTED = {
    "direction", "function", "clocked_on", "next_state", "clear", "preset",
    "clear_preset_var1", "clear_preset_var2", "enable", "data_in",
    "clock_gating_integrated_cell", "state_function", "table", "internal_node",
}


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty reading
# ============================================================================

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def logical_lines(handle):
    pending = ""
    for line in handle:
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield pending + line
        pending = ""
    if pending:
        yield pending


def read_cells(path):
    cells = {}
    stack = []
    cell = None
    target = None
    with open_text(path) as handle:
        for line in logical_lines(handle):
            if "/*" in line and "*/" in line:
                line = re.sub(r"/\*.*?\*/", "", line)
            opened = GROUP_OPEN.match(line)
            if opened:
                kind = opened.group(1)
                arguments = [a.strip().strip('"') for a in opened.group(2).split(",")]
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": arguments[0], "pins": [], "groups": [], "attributes": {}}
                    cells[cell["name"]] = cell
                    target = cell["attributes"]
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        pin = {"name": arguments[0], "attributes": {}}
                        cell["pins"].append(pin)
                        target = pin["attributes"]
                    elif kind in ("ff", "latch", "statetable"):
                        group = {"kind": kind, "arguments": arguments, "attributes": {}}
                        cell["groups"].append(group)
                        target = group["attributes"]
                    elif kind in ("bus", "bundle"):
                        raise LibertyError(f"{path}: {cell['name']} has a {kind}, which is not modelled")
                    else:
                        target = None
                else:
                    target = None
                rest = line[opened.end():]
            else:
                rest = line
            attribute = ATTRIBUTE.match(rest)
            if attribute and target is not None and attribute.group(1) in WANTED:
                target[attribute.group(1)] = attribute.group(2).strip('"').strip()
            for _ in range(rest.count("}")):
                if not stack:
                    raise LibertyError(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) == 1:
                    cell = None
                    target = None
                elif len(stack) == 2 and cell is not None:
                    target = cell["attributes"]
    if stack:
        raise LibertyError(f"{path}: unterminated group")
    return cells


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = []
            elif name and len(words) >= 2 and words[0] == "PIN":
                macros[name].append({"name": words[1], "use": "SIGNAL"})
            elif name and len(words) >= 2 and words[0] == "USE" and macros[name]:
                macros[name][-1]["use"] = words[1]
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return macros


# ============================================================================
# Boolean functions
# ============================================================================

def translate(expression, names):
    # Liberty precedence, highest first: ' and !, then ^, then * & and space, then + |
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function '{expression}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = peek()
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{expression}'")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise LibertyError(f"'{token}' in '{expression}' is not a pin or state")
            result = names[token]
        else:
            raise LibertyError(f"unexpected '{token}' in '{expression}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if peek() is not None:
        raise LibertyError(f"trailing '{peek()}' in '{expression}'")
    return result


def single_pin(expression, pins):
    # Clocks, enables and asynchronous controls must be one pin, possibly inverted
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*('?)\s*", expression)
    if not match or match.group(2) not in pins:
        raise LibertyError(f"control '{expression}' is not a single pin")
    inverted = bool(match.group(1)) != bool(match.group(3))
    return match.group(2), inverted


# ============================================================================
# Verilog writing
# ============================================================================

def port_list(inputs, outputs):
    lines = [f"  input  {name}" for name in inputs] + [f"  output {name}" for name in outputs]
    if not lines:
        return ""
    return "(\n" + ",\n".join(lines) + "\n)"


def module_header(name, inputs, outputs):
    ports = port_list(inputs, outputs)
    return f"module {name} {ports};\n" if ports else f"module {name};\n"


def state_value(letter, state):
    values = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}
    if letter not in values:
        raise LibertyError(f"clear_preset_var '{letter}' is not modelled")
    return values[letter]


def merged(state, value):
    return f"(({state} === {value}) ? {state} : 1'bx)"


def combinational_model(cell, inputs, outputs):
    names = {pin: pin for pin in inputs}
    body = []
    for pin in cell["pins"]:
        if pin["attributes"].get("direction") != "output":
            continue
        function = pin["attributes"].get("function")
        if function is None:
            raise LibertyError(f"{cell['name']}: output {pin['name']} has no function")
        body.append(f"  assign {pin['name']} = {translate(function, names)};\n")
    return module_header(cell["name"], inputs, outputs) + "\n" + "".join(body) + "\nendmodule\n"


def flop_model(cell, group, inputs, outputs):
    state, inverse = group["arguments"][:2]
    attributes = group["attributes"]
    names = {pin: pin for pin in inputs}
    clock, clock_inverted = single_pin(attributes["clocked_on"], inputs)
    next_state = translate(attributes["next_state"], names)
    clear = attributes.get("clear")
    preset = attributes.get("preset")
    controls = []
    if clear:
        controls.append(("clear", single_pin(clear, inputs), "1'b0"))
    if preset:
        controls.append(("preset", single_pin(preset, inputs), "1'b1"))
    both = state_value(attributes.get("clear_preset_var1", "X"), state) if clear and preset else None

    def active(control):
        pin, inverted = control[1]
        return f"~{pin}" if inverted else pin

    text = module_header(cell["name"], inputs, outputs) + "\n"
    text += f"  reg  {state};\n"
    text += f"  wire next_state;\n"
    text += f"  wire clock;\n"
    for control in controls:
        text += f"  wire {control[0]};\n"
    text += "\n"
    text += f"  assign next_state = {next_state};\n"
    text += f"  assign clock      = {'~' if clock_inverted else ''}{clock};\n"
    for control in controls:
        text += f"  assign {control[0]:<11}= {active(control)};\n"
    text += "\n"

    # Two-state form
    sensitivity = ["posedge clock"] + [f"posedge {control[0]}" for control in controls]
    text += "`ifdef VERILATOR\n"
    text += f"  always @({' or '.join(sensitivity)}) begin\n"
    keyword = "if"
    if both:
        text += f"    if (clear & preset)\n      {state} <= {both};\n"
        keyword = "else if"
    for control in controls:
        text += f"    {keyword} ({control[0]})\n      {state} <= {control[2]};\n"
        keyword = "else if"
    if controls:
        text += f"    else\n      {state} <= next_state;\n"
    else:
        text += f"    {state} <= next_state;\n"
    text += "  end\n"

    # Four-state form: an unknown clock edge or control merges into X
    text += "`else\n"
    text += "  reg clock_last;\n"
    if controls:
        text += "  reg resolved;\n"
        text += "  integer candidates;\n"
    text += "\n"
    # Clocks are taken to start low: a clock that is already 0 when the block
    # first waits gives no event, and its first rise must still be an edge
    text += "  initial clock_last = 1'b0;\n\n"
    text += f"  always @({' or '.join(['clock'] + [control[0] for control in controls])}) begin\n"
    indent = "    "
    if controls:
        condition = " && ".join(f"{control[0]} === 1'b0" for control in controls)
        text += f"    if ({condition}) begin\n"
        indent = "      "
    text += f"{indent}if (clock_last === 1'b0 && clock === 1'b1)\n"
    text += f"{indent}  {state} <= next_state;\n"
    text += f"{indent}else if (clock_last !== 1'b1 && clock !== 1'b0 && clock_last !== clock)\n"
    text += f"{indent}  {state} <= {merged(state, 'next_state')};\n"
    if controls:
        text += "    end\n"
        if both:
            text += f"    else if (clear === 1'b1 && preset === 1'b1)\n      {state} <= {both};\n"
        for control in controls:
            others = [other for other in controls if other is not control]
            condition = " && ".join([f"{control[0]} === 1'b1"] + [f"{other[0]} === 1'b0" for other in others])
            text += f"    else if ({condition})\n      {state} <= {control[2]};\n"
        # Any control unknown: every outcome that the known controls allow is merged
        outcomes = [(" && ".join(f"{control[0]} !== 1'b1" for control in controls), state)]
        for control in controls:
            others = [other for other in controls if other is not control]
            condition = " && ".join([f"{control[0]} !== 1'b0"] + [f"{other[0]} !== 1'b1" for other in others])
            outcomes.append((condition, control[2]))
        if both:
            outcomes.append((" && ".join(f"{control[0]} !== 1'b0" for control in controls), both))
        text += "    else begin\n"
        text += "      candidates = 0;\n"
        for condition, value in outcomes:
            text += f"      if ({condition}) begin\n"
            text += f"        resolved   = (candidates == 0 || resolved === {value}) ? {value} : 1'bx;\n"
            text += "        candidates = candidates + 1;\n"
            text += "      end\n"
        text += f"      {state} <= resolved;\n"
        text += "    end\n"
    text += "    clock_last = clock;\n"
    text += "  end\n"
    text += "`endif\n\n"
    text += output_assignments(cell, state, inverse)
    return text + "\nendmodule\n"


def latch_model(cell, group, inputs, outputs):
    state, inverse = group["arguments"][:2]
    attributes = group["attributes"]
    if attributes.get("clear") or attributes.get("preset"):
        raise LibertyError(f"{cell['name']}: latch with clear or preset is not modelled")
    names = {pin: pin for pin in inputs}
    enable, enable_inverted = single_pin(attributes["enable"], inputs)
    data = translate(attributes["data_in"], names)

    text = module_header(cell["name"], inputs, outputs) + "\n"
    text += f"  reg  {state};\n"
    text += "  wire enable;\n"
    text += "  wire data;\n\n"
    text += f"  assign enable = {'~' if enable_inverted else ''}{enable};\n"
    text += f"  assign data   = {data};\n\n"
    text += "`ifdef VERILATOR\n"
    text += "  /* verilator lint_off LATCH */\n"
    text += "  always @(*)\n"
    text += "    if (enable)\n"
    text += f"      {state} = data;\n"
    text += "  /* verilator lint_on LATCH */\n"
    text += "`else\n"
    text += "  always @(enable or data)\n"
    text += "    if (enable === 1'b1)\n"
    text += f"      {state} <= data;\n"
    text += "    else if (enable !== 1'b0)\n"
    text += f"      {state} <= {merged(state, 'data')};\n"
    text += "`endif\n\n"
    text += output_assignments(cell, state, inverse)
    return text + "\nendmodule\n"


def output_assignments(cell, state, inverse):
    text = ""
    for pin in cell["pins"]:
        if pin["attributes"].get("direction") != "output":
            continue
        function = pin["attributes"].get("function", "").strip()
        if function == state:
            text += f"  assign {pin['name']} = {state};\n"
        elif function == inverse:
            text += f"  assign {pin['name']} = ~{state};\n"
        else:
            raise LibertyError(f"{cell['name']}: output function '{function}' is not the state")
    return text


def clock_gate_model(cell, group, inputs, outputs):
    # Hand-written: the Liberty gives the gate as a statetable, checked here
    table = re.sub(r"\s+", "", group["attributes"].get("table", ""))
    if group["arguments"] != ["CLK ENA SE", "IQ"] or table != ICG_TABLE:
        raise LibertyError(f"{cell['name']}: clock gate statetable differs from the modelled one")
    if sorted(inputs) != ["CLK", "ENA", "SE"] or outputs != ["GCLK"]:
        raise LibertyError(f"{cell['name']}: clock gate pins differ from the modelled ones")
    gclk = next(pin for pin in cell["pins"] if pin["name"] == "GCLK")
    if re.sub(r"\s+", "", gclk["attributes"].get("state_function", "")) != "CLK&IQ":
        raise LibertyError(f"{cell['name']}: GCLK is not CLK & IQ")

    text = module_header(cell["name"], inputs, outputs) + "\n"
    text += "  reg  IQ;\n"
    text += "  wire enable;\n\n"
    text += "  assign enable = ENA | SE;\n\n"
    text += "`ifdef VERILATOR\n"
    text += "  /* verilator lint_off LATCH */\n"
    text += "  always @(*)\n"
    text += "    if (!CLK)\n"
    text += "      IQ = enable;\n"
    text += "  /* verilator lint_on LATCH */\n"
    text += "`else\n"
    text += "  always @(CLK or enable)\n"
    text += "    if (CLK === 1'b0)\n"
    text += "      IQ <= enable;\n"
    text += "    else if (CLK !== 1'b1)\n"
    text += f"      IQ <= {merged('IQ', 'enable')};\n"
    text += "`endif\n\n"
    text += "  assign GCLK = CLK & IQ;\n"
    return text + "\nendmodule\n"


def cell_model(cell):
    inputs = [pin["name"] for pin in cell["pins"] if pin["attributes"].get("direction") == "input"]
    outputs = [pin["name"] for pin in cell["pins"] if pin["attributes"].get("direction") == "output"]
    others = [pin["name"] for pin in cell["pins"]
              if pin["attributes"].get("direction") not in ("input", "output", "internal")]
    if others:
        raise LibertyError(f"{cell['name']}: pins {others} have no usable direction")
    groups = cell["groups"]
    if not groups:
        return combinational_model(cell, inputs, outputs)
    if len(groups) != 1:
        raise LibertyError(f"{cell['name']}: {len(groups)} state groups")
    group = groups[0]
    if group["kind"] == "ff":
        return flop_model(cell, group, inputs, outputs)
    if group["kind"] == "latch":
        return latch_model(cell, group, inputs, outputs)
    if cell["attributes"].get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        return clock_gate_model(cell, group, inputs, outputs)
    raise LibertyError(f"{cell['name']}: {group['kind']} is not modelled")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--out", default="build/gate/asap7_cells.v")
    arguments = parser.parse_args()

    libraries = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(f"{arguments.platform}/lib/NLDM/asap7sc7p5t_{family}_{threshold}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"FAIL cell_models: no SS Liberty for {family} {threshold}")
            libraries.append(found[-1])
    lefs = sorted(glob.glob(f"{arguments.platform}/lef/asap7sc7p5t_28_*_1x_*.lef"))
    if not lefs:
        sys.exit("FAIL cell_models: no cell LEF")

    cells = {}
    for library in libraries:
        cells.update(read_cells(library))

    # Physical-only cells (taps, fillers, decaps) exist only in the LEF
    empty = []
    for name, pins in sorted(read_lef_macros(lefs).items()):
        if name in cells or not name.endswith(("_R", "_L", "_SL")):
            continue
        if any(pin["use"] not in ("POWER", "GROUND") for pin in pins):
            continue
        empty.append(name)

    text = "// " + "=" * 76 + "\n"
    text += f"// {os.path.basename(arguments.out)}\n"
    text += "// ASAP7 cell models, generated by tests/gate/cell_models.py\n"
    text += "// " + "=" * 76 + "\n\n"
    text += "`timescale 1ps/1ps\n\n"
    for name in sorted(cells):
        text += cell_model(cells[name]) + "\n"
    for name in empty:
        text += module_header(name, [], []) + "endmodule\n\n"

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"cell_models: {len(cells)} Liberty cells and {len(empty)} physical-only cells written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except LibertyError as error:
        sys.exit(f"FAIL cell_models: {error}")
