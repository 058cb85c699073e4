# deliberate test bug: the fall of SCE at the probed clk_frm clock gate 100 ns late, so that the gate stays open through a capture, for ctl-gls
import os
import re
import sys

source, copy = sys.argv[1:3]
with open(os.path.join(os.path.dirname(source), "probes.vh")) as handle:
    probe = re.search(r"`define ENABLE_FRM dut\.(\w+)\.GATE", handle.read())
if not probe:
    sys.exit("no gated clk_frm probe in probes.vh")
gate = probe.group(1)

with open(source) as handle:
    text = handle.read()


def stretch(match):
    low, high = (float(value) + 100.0 for value in match.group(2, 3))
    return f"{match.group(1)}({low:.4f}::{high:.4f}))"


text, count = re.subn(rf"(\(INTERCONNECT \S+ {gate}/SCE \([\d.]+::[\d.]+\) )\(([\d.]+)::([\d.]+)\)\)", stretch, text)
if count != 1:
    sys.exit(f"{count} SCE wires of {gate}, 1 expected")
with open(copy, "w") as handle:
    handle.write(text)
print(f"delayed the fall of SCE at {gate} by 100 ns")
