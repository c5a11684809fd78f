# Hand-off views read back: GDS and Liberty port figures
# Usage: python3 handoff_readback.py gds GDS LEF
#        python3 handoff_readback.py supplies LIB
#        python3 handoff_readback.py ports SS_LIB FF_LIB FLAT_SS FLAT_FF

import re
import sys


def lef_size(path):
    with open(path) as lef:
        text = lef.read()
    width, height = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups()
    origin = re.search(r"ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)", text)
    x, y = origin.groups() if origin else ("0", "0")
    return float(x), float(y), float(x) + float(width), float(y) + float(height)


def read_gds(gds, lef):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.top_cell()
    print(f"GDS top cells {' '.join(tops)}, dbu {layout.dbu} um")

    # Compare the bounding box with the LEF outline
    box = top.dbbox()
    die = lef_size(lef)
    print(f"GDS bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, "
          f"LEF die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}")
    outline = db.DBox(*die).to_itype(layout.dbu)
    outside = 0
    for index in layout.layer_indexes():
        reach = top.bbox(index)
        if not reach.empty() and not reach.inside(outline):
            outside += 1
            info = layout.get_info(index)
            reach = reach.to_dtype(layout.dbu)
            print(f"OUTSIDE layer {info.layer}/{info.datatype} reaches {reach.left:.3f} {reach.bottom:.3f} "
                  f"{reach.right:.3f} {reach.top:.3f}")
    print(f"GDS {outside} layers drawn outside the LEF outline")

    # List the child cells, kit cells and vias counted together
    children = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if re.search(r"_ASAP7_75t_[LR]$", name):
            name = "kit cells"
        elif name.startswith("VIA_"):
            name = "vias"
        children[name] = children.get(name, 0) + 1
    print("GDS children " + ", ".join(f"{name} x{count}" for name, count in sorted(children.items())))

    # Check what each bank reference holds
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("sau_bank"):
            continue
        inner = {}
        for child in cell.each_inst():
            name = child.cell.name
            if re.search(r"_ASAP7_75t_[LR]$", name) or name.startswith("VIA_"):
                name = "kit cells and vias"
            elif child.cell.bbox().empty():
                name += " (empty)"
            inner[name] = inner.get(name, 0) + 1
        bank_box = instance.dbbox()
        print(f"BANK {cell.name} at {bank_box.left:.3f} {bank_box.bottom:.3f} {bank_box.right:.3f} {bank_box.top:.3f}, "
              f"bbox {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f}, "
              + ", ".join(f"{name} x{count}" for name, count in sorted(inner.items())))


def liberty_pins(path):
    """Return {pin: [(timing_type, {table: values})]} for the pins of the library's one cell."""
    pins = {}
    stack = []
    current = None
    table = None
    with open(path) as lib:
        for line in lib:
            line = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if opened:
                group, argument = opened.groups()
                stack.append(group)
                if group == "pin":
                    current = argument
                    pins[current] = []
                elif group == "timing" and current:
                    pins[current].append(["", {}])
                elif current and pins[current] and stack[-2] == "timing":
                    table = group
                continue
            if line.startswith("}"):
                if stack and stack.pop() == "pin":
                    current = None
                table = None
                continue
            if current and pins[current]:
                kind = re.match(r"timing_type\s*:\s*(\w+)", line)
                if kind:
                    pins[current][-1][0] = kind.group(1)
                values = re.match(r'values\("([^"]*)"\)', line)
                if values and table:
                    pins[current][-1][1][table] = [float(value) for value in values.group(1).split(",")]
                index = re.match(r'index_1\("([^"]*)"\)', line)
                if index and table:
                    pins[current][-1][1][table + "_index"] = [float(value) for value in index.group(1).split(",")]
    return pins


