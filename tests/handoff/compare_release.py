#!/usr/bin/env python3
"""Hand-off views of two releases compared"""

import argparse
import math
import os
import re
import sys
import time

ABSTRACT = "scr_top.lef"
VIEWS = ("scr_top_slow.lib", "scr_top_fast.lib", "scr_top_shift_slow.lib", "scr_top_shift_fast.lib")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
PIN_LIMITS = (("capacitance", "pin capacitance", "pF"), ("max_capacitance", "max_capacitance", "pF"),
              ("max_transition", "max_transition", "ns"))
SHAPES_LISTED = 6
TOLERANCE = 1e-9

EXIT_DONE = 0
EXIT_PINS = 1
EXIT_UNREADABLE = 2


class InputError(Exception):
    pass


def say(text=""):
    print(text, flush=True)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


def microns(value):
    return format(value / 10000, ".4f").rstrip("0").rstrip(".")


# Abstract

class Words:
    def __init__(self, text, path):
        self.path = path
        self.words = []
        for line in text.splitlines():
            self.words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
        self.position = 0

    def next(self, context):
        if self.position >= len(self.words):
            raise InputError(f"{self.path} ends inside {context}")
        word = self.words[self.position]
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.words)

    def statement(self, context):
        words = []
        while True:
            word = self.next(context)
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name, context):
        while True:
            if self.next(context) == "END" and self.next(context) == name:
                return


def coordinates(words, count, context, path):
    numbers = [word for word in words if word not in ("(", ")")]
    if numbers[:1] == ["MASK"]:
        numbers = numbers[2:]
    try:
        values = [int(round(float(word) * 10000)) for word in numbers]
    except ValueError:
        raise InputError(f"{path}: unreadable shape in {context}: {' '.join(words)}") from None
    if count and len(values) != count or len(values) % 2:
        raise InputError(f"{path}: shape of {len(values)} numbers in {context}: {' '.join(words)}")
    return tuple(values)


def read_port(words, pin_name):
    context = f"a PORT of pin {pin_name}"
    shapes = []
    layer = None
    while True:
        word = words.next(context)
        if word == "END":
            return tuple(sorted(shapes))
        if word == "LAYER":
            layer = words.statement(context)[0]
        elif word == "RECT":
            shapes.append((layer, "RECT", coordinates(words.statement(context), 4, context, words.path)))
        elif word == "POLYGON":
            shapes.append((layer, "POLYGON", coordinates(words.statement(context), 0, context, words.path)))
        elif word == "VIA":
            shapes.append((None, "VIA", tuple(words.statement(context))))
        else:
            words.statement(context)


def read_pin(words, name):
    context = f"pin {name}"
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = words.next(context)
        if word == "END":
            closing = words.next(context)
            if closing != name:
                raise InputError(f"{words.path}: pin {name} closed by END {closing}")
            pin["ports"].sort()
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(words, name))
        elif word == "DIRECTION":
            pin["direction"] = " ".join(words.statement(context))
        elif word == "USE":
            pin["use"] = " ".join(words.statement(context))
        else:
            words.statement(context)


def read_macro(words, name):
    context = f"macro {name}"
    macro = {"size": None, "pins": {}}
    while True:
        word = words.next(context)
        if word == "END":
            closing = words.next(context)
            if closing != name:
                raise InputError(f"{words.path}: macro {name} closed by END {closing}")
            return macro
        if word == "SIZE":
            size = words.statement(context)
            if len(size) != 3 or size[1] != "BY":
                raise InputError(f"{words.path}: unreadable SIZE of macro {name}: {' '.join(size)}")
            macro["size"] = coordinates([size[0], size[2]], 2, context, words.path)
        elif word == "PIN":
            pin_name = words.next(context)
            if pin_name in macro["pins"]:
                raise InputError(f"{words.path}: pin {pin_name} given twice in macro {name}")
            macro["pins"][pin_name] = read_pin(words, pin_name)
        elif word in ("OBS", "DENSITY"):
            while words.next(f"the {word} of macro {name}") != "END":
                pass
        else:
            words.statement(context)


