#!/usr/bin/env python3
"""Signed-off inputs of one hand-off revision."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "ora_top"
MODES = {"func": "constraints/ora_top.func.sdc", "shift": "constraints/ora_top.shift.sdc"}
PERIOD_DEFAULT = re.compile(r"^if \{!\[info exists ::core_period\]\} \{$", re.M)


def fail(text):
    sys.exit(f"handoff: FAIL, {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def project_path(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def judged(record, path, signoff):
    """Fail unless sign-off's record holds this very file."""
    key = project_path(path)
    if not os.path.isfile(path):
        fail(f"{key} is missing")
    recorded = record["inputs"].get(key)
    if recorded is None:
        names = ", ".join(name for name in record["inputs"] if name.endswith(os.path.splitext(path)[1])) or "none"
        fail(f"the sign-off run in {signoff} did not read {key} (it read {names})")
    found = sha256(path)
    if found != recorded:
        fail(f"{key} is not the layout that the sign-off run in {signoff} judged (sha256 {found[:12]} here, "
             f"{recorded[:12]} in its record); run sign-off on this layout again, or name the signed-off layout")
    return found


def period_copy(source, target, period):
    """Copy the functional constraints with the core period of the revision set ahead of the default."""
    text = open(source).read()
    match = PERIOD_DEFAULT.search(text)
    if not match:
        fail(f"{project_path(source)} no longer takes its core period from ::core_period, so the revision's period cannot be set")
    line = f"# Core period of this revision\nset ::core_period {period}\n"
    with open(target, "w") as file:
        file.write(text[:match.start()] + line + text[match.start():])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layout", required=True, help="folder of the final DEF and GDS")
    parser.add_argument("--signoff", required=True, help="out folder of the sign-off run of that layout")
    parser.add_argument("--period", default="", help="core period of the revision, empty for the constraints' own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    print(f"handoff: {args.revision} from {args.layout}, sign-off in {args.signoff}")

    # Read sign-off's record
    report = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing: run sign-off on {args.layout} first")
    record = json.load(open(report))

    # Check that the layout is the one it judged
    def_file = os.path.join(args.layout, f"{TOP}.def")
    gds_file = os.path.join(args.layout, f"{TOP}.gds")
    def_sha = judged(record, def_file, args.signoff)
    gds_sha = judged(record, gds_file, args.signoff)
    verdict = record.get("verdict", "none")
    if verdict != "PASS":
        failed = sorted(name for name, check in record["checks"].items() if check.get("status") not in ("pass", "n/a"))
        print(f"handoff: note, the sign-off verdict of this layout is {verdict} (checks {', '.join(failed)}), "
              f"so the views are not of a signed-off database")

    # Take its parasitics at every corner that it extracted
    items = record["checks"].get("parasitics", {}).get("items", [])
    corners = [item["name"] for item in items if item.get("status") == "pass"]
    if not corners:
        fail(f"the sign-off run in {args.signoff} lists no extraction corner")
    for corner in corners:
        spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        if not os.path.isfile(spef):
            fail(f"{spef} is missing, the parasitics that sign-off extracted at {corner}")
        shutil.copyfile(spef, os.path.join(args.out, f"{TOP}_{corner}.spef"))

    # Copy the layout and the constraints of both modes
    shutil.copyfile(gds_file, os.path.join(args.out, f"{TOP}.gds"))
    for mode, source in MODES.items():
        target = os.path.join(args.out, f"{TOP}.{mode}.sdc")
        if mode == "func" and args.period:
            period_copy(os.path.join(ROOT, source), target, args.period)
        else:
            shutil.copyfile(os.path.join(ROOT, source), target)

    # Write where the views come from
    with open(os.path.join(args.out, "source.txt"), "w") as file:
        file.write(f"revision     {args.revision}\n")
        file.write(f"core period  {args.period + ' ns' if args.period else 'from ' + MODES['func']}\n")
        file.write(f"layout       {project_path(def_file)} sha256 {def_sha}\n")
        file.write(f"             {project_path(gds_file)} sha256 {gds_sha}\n")
        file.write(f"sign-off     {project_path(args.signoff)}, verdict {verdict}\n")
        file.write(f"parasitics   {' '.join(corners)}\n")
    print(f"handoff: {args.revision} layout matches sign-off's record (verdict {verdict}), parasitics at {', '.join(corners)}")


if __name__ == "__main__":
    main()
