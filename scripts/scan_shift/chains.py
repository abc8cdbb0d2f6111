# Scan chain tracing

import re

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
SYNC_FIRST_STAGE = re.compile(r"sync\w*\.stage\[0\]")

# Asynchronous inputs, each synchronized where it lands
ASYNC_PORTS = {"rate_sel", "rate_peer", "core_rst_n", "apb_presetn"}


class ChainError(Exception):
    pass


def follow(netlist, net, limit=64):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    reached = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, parity, depth = pending.pop()
        if current in seen or depth > limit:
            continue
        seen.add(current)
        if current in netlist.output_bits and current.startswith("scan_out["):
            reached.append(("port", current, parity))
        for inst, pin in netlist.loads.get(current, []):
            if inst == "assign":
                pending.append((pin, parity, depth + 1))
                continue
            master, connections = netlist.instances[inst]
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append(("flop", inst, parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                inverts = 1 if INVERTER.match(master) else 0
                if "Y" in connections:
                    pending.append((connections["Y"], parity + inverts, depth + 1))
    return reached


def source(netlist, net, limit=64):
    """Driver of a net behind buffers and inverters: (kind, name, parity)."""
    parity = 0
    for _ in range(limit):
        driver = netlist.drivers.get(net)
        if driver is None:
            if net in netlist.input_bits:
                return ("port", net, parity)
            return ("none", net, parity)
        inst, pin = driver
        if inst == "assign":
            net = pin
            continue
        master, connections = netlist.instances[inst]
        if BUFFER.match(master) or INVERTER.match(master):
            parity ^= 1 if INVERTER.match(master) else 0
            net = connections.get("A", "")
            continue
        return ("cell", inst, parity)
    return ("deep", net, parity)


def clock_root(netlist, inst, cache):
    """Clock source of a flop behind buffers, inverters and clock gates."""
    net = netlist.instances[inst][1].get("CLK", "")
    if net in cache:
        return cache[net]
    first = net
    root = "none"
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            root = net
            break
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        master, connections = netlist.instances[name]
        if CLOCK_GATE.match(master):
            net = connections.get("CLK", "")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = connections.get("A", "")
        else:
            root = name
            break
    cache[first] = root
    return root


def domain_label(root):
    if "apb" in root:
        return "apb"
    if "core" in root:
        return "core"
    return root


def sync_first_stage(netlist, inst, roots):
    """Reason why a flop is a synchronizer's first stage, or None."""
    master, connections = netlist.instances[inst]

    # Match the register's name or its output's name
    names = [inst]
    queue = [connections.get("QN", ""), connections.get("Q", "")]
    for _ in range(4):
        following = []
        for net in queue:
            if not net:
                continue
            names.append(net)
            for load, pin in netlist.loads.get(net, []):
                if load == "assign":
                    following.append(pin)
                    continue
                load_master, load_connections = netlist.instances[load]
                if pin == "A" and (BUFFER.match(load_master) or INVERTER.match(load_master)):
                    following.append(load_connections.get("Y", ""))
        queue = following
    for name in names:
        if SYNC_FIRST_STAGE.search(name):
            return f"named {name.lstrip(chr(92))}"

    # Match the structure: data straight from an asynchronous port or another domain
    kind, name, _ = source(netlist, connections.get("D", ""))
    if kind == "port" and name.split("[")[0] in ASYNC_PORTS:
        return f"D from asynchronous input {name}"
    if kind == "cell" and FLOP.match(netlist.instances[name][0]):
        own = clock_root(netlist, inst, roots)
        other = clock_root(netlist, name, roots)
        if own != other:
            return f"D from flop {name.lstrip(chr(92))} of clock {other.lstrip(chr(92))}"
    return None


def trace(netlist):
    """Trace every chain from scan_in[i]; returns chains and design-wide errors."""
    netlist.input_bits = set(netlist.port_bits("input"))
    netlist.output_bits = set(netlist.port_bits("output"))
    scan_inputs = sorted((int(re.search(r"\[(\d+)\]", b).group(1)), b)
                         for b in netlist.input_bits if b.startswith("scan_in["))
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    roots = {}
    chains = []
    visited = {}
    errors = []
    for index, port in scan_inputs:
        chain = {"index": index, "flops": [], "inversions": 0, "end": None, "error": None}
        net = port
        inversions = 0
        while True:
            reached = follow(netlist, net)
            if len(reached) != 1:
                if not reached:
                    where = chain["flops"][-1] if chain["flops"] else port
                    chain["error"] = f"stops after {where.lstrip(chr(92))}: no scan input or scan_out follows"
                else:
                    names = ", ".join(name.lstrip(chr(92)) for _, name, _ in reached[:4])
                    chain["error"] = f"forks after {len(chain['flops'])} flops into {names}"
                break
            kind, name, step_inversions = reached[0]
            inversions += step_inversions
            if kind == "port":
                chain["end"] = name
                break
            if name in visited:
                chain["error"] = f"reaches {name.lstrip(chr(92))} again, already on chain {visited[name]}"
                break
            visited[name] = index
            chain["flops"].append(name)
            inversions += 1
            net = netlist.instances[name][1].get("QN", "")
        chain["inversions"] = inversions
        chain["length"] = len(chain["flops"])
        if chain["error"] is None and chain["end"] != f"scan_out[{index}]":
            chain["error"] = f"ends at {chain['end']} instead of scan_out[{index}]"
        if chain["flops"]:
            chain["domains"] = sorted({domain_label(clock_root(netlist, f, roots).lstrip(chr(92)))
                                       for f in chain["flops"]})
            if len(chain["domains"]) > 1 and chain["error"] is None:
                chain["error"] = f"mixes clock domains {', '.join(chain['domains'])}"
            reason = sync_first_stage(netlist, chain["flops"][-1], roots)
            chain["last_sync"] = reason
            if reason and chain["error"] is None:
                chain["error"] = f"ends on a synchronizer's first stage ({reason})"
        else:
            chain["domains"] = []
            chain["last_sync"] = None
        chains.append(chain)

    # Check that every scan flop is on a chain
    missing = sorted(scan_flops - set(visited))
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, for example {missing[0].lstrip(chr(92))}")

    # Check every scan enable
    wrong_enable = 0
    for name in scan_flops:
        kind, root, parity = source(netlist, netlist.instances[name][1].get("SE", ""))
        if kind != "port" or root != "scan_en" or parity % 2:
            wrong_enable += 1
    if wrong_enable:
        errors.append(f"{wrong_enable} scan flops take SE from somewhere other than scan_en")

    # Count synchronizer first stages for the report
    sync_count = sum(1 for name, (master, _) in netlist.instances.items()
                     if FLOP.match(master) and sync_first_stage(netlist, name, roots))
    return chains, errors, len(scan_flops), sync_count