def check_supplies(path):
    """Print the library's supplies and count the signal pins that do not name both of them."""
    voltages = {}
    pg_pins = {}
    signals = {}
    stack = []
    with open(path) as lib:
        for line in lib:
            line = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if opened:
                stack.append(opened.groups())
                if opened.group(1) == "pin":
                    signals[opened.group(2)] = {}
                elif opened.group(1) == "pg_pin":
                    pg_pins[opened.group(2)] = {}
                continue
            if line.startswith("}"):
                if stack:
                    stack.pop()
                continue
            voltage = re.match(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)", line)
            if voltage:
                voltages[voltage.group(1)] = voltage.group(2)
            attribute = re.match(r'(\w+)\s*:\s*"?(\w+)"?\s*;', line)
            if attribute and stack and stack[-1][0] in ("pin", "pg_pin"):
                group = signals if stack[-1][0] == "pin" else pg_pins
                group[stack[-1][1]][attribute.group(1)] = attribute.group(2)

    # Check each signal pin's supplies against the pg_pin types
    types = {name: attributes.get("pg_type", "none") for name, attributes in pg_pins.items()}
    bare = [name for name, attributes in signals.items()
            if types.get(attributes.get("related_power_pin")) != "primary_power"
            or types.get(attributes.get("related_ground_pin")) != "primary_ground"]
    print("SUPPLIES voltage_map " + (", ".join(f"{name} {value}" for name, value in voltages.items()) or "none")
          + "; pg_pin " + (", ".join(f"{name} {kind}" for name, kind in types.items()) or "none"))
    print(f"SUPPLIES {len(signals)} signal pins, {len(bare)} without related supply pins"
          + (f" ({', '.join(bare[:5])}{', ...' if len(bare) > 5 else ''})" if bare else ""))


def at_load(values, index, load):
    if len(values) == 1:
        return values[0]
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    return values[-1]


def liberty_figure(pins, port, kind, load=10.0):
    """Setup or hold constraint, or clock-to-output at the load, in ps; None without an arc."""
    found = []
    for timing_type, tables in pins.get(port, []):
        if kind == "setup" and timing_type == "setup_rising":
            found.append(max(tables["rise_constraint"] + tables["fall_constraint"]))
        elif kind == "hold" and timing_type == "hold_rising":
            found.append(max(tables["rise_constraint"] + tables["fall_constraint"]))
        elif kind.startswith("clock_to_output") and timing_type == "rising_edge":
            delays = [at_load(tables[name], tables[name + "_index"], load) for name in ("cell_rise", "cell_fall")]
            found.append(min(delays) if kind.endswith("min") else max(delays))
    return max(found) if found else None


def compare_ports(ss_lib, ff_lib, flat_ss, flat_ff):
    for corner, lib, flat in (("SS", ss_lib, flat_ss), ("FF", ff_lib, flat_ff)):
        pins = liberty_pins(lib)
        timed = sum(1 for arcs in pins.values() if any(kind for kind, _ in arcs))
        print(f"{corner} Liberty: {len(pins)} pins, {timed} with a timing arc")
        bare = {}
        for name, arcs in pins.items():
            if not any(kind for kind, _ in arcs):
                bare.setdefault(name.split("[")[0], []).append(name)
        print(f"{corner} pins without an arc: " + ", ".join(f"{bus} ({len(bits)})" for bus, bits in sorted(bare.items())))

        # Check the clock latency at clk
        tree = {kind: tables for kind, tables in pins.get("clk", []) if kind.endswith("_clock_tree_path")}
        if len(tree) == 2:
            early = [tree["min_clock_tree_path"][name][0] for name in ("cell_rise", "cell_fall")]
            late = [tree["max_clock_tree_path"][name][0] for name in ("cell_rise", "cell_fall")]
            state = "latency reversed" if max(early) > min(late) else "latency ordered"
            print(f"{corner} clk latency rise, fall: min {early[0]:.1f}, {early[1]:.1f}, "
                  f"max {late[0]:.1f}, {late[1]:.1f} ({state})")
        else:
            print(f"{corner} clk latency missing")
        print(f"{'corner':6} {'port':16} {'figure':20} {'Liberty':>9} {'flat':>9} {'diff':>9}  flat path")
        with open(flat) as lines:
            for line in lines:
                words = line.split()
                if len(words) != 8 or words[0] != "FLAT":
                    continue
                _, _, port, kind, flat_value, basis, start, end = words
                model = liberty_figure(pins, port, kind)
                model_text = "no arc" if model is None else f"{model:.1f}"
                diff = "" if model is None else f"{model - float(flat_value):+.1f}"
                print(f"{corner:6} {port:16} {kind:20} {model_text:>9} {float(flat_value):9.1f} {diff:>9}  "
                      f"{start} to {end} ({basis})")


if sys.argv[1] == "gds":
    read_gds(sys.argv[2], sys.argv[3])
elif sys.argv[1] == "supplies":
    check_supplies(sys.argv[2])
else:
    compare_ports(*sys.argv[2:6])
