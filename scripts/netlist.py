# Flat netlist reader

import re
from pathlib import Path


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def output_pins(model_files):
    """Return {module: set of output pin names} from Verilog models."""
    outputs = {}
    for path in model_files:
        text = strip_comments(Path(path).read_text())
        for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            pins = set()
            if re.search(r"\b(input|output|inout)\b", header):
                direction = None
                for item in header.split(","):
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
                    if words and words[0] in ("input", "output", "inout"):
                        direction = words[0]
                    if words and direction == "output":
                        pins.add(words[-1])
            else:
                for declaration in re.findall(r"\boutput\b([^;]*);", body):
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", declaration))
                    pins.update(word for word in words if word not in ("reg", "wire", "logic"))
            outputs[name] = pins
    return outputs


class Netlist:
    """One flat module: ports, instances with their pin nets, and net aliases from assigns."""

    def __init__(self, path):
        text = strip_comments(Path(path).read_text())
        modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
        self.name, _, body = modules[0]
        self.ports = {}
        self.instances = {}
        self.parent = {}
        for statement in self._statements(body):
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self._declare(head, statement)
            elif head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self._union(self._net(left), self._net(right))
            else:
                self._instance(statement)

    @staticmethod
    def _statements(body):
        # Escaped names end at white space and may hold a semicolon only in theory
        for statement in body.split(";"):
            statement = statement.strip()
            if statement:
                yield statement

    @staticmethod
    def _net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].split()[0]
        return re.sub(r"\s+", "", text)

    def _declare(self, direction, statement):
        body = statement[len(direction):]
        width = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", body)
        names = re.findall(r"\\\S+|[A-Za-z_][\w$]*", re.sub(r"\[[^\]]*\]", " ", body))
        for name in names:
            name = name.lstrip("\\")
            if name in ("wire", "reg", "logic"):
                continue
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            if net.startswith("{"):
                pins[pin] = [self._net(bit) for bit in net.strip("{}").split(",")]
            elif net:
                pins[pin] = self._net(net)
        self.instances[name.lstrip("\\")] = (master, pins)

    def _union(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def connectivity(self, outputs):
        """Build driver and load maps; outputs gives each master's output pins."""
        self.driver = {}
        self.loads = {}
        self.conflicts = {}
        missing = set()
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.find(port)] = (port, None)
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                missing.add(master)
                continue
            for pin, nets in pins.items():
                for net in nets if isinstance(nets, list) else [nets]:
                    net = self.find(net)
                    if pin in outputs[master]:
                        if net in self.driver:
                            self.conflicts.setdefault(net, [self.driver[net]]).append((name, pin))
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        return missing
