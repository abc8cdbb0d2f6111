# Gate-level netlist reader

import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
MODEL_OUTPUT = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]")
ANSI_OUTPUT = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")


def model_outputs(paths):
    """Output pin names of every module in the given model files."""
    outputs = {}
    for path in paths:
        source = Path(path).read_text(errors="replace")
        for match in MODULE.finditer(source):
            name, header, body = match.groups()
            pins = set()
            for found in MODEL_OUTPUT.finditer(body):
                pins.update(pin.strip() for pin in found.group(1).split(",") if pin.strip())
            for found in ANSI_OUTPUT.finditer(header):
                pins.add(found.group(1))
            outputs[name] = pins
    return outputs


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        match = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not match:
            raise ValueError(f"{path}: no module")
        self.top = match.group(1)
        header_end = text.index(";", match.end())
        body = text[header_end + 1:]
        first_instance = INSTANCE.search(body)
        declarations = body[:first_instance.start()] if first_instance else body

        # Read the ports
        self.ports = []
        for found in PORT.finditer(declarations):
            direction, high, low, names = found.groups()
            for name in names.split(","):
                name = name.strip()
                if name:
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    self.ports.append((direction, name, width, int(high or 0), int(low or 0)))

        # Read the instances
        self.instances = {}
        for found in INSTANCE.finditer(body):
            master, name, pins = found.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            name = name.strip()
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                connections[pin] = net.strip()
            self.instances[name] = (master, connections)

        # Read continuous assignments as buffers
        self.assigns = [(target.strip(), source.strip()) for target, source in ASSIGN.findall(body)]
        self.text = text

    def port_bits(self, direction):
        bits = []
        for port_direction, name, width, high, low in self.ports:
            if port_direction != direction:
                continue
            if width == 1 and high == 0 and low == 0:
                bits.append(name)
            else:
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
        return bits

    def connect(self, outputs):
        """Index each net's driver and loads; outputs maps a master to its output pins."""
        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        for name, (master, connections) in self.instances.items():
            pins_out = outputs.get(master)
            if pins_out is None:
                self.unknown.add(master)
                pins_out = set()
            for pin, net in connections.items():
                if not net or net.startswith("{") or "'" in net:
                    continue
                if pin in pins_out:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.assigns:
            self.drivers[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
