#!/usr/bin/env python3
# Static IR drop per bump cell

import argparse
import csv
import math
import os
import subprocess
import sys
import time
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent
LIMITS = PROJECT / "signoff/tigress_pb.limits.toml"
NETS = ("VDD", "VSS")

# Bump cells, supply and feed points
# The cells are the 50 um squares that bumps.tcl centres on the die. Each feed
# point is given to the solver as a source square as wide as an M9 strap.
BUMP_PITCH_UM = 50.0
SUPPLY_V = 0.7
SOURCE_SIZE_UM = 1.6
RUN_TIMEOUT_S = 1800


class CheckFailed(Exception):
    pass


def say(text):
    print(f"ir_bumps: {text}", flush=True)


def read_limits():
    """Drop limit in percent and macro powers in mW, from the locked limits."""
    if not LIMITS.is_file():
        raise CheckFailed(f"{LIMITS} not found")
    limits = tomllib.loads(LIMITS.read_text())
    try:
        limit_pct = float(limits["limits"]["ir_drop_pct"])
        macro_mw = {name: float(power) for name, power in limits["power"]["macro_mw"].items()}
    except KeyError as missing:
        raise CheckFailed(f"{LIMITS.name} gives no {missing}")
    return limit_pct, macro_mw


def read_bumps(path):
    """Feed points by net, as (bump, x, y) in um."""
    if not path.is_file():
        raise CheckFailed(f"bump list {path} not found")
    points = {net: [] for net in NETS}
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    for row in csv.DictReader(lines):
        if row["net"] not in points:
            raise CheckFailed(f"{path}: unknown net {row['net']}")
        points[row["net"]].append((row["bump"], float(row["x_um"]), float(row["y_um"])))
    for net in NETS:
        if not points[net]:
            raise CheckFailed(f"{path} has no {net} feed points")
    return points


def run_side_by_side(commands, deadline):
    """Run one command per net at the same time and return the nets that failed."""
    runs = {net: subprocess.Popen(command, **options) for net, (command, options) in commands.items()}
    failures = {}
    for net, process in runs.items():
        try:
            status = process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "a time-out"
        if status != 0:
            failures[net] = status
    return failures


def solve(database, points, macro_mw, logic_mw, work, deadline):
    """Write each net's network with OpenROAD, then solve both nets side by side."""
    commands = {}
    logs = {}
    for net in NETS:
        voltage = SUPPLY_V if net == "VDD" else 0.0
        (work / f"{net}.vsrc").write_text(
            "".join(f"{x:.3f},{y:.3f},{SOURCE_SIZE_UM},{voltage}\n" for _, x, y in points[net]))
        environment = dict(os.environ,
                           IR_DB=str(database), IR_NET=net, IR_VSRC=str(work / f"{net}.vsrc"),
                           IR_SPICE=str(work / f"{net}.sp"), IR_PINS=str(work / f"{net}.pins.csv"),
                           IR_POWERS=str(work / f"{net}.powers.csv"), IR_SUPPLY_V=str(SUPPLY_V),
                           IR_LOGIC_MW=str(logic_mw),
                           IR_MACRO_MW=" ".join(f"{name}={power}" for name, power in macro_mw.items()))
        logs[net] = open(work / f"{net}.log", "w")
        commands[net] = (["openroad", "-exit", "-no_splash", str(HERE / "ir_net.tcl")],
                         dict(env=environment, stdout=logs[net], stderr=subprocess.STDOUT))
        say(f"writing the {net} network and loads, log in {work / (net + '.log')}")
    failures = run_side_by_side(commands, deadline)
    for net in NETS:
        logs[net].close()
        text = (work / f"{net}.log").read_text()
        for line in text.splitlines():
            if line.startswith("ir_net:"):
                say(f"{net} {line.strip()}")
        if net not in failures and f"ir_net: {net} network written" not in text:
            failures[net] = "no network"
    if failures:
        raise CheckFailed("; ".join(f"OpenROAD for {net} ended with {status}" for net, status in failures.items()))

    # Solve both nets
    # The solver pins its numerical libraries to one thread, so the two runs take two.
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1", MKL_NUM_THREADS="1")
    commands = {}
    for net in NETS:
        commands[net] = ([sys.executable, str(HERE / "grid_solve.py"), "--net", net, "--supply", str(SUPPLY_V),
                          "--spice", str(work / f"{net}.sp"), "--pins", str(work / f"{net}.pins.csv"),
                          "--powers", str(work / f"{net}.powers.csv"), "--vsrc", str(work / f"{net}.vsrc"),
                          "--out", str(work / f"{net}.drops.csv")],
                         dict(env=environment))
    say("solving both nets")
    failures = run_side_by_side(commands, deadline)
    if failures:
        raise CheckFailed("; ".join(f"the {net} solve ended with {status}" for net, status in failures.items()))


def read_die(path):
    with open(path) as handle:
        first = handle.readline().split()
    if first[:2] != ["#", "die"]:
        raise CheckFailed(f"{path} gives no die box")
    return [float(value) for value in first[2:6]]


def bump_cells(die):
    """Origin and count of the bump cells, placed as bumps.tcl places them."""
    x0, y0, x1, y1 = die
    columns = max(1, round((x1 - x0) / BUMP_PITCH_UM))
    rows = max(1, round((y1 - y0) / BUMP_PITCH_UM))
    return (x0 + ((x1 - x0) - columns * BUMP_PITCH_UM) / 2, y0 + ((y1 - y0) - rows * BUMP_PITCH_UM) / 2,
            columns, rows)


