#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

# Keep the source folder free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from chains import trace  # noqa: E402
from netlist import Netlist, model_outputs  # noqa: E402

SCRIPT_DIR = Path(__file__).resolve().parent
PROJECT = SCRIPT_DIR.parent.parent
DEFAULT_NETLIST = "build/flow/results/asap7/tigress_pb/base/6_final.v"
CASES = PROJECT / "tests/cases/scan_shift"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOR = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")
DRIVEN = {"scan_clk", "scan_en", "test_mode", "scan_in", "clk_line_hi", "clk_line_lo",
          "apb_pclk", "core_rst_n", "apb_presetn"}
MARGIN = 64
SIMULATION_LIMIT = 3600


class CheckFailed(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def cell_models():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckFailed("FLOW_HOME is not set")
    paths = [Path(home) / "platforms/asap7/verilog/stdcell" / name for name in CELL_FILES]
    for path in paths:
        if not path.is_file():
            raise CheckFailed(f"cell model {path} not found")
    macros = sorted(glob.glob(str(PROJECT / "tb/macros/*.sv")))
    if not macros:
        raise CheckFailed("no macro models in tb/macros")
    return [str(path) for path in paths], macros


def delay_flop_outputs(cells, work):
    """Copy the flop models with a clock-to-output delay.

    With every cell at zero delay, a register deeper in the clock tree than the
    one ahead of it in its chain takes the new value in the same edge, and the
    chain loses a bit. A register's output then changes 20 ps after its clock,
    after every clock buffer has passed the edge.
    """
    delayed = []
    for path in cells:
        if "_SEQ_" not in Path(path).name:
            delayed.append(path)
            continue
        text = Path(path).read_text()
        text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.02) (\2, \3);", text, flags=re.M)
        if count == 0:
            raise CheckFailed(f"no flop output found in {path}")
        copy = work / Path(path).name
        copy.write_text("`timescale 1ns/1ps\n" + text)
        say(f"flop models with a 20 ps clock-to-output delay: {count} outputs in {copy.name}")
        delayed.append(str(copy))
    return delayed


def write_netlist(database, work):
    """Write the netlist of a database with OpenROAD."""
    if not shutil.which("openroad"):
        raise CheckFailed("openroad not found")
    netlist = work / (Path(database).stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {Path(database).resolve()}\nwrite_verilog {netlist}\n")
    say(f"writing the netlist of {database} with OpenROAD")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1200)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckFailed(f"write_verilog failed: {result.stderr.strip()[-300:]}")
    return netlist


def load(path, outputs):
    netlist = Netlist(path)
    netlist.connect(outputs)
    return netlist


def apply_edit(netlist, edit_path, work):
    """Break a chain in a copy of the netlist as the edit file says."""
    chains, _, _, _ = trace(netlist)
    text = netlist.text
    for line in Path(edit_path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        fields = dict(word.split("=", 1) for word in words[1:])
        chain = chains[int(fields["chain"])]
        flop = chain["flops"][int(fields["position"])]
        if words[0] == "swap_si":
            other_chain = chains[int(fields["other_chain"])]
            other = other_chain["flops"][int(fields["other_position"])]
            first_net = netlist.instances[flop][1]["SI"]
            second_net = netlist.instances[other][1]["SI"]
            text = replace_si(text, flop, second_net)
            text = replace_si(text, other, first_net)
            say(f"edit: swapping the scan inputs of {flop.lstrip(chr(92))} (chain {chain['index']}) "
                f"and {other.lstrip(chr(92))} (chain {other_chain['index']})")
        elif words[0] == "tie_si":
            value = "1'b1" if fields.get("value") == "1" else "1'b0"
            text = replace_si(text, flop, value)
            say(f"edit: tying the scan input of {flop.lstrip(chr(92))} (chain {chain['index']}) to {value}")
        else:
            raise CheckFailed(f"{edit_path}: unknown edit {words[0]}")
    edited = work / "edited.v"
    edited.write_text(text)
    return edited


def replace_si(text, instance, net):
    """Reconnect one instance's SI pin in netlist text."""
    escaped = re.escape(instance) + (r"\s" if instance.startswith("\\") else r"\b")
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M)
    if not match:
        raise CheckFailed(f"instance {instance} not found for the edit")
    end = text.index(";", match.end())
    block = text[match.end():end]
    pin = re.search(r"\.SI\s*\(((?:\\\S+\s)|[^()]*?)\s*\)", block)
    if not pin:
        raise CheckFailed(f"instance {instance} has no SI pin")
    spaced = net + " " if net.startswith("\\") else net
    block = block[:pin.start(1)] + spaced + block[pin.end(1):]
    return text[:match.end()] + block + text[end:]


