#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 2.0
PEAK_MARGIN = 1.25


def fail(message):
    print(f"IR SUM FAIL: {message}")
    sys.exit(1)


def read_level(folder):
    try:
        with open(f"{folder}/report.json") as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"no readable report in {folder} ({error})")

    name = report.get("name")
    checks = report.get("checks", {})
    ir = checks.get("ir")
    power = checks.get("power")
    if not name or ir is None or power is None:
        fail(f"{folder}/report.json has no name, power or ir check")
    if ir.get("status") not in ("pass", "fail"):
        fail(f"the ir check of {name} did not finish ({ir.get('status')})")

    # power of the workload run
    try:
        power_mw = float(power["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"no power_mw figure in the power check of {name}")
    run = None
    for item in power.get("items", []):
        match = re.match(r"[0-9.]+ mW on the run (.+)$", item.get("text", ""))
        if item.get("name") == "total" and match:
            run = match.group(1)
    if run is None:
        fail(f"no workload run named in the power check of {name}")

    # worst drop of each rail, and the power that the grid analysis was given
    drops = {}
    for item in ir.get("items", []):
        net = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not net:
            continue
        net = net.group(1)
        figure = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)", item.get("text", ""))
        if figure is None:
            fail(f"unparsed drop of {net} in {name}: '{item.get('text')}'")
        log = f"{folder}/ir/{net}.log"
        try:
            with open(log) as text:
                analysed = re.search(r"^Total power\s*:\s*(\S+) W$", text.read(), re.M)
        except OSError:
            fail(f"no grid analysis log {log}")
        if analysed is None:
            fail(f"no total power in {log}")
        drops[net] = {
            "pct": float(figure.group(1)),
            "limit": float(figure.group(2)),
            "mv": float(figure.group(3)),
            "at": figure.group(4),
            "status": item.get("status"),
            "analysed_mw": float(analysed.group(1)) * 1000.0,
        }
    if not drops:
        fail(f"no drop figure in the ir check of {name}")

    return {"name": name, "folder": folder, "verdict": report.get("verdict"), "run": run,
            "power_mw": power_mw, "drops": drops, "inputs": report.get("inputs", {})}


parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="signoff folder of the partition's run")
parser.add_argument("--top", required=True, help="signoff folder of the top's run")
arguments = parser.parse_args()

partition = read_level(arguments.partition)
top = read_level(arguments.top)

for level in (partition, top):
    print(f"IR SUM {level['name']}: {level['folder']}/report.json, verdict {level['verdict']}, "
          f"{level['power_mw']:.2f} mW on the run {level['run']}")

# both runs must be on the same partition layout
gds = f"build/{partition['name']}/final.gds"
partition_gds = partition["inputs"].get(gds)
top_gds = top["inputs"].get(gds)
if partition_gds is None or top_gds is None:
    fail(f"{gds} is not among the inputs of both runs")
if partition_gds != top_gds:
    fail(f"the top's run read {gds} {top_gds[:12]}, the partition's run {partition_gds[:12]}")
print(f"IR SUM both runs read {gds} {partition_gds[:12]}")

# Signoff gives the grid the workload's own power, with no margin. The logs show which power
# the grid was given, so the margin is applied only where it is missing.
ratios = [drop["analysed_mw"] / level["power_mw"] for level in (partition, top) for drop in level["drops"].values()]
if all(abs(ratio - 1.0) < 0.01 for ratio in ratios):
    scale = PEAK_MARGIN
    print(f"IR SUM the grid analyses ran at the workload's power ({min(ratios):.3f} to {max(ratios):.3f} times), "
          f"so the sum is scaled by {PEAK_MARGIN}")
elif all(abs(ratio - PEAK_MARGIN) < 0.01 for ratio in ratios):
    scale = 1.0
    print(f"IR SUM the grid analyses ran at {PEAK_MARGIN} times the workload's power, so the sum is not scaled")
else:
    fail("the grid analyses ran at " + ", ".join(f"{ratio:.3f}" for ratio in ratios)
         + f" times the workload's power, neither 1.0 nor {PEAK_MARGIN}")

# the two levels' drops add on each rail
rails = sorted(set(partition["drops"]) | set(top["drops"]))
for rail in rails:
    for level in (partition, top):
        if rail not in level["drops"]:
            fail(f"no drop figure for {rail} in the run of {level['name']}")
print(f"{'rail':6} {'top %':>8} {'partition %':>12} {'sum %':>8} {'sum mV':>8} "
      f"{'at ' + str(PEAK_MARGIN) + ' %':>10} {'limit %':>8}  result")
failed = False
for rail in rails:
    top_drop = top["drops"][rail]
    partition_drop = partition["drops"][rail]
    total = top_drop["pct"] + partition_drop["pct"]
    scaled = total * scale
    result = "PASS" if scaled <= LIMIT_PCT else "FAIL"
    failed = failed or result == "FAIL"
    print(f"{rail:6} {top_drop['pct']:8.4f} {partition_drop['pct']:12.4f} {total:8.4f} "
          f"{top_drop['mv'] + partition_drop['mv']:8.3f} {scaled:10.4f} {LIMIT_PCT:8.1f}  {result}")

print("IR SUM FAIL" if failed else "IR SUM PASS")
sys.exit(1 if failed else 0)
