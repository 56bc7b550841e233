#!/usr/bin/env python3
# ============================================================================
# check_integration.py
# Engine views read back and timed as a chip would
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
TAGS = {"ss": "SS", "ff": "FF"}

# Ports that start or end no timed path of the func view, each with its reason
NO_PATH_IN_FUNC = [
    ("scan_en", r"scan_en", "held at 0 by case analysis in func"),
    ("scan_out[15:0]", r"scan_out\[\d+\]", "gated to 0 inside the engine while scan_en is low, so the func view has no arc"),
    ("cfg_wdata[31:12]", r"cfg_wdata\[(1[2-9]|2\d|3[01])\]", "reach no register, the widest field being 11:0"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL integration_check: {message}")


# ----------------------------------------------------------------------------
# Port list of the interface specification
# ----------------------------------------------------------------------------

def specification_ports(path):
    """Rows of the port tables in section 1: name, direction, width, clock."""
    text = path.read_text()
    start = text.find("\n1 Ports\n")
    end = text.find("\n2 ", start + 1)
    if start < 0 or end < 0:
        fail(f"{path}: no section 1 Ports")
        return []
    ports = []
    lines = text[start:end].splitlines()
    for index, line in enumerate(lines):
        if not re.match(r"^=+( +=+)+$", line) or index + 1 >= len(lines) or not lines[index + 1].startswith("name"):
            continue
        spans = [match.span() for match in re.finditer(r"=+", line)]
        body = index + 3
        while body < len(lines) and not re.match(r"^=+( +=+)+$", lines[body]):
            row = lines[body].ljust(spans[-1][1])
            cells = [row[begin:(spans[number + 1][0] if number + 1 < len(spans) else len(row))].strip()
                     for number, (begin, _) in enumerate(spans)]
            body += 1
            if not cells[0]:
                continue
            name = re.fullmatch(r"``(\w+)``", cells[0])
            if not name or cells[1] not in ("in", "out") or not cells[2].isdigit():
                fail(f"{path}: unparsed port row '{lines[body - 1].strip()}'")
                continue
            ports.append((name.group(1), "input" if cells[1] == "in" else "output", int(cells[2]), cells[3]))
    if not ports:
        fail(f"{path}: no port table found")
    return ports


def port_bits(ports):
    bits = {}
    for name, direction, width, clock in ports:
        if width == 1:
            bits[name] = (name, direction, clock)
        else:
            for bit in range(width):
                bits[f"{name}[{bit}]"] = (name, direction, clock)
    return bits


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def lef_pins(path, macro):
    """Signal pins of the macro with their direction, and its supply pins."""
    signals, supplies = {}, []
    inside = False
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            inside = False
        elif inside and len(words) == 2 and words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif inside and pin and words[:1] == ["DIRECTION"]:
            pin["direction"] = words[1].lower()
        elif inside and pin and words[:1] == ["USE"]:
            pin["use"] = words[1]
        elif inside and pin and words == ["END", pin["name"]]:
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append(pin["name"])
            else:
                signals[pin["name"]] = pin["direction"]
            pin = None
    if not signals:
        fail(f"{path}: no signal pin of macro {macro}")
    return signals, supplies


def liberty_pins(path, cell):
    """Pins of the cell with their direction, and the pins marked as clocks."""
    pins, clocks = {}, set()
    inside = False
    current = None
    for line in path.read_text().splitlines():
        cell_match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if cell_match:
            inside = cell_match.group(1) == cell
            continue
        if not inside:
            continue
        pin_match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if pin_match:
            current = pin_match.group(1)
            pins[current] = None
            continue
        if re.match(r'\s*bus\s*\(', line):
            current = None
            continue
        direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if direction and current and pins[current] is None:
            pins[current] = direction.group(1)
        if re.match(r"\s*clock\s*:\s*true\s*;", line) and current:
            clocks.add(current)
    if not pins:
        fail(f"{path}: no pin of cell {cell}")
    return pins, clocks


def compare(view, found, bits):
    for bit, (_, direction, _) in bits.items():
        if bit not in found:
            fail(f"{view}: port {bit} of the specification is missing")
        elif found[bit] != direction:
            fail(f"{view}: port {bit} is {found[bit]}, the specification says {direction}")
    for extra in sorted(set(found) - set(bits)):
        fail(f"{view}: port {extra} is not in the specification")


def arrival(path):
    values = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "clock,mean_arrival_ps":
        fail(f"{path}: unexpected header")
        return values
    for line in lines[1:]:
        match = re.fullmatch(r"(\w+),(-?\d+(\.\d+)?)", line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
            continue
        values[match.group(1)] = match.group(2)
    for clock in ("clk", "reg_clk"):
        if clock not in values:
            fail(f"{path}: no mean arrival of {clock}")
    return values


# ----------------------------------------------------------------------------
# Timer session and its records
# ----------------------------------------------------------------------------

def number(text):
    if text in ("none", "clock"):
        return text
    try:
        return float(text)
    except ValueError:
        return None


def run_timer(corner, liberty, early_liberty, kit, arrivals, out, threads, limit):
    environment = dict(os.environ, PROJECT_ROOT=str(PROJECT), INTEGRATION_CORNER=corner,
                       INTEGRATION_LIBERTY=str(liberty), INTEGRATION_EARLY_LIBERTY=str(early_liberty),
                       INTEGRATION_KIT_LIBERTY=str(kit), INTEGRATION_ARRIVAL_CLK=arrivals["clk"],
                       INTEGRATION_ARRIVAL_REG_CLK=arrivals["reg_clk"])
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(PROJECT / "tests/integration/chip_timing.tcl")]
    log = out / f"{corner}.log"
    start = time.time()
    try:
        result = subprocess.run(command, env=environment, cwd=PROJECT, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        fail(f"{corner}: the timer ran past {limit} s")
        return None
    except FileNotFoundError:
        fail("no sta on the path")
        return None
    log.write_text(result.stdout + result.stderr)
    print(f"integration_check: {corner} session ended with status {result.returncode} "
          f"after {time.time() - start:.1f} s, log {log}")
    if result.returncode != 0:
        fail(f"{corner}: the timer ended with status {result.returncode}, see {log}")

    fields = {"CHECK": 2, "CLOCK": 6, "PORT": 6, "ARRIVAL": 4, "WORST": 3, "DONE": 1}
    records = {kind: [] for kind in fields}
    for number_of_line, line in enumerate((result.stdout + result.stderr).splitlines(), 1):
        words = line.split("\t")
        if words[0] not in fields or len(words) != fields[words[0]]:
            fail(f"{corner}: unparsed timer line {number_of_line}: '{line}'")
            continue
        if words[0] == "PORT" and (number(words[3]) is None or number(words[4]) is None):
            fail(f"{corner}: unparsed slack in line {number_of_line}: '{line}'")
            continue
        if words[0] == "ARRIVAL" and (number(words[2]) is None or number(words[3]) is None):
            fail(f"{corner}: unparsed arrival in line {number_of_line}: '{line}'")
            continue
        if words[0] == "WORST" and number(words[2]) is None:
            fail(f"{corner}: unparsed slack in line {number_of_line}: '{line}'")
            continue
        records[words[0]].append(words[1:])
    if not records["DONE"]:
        fail(f"{corner}: the timer session did not finish, see {log}")
    return records


def no_path_reason(bit):
    for _, pattern, reason in NO_PATH_IN_FUNC:
        if re.fullmatch(pattern, bit):
            return reason
    return None


def judge(corner, records, bits):
    asynchronous = {bit for bit, (_, _, clock) in bits.items() if clock == "async"}
    clock_ports = {bit for bit, (_, _, clock) in bits.items() if clock not in ("clk", "reg_clk", "async")}
    allowed_no_path = {bit for bit in bits if no_path_reason(bit)}

    # check_setup: only the asynchronous inputs and the ports without a func
    # arc may stand in its lists
    heading = None
    listed = []
    expected = 0

    def close_list():
        if heading and len(listed) != expected:
            fail(f"{corner}: check_setup announced {expected} {heading} and listed {len(listed)}")

    for (line,) in records["CHECK"]:
        missing = re.fullmatch(r"Warning: There (?:are|is) (\d+) input ports? missing set_input_delay\.", line)
        unconstrained = re.fullmatch(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", line)
        if missing or unconstrained:
            close_list()
            heading = "inputs without input delay" if missing else "unconstrained endpoints"
            expected = int((missing or unconstrained).group(1))
            listed = []
        elif heading and re.fullmatch(r"[\w/\[\]]+", line):
            listed.append(line)
            bit = line.split("/", 1)[1] if line.startswith("u_engine/") else line
            if heading == "inputs without input delay" and bit not in asynchronous:
                fail(f"{corner}: input {bit} has no input delay")
            elif heading == "unconstrained endpoints" and bit not in asynchronous | allowed_no_path:
                fail(f"{corner}: {line} is an unconstrained endpoint")
        else:
            fail(f"{corner}: check_setup reports '{line}'")
    close_list()

    # Clocks on the clock pins, propagated from them
    sources = {}
    for name, period, propagated, virtual, pins in records["CLOCK"]:
        for pin in pins.split():
            sources[pin] = (name, propagated)
    for bit in sorted(clock_ports):
        if bit not in sources:
            fail(f"{corner}: no clock is defined on {bit}")
        elif sources[bit][1] != "1":
            fail(f"{corner}: clock {sources[bit][0]} on {bit} is not propagated")

    # Every port timed, or held for a stated reason
    seen = set()
    figures = {"setup": None, "hold": None, "timed": 0, "held": [], "ports": 0}
    for name, direction, setup, hold, value in records["PORT"]:
        seen.add(name)
        figures["ports"] += 1
        if name not in bits:
            fail(f"{corner}: the shell has port {name}, which the specification lacks")
            continue
        if bits[name][1] != direction:
            fail(f"{corner}: port {name} is {direction} in the shell")
        if name in clock_ports:
            if setup != "clock":
                fail(f"{corner}: {name} is not a clock source")
            continue
        setup, hold = number(setup), number(hold)
        reason = no_path_reason(name)
        if name == "scan_en" and value != "0":
            fail(f"{corner}: scan_en is not held at 0 (logic value {value})")
        if setup == "none" and hold == "none" and reason:
            figures["held"].append(name)
            continue
        if setup == "none" or (hold == "none" and name not in asynchronous):
            fail(f"{corner}: {name} starts or ends no timed {'setup' if setup == 'none' else 'hold'} path")
            continue
        for side, slack in (("setup", setup), ("hold", hold)):
            if isinstance(slack, float):
                if slack < 0:
                    fail(f"{corner}: {side} slack of {name} is {slack:.1f} ps")
                if figures[side] is None or slack < figures[side][0]:
                    figures[side] = (slack, name)
        figures["timed"] += 1
    for bit in sorted(set(bits) - seen):
        fail(f"{corner}: port {bit} of the specification is missing from the shell")

    for side, value in records["WORST"]:
        slack = number(value)
        figures[f"worst_{side}"] = slack
        if isinstance(slack, float) and slack < 0:
            fail(f"{corner}: worst {side} slack of the shell is {slack:.1f} ps")
    return figures


# ----------------------------------------------------------------------------
# Output arrivals against the engine's own timing
# ----------------------------------------------------------------------------

def reference_arrivals(path):
    """Early and late arrival at each output, timed on the final database without derates."""
    values = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "port,early_ps,late_ps,ratio":
        fail(f"{path}: unexpected header")
        return values
    for line in lines[1:]:
        match = re.fullmatch(r"([\w\[\]]+),(-?\d+\.\d+),(-?\d+\.\d+),(-?\d+\.\d+)", line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
            continue
        values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not values:
        fail(f"{path}: no output arrival")
    return values


def compare_arrivals(corner, records, reference):
    """The shell, reading the views with its derates, must see every output no
    later than the engine's own early arrival for hold, and no earlier than its
    late arrival for setup."""
    shell = {}
    for name, early, late in records["ARRIVAL"]:
        early, late = number(early), number(late)
        if early == "none" and late == "none":
            continue
        if early == "none" or late == "none":
            fail(f"{corner}: output {name} has only {'a late' if early == 'none' else 'an early'} arrival in the shell")
            continue
        shell[name] = (early, late)
    figures = {"compared": 0, "early": None, "late": None}
    for name in sorted(set(reference) - set(shell)):
        fail(f"{corner}: output {name} has an arrival in the engine's timing and none in the shell")
    for name in sorted(set(shell) - set(reference)):
        fail(f"{corner}: output {name} has an arrival in the shell and none in the engine's timing")
    for name in sorted(set(shell) & set(reference)):
        (shell_early, shell_late), (early, late) = shell[name], reference[name]
        if shell_early > early:
            fail(f"{corner}: the shell's early arrival at {name} is {shell_early:.2f} ps, "
                 f"later than the engine's {early:.2f} ps")
        if shell_late < late:
            fail(f"{corner}: the shell's late arrival at {name} is {shell_late:.2f} ps, "
                 f"earlier than the engine's {late:.2f} ps")
        for side, margin in (("early", early - shell_early), ("late", shell_late - late)):
            if figures[side] is None or margin < figures[side][0]:
                figures[side] = (margin, name)
        figures["compared"] += 1
    if not figures["compared"]:
        fail(f"{corner}: no output arrival compared")
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--limit", type=int, default=600)
    parser.add_argument("--reference", required=True,
                        help="folder of make view-arcs-top's SS.csv and FF.csv: arrivals at the outputs on the final database")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if arguments.threads > 4:
        fail(f"{arguments.threads} threads asked for, at most 4 allowed")
    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lib/NLDM"

    # Files
    lef = handoff / "lef/padang_mme.lef"
    views = {}
    for corner in arguments.corners:
        if corner not in TAGS:
            fail(f"unknown corner {corner}")
            continue
        views[corner] = (handoff / f"lib/padang_mme_{corner}.lib", handoff / f"lib/padang_mme_{corner}_min.lib",
                         handoff / f"lib/padang_mme_{corner}_arrival.csv",
                         kit / f"asap7sc7p5t_INVBUF_RVT_{TAGS[corner]}_nldm_220122.lib.gz",
                         Path(arguments.reference) / f"{TAGS[corner]}.csv")
    specification = PROJECT / "doc/interface.rst"
    shell = [PROJECT / "tests/integration/chip_wrapper.v", PROJECT / "tests/integration/chip.sdc",
             PROJECT / "tests/integration/chip_timing.tcl"]
    needed = [lef, specification, *shell, *[path for view in views.values() for path in view]]
    missing = [str(path) for path in needed if not path.is_file()]
    for path in missing:
        fail(f"missing file {path}")
    if missing or failures:
        print("FAIL integration_check")
        return 1

    # Port lists
    bits = port_bits(specification_ports(specification))
    print(f"integration_check: {len(bits)} port bits in the specification's port list")
    signals, supplies = lef_pins(lef, "padang_mme")
    compare(f"{lef}", signals, bits)
    print(f"integration_check: LEF has {len(signals)} signal pins and supplies {' '.join(sorted(supplies))}")
    clock_ports = {bit for bit, (_, _, clock) in bits.items() if clock not in ("clk", "reg_clk", "async")}
    for corner, (liberty, early_liberty, _, _, _) in views.items():
        for view in (liberty, early_liberty):
            pins, clocks = liberty_pins(view, "padang_mme")
            compare(f"{view}", pins, bits)
            for bit in sorted(clock_ports - clocks):
                fail(f"{view}: {bit} is not marked as a clock pin")
            print(f"integration_check: {view.name} has {len(pins)} pins")

    # Timing, one corner a session
    results = {}
    arrival_figures = {}
    for corner, (liberty, early_liberty, arrival_file, kit_liberty, reference_file) in views.items():
        arrivals = arrival(arrival_file)
        if len(arrivals) < 2:
            continue
        print(f"integration_check: {corner} chip registers at the engine's mean arrival, "
              f"clk {arrivals['clk']} ps, reg_clk {arrivals['reg_clk']} ps")
        records = run_timer(corner, liberty, early_liberty, kit_liberty, arrivals, out, arguments.threads,
                            arguments.limit)
        if records is not None:
            results[corner] = judge(corner, records, bits)
            arrival_figures[corner] = compare_arrivals(corner, records, reference_arrivals(reference_file))

    # Summary
    print()
    print("Ports of padang_mme timed from its views in func mode (ps)")
    columns = ["corner", "ports", "timed", "held", "worst setup", "at", "worst hold", "at", "shell setup", "shell hold"]
    rows = []
    for corner, figures in results.items():
        setup = figures["setup"] or ("-", "-")
        hold = figures["hold"] or ("-", "-")
        rows.append([corner, figures["ports"], figures["timed"], len(figures["held"]),
                     f"{setup[0]:.1f}" if setup[0] != "-" else "-", setup[1],
                     f"{hold[0]:.1f}" if hold[0] != "-" else "-", hold[1],
                     figures.get("worst_setup", "-"), figures.get("worst_hold", "-")])
    widths = [max(len(str(row[i])) for row in rows + [columns]) for i in range(len(columns))]
    for row in [columns] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print()
    print("Output arrivals in the shell against the engine's own timing (ps; early: engine minus shell, "
          "late: shell minus engine; neither may be below 0)")
    for corner, figures in arrival_figures.items():
        early = figures["early"] or (float("nan"), "-")
        late = figures["late"] or (float("nan"), "-")
        print(f"{corner}: {figures['compared']} outputs, least early margin {early[0]:.2f} at {early[1]}, "
              f"least late margin {late[0]:.2f} at {late[1]}")
    for corner, figures in results.items():
        for label, pattern, reason in NO_PATH_IN_FUNC:
            count = sum(1 for bit in figures["held"] if re.fullmatch(pattern, bit))
            print(f"{corner}: no timed path on {label} ({count} {'bit' if count == 1 else 'bits'}), {reason}")

    if failures or len(results) != len(arguments.corners) or len(arrival_figures) != len(arguments.corners):
        print("FAIL integration_check")
        return 1
    print("PASS integration_check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
