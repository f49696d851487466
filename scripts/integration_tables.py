#!/usr/bin/env python3
# Integration tables

import argparse
import datetime
import fnmatch
import hashlib
import json
import math
import os
import re
import sys
import tkinter
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "bosna_acl"
PARTITIONS = ("acl_match", "acl_renc")
LEVELS = (TOP,) + PARTITIONS
RAMS = {"fakeram7_64x256": "acl_match", "fakeram_256x128": TOP}
EDGES = ("west", "north", "east", "south")
CORNERS = ("SS", "TT", "FF")
REPOSITORY_FOLDERS = ("constraints", "flow", "rtl", "signoff", "sim")


class Unavailable(Exception):
    pass


def progress(message):
    print(f"integration_tables: {message}", file=sys.stderr, flush=True)


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


def literal(text):
    return f"``{text}``" if text else ""


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# Inputs, with their dates, hashes and states
class Ledger:
    def __init__(self):
        self.files = {}
        self.missing = []
        self.notes = []

    def stamp(self, path, role):
        key = shown(path)
        if key in self.files:
            return self.files[key]
        if not os.path.isfile(path):
            reason = f"{key} does not exist"
            self.files[key] = {"path": key, "role": role, "error": reason}
            raise Unavailable(reason)
        progress(f"reading {key}")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        built = not key.startswith(tuple(f"{folder}/" for folder in REPOSITORY_FOLDERS))
        entry = {"path": key, "role": role, "sha": digest.hexdigest(), "built": built,
                 "date": moment.strftime("%Y-%m-%d %H:%M") if built else "", "mtime": os.path.getmtime(path),
                 "states": []}
        self.files[key] = entry
        return entry

    def note(self, path, reason):
        entry = self.files.get(shown(path))
        if entry is not None and reason not in entry.get("states", []):
            entry["states"].append(reason)
        if (shown(path), reason) not in self.notes:
            self.notes.append((shown(path), reason))

    def not_available(self, figure, reason):
        progress(f"not available: {figure}: {reason}")
        self.missing.append((figure, reason))
        return f"not available ({reason})"


def origin(entry):
    if not entry["built"]:
        return f"{literal(entry['path'])} (sha256 {entry['sha'][:12]})"
    return f"{literal(entry['path'])} ({entry['date']} UTC, sha256 {entry['sha'][:12]})"


def spoken(parts):
    parts = list(parts)
    if len(parts) < 2:
        return "".join(parts)
    return ", ".join(parts[:-1]) + " and " + parts[-1]


def picoseconds(nanoseconds):
    return f"{nanoseconds * 1000:,.0f}"


# LEF and DEF readers
def read_lef(path):
    size = None
    pins = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                current = {"name": words[1], "direction": "", "use": "SIGNAL", "layer": "", "rect": None}
            elif current is not None and words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif current is not None and words[0] == "USE":
                current["use"] = words[1]
            elif current is not None and words[0] == "LAYER" and not current["layer"]:
                current["layer"] = words[1]
            elif current is not None and words[0] == "RECT" and current["rect"] is None:
                values = [float(word) for word in words[1:5]]
                current["rect"] = values
            elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                pins[current["name"]] = current
                current = None
    if size is None:
        raise Unavailable(f"{shown(path)} has no SIZE")
    signal = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND") or pin["rect"] is None:
            continue
        x0, y0, x1, y1 = pin["rect"]
        signal.append({"name": pin["name"], "direction": pin["direction"], "layer": pin["layer"],
                       "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})
    supplies = sorted({(pin["name"], pin["layer"]) for pin in pins.values() if pin["use"] in ("POWER", "GROUND")})
    return {"size": size, "pins": signal, "supplies": supplies}


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path, masters=()):
    units = 1000.0
    die = None
    pins = []
    supplies = set()
    counts = {master: 0 for master in masters}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = [value / units for value in values[:4]]
                elif words[0] == "PINS":
                    section = "PINS"
                elif words[0] == "COMPONENTS" and masters:
                    section = "COMPONENTS"
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) > 2 and words[2] in counts:
                    counts[words[2]] += 1
                continue
            statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1].replace("\\", "")
            use = re.search(r"\+ USE (\w+)", text)
            if use and use.group(1) in ("POWER", "GROUND"):
                layers = re.findall(r"\+ LAYER (\w+)", text)
                supplies.update((name, layer) for layer in layers)
                continue
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            if not layer or not place:
                continue
            centre_x = (int(layer.group(2)) + int(layer.group(4))) / 2
            centre_y = (int(layer.group(3)) + int(layer.group(5))) / 2
            offset_x, offset_y = ORIENTATIONS.get(place.group(3), ORIENTATIONS["N"])(centre_x, centre_y)
            pins.append({"name": name, "direction": direction.group(1) if direction else "",
                         "layer": layer.group(1),
                         "x": (int(place.group(1)) + offset_x) / units, "y": (int(place.group(2)) + offset_y) / units})
    if die is None:
        raise Unavailable(f"{shown(path)} has no DIEAREA")
    return {"size": (die[2] - die[0], die[3] - die[1]), "pins": pins, "supplies": sorted(supplies), "counts": counts}


