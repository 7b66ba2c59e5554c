#!/usr/bin/env python3
"""Feijoa-CLE pin file"""

import argparse
import hashlib
import os
import re
import sys

TOP = "feijoa_cle"
EDGE_ORDER = ["west", "east", "south", "north"]


def fail(message):
    print(f"pin-file: FAILED, {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest_of(path, lef_name):
    text = read(path)
    run = re.search(r"^run (\S+)$", text, re.M)
    commit = re.search(r"^commit ([0-9a-f]{40})$", text, re.M)
    digest = re.search(r"^\s*\d+\s+([0-9a-f]{64})\s+" + re.escape(lef_name) + r"$", text, re.M)
    if not (run and commit and digest):
        fail(f"{path} lacks the run, the commit or the digest of {lef_name}")
    return run.group(1), commit.group(1), digest.group(1)


def lef_pins(path):
    text = read(path)
    units = re.search(r"DATABASE MICRONS (\d+) ;", text)
    macro = re.search(r"MACRO " + TOP + r"\n(.*?)\nEND " + TOP, text, re.S)
    if not (units and macro):
        fail(f"no UNITS or no MACRO {TOP} in {path}")
    units = int(units.group(1))
    body = macro.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    if not size:
        fail(f"no SIZE in {path}")
    die = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))

    # Keep one shape per signal pin, in database units
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        use = re.search(r"USE (\S+) ;", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *(round(float(value) * units) for value in found.groups())))
        if len(shapes) != 1:
            fail(f"pin {name} of {path} has {len(shapes)} shapes, one expected")
        pins[name] = shapes[0]
    return units, die, pins


def def_pins(path):
    # Read only the header and the PINS section, which come ahead of the nets in a DEF
    units = None
    pins = {}
    name = None
    layer_shape = None
    in_pins = False
    try:
        with open(path) as handle:
            for line in handle:
                if units is None:
                    found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                    if found:
                        units = int(found.group(1))
                    continue
                if not in_pins:
                    in_pins = line.startswith("PINS ")
                    continue
                if line.startswith("END PINS"):
                    break
                found = re.match(r"\s*- (\S+) \+ NET .*\+ USE (\S+)", line)
                if found:
                    name = found.group(1) if found.group(2) == "SIGNAL" else None
                    continue
                found = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found and name:
                    layer_shape = (found.group(1), *(int(value) for value in found.groups()[1:]))
                    continue
                found = re.match(r"\s*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and name and layer_shape:
                    if found.group(4) != "N":
                        fail(f"pin {name} of {path} has orientation {found.group(4)}, only N is read")
                    x, y = int(found.group(2)), int(found.group(3))
                    layer, x0, y0, x1, y1 = layer_shape
                    pins[name] = (layer, x + x0, y + y0, x + x1, y + y1)
                    name = None
                    layer_shape = None
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if units is None or not in_pins:
        fail(f"no UNITS or no PINS in {path}")
    return units, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    edges = [edge for edge, touches in
             (("west", x0 <= 0), ("east", x1 >= die[0]), ("south", y0 <= 0), ("north", y1 >= die[1])) if touches]
    return edges[0] if len(edges) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the release that fixes the pins")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the same run")
    parser.add_argument("--manifest", help="hand-off manifest of the same run, by default beside the LEF")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Tie the abstract to its run and commit
    manifest = args.manifest or os.path.join(os.path.dirname(args.lef), "MANIFEST")
    lef_name = os.path.basename(args.lef)
    run, commit, listed_digest = manifest_of(manifest, lef_name)
    digest = sha256(args.lef)
    if digest != listed_digest:
        fail(f"{args.lef} has SHA-256 {digest}, {manifest} lists {listed_digest}")
    print(f"pin-file: {lef_name} of run {run}, commit {commit[:7]}, SHA-256 {digest}")

    # Read the abstract's pins
    units, die, pins = lef_pins(args.lef)
    print(f"pin-file: {len(pins)} signal pins in the abstract, die {die[0]} x {die[1]} at {units} per um")

    # Compare them with the pins that the flow placed
    def_units, placed = def_pins(args.def_path)
    if def_units != units:
        fail(f"{args.def_path} has {def_units} units per um, the abstract {units}")
    if set(placed) != set(pins):
        only_lef = sorted(set(pins) - set(placed))
        only_def = sorted(set(placed) - set(pins))
        fail(f"{len(only_lef)} pins only in the abstract {only_lef[:3]}, {len(only_def)} only in the DEF {only_def[:3]}")
    differ = sorted(name for name in pins if pins[name] != placed[name])
    if differ:
        name = differ[0]
        fail(f"{len(differ)} pins differ from the DEF, first {name}: abstract {pins[name]}, DEF {placed[name]}")
    print(f"pin-file: {len(pins)} pins agree with {args.def_path} in layer and shape")

    # Sort the pins along each edge from the southwest corner
    rows = []
    for name, shape in pins.items():
        edge = edge_of(shape, die)
        if edge is None:
            fail(f"pin {name} does not touch exactly one edge of the die")
        layer, x0, y0, x1, y1 = shape
        along = y0 if edge in ("west", "east") else x0
        rows.append((EDGE_ORDER.index(edge), along, layer, name, edge, shape))
    rows.sort()

    # Write the pin file
    places = len(str(units)) - 1
    with open(args.out, "w") as handle:
        handle.write("# Feijoa-CLE pin file\n")
        handle.write("# Generated by scripts/pin_file.py, not to be edited by hand.\n")
        handle.write(f"# Source: the abstract {lef_name} of release {args.release}, run {run}, "
                     f"commit {commit[:7]}, SHA-256 {digest}.\n")
        handle.write("# Each rectangle equals the pin placed in that run's final DEF. Units are um.\n")
        handle.write("name,edge,layer,x_min,y_min,x_max,y_max\n")
        for _, _, layer, name, edge, shape in rows:
            corners = ",".join(f"{value / units:.{places}f}" for value in shape[1:])
            handle.write(f"{name},{edge},{layer},{corners}\n")
    counts = ", ".join(f"{sum(1 for row in rows if row[4] == edge)} {edge}" for edge in EDGE_ORDER)
    print(f"pin-file: wrote {len(rows)} pins to {args.out} ({counts})")


if __name__ == "__main__":
    main()
