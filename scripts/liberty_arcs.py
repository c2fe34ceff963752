# Timing arcs of a Liberty cell

import re

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    for found in TOKEN.finditer(text):
        quoted, mark, word = found.groups()
        if quoted is not None:
            yield quoted
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


def parse(text):
    """Groups as (kind, arguments, attributes, children); complex attributes have no attributes or children."""
    root = ("root", [], {}, [])
    stack = [root]
    items = list(tokens(text))
    index = 0
    while index < len(items):
        item = items[index]
        if item == "}":
            stack.pop()
            index += 1
            continue
        following = items[index + 1] if index + 1 < len(items) else ""
        if following == ":":
            stack[-1][2][item] = items[index + 2].strip('"')
            index += 3
            if index < len(items) and items[index] == ";":
                index += 1
        elif following == "(":
            end = items.index(")", index)
            arguments = [word.strip('"') for word in items[index + 2:end] if word != ","]
            index = end + 1
            if index < len(items) and items[index] == "{":
                group = (item, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][3].append((item, arguments, None, None))
                if index < len(items) and items[index] == ";":
                    index += 1
        else:
            index += 1
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def table(group):
    axis, values = None, None
    for child in group[3]:
        if child[0] == "index_1":
            axis = numbers(child[1])
        elif child[0] == "values":
            values = numbers(child[1])
    return axis, values


def lookup(axis, values, load):
    # Interpolate linearly on the load axis, and extrapolate from the end segments as OpenSTA does
    if axis is None or len(values) == 1:
        return values[0]
    for left in range(len(axis) - 1):
        if load <= axis[left + 1] or left == len(axis) - 2:
            span = axis[left + 1] - axis[left]
            return values[left] + (values[left + 1] - values[left]) * (load - axis[left]) / span
    return values[-1]


def cell_pins(cell):
    for child in cell[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            for member in child[3]:
                if member[0] == "pin":
                    yield member


def read(path, cell_name=None):
    """{pin: {"direction", "capacitance", "arcs": {(related pin, timing type): {table kind: (axis, values)}}}}"""
    with open(path) as handle:
        root = parse(handle.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if not libraries:
        raise ValueError(f"{path} holds no library")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and cell_name in (None, group[1][0])]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells named {cell_name or 'anything'}")
    pins = {}
    for pin in cell_pins(cells[0]):
        arcs = {}
        for timing in pin[3]:
            if timing[0] != "timing" or timing[2] is None:
                continue
            key = (timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"))
            arcs[key] = {child[0]: table(child) for child in timing[3] if child[2] is not None}
        pins[pin[1][0]] = {"direction": pin[2].get("direction"), "capacitance": float(pin[2].get("capacitance", 0)),
                           "arcs": arcs}
    return pins