def read_outline(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(.+?)\s{2,}(\S.*)$", line.rstrip())
            if match:
                values[match.group(1)] = match.group(2)
    return values


def size_of(text):
    match = re.fullmatch(r"([\d.]+) x ([\d.]+)", text.strip())
    if not match:
        raise Unavailable(f"cannot read an outline from '{text}'")
    return float(match.group(1)), float(match.group(2))


def outline_text(size):
    return f"{size[0]:.3f} x {size[1]:.3f}"


# Pin grouping by bus, edge and layer
def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ranges(indices):
    indices = sorted(indices)
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


def bus_label(base, indices):
    if indices == [None]:
        return base
    return f"{base}[{ranges(indices)}]"


def compress(names):
    groups = {}
    order = []
    for name in names:
        base, index = bus_name(name)
        if base not in groups:
            groups[base] = []
            order.append(base)
        groups[base].append(index)
    labels = []
    for base in order:
        indices = groups[base]
        labels.append(base if None in indices else bus_label(base, indices))
    return labels


def edge_of(pin, size):
    distances = {"west": pin["x"], "east": size[0] - pin["x"], "south": pin["y"], "north": size[1] - pin["y"]}
    return min(distances, key=distances.get)


def pin_rows(view, split_gap=10.0):
    groups = {}
    for pin in view["pins"]:
        edge = edge_of(pin, view["size"])
        position = pin["y"] if edge in ("west", "east") else pin["x"]
        base, index = bus_name(pin["name"])
        groups.setdefault((edge, base, pin["layer"], pin["direction"]), []).append((position, index))
    rows = []
    for (edge, base, layer, direction), members in groups.items():
        members.sort()

        # Split a bus where its pins stand more than the gap apart
        # The match partition's key leaves by two channel mouths about 80 um
        # apart, while the top's request bus is parted only by its clock pin.
        runs = [[members[0]]]
        for member in members[1:]:
            if member[0] - runs[-1][-1][0] > split_gap:
                runs.append([member])
            else:
                runs[-1].append(member)
        for run in runs:
            indices = [index for _, index in run]
            if None in indices or len(indices) < 2:
                order = ""
            elif all(a[1] < b[1] for a, b in zip(run, run[1:])):
                order = "rising"
            elif all(a[1] > b[1] for a, b in zip(run, run[1:])):
                order = "falling"
            else:
                order = "mixed"
            rows.append({"edge": edge, "bus": bus_label(base, indices), "layer": layer,
                         "direction": direction.lower().replace("input", "in").replace("output", "out"),
                         "low": run[0][0], "high": run[-1][0], "count": len(run), "order": order})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"]))
    return rows


# Constraints, evaluated in a Tcl interpreter with the SDC commands recorded
class Constraints:
    VALUED = {"-clock", "-reference_pin", "-name", "-period", "-lib_cell", "-pin", "-from", "-to", "-through",
              "-waveform"}

    def __init__(self, path):
        self.path = path
        self.clocks = {}
        self.uncertainty = {}
        self.delays = []
        self.max_delays = []
        self.false_paths = []
        self.multicycles = []
        self.derates = []
        self.cases = []
        self.driver = None
        self.load = None
        self.helper = False
        interpreter = tkinter.Tcl()
        self.interpreter = interpreter
        commands = {
            "source": self.source, "at_mean_arrival": self.at_mean_arrival,
            "get_ports": self.objects("port"), "get_pins": self.objects("pin"),
            "get_clocks": self.objects("clock"), "get_lib_cells": self.objects("lib_cell"),
            "all_inputs": lambda *args: "{all:inputs}", "all_outputs": lambda *args: "{all:outputs}",
            "all_clocks": lambda *args: "{all:clocks}",
            "create_clock": self.create_clock, "set_clock_uncertainty": self.set_clock_uncertainty,
            "set_input_delay": self.delay("in"), "set_output_delay": self.delay("out"),
            "set_case_analysis": self.set_case_analysis, "set_timing_derate": self.set_timing_derate,
            "set_driving_cell": self.set_driving_cell, "set_load": self.set_load,
            "set_false_path": self.exception(self.false_paths), "set_max_delay": self.exception(self.max_delays),
            "set_multicycle_path": self.exception(self.multicycles),
        }
        self.failure = ""
        for name, command in commands.items():
            interpreter.createcommand(name, self.guarded(name, command))
        try:
            interpreter.evalfile(path)
        except tkinter.TclError as error:
            where = interpreter.eval("set ::errorInfo").strip().splitlines()
            line = next((text.strip() for text in where if text.strip().startswith("(file")), "")
            raise Unavailable(f"{shown(path)} did not evaluate: {self.failure or error} {line}".strip())

    # Keep the reason of a failed command, which Tcl does not carry back
    def guarded(self, name, command):
        def call(*args):
            try:
                return command(*args)
            except Exception as error:
                self.failure = f"{name}: {error}"
                raise
        return call

    def split(self, args):
        words = []
        for arg in args:
            words.extend(self.interpreter.splitlist(arg))
        return words

    def options(self, args):
        words = list(args)
        flags = {}
        rest = []
        while words:
            word = words.pop(0)
            if word in self.VALUED and words:
                flags[word] = words.pop(0)
            elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
                flags[word] = True
            else:
                rest.append(word)
        return flags, rest

    def names(self, text, kind):
        return [item.split(":", 1)[1] for item in self.split([text]) if item.startswith(kind + ":")]

    def source(self, *args):
        if args and args[-1].endswith("signoff/sdc.tcl"):
            self.helper = True
            return ""
        raise Unavailable(f"sources {args[-1] if args else 'nothing'}, which is not modelled")

    # Stand in for the sign-off helper, whose reference pin needs a timer and a tree
    def at_mean_arrival(self, clock):
        if not self.helper:
            raise Unavailable("at_mean_arrival before the helper is sourced")
        return f"-clock {clock} -reference_pin {{mean:{clock}}}"

    def objects(self, kind):
        def command(*args):
            _, rest = self.options(args)
            return " ".join("{" + f"{kind}:{name}" + "}" for name in self.split(rest))
        return command

    def create_clock(self, *args):
        flags, rest = self.options(args)
        name = flags.get("-name")
        ports = [name for text in rest for name in self.names(text, "port")]
        self.clocks[name or ports[0]] = {"period": float(flags["-period"]), "ports": ports}
        return ""

    def set_clock_uncertainty(self, *args):
        flags, rest = self.options(args)
        for side in ("setup", "hold"):
            if f"-{side}" in flags or not ("-setup" in flags or "-hold" in flags):
                self.uncertainty[side] = float(rest[0])
        return ""

    def delay(self, direction):
        def command(*args):
            flags, rest = self.options(args)
            ports = [name for text in rest[1:] for name in self.names(text, "port")]
            reference = str(flags.get("-reference_pin", ""))
            self.delays.append({"direction": direction, "clock": flags.get("-clock", ""),
                                "mean": reference.startswith("mean:"),
                                "side": "max" if "-max" in flags else "min" if "-min" in flags else "both",
                                "value": float(rest[0]), "ports": ports})
            return ""
        return command

    def set_case_analysis(self, value, objects):
        self.cases.append((value, self.names(objects, "port")))
        return ""

    def set_timing_derate(self, *args):
        flags, rest = self.options(args)
        cells = [name for text in rest[1:] for name in self.names(text, "lib_cell")]
        self.derates.append({"flags": flags, "value": float(rest[0]), "cells": cells})
        return ""

    def set_driving_cell(self, *args):
        flags, _ = self.options(args)
        self.driver = flags.get("-lib_cell")
        return ""

    def set_load(self, value, objects):
        self.load = float(value)
        return ""

    def exception(self, store):
        def command(*args):
            flags, rest = self.options(args)
            entry = {"flags": flags, "value": float(rest[0]) if rest else None}
            for key in ("-from", "-to", "-through"):
                if key in flags:
                    entry[key[1:]] = self.split([flags[key]])
            store.append(entry)
            return ""
        return command

    def budgets(self):
        rows = {}
        for delay in self.delays:
            key = (delay["direction"], tuple(delay["ports"]))
            row = rows.setdefault(key, {"direction": delay["direction"], "ports": delay["ports"],
                                        "clock": delay["clock"], "mean": delay["mean"], "max": None, "min": None})
            if delay["side"] in ("max", "both"):
                row["max"] = delay["value"]
            if delay["side"] in ("min", "both"):
                row["min"] = delay["value"]
        cut = set()
        for entry in self.false_paths:
            if "-hold" in entry["flags"] or "-setup" in entry["flags"]:
                continue
            for item in entry.get("from", []) + entry.get("to", []):
                if item.startswith("port:"):
                    cut.add(item[5:])
        for row in rows.values():
            row["cut"] = all(port in cut or bus_name(port)[0] in cut for port in row["ports"])
        return list(rows.values())

    def port_bounds(self):
        bounds = []
        for entry in self.max_delays:
            ports = [item[5:] for item in entry.get("from", []) if item.startswith("port:")]
            if ports:
                held = any(item[5:] in ports for hold in self.false_paths if "-hold" in hold["flags"]
                           for item in hold.get("from", []) if item.startswith("port:"))
                bounds.append({"ports": ports, "value": entry["value"], "hold_cut": held})
        return bounds


# Sign-off configuration, with its included limits
def read_toml(path, ledger, role):
    ledger.stamp(path, role)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    included = data.pop("include", None)
    if included:
        base = read_toml(os.path.join(ROOT, included), ledger, "sign-off limits")
        data = merge(base, data)
    return data


def merge(base, extra):
    result = dict(base)
    for key, value in extra.items():
        if key in result and isinstance(result[key], dict) and isinstance(value, dict):
            result[key] = merge(result[key], value)
        elif key in result and isinstance(result[key], list) and isinstance(value, list):
            result[key] = result[key] + value
        else:
            result[key] = value
    return result


def port_limit(config, mode, direction, ports):
    key = "input_ns" if direction == "in" else "output_ns"
    found = set()
    for port in ports:
        best = None
        for entry in config.get("timing", {}).get("port", []):
            if key not in entry or ("modes" in entry and mode not in entry["modes"]):
                continue
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
                continue
            if best is None or entry[key][1] < best[1]:
                best = entry[key]
        found.add(tuple(best) if best else None)
    if found == {None}:
        return "none given"
    return " or ".join("none given" if limit is None else f"{picoseconds(limit[0])} to {picoseconds(limit[1])} ps"
                       for limit in sorted(found, key=lambda item: (item is None, item)))


def clock_limit(config, mode, clock):
    for entry in config.get("timing", {}).get("clock", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(clock, pattern) for pattern in entry["name"]):
            return entry
    return None


# Sign-off reports
class Report:
    def __init__(self, level, folder, build, ledger):
        self.level = level
        self.folder = folder
        path = os.path.join(folder, "report.json")
        self.entry = ledger.stamp(path, f"sign-off report of {level}")
        with open(path) as handle:
            self.data = json.load(handle)
        if self.data.get("top") != level:
            raise Unavailable(f"{shown(path)} is a report of {self.data.get('top')}, not {level}")
        self.database = None
        self.state = "current"
        suffix = f"results/asap7/{level}/base/6_final.odb"
        for name, sha in self.data.get("inputs", {}).items():
            if name.endswith(suffix):
                self.database = (name, sha)
        if self.database is None:
            raise Unavailable(f"{shown(path)} names no {suffix} among its inputs")
        read = os.path.join(ROOT, self.database[0])
        current = os.path.join(build, level, suffix)
        notes = []
        if not os.path.isfile(read):
            notes.append(f"stale, because the database it read ({self.database[0]}) is gone")
        elif ledger.stamp(read, f"database signed off for {level}")["sha"] != self.database[1]:
            notes.append(f"stale, because {self.database[0]} changed after the run")
        if os.path.abspath(read) != os.path.abspath(current) and os.path.isfile(current):
            if ledger.stamp(current, f"routed database of {level}")["sha"] != self.database[1]:
                notes.append(f"on another database than {shown(current)}")
        for name, sha in self.data.get("inputs", {}).items():
            if name.endswith(".lef") and "/results/asap7/" in name:
                partition = name.rsplit("/", 1)[1][:-4]
                built = os.path.join(build, partition, "results/asap7", partition, "base", f"{partition}.lef")
                if os.path.isfile(built) and ledger.stamp(built, f"abstract of {partition}")["sha"] != sha:
                    notes.append(f"on another {partition} abstract than {shown(built)}")
        for note in notes:
            ledger.note(path, note)
        if notes:
            self.state = spoken(notes)

    def source(self):
        return (f"{literal(shown(self.folder))}, database {literal(self.database[0])} "
                f"(sha256 {self.database[1][:12]}), report of {self.entry['date']} UTC")

    def short_source(self):
        return (f"{literal(shown(self.folder))} (database sha256 {self.database[1][:12]}, "
                f"report of {self.entry['date']} UTC)")

    def figure(self, name):
        value = self.data.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise Unavailable(f"{shown(self.folder)}/report.json has no figure {name}")
        return value

    def item(self, check, name):
        for item in self.data.get("checks", {}).get(check, {}).get("items", []):
            if item["name"] == name:
                return item
        raise Unavailable(f"{shown(self.folder)}/report.json has no item {check}:{name}")


# Rendering
def table(title, header, rows, source=None, widths=None, empty="Nothing was found to list here."):
    if not rows:
        return [f"{title}. {empty}" if title else empty, ""] + ([source, ""] if source else [])
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell).replace("\n", " ").strip()
            lines.append(("   * - " if index == 0 else "     - ") + text if text else
                         ("   * -" if index == 0 else "     -"))
    lines.append("")
    if source:
        lines += [source, ""]
    return lines