def cell_of(x, y, cells):
    grid_x0, grid_y0, columns, rows = cells
    column = min(columns - 1, max(0, math.floor((x - grid_x0) / BUMP_PITCH_UM)))
    row = min(rows - 1, max(0, math.floor((y - grid_y0) / BUMP_PITCH_UM)))
    return column, row


def worst_per_cell(net, work, cells):
    """Worst drop in mV and the instance that sees it, for each bump cell."""
    path = work / f"{net}.drops.csv"
    if not path.is_file():
        raise CheckFailed(f"{path} not written")
    worst = {}
    count = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop_mv = float(row["drop_mv"])
            cell = cell_of(float(row["x_um"]), float(row["y_um"]), cells)
            if cell not in worst or drop_mv > worst[cell][0]:
                worst[cell] = (drop_mv, row["instance"])
            count += 1
    if count == 0:
        raise CheckFailed(f"{path} holds no load drops")
    return worst


def power_per_cell(work, cells):
    load = {}
    macros = {}
    lines = [line for line in open(work / "VDD.powers.csv") if not line.startswith("#")]
    for row in csv.DictReader(lines):
        cell = cell_of(float(row["x_um"]), float(row["y_um"]), cells)
        load[cell] = load.get(cell, 0.0) + float(row["power_mw"])
        if row["master"].startswith("fake"):
            macros.setdefault(cell, []).append(row["master"])
    return load, macros


def report(points, worst, load, macros, cells, limit_pct):
    grid_x0, grid_y0, columns, rows = cells
    bumps = {net: {} for net in NETS}
    for net in NETS:
        for bump, x, y in points[net]:
            bumps[net].setdefault(cell_of(x, y, cells), set()).add(bump)
    limit_mv = SUPPLY_V * limit_pct * 10

    # Print the table, north row first
    print(f"{'cell':6} {'x um':>13} {'y um':>13} {'load mW':>8} {'pads':>5} "
          f"{'VDD mV':>7} {'VDD %':>6} {'VSS mV':>7} {'VSS %':>6}  macros")
    over = []
    for row in reversed(range(rows)):
        for column in range(columns):
            cell = (column, row)
            name = f"c{column}r{row}"
            x = grid_x0 + column * BUMP_PITCH_UM
            y = grid_y0 + row * BUMP_PITCH_UM
            pads = f"{len(bumps['VDD'].get(cell, ()))}/{len(bumps['VSS'].get(cell, ()))}"
            figures = []
            for net in NETS:
                drop_mv = worst[net].get(cell, (0.0, ""))[0]
                figures.append(f"{drop_mv:7.2f} {drop_mv / SUPPLY_V / 10:6.2f}")
                if drop_mv > limit_mv:
                    over.append((drop_mv, net, name))
            names = sorted(set(macros.get(cell, [])))
            macro_text = ", ".join(f"{sum(1 for m in macros[cell] if m == n)} {n}" for n in names)
            print(f"{name:6} {x:6.1f}-{x + BUMP_PITCH_UM:6.1f} {y:6.1f}-{y + BUMP_PITCH_UM:6.1f} "
                  f"{load.get(cell, 0.0):8.2f} {pads:>5} {figures[0]} {figures[1]}  {macro_text}")
    print()

    # Print the worst cells of each rail
    for net in NETS:
        ranked = sorted(worst[net].items(), key=lambda item: -item[1][0])[:5]
        say(f"worst {net} cells:")
        for (column, row), (drop_mv, instance) in ranked:
            print(f"  c{column}r{row}  {drop_mv:7.2f} mV  {drop_mv / SUPPLY_V / 10:5.2f} %  at {instance}")
    return over, limit_mv


def main():
    parser = argparse.ArgumentParser(description="Static IR drop in each 50 um bump cell")
    parser.add_argument("--db", required=True, help="placed or routed database with the supply grid")
    parser.add_argument("--bumps", default=str(HERE / "bumps.csv"), help="feed point list")
    parser.add_argument("--logic-mw", type=float, default=50.0, help="logic power estimate, spread by cell area")
    parser.add_argument("--out", default="build/ir_bumps/main", help="work folder")
    arguments = parser.parse_args()

    start = time.time()
    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        database = Path(arguments.db).resolve()
        if not database.is_file():
            raise CheckFailed(f"database {arguments.db} not found")
        if not os.environ.get("FLOW_HOME"):
            raise CheckFailed("FLOW_HOME is not set")
        limit_pct, macro_mw = read_limits()
        points = read_bumps(Path(arguments.bumps))
        say(f"database {arguments.db}, bumps {arguments.bumps}")
        say(f"limit {limit_pct} % of {SUPPLY_V} V, logic {arguments.logic_mw} mW by cell area, macros "
            + ", ".join(f"{name} {power} mW" for name, power in macro_mw.items()))

        solve(database, points, macro_mw, arguments.logic_mw, work, start + RUN_TIMEOUT_S)
        cells = bump_cells(read_die(work / "VDD.powers.csv"))
        worst = {net: worst_per_cell(net, work, cells) for net in NETS}
        load, macros = power_per_cell(work, cells)
        over, limit_mv = report(points, worst, load, macros, cells, limit_pct)
    except CheckFailed as error:
        say(f"ERROR {error}")
        say(f"FAIL, the check could not run ({time.time() - start:.0f} s)")
        return 2

    elapsed = time.time() - start
    if over:
        for drop_mv, net, name in sorted(over, reverse=True)[:10]:
            say(f"{name} {net} {drop_mv:.2f} mV is over the limit of {limit_mv:.1f} mV")
        if len(over) > 10:
            say(f"{len(over) - 10} more cell rails over the limit are in the table")
        say(f"FAIL, {len(over)} cell rails over {limit_pct} % ({elapsed:.0f} s)")
        return 1
    say(f"PASS, every bump cell within {limit_pct} % on both rails ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