def make_patterns(chains):
    """One pattern for every chain: 0011 repeated, then a marker with the chain's number."""
    longest = max((chain["length"] for chain in chains), default=0)
    length = (longest + MARGIN + 3) // 4 * 4
    patterns = []
    for chain in chains:
        index = chain["index"]
        marker = "1110" + f"{index:04b}" + "1011" + f"{15 - index:04b}"
        body = "0011" * ((length - len(marker)) // 4)
        patterns.append([int(bit) for bit in body + marker])
    return patterns, length, longest


def write_bench(netlist, chains, patterns, length, longest, work):
    """Write the simulation netlist, port declarations and stimulus."""
    # Map every flavor to the RVT models
    # The kit ships RVT models only, and the LVT and SLVT cells share their logic.
    sim_netlist = work / "sim_netlist.v"
    sim_netlist.write_text(FLAVOR.sub(r"\1R", netlist.text))

    # Declare the ports and tie the functional inputs
    lines = []
    for direction, name, width, high, low in netlist.ports:
        packed = f"[{high}:{low}] " if width > 1 or high != low else ""
        lines.append(f"logic {packed}{name};")
    lines.append("initial begin")
    for direction, name, width, high, low in netlist.ports:
        if direction == "input" and name not in DRIVEN:
            lines.append(f"  {name} = '0;")
    lines.append("end")
    (work / "dut_ports.svh").write_text("\n".join(lines) + "\n")

    # Write one word of scan inputs a cycle
    cycles = length + longest + 2
    with open(work / "pattern.mem", "w") as stream:
        for cycle in range(cycles):
            word = 0
            for chain, bits in zip(chains, patterns):
                if cycle < length and bits[cycle]:
                    word |= 1 << chain["index"]
            stream.write(f"{word:016b}\n")
    return sim_netlist, cycles


def build(sim_netlist, work, cells, macros):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckFailed(f"{tool} not found")
    say("compiling the netlist with Icarus")
    start = time.time()
    command = ["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "tb_scan_shift", "-I", str(work),
               *cells, *macros, str(sim_netlist), str(SCRIPT_DIR / "tb_scan_shift.sv")]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        errors = [line for line in (work / "build.log").read_text().splitlines() if "error" in line.lower()]
        for line in errors[:10]:
            print(line)
        raise CheckFailed(f"Icarus compile failed, see {work / 'build.log'}")
    say(f"compiled in {time.time() - start:.0f} s")


def simulate(work, cycles):
    say(f"shifting {cycles} cycles")
    start = time.time()
    output = work / "scan_out.txt"
    command = ["vvp", "-n", str(work / "sim.vvp"), f"+pattern={work / 'pattern.mem'}", f"+out={output}",
               f"+cycles={cycles}"]
    with open(work / "run.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(SIMULATION_LIMIT, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift:"):
                print(line.rstrip(), flush=True)
        status = process.wait()
        expired = not watchdog.is_alive()
        watchdog.cancel()
    if expired:
        raise CheckFailed(f"simulation stopped after {SIMULATION_LIMIT} s")
    if status != 0:
        raise CheckFailed(f"simulation ended with status {status}, see {work / 'run.log'}")
    samples = output.read_text().split() if output.is_file() else []
    if len(samples) != cycles:
        raise CheckFailed(f"simulation gave {len(samples)} samples of {cycles}")
    say(f"simulated in {time.time() - start:.0f} s")
    return samples


def judge(chain, bits, samples, length):
    """Compare one scan_out with its pattern after the chain's length."""
    index = chain["index"]
    stream = "".join(sample[15 - index] for sample in samples)
    expected = "".join(str(bit) for bit in bits)
    inverse = "".join(str(1 - bit) for bit in bits)
    delay = chain["length"]
    wanted = inverse if chain["inversions"] % 2 else expected
    if chain["error"] is None and stream[delay:delay + length] == wanted:
        return True, f"pattern out after {delay} cycles"

    # Find where the pattern shows, if anywhere
    for output in [index] + [other for other in range(16) if other != index]:
        stream_out = "".join(sample[15 - output] for sample in samples)
        seen = [(stream_out.find(text), inverted) for text, inverted in ((expected, 0), (inverse, 1))]
        seen = sorted(item for item in seen if item[0] >= 0)
        if seen:
            found, inverted = seen[0]
            place = "" if output == index else f" at scan_out[{output}]"
            return False, f"pattern out{place} after {found} cycles{' inverted' if inverted else ''}"
    if chain["error"] is None:
        wrong = sum(1 for got, want in zip(stream[delay:delay + length], wanted) if got != want)
        return False, f"{wrong} of {length} bits wrong after {delay} cycles"
    return False, "pattern never seen"


def check(netlist_path, work, edit=None):
    """Run the whole check on one netlist; returns True on a pass."""
    work.mkdir(parents=True, exist_ok=True)
    cells, macros = cell_models()
    outputs = model_outputs(cells + macros)
    for master in list(outputs):
        if master.endswith("_R"):
            outputs[master[:-1] + "L"] = outputs[master]
            outputs[master[:-1] + "SL"] = outputs[master]

    # Read the netlist
    if str(netlist_path).endswith(".odb"):
        netlist_path = write_netlist(netlist_path, work)
    if not Path(netlist_path).is_file():
        raise CheckFailed(f"netlist {netlist_path} not found")
    say(f"reading {netlist_path}")
    netlist = load(netlist_path, outputs)
    if edit:
        netlist = load(apply_edit(netlist, edit, work), outputs)
    missing = sorted(master for master in netlist.unknown if not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    if missing:
        raise CheckFailed(f"no simulation model for {', '.join(missing)}")
    say(f"{len(netlist.instances)} instances in {netlist.top}")

    # Trace the chains
    chains, errors, flop_count, sync_count = trace(netlist)
    if len(chains) != 16:
        errors.append(f"{len(chains)} scan inputs, not 16")
    on_chains = sum(chain["length"] for chain in chains)
    say(f"traced {len(chains)} chains: {on_chains} of {flop_count} scan flops, "
        f"{sync_count} synchronizer first stages in the design")
    for error in errors:
        say(f"error: {error}")

    # Shift the patterns
    patterns, length, longest = make_patterns(chains)
    sim_netlist, cycles = write_bench(netlist, chains, patterns, length, longest, work)
    say(f"pattern of {length} bits, longest chain {longest}")
    build(sim_netlist, work, delay_flop_outputs(cells, work), macros)
    samples = simulate(work, cycles)

    # Report each chain
    print(f"{'chain':>5} {'domain':>6} {'length':>6} {'inversions':>10} {'parity':>6}  {'last flop':<44} result",
          flush=True)
    failed = len(errors)
    for chain, bits in zip(chains, patterns):
        passed, note = judge(chain, bits, samples, length)
        if chain["error"]:
            note = f"{chain['error']}; {note}"
            passed = False
        failed += 0 if passed else 1
        last = chain["flops"][-1].lstrip("\\") if chain["flops"] else "-"
        parity = "odd" if chain["inversions"] % 2 else "even"
        print(f"{chain['index']:>5} {','.join(chain['domains']) or '-':>6} {chain['length']:>6} "
              f"{chain['inversions']:>10} {parity:>6}  {last[:44]:<44} {'PASS' if passed else 'FAIL'} ({note})",
              flush=True)
    return failed == 0


def self_test(netlist_path, work):
    """Run the check on every committed bad input at once; each must fail."""
    cases = sorted(CASES.glob("*.edit"))
    if not cases:
        raise CheckFailed(f"no bad inputs in {CASES}")

    # Run each case in its own process, since each takes one thread
    def run(case, results):
        command = [sys.executable, __file__, str(netlist_path), "--edit", str(case), "--work", str(work)]
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        chain_failures = 0
        for line in process.stdout:
            print(f"[{case.stem}] {line.rstrip()}", flush=True)
            if re.match(r"^\s*\d+\s.*\sFAIL \(", line):
                chain_failures += 1
        results[case] = (process.wait(), chain_failures)

    results = {}
    threads = []
    for case in cases:
        say(f"self-test: starting {case.relative_to(PROJECT)}")
        thread = threading.Thread(target=run, args=(case, results))
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()

    # Expect each to run to the end and fail on a chain
    # Status 2 means the check could not run, which proves nothing about the case.
    wrong = 0
    for case in cases:
        status, chain_failures = results.get(case, (None, 0))
        if status == 1 and chain_failures:
            say(f"self-test: {case.name} failed as it must, on {chain_failures} chain{'s' * (chain_failures > 1)}")
        else:
            say(f"self-test: {case.name} gave status {status} with {chain_failures} failing chains, but must fail on a chain")
            wrong += 1
    return wrong == 0


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST,
                        help="netlist (.v) or database (.odb, written out with OpenROAD)")
    parser.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--edit", help="break a chain in a copy as this file says")
    parser.add_argument("--self-test", action="store_true", help="run on every bad input in tests/cases/scan_shift")
    parser.add_argument("--work", default=str(PROJECT / "build/scan_shift"), help="scratch folder")
    args = parser.parse_args()

    source = args.odb or args.netlist
    if source == DEFAULT_NETLIST:
        source = str(PROJECT / DEFAULT_NETLIST)
    work = Path(args.work)
    start = time.time()
    try:
        if args.self_test:
            passed = self_test(source, work / "selftest")
        else:
            passed = check(source, work / (Path(args.edit).stem if args.edit else "main"), edit=args.edit)
    except (CheckFailed, subprocess.TimeoutExpired, OSError) as error:
        say(f"error: {error}")
        say(f"ran in {time.time() - start:.0f} s")
        print(f"scan_shift {'self-test' if args.self_test else 'check'}: FAIL (could not run)", flush=True)
        return 2
    say(f"ran in {time.time() - start:.0f} s")
    label = "self-test" if args.self_test else "check"
    print(f"scan_shift {label}: {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
