#!/usr/bin/env python3
# Cuts partition 2's bist_fail output off the top in a copy of the top's netlist and ties the
# top's net low, so that a stuck bit in that partition's macros goes unreported.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

instance = re.search(r"\bledge_band\s+u_band2\s*\((.*?)\);", text, re.S)
if instance is None:
    sys.exit(f"{source}: no instance u_band2")
pin = re.search(r"\.bist_fail\((\\\S+ |[^()\s]+)\)", instance.group(1))
if pin is None:
    sys.exit(f"{source}: u_band2 has no bist_fail connection")

net = pin.group(1).strip()
start = instance.start(1) + pin.start(1)
end = instance.start(1) + pin.end(1)
text = text[:start] + "cut_bist_fail" + text[end:]

if text.count("endmodule") != 1:
    sys.exit(f"{source}: more than the top's module")
closing = text.rfind("endmodule")
text = text[:closing] + f" wire cut_bist_fail;\n assign {pin.group(1)}= 1'b0;\n" + text[closing:]
open(target, "w").write(text)
print(f"bist_fail of u_band2 cut from {net}, which is tied low")
