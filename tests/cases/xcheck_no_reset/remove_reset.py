#!/usr/bin/env python3
# Copies the stream input stage with the reset of its ready register removed, so that
# s_axis_tready is unknown while the core is in reset and the four-state check must fail.
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines(keepends=True)
kept = [line for line in lines if line.strip() != "ready_q <= 1'b0;"]
if len(kept) != len(lines) - 1:
    sys.exit(f"{source}: expected exactly one reset of ready_q")
open(target, "w").writelines(kept)
