#!/usr/bin/env python3
"""Read the report of the kit's antenna deck run in its strict form (a diode protects a gate only
where it joins the gate's net at or below the metal being counted) and judge it.

Every marker is listed with its largest cumulative ratio. The check fails on a ratio over the
bar (220 by default: the kit's limit is 200, and up to 220 may stand), on a marker without a
ratio, on a report that cannot be read, and on a log without the deck's end.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--log", required=True)
parser.add_argument("--bar", type=float, default=220.0)
parser.add_argument("--limit", type=float, default=200.0)
args = parser.parse_args()

try:
    log = open(args.log, encoding="utf-8", errors="replace").read()
except OSError as error:
    sys.exit(f"antenna_strict: no log: {error}")
if "Klayout DRC antenna runset" not in log or "strict antenna deck finished" not in log:
    sys.exit(f"antenna_strict: {args.log} shows no completed antenna run")

try:
    root = ET.parse(args.report).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"antenna_strict: cannot read {args.report}: {error}")
items = root.find("items")
if items is None:
    sys.exit(f"antenna_strict: {args.report} has no items section")

gates = {}
unparsed = 0
for item in items:
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.find("values") or []]
    polygon = next((value for value in values if value.startswith("polygon") or value.startswith("box")), None)
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: ([-\d.e+]+)$", value.strip())
        if match and match.group(1) != "has_diode":
            ratios[match.group(1)] = float(match.group(2))
    if polygon is None:
        unparsed += 1
        continue
    gate = gates.setdefault(polygon, {"categories": set(), "ratio": None, "sum": ""})
    gate["categories"].add(category)
    if ratios:
        name, ratio = max(ratios.items(), key=lambda pair: pair[1])
        if gate["ratio"] is None or ratio > gate["ratio"]:
            gate["ratio"], gate["sum"] = ratio, name

failures = 0
if unparsed:
    print(f"FAIL {unparsed} markers without a polygon")
    failures += 1
print(f"{len(gates)} gates marked")
for polygon, gate in sorted(gates.items(), key=lambda pair: -(pair[1]["ratio"] or 1e9)):
    points = re.findall(r"([-\d.]+),([-\d.]+)", polygon)
    where = f"({float(points[0][0]):.2f}, {float(points[0][1]):.2f})" if points else polygon
    if gate["ratio"] is None:
        print(f"FAIL gate at {where}: {', '.join(sorted(gate['categories']))} with no ratio")
        failures += 1
        continue
    verdict = "FAIL" if gate["ratio"] > args.bar else "note"
    failures += verdict == "FAIL"
    print(f"{verdict} gate at {where}: ratio {gate['ratio']:.1f} ({gate['sum']}), limit {args.limit:.0f}, bar {args.bar:.0f}")
print(f"antenna_strict: {failures} failures")
sys.exit(1 if failures else 0)
