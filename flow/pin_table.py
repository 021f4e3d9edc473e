#!/usr/bin/env python3
"""Pin table of the final layout"""

import argparse
import os
import re
import sys

# Edges in the order of the table, each listed in the direction that the integration notes use.
EDGES = ("west", "east", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")


class TableError(Exception):
    pass


def transform(orientation, x, y):
    """Place a shape point of a pin at orientation about the pin's origin"""
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in table:
        raise TableError(f"unknown pin orientation {orientation}")
    return table[orientation]


def read_pins(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise TableError(f"{path} has no units, rectangular die area or PINS section")
    scale = float(units.group(1))
    die = [int(value) for value in die.groups()]

    pins = []
    statements = [statement.strip() for statement in section.group(2).split(";")]
    for statement in statements:
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise TableError(f"unreadable pin statement: {statement[:80]}")
        pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "origin": None, "orientation": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise TableError(f"pin {pin['name']}: unexpected '{word}'")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword in ("SPECIAL", "PORT"):
                index += 2
            elif keyword == "LAYER":
                box = words[index + 3:index + 11]
                if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                    raise TableError(f"pin {pin['name']}: unreadable LAYER shape")
                pin["shapes"].append((words[index + 2], int(box[1]), int(box[2]), int(box[5]), int(box[6])))
                index += 11
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point = words[index + 2:index + 7]
                if len(point) != 5 or point[0] != "(" or point[3] != ")":
                    raise TableError(f"pin {pin['name']}: unreadable placement")
                pin["origin"] = (int(point[1]), int(point[2]))
                pin["orientation"] = point[4]
                index += 7
            else:
                raise TableError(f"pin {pin['name']}: unsupported keyword {keyword}")
        pins.append(pin)
    if len(pins) != int(section.group(1)):
        raise TableError(f"PINS announces {section.group(1)} pins, {len(pins)} were read")
    return pins, die, scale


def locate(pin, die, scale):
    """Edge, layer and centre in um of a signal pin"""
    if pin["origin"] is None or not pin["shapes"]:
        raise TableError(f"pin {pin['name']} is not placed")
    layers = {shape[0] for shape in pin["shapes"]}
    if len(layers) != 1:
        raise TableError(f"pin {pin['name']} has shapes on {sorted(layers)}")
    xs, ys = [], []
    for _, x1, y1, x2, y2 in pin["shapes"]:
        for x, y in ((x1, y1), (x2, y2)):
            dx, dy = transform(pin["orientation"], x, y)
            xs.append(pin["origin"][0] + dx)
            ys.append(pin["origin"][1] + dy)
    touches = []
    if min(xs) <= die[0]:
        touches.append("west")
    if max(xs) >= die[2]:
        touches.append("east")
    if max(ys) >= die[3]:
        touches.append("north")
    if min(ys) <= die[1]:
        touches.append("south")
    if len(touches) != 1:
        raise TableError(f"pin {pin['name']} touches the die edges {touches or 'none'}")
    centre = ((min(xs) + max(xs)) / 2 / scale, (min(ys) + max(ys)) / 2 / scale)
    return touches[0], layers.pop(), centre


def main():
    parser = argparse.ArgumentParser(description="table of the block's signal pins in order along each edge")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"pin_table: reading {args.def_file}", flush=True)
    pins, die, scale = read_pins(args.def_file)
    rows = []
    supplies = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin["name"])
            continue
        edge, layer, (x, y) = locate(pin, die, scale)
        rows.append((pin["name"], edge, layer, x, y))

    # west and east from north to south, north and south from west to east
    def along(row):
        _, edge, _, x, y = row
        return (EDGES.index(edge), -y if edge in ("west", "east") else x)

    rows.sort(key=along)
    for edge in EDGES:
        count = sum(1 for row in rows if row[1] == edge)
        if count:
            print(f"pin_table: {count} pins on the {edge} edge", flush=True)
    print(f"pin_table: supply pins left out: {' '.join(supplies) or 'none'}", flush=True)

    with open(args.output, "w") as table:
        table.write(f"# Generated by flow/pin_table.py from {args.def_file}; pin centres in um, "
                    "west and east edges from north to south, north and south edges from west to east\n")
        table.write("port,edge,layer,x_um,y_um\n")
        for name, edge, layer, x, y in rows:
            table.write(f"{name},{edge},{layer},{x:.3f},{y:.3f}\n")
    print(f"pin_table: wrote {len(rows)} pins to {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"pin_table: ERROR: {error}", flush=True)
        sys.exit(2)
