#!/usr/bin/env python3
# Threshold voltage share

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
import time
import tomllib
from collections import Counter
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent.parent
DEFAULT_DATABASE = "build/flow/results/asap7/tigress_pb/base/6_final.odb"
LIMITS = PROJECT / "signoff/tigress_pb.limits.toml"
CASES = PROJECT / "tests/cases/slvt_share"

# Specification's bound on SLVT cells, in percent of standard cells
SLVT_LIMIT_PCT = 32.0

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

COUNT_TCL = """read_db {path}
foreach inst [[ord::get_db_block] getInsts] {{
  incr count([[$inst getMaster] getName])
}}
foreach master [array names count] {{
  puts "master $master $count($master)"
}}
"""


class CheckFailed(Exception):
    pass


def say(text):
    print(f"slvt_share: {text}", flush=True)


def limit_pct():
    """The limit from the locked limits file if it names one, else the specification's value."""
    if LIMITS.is_file():
        limits = tomllib.loads(LIMITS.read_text()).get("limits", {})
        for key in ("slvt_pct", "slvt_share_pct", "slvt_max_pct"):
            if key in limits:
                return float(limits[key]), f"{LIMITS.relative_to(PROJECT)} [limits] {key}"
    return SLVT_LIMIT_PCT, "the specification"


def masters_of_netlist(path):
    text = Path(path).read_text()
    masters = Counter(match.group(1) for match in INSTANCE.finditer(text))
    for keyword in KEYWORDS:
        masters.pop(keyword, None)
    return masters


def masters_of_database(path):
    if not shutil.which("openroad"):
        raise CheckFailed("openroad not found")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(COUNT_TCL.format(path=Path(path).resolve()))
    result = subprocess.run(["openroad", "-no_init", "-exit", script.name],
                            capture_output=True, text=True, timeout=900)
    Path(script.name).unlink()
    masters = Counter()
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "master":
            masters[words[1]] = int(words[2])
    if result.returncode != 0 or not masters:
        raise CheckFailed(f"reading {path} failed: {result.stderr.strip()[-300:]}")
    return masters


def check(path):
    """Count cells by flavor and judge the SLVT share; returns True on a pass."""
    if not Path(path).is_file():
        raise CheckFailed(f"{path} not found")
    say(f"counting cells in {path}")
    masters = masters_of_database(path) if str(path).endswith(".odb") else masters_of_netlist(path)

    # Sort the cells
    flavors = Counter()
    physical = Counter()
    macros = Counter()
    for master, count in masters.items():
        found = FLAVOR.search(master)
        if not found:
            macros[master] += count
        elif PHYSICAL.match(master):
            physical[NAMES[found.group(1)]] += count
        else:
            flavors[NAMES[found.group(1)]] += count
    total = sum(flavors.values())
    if total == 0:
        raise CheckFailed(f"no standard cells in {path}")
    say(f"{sum(macros.values())} macros excluded ({', '.join(sorted(macros)) or 'none'})")
    say(f"{sum(physical.values())} tap, filler and decap cells excluded")

    # Report the shares
    print(f"{'flavor':<6} {'cells':>8} {'share':>7}", flush=True)
    for name in ("LVT", "RVT", "SLVT"):
        print(f"{name:<6} {flavors[name]:>8} {100.0 * flavors[name] / total:>6.2f}%", flush=True)
    print(f"{'all':<6} {total:>8} {100.0:>6.2f}%", flush=True)
    limit, origin = limit_pct()
    share = 100.0 * flavors["SLVT"] / total
    passed = share <= limit
    say(f"SLVT share {share:.2f}% against a limit of {limit:g}% from {origin}: "
        f"{'within' if passed else 'over'} the limit")
    return passed


def self_test():
    """Run the check on every committed bad input; each must fail."""
    cases = sorted(CASES.glob("*.v"))
    if not cases:
        raise CheckFailed(f"no bad inputs in {CASES}")
    wrong = 0
    for case in cases:
        say(f"self-test: {case.relative_to(PROJECT)}")
        if check(case):
            say(f"self-test: {case.name} passed, but must fail")
            wrong += 1
        else:
            say(f"self-test: {case.name} failed as it must")
    return wrong == 0


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a database or netlist")
    parser.add_argument("design", nargs="?", default=DEFAULT_DATABASE, help="database (.odb) or netlist (.v)")
    parser.add_argument("--self-test", action="store_true", help="run on every bad input in tests/cases/slvt_share")
    args = parser.parse_args()

    design = args.design
    if design == DEFAULT_DATABASE:
        design = str(PROJECT / DEFAULT_DATABASE)
    start = time.time()
    try:
        passed = self_test() if args.self_test else check(design)
    except (CheckFailed, subprocess.TimeoutExpired, OSError) as error:
        say(f"error: {error}")
        print(f"slvt_share {'self-test' if args.self_test else 'check'}: FAIL (could not run)", flush=True)
        return 2
    say(f"ran in {time.time() - start:.0f} s")
    label = "self-test" if args.self_test else "check"
    print(f"slvt_share {label}: {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
