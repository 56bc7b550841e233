#!/usr/bin/env python3
# ============================================================================
# check_idle_power.py
# Idle power against full load for the whole engine
# ============================================================================

import argparse
import sys

SLICES = [f"u_slice_{index}" for index in range(8)]
GROUPS = ["clock", "registers", "combinational", "total"]
KEYS = ["nets_simulated", "nets_annotated", "nets_unsimulated", "registers", "registers_annotated",
        "clock_nets_unmatched", "sequential", "combinational", "clock", "total", "clock_estimate", "clock_tree",
        "clock_tree_cells", "clock_root_per_ns", "parasitics_extracted", "clock_ports_stopped"]


def read_power(path, instances, problems):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                run, key, value = line.split()
                figures[(run, key)] = float(value)
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return None

    levels = {}
    for run in ("idle", "workload"):
        for instance in instances:
            name = f"{run}/{instance}"
            missing = [key for key in KEYS if (name, key) not in figures]
            if missing:
                problems.append(f"{path}: {name} has no {', '.join(missing)}")
                continue
            if figures[(name, "nets_annotated")] == 0 or figures[(name, "registers_annotated")] == 0:
                problems.append(f"{path}: {name} has no annotated activity")
            if figures[(name, "nets_unsimulated")] > 0:
                problems.append(f"{path}: {name} has {figures[(name, 'nets_unsimulated')]:.0f} nets without activity")
            tree = figures[(name, "clock_tree")] == 1
            if tree and figures[(name, "clock_estimate")] != 0:
                problems.append(f"{path}: {name} adds a clock estimate to a built tree")
            if run == "workload" and figures[(name, "clock_root_per_ns")] <= 0:
                problems.append(f"{path}: {name} has no activity at the clock root")
            clock = figures[(name, "clock")] + figures[(name, "clock_estimate")]
            levels[name] = {
                "clock":         clock,
                "registers":     figures[(name, "sequential")],
                "combinational": figures[(name, "combinational")],
                "total":         figures[(name, "total")] + figures[(name, "clock_estimate")],
                "estimate":      figures[(name, "clock_estimate")],
                "tree":          (tree, figures[(name, "clock_tree_cells")],
                                  figures[(name, "parasitics_extracted")] == 1),
                "annotated":     (figures[(name, "nets_annotated")], figures[(name, "nets_simulated")],
                                  figures[(name, "registers_annotated")], figures[(name, "registers")]),
            }
    return levels


def add(parts):
    return {group: sum(part[group] for part in parts) for group in GROUPS + ["estimate"]}


def report(label, idle, workload):
    print(f"{label:<14} " + " ".join(
        f"{idle[group] * 1e3:9.3f}/{workload[group] * 1e3:9.3f}" for group in GROUPS)
        + f" {ratio(idle, workload) * 100:7.2f}%")


def ratio(idle, workload):
    return idle["total"] / workload["total"] if workload["total"] > 0 else float("inf")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--plan", type=float, required=True)
    parser.add_argument("--slice-db", default="slice database")
    parser.add_argument("--top-db", default="top database")
    parser.add_argument("--require-tree", action="store_true", help="fail where the clock tree is estimated")
    arguments = parser.parse_args()

    problems = []
    slices = read_power(arguments.slice, SLICES, problems)
    top = read_power(arguments.top, ["top"], problems)

    # Power in mW, idle/workload, by group
    print(f"{'level':<14} " + " ".join(f"{group:>19}" for group in GROUPS) + "    idle")
    if slices:
        for instance in SLICES:
            if f"idle/{instance}" in slices and f"workload/{instance}" in slices:
                report(instance, slices[f"idle/{instance}"], slices[f"workload/{instance}"])
        if len(slices) == 2 * len(SLICES):
            report("slices", add([slices[f"idle/{instance}"] for instance in SLICES]),
                   add([slices[f"workload/{instance}"] for instance in SLICES]))
    if top and len(top) == 2:
        report("top", top["idle/top"], top["workload/top"])

    for level in (slices, top):
        for name, figures in sorted((level or {}).items()):
            nets, simulated, registers, register_total = figures["annotated"]
            print(f"annotated {name}: {nets:.0f} of {simulated:.0f} simulated nets, "
                  f"{registers:.0f} of {register_total:.0f} registers, "
                  f"clock estimate {figures['estimate'] * 1e3:.3f} mW")

    # Clock network of each level, from the first run that reports it
    clock_sources = {}
    for label, database, level in (("mme_slice", arguments.slice_db, slices),
                                   ("padang_mme", arguments.top_db, top)):
        runs = sorted((level or {}).items())
        if not runs:
            continue
        trees = {figures["tree"] for _, figures in runs}
        if len(trees) != 1:
            problems.append(f"{label}: runs disagree on the clock tree")
        tree, cells, extracted = runs[0][1]["tree"]
        parasitics = "extracted parasitics" if extracted else "placement estimates"
        if tree:
            clock_sources[label] = "tree"
            print(f"clock {label}: built tree of {cells:.0f} buffers and inverters in {database}, "
                  f"{parasitics}, no estimate added")
        else:
            clock_sources[label] = "estimate"
            print(f"clock {label}: no tree in {database}, clock network estimated, {parasitics}")
            if arguments.require_tree:
                problems.append(f"{label}: the clock tree is estimated, a built one is required")

    if problems or not slices or not top or len(slices) != 2 * len(SLICES) or len(top) != 2:
        for problem in problems:
            print(f"FAIL idle_power: {problem}")
        print("FAIL idle_power: the engine's ratio cannot be formed")
        return 1

    idle = add([top["idle/top"]] + [slices[f"idle/{instance}"] for instance in SLICES])
    workload = add([top["workload/top"]] + [slices[f"workload/{instance}"] for instance in SLICES])
    report("engine", idle, workload)
    engine_ratio = ratio(idle, workload)

    print(f"FIGURE idle_power_ratio {engine_ratio:.4f}")
    print(f"FIGURE idle_power_mw {idle['total'] * 1e3:.3f}")
    print(f"FIGURE workload_power_mw {workload['total'] * 1e3:.3f}")
    if engine_ratio <= arguments.plan:
        print(f"plan: within {arguments.plan * 100:.0f}%")
    else:
        print(f"plan: above {arguments.plan * 100:.0f}%")
    clocks = f"clock tree: slice {clock_sources['mme_slice']}, top {clock_sources['padang_mme']}"
    if engine_ratio > arguments.limit:
        print(f"FAIL idle_power: {engine_ratio * 100:.2f}% of full load, limit {arguments.limit * 100:.0f}%, {clocks}")
        return 1
    print(f"PASS idle_power: {engine_ratio * 100:.2f}% of full load, limit {arguments.limit * 100:.0f}%, {clocks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