def paragraph(text):
    return [text, ""]


class Tables:
    def __init__(self, arguments, ledger):
        self.build = arguments.build
        self.ledger = ledger
        self.signoff = {level: os.path.join(self.build, "signoff", level) for level in LEVELS}
        for item in arguments.signoff:
            level, _, folder = item.partition("=")
            if level not in LEVELS or not folder:
                raise SystemExit(f"integration_tables: --signoff takes LEVEL=FOLDER with LEVEL one of {', '.join(LEVELS)}")
            self.signoff[level] = folder if os.path.isabs(folder) else os.path.join(ROOT, folder)
        self.sections = []
        self.reports = {}
        self.views = {}
        self.floorplans = {}
        self.configs = {}

    def results(self, level, name):
        return os.path.join(self.build, level, "results/asap7", level, "base", name)

    def section(self, name, lines):
        self.sections.append((name, lines))

    def report(self, level):
        if level not in self.reports:
            try:
                self.reports[level] = Report(level, self.signoff[level], self.build, self.ledger)
            except (Unavailable, OSError, ValueError) as error:
                self.reports[level] = error
        return self.reports[level]

    def report_sources(self, states=False):
        parts = []
        for level in LEVELS:
            report = self.report(level)
            if isinstance(report, Exception):
                parts.append(f"{literal(level)} not available ({report})")
                continue
            part = f"{literal(level)} from {report.short_source()}"
            if states and report.state != "current":
                part += f", {report.state}"
            parts.append(part)
        return "Figures of " + spoken(parts) + "."

    def config(self, level):
        if level not in self.configs:
            try:
                self.configs[level] = read_toml(os.path.join(ROOT, "signoff", f"{level}.toml"), self.ledger,
                                                "sign-off configuration")
            except (Unavailable, OSError, tomllib.TOMLDecodeError) as error:
                self.configs[level] = error
        return self.configs[level]

    # Read the views of each level
    def view(self, level):
        if level in self.views:
            return self.views[level]
        try:
            if level == TOP:
                handoff = os.path.join(self.build, "handoff", TOP, f"{TOP}.lef")
                if os.path.isfile(handoff):
                    entry = self.ledger.stamp(handoff, "hand-off abstract of the top")
                    self.views[level] = dict(read_lef(handoff), entry=entry, kind="hand-off abstract")
                else:
                    path = self.results(TOP, "6_final.def")
                    entry = self.ledger.stamp(path, "routed DEF of the top")
                    self.views[level] = dict(read_def(path, masters=tuple(RAMS)), entry=entry, kind="routed, DEF")
            else:
                path = self.results(level, f"{level}.lef")
                entry = self.ledger.stamp(path, f"abstract of {level}")
                self.views[level] = dict(read_lef(path), entry=entry, kind="routed, abstract")
        except (Unavailable, OSError, ValueError) as error:
            self.views[level] = Unavailable(str(error))
        return self.views[level]

    def floorplan(self, level):
        if level not in self.floorplans:
            path = os.path.join(self.build, level, "reports/asap7", level, "base", "outline.txt")
            try:
                entry = self.ledger.stamp(path, f"floorplan outline of {level}")
                self.floorplans[level] = dict(read_outline(path), entry=entry)
            except (Unavailable, OSError) as error:
                self.floorplans[level] = Unavailable(str(error))
        return self.floorplans[level]

    # Outline of every level
    def outlines(self):
        rows = []
        top = self.view(TOP)
        if isinstance(top, Unavailable):
            rows.append([literal(TOP), "routed", self.ledger.not_available("outline of the top", top), "", "", ""])
        else:
            try:
                used = size_of(self.planned(TOP, "match partition (um)"))
                now = size_of(self.planned("acl_match", "outline (um)"))
                state = "current"
                if max(abs(a - b) for a, b in zip(used, now)) > 0.0005:
                    state = (f"stale, because it was derived from an {literal('acl_match')} of "
                             f"{outline_text(used)} um, whose floorplan is now {outline_text(now)} um")
                    self.ledger.note(top["entry"]["path"], state)
            except Unavailable as error:
                state = self.ledger.not_available("state of the top outline", error)
            rows.append([literal(TOP), top["kind"], outline_text(top["size"]),
                         number(top["size"][0] * top["size"][1], 0), origin(top["entry"]), state])
        rows.append(self.projected_top())
        for level in PARTITIONS:
            view = self.view(level)
            try:
                planned = size_of(self.planned(level, "outline (um)"))
            except Unavailable as error:
                planned = error
            routed_state = "current"
            if isinstance(view, Unavailable):
                rows.append([literal(level), "routed", self.ledger.not_available(f"outline of {level}", view),
                             "", "", ""])
            else:
                if isinstance(planned, Unavailable):
                    routed_state = "no floorplan in build to compare with"
                elif max(abs(a - b) for a, b in zip(planned, view["size"])) > 0.0005:
                    routed_state = f"stale, because the floorplan in build is {outline_text(planned)} um"
                elif self.floorplan(level)["entry"]["mtime"] > view["entry"]["mtime"]:
                    routed_state = (f"being rebuilt, from a floorplan of {self.floorplan(level)['entry']['date']} "
                                    f"UTC with the same outline")
                if routed_state not in ("current", "no floorplan in build to compare with"):
                    self.ledger.note(view["entry"]["path"], routed_state)
                rows.append([literal(level), view["kind"], outline_text(view["size"]),
                             number(view["size"][0] * view["size"][1], 0), origin(view["entry"]), routed_state])
            if isinstance(planned, Unavailable):
                rows.append([literal(level), "floorplan in build",
                             self.ledger.not_available(f"floorplan of {level}", planned), "", "", ""])
            else:
                rows.append([literal(level), "floorplan in build", outline_text(planned),
                             number(planned[0] * planned[1], 0), origin(self.floorplan(level)["entry"]),
                             "the routed view's" if routed_state == "current" else "not routed yet"])
        lines = table("Outlines", ["Level", "View", "Outline (um)", "Area (um2)", "Read from", "State"], rows,
                      widths=[12, 14, 14, 10, 30, 20])
        self.section("outline", lines)

    def planned(self, level, key):
        plan = self.floorplan(level)
        if isinstance(plan, Unavailable):
            raise plan
        if key not in plan:
            raise Unavailable(f"{plan['entry']['path']} gives no '{key}'")
        return plan[key]

    def projected_top(self):
        if hasattr(self, "projection"):
            return self.projection
        label = [literal(TOP), f"outline that the {literal('acl_match')} floorplan in build gives"]
        try:
            script = os.path.join(ROOT, "flow", TOP, "outline.tcl")
            settings = os.path.join(ROOT, "flow", TOP, "config.mk")
            self.ledger.stamp(script, "top outline rule")
            self.ledger.stamp(settings, "top flow settings")
            text = open(script).read()
            height_step = float(re.search(r"set height_step ([\d.]+)", text).group(1))
            width_step = float(re.search(r"set width_step ([\d.]+)", text).group(1))
            aspect = re.search(r"\$height \* ([\d.]+) / ([\d.]+)", text)
            channel = float(re.search(r"^export CHANNEL = ([\d.]+)", open(settings).read(), re.M).group(1))
            match_height = size_of(self.planned("acl_match", "outline (um)"))[1]

            # Round up as flow/bosna_acl/outline.tcl does, on the same grid
            height = math.ceil((2 * match_height + channel) / height_step - 1e-6) * height_step
            width = math.ceil(height * float(aspect.group(1)) / float(aspect.group(2)) / width_step - 1e-6) * width_step
            self.projection = label + [outline_text((width, height)), number(width * height, 0),
                                       f"{literal('flow/bosna_acl/outline.tcl')} on "
                                       f"{origin(self.floorplan('acl_match')['entry'])}", "not built"]
        except (AttributeError, TypeError, OSError, Unavailable) as error:
            reason = str(error) if isinstance(error, Unavailable) else "cannot read the rule in flow/bosna_acl/outline.tcl"
            self.projection = label + [self.ledger.not_available("projected top outline", reason), "", "", ""]
        return self.projection

    # Pin maps
    def pins(self):
        self.section("top pins", self.pin_table(TOP, f"Pins of {TOP}"))
        lines = []
        for level in PARTITIONS:
            lines += self.pin_table(level, f"Pins of {level}")
        self.section("partition pins", lines)

    def pin_table(self, level, title):
        view = self.view(level)
        if isinstance(view, Unavailable):
            return paragraph(f"{title}: " + self.ledger.not_available(f"pins of {level}", view) + ".")
        rows = []
        for row in pin_rows(view):
            rows.append([literal(row["bus"]), row["direction"], row["edge"], row["layer"],
                         f"{row['low']:.3f}" if row["count"] == 1 else f"{row['low']:.3f} to {row['high']:.3f}",
                         row["count"], row["order"]])
        source = f"Read from {origin(view['entry'])}, outline {outline_text(view['size'])} um."
        if view["entry"]["states"]:
            source += f" The view is {' and '.join(view['entry']['states'])}."
        if view["kind"] != "routed, DEF":
            layers = sorted({layer for _, layer in view["supplies"]})
            source += f" Supply pins {spoken(sorted({name for name, _ in view['supplies']}))} on {spoken(layers)}."
        return table(title, ["Bus", "Direction", "Edge", "Layer", "Span along the edge (um)", "Pins", "Bits"], rows,
                     source=source, widths=[22, 10, 8, 8, 20, 6, 8])

    # Clocks and port budgets from the constraints
    def constraints(self, level, mode):
        path = os.path.join(ROOT, "constraints", f"{level}.{mode}.sdc")
        self.ledger.stamp(path, f"{mode} constraints of {level}")
        return Constraints(path)

    def budgets(self):
        clock_rows = []
        sections = {TOP: [], "partitions": []}
        for level in LEVELS:
            config = self.config(level)
            for mode in ("func", "shift"):
                try:
                    sdc = self.constraints(level, mode)
                except (Unavailable, OSError) as error:
                    clock_rows.append([literal(level), mode, "", self.ledger.not_available(
                        f"{mode} constraints of {level}", error), "", "", ""])
                    continue
                signed = self.signed_constraints(level, sdc.path)
                for clock, settings in sdc.clocks.items():
                    limit = None if isinstance(config, Exception) else clock_limit(config, mode, clock)
                    if limit is None:
                        limit_text = "none given"
                    else:
                        low, high = limit["uncertainty_ns"]
                        limit_text = (f"{picoseconds(limit['period_ns'])} ps, {picoseconds(high)} and "
                                      f"{picoseconds(low)} ps")
                    clock_rows.append([literal(level), mode, literal(clock), f"{settings['period']:,.0f}",
                                       f"{sdc.uncertainty.get('setup', 0):.0f} and {sdc.uncertainty.get('hold', 0):.0f}",
                                       limit_text, signed])
                rows = []
                for row in sdc.budgets():
                    period = sdc.clocks.get(row["clock"], {}).get("period")
                    inside = "" if row["max"] is None or period is None else f"{period - row['max']:,.0f}"
                    reference = (f"mean arrival of {literal(row['clock'])}" if row["mean"] else
                                 f"edge of {literal(row['clock'])}")
                    limit = "unread" if isinstance(config, Exception) else port_limit(config, mode, row["direction"],
                                                                                      row["ports"])
                    rows.append([", ".join(literal(name) for name in compress(row["ports"])), row["direction"],
                                 reference,
                                 "" if row["max"] is None else f"{row['max']:,.0f}",
                                 "" if row["min"] is None else f"{row['min']:,.0f}", inside, limit,
                                 "cut in this mode" if row["cut"] else ""])
                for bound in sdc.port_bounds():
                    rows.append([", ".join(literal(name) for name in compress(bound["ports"])), "in",
                                 "no clock", "", "", f"at most {bound['value']:,.0f}", "",
                                 "asynchronous, no hold check" if bound["hold_cut"] else "asynchronous"])
                rams = [derate for derate in sdc.derates if derate["cells"]]
                derates = sorted({f"{derate['value']:.2f}" for derate in sdc.derates if not derate["cells"]})
                ram_derates = sorted({f"{derate['value']:.2f}" for derate in rams})
                notes = [f"Inputs driven by {literal(sdc.driver)}" if sdc.driver else "No driving cell",
                         f"outputs loaded with {sdc.load:g} fF" if sdc.load is not None else "no output load",
                         f"derates {' and '.join(derates)}"]
                if ram_derates:
                    notes.append(f"{' and '.join(ram_derates)} on "
                                 f"{', '.join(literal(cell) for cell in sorted({c for d in rams for c in d['cells']}))}")
                for value, ports in sdc.cases:
                    notes.append(f"{', '.join(literal(port) for port in ports)} held at {value}")
                for entry in sdc.multicycles:
                    if "-setup" in entry["flags"] and entry.get("through"):
                        through = ", ".join(literal(item.split(":", 1)[1]) for item in entry["through"])
                        notes.append(f"{entry['value']:g} cycles of setup through {through}")
                source = (f"Read from {origin(self.ledger.files[shown(sdc.path)])}, {signed}. "
                          + ", ".join(notes) + ".")
                lines = table(f"{level}, mode {mode}", ["Ports", "Direction", "Counted from", "Outside, max (ps)",
                                                        "Outside, min (ps)", "Inside (ps)", "Sign-off limit", "Note"],
                              rows, source=source, widths=[26, 8, 14, 10, 8, 8, 12, 10])
                sections[TOP if level == TOP else "partitions"] += lines
        self.section("clocks", table("Clocks", ["Level", "Mode", "Clock", "Period (ps)",
                                                "Uncertainty, setup and hold (ps)", "Sign-off limit, period and uncertainty",
                                                "Constraints"], clock_rows, widths=[12, 7, 7, 9, 12, 18, 30]))
        self.section("budgets", sections[TOP])
        self.section("partition budgets", sections["partitions"])

    def signed_constraints(self, level, path):
        report = self.report(level)
        if isinstance(report, Exception):
            return "no sign-off report to compare with"
        name = shown(path)
        sha = report.data.get("inputs", {}).get(name)
        if sha is None:
            return f"not read by the sign-off in {literal(shown(report.folder))}"
        if sha == self.ledger.files[name]["sha"]:
            return f"as read by the sign-off in {literal(shown(report.folder))}"
        note = f"changed after the sign-off in {shown(report.folder)}, which read sha256 {sha[:12]}"
        self.ledger.note(path, note)
        return note

    # Clock latency and skew at the pins
    def latency(self):
        rows = []
        slew_rows = []
        for level in LEVELS:
            report = self.report(level)
            if isinstance(report, Exception):
                rows.append([literal(level), "", "", self.ledger.not_available(f"clock latency of {level}", report),
                             "", "", ""])
                slew_rows.append([literal(level), "", "not available", "", "", ""])
                continue
            clocks = sorted({name.split("_")[2] for name in report.data.get("figures", {})
                             if re.fullmatch(r"clock_arrival_[a-z]+_func_(SS|TT|FF)_ns", name)})
            for clock in clocks:
                for corner in CORNERS:
                    try:
                        arrival = report.figure(f"clock_arrival_{clock}_func_{corner}_ns") * 1000
                        item = report.item("clocks", f"port_skew/func/{corner}/{clock}")
                        match = re.match(r"([-\d.]+) ns \(at most ([\d.]+)\), (\S+) at [-\d.]+, mean [-\d.]+; "
                                         r"(\d+) of (\d+) port registers over", item["text"])
                        if not match:
                            raise Unavailable(f"cannot read '{item['text'][:60]}'")
                        rows.append([literal(level), literal(clock), corner, number(arrival),
                                     number(float(match.group(1)) * 1000), f"{float(match.group(2)) * 1000:.0f}",
                                     f"{match.group(4)} of {match.group(5)}, {item['status']}"])
                    except Unavailable as error:
                        rows.append([literal(level), literal(clock), corner,
                                     self.ledger.not_available(f"clock arrival of {level} {clock} {corner}", error),
                                     "", "", ""])
            try:
                pins = report.item("clocks", "tree/func")["text"]
                slew = report.item("clocks", "slew/func/TT")
                limit = re.search(r"at most ([\d.]+)", slew["text"]).group(1)
                slew_rows.append([literal(level), pins, f"{report.figure('clock_slew_ps'):.1f} "
                                  f"(at most {limit}), {slew['status']}",
                                  number(report.figure("clock_skew_ns") * 1000), report.source(),
                                  report.state])
            except (Unavailable, AttributeError) as error:
                slew_rows.append([literal(level), self.ledger.not_available(f"clock tree of {level}", error),
                                  "", "", report.source(), report.state])
        lines = table("Clock arrival at the registers, mode func", ["Level", "Clock", "Corner",
                      "Mean arrival from the pin (ps)", "Worst port register from the mean (ps)", "Limit (ps)",
                      "Port registers over, check"], rows, widths=[12, 8, 8, 14, 16, 8, 16])
        lines += table("Clock trees", ["Level", "Tree", "Clock slew at TT (ps)", "Register skew (ps)", "Read from",
                                       "State"], slew_rows, widths=[12, 12, 16, 10, 34, 16])
        self.section("latency", lines)

    # Slack at sign-off
    def slack(self):
        rows = []
        for level in LEVELS:
            report = self.report(level)
            if isinstance(report, Exception):
                rows.append([literal(level), "", self.ledger.not_available(f"slack of {level}", report), "", "", ""])
                continue
            for corner in CORNERS:
                cells = []
                for name in ("setup", "hold", "output_setup", "output_hold"):
                    try:
                        text = report.item("slack", f"{name}/func/{corner}")["text"]
                        match = re.match(r"([-\d.]+) ns", text)
                        cell = number(float(match.group(1)) * 1000)
                        miss = re.search(r"(\d+) of (\d+) endpoints miss", text)
                        if miss:
                            cell += f" ({int(miss.group(1)):,} of {int(miss.group(2)):,} endpoints)"
                        cells.append(cell)
                    except (Unavailable, AttributeError) as error:
                        cells.append(self.ledger.not_available(f"{name} slack of {level} at {corner}", error))
                rows.append([literal(level), corner] + cells)
        self.section("slack", table("Worst slack in mode func", ["Level", "Corner", "Setup (ps)", "Hold (ps)",
                                    "To output ports, setup (ps)", "To output ports, hold (ps)"], rows,
                                    source=self.report_sources(),
                                    widths=[12, 8, 20, 20, 14, 14]))

    # IR drop and its share
    def ir(self):
        rows = []
        for level in LEVELS:
            report = self.report(level)
            if isinstance(report, Exception):
                rows.append([literal(level), "", self.ledger.not_available(f"IR drop of {level}", report),
                             "", "", "", "", ""])
                continue
            try:
                power = f"{report.figure('power_mw'):.1f}"
            except Unavailable as error:
                power = self.ledger.not_available(f"power of {level}", error)
            for rail in ("VDD", "VSS"):
                try:
                    item = report.item("ir", f"drop/{rail}")
                    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)",
                                     item["text"])
                    if not match:
                        raise Unavailable(f"cannot read '{item['text'][:60]}'")
                    supply = self.supply(report, "VDD")
                    rows.append([literal(level), rail, f"{float(match.group(1)):.3f}", match.group(3),
                                 f"{match.group(2)}, {item['status']}", supply,
                                 f"{literal(match.group(4))} at ({match.group(5)}, {match.group(6)})", power])
                except Unavailable as error:
                    rows.append([literal(level), rail, self.ledger.not_available(f"{rail} drop of {level}", error),
                                 "", "", "", "", power])
        notes = []
        for level, report in self.reports.items():
            if isinstance(report, Exception):
                continue
            remarks = " ".join(report.data.get("checks", {}).get("ir", {}).get("notes", []))
            feeds = []
            for rail in ("VDD", "VSS"):
                bumps = re.search(rf"{rail} at the (\d+) points of power.sources", remarks)
                pins = re.search(rf"{rail} over its (\d+) pin shapes on (\w+)", remarks)
                if bumps:
                    feeds.append(f"{bumps.group(1)} {rail} bump feed points")
                elif pins:
                    feeds.append(f"{pins.group(1)} {rail} pin shapes on {pins.group(2)}")
            if feeds:
                notes.append(f"{literal(level)} at its {' and '.join(feeds)}")
        source = self.report_sources()
        if notes:
            source += " Sign-off holds the supplies ideal, " + spoken(notes) + "."
        self.section("ir", table("Static IR drop", ["Level", "Rail", "Worst drop (%)", "Worst drop (mV)",
                                 "Share (%), check", "Supply (V)", "Where", "Power (mW)"], rows,
                                 source=source,
                                 widths=[12, 6, 8, 8, 10, 8, 26, 8]))

    def supply(self, report, rail):
        path = os.path.join(report.folder, "ir", f"{rail}.log")
        try:
            self.ledger.stamp(path, f"{rail} drop log of {report.level}")
            text = open(path).read()
            match = re.search(r"Supply voltage\s*:\s*([-\d.e+]+) V", text)
            if not match:
                raise Unavailable(f"{shown(path)} gives no supply voltage")
            return f"{float(match.group(1)):.2f}"
        except Unavailable as error:
            return self.ledger.not_available(f"{rail} supply of {report.level}", error)

    # Supply bumps
    def bumps(self):
        lines = []
        try:
            script = os.path.join(ROOT, "flow", TOP, "pdn.tcl")
            self.ledger.stamp(script, "top power grid")
            text = open(script).read()
            settings = {name: float(re.search(rf"set {name} ([\d.]+)", text).group(1))
                        for name in ("bump_site", "bump_pad", "mesh_pitch", "mesh_width")}
            pin_layer = re.search(r"define_pdn_grid -name core .*-pins (\w+)", text).group(1)
            mesh = re.findall(r"add_pdn_stripe -grid core -layer (\w+) -width \$mesh_width", text)
        except (AttributeError, OSError, Unavailable) as error:
            reason = str(error) if isinstance(error, Unavailable) else "cannot read the bump rule in flow/bosna_acl/pdn.tcl"
            self.section("bumps", paragraph("Supply bumps: " + self.ledger.not_available("bump rule", reason) + "."))
            return
        config = self.config(TOP)
        top = self.view(TOP)
        rows = []
        for rail in ("VDD", "VSS"):
            if isinstance(config, Exception):
                rows.append([rail, self.ledger.not_available(f"{rail} bumps", config), "", "", "", ""])
                continue
            points = config.get("power", {}).get("sources", {}).get(rail, [])
            bumps = cluster(points, settings["bump_pad"])
            layers = sorted({point[0] for point in points})
            expected = ""
            if not isinstance(top, Unavailable):
                count = expected_bumps(top["size"], settings["bump_site"], settings["bump_pad"], rail)
                expected = f"{count} on the {outline_text(top['size'])} um die"
                if count != len(bumps):
                    expected += ", stale"
                    self.ledger.note(os.path.join(ROOT, "signoff", f"{TOP}.toml"),
                                     f"stale, because it lists {len(bumps)} {rail} bumps and the die takes {count}")
            if bumps:
                xs = sorted({round(x, 3) for x, _ in bumps})
                ys = sorted({round(y, 3) for _, y in bumps})
                first = f"({xs[0]:.3f}, {ys[0]:.3f}) to ({xs[-1]:.3f}, {ys[-1]:.3f})"
            else:
                first = self.ledger.not_available(f"{rail} bump places", "no sources listed")
            rows.append([rail, len(bumps), len(points), ", ".join(layers), first, expected])
        projected = self.projected_top()
        if projected[5] == "not built":
            size = size_of(projected[2])
            counts = [expected_bumps(size, settings["bump_site"], settings["bump_pad"], rail) for rail in ("VDD", "VSS")]
            note = (f"The outline that the {literal('acl_match')} floorplan in build gives, {projected[2]} um, "
                    f"would take {counts[0]} VDD and {counts[1]} VSS bumps by the same rule.")
        else:
            note = ""
        source = (f"Bump rule from {origin(self.ledger.files[shown(script)])}: {settings['bump_site']:g} um site grid "
                  f"centred on the die, {settings['bump_pad']:g} um pads, each supply every "
                  f"{2 * settings['bump_site']:g} um, pins on {pin_layer}, mesh on {' and '.join(mesh)} "
                  f"{settings['mesh_width']:g} um wide at {settings['mesh_pitch']:g} um. Feed points from "
                  f"{origin(self.ledger.files[shown(os.path.join(ROOT, 'signoff', TOP + '.toml'))])}. {note}")
        lines += table("Supply bumps of bosna_acl", ["Rail", "Bumps", "Feed points", "Layer",
                       "Bump centres, first and last (um)", "Bumps the built die takes"], rows, source=source,
                       widths=[8, 8, 8, 8, 30, 24])
        self.section("bumps", lines)

    # Scan chains
    def scan(self):
        mapping = self.scan_mapping()
        rows = []
        for level in LEVELS:
            flush = self.flush_lengths(level)
            placed = self.placed_lengths(level)
            chains = sorted(set(flush.get("chains", {})) | set(placed.get("chains", {})))
            if not chains:
                rows.append([literal(level), "", "", self.ledger.not_available(
                    f"scan chains of {level}", flush.get("error") or placed.get("error") or "no chain found"), "", "", ""])
                continue
            for chain in chains:
                routed = flush.get("chains", {}).get(chain)
                current = placed.get("chains", {}).get(chain)
                top_chain = str(chain) if level == TOP else mapping.get((level, chain), "")
                rows.append([literal(level), chain, top_chain,
                             (routed or current or ("", ""))[0],
                             f"{routed[1]:,}" if routed else flush.get("error", "not run"),
                             ("yes" if routed[2] else "no") if routed else "",
                             f"{current[1]:,}" if current else placed.get("error", "")])
        sources = []
        for level in LEVELS:
            for kind in ("flush", "placed"):
                entry = self.ledger.files.get(shown(self.scan_paths(level)[kind]))
                if entry and "sha" in entry:
                    sources.append(origin(entry))
        lines = table("Scan chains", ["Level", "Chain at the level", "Top chain", "Clock",
                                      "Flip-flops, routed netlist", "Inverts", "Flip-flops, placement in build"],
                      rows, source="Read from " + spoken(sources) + "." if sources else None,
                      widths=[12, 10, 10, 8, 14, 8, 14])
        instance_rows = [[literal(instance), literal(master), literal(f"scan_in[{high}:{low}]"),
                          literal(f"scan_out[{high}:{low}]")]
                         for instance, master, high, low in self.instances]
        lines += table("Chains through the partitions", ["Instance", "Level", "Top scan inputs", "Top scan outputs"],
                       instance_rows, source=f"Read from {origin(self.ledger.files[shown(self.rtl)])}."
                       if self.instances else None, widths=[20, 20, 30, 30])
        self.section("scan", lines)

    def scan_paths(self, level):
        return {"flush": os.path.join(self.build, "scan_flush", level, "scan_flush.log"),
                "netlist": os.path.join(self.build, level, "scan_flush.v"),
                "placed": os.path.join(self.build, level, "logs/asap7", level, "base", "3_3_place_gp.log")}

    def scan_mapping(self):
        self.rtl = os.path.join(ROOT, "rtl", f"{TOP}.sv")
        self.instances = []
        mapping = {}
        try:
            self.ledger.stamp(self.rtl, "top RTL")
            text = open(self.rtl).read()
        except (Unavailable, OSError) as error:
            self.ledger.not_available("scan mapping", error)
            return mapping
        for master, instance, body in re.findall(r"\b(acl_\w+)\s+(u_\w+)\s*\((.*?)\);", text, re.S):
            match = re.search(r"\.scan_in\s*\(\s*scan_in\[(\d+):(\d+)\]\s*\)", body)
            if master in PARTITIONS and match:
                high, low = int(match.group(1)), int(match.group(2))
                self.instances.append((instance, master, high, low))
                for chain in range(high - low + 1):
                    mapping.setdefault((master, chain), [])
                    mapping[(master, chain)].append(str(low + chain))
        self.instances.sort(key=lambda item: item[3])
        return {key: ", ".join(value) for key, value in mapping.items()}

    def flush_lengths(self, level):
        paths = self.scan_paths(level)
        try:
            entry = self.ledger.stamp(paths["flush"], f"scan flush of {level}")
            netlist = self.ledger.stamp(paths["netlist"], f"stitched netlist of {level}")
            text = open(paths["flush"]).read()
            if "SCAN FLUSH PASS" not in text:
                raise Unavailable(f"{shown(paths['flush'])} does not pass")
            chains = {int(chain): (clock, int(count), bool(inverted)) for chain, clock, inverted, count in
                      re.findall(r"chain (\d+) on (\w+) returns its pattern (inverted )?after (\d+) flops", text)}
            database = self.results(level, "6_final.odb")
            if os.path.isfile(database) and os.path.getmtime(database) > netlist["mtime"]:
                self.ledger.note(paths["flush"], f"stale, because {shown(database)} is newer than the netlist")
            if entry["mtime"] < netlist["mtime"]:
                self.ledger.note(paths["flush"], f"stale, because {shown(paths['netlist'])} was written after it")
            return {"chains": chains}
        except (Unavailable, OSError) as error:
            return {"error": self.ledger.not_available(f"scan flush of {level}", error)}

    def placed_lengths(self, level):
        path = self.scan_paths(level)["placed"]
        try:
            self.ledger.stamp(path, f"placement log of {level}")
            text = open(path).read()
            chains = {int(chain): (clock, int(count)) for chain, clock, count in
                      re.findall(r"^Scan: chain (\d+), (\w+), (\d+) flops", text, re.M)}
            if not chains:
                raise Unavailable(f"{shown(path)} names no chain")
            return {"chains": chains}
        except (Unavailable, OSError) as error:
            return {"error": self.ledger.not_available(f"placed chains of {level}", error)}

    # SRAMs
    def srams(self):
        rows = []
        for ram, level in RAMS.items():
            report = self.report(level)
            model = os.path.join(ROOT, "sim", f"{ram}.sv")
            try:
                entry = self.ledger.stamp(model, f"model of {ram}")
                text = open(model).read()
                width = re.search(r"output\s+logic\s*\[(\d+):0\]\s*rd_out", text)
                depth = re.search(r"mem\s*\[0:(\d+)\]", text)
                shape = (f"{int(depth.group(1)) + 1} words of {int(width.group(1)) + 1} bits"
                         if width and depth else "shape unread")
                model_text = f"{literal(shown(model))} (sha256 {entry['sha'][:12]}), {shape}"
            except (Unavailable, OSError) as error:
                model_text = self.ledger.not_available(f"model of {ram}", error)
            if isinstance(report, Exception):
                rows.append([literal(ram), literal(level), "", model_text,
                             self.ledger.not_available(f"views of {ram}", report), "", ""])
                continue
            size = self.ram_size(report, ram)
            liberty = self.ram_liberty(report, ram)
            checks = []
            for kind in ("lef", "liberty", "model"):
                try:
                    item = report.item("macros", f"{kind}/{ram}")
                    checks.append(f"{kind} {item['status']}")
                except Unavailable:
                    checks.append(f"{kind} not compared")
            count = self.ram_count(level, ram)
            rows.append([literal(ram), f"{literal(level)}, {count}", size, model_text, liberty, ", ".join(checks),
                         report.source()])
        self.section("srams", table("SRAMs", ["SRAM", "Placed in", "Size (um)", "Simulation model", "Liberty",
                                              "Sign-off view checks", "Read from"], rows,
                                    widths=[12, 12, 10, 20, 18, 12, 20]))

    def ram_size(self, report, ram):
        path = os.path.join(report.folder, "macros", ram, "signoff_view.lef")
        try:
            self.ledger.stamp(path, f"sign-off view of {ram}")
            return outline_text(read_lef(path)["size"])
        except (Unavailable, OSError) as error:
            return self.ledger.not_available(f"size of {ram}", error)

    def ram_liberty(self, report, ram):
        folder = os.path.join(report.folder, "power")
        try:
            names = sorted(name for name in os.listdir(folder) if name.endswith(".lib"))
        except OSError:
            return self.ledger.not_available(f"Liberty of {ram}", f"{shown(folder)} cannot be listed")
        for name in names:
            path = os.path.join(folder, name)
            with open(path) as handle:
                head = handle.read(4096)
            if not re.match(rf"\s*library\s*\(\s*{ram}\s*\)", head):
                continue
            self.ledger.stamp(path, f"Liberty of {ram} as sign-off read it")
            conditions = re.search(r"operating_conditions\s*\(\s*([\w.]+)\s*\)", head)
            voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
            temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", head)
            if not conditions:
                return self.ledger.not_available(f"Liberty of {ram}", f"{shown(path)} names no operating conditions")
            corner = f"one view, {literal(conditions.group(1))}"
            if voltage:
                corner += f", {voltage.group(1)} V"
            if temperature:
                corner += f", {float(temperature.group(1)):g} C"
            return corner
        return self.ledger.not_available(f"Liberty of {ram}", f"no copy of its Liberty in {shown(folder)}")

    def ram_count(self, level, ram):
        if level == TOP:
            view = self.view(TOP)
            if isinstance(view, Unavailable) or ram not in view.get("counts", {}):
                return self.ledger.not_available(f"count of {ram}", "no routed DEF of the top")
            return f"{view['counts'][ram]} instance" + ("s" if view["counts"][ram] != 1 else "")
        path = self.results(level, "6_final.def")
        try:
            self.ledger.stamp(path, f"routed DEF of {level}")
            count = read_def(path, masters=(ram,))["counts"][ram]
            return f"{count} in each instance"
        except (Unavailable, OSError) as error:
            return self.ledger.not_available(f"count of {ram}", error)

    # Sign-off verdict per check
    def verdict(self):
        reports = {level: self.report(level) for level in LEVELS}
        checks = []
        for report in reports.values():
            if not isinstance(report, Exception):
                for name in report.data.get("checks", {}):
                    if name not in checks:
                        checks.append(name)
        header = ["Check"] + [literal(level) for level in LEVELS]
        rows = [["verdict"] + [report.data.get("verdict", "unread") if not isinstance(report, Exception) else
                               self.ledger.not_available(f"verdict of {level}", report)
                               for level, report in reports.items()]]
        for check in checks:
            row = [check]
            for report in reports.values():
                if isinstance(report, Exception):
                    row.append("")
                else:
                    row.append(report.data["checks"].get(check, {}).get("status", "not run"))
            rows.append(row)
        failing = []
        for level, report in reports.items():
            if isinstance(report, Exception):
                continue
            for check, result in report.data.get("checks", {}).items():
                if result.get("status") in ("pass", "n/a"):
                    continue
                items = [item["name"] for item in result.get("items", []) if item.get("status") not in ("pass", "n/a")]
                only_rows = all(item.startswith("pending/") for item in items)
                shown_items = ", ".join(literal(item) for item in items[:4])
                if len(items) > 4:
                    shown_items += f" and {len(items) - 4} more"
                if only_rows and items:
                    shown_items += " (the check passes, and the pending row that the run read had nothing left to cover)"
                failing.append([literal(level), check, result["status"], shown_items])
        lines = table("Sign-off verdict", header, rows, source=self.report_sources(states=True))
        lines += table("Checks that do not pass", ["Level", "Check", "Status", "Items that do not pass"], failing,
                       widths=[12, 10, 8, 70], empty="Every check that was read passes or has nothing to judge.")
        self.section("verdict", lines)

    # Inputs and their state
    def sources(self):
        rows = []
        for entry in sorted(self.ledger.files.values(), key=lambda item: item["path"]):
            if "error" in entry:
                rows.append([literal(entry["path"]), entry["role"], "", "", f"not available ({entry['error']})"])
            else:
                rows.append([literal(entry["path"]), entry["role"], entry["date"], entry["sha"][:12],
                             spoken(entry["states"]) or "read"])
        lines = table("Inputs", ["File", "Read as", "Date (UTC)", "sha256", "State"], rows, widths=[36, 18, 12, 10, 24])
        if self.ledger.missing:
            lines += table("Figures not available", ["Figure", "Reason"],
                           [[figure, str(reason)] for figure, reason in self.ledger.missing], widths=[30, 70])
        else:
            lines += paragraph("Every figure was read.")
        self.section("sources", lines)


