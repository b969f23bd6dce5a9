#!/usr/bin/env python3
"""Banned cells, scaled layer RC and scaled extraction rules of the kit update, from the installed ASAP7 platform."""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

# Liberty files that the flow reads: every cell group, threshold flavour and corner
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")

SCALED_LAYERS = {f"M{index}" for index in range(1, 8)}
CAPACITANCE_FACTOR = 1.1

FAMILY_NAME = re.compile(r"^(AOI|OAI|AO|OA)(\d+)x")
SLVT_XP33 = re.compile(r"xp33_ASAP7_75t_SL$")
CELL_HEADER = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
CELL_ITEM = re.compile(
    r"\{|\}|\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)"
    r"|\b(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")


def fail(message, item="kit_update"):
    print(f"FAIL {item}: {message}")
    sys.exit(1)


def liberty_files(platform):
    files = []
    for group, flavour, corner in itertools.product(GROUPS, FLAVOURS, CORNERS):
        found = sorted((platform / "lib" / "NLDM").glob(
            f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
        if not found:
            fail(f"no Liberty file for {group} {flavour} {corner} in {platform}/lib/NLDM")
        files.extend(found)
    return files


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_pins(body):
    """Pins of one cell as {name: (direction, function)}, from the cell's own group."""
    pins = {}
    depth = 0
    pin = None
    for match in CELL_ITEM.finditer(body):
        token = match.group(0)
        if token == "{":
            depth += 1
            continue
        if token == "}":
            depth -= 1
            if depth == 1:
                pin = None
            if depth == 0:
                break
            continue
        if match.group(1) is not None:
            if depth == 1:
                pin = match.group(1)
                pins[pin] = {}
            continue
        if pin is not None and depth == 2:
            pins[pin][match.group(2)] = match.group(3).strip()
    return pins


# Liberty Boolean expressions: ! and ' invert, * & and a space are AND, + and | are OR, ^ is XOR
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {expression!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f"unknown operand {token!r} in {expression!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = conjunction() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {expression!r}")
    return result


def pin_groups(inputs):
    """Inputs grouped by their letter prefix: A1 A2 B C1 C2 gives A, B and C."""
    groups = {}
    for pin in sorted(inputs):
        groups.setdefault(re.sub(r"\d+$", "", pin), []).append(pin)
    return [groups[letter] for letter in sorted(groups)]


def two_level(family, groups, values):
    if family.startswith("AO"):
        value = any(all(values[pin] for pin in group) for group in groups)
    else:
        value = all(any(values[pin] for pin in group) for group in groups)
    return not value if family.endswith("I") else value


def family_groups(name, pins):
    """Pin groups of an AO, AOI, OA or OAI cell, checked against its Liberty function."""
    family, digits = FAMILY_NAME.match(name).groups()
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    if len(outputs) != 1 or "function" not in pins[outputs[0]]:
        fail(f"{name} has no single output with a function")
    groups = pin_groups(inputs)
    if "".join(str(len(group)) for group in groups) != digits:
        fail(f"{name}: pin groups {groups} do not match the name")
    function = pins[outputs[0]]["function"]
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        if evaluate(function, values) != two_level(family, groups, values):
            fail(f"{name}: function {function!r} is not the two-level {family} of {groups}")
    return family, groups


def banned_cells(files):
    banned = {}
    kept = {}
    for path in files:
        text = read_text(path)
        headers = list(CELL_HEADER.finditer(text))
        if not headers:
            fail(f"no cells read from {path}")
        for index, header in enumerate(headers):
            name = header.group(1)
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            rules = []
            family = "-"
            groups = []
            if FAMILY_NAME.match(name):
                family, groups = family_groups(name, cell_pins(text[header.end() - 1:end]))
                if len(groups) == 3:
                    rules.append("three_groups")
                else:
                    kept[name] = len(groups)
            if SLVT_XP33.search(name):
                rules.append("slvt_xp33")
            if not rules:
                continue
            entry = (",".join(rules), family, " ".join(",".join(group) for group in groups) or "-")
            if banned.setdefault(name, entry) != entry:
                fail(f"{name} reads differently in {path}")
    return banned, kept


def scaled_rc(set_rc):
    lines = []
    scaled = set()
    for line in set_rc.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            fail(f"unexpected line in {set_rc}: {line}")
        if "-capacitance" in words:
            layer = words[words.index("-layer") + 1] if "-layer" in words else None
            # The wire averages fit routes on M1 to M7, so they scale with those layers
            if layer in SCALED_LAYERS or layer is None:
                at = words.index("-capacitance") + 1
                words[at] = f"{float(words[at]) * CAPACITANCE_FACTOR:.6E}"
                scaled.add(layer or words[1])
        lines.append(" ".join(words))
    return lines, sorted(SCALED_LAYERS - scaled)


# OpenRCX tables: a 'Metal N KIND' header, then rows of distance, coupling, fringe and
# resistance per unit length. RESOVER tables hold resistance only and stay as they are.
RULES_HEADER = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b")


def scaled_rules(rules):
    lines = []
    scaled = set()
    layer = None
    for line in rules.read_text().splitlines():
        header = RULES_HEADER.match(line)
        if header:
            number, kind = header.groups()
            layer = f"M{number}" if kind != "RESOVER" else None
            lines.append(line)
            continue
        if line.startswith("END DIST"):
            layer = None
        words = line.split()
        if layer in SCALED_LAYERS and len(words) == 4 and not line.startswith(("DIST", "WIDTH")):
            try:
                distance, coupling, fringe, resistance = (float(word) for word in words)
            except ValueError:
                fail(f"unparsed table row in {rules}: {line}", "rcx_rules")
            line = " ".join((words[0], f"{coupling * CAPACITANCE_FACTOR:g}",
                             f"{fringe * CAPACITANCE_FACTOR:g}", words[3]))
            if coupling or fringe:
                scaled.add(layer)
        lines.append(line)
    return lines, sorted(SCALED_LAYERS - scaled)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # Every input is judged before the script stops, so that one run names each fault
    files = liberty_files(arguments.platform)
    banned, kept = banned_cells(files)
    rc_lines, rc_missing = scaled_rc(arguments.platform / "setRC.tcl")
    rules_lines, rules_missing = scaled_rules(arguments.platform / "rcx_patterns.rules")
    faults = []
    if not banned:
        faults.append(("banned_cells", f"no cell to ban in the {len(files)} Liberty files"))
    if rc_missing:
        faults.append(("layer_rc", f"no capacitance to scale in setRC.tcl for {', '.join(rc_missing)}"))
    if rules_missing:
        faults.append(("rcx_rules", f"no capacitance to scale in rcx_patterns.rules for {', '.join(rules_missing)}"))
    for item, message in faults:
        print(f"FAIL {item}: {message}")
    if faults:
        sys.exit(1)

    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "banned_cells.txt", "w") as handle:
        handle.write(f"# Banned by the kit update, from {len(files)} Liberty files of {arguments.platform}\n")
        handle.write("# cell rule family pin_groups\n")
        for name in sorted(banned):
            handle.write(" ".join((name,) + banned[name]) + "\n")
    with open(arguments.out / "layer_rc.tcl", "w") as handle:
        handle.write(f"# {arguments.platform}/setRC.tcl with {CAPACITANCE_FACTOR}x capacitance on M1 to M7\n")
        handle.write("\n".join(rc_lines) + "\n")
    with open(arguments.out / "rcx_patterns.rules", "w") as handle:
        handle.write("\n".join(rules_lines) + "\n")

    counts = {}
    for rule, family, _ in banned.values():
        for part in rule.split(","):
            key = family if part == "three_groups" else "SLVT xp33"
            counts[key] = counts.get(key, 0) + 1
    print(f"kit_update: {len(files)} Liberty files, {len(banned)} banned cells, "
          f"{len(kept)} AO/AOI/OA/OAI cells of one or two groups kept")
    for key in sorted(counts):
        print(f"kit_update: {counts[key]:4d} {key}")
    print(f"kit_update: M1 to M7 capacitance times {CAPACITANCE_FACTOR} in layer_rc.tcl and rcx_patterns.rules")
    print(f"PASS kit_update: wrote banned_cells.txt, layer_rc.tcl and rcx_patterns.rules in {arguments.out}")


if __name__ == "__main__":
    main()
