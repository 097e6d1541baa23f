# Net connections of a DEF file, for the fault scripts

import os
import re

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER_END = re.compile(r"(^|\s)(\+|;)(\s|$)")


class Nets:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.lines = file.read().split("\n")
        self.replaced = {}
        self.spans = {}
        self.connections = {}
        self.rests = {}
        self.net_of = {}

        # find the NETS section
        starts = [index for index, line in enumerate(self.lines) if re.match(r"NETS \d+ ;", line)]
        if len(starts) != 1:
            raise SystemExit(f"{path}: {len(starts)} NETS sections")
        index = starts[0] + 1

        # read each net's name and connections, up to its first option
        while not self.lines[index].startswith("END NETS"):
            line = self.lines[index]
            if not line.lstrip().startswith("- "):
                index += 1
                continue
            first = index
            while not HEADER_END.search(self.lines[index].lstrip()[2:] if index == first else self.lines[index]):
                index += 1
            header = " ".join(self.lines[first:index + 1])
            match = re.match(r"\s*-\s+(\S+)\s+(.*?)((?:\+|;).*)$", header)
            if match is None:
                raise SystemExit(f"{path}: can't read the net at line {first + 1}")
            name, pins, rest = match.groups()
            self.spans[name] = (first, index)
            self.connections[name] = CONNECTION.findall(pins)
            self.rests[name] = rest
            for pin in self.connections[name]:
                self.net_of[pin] = name
            index += 1

    def net(self, instance, pin):
        name = self.net_of.get((instance, pin))
        if name is None:
            raise SystemExit(f"{self.path}: {instance} {pin} is on no net")
        return name

    def set_connections(self, name, connections):
        self.connections[name] = connections
        first, last = self.spans[name]
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        self.replaced[first] = f"    - {name} {pins} {self.rests[name]}"
        for index in range(first + 1, last + 1):
            self.replaced[index] = None

    def move(self, connection, target):
        source = self.net(*connection)
        self.set_connections(source, [item for item in self.connections[source] if item != connection])
        self.set_connections(target, self.connections[target] + [connection])
        self.net_of[connection] = target

    def write(self):
        lines = [self.replaced.get(index, line) for index, line in enumerate(self.lines)]
        temporary = f"{self.path}.damaged"
        with open(temporary, "w") as file:
            file.write("\n".join(line for line in lines if line is not None))
        os.replace(temporary, self.path)
