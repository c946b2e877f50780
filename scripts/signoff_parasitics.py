#!/usr/bin/env python3

import hashlib
import json
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def fail(text):
    print(f"signoff_parasitics: {text} FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: signoff_parasitics.py RUN_DIR DEF OUT_DIR DESIGN")
    run_dir, def_file, out_dir, design = (Path(argument) for argument in sys.argv[1:])

    # the run must have passed its parasitics check on this very layout
    record = run_dir / "report.json"
    if not record.is_file():
        fail(f"no sign-off run in {run_dir}")
    run = json.loads(record.read_text())
    judged = run.get("checks", {}).get("parasitics", {}).get("status")
    if judged != "pass":
        fail(f"the sign-off run in {run_dir} has parasitics {judged or 'not run'}")
    if not def_file.is_file():
        fail(f"no layout {def_file}")
    layout = hashlib.sha256(def_file.read_bytes()).hexdigest()
    # the judged layout is the configuration's files.def, not another DEF that the run read (the frozen start)
    judged_layouts = [digest for name, digest in run.get("inputs", {}).items() if name == f"build/{design}/{def_file.name}"]
    if judged_layouts != [layout]:
        fail(f"the sign-off run in {run_dir} judged another {def_file.name}")

    spefs = [run_dir / "parasitics" / f"{corner}.spef" for corner in CORNERS]
    missing = [spef.name for spef in spefs if not spef.is_file() or spef.stat().st_size == 0]
    if missing:
        fail(f"the sign-off run in {run_dir} has no {', '.join(missing)}")

    # copies, since every sign-off run empties its folder first
    out_dir.mkdir(parents=True, exist_ok=True)
    for corner, spef in zip(CORNERS, spefs):
        target = out_dir / f"{design}_{corner.lower()}.spef"
        shutil.copyfile(spef, target.with_suffix(".spef.new"))
        target.with_suffix(".spef.new").replace(target)
    print(f"signoff_parasitics: {', '.join(CORNERS)} of {def_file.name} from {run_dir} PASS")


main()
