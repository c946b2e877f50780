#!/usr/bin/env python3

import csv
import hashlib
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

PIXELS_PER_UM = 4
RAMP = [(20, 30, 120), (30, 110, 220), (40, 180, 90), (240, 220, 40), (220, 40, 30)]
EMPTY = (225, 225, 225)
BUMP = (255, 255, 255)


def fail(text):
    print(f"ir_map: {text} FAIL")
    sys.exit(1)


def die_of(def_file):
    text = def_file.read_text(errors="replace")[:200000]
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        fail(f"no outline in {def_file}")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x1 - x0, y1 - y0


def supply_of(log):
    found = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)", log.read_text(errors="replace"))
    if not found:
        fail(f"no supply voltage in {log}")
    return float(found.group(1))


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(fraction), len(RAMP) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 6:
        fail("usage: ir_map.py IR_DIR CONFIG DEF OUT_DIR DESIGN")
    ir_dir, config, def_file, out_dir, design = (Path(argument) for argument in sys.argv[1:])
    out_dir.mkdir(parents=True, exist_ok=True)
    width_um, height_um = die_of(def_file)

    # the run must have judged ir on this very layout
    record = ir_dir.parent / "report.json"
    if not record.is_file():
        fail(f"no sign-off run in {ir_dir.parent}: run make signoff, or signoff with --only power,ir, on this layout first")
    run = json.loads(record.read_text())
    judged = run.get("checks", {}).get("ir", {}).get("status")
    if judged != "pass":
        fail(f"the sign-off run in {ir_dir.parent} has ir {judged or 'not run'}")
    layout = hashlib.sha256(def_file.read_bytes()).hexdigest()
    # the judged layout is the configuration's files.def, not another DEF that the run read (the frozen start)
    judged_layouts = [digest for name, digest in run.get("inputs", {}).items() if name == f"build/{design}/{def_file.name}"]
    if judged_layouts != [layout]:
        fail(f"the sign-off run in {ir_dir.parent} judged another {def_file.name}: run it again on this layout")
    supply = supply_of(ir_dir / "VDD.log")
    sources = tomllib.loads(config.read_text()).get("power", {}).get("sources", {})
    report = [
        f"Static IR drop at full load, by `make ir-map` from the sign-off run in {ir_dir.parent}",
        f"supply {supply:.3f} V; die {width_um:.3f} x {height_um:.3f} um; bumps as power.sources of {config}",
        "",
    ]

    for rail in ("VDD", "VSS"):
        table = ir_dir / f"{rail}.voltage.csv"
        if not table.is_file():
            fail(f"no {table}")
        pins = []
        with table.open() as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = supply - volts if rail == "VDD" else volts
                pins.append((drop, float(row["X location"]), float(row["Y location"]), row["Instance"], row["Layer"]))
        if not pins:
            fail(f"{table} has no pins")
        pins.sort(reverse=True)
        worst = pins[0][0]

        # worst drop in each square micron, the die's top at the picture's top
        columns = int(width_um) + 1
        lines = int(height_um) + 1
        grid = [[None] * columns for _ in range(lines)]
        for drop, x, y, _, _ in pins:
            column = min(max(int(x), 0), columns - 1)
            line = min(max(int(height_um - y), 0), lines - 1)
            if grid[line][column] is None or drop > grid[line][column]:
                grid[line][column] = drop
        pixels = [[EMPTY if drop is None else colour(drop / worst if worst > 0 else 0) for drop in line] for line in grid]
        for layer, x, y in sources.get(rail, []):
            for line in range(int(height_um - y) - 1, int(height_um - y) + 2):
                for column in range(int(x) - 1, int(x) + 2):
                    if 0 <= line < lines and 0 <= column < columns:
                        pixels[line][column] = BUMP
        rows = []
        for line in pixels:
            wide = [pixel for pixel in line for _ in range(PIXELS_PER_UM)]
            rows.extend([wide] * PIXELS_PER_UM)
        scale = [colour(column / (len(rows[0]) - 1)) for column in range(len(rows[0]))]
        rows.extend([[EMPTY] * len(rows[0])] * 4 + [scale] * 12)
        picture = out_dir / f"{design}_ir_{rail}.png"
        write_png(picture, rows)

        drops = sorted(pin[0] for pin in pins)
        mean = sum(drops) / len(drops)
        percentile = drops[min(len(drops) - 1, int(0.99 * len(drops)))]
        drop, x, y, instance, layer = pins[0]
        report += [
            f"{rail}: {len(pins)} supply pins, worst drop {1e3 * worst:.2f} mV ({100 * worst / supply:.2f}%) "
            f"at ({x:.2f}, {y:.2f}) um on {instance} {layer}",
            f"{rail}: mean {1e3 * mean:.2f} mV, 99th percentile {1e3 * percentile:.2f} mV, "
            f"{len(sources.get(rail, []))} source points; picture {picture.name}, "
            f"blue 0 mV to red {1e3 * worst:.2f} mV, white at the source points",
            f"{rail}: worst instances other than fill and tap cells",
        ]
        seen = set()
        for drop, x, y, instance, layer in pins:
            if instance in seen or instance.startswith(("FILLER", "PHY_EDGE", "TAP")):
                continue
            seen.add(instance)
            report.append(f"  {1e3 * drop:7.2f} mV  ({x:8.2f}, {y:8.2f})  {instance}")
            if len(seen) == 10:
                break
        report.append("")
        print(f"ir_map {rail}: worst drop {1e3 * worst:.2f} mV ({100 * worst / supply:.2f}%), mean {1e3 * mean:.2f} mV, {picture}")

    (out_dir / f"{design}_ir.rpt").write_text("\n".join(report))


if __name__ == "__main__":
    main()
