#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402

NEIGHBOUR_UM = 5.0
MATCH_UM = 0.002

# Die position of a point (x, y) of the partition, for each orientation, from
# the placed outline (x0, y0, x1, y1) and the partition's width and height.
ORIENTATIONS = {
    "R0": lambda x, y, box, w, h: (box[0] + x, box[1] + y),
    "MX": lambda x, y, box, w, h: (box[0] + x, box[3] - y),
    "MY": lambda x, y, box, w, h: (box[2] - x, box[1] + y),
    "R180": lambda x, y, box, w, h: (box[2] - x, box[3] - y),
    "R90": lambda x, y, box, w, h: (box[0] + h - y, box[1] + x),
    "R270": lambda x, y, box, w, h: (box[0] + y, box[1] + w - x),
    "MXR90": lambda x, y, box, w, h: (box[0] + y, box[1] + x),
    "MYR90": lambda x, y, box, w, h: (box[0] + h - y, box[1] + w - x),
}


class Failure(Exception):
    pass


def read_placement(path):
    placement = {"instances": {}, "partition_pins": [], "pins": []}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot open {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            try:
                if fields[0] == "units":
                    placement["units"] = int(fields[1])
                elif fields[0] == "top":
                    placement["top"] = fields[1]
                elif fields[0] == "partition":
                    placement["partition"] = fields[1]
                    placement["outline"] = tuple(float(value) for value in fields[2:6])
                elif fields[0] == "partition_pin":
                    placement["partition_pins"].append((fields[1], fields[2], tuple(float(v) for v in fields[3:7])))
                elif fields[0] == "instance":
                    if fields[2] not in ORIENTATIONS:
                        raise Failure(f"{path} line {number}: orientation {fields[2]} is not handled")
                    placement["instances"][fields[1]] = {
                        "orientation": fields[2],
                        "box": tuple(float(value) for value in fields[3:7]),
                        "size": (float(fields[7]), float(fields[8])),
                    }
                elif fields[0] == "pin":
                    placement["pins"].append((fields[1], fields[2], fields[3], tuple(float(v) for v in fields[4:8])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Failure(f"{path} line {number} is not understood: {line.strip()}")
    for key in ("units", "top", "partition"):
        if key not in placement:
            raise Failure(f"{path} has no '{key}' line")
    if not placement["instances"]:
        raise Failure(f"{path} lists no instance of {placement['partition']}")
    return placement


def read_voltages(path):
    """Rows of a voltage file as (instance, x, y, volts); '#' lines are comments."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot open {path}: {error.strerror}")
    with handle:
        lines = [(number, line) for number, line in enumerate(handle, start=1)
                 if not line.startswith("#") and line.strip()]
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0][1].rstrip("\r\n").split(",")
    columns = [ir_map.column(header, "instance"), ir_map.column(header, "x location"),
               ir_map.column(header, "y location"), ir_map.column(header, "voltage")]
    if None in columns:
        raise Failure(f"{path} lacks an instance, x, y or voltage column: {','.join(header)}")
    points = []
    for number, line in lines[1:]:
        row = line.rstrip("\r\n").split(",")
        try:
            instance = row[columns[0]]
            x, y, volts = (float(row[index]) for index in columns[1:])
        except (ValueError, IndexError):
            raise Failure(f"{path} line {number} is not a point: {line.strip()}")
        if not all(map(math.isfinite, (x, y, volts))):
            raise Failure(f"{path} line {number} is not a point: {line.strip()}")
        points.append((instance, x, y, volts))
    if not points:
        raise Failure(f"{path} holds no points")
    return points


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot open {path}: {error.strerror}")


def read_run(run, rail):
    """One level's voltages, its solver script's loads and sources, and its log figures."""
    directory = os.path.join(run, "ir")
    script = read_text(os.path.join(directory, f"{rail}.tcl"))
    log = read_text(os.path.join(directory, f"{rail}.log"))
    volts = re.search(r'^set ::so::volts "([^"]+)"', script, re.M)
    watts = re.search(r'^set ::so::watts \[list (.*)\]$', script, re.M)
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', script)
    total = re.search(r"^Total power\s*:\s*(\S+) W", log, re.M)
    worst = re.search(r"^Worstcase IR drop:\s*(\S+) V", log, re.M)
    if not (volts and watts and sources):
        raise Failure(f"{directory}/{rail}.tcl has no supply, loads or sources")
    if not (total and worst and "SCRIPT FINISHED" in log):
        raise Failure(f"{directory}/{rail}.log is not a finished run")
    loads = dict(zip(*[iter(re.findall(r'"([^"]*)"', watts.group(1)))] * 2))
    return {
        "points": read_voltages(os.path.join(directory, f"{rail}.voltage.csv")),
        "supply": float(volts.group(1)),
        "loads": loads,
        "sources": [(layer, tuple(int(value) for value in box)) for layer, *box in sources],
        "total_watts": float(total.group(1)),
        "worst_volts": float(worst.group(1)),
    }


def drop_of(volts, rail, supply, path):
    drop = volts if rail == "VSS" else supply - volts
    if drop < -1e-6:
        raise Failure(f"{path} holds {volts} V, beyond the {rail} feed")
    return max(drop, 0.0)


def near(box, other):
    return all(abs(a - b) <= MATCH_UM for a, b in zip(box, other))


def distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def engine_points(arguments, placement, rail):
    top = read_run(arguments.top_run, rail)
    part = read_run(arguments.part_run, rail)
    top_voltage = os.path.join(arguments.top_run, "ir", f"{rail}.voltage.csv")
    part_voltage = os.path.join(arguments.part_run, "ir", f"{rail}.voltage.csv")
    for run in (top, part):
        if abs(run["supply"] - arguments.supply) > 1e-6:
            raise Failure(f"a run was solved at {run['supply']} V, not {arguments.supply} V")
    units = placement["units"]
    width, height = placement["outline"][2] - placement["outline"][0], placement["outline"][3] - placement["outline"][1]

    # FEED PINS
    # The partition's run is fed at its own supply pins. Each must sit on a
    # pin of the same rail in the partition database and, placed, on a pin of
    # every instance in the top.
    feeds = [(layer, tuple(value / units for value in box)) for layer, box in part["sources"]]
    own_pins = [(layer, box) for net, layer, box in placement["partition_pins"] if net == rail]
    missing = [box for layer, box in feeds if not any(layer == pin_layer and near(box, pin) for pin_layer, pin in own_pins)]
    if missing:
        raise Failure(f"{len(missing)} of {len(feeds)} feed pins of the partition's run are no {rail} pin "
                      f"of {placement['partition']}, first at {missing[0]}")
    origin = placement["outline"][:2]
    shares = {}
    for name, instance in sorted(placement["instances"].items()):
        if abs(instance["size"][0] - width) > MATCH_UM or abs(instance["size"][1] - height) > MATCH_UM:
            raise Failure(f"{name} is {instance['size'][0]} by {instance['size'][1]} um in the top, "
                          f"the partition database {width} by {height} um")
        place = ORIENTATIONS[instance["orientation"]]
        top_pins = [(layer, box) for pin_name, net, layer, box in placement["pins"] if pin_name == name and net == rail]
        found = 0
        for layer, box in feeds:
            corners = [place(x - origin[0], y - origin[1], instance["box"], width, height)
                       for x, y in ((box[0], box[1]), (box[2], box[3]))]
            placed = (min(c[0] for c in corners), min(c[1] for c in corners),
                      max(c[0] for c in corners), max(c[1] for c in corners))
            if any(layer == pin_layer and near(placed, pin) for pin_layer, pin in top_pins):
                found += 1
        if found == 0:
            raise Failure(f"no {rail} pin of {name} found in the top at its partition's feed pins")
        if found < len(feeds):
            raise Failure(f"only {found} of {len(feeds)} feed pins of {name} found in the top")

        # The top's solver ties an instance's pins by 1 mOhm each to one node
        # (its voltage row) and draws the lumped load there, so that row is the
        # drop at every pin of the instance.
        rows = [point for point in top["points"] if point[0] == name]
        if len(rows) != 1:
            raise Failure(f"{top_voltage} holds {len(rows)} rows for {name}, not one")
        _, x, y, volts = rows[0]
        box = instance["box"]
        if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            raise Failure(f"{top_voltage} puts {name} at ({x}, {y}), outside its outline")
        if name not in top["loads"]:
            raise Failure(f"the top's run loads no power on {name}")
        pin_drop = drop_of(volts, rail, arguments.supply, top_voltage)

        # Top cells next to the pins, as a check on the node's figure.
        neighbours = [drop_of(v, rail, arguments.supply, top_voltage) for cell, px, py, v in top["points"]
                      if cell not in placement["instances"]
                      and box[0] - NEIGHBOUR_UM <= px <= box[2] + NEIGHBOUR_UM
                      and box[1] - NEIGHBOUR_UM <= py <= box[3] + NEIGHBOUR_UM
                      and min(distance(px, py, pin) for _, pin in top_pins) <= NEIGHBOUR_UM]
        beside = (f"top cells within {NEIGHBOUR_UM:.0f} um of them {max(neighbours) * 1000:.2f} mV at worst ({len(neighbours)} cells)"
                  if neighbours else f"no top cell within {NEIGHBOUR_UM:.0f} um of them")
        load = float(top["loads"][name])
        print(f"{name} {rail}: {found} feed pins on {top_pins[0][0]} found in the top, top's drop at them "
              f"{pin_drop * 1000:.2f} mV at 1x under {load * 1000:.2f} mW ({load / arguments.supply * 1000:.1f} mA), {beside}")
        shares[name] = (pin_drop, place, box)

    print(f"approximation {rail}: the top's run, fed at {len(top['sources'])} bumps, loads each partition as one "
          f"current into a node tied to all of its pins, so the pins share one voltage and the load is not "
          f"spread over them as the partition's cells draw it")
    print(f"approximation {rail}: the partition's run holds every pin at the feed with "
          f"{part['total_watts'] * 1000:.2f} mW, and its drop is added to the top's at the pins "
          f"for each instance, then both are scaled by {arguments.scale} since static drop is linear in load")

    # ENGINE POINTS
    points = []
    for cell, x, y, volts in top["points"]:
        if cell in placement["instances"]:
            continue
        drop = drop_of(volts, rail, arguments.supply, top_voltage) * arguments.scale
        points.append((cell, "top", x, y, drop, drop, 0.0))
    part_worst = 0.0
    for cell, x, y, volts in part["points"]:
        local = drop_of(volts, rail, arguments.supply, part_voltage)
        part_worst = max(part_worst, local)
        for name, (pin_drop, place, box) in shares.items():
            die_x, die_y = place(x - origin[0], y - origin[1], box, width, height)
            points.append((cell, name, die_x, die_y, (pin_drop + local) * arguments.scale,
                           pin_drop * arguments.scale, local * arguments.scale))
    top_worst = max(drop_of(volts, rail, arguments.supply, top_voltage) for _, _, _, volts in top["points"])
    print(f"levels {rail} at 1x: partition's worst {part_worst * 1000:.2f} mV (its log {part['worst_volts'] * 1000:.2f} mV), "
          f"top's worst {top_worst * 1000:.2f} mV (its log {top['worst_volts'] * 1000:.2f} mV)")
    return points


def report(arguments, rail, points, worst_rows):
    worst = max(points, key=lambda point: point[4])
    cell, region, x, y, drop, top_share, part_share = worst
    for name in sorted({point[1] for point in points}):
        local = max((point for point in points if point[1] == name), key=lambda point: point[4])
        worst_rows.append([rail, name, local[0], f"{local[2]:.3f}", f"{local[3]:.3f}", f"{local[4] * 1000:.3f}",
                           f"{local[5] * 1000:.3f}", f"{local[6] * 1000:.3f}"])

    # MAP
    png = os.path.join(arguments.out, f"ir_engine_{rail}.png")
    ir_map.draw([(point[2], point[3], point[0]) for point in points], [point[4] for point in points], png,
                f"{rail} static drop from the bumps at {arguments.scale}x power-virus power",
                arguments.supply, 140)

    where = "the top's cells" if region == "top" else region
    verdict = "PASS" if drop * 1000 <= arguments.limit_mv else "FAIL"
    print(f"{verdict} ir_engine_{rail}: worst {drop * 1000:.2f} mV at ({x:.2f}, {y:.2f}) in {where} "
          f"({top_share * 1000:.2f} mV top, {part_share * 1000:.2f} mV partition) against {arguments.limit_mv:.1f} mV")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--part-run", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-mv", type=float, default=19.0)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    passed = True
    try:
        placement = read_placement(arguments.placement)
    except Failure as failure:
        for rail in arguments.rails:
            print(f"FAIL ir_engine_{rail}: {failure}")
        sys.exit(1)
    worst_rows = []
    for rail in arguments.rails:
        try:
            points = engine_points(arguments, placement, rail)
        except Failure as failure:
            print(f"FAIL ir_engine_{rail}: {failure}")
            passed = False
            continue
        passed = report(arguments, rail, points, worst_rows) and passed

    with open(os.path.join(arguments.out, "ir_engine_worst.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rail", "region", "cell", "x_um", "y_um", "drop_mv", "top_mv", "partition_mv"])
        writer.writerows(worst_rows)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