def cluster(points, pad):
    bumps = []
    for point in points:
        x, y = point[1], point[2]
        for bump in bumps:
            if abs(bump["x"] - x) < pad and abs(bump["y"] - y) < pad:
                bump["points"].append((x, y))
                break
        else:
            bumps.append({"x": x, "y": y, "points": [(x, y)]})
    return [(sum(p[0] for p in bump["points"]) / len(bump["points"]),
             sum(p[1] for p in bump["points"]) / len(bump["points"])) for bump in bumps]


def expected_bumps(size, site, pad, rail):
    columns = int((size[0] - pad) // site) + 1
    rows = int((size[1] - pad) // site) + 1
    parity = 0 if rail == "VDD" else 1
    return len(range(parity, columns, 2)) * len(range(parity, rows, 2))


def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' tables from the repository and a build folder.")
    parser.add_argument("--build", default="build", help="build folder to read (default build)")
    parser.add_argument("--out", default="doc/integration_tables.rst", help="file to write")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off folder of a level (default BUILD/signoff/LEVEL)")
    parser.add_argument("--strict", action="store_true", help="exit 1 if any figure is not available")
    arguments = parser.parse_args()
    command = " ".join(["python3", "scripts/integration_tables.py"] + sys.argv[1:])
    arguments.build = arguments.build if os.path.isabs(arguments.build) else os.path.join(ROOT, arguments.build)
    out = arguments.out if os.path.isabs(arguments.out) else os.path.join(ROOT, arguments.out)

    # Refuse to write into the build folder
    build_real = os.path.realpath(arguments.build)
    if os.path.commonpath([os.path.realpath(os.path.dirname(out)), build_real]) == build_real:
        raise SystemExit(f"integration_tables: {shown(out)} lies in the build folder, which is only read")
    if not os.path.isdir(arguments.build):
        progress(f"no build folder {shown(arguments.build)}")

    # Build every table
    ledger = Ledger()
    tables = Tables(arguments, ledger)
    tables.outlines()
    tables.pins()
    tables.budgets()
    tables.latency()
    tables.slack()
    tables.ir()
    tables.bumps()
    tables.scan()
    tables.srams()
    tables.verdict()
    tables.sources()

    # Write the file, each section between markers for the notes to include
    lines = [f".. Generated by {command}; do not edit.", "",
             ".. Each section stands between markers, which doc/integration.rst names in its include directives.", ""]
    for name, body in tables.sections:
        lines += [f".. [{name}]", ""] + body + [f".. [/{name}]", ""]
    temporary = out + ".partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    os.replace(temporary, out)
    progress(f"wrote {shown(out)}, {len(ledger.files)} inputs, {len(ledger.missing)} figures not available, "
             f"{len(ledger.notes)} notes on inputs")
    for path, reason in ledger.notes:
        progress(f"note: {path} is {reason}")
    if arguments.strict and ledger.missing:
        progress(f"strict: {len(ledger.missing)} figures not available")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
