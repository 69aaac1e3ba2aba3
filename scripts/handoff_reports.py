#!/usr/bin/env python3
import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
RAILS = ["VDD", "VSS"]
SUPPLY_V = 0.7
WORST_PATHS = 3


class Missing(Exception):
    pass


def read_json(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


def figure(report, name, path):
    if name not in report["figures"]:
        raise Missing(f"{path}: no figure {name}")
    return report["figures"][name]


def paths_of(report_path):
    text = read_text(report_path)
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise Missing(f"{report_path}: unreadable path from {start}")
        paths.append((float(slack.group(1)) * 1000, group.group(1).strip(), start, end.group(1)))
    if not paths:
        raise Missing(f"{report_path}: no paths")
    return sorted(paths)


def timing_section(level, run, report):
    gds = [value for name, value in report.get("inputs", {}).items() if name.endswith(".gds")]
    lines = [f"{level}: sign-off run {run.name}, verdict {report['verdict']}, "
             f"layout sha256 {gds[0][:16] if gds else 'not recorded'}", ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup_wns_ps':>12} {'hold_wns_ps':>11}")
    for mode in MODES:
        for corner in CORNERS:
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns", run) * 1000
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns", run) * 1000
            lines.append(f"{mode:6} {corner:6} {setup:12.1f} {hold:11.1f}")
    for mode in MODES:
        for corner in CORNERS:
            for check in ["setup", "hold"]:
                paths = paths_of(run / "timing" / mode / corner / f"{check}.rpt")
                lines.append("")
                lines.append(f"{level} {mode} {corner} {check}, worst paths of timing/{mode}/{corner}/{check}.rpt")
                for slack, group, start, end in paths[:WORST_PATHS]:
                    lines.append(f"  {slack:8.1f} ps  {group:10} {start} -> {end}")
    return lines


def ir_log(path):
    text = read_text(path)
    values = {}
    for key in ["Total power", "Worstcase IR drop", "Percentage drop"]:
        match = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise Missing(f"{path}: no '{key}' line")
        values[key] = float(match.group(1))
    return values


def drops(path, rail):
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table)
            points = []
            for row in reader:
                volts = float(row["Voltage"])
                drop = SUPPLY_V - volts if rail == "VDD" else volts
                name = row["Instance"].replace("\\", "")
                points.append((float(row["X location"]), float(row["Y location"]), drop * 1000, name))
    except (OSError, KeyError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    if not points:
        raise Missing(f"{path}: no voltages")
    return points


def colour(fraction):
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 170, 200)), (0.65, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for rgb in row for channel in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


# Each pixel shows the largest drop of the cell terminals under it. A pixel
# with no terminal takes the largest of its neighbours, and stays grey if it
# has none. A bar on the right runs from no drop (bottom) to the worst.
def drop_map(path, points, width_um, height_um):
    pixels_per_um = 0.8 * (len(points) / (width_um * height_um)) ** 0.5
    width = max(1, round(width_um * pixels_per_um))
    height = max(1, round(height_um * pixels_per_um))
    worst = max(point[2] for point in points) or 1.0
    grid = [[None] * width for _ in range(height)]
    for x, y, drop, _ in points:
        column = min(width - 1, max(0, int(x * pixels_per_um)))
        row = min(height - 1, max(0, height - 1 - int(y * pixels_per_um)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    filled = [row[:] for row in grid]
    for row in range(height):
        for column in range(width):
            if grid[row][column] is None:
                near = [grid[r][c] for r in range(max(0, row - 1), min(height, row + 2))
                        for c in range(max(0, column - 1), min(width, column + 2)) if grid[r][c] is not None]
                filled[row][column] = max(near) if near else None
    bar = max(4, width // 25)
    zoom = max(1, 400 // max(width, height))
    pixels = []
    for row in range(height):
        line = [(200, 200, 200) if value is None else colour(max(0.0, value) / worst) for value in filled[row]]
        line += [(255, 255, 255)] * 2 + [colour(1 - row / max(1, height - 1))] * bar
        line = [rgb for rgb in line for _ in range(zoom)]
        pixels += [line] * zoom
    write_png(path, pixels)
    return worst


def die_size(run):
    report = read_json(run / "report.json")
    return figure(report, "die_width_um", run), figure(report, "die_height_um", run)


def ir_section(levels, out, target_pct, scale):
    lines = ["written by scripts/handoff_reports.py (make handoff-reports) from the sign-off runs", ""]
    shares = {}
    for level, run in levels:
        report = read_json(run / "report.json")
        gds = [value for name, value in report.get("inputs", {}).items() if name.endswith(".gds")]
        lines.append(f"{level}: sign-off run {run.name}, layout sha256 {gds[0][:16] if gds else 'not recorded'}")
    lines.append("")
    lines.append(f"{'level':10} {'rail':4} {'power_mw':>9} {'drop_mv':>8} {'drop_pct':>9}  worst location")
    for level, run in levels:
        report = read_json(run / "report.json")
        items = {item["name"]: item["text"] for item in report["checks"].get("ir", {}).get("items", [])}
        width, height = die_size(run)
        for rail in RAILS:
            log = ir_log(run / "ir" / f"{rail}.log")
            points = drops(run / "ir" / f"{rail}.voltage.csv", rail)
            x, y, worst_mv, instance = max(points, key=lambda point: point[2])
            percent = worst_mv / (SUPPLY_V * 1000) * 100
            if abs(worst_mv - log["Worstcase IR drop"] * 1000) > 0.05:
                raise Missing(f"{run}/ir/{rail}: worst drop {worst_mv:.2f} mV in the voltages, "
                              f"{log['Worstcase IR drop'] * 1000:.2f} mV in the log")
            if f"drop/{rail}" not in items:
                raise Missing(f"{run}/report.json: no ir item drop/{rail}")
            shares[(level, rail)] = percent
            picture = out / f"drop_{level}_{rail}.png"
            drop_map(picture, points, width, height)
            lines.append(f"{level:10} {rail:4} {log['Total power'] * 1000:9.2f} {worst_mv:8.2f} {percent:9.3f}  "
                         f"{instance} ({x:.3f}, {y:.3f}) um")
            lines.append(f"{'':15} sign-off item drop/{rail}: {items[f'drop/{rail}']}")
            lines.append(f"{'':15} map {picture.name}: blue no drop, red {worst_mv:.2f} mV")
    lines.append("")
    lines.append(f"drop at {scale:g} times the workload's power, shares of both levels added "
                 f"(static drop scales with the current)")
    lines.append(f"{'rail':4} {'tile_pct':>9} {'top_pct':>8} {'sum_pct':>8} {'scaled_pct':>10} {'target_pct':>10}  verdict")
    failed = []
    (tile, _), (top, _) = levels
    for rail in RAILS:
        total = shares[(tile, rail)] + shares[(top, rail)]
        scaled = total * scale
        verdict = "PASS" if scaled <= target_pct else "FAIL"
        if verdict == "FAIL":
            failed.append(f"{rail} drop {scaled:.2f}% over {target_pct}%")
        lines.append(f"{rail:4} {shares[(tile, rail)]:9.3f} {shares[(top, rail)]:8.3f} {total:8.3f} "
                     f"{scaled:10.3f} {target_pct:10.1f}  {verdict}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-run", type=Path, required=True)
    parser.add_argument("--cluster-run", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--target-pct", type=float, default=3.0)
    parser.add_argument("--scale", type=float, default=1.25)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    levels = [("nx_tile", arguments.tile_run), ("nx_cluster", arguments.cluster_run)]
    failed = []
    try:
        timing = ["written by scripts/handoff_reports.py (make handoff-reports) from the sign-off runs", ""]
        for level, run in levels:
            report = read_json(run / "report.json")
            if report["verdict"] not in ("PASS", "OPEN"):
                failed.append(f"{level}: sign-off verdict {report['verdict']}")
            timing += timing_section(level, run, report) + [""]
        (arguments.out / "timing.txt").write_text("\n".join(timing) + "\n")
        ir, ir_failed = ir_section(levels, arguments.out, arguments.target_pct, arguments.scale)
        failed += ir_failed
        (arguments.out / "ir.txt").write_text("\n".join(ir) + "\n")
    except Missing as error:
        print(f"FAIL hand-off reports: {error}")
        sys.exit(1)

    print("\n".join(ir))
    for failure in failed:
        print(f"FAIL {failure}")
    print("FAIL hand-off reports" if failed else "PASS hand-off reports")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