def read_abstract(path):
    say(f"Reading {path}")
    words = Words(read_text(path), path)
    macros = {}
    while not words.done():
        word = words.next("the library")
        if word == "MACRO":
            name = words.next("the library")
            macros[name] = read_macro(words, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            words.skip_to_end(word, word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            name = words.next(word)
            words.skip_to_end(name, f"{word} {name}")
        elif word == "END":
            words.next("the library")
        else:
            words.statement("the library")
    if not macros:
        raise InputError(f"{path} holds no MACRO")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"{path}: macro {name} has no SIZE")
        say(f"  macro {name}: {len(macro['pins'])} pins")
    return macros


def edge(rectangle, size):
    left, bottom, right, top = rectangle
    sides = [side for side, touches in (("west", left <= 0), ("east", right >= size[0]),
                                        ("south", bottom <= 0), ("north", top >= size[1])) if touches]
    return "/".join(sides) or "inside"


def shape_text(shape, size):
    layer, form, values = shape
    if form == "VIA":
        return "VIA " + " ".join(values)
    text = f"{layer} {form} ({' '.join(microns(value) for value in values)})"
    return text + f" {edge(values, size)}" if form == "RECT" else text


def pin_changes(old, new, old_size, new_size):
    lines = []
    for field in ("direction", "use"):
        if old[field] != new[field]:
            lines.append(f"{field} {old[field]} -> {new[field]}")
    if old["ports"] == new["ports"]:
        return lines
    if len(old["ports"]) != len(new["ports"]):
        lines.append(f"{len(old['ports'])} ports -> {len(new['ports'])} ports")
    old_shapes = [shape for port in old["ports"] for shape in port]
    new_shapes = [shape for port in new["ports"] for shape in port]
    if len(old_shapes) == len(new_shapes) == 1 and old_shapes[0][1] == new_shapes[0][1] == "RECT":
        before, after = old_shapes[0], new_shapes[0]
        text = f"{shape_text(before, old_size)} -> {shape_text(after, new_size)}"
        step_x = after[2][0] - before[2][0]
        step_y = after[2][1] - before[2][1]
        same_extent = all(after[2][index + 2] - after[2][index] == before[2][index + 2] - before[2][index]
                          for index in (0, 1))
        if same_extent and after[0] == before[0]:
            text += f", moved by ({microns(step_x)}, {microns(step_y)})"
        lines.append(text)
        return lines
    removed = sorted(set(old_shapes) - set(new_shapes))
    added = sorted(set(new_shapes) - set(old_shapes))
    if not removed and not added:
        lines.append("same shapes in other ports")
    lines.append(f"{len(old_shapes)} shapes -> {len(new_shapes)}, {len(removed)} removed, {len(added)} added")
    for sign, shapes, size in (("-", removed, old_size), ("+", added, new_size)):
        for shape in shapes[:SHAPES_LISTED]:
            lines.append(f"  {sign} {shape_text(shape, size)}")
        if len(shapes) > SHAPES_LISTED:
            lines.append(f"  {sign} ... and {len(shapes) - SHAPES_LISTED} more")
    return lines


def compare_abstracts(old_macros, new_macros):
    if len(old_macros) == 1 and len(new_macros) == 1:
        pairs = [(next(iter(old_macros)), next(iter(new_macros)))]
    else:
        pairs = [(name, name) for name in old_macros if name in new_macros]
    differences = 0
    pin_count = 0
    for name in sorted(set(old_macros) - {old for old, _ in pairs}):
        say(f"macro {name} removed")
        differences += 1
    for name in sorted(set(new_macros) - {new for _, new in pairs}):
        say(f"macro {name} added")
        differences += 1
    for old_name, new_name in pairs:
        old, new = old_macros[old_name], new_macros[new_name]
        if old_name != new_name:
            say(f"macro {old_name} -> {new_name}")
            differences += 1
        width, height = old["size"]
        if old["size"] != new["size"]:
            say(f"SIZE {microns(width)} BY {microns(height)} -> "
                f"{microns(new['size'][0])} BY {microns(new['size'][1])} um")
            differences += 1
        else:
            say(f"SIZE {microns(width)} BY {microns(height)} um in both")
        pin_differences = 0
        for pin in old["pins"]:
            if pin not in new["pins"]:
                say(f"  {pin}: removed")
                pin_differences += 1
                continue
            lines = pin_changes(old["pins"][pin], new["pins"][pin], old["size"], new["size"])
            if lines:
                direction = (old["pins"][pin]["direction"] or "").lower()
                say(f"  {pin} ({direction}): {lines[0]}")
                for line in lines[1:]:
                    say(f"    {line}")
                pin_differences += 1
        for pin in new["pins"]:
            if pin not in old["pins"]:
                say(f"  {pin}: added")
                pin_differences += 1
        pin_count += len(old["pins"])
        if pin_differences:
            say(f"pins differ: {pin_differences} of {len(old['pins'])} pins")
        differences += pin_differences
    if differences:
        say(f"LEF differences: {differences}")
    else:
        say(f"pins identical: {pin_count} pins")
    return differences


# Liberty

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\[ \t]*\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punctuation>[{}();:,])
  | (?P<word>[^\s{}();:,"]+)
""", re.S | re.X)

class Group:
    __slots__ = ("kind", "arguments", "attributes", "complex", "children", "line")

    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.children = []
        self.line = line


class LibertyReader:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "string":
                value = re.sub(r"\\\r?\n", "", value[1:-1])
            self.tokens.append((kind, value, match.start()))
        self.position = 0

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise InputError(f"{self.path}, line {self.line(offset)}: {message}")

    def peek(self, skip_newlines=True):
        while self.position < len(self.tokens):
            token = self.tokens[self.position]
            if skip_newlines and token[0] == "newline":
                self.position += 1
                continue
            return token
        return None

    def take(self, context):
        token = self.peek()
        if token is None:
            self.fail(f"file ends inside {context}", len(self.text))
        self.position += 1
        return token

    def arguments(self, context):
        values = []
        current = []
        while True:
            kind, value, _ = self.take(context)
            if value == ")" and kind == "punctuation":
                if current or values:
                    values.append(" ".join(current))
                return values
            if value == "," and kind == "punctuation":
                values.append(" ".join(current))
                current = []
            elif value in ("{", "}", ";") and kind == "punctuation":
                self.fail(f"'{value}' inside the parentheses of {context}")
            else:
                current.append(value)

    def body(self, group):
        context = f"{group.kind}({', '.join(group.arguments)})"
        while True:
            token = self.peek()
            if token is None:
                if group.kind == "":
                    return
                self.fail(f"file ends inside {context} opened at line {self.line(group.line)}", len(self.text))
            kind, name, offset = token
            self.position += 1
            if kind == "punctuation" and name == "}" and group.kind:
                return
            if kind == "punctuation" and name == ";":
                continue
            if kind != "word":
                self.fail(f"unexpected '{name}' in {context}")
            following = self.take(context)
            if following[1] == ":" and following[0] == "punctuation":
                value = []
                while True:
                    token = self.peek(skip_newlines=False)
                    if token is None or token[0] == "newline" or token[1] in (";", "}"):
                        break
                    value.append(token[1])
                    self.position += 1
                if token is not None and token[1] == ";":
                    self.position += 1
                group.attributes[name] = " ".join(value)
            elif following[1] == "(" and following[0] == "punctuation":
                arguments = self.arguments(f"{name} in {context}")
                token = self.peek()
                if token is not None and token[1] == "{" and token[0] == "punctuation":
                    self.position += 1
                    child = Group(name, arguments, offset)
                    self.body(child)
                    group.children.append(child)
                else:
                    if token is not None and token[1] == ";":
                        self.position += 1
                    group.complex.setdefault(name, []).append(arguments)
            else:
                self.fail(f"'{name}' followed by '{following[1]}' in {context}")


def unit_scale(text, units, what, path):
    match = re.fullmatch(r"\s*([0-9.eE+-]*)\s*,?\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise InputError(f"{path}: unreadable {what} '{text}'")
    return float(match.group(1) or 1) * units[match.group(2).lower()]


def numbers(arguments, context, path):
    values = []
    for argument in arguments:
        for word in argument.replace(",", " ").split():
            try:
                values.append(float(word))
            except ValueError:
                raise InputError(f"{path}: '{word}' is no number in {context}") from None
    return values


class Table:
    __slots__ = ("variables", "axes", "values")

    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def middle(self):
        return tuple(axis[(len(axis) - 1) // 2] for axis in self.axes)

    def middle_value(self):
        index = 0
        for axis in self.axes:
            index = index * len(axis) + (len(axis) - 1) // 2
        return self.values[index]

    def value_at(self, point):
        return interpolate(self.axes, self.values, point)


def interpolate(axes, values, point):
    if not axes:
        return values[0]
    axis, rest = axes[0], axes[1:]
    stride = math.prod(len(other) for other in rest)
    if len(axis) == 1:
        return interpolate(rest, values[:stride], point[1:])
    lower = 0
    while lower < len(axis) - 2 and axis[lower + 1] <= point[0]:
        lower += 1
    low = interpolate(rest, values[lower * stride:(lower + 1) * stride], point[1:])
    high = interpolate(rest, values[(lower + 1) * stride:(lower + 2) * stride], point[1:])
    span = axis[lower + 1] - axis[lower]
    if span == 0:
        return low
    return low + (point[0] - axis[lower]) / span * (high - low)


def read_liberty(path):
    say(f"Reading {path}")
    started = time.time()
    reader = LibertyReader(read_text(path), path)
    top = Group("", [], 0)
    reader.body(top)
    libraries = [group for group in top.children if group.kind == "library"]
    if len(libraries) != 1:
        raise InputError(f"{path} holds {len(libraries)} library groups, not one")
    library = libraries[0]

    # units, to ns and pF
    time_scale = unit_scale(library.attributes.get("time_unit", '1ns').strip('"'),
                            {"ns": 1.0, "ps": 1e-3, "us": 1e3}, "time_unit", path)
    load = library.complex.get("capacitive_load_unit", [["1", "pF"]])[0]
    load_scale = unit_scale(",".join(load), {"pf": 1.0, "ff": 1e-3}, "capacitive_load_unit", path)

    # templates
    templates = {}
    for group in library.children:
        if group.kind.endswith("_template") and group.arguments:
            variables = []
            indexes = []
            for number in (1, 2, 3):
                variable = group.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                variables.append(variable)
                index = group.complex.get(f"index_{number}")
                indexes.append(numbers(index[0], f"template {group.arguments[0]}", path) if index else None)
            templates[group.arguments[0]] = (variables, indexes)

    def axis_scale(variable):
        if "capacitance" in variable:
            return load_scale
        return time_scale if "transition" in variable else 1.0

    def read_table(group, context):
        template = group.arguments[0] if group.arguments else "scalar"
        if template == "scalar":
            variables, indexes = [], []
        elif template in templates:
            variables, indexes = templates[template]
        else:
            reader.fail(f"{context}: no template {template}", group.line)
        axes = []
        for number, variable in enumerate(variables, start=1):
            own = group.complex.get(f"index_{number}")
            index = numbers(own[0], context, path) if own else indexes[number - 1]
            if not index:
                reader.fail(f"{context}: no index_{number}", group.line)
            axes.append([value * axis_scale(variable) for value in index])
        if "values" not in group.complex:
            reader.fail(f"{context}: no values", group.line)
        values = [value * time_scale for value in numbers(group.complex["values"][0], context, path)]
        expected = math.prod(len(axis) for axis in axes)
        if len(values) != expected:
            reader.fail(f"{context}: {len(values)} values for a table of {expected}", group.line)
        return Table(variables, axes, values)

    def read_pin(group, name, cell):
        pin = {"direction": group.attributes.get("direction", "").strip('"'), "limits": {}, "arcs": {}}
        for attribute, _, unit in PIN_LIMITS:
            if attribute in group.attributes:
                try:
                    value = float(group.attributes[attribute].strip('"'))
                except ValueError:
                    reader.fail(f"pin {name}: unreadable {attribute} '{group.attributes[attribute]}'", group.line)
                pin["limits"][attribute] = value * (load_scale if unit == "pF" else time_scale)
        for timing in group.children:
            if timing.kind != "timing":
                continue
            related = timing.attributes.get("related_pin", "").strip('"')
            timing_type = timing.attributes.get("timing_type", "combinational").strip('"')
            sense = timing.attributes.get("timing_sense", "").strip('"')
            condition = timing.attributes.get("sdf_cond", "").strip('"')
            when = timing.attributes.get("when", "").strip('"')
            key = (name, related, timing_type, sense, condition, when)
            occurrence = sum(1 for other in pin["arcs"] if other[:6] == key)
            context = f"cell {cell}, pin {name}, {timing_type} to {related or 'no pin'}"
            tables = {table.kind: read_table(table, context) for table in timing.children if table.kind in TABLES}
            pin["arcs"][key + (occurrence,)] = tables
        return pin

    # cells and pins
    cells = {}
    arcs = tables = 0
    for cell in library.children:
        if cell.kind != "cell" or not cell.arguments:
            continue
        name = cell.arguments[0].strip('"')
        pins = {}
        groups = list(cell.children)
        while groups:
            group = groups.pop(0)
            if group.kind in ("bus", "bundle"):
                groups[0:0] = group.children
                if any(child.kind == "timing" for child in group.children) and group.arguments:
                    pins[group.arguments[0]] = read_pin(group, group.arguments[0], name)
            elif group.kind == "pin":
                for pin_name in group.arguments:
                    pins[pin_name] = read_pin(group, pin_name, name)
        cells[name] = pins
        arcs += sum(len(pin["arcs"]) for pin in pins.values())
        tables += sum(len(arc) for pin in pins.values() for arc in pin["arcs"].values())
    if not cells:
        raise InputError(f"{path} holds no cell")
    pin_total = sum(len(pins) for pins in cells.values())
    cell_count = f"{len(cells)} {'cell' if len(cells) == 1 else 'cells'}"
    say(f"  {cell_count}, {pin_total} pins, {arcs} timing groups, {tables} tables in {time.time() - started:.1f} s")
    return cells


# Kinds of values

CONSTRAINTS = {"setup": "setup", "hold": "hold", "recovery": "recovery", "removal": "removal",
               "skew": "skew", "nochange": "no change"}
ORDER = ("setup", "hold", "recovery", "removal", "clock to output", "clock to output, early",
         "output transition", "output transition, early", "input to output", "input to output, early",
         "min pulse width", "minimum period", "clock tree min", "clock tree max")


def describe(key, table):
    pin, related, timing_type, _, condition, when, _ = key
    edge = "rise" if "rise" in table else "fall"
    notes = [edge]
    # The layout tool writes the early times of an arc in a second group
    # marked with an sdf_cond, as the head of its libraries states.
    if condition:
        notes.append("early")
    if when:
        notes.append(f"when {when}")
    preposition = "to"
    prefix = timing_type.split("_")[0]
    if prefix in CONSTRAINTS and table.endswith("constraint"):
        kind = CONSTRAINTS[prefix]
    elif timing_type in ("rising_edge", "falling_edge"):
        kind = "clock to output" if table.startswith("cell") else "output transition"
        preposition = "from"
    elif timing_type.startswith("combinational") or timing_type.startswith("three_state"):
        kind = "input to output" if table.startswith("cell") else "output transition"
        if timing_type.startswith("three_state"):
            kind = timing_type.replace("_", " ")
        preposition = "from"
    elif timing_type == "min_pulse_width":
        kind = "min pulse width"
    elif timing_type == "minimum_period":
        kind = "minimum period"
    elif timing_type.endswith("clock_tree_path"):
        kind = f"clock tree {timing_type[:3]}"
    else:
        kind = timing_type.replace("_", " ")
    if "early" in notes and kind in ("clock to output", "output transition", "input to output"):
        kind += ", early"
    if related and related != pin:
        label = f"{kind.split(',')[0]} of {pin} {preposition} {related} ({', '.join(notes)})"
    else:
        label = f"{kind.split(',')[0]} of {pin} ({', '.join(notes)})"
    return kind, label


def arc_text(key):
    pin, related, timing_type, sense, condition, when, occurrence = key
    text = f"{pin} {timing_type}"
    if related:
        text += f" to {related}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" sdf_cond {condition}"
    if when:
        text += f" when {when}"
    if occurrence:
        text += f" (copy {occurrence + 1})"
    return text


def same_point(old, new):
    return old.variables == new.variables and all(
        math.isclose(x, y, rel_tol=1e-6, abs_tol=1e-12) for x, y in zip(old.middle(), new.middle()))


def signed(value):
    return f"{0.0 if abs(value) < 5e-5 else value:+.4f}"


def kind_rank(kind):
    if kind in ORDER:
        return (0, ORDER.index(kind))
    limits = [limit[1] for limit in PIN_LIMITS]
    return (2, limits.index(kind)) if kind in limits else (1, kind)


def compare_views(old_cells, new_cells, largest):
    findings = 0
    kinds = {}
    interpolated = 0
    uncompared = []
    arcs_removed = arcs_added = 0

    def record(kind, unit, member, pin, label, before, after):
        entry = kinds.setdefault(kind, {"unit": unit, "members": set(), "changes": []})
        entry["members"].add(member)
        entry["changes"].append((after - before, label, before, after, pin))

    for cell in sorted(set(old_cells) | set(new_cells)):
        if cell not in new_cells or cell not in old_cells:
            say(f"cell {cell} {'removed' if cell in old_cells else 'added'}")
            findings += 1
            continue
        old_pins, new_pins = old_cells[cell], new_cells[cell]
        removed_pins = [pin for pin in old_pins if pin not in new_pins]
        added_pins = [pin for pin in new_pins if pin not in old_pins]
        for pin in removed_pins:
            say(f"pin {pin} removed, with its {len(old_pins[pin]['arcs'])} timing groups")
        for pin in added_pins:
            say(f"pin {pin} added, with its {len(new_pins[pin]['arcs'])} timing groups")
        findings += len(removed_pins) + len(added_pins)

        removed_arcs = []
        added_arcs = []
        common = 0
        for pin, old in old_pins.items():
            if pin not in new_pins:
                continue
            new = new_pins[pin]
            if old["direction"] != new["direction"]:
                say(f"pin {pin}: direction {old['direction']} -> {new['direction']}")
                findings += 1

            # pin capacitance and limits
            for attribute, kind, unit in PIN_LIMITS:
                before = old["limits"].get(attribute)
                after = new["limits"].get(attribute)
                if before is None and after is None:
                    continue
                if before is None or after is None:
                    say(f"pin {pin}: {attribute} {'removed' if after is None else 'added'}")
                    findings += 1
                    continue
                record(kind, unit, pin, pin, f"{kind} of {pin}", before, after)

            # timing groups
            removed_arcs += [key for key in old["arcs"] if key not in new["arcs"]]
            added_arcs += [key for key in new["arcs"] if key not in old["arcs"]]
            for key, old_tables in old["arcs"].items():
                if key not in new["arcs"]:
                    continue
                common += 1
                new_tables = new["arcs"][key]
                for table in TABLES:
                    if table not in old_tables and table not in new_tables:
                        continue
                    if table not in old_tables or table not in new_tables:
                        say(f"{table} {'removed from' if table in old_tables else 'added to'} {arc_text(key)}")
                        findings += 1
                        continue
                    before_table, after_table = old_tables[table], new_tables[table]
                    kind, label = describe(key, table)
                    before = before_table.middle_value()
                    if same_point(before_table, after_table):
                        after = after_table.middle_value()
                    elif before_table.variables == after_table.variables:
                        after = after_table.value_at(before_table.middle())
                        interpolated += 1
                    else:
                        uncompared.append(f"{arc_text(key)}, {table}: axes "
                                          f"{', '.join(before_table.variables)} -> {', '.join(after_table.variables)}")
                        continue
                    record(kind, "ns", key, pin, label, before, after)

        say(f"timing groups: {common} in both, {len(removed_arcs)} removed, {len(added_arcs)} added")
        for key in removed_arcs:
            say(f"  removed {arc_text(key)}")
        for key in added_arcs:
            say(f"  added {arc_text(key)}")
        arcs_removed += len(removed_arcs)
        arcs_added += len(added_arcs)

    if interpolated:
        say(f"{interpolated} tables of the new view have another middle point, so they are interpolated "
            "at the old view's")
    if uncompared:
        say(f"{len(uncompared)} tables not compared, their axes are of other kinds:")
        for line in uncompared:
            say(f"  {line}")
        findings += len(uncompared)

    # largest changes
    changed = sum(1 for entry in kinds.values() for change in entry["changes"] if abs(change[0]) > TOLERANCE)
    values = sum(len(entry["changes"]) for entry in kinds.values())
    if not changed:
        say(f"no timing change: {values} values equal at the middle point")
    else:
        say(f"{changed} of {values} values changed; largest changes by kind:")
        for kind, entry in sorted(kinds.items(), key=lambda item: kind_rank(item[0])):
            moved = sorted((change for change in entry["changes"] if abs(change[0]) > TOLERANCE),
                           key=lambda change: -abs(change[0]))
            if not moved:
                continue
            say(f"  {kind}")
            for delta, label, before, after, _ in moved[:largest]:
                say(f"    {label}: {before:.4f} -> {after:.4f} {entry['unit']} ({signed(delta)})")

    # summary table by kind
    rows = [("kind", "arcs/pins", "values", "changed", "mean change", "largest increase", "largest decrease")]
    for kind, entry in sorted(kinds.items(), key=lambda item: kind_rank(item[0])):
        deltas = entry["changes"]
        increase = max(deltas, key=lambda change: change[0])
        decrease = min(deltas, key=lambda change: change[0])
        mean = sum(change[0] for change in deltas) / len(deltas)
        unit = entry["unit"]
        rows.append((f"{kind} ({unit})", str(len(entry["members"])), str(len(deltas)),
                     str(sum(1 for change in deltas if abs(change[0]) > TOLERANCE)), signed(mean),
                     f"{signed(increase[0])} {increase[4]}" if increase[0] > TOLERANCE else "none",
                     f"{signed(decrease[0])} {decrease[4]}" if decrease[0] < -TOLERANCE else "none"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    say()
    for number, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) if column < 5 else text.ljust(width)
                                             for column, (text, width) in enumerate(zip(row[1:], widths[1:]), 1)]
        say("  " + "  ".join(cells).rstrip())
        if number == 0:
            say("  " + "  ".join("-" * width for width in widths))
    text = f"{changed} of {values} values changed, {arcs_removed} timing groups removed, {arcs_added} added"
    if findings:
        text += f", {findings} other differences"
    return text


def main():
    parser = argparse.ArgumentParser(
        description="Compare the hand-off views of two releases.",
        epilog="Exit status: 0 when the comparison ran to its end, 1 when the abstract's pins or size "
               "differ, 2 when an input cannot be read.")
    parser.add_argument("old", help="hand-off folder of the earlier release")
    parser.add_argument("new", help="hand-off folder of the later release")
    parser.add_argument("--largest", type=int, default=5, help="changes listed per kind (5)")
    options = parser.parse_args()

    old_folder, new_folder = os.path.normpath(options.old), os.path.normpath(options.new)
    say("Hand-off views compared")
    say(f"  old: {old_folder}")
    say(f"  new: {new_folder}")
    unreadable = []
    summary = []
    compared = 0

    # abstract
    say()
    say(f"== Abstract {ABSTRACT}")
    lef_differences = None
    try:
        old_macros = read_abstract(os.path.join(old_folder, ABSTRACT))
        new_macros = read_abstract(os.path.join(new_folder, ABSTRACT))
        lef_differences = compare_abstracts(old_macros, new_macros)
        summary.append(f"{ABSTRACT}: {lef_differences} differences" if lef_differences else
                       f"{ABSTRACT}: pins identical")
    except InputError as error:
        say(f"ERROR: {error}")
        unreadable.append(ABSTRACT)
        summary.append(f"{ABSTRACT}: unreadable")

    # timing views
    say()
    say("Every table is compared at its middle point: index (n - 1) // 2 of each axis of n points,")
    say("counted from 0 (index 4 of 9 points, 3 of 7, 2 of 6 or 5, 1 of 4). Times are in ns, loads in pF.")
    for view in VIEWS:
        old_path, new_path = os.path.join(old_folder, view), os.path.join(new_folder, view)
        say()
        say(f"== Timing view {view}")
        present = [os.path.isfile(old_path), os.path.isfile(new_path)]
        if not any(present):
            say("in neither folder, not compared")
            summary.append(f"{view}: in neither folder")
            continue
        if not all(present):
            say(f"only in the {'old' if present[0] else 'new'} folder, not compared")
            summary.append(f"{view}: only in the {'old' if present[0] else 'new'} folder")
            continue
        try:
            old_cells = read_liberty(old_path)
            new_cells = read_liberty(new_path)
            summary.append(f"{view}: {compare_views(old_cells, new_cells, options.largest)}")
            compared += 1
        except InputError as error:
            say(f"ERROR: {error}")
            unreadable.append(view)
            summary.append(f"{view}: unreadable")

    say()
    say("== Summary")
    for line in summary:
        say(f"  {line}")
    if unreadable:
        say(f"Unreadable input: {', '.join(unreadable)}")
        return EXIT_UNREADABLE
    if not compared:
        say("No timing view is in both folders")
        return EXIT_UNREADABLE
    if lef_differences:
        say("The abstract differs: pins or size are not kept")
        return EXIT_PINS
    say("Pins kept")
    return EXIT_DONE


if __name__ == "__main__":
    sys.exit(main())
