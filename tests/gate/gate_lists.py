#!/usr/bin/env python3
# ============================================================================
# gate_lists.py
# Top flop, slice output and fault lists for gate_tb
# ============================================================================

import argparse
import re
import sys

CHUNK = 256

# Fault targets for the runs that must fail
BROKEN_CLAMP = r"u_isolation_clamps/g_slice\[3\]\.u_row_valid_clamp/g_clamp\[0\]\.u_and"
UNRESET_FLOP = r"u_power_sequencer/state\[0\]"

# Clamp whose enable input shows when isolation is on
ISOLATION_PROBE = r"u_isolation_clamps/g_slice\[0\]\.u_busy_clamp/g_clamp\[0\]\.u_and"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(")


class ListError(Exception):
    pass


def read_models(path):
    # Sequential cells are the modules that hold a state register
    models = {}
    name = None
    for line in open(path):
        match = re.match(r"^module (\S+)", line)
        if match:
            name = match.group(1)
            models[name] = {"pins": [], "state": None}
            continue
        if name is None:
            continue
        match = re.match(r"^\s+(input|output)\s+(\w+)", line)
        if match:
            models[name]["pins"].append(match.group(2))
        match = re.match(r"^\s+reg\s+(IQN?)\s*;", line)
        if match:
            models[name]["state"] = match.group(1)
        if line.startswith("endmodule"):
            name = None
    return {cell: model for cell, model in models.items() if model["state"]}


def module_text(path, module):
    text = open(path).read()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        raise ListError(f"{path} has no module {module}")
    end = text.find("\nendmodule", start.start())
    if end < 0:
        raise ListError(f"{path}: module {module} has no end")
    return text[start.start():end]


def statements(text):
    buffer = ""
    for line in text.split("\n"):
        buffer += line + "\n"
        if ";" in line:
            yield buffer
            buffer = ""


def read_instances(text):
    instances = []
    for statement in statements(text):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = PIN.findall(statement[match.end() - 1:])
        instances.append({"cell": match.group(1), "name": match.group(2).strip(), "pins": pins})
    return instances


def reference(name):
    # Escaped names need their terminating space inside a hierarchical path
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def slice_outputs(path):
    text = module_text(path, "mme_slice")
    outputs = []
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(1) else 1
        outputs.append((match.group(4), width))
    if not outputs:
        raise ListError(f"{path}: mme_slice has no outputs")
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    models = read_models(arguments.models)
    if not models:
        raise ListError(f"{arguments.models} holds no sequential cell")
    instances = read_instances(module_text(arguments.top, "padang_mme"))

    sequential = [instance for instance in instances if instance["cell"] in models]
    slices = sorted((instance for instance in instances if instance["cell"] == "mme_slice"),
                    key=lambda instance: instance["name"])
    unknown = sorted({instance["cell"] for instance in instances
                      if instance["cell"] not in models and re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", instance["cell"])})
    if unknown:
        raise ListError(f"sequential cells without a state model: {unknown}")
    if [instance["name"] for instance in slices] != [f"u_slice_{index}" for index in range(8)]:
        raise ListError(f"slice instances are {[instance['name'] for instance in slices]}, not u_slice_0 to u_slice_7")
    outputs = slice_outputs(arguments.slice)

    pins = []
    for instance in sequential:
        for pin in instance["pins"]:
            if pin not in models[instance["cell"]]["pins"]:
                raise ListError(f"{instance['name']} connects {pin}, which {instance['cell']} lacks")
            pins.append(f"{reference(instance['name'])}.{pin}")

    clamp = [instance for instance in instances if re.fullmatch(r"\\" + BROKEN_CLAMP, instance["name"])]
    flop = [instance for instance in sequential if re.match(r"\\" + UNRESET_FLOP, instance["name"])]
    probe = [instance for instance in instances if re.fullmatch(r"\\" + ISOLATION_PROBE, instance["name"])]
    if len(probe) != 1 or "B" not in probe[0]["pins"]:
        raise ListError(f"no single clamp gate matches {ISOLATION_PROBE}")
    if len(clamp) != 1 or "B" not in clamp[0]["pins"]:
        raise ListError(f"no single clamp gate matches {BROKEN_CLAMP}")
    if len(flop) != 1 or "D" not in flop[0]["pins"]:
        raise ListError(f"no single flop matches {UNRESET_FLOP}")

    text = "// " + "=" * 76 + "\n"
    text += "// gate_lists.vh\n"
    text += "// Generated by tests/gate/gate_lists.py\n"
    text += "// " + "=" * 76 + "\n\n"
    text += f"localparam TOP_STATE_CELLS = {len(sequential)};\n"
    text += f"localparam TOP_STATE_PINS  = {len(pins)};\n"
    text += f"localparam SLICE_OUTPUTS   = {sum(width for _, width in outputs) * len(slices)};\n\n"
    text += "// Low while the clamps hold the slice outputs\n"
    text += f"wire isolation_pass = {reference(probe[0]['name'])}.B;\n\n"

    # Known start state of the top
    text += "task deposit_top_state;\n"
    text += "  begin\n"
    for instance in sequential:
        text += f"    {reference(instance['name'])}.{models[instance['cell']]['state']} = $random(state_seed);\n"
    text += "  end\nendtask\n\n"

    # Unknown count over every pin of every top state cell
    text += "task count_unknown_top_state(output integer count);\n"
    text += "  begin\n"
    text += "    count = 0;\n"
    for start in range(0, len(pins), CHUNK):
        text += f"    if (^{{{', '.join(pins[start:start + CHUNK])}}} === 1'bx)\n"
        text += "      count = count + 1;\n"
    text += "  end\nendtask\n\n"

    text += "task report_unknown_top_state(input integer limit);\n"
    text += "  integer shown;\n"
    text += "  begin\n"
    text += "    shown = 0;\n"
    for pin in pins:
        name = pin[len("dut."):].replace("\\", "\\\\").replace("\"", "\\\"")
        text += f"    if (^{pin} === 1'bx && shown < limit) begin shown = shown + 1; $display(\"  unknown %b at {name}\", {pin}); end\n"
    text += "  end\nendtask\n\n"

    # Every slice output
    text += "task force_slice_outputs;\n"
    text += "  begin\n"
    for instance in slices:
        for port, width in outputs:
            text += f"    force dut.{instance['name']}.{port} = {{{width}{{1'bx}}}};\n"
    text += "  end\nendtask\n\n"
    text += "task release_slice_outputs;\n"
    text += "  begin\n"
    for instance in slices:
        for port, _ in outputs:
            text += f"    release dut.{instance['name']}.{port};\n"
    text += "  end\nendtask\n\n"

    # Faults for the runs that must fail
    text += "task break_clamp;\n"
    text += f"  force {reference(clamp[0]['name'])}.B = 1'b1;\n"
    text += "endtask\n\n"
    text += "task break_reset;\n"
    text += f"  force {reference(flop[0]['name'])}.D = 1'bx;\n"
    text += "endtask\n\n"
    text += "task mend_reset;\n"
    text += f"  release {reference(flop[0]['name'])}.D;\n"
    text += "endtask\n\n"
    text += "initial begin\n"
    text += f"  broken_clamp_name = \"{clamp[0]['name'].replace(chr(92), '')}\";\n"
    text += f"  unreset_flop_name = \"{flop[0]['name'].replace(chr(92), '')}\";\n"
    text += "end\n"

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"gate_lists: {len(sequential)} top state cells with {len(pins)} pins, "
          f"{len(slices)} slices with {len(outputs)} output ports")


if __name__ == "__main__":
    try:
        main()
    except (ListError, OSError) as error:
        sys.exit(f"FAIL gate_lists: {error}")
