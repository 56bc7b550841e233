#!/usr/bin/env python3
# ============================================================================
# eco_modules.py
# Modules whose synthesis differs, and where they are instantiated
# ============================================================================

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)


def modules(path):
    with open(path) as handle:
        text = handle.read()
    result = {}
    starts = [match for match in MODULE.finditer(text)]
    for match in starts:
        end = text.index("\nendmodule", match.start())
        body = text[match.start():end]

        # Attributes carry source paths and line numbers
        body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)
        body = "\n".join(line.rstrip() for line in body.splitlines() if line.strip())
        result[match.group(1)] = body
    return result


def ports(body):
    found = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", body, re.M):
        direction, width, name = match.groups()
        bits = 1
        if width:
            high, low = [int(value) for value in re.findall(r"\d+", width)]
            bits = abs(high - low) + 1
        found[name] = (direction, bits)
    return found


def instances(body, known):
    found = []
    for match in INSTANCE.finditer(body):
        kind, name = match.group(1), match.group(2)
        if kind in known:
            found.append((kind, name.lstrip("\\").rstrip()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    old = modules(arguments.old)
    new = modules(arguments.new)
    if arguments.top not in old or arguments.top not in new:
        sys.exit(f"eco modules: {arguments.top} is missing from a netlist")
    removed = sorted(set(old) - set(new))
    if removed:
        sys.exit(f"eco modules: modules only in the old netlist: {' '.join(removed)}")

    # Instance paths of every module of the new netlist, from the top down
    paths = {arguments.top: [""]}
    pending = [arguments.top]
    while pending:
        parent = pending.pop()
        for kind, name in instances(new[parent], new):
            for prefix in paths[parent]:
                paths.setdefault(kind, []).append(prefix + name if not prefix else prefix + "/" + name)
            if kind not in pending:
                pending.append(kind)

    changed = [name for name in new if name not in old or old[name] != new[name]]
    with open(arguments.out, "w") as handle:
        for name in changed:
            kind = "new" if name not in old else ("top" if name == arguments.top else "changed")
            added = []
            if name in old:
                before = ports(old[name])
                for port, (direction, bits) in sorted(ports(new[name]).items()):
                    if port not in before:
                        added.append(f"{direction}:{port}:{bits}")
            for path in sorted(set(paths.get(name, []))):
                handle.write(f"{kind}\t{name}\t{path or '-'}\t{','.join(added) or '-'}\n")
    print(f"eco modules: {len(changed)} of {len(new)} modules differ: {' '.join(changed)}")


if __name__ == "__main__":
    main()
