#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

LEVELS = ("markab", "write_buffer")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
FLAT_SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")
FLAT_REPORTS = ("summary.txt", "setup_clk.rpt", "setup_ports.rpt", "hold_clk.rpt", "hold_ports.rpt", "boundary.rpt")


def expected_files():
    files = {
        "gds/markab.gds": "make gds-markab",
        "gds/check.txt": "scripts/check_gds.py",
        "lef/markab.lef": "flow/handoff/views.tcl",
        "lef/write_buffer.lef": "flow/write_buffer/views.tcl",
    }
    for level in LEVELS:
        files[f"verilog/{level}.v"] = f"flow/{level}/final.tcl"
        for corner in CORNERS:
            views = "flow/handoff/views.tcl" if level == "markab" else "flow/write_buffer/views.tcl"
            files[f"lib/{level}_{corner}.lib"] = views
            files[f"spef/{level}_{corner}.spef"] = f"flow/{level}/final.tcl"
        for mode in MODES:
            files[f"sdc/{level}_{mode}.sdc"] = "flow/handoff/sdc.tcl"
    for session in FLAT_SESSIONS:
        for report in FLAT_REPORTS:
            files[f"flat_timing/{session}/{report}"] = "scripts/flat_timing.tcl"
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tree", required=True, choices=("clean", "modified"))
    parser.add_argument("--build", required=True)
    parser.add_argument("folder")
    arguments = parser.parse_args()

    manifest = os.path.join(arguments.folder, "MANIFEST.tsv")
    found = set()
    for root, _, names in os.walk(arguments.folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(root, name), arguments.folder))
    found.discard("MANIFEST.tsv")

    expected = expected_files()
    missing = sorted(set(expected) - found)
    unknown = sorted(found - set(expected))
    for path in missing:
        print(f"FAIL {path} is missing")
    for path in unknown:
        print(f"FAIL {path} has no known generator")
    if missing or unknown:
        print(f"MANIFEST FAILED: {len(missing)} missing, {len(unknown)} unknown in {arguments.folder}")
        return 1

    # The manifest goes in last and under another name until complete, so that a folder with
    # a MANIFEST.tsv is a finished hand-off.
    with open(manifest + ".part", "w") as stream:
        stream.write("file\tsha256\tbytes\tgenerator\tcommit\ttree\tbuild\n")
        for path in sorted(expected):
            full = os.path.join(arguments.folder, path)
            stream.write(f"{path}\t{sha256(full)}\t{os.path.getsize(full)}\t{expected[path]}\t"
                         f"{arguments.commit}\t{arguments.tree}\t{arguments.build}\n")
    os.replace(manifest + ".part", manifest)
    print(f"MANIFEST WRITTEN: {len(expected)} files in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
