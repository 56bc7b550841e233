#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Hand-off inputs check and manifest of the views
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ("mme_slice", "padang_mme")
CORNERS = ("ss", "tt", "ff")


def sha256(path):
    summary = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            summary.update(block)
    return summary.hexdigest()


def stop(message):
    sys.exit(f"handoff: {message}")


def modes(level):
    with open(f"signoff/{level}.toml", "rb") as handle:
        names = [mode["name"] for mode in tomllib.load(handle).get("mode", [])]
    if not names:
        stop(f"signoff/{level}.toml names no mode")
    return names


def expected_files():
    files = ["upf/padang_mme.upf", "lef/padang_mme.lef", "lef/mme_slice.lef"]
    for level in LEVELS:
        files += [f"gds/{level}.gds", f"netlist/{level}.v"]
        files += [f"spef/{level}_{corner}.spef" for corner in CORNERS]
        files += [f"lib/{level}_{corner}.lib" for corner in CORNERS]
        files += [f"sdc/{level}_{mode}.sdc" for mode in modes(level)]
    files += [f"lib/padang_mme_{corner}_min.lib" for corner in CORNERS]
    files += [f"lib/padang_mme_{corner}_arrival.csv" for corner in CORNERS]
    return sorted(files)


def report(signoff, level):
    path = Path(signoff) / level / "report.json"
    if not path.is_file():
        stop(f"no sign-off report {path}; run make signoff first")
    data = json.loads(path.read_text())
    for key in ("verdict", "version", "inputs"):
        if key not in data:
            stop(f"{path} has no '{key}'")
    return path, data


def report_key(path, build):
    """The name under which sign-off lists a file: build/... inside the build folder."""
    path = Path(path).resolve()
    build = Path(build).resolve()
    if path.is_relative_to(build):
        return "build/" + str(path.relative_to(build))
    return os.path.relpath(path, Path.cwd())


# ----------------------------------------------------------------------------
# Inputs, before any view is written
# ----------------------------------------------------------------------------

def check(arguments):
    missing = [path for path in arguments.input if not Path(path).is_file()]
    if missing:
        stop("missing " + ", ".join(missing) + "; the hand-off reads the databases of a finished "
             "make signoff, so run make signoff first")

    # The views must describe the layout that sign-off judged, because the
    # parasitics come from sign-off and the databases from the flow
    listed = {}
    for level in LEVELS:
        path, data = report(arguments.signoff, level)
        for key, digest in data["inputs"].items():
            listed.setdefault(key, []).append((path, digest))
    for source in arguments.source:
        key = report_key(source, arguments.build)
        if key not in listed:
            stop(f"{source} is not among the inputs of either sign-off report")
        digest = sha256(source)
        for path, signed in listed[key]:
            if signed != digest:
                stop(f"{source} differs from the file that {path} judged; run make signoff again")
    print(f"handoff: {len(arguments.input)} inputs present, {len(arguments.source)} match the sign-off reports")
    return 0


# ----------------------------------------------------------------------------
# Manifest, after every view is written
# ----------------------------------------------------------------------------

def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


def write(arguments):
    handoff = Path(arguments.handoff)
    expected = expected_files()
    present = sorted(str(path.relative_to(handoff)) for path in handoff.rglob("*")
                     if path.is_file() and not path.name.endswith(".inputs")
                     and path.relative_to(handoff).parts[0] != "logs" and path.name != "MANIFEST.csv")
    missing = sorted(set(expected) - set(present))
    extra = sorted(set(present) - set(expected))
    if missing:
        stop("views missing from " + str(handoff) + ": " + ", ".join(missing))
    if extra:
        stop("files in " + str(handoff) + " that the hand-off does not write: " + ", ".join(extra))

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"dirty, {len(changed)} paths changed" if changed else "clean"

    reports = {level: report(arguments.signoff, level) for level in LEVELS}
    rows = []
    for name in expected:
        path = handoff / name
        level = "mme_slice" if Path(name).name.startswith("mme_slice") else "padang_mme"
        report_path, data = reports[level]
        rows.append([name, path.stat().st_size, sha256(path), level, data["verdict"], data["version"],
                     sha256(report_path), commit, tree])

    with open(handoff / "MANIFEST.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["file", "bytes", "sha256", "level", "signoff_verdict", "signoff_version",
                        "signoff_report_sha256", "commit", "tree"])
        table.writerows(rows)
    print(f"handoff: {len(rows)} files in {handoff / 'MANIFEST.csv'}, commit {commit[:7]} ({tree}), "
          + ", ".join(f"{level} sign-off {reports[level][1]['verdict']}" for level in LEVELS))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["check", "write"])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--handoff")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--source", action="append", default=[])
    arguments = parser.parse_args()
    if arguments.step == "check":
        return check(arguments)
    if not arguments.handoff:
        stop("write needs --handoff")
    return write(arguments)


if __name__ == "__main__":
    sys.exit(main())
