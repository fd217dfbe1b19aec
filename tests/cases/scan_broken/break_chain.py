#!/usr/bin/env python3
# Swaps the scan inputs of two scan flip-flops in a copy of a netlist, which reorders two
# chains or cuts a loop out of one, so the scan shift simulation must fail on the copy.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = list(re.finditer(r"\bsg13g2_sdfrbpq?_\d+\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 2000:
    sys.exit(f"{source}: only {len(flops)} scan flip-flops")

pins = []
for flop in flops[100], flops[1900]:
    pin = re.search(r"\.SCD\((\\\S+ |[^()\s]+)\)", flop.group(2))
    if pin is None:
        sys.exit(f"{flop.group(1)} has no SCD connection")
    start = flop.start(2) + pin.start(1)
    pins.append((start, start + len(pin.group(1)), pin.group(1), flop.group(1).strip()))

(first_start, first_end, first_net, first_name), (second_start, second_end, second_net, second_name) = pins
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
open(target, "w").write(text)
print(f"SCD of {first_name} now {second_net.strip()}, SCD of {second_name} now {first_net.strip()}")
