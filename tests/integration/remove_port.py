#!/usr/bin/env python3
# ============================================================================
# remove_port.py
# Copy of the top's views with one port taken out, or with the late views
# standing as the early ones
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path


def without_lef_pin(text, port):
    pattern = re.compile(rf"^  PIN {re.escape(port)}\n.*?^  END {re.escape(port)}\n", re.M | re.S)
    changed, count = pattern.subn("", text)
    return changed, count


def without_liberty_pin(text, port):
    match = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(port)}"?\s*\)\s*\{{', text, re.M)
    if not match:
        return text, 0
    depth = 0
    for index in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            end = text.index("\n", index) + 1
            return text[:match.start()] + "\n" + text[end:], 1
    return text, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--port")
    choice.add_argument("--late-as-early", action="store_true",
                        help="copy each late view as the early one, with the early view's library name")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    arguments = parser.parse_args()

    source = Path(arguments.handoff)
    target = Path(arguments.out)
    (target / "lef").mkdir(parents=True, exist_ok=True)
    (target / "lib").mkdir(parents=True, exist_ok=True)

    lef = (source / "lef/padang_mme.lef").read_text()
    if arguments.port:
        lef, count = without_lef_pin(lef, arguments.port)
        if count != 1:
            sys.exit(f"remove_port: {arguments.port} found {count} times in the LEF")
    (target / "lef/padang_mme.lef").write_text(lef)

    for corner in arguments.corners:
        for view in (f"padang_mme_{corner}", f"padang_mme_{corner}_min"):
            if arguments.late_as_early and view.endswith("_min"):
                liberty = (source / f"lib/padang_mme_{corner}.lib").read_text()
                liberty, count = re.subn(rf"^library \(padang_mme_{corner}\) \{{", f"library ({view}) {{",
                                         liberty, count=1, flags=re.M)
                if count != 1:
                    sys.exit(f"remove_port: no library padang_mme_{corner} in the {corner} late view")
            else:
                liberty = (source / f"lib/{view}.lib").read_text()
            if arguments.port:
                liberty, count = without_liberty_pin(liberty, arguments.port)
                if count != 1:
                    sys.exit(f"remove_port: {arguments.port} not found in {view}.lib")
            (target / f"lib/{view}.lib").write_text(liberty)
        shutil.copy(source / f"lib/padang_mme_{corner}_arrival.csv", target / "lib")

    if arguments.port:
        print(f"remove_port: {arguments.port} taken out of the LEF and Liberty copies in {target}")
    else:
        print(f"remove_port: the late views copied as the early ones in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
