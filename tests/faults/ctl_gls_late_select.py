# deliberate test bug: the rise of the clk_frm controller's mux select 37 ns late, so that it cuts the first pulse of each shift, for ctl-gls
import re
import sys

source, copy = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
cell = re.search(r"\(INSTANCE u_ctl_frm_u_sel_and\)(.*?)\n \)", text, re.S)
if not cell:
    sys.exit("no SDF entry for u_ctl_frm_u_sel_and")


def stretch(match):
    low, high = (float(value) + 37.0 for value in match.group(2, 3))
    return f"{match.group(1)}({low:.4f}::{high:.4f})"


body, count = re.subn(r"(\(IOPATH [AB] X )\(([\d.]+)::([\d.]+)\)", stretch, cell.group(1))
if count != 2:
    sys.exit(f"{count} IOPATH entries of u_ctl_frm_u_sel_and, 2 expected")
with open(copy, "w") as handle:
    handle.write(text[:cell.start(1)] + body + text[cell.end(1):])
print("delayed the rise of u_ctl_frm_u_sel_and by 37 ns")
