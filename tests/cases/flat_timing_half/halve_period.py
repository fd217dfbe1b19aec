#!/usr/bin/env python3
# Writes the top's functional mode with the core clock period cut by half, beside a copy of
# the shared constraints that it sources, so that flat timing must fail in setup.
import re
import shutil
import sys

source_dir, target_dir = sys.argv[1], sys.argv[2]
text = open(f"{source_dir}/ledge_rip.func.sdc").read()
period = re.search(r"^set core_period ([0-9.]+)$", text, re.M)
if period is None:
    sys.exit("no core_period in the functional mode")
half = float(period.group(1)) / 2
text = text[:period.start(1)] + f"{half:.4f}" + text[period.end(1):]
open(f"{target_dir}/ledge_rip.func.sdc", "w").write(text)
shutil.copy(f"{source_dir}/ledge_rip.shared.sdc", target_dir)
print(f"core period {period.group(1)} ns cut to {half:.4f} ns")
