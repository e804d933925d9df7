#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import subprocess
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def signoff_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"sign-off report {path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"sign-off report {path} cannot be read: {error}")
    if not isinstance(report, dict):
        raise CheckError(f"sign-off report {path} is not a JSON object")
    check = report.get("checks", {}).get("ir", {})
    if not isinstance(check, dict):
        raise CheckError(f"sign-off report {path} has an unreadable ir check")
    figures = dict(check.get("figures") or {})
    figures.update(report.get("figures") or {})
    values = {}
    for name in ("ir_drop_pct", "ir_drop_mv"):
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise CheckError(f"sign-off report {path} gives no number for {name}")
        values[name] = float(value)
    items = [f"{item.get('status', '?')} {item.get('name', '?')}: {item.get('text', '')}"
             for item in check.get("items", []) if isinstance(item, dict)]
    power = report.get("checks", {}).get("power", {})
    workload = [item.get("text", "") for item in power.get("items", [])
                if isinstance(item, dict) and item.get("name") == "total"] if isinstance(power, dict) else []
    macro_mw = figures.get("macro_power_mw")
    if isinstance(macro_mw, dict):
        macro_mw = macro_mw.get("value")
    origin = {"name": report.get("name", "unknown"), "version": report.get("version", "unknown"),
              "verdict": report.get("verdict", "unknown"), "workload": workload[0] if workload else None,
              "macro_mw": macro_mw if isinstance(macro_mw, (int, float)) else None}
    return values, check.get("status", "not run"), items, origin


def checkout_commit():
    top = os.path.dirname(os.path.abspath(__file__))
    try:
        commit = subprocess.run(["git", "-C", top, "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "-C", top, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True).stdout.strip()
    except OSError:
        return "unknown (no git)"
    return f"{commit or 'unknown'}{', with local changes' if changed else ''}"


# Worst pin of one rail: the lowest voltage on a supply, the highest on a ground.
def worst_pin(path, ground):
    if not os.path.isfile(path):
        raise CheckError(f"voltage table {path} is missing")
    worst = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path} has columns {header}, expected {HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 6 or not row[0] or not row[1]:
                    raise ValueError
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable row {','.join(row)}")
            key = voltage if ground else -voltage
            if worst is None or key > worst[0]:
                # The SRAMs' supply pins end in "!" (VDD!, VDDARRAY!, VSS!).
                sram = " (SRAM pin)" if row[1].endswith("!") else ""
                worst = (key, voltage, f"{row[0]}/{row[1]}{sram} at ({x:.2f}, {y:.2f}) on {row[2]}")
    if worst is None:
        raise CheckError(f"{path} holds no rows")
    return worst[1], worst[2]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop per rail at a multiple of the workload power")
    parser.add_argument("--report-json", required=True, help="sign-off report.json")
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the analysed corner, V")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor over the workload")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="limit per rail at the scaled power")
    parser.add_argument("--run", help="what the sign-off output was run on, for the report's heading")
    parser.add_argument("--report", default="build/checks/ir_per_rail.txt")
    arguments = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    lines = []
    try:
        figures, status, items, origin = signoff_figures(arguments.report_json)
        rails = []
        for net, ground in ((arguments.power, False), (arguments.ground, True)):
            voltage, place = worst_pin(os.path.join(arguments.ir, f"{net}.voltage.csv"), ground)
            drop = voltage if ground else arguments.supply - voltage
            rails.append((net, drop, place))
    except CheckError as error:
        text = f"FAIL IR per rail: {error}\n"
        sys.stdout.write(text)
        with open(arguments.report, "w") as report:
            report.write(text)
        return 1

    # The grid is linear and its sources are ideal, so every drop grows with the
    # sink currents. At a fixed supply those follow the power, so the drop at
    # 1.25 times the power is 1.25 times the drop at the workload.
    lines.append(f"Static IR per rail at {arguments.scale} times the workload power, "
                 f"supply {arguments.supply:.3f} V, limit {arguments.limit_pct}% per rail")
    lines.append(f"Sign-off output: {os.path.dirname(os.path.abspath(arguments.report_json))} ({origin['name']}, "
                 f"signoff {origin['version']}, verdict {origin['verdict']})")
    lines.append(f"Run: {arguments.run or origin['workload'] or 'not named in the report'}")
    lines.append(f"Checkout: commit {checkout_commit()}")
    if origin["macro_mw"] is not None:
        lines.append(f"SRAM power {origin['macro_mw']:.2f} mW comes from the kit's typical Liberty of the "
                     "RM_IHPSG13 macros, so every drop that it feeds is an estimate.")
    else:
        lines.append("SRAM power is not given in the report; where SRAMs draw current the drop rests on "
                     "the kit's typical Liberty and is an estimate.")
    lines.append(f"The drop at the workload is scaled by {arguments.scale}: drop and current are linear in the grid.")
    lines.append("")
    lines.append(f"{'rail':6s} {'workload mV':>12s} {'scaled mV':>10s} {'scaled %':>9s}  worst pin")
    failed = 0
    for net, drop, place in rails:
        scaled = arguments.scale * drop
        percent = 100.0 * scaled / arguments.supply
        over = percent > arguments.limit_pct
        failed += over
        lines.append(f"{net:6s} {1e3 * drop:12.2f} {1e3 * scaled:10.2f} {percent:9.3f}  {place}"
                     f"{'  OVER' if over else ''}")
    lines.append("")
    lines.append(f"sign-off ir ({status}): ir_drop_mv {figures['ir_drop_mv']:.2f}, ir_drop_pct "
                 f"{figures['ir_drop_pct']:.3f} at the workload; {arguments.scale} times that is "
                 f"{arguments.scale * figures['ir_drop_mv']:.2f} mV, "
                 f"{arguments.scale * figures['ir_drop_pct']:.3f}%")
    for item in items:
        lines.append(f"  {item}")
    worst = max(drop for net, drop, place in rails)
    if 1e3 * worst > figures["ir_drop_mv"] + 0.05:
        lines.append(f"note: the worst pin ({1e3 * worst:.2f} mV) lies beyond sign-off's worst node, "
                     "so the tables and the report may come from different runs")
    if figures["ir_drop_pct"] > 0:
        lines.append(f"note: sign-off's figures imply a supply of "
                     f"{figures['ir_drop_mv'] / figures['ir_drop_pct'] / 10:.3f} V")
    lines.append("")
    lines.append(f"{'FAIL' if failed else 'PASS'} IR per rail: {failed} of {len(rails)} rails over "
                 f"{arguments.limit_pct}% at {arguments.scale} times the workload power")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(arguments.report, "w") as report:
        report.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
