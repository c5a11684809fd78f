# Supply pins of the hand-off Liberty

import argparse
import bisect
import glob
import gzip
import os
import re
import sys

KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, name, argument, start, opening, line, parent):
        self.name = name
        self.argument = argument
        self.start = start
        self.opening = opening
        self.close = None
        self.line = line
        self.parent = parent
        self.children = []


def read_groups(text, path):
    """Return the top-level groups of a Liberty text, each with its nested groups and offsets."""
    newlines = [match.start() for match in re.finditer("\n", text)]
    tops = []
    stack = []
    statement = 0
    position = 0
    while position < len(text):
        char = text[position]

        # Skip comments and quoted strings
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise LibertyError(f"{path}:{bisect.bisect(newlines, position) + 1}: comment is not closed")
            position = end + 2
            statement = position
            continue
        if char == '"':
            match = re.compile(r'"(?:[^"\\]|\\.)*"', re.S).match(text, position)
            if not match:
                raise LibertyError(f"{path}:{bisect.bisect(newlines, position) + 1}: string is not closed")
            position = match.end()
            continue

        # Open and close groups
        if char in "{}":
            line = bisect.bisect(newlines, position) + 1
        if char == "{":
            header = re.compile(r"\s*(\w+)\s*\(([^()]*)\)\s*").fullmatch(text, statement, position)
            if not header:
                raise LibertyError(f"{path}:{line}: cannot read the group header "
                                   f"'{text[statement:position].strip()}'")
            parent = stack[-1] if stack else None
            group = Group(header.group(1), header.group(2).strip().strip('"'), header.start(1), position, line, parent)
            (parent.children if parent else tops).append(group)
            stack.append(group)
            statement = position + 1
        elif char == "}":
            if not stack:
                raise LibertyError(f"{path}:{line}: '}}' without an open group")
            stack.pop().close = position
            statement = position + 1
        elif char in ";\n":
            statement = position + 1
        position += 1
    if stack:
        raise LibertyError(f"{path}:{stack[-1].line}: group {stack[-1].name}({stack[-1].argument}) is not closed")
    return tops


