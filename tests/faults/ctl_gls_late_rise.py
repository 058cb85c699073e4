# deliberate test bug: the rise delay of the clk_frm controller's output NAND stretched by 2.5 ns, for ctl-gls
import re
import sys

source, copy = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
cell = re.search(r"\(INSTANCE u_ctl_frm_u_mux_u_nand_out\)(.*?)\n \)", text, re.S)
if not cell:
    sys.exit("no SDF entry for u_ctl_frm_u_mux_u_nand_out")


def stretch(match):
    low, high = (float(value) + 2.5 for value in match.group(2, 3))
    return f"{match.group(1)}({low:.4f}::{high:.4f})"


body, count = re.subn(r"(\(IOPATH [AB] Y )\(([\d.]+)::([\d.]+)\)", stretch, cell.group(1))
if count != 2:
    sys.exit(f"{count} IOPATH entries of u_ctl_frm_u_mux_u_nand_out, 2 expected")
with open(copy, "w") as handle:
    handle.write(text[:cell.start(1)] + body + text[cell.end(1):])
print("stretched the rise delay of u_ctl_frm_u_mux_u_nand_out by 2.5 ns")
