# deliberate test bug: the rise at GCLK of the probed clk_frm clock gate stretched by 2.5 ns, for ctl-gls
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
cell = re.search(rf"\(INSTANCE {gate}\)(.*?)\n \)", text, re.S)
if not cell:
    sys.exit(f"no SDF entry for {gate}")


def stretch(match):
    low, high = (float(value) + 2.5 for value in match.group(2, 3))
    return f"{match.group(1)}({low:.4f}::{high:.4f})"


body, count = re.subn(r"(\(IOPATH CLK GCLK )\(([\d.]+)::([\d.]+)\)", stretch, cell.group(1))
if count != 1:
    sys.exit(f"{count} CLK to GCLK entries of {gate}, 1 expected")
with open(copy, "w") as handle:
    handle.write(text[:cell.start(1)] + body + text[cell.end(1):])
print(f"stretched the rise delay of {gate} by 2.5 ns")
