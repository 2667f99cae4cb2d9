# ============================================================================
# flowlib.py -- readers for settings, netlists, LEF and DEF
# ============================================================================

import math
import re
from pathlib import Path


# ============================================================================
# Flow settings
# ============================================================================

def read_settings(path):
    """Plain `set name value` lines of a settings file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            name, value = match.groups()
            try:
                settings[name] = float(value) if "." in value else int(value)
            except ValueError:
                settings[name] = value
    return settings


# ============================================================================
# Netlist
# ============================================================================

def read_ports(netlist):
    """Ports of the first module: list of (name, direction, width)."""
    text = Path(netlist).read_text()
    body = text[:text.index(";", text.index("module")) + 1]
    order = re.findall(r"[\w$]+", body[body.index("(") + 1:])
    declared = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        declared[name] = (direction, width)
    ports = [(name, *declared[name]) for name in order if name in declared]
    if not ports:
        raise SystemExit(f"{netlist}: no ports found")
    return ports


def port_bits(ports):
    """Expanded bit names of the ports, each as (bit name, base name, index, direction)."""
    bits = []
    for name, direction, width in ports:
        if width == 0:
            bits.append((name, name, None, direction))
        else:
            bits.extend((f"{name}[{index}]", name, index, direction) for index in range(width))
    return bits


def read_instances(netlist):
    """Cell name of every instance of a flat gate netlist."""
    text = Path(netlist).read_text()
    return re.findall(r"^\s+(?!module\b)([A-Za-z]\w*)\s+(?:\\\S+|[\w$.]+)\s*\(", text, re.M)


# ============================================================================
# LEF and track files
# ============================================================================

def read_cell_sizes(lef_files):
    """Width and height of each macro in the LEF files."""
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_pin_directions(lef_files):
    """Direction of each signal pin of each macro: {macro: {pin: direction}}."""
    pins = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return pins


def read_tracks(path):
    """Track grids of a make_tracks file: {layer: {x: (offset, pitch), y: (offset, pitch)}}."""
    tracks = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*make_tracks\s+(\w+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
        if match:
            layer, x_offset, x_pitch, y_offset, y_pitch = match.groups()
            tracks.setdefault(layer, {"x": (float(x_offset), float(x_pitch)),
                                      "y": (float(y_offset), float(y_pitch))})
    return tracks


def on_grid(value, offset, pitch, tolerance=1e-4):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) * pitch < tolerance


def is_multiple(value, quantum, tolerance=1e-4):
    return abs(value / quantum - round(value / quantum)) * quantum < tolerance


def round_up(value, quantum):
    return math.ceil(value / quantum - 1e-9) * quantum


# ============================================================================
# DEF
# ============================================================================

class Def:
    """The parts of a placed DEF that the floorplan checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [(name, site, int(x) / self.units, int(y) / self.units, orient,
                      int(count) * int(step) / self.units)
                     for name, site, x, y, orient, count, step in re.findall(
                         r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1"
                         r"\s+STEP\s+(\d+)", text, re.M)]
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))
        special = self._section(text, "SPECIALNETS")
        self.special_layers = set()
        self.stripes = {}
        for layer, width, shape, x1, _y1, x2, _y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN|RING) "
                r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
            if int(width) == 0:
                continue
            self.special_layers.add(layer)
            if x2 in ("*", x1):
                center, half = int(x1) / self.units, int(width) / self.units / 2
                self.stripes.setdefault(layer, []).append((center - half, center + half))
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", self._section(text, "NETS")))
        self.blockages = self._section(text, "BLOCKAGES")

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def _components(self, section):
        components = {}
        for record in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, re.S)
            if not match:
                continue
            name, cell, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                status, x, y, orient = place.groups()
                components[name] = (cell, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                components[name] = (cell, "UNPLACED", None, None, None)
        return components

    def _pins(self, section):
        pins = {}
        for record in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", record, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            direction = re.search(r"DIRECTION\s+(\w+)", rest)
            use = re.search(r"USE\s+(\w+)", rest)
            shapes = []
            for layer, x1, y1, x2, y2, _status, x, y, orient in re.findall(
                    r"LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                    r"(?:\s+MASK\s+\d+)?\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest):
                shapes.append((layer, int(x) / self.units, int(y) / self.units))
            pins.setdefault(name, {"net": net,
                                   "direction": direction.group(1) if direction else None,
                                   "use": use.group(1) if use else "SIGNAL",
                                   "shapes": []})
            pins[name]["shapes"].extend(shapes)
        return pins

    @staticmethod
    def _nets(section):
        nets = {}
        for record in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
            if not match:
                continue
            name, rest = match.groups()
            rest = rest.split("+ ROUTED")[0]
            nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        return nets
