#!/usr/bin/env python3
# Static drop solve of one supply net

import argparse
import csv
import sys
import time
from pathlib import Path

import numpy as np

NODE_KINDS = {"Node": 0, "ITermNode": 1, "BPinNode": 2}
ITERM = NODE_KINDS["ITermNode"]
SANITY_LIMIT_V = 1e-6
SHORT_OHMS = 0.01

# Stop the iteration below the tolerance, because the recursive residual drifts
# a little from the true one that is checked at the end
RESIDUAL_MARGIN = 0.2
PROGRESS_EVERY = 500


class SolveFailed(Exception):
    pass


def say(net, text):
    print(f"grid_solve: {net} {text}", flush=True)


def read_network(path):
    """Resistors of a write_pg_spice deck as node index pairs and ohms, with node names."""
    if not path.is_file():
        raise SolveFailed(f"{path} not written")
    names = {}
    first, second, ohms = [], [], []
    complete = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("R"):
                _, node_a, node_b, value = line.split()
                first.append(names.setdefault(node_a, len(names)))
                second.append(names.setdefault(node_b, len(names)))
                ohms.append(float(value.partition("=")[2]))
            elif line.startswith("* Sinks"):
                complete = True
                break

    # Refuse a cut-short deck
    # The sink header follows the last resistor, so a deck without it was cut off.
    if not complete:
        raise SolveFailed(f"{path} ends before the sink header, so its resistor section is incomplete")
    if not ohms:
        raise SolveFailed(f"{path} holds no resistors")
    ohms = np.array(ohms)
    if not np.all(np.isfinite(ohms)) or ohms.min() <= 0:
        raise SolveFailed(f"{path} holds a resistor that is not positive and finite")
    return np.array(first), np.array(second), ohms, names


def node_places(names):
    """Kind, routing level and position in database units of each node."""
    count = len(names)
    kind = np.empty(count, np.int8)
    level = np.empty(count, np.int16)
    x = np.empty(count, np.int64)
    y = np.empty(count, np.int64)
    for name, index in names.items():
        fields = name.split("_")
        if len(fields) != 4 or fields[0] not in NODE_KINDS or not fields[1].startswith("M"):
            raise SolveFailed(f"node name {name} is not KIND_MLEVEL_X_Y")
        kind[index] = NODE_KINDS[fields[0]]
        level[index] = int(fields[1][1:])
        x[index] = int(fields[2])
        y[index] = int(fields[3])
    return kind, level, x, y


def merge_shorts(first, second, ohms, count):
    """Representative node of each group joined by resistors below SHORT_OHMS."""
    parent = np.arange(count)

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    short = ohms < SHORT_OHMS
    for node_a, node_b in zip(first[short].tolist(), second[short].tolist()):
        root_a, root_b = find(node_a), find(node_b)
        if root_a != root_b:
            parent[root_a] = root_b
    while True:
        jumped = parent[parent]
        if np.array_equal(jumped, parent):
            return parent, int(short.sum())
        parent = jumped


class NodeFinder:
    """Nodes of one kind group and level inside a box, by a sweep over sorted x."""

    def __init__(self, selected, x, y):
        nodes = np.flatnonzero(selected)
        order = np.argsort(x[nodes], kind="stable")
        self.nodes = nodes[order]
        self.x = x[self.nodes]
        self.y = y[self.nodes]

    def inside(self, x0, y0, x1, y1):
        low = np.searchsorted(self.x, x0, "left")
        high = np.searchsorted(self.x, x1, "right")
        hits = (self.y[low:high] >= y0) & (self.y[low:high] <= y1)
        return self.nodes[low:high][hits]


def feed_nodes(path, kind, level, x, y, dbu, net):
    """Top-level nodes under each source square of the feed point list."""
    top = level.max()
    finder = NodeFinder((level == top) & (kind != ITERM), x, y)
    fixed = []
    points = 0
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        point_x, point_y, size, _ = (float(value) for value in line.split(","))
        half = size / 2 * dbu
        found = finder.inside(point_x * dbu - half, point_y * dbu - half, point_x * dbu + half, point_y * dbu + half)
        if len(found) == 0:
            raise SolveFailed(f"no M{top} node of {net} within the source square at ({point_x:.3f}, {point_y:.3f})")
        fixed.append(found)
        points += 1
    fixed = np.unique(np.concatenate(fixed))
    say(net, f"{points} feed points on M{top}, {len(fixed)} nodes held at the supply")
    return fixed


