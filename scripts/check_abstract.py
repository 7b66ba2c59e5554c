#!/usr/bin/env python3
"""Feijoa-CLE abstract check"""

import re
import sys

# Port edges of Feijoa-CLE architecture plan, section Ports, by name prefix (the first match binds)
# An edge part narrows the pin to one half of that edge, or for the clock and reset to the south quarter.
PORT_EDGES = [
    ("rx_req_", "west", "north half"),
    ("tx_req_", "west", "south half"),
    ("rx_res_", "east", None),
    ("tx_res_", "east", None),
    ("cmd_", "south", None),
    ("ctx_", "south", None),
    ("apb_", "south", "east half"),
    ("scan_", "south", "west half"),
    ("test_mode", "south", "west half"),
    ("clk", "west", "south quarter"),
    ("rst_n", "west", "south quarter"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"check-abstract: FAILED, cannot read {path}: {error}")
        sys.exit(1)


def die_of_def(path):
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found and units:
                    x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                    return x1 - x0, y1 - y0
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        print(f"check-abstract: FAILED, cannot read {path}: {error}")
        sys.exit(1)
    print(f"check-abstract: FAILED, no UNITS and DIEAREA in {path}")
    sys.exit(1)


def netlist_ports(path, top):
    text = read(path)
    module = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        print(f"check-abstract: FAILED, no module {top} in {path}")
        sys.exit(1)
    names = [name.strip() for name in module.group(1).split(",") if name.strip()]
    widths = {}
    for direction, msb, lsb, declared in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in declared.split(","):
            widths[name.strip()] = (int(msb), int(lsb)) if msb else None
    ports = []
    for name in names:
        if name not in widths:
            print(f"check-abstract: FAILED, port {name} of {path} has no declaration")
            sys.exit(1)
        if widths[name] is None:
            ports.append(name)
        else:
            msb, lsb = widths[name]
            ports.extend(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
    return ports


def pin_layers(settings_path):
    text = read(settings_path)
    layers = {}
    for orientation in ("hor", "ver"):
        found = re.search(r"set pin_layers_" + orientation + r" \{([^}]*)\}", text)
        if not found:
            print(f"check-abstract: FAILED, no pin_layers_{orientation} in {settings_path}")
            sys.exit(1)
        layers[orientation] = found.group(1).split()
    return {"west": layers["hor"], "east": layers["hor"], "south": layers["ver"], "north": layers["ver"]}


def shape_text(shape, units):
    layer, *corners = shape
    return f"{layer} " + " ".join(f"{value / units:.3f}" for value in corners)


def pin_file_shapes(path, units):
    shapes = {}
    for line in read(path).splitlines():
        if not line or line.startswith("#") or line.startswith("name,"):
            continue
        fields = line.split(",")
        if len(fields) != 7:
            print(f"check-abstract: FAILED, {path} has a row of {len(fields)} fields: {line}")
            sys.exit(1)
        name, _, layer = fields[:3]
        if name in shapes:
            print(f"check-abstract: FAILED, {path} lists {name} twice")
            sys.exit(1)
        shapes[name] = (layer, *(round(float(value) * units) for value in fields[3:]))
    return shapes


def main():
    if len(sys.argv) != 6:
        print("usage: check_abstract.py ABSTRACT.lef DESIGN.def NETLIST.v SETTINGS.tcl PINS.csv")
        sys.exit(2)
    lef_path, def_path, netlist_path, settings_path, pin_file_path = sys.argv[1:]
    top = "feijoa_cle"
    lef = read(lef_path)
    misses = []

    # Compare the size with the die
    macro = re.search(r"MACRO " + top + r"\n(.*?)\nEND " + top, lef, re.S)
    if not macro:
        print(f"check-abstract: FAILED, no MACRO {top} in {lef_path}")
        sys.exit(1)
    body = macro.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    if not size:
        print(f"check-abstract: FAILED, no SIZE in {lef_path}")
        sys.exit(1)
    width, height = float(size.group(1)), float(size.group(2))
    die_width, die_height = die_of_def(def_path)
    print(f"check-abstract: SIZE {width} x {height} um, die {die_width} x {die_height} um")
    if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
        misses.append(f"SIZE {width} x {height} differs from the die {die_width} x {die_height}")

    # Collect the pins and their shapes
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
        use = re.search(r"USE (\S+) ;", pin_body)
        pins[name] = (use.group(1) if use else None, shapes)

    # Check each netlist port against its planned edge and layer
    edge_layers = pin_layers(settings_path)
    ports = netlist_ports(netlist_path, top)
    print(f"check-abstract: {len(ports)} netlist ports, {len(pins)} abstract pins")
    tolerance = 0.001
    for port in ports:
        if port not in pins:
            misses.append(f"port {port} is no PIN of the abstract")
            continue
        plan = next((entry for entry in PORT_EDGES if port.startswith(entry[0])), None)
        if plan is None:
            misses.append(f"port {port} has no edge in the port table")
            continue
        _, edge, part = plan
        shapes = pins[port][1]
        if len(shapes) != 1:
            misses.append(f"port {port} has {len(shapes)} shapes, one expected")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        touches = {"west": x0 <= tolerance, "east": x1 >= width - tolerance,
                   "south": y0 <= tolerance, "north": y1 >= height - tolerance}
        found_edges = [side for side, touching in touches.items() if touching]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        within = {None: True, "north half": centre_y >= height / 2, "south half": centre_y < height / 2,
                  "east half": centre_x >= width / 2, "west half": centre_x < width / 2,
                  "south quarter": centre_y < height / 4}[part]
        if found_edges != [edge] or not within:
            where = "/".join(found_edges) or "no edge"
            misses.append(f"port {port} at ({centre_x:.3f}, {centre_y:.3f}) on {where}, "
                          f"planned {edge}" + (f" {part}" if part else ""))
        elif layer not in edge_layers[edge]:
            misses.append(f"port {port} on {layer}, planned {' or '.join(edge_layers[edge])} on the {edge} edge")
    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    if extra:
        misses.append(f"{len(extra)} abstract pins are no netlist port, first {extra[0]}")

    # Compare each signal pin with the pin file, exactly in database units
    units = re.search(r"DATABASE MICRONS (\d+) ;", lef)
    if not units:
        print(f"check-abstract: FAILED, no DATABASE MICRONS in {lef_path}")
        sys.exit(1)
    units = int(units.group(1))
    listed = pin_file_shapes(pin_file_path, units)
    signal_pins = sorted(set(pins) - set(SUPPLIES))
    for name in sorted(set(listed) - set(pins)):
        misses.append(f"pin {name} of {pin_file_path} is no PIN of the abstract")
    for name in signal_pins:
        if name not in listed:
            misses.append(f"pin {name} is not in {pin_file_path}")
            continue
        shapes = [(layer, *(round(value * units) for value in corners)) for layer, *corners in pins[name][1]]
        if shapes != [listed[name]]:
            found = "; ".join(shape_text(shape, units) for shape in shapes)
            misses.append(f"pin {name} at {found}, pin file {shape_text(listed[name], units)}")
    compared = len(set(signal_pins) & set(listed))
    print(f"check-abstract: {compared} signal pins compared with {pin_file_path}, "
          f"{len(signal_pins)} in the abstract and {len(listed)} in the file")

    # Check the supply pins lie on M9 only
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            misses.append(f"supply pin {supply} missing")
            continue
        pin_use, shapes = pins[supply]
        layers = sorted({shape[0] for shape in shapes})
        print(f"check-abstract: {supply} USE {pin_use}, {len(shapes)} shapes on {', '.join(layers) or 'no layer'}")
        if pin_use != use or layers != [SUPPLY_LAYER]:
            misses.append(f"supply pin {supply} is USE {pin_use} on {layers}, planned USE {use} on {SUPPLY_LAYER}")

    # Check the obstructions cover M1 to M7 and leave M9 free
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    obstructed = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                obstructed.setdefault(layer, [])
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                obstructed[layer].append(tuple(float(value) for value in found.groups()))
    print(f"check-abstract: obstructions on {', '.join(obstructed) or 'no layer'}")
    for layer in OBSTRUCTED_LAYERS:
        rects = obstructed.get(layer, [])
        covered = any(x0 <= tolerance and y0 <= tolerance and x1 >= width - tolerance and y1 >= height - tolerance
                      for x0, y0, x1, y1 in rects)
        if not covered:
            misses.append(f"no obstruction over the whole die on {layer}")
    if SUPPLY_LAYER in obstructed:
        misses.append(f"obstruction on {SUPPLY_LAYER} covers the supply pins")

    for miss in misses[:40]:
        print(f"check-abstract: MISS {miss}")
    if misses:
        print(f"check-abstract: FAILED, {len(misses)} misses")
        sys.exit(1)
    print(f"check-abstract: passed, {len(ports)} ports on their planned edges and layers, "
          f"{compared} pins as in {pin_file_path}, supplies on {SUPPLY_LAYER}")


if __name__ == "__main__":
    main()