def kit_voltages(kit, corner):
    """Return the VDD and VSS voltages that the kit's Liberty files of the corner give."""
    files = sorted(path for group in KIT_GROUPS for vt in ("LVT", "RVT", "SLVT")
                   for path in glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")))
    if not files:
        raise LibertyError(f"no kit Liberty of corner {corner} in {kit}")
    found = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        voltages = {}
        with opener(path, "rt") as lib:
            for line in lib:
                if re.match(r"\s*cell\s*\(", line):
                    break
                match = re.match(r"\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)", line)
                if match:
                    voltages[match.group(1)] = match.group(2)
        for supply in SUPPLIES:
            if supply not in voltages:
                raise LibertyError(f"{path}: no voltage_map for {supply}")
            found.setdefault(supply, {}).setdefault(voltages[supply], []).append(os.path.basename(path))
    for supply, values in found.items():
        if len(values) > 1:
            raise LibertyError(f"kit Liberty files of corner {corner} differ on {supply}: "
                               + "; ".join(f"{value} in {', '.join(names)}" for value, names in values.items()))
    return {supply: next(iter(values)) for supply, values in found.items()}, len(files)


def line_indent(text, offset):
    start = text.rfind("\n", 0, offset) + 1
    return text[start:offset][:len(text[start:offset]) - len(text[start:offset].lstrip())]


def add_supplies(text, path, voltages, corner, source):
    tops = read_groups(text, path)

    # Find the library and its one cell
    libraries = [group for group in tops if group.name == "library"]
    if len(tops) != 1 or len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found "
                           + (", ".join(f"{group.name}({group.argument})" for group in tops) or "none"))
    library = libraries[0]
    cells = [group for group in library.children if group.name == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: expected one cell group in library {library.argument}, found {len(cells)}")
    cell = cells[0]
    library_text = text[library.opening:library.close]
    if re.search(r"\bvoltage_map\s*\(", library_text) or any(group.name == "pg_pin" for group in cell.children):
        raise LibertyError(f"{path}: already has voltage_map or pg_pin groups, so it is not a raw write_timing_model view")

    # Check the corner against the library's nominal voltage
    nominal = re.search(r"^\s*nom_voltage\s*:\s*([-0-9.eE+]+)\s*;", library_text, re.M)
    if nominal and abs(float(nominal.group(1)) - float(voltages["VDD"])) > 1e-6:
        raise LibertyError(f"{path}: nom_voltage {nominal.group(1)} differs from the kit's VDD {voltages['VDD']} "
                           f"at corner {corner}")

    # Find the plain supply pins
    supply_pins = {}
    for supply in SUPPLIES:
        pins = [group for group in cell.children if group.name == "pin" and group.argument == supply]
        if len(pins) != 1:
            raise LibertyError(f"{path}: expected one pin {supply} in cell {cell.argument}, found {len(pins)}")
        body = text[pins[0].opening + 1:pins[0].close]
        if pins[0].children or not re.search(r"\bdirection\s*:\s*(input|inout)\s*;", body):
            raise LibertyError(f"{path}:{pins[0].line}: pin {supply} is not a plain input without timing")
        supply_pins[supply] = pins[0]

    # Collect the signal pins, alone or in a bus
    signals = []
    for group in cell.children:
        if group.name == "pin" and group.argument not in SUPPLIES:
            signals.append(group)
        elif group.name in ("bus", "bundle"):
            signals.extend(child for child in group.children if child.name == "pin")
    if not signals:
        raise LibertyError(f"{path}: cell {cell.argument} has no signal pins")
    for pin in signals:
        if re.search(r"\brelated_(power|ground)_pin\b", text[pin.opening:pin.close]):
            raise LibertyError(f"{path}:{pin.line}: pin {pin.argument} already names a supply")

    # Plan the edits as (start, end, replacement), applied from the end of the file
    edits = []
    for pin in supply_pins.values():
        line_start = text.rfind("\n", 0, pin.start) + 1
        line_end = text.find("\n", pin.close)
        edits.append((line_start, len(text) if line_end < 0 else line_end + 1, ""))
    first = min(group.start for group in cell.children)
    indent = line_indent(text, first)
    pg_pins = "".join(f'{indent}pg_pin("{supply}") {{\n{indent}  pg_type : {kind};\n'
                      f'{indent}  voltage_name : "{supply}";\n{indent}}}\n' for supply, kind in SUPPLIES.items())
    first_line = text.rfind("\n", 0, first) + 1
    edits.append((first_line, first_line, pg_pins))
    for pin in signals:
        after = text.find("\n", pin.opening) + 1
        pin_indent = line_indent(text, pin.start) + "  "
        edits.append((after, after, f"{pin_indent}related_power_pin : VDD;\n{pin_indent}related_ground_pin : VSS;\n"))
    unit = re.search(r"^[ \t]*voltage_unit\b[^\n]*\n", text[library.opening:library.close], re.M)
    where = library.opening + unit.end() if unit else text.find("\n", library.opening) + 1
    indent = line_indent(text, library.children[0].start) if library.children else "  "
    edits.append((where, where, "".join(f"{indent}voltage_map ({supply}, {voltages[supply]});\n"
                                        for supply in SUPPLIES)))
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        text = text[:start] + replacement + text[end:]

    # Name the generator in the header
    header = (f"/* Generated by scripts/liberty_supplies.py from {source}, written by write_timing_model.\n"
              f"   Supplies VDD {voltages['VDD']} V and VSS {voltages['VSS']} V are from the kit's {corner} Liberty. */\n")
    return header + text, len(signals)


def main():
    parser = argparse.ArgumentParser(description="Give a write_timing_model Liberty the supply pins of the kit's cells.")
    parser.add_argument("--corner", required=True, choices=("SS", "TT", "FF"))
    parser.add_argument("--kit", help="folder of the kit's NLDM Liberty files (default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("raw", help="Liberty written by write_timing_model")
    parser.add_argument("out", help="Liberty to write")
    options = parser.parse_args()
    kit = options.kit
    if not kit:
        if not os.environ.get("FLOW_HOME"):
            sys.exit("ERROR give --kit or set FLOW_HOME")
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    if os.path.abspath(options.raw) == os.path.abspath(options.out):
        sys.exit("ERROR the output would overwrite the raw Liberty")

    # Read the kit's voltages and the raw view, then write the new view in one step
    try:
        voltages, count = kit_voltages(kit, options.corner)
        print(f"kit {options.corner}: VDD {voltages['VDD']} V, VSS {voltages['VSS']} V in {count} Liberty files")
        with open(options.raw) as lib:
            text = lib.read()
        text, signals = add_supplies(text, options.raw, voltages, options.corner, os.path.basename(options.raw))
    except (LibertyError, OSError) as error:
        sys.exit(f"ERROR {error}; {options.out} not written")
    partial = options.out + ".part"
    with open(partial, "w") as lib:
        lib.write(text)
    os.replace(partial, options.out)
    print(f"wrote {options.out}: pg_pin VDD and VSS, related supply pins on {signals} signal pins")


if __name__ == "__main__":
    main()