def load_currents(powers_path, pins_path, kind, level, x, y, supply_v, net):
    """Current in A at each node, and the load nodes with their instances."""
    power_mw = {}
    with open(powers_path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        power_mw[row["instance"]] = float(row["power_mw"])
    shapes = {}
    with open(pins_path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        shapes.setdefault(row["instance"], []).append(
            (int(row["level"]), int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"])))

    # Index the nodes
    # write_pg_spice puts a standard cell pin's ITermNode at the centre of the pin
    # shape. A macro pin has none, so its current goes to the grid nodes on its
    # pin shapes.
    pin_nodes = {(int(level[node]), int(x[node]), int(y[node])): node for node in np.flatnonzero(kind == ITERM)}
    grid_finders = {value: NodeFinder((level == value) & (kind != ITERM), x, y) for value in np.unique(level)}

    # Spread each instance's current over its pin nodes
    current = np.zeros(len(kind))
    load_nodes = []
    load_names = []
    missing = []
    on_grid = 0
    for name, power in power_mw.items():
        found = set()
        for pin_level, x0, y0, x1, y1 in shapes.get(name, []):
            for centre_x in {(x0 + x1) // 2, (x0 + x1 + 1) // 2}:
                for centre_y in {(y0 + y1) // 2, (y0 + y1 + 1) // 2}:
                    node = pin_nodes.get((pin_level, centre_x, centre_y))
                    if node is not None:
                        found.add(node)
        if found:
            nodes = np.array(sorted(found))
        else:
            found = [grid_finders[pin_level].inside(x0, y0, x1, y1)
                     for pin_level, x0, y0, x1, y1 in shapes.get(name, []) if pin_level in grid_finders]
            nodes = np.unique(np.concatenate(found)) if found else np.zeros(0, np.int64)
            on_grid += len(nodes) > 0
        if len(nodes) == 0:
            missing.append((power, name))
            continue
        current[nodes] += power * 1e-3 / supply_v / len(nodes)
        load_nodes.append(nodes)
        load_names.extend([name] * len(nodes))
    total_ma = sum(power_mw.values()) / supply_v
    if missing:
        missing.sort(reverse=True)
        lost_ma = sum(power for power, _ in missing) / supply_v
        raise SolveFailed(f"{len(missing)} loads ({lost_ma:.3f} of {total_ma:.2f} mA) have no {net} node on their pins, "
                          f"for example {missing[0][1]}")
    say(net, f"{len(power_mw)} loads, {total_ma:.2f} mA on {sum(len(nodes) for nodes in load_nodes)} nodes, "
             f"{on_grid} of them without a pin node and spread over the grid nodes on their pins")
    return current, np.concatenate(load_nodes), load_names


class Grid:
    """Conductance matrix of the nodes that are not held at the supply."""

    def __init__(self, first, second, ohms, active, fixed, x, y, tile):
        count = len(x)
        conductance = 1.0 / ohms
        self.free = active.copy()
        self.free[fixed] = False
        self.index = np.full(count, -1)
        self.size = int(self.free.sum())
        self.index[self.free] = np.arange(self.size)
        diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
        self.diagonal = diagonal[self.free]
        index_a = self.index[first]
        index_b = self.index[second]
        both = (index_a >= 0) & (index_b >= 0)
        self.edge_a = index_a[both]
        self.edge_b = index_b[both]
        self.edge_g = conductance[both]

        # Keep the links to held nodes for the feed current
        to_fixed_a = (index_a >= 0) & (index_b < 0)
        to_fixed_b = (index_b >= 0) & (index_a < 0)
        self.feed_index = np.concatenate([index_a[to_fixed_a], index_b[to_fixed_b]])
        self.feed_g = np.concatenate([conductance[to_fixed_a], conductance[to_fixed_b]])
        if np.any(self.diagonal <= 0):
            raise SolveFailed("a node has no resistor")

        # Build the coarse grid of the preconditioner
        # Jacobi alone needs thousands of iterations on the long M1 and M2 rails. Every
        # tile of the die, over all layers, is lumped into one coarse node, and the
        # coarse system is inverted once and added to the Jacobi step.
        column = (x[self.free] - x.min()) // tile
        row = (y[self.free] - y.min()) // tile
        used, self.tile = np.unique(row * (column.max() + 1) + column, return_inverse=True)
        tiles = len(used)
        tile_a = self.tile[self.edge_a]
        tile_b = self.tile[self.edge_b]
        between = tile_a != tile_b
        coarse = np.bincount(tile_a[between] * tiles + tile_b[between], self.edge_g[between], tiles * tiles)
        coarse = -(coarse + coarse.reshape(tiles, tiles).T.ravel()).reshape(tiles, tiles)
        np.fill_diagonal(coarse, 0.0)
        coarse[np.diag_indices(tiles)] = -coarse.sum(axis=1) + np.bincount(
            self.tile[self.feed_index], self.feed_g, tiles)
        self.coarse_inverse = np.linalg.inv(coarse)
        self.tiles = tiles

    def precondition(self, residual):
        coarse = self.coarse_inverse @ np.bincount(self.tile, residual, self.tiles)
        return residual / self.diagonal + coarse[self.tile]

    def product(self, vector):
        result = self.diagonal * vector
        result -= np.bincount(self.edge_a, self.edge_g * vector[self.edge_b], self.size)
        result -= np.bincount(self.edge_b, self.edge_g * vector[self.edge_a], self.size)
        return result

    def solve(self, rhs, tolerance, max_iterations, net, label):
        """Preconditioned conjugate gradients from zero, with the true residual at the end."""
        start = time.time()
        norm = np.linalg.norm(rhs)
        solution = np.zeros(self.size)
        if norm == 0:
            return solution, 0, 0.0
        residual = rhs.copy()
        preconditioned = self.precondition(residual)
        direction = preconditioned.copy()
        product = residual @ preconditioned
        relative = 1.0
        for iteration in range(1, max_iterations + 1):
            image = self.product(direction)
            step = product / (direction @ image)
            solution += step * direction
            residual -= step * image
            relative = np.linalg.norm(residual) / norm
            if relative <= tolerance * RESIDUAL_MARGIN:
                break
            if iteration % PROGRESS_EVERY == 0:
                say(net, f"{label} iteration {iteration}, residual {relative:.2e} ({time.time() - start:.0f} s)")
            preconditioned = self.precondition(residual)
            next_product = residual @ preconditioned
            direction = preconditioned + (next_product / product) * direction
            product = next_product
        true_relative = np.linalg.norm(rhs - self.product(solution)) / norm
        say(net, f"{label} stopped after {iteration} iterations, residual {true_relative:.2e} "
                 f"({time.time() - start:.0f} s)")
        return solution, iteration, true_relative


def main():
    parser = argparse.ArgumentParser(description="Static drop of one supply net from its write_pg_spice network")
    parser.add_argument("--net", required=True)
    parser.add_argument("--spice", required=True, help="write_pg_spice deck of the net")
    parser.add_argument("--pins", required=True, help="pin shapes of the loads on the net")
    parser.add_argument("--powers", required=True, help="power of each load")
    parser.add_argument("--vsrc", required=True, help="feed points as x, y, square size in um and voltage")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--tolerance", type=float, default=1e-11, help="relative residual to reach")
    parser.add_argument("--max-iterations", type=int, default=20000)
    parser.add_argument("--tile-um", type=float, default=5.0, help="tile of the coarse grid in the preconditioner")
    parser.add_argument("--out", required=True, help="drop at each load node")
    arguments = parser.parse_args()
    net = arguments.net
    start = time.time()

    try:
        # Read the network
        first, second, ohms, names = read_network(Path(arguments.spice))
        kind, level, x, y = node_places(names)
        say(net, f"{len(names)} nodes, {len(ohms)} resistors from {ohms.min():.2e} to {ohms.max():.2e} ohm "
                 f"({time.time() - start:.0f} s)")
        with open(arguments.pins) as handle:
            dbu = int(handle.readline().split()[2])

        # Place the feed points and loads
        fixed = feed_nodes(Path(arguments.vsrc), kind, level, x, y, dbu, net)
        current, load_nodes, load_names = load_currents(Path(arguments.powers), Path(arguments.pins),
                                                        kind, level, x, y, arguments.supply, net)

        # Join the nodes of the shortest links
        # Resistors below 10 mohm (pin links and vias of about 1 mohm) are shorted to
        # speed up the solve. They carry a cell's or a via's current, so the error is in
        # the microvolts.
        root, shorts = merge_shorts(first, second, ohms, len(names))
        kept = ohms >= SHORT_OHMS
        first, second, ohms = root[first[kept]], root[second[kept]], ohms[kept]
        loops = first == second
        first, second, ohms = first[~loops], second[~loops], ohms[~loops]
        fixed = np.unique(root[fixed])
        current = np.bincount(root, current, len(names))
        say(net, f"{shorts} resistors below {SHORT_OHMS * 1e3:.0f} mohm shorted")
        grid = Grid(first, second, ohms, root == np.arange(len(names)), fixed, x, y, int(arguments.tile_um * dbu))
        say(net, f"{grid.size} free nodes, {grid.tiles} coarse tiles of {arguments.tile_um} um "
                 f"({time.time() - start:.0f} s)")
        if np.any(current[fixed] != 0):
            say(net, "note that some loads sit on held nodes and draw straight from the feed points")

        # Check that no load gives no drop
        # Every feed point is held at the supply and every other node starts at 0 V.
        # A node that cannot reach a feed point, or a solve that stops short, leaves a
        # node below the supply.
        rhs = np.zeros(grid.size)
        np.add.at(rhs, grid.feed_index, grid.feed_g * arguments.supply)
        voltage, _, residual = grid.solve(rhs, arguments.tolerance, arguments.max_iterations, net, "zero-load solve")
        offset = np.abs(arguments.supply - voltage)
        worst_offset = offset.max()
        say(net, f"zero-load solve: worst drop {worst_offset * 1e6:.3f} uV, {int((offset > SANITY_LIMIT_V).sum())} "
                 f"nodes over {SANITY_LIMIT_V * 1e6:.0f} uV")
        if residual > arguments.tolerance:
            raise SolveFailed(f"zero-load solve did not reach a residual of {arguments.tolerance:.0e} ({residual:.2e})")
        if worst_offset > SANITY_LIMIT_V:
            raise SolveFailed(f"zero-load solve gives {worst_offset * 1e3:.3f} mV of drop, not zero")

        # Solve the drop under load
        # The drop from the supply obeys the same equations for both nets, with the
        # feed points at zero drop and each load drawing its current.
        drop, _, residual = grid.solve(current[grid.free], arguments.tolerance, arguments.max_iterations, net,
                                       "load solve")
        if residual > arguments.tolerance:
            raise SolveFailed(f"load solve did not reach a residual of {arguments.tolerance:.0e} ({residual:.2e})")
        if drop.min() < -SANITY_LIMIT_V:
            raise SolveFailed(f"load solve gives a rise of {-drop.min() * 1e3:.3f} mV above the supply")

        # Balance the feed current against the load
        feed_a = float(grid.feed_g @ drop[grid.feed_index]) + current[fixed].sum()
        load_a = current.sum()
        say(net, f"feed current {feed_a * 1e3:.4f} mA for {load_a * 1e3:.4f} mA of load")
        if abs(feed_a - load_a) > 1e-5 * load_a:
            raise SolveFailed("feed current and load differ by more than 10 ppm")

        # Write the drop at every load node
        node_drop = np.zeros(len(names))
        node_drop[grid.free] = drop
        with open(arguments.out, "w") as handle:
            handle.write("instance,x_um,y_um,drop_mv\n")
            for name, node in zip(load_names, load_nodes):
                handle.write(f"{name},{x[node] / dbu:.3f},{y[node] / dbu:.3f},{node_drop[root[node]] * 1e3:.4f}\n")
        say(net, f"worst drop {drop.max() * 1e3:.3f} mV, solved ({time.time() - start:.0f} s)")
    except (SolveFailed, OSError, ValueError, KeyError) as error:
        say(net, f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
