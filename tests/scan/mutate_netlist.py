#!/usr/bin/env python3
# ============================================================================
# mutate_netlist.py
# Scan faults written into a copy of a netlist
# ============================================================================

import argparse
import re
import sys


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    match = re.search(r"^\s*\S+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if match is None:
        sys.exit("mutate_netlist: no instance %s" % name)
    end = text.index(";", match.end())
    return match.start(), end


def pin_connection(text, span, pin):
    block = text[span[0]:span[1]]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if match is None:
        sys.exit("mutate_netlist: instance has no pin %s" % pin)
    return span[0] + match.start(1), span[0] + match.end(1), match.group(1)


def replace(text, start, end, value):
    return text[:start] + value + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("cut-si", "swap-si", "se-low"),
                        help="scan input to an undriven net, two scan inputs exchanged, or scan enable tied to 0")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    first = arguments.instance[0]
    if arguments.fault == "cut-si":
        start, end, _ = pin_connection(text, instance_span(text, first), "SI")
        text = replace(text, start, end, "scan_fault_open")
        module_end = text.index(";", text.index("module ")) + 1
        text = text[:module_end] + "\n wire scan_fault_open;" + text[module_end:]
    elif arguments.fault == "se-low":
        start, end, _ = pin_connection(text, instance_span(text, first), "SE")
        text = replace(text, start, end, "1'b0")
    else:
        if len(arguments.instance) != 2:
            sys.exit("mutate_netlist: swap-si takes two instances")
        spans = sorted((instance_span(text, name) for name in arguments.instance), reverse=True)
        connections = [pin_connection(text, span, "SI") for span in spans]
        # The later instance first, so that the earlier offsets hold
        text = replace(text, connections[0][0], connections[0][1], connections[1][2])
        text = replace(text, connections[1][0], connections[1][1], connections[0][2])

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("mutate_netlist: %s on %s written to %s" % (arguments.fault, ", ".join(arguments.instance), arguments.out))


if __name__ == "__main__":
    main()
