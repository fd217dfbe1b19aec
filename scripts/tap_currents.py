#!/usr/bin/env python3
"""Current drawn through each supply tap, from the IR-drop check's solver output.

The top's signoff configuration feeds each rail at its taps ([power] sources, a
layer and a centre each). The IR check writes ir/NET.current.csv: every grid
segment with its two nodes (layer, x, y) and its current in amperes. A tap's
current is the sum over the segments with one node inside the tap's box on the
tap's layer and the other node outside it (strap segments leaving the box, and
vias down from it). The box reaches BOX_X um east and west of the centre and
BOX_Y um north and south, which covers the 10 by 26 um tap and the strap end.

Fails on a missing or unreadable file, an unparsed line, a rail without taps or
a tap that no segment leaves.
"""
import argparse
import csv
import sys
import tomllib

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"TAP CURRENTS FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="signoff configuration with [power] sources")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv")
    parser.add_argument("--box-x", type=float, default=21.0)
    parser.add_argument("--box-y", type=float, default=13.0)
    parser.add_argument("--vdd", type=float, default=1.20)
    parser.add_argument("--scale", type=float, default=1.25)
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as text:
            config = tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"no readable configuration {args.config} ({error})")
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        fail(f"{args.config} has no [power] sources")

    print(f"{'rail':5} {'tap centre (x, y um)':>22} {'segments':>8} {'mA':>8} {'mA x%.2f' % args.scale:>10}")
    for rail, taps in sorted(sources.items()):
        if not taps:
            fail(f"rail {rail} has no taps")
        boxes = []
        for tap in taps:
            try:
                layer, x, y = tap[0], float(tap[1]), float(tap[2])
            except (IndexError, TypeError, ValueError):
                fail(f"rail {rail}: unreadable tap {tap}")
            boxes.append((layer, x - args.box_x, y - args.box_y, x + args.box_x, y + args.box_y, x, y))
        totals = [0.0] * len(boxes)
        counts = [0] * len(boxes)
        path = f"{args.ir}/{rail}.current.csv"
        rows = 0
        try:
            with open(path, newline="") as text:
                reader = csv.reader(text)
                header = next(reader, None)
                if header != HEADER:
                    fail(f"{path}: unexpected header {header}")
                for number, row in enumerate(reader, start=2):
                    try:
                        a = (row[0], float(row[1]), float(row[2]))
                        b = (row[3], float(row[4]), float(row[5]))
                        current = float(row[6])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: unparsed line {row}")
                    if len(row) != 7:
                        fail(f"{path}:{number}: unparsed line {row}")
                    rows += 1
                    for k, (layer, x0, y0, x1, y1, _, _) in enumerate(boxes):
                        inside_a = a[0] == layer and x0 <= a[1] <= x1 and y0 <= a[2] <= y1
                        inside_b = b[0] == layer and x0 <= b[1] <= x1 and y0 <= b[2] <= y1
                        if inside_a != inside_b:
                            totals[k] += abs(current)
                            counts[k] += 1
        except OSError as error:
            fail(f"no readable {path} ({error})")
        if rows == 0:
            fail(f"{path} has no segments")
        for (layer, _, _, _, _, x, y), total, count in zip(boxes, totals, counts):
            if count == 0 or total <= 0.0:
                fail(f"rail {rail}: no segment leaves the tap at {x:.2f}, {y:.2f} on {layer}")
            print(f"{rail:5} {x:>10,.2f}, {y:>9,.2f} {count:>8} {total * 1e3:>8.1f} {total * 1e3 * args.scale:>10.1f}")
        rail_ma = sum(totals) * 1e3
        print(f"{rail:5} {'all taps':>22} {sum(counts):>8} {rail_ma:>8.1f} {rail_ma * args.scale:>10.1f}"
              f"   ({rail_ma * args.vdd:.2f} mW at {args.vdd:.2f} V; {rows} segments read)")
    print("TAP CURRENTS PASS")


if __name__ == "__main__":
    main()
