#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("--top", default="chain_router_xsim_tb")
parser.add_argument("--prints", type=int, default=20)
args = parser.parse_args()

# HEADER
scopes = []
names = {}                                           # identifier code -> signal names
timescale_ps = None
try:
    vcd = open(args.vcd)
except OSError as error:
    sys.exit(f"FAIL xsim gates: {error}")

lines = iter(vcd)
words = []
for line in lines:
    words += line.split()
    if "$end" not in words:
        continue
    if words[0] == "$timescale":
        scale = "".join(words[1:-1])
        units = {"ps": 1, "ns": 1000, "fs": 0.001}
        timescale_ps = float(scale.rstrip("psnf")) * units[scale.lstrip("0123456789.")]
    elif words[0] == "$scope":
        scopes.append(words[2])
    elif words[0] == "$upscope":
        scopes.pop()
    elif words[0] == "$var":
        names.setdefault(words[3], []).append(".".join(scopes + [words[4]]))
    elif words[0] == "$enddefinitions":
        break
    words = []

gate_codes = {}
reset_codes = {}
for code, signals in names.items():
    for signal in signals:
        parts = signal.split(".")
        if len(parts) >= 2 and parts[-1] in ("en", "gclk") and parts[-2].startswith("u_cg_"):
            gate_codes.setdefault(code, []).append(signal)
        if signal in (f"{args.top}.rst_frm_n", f"{args.top}.rst_mem_n"):
            reset_codes[code] = signal

if timescale_ps is None or len(reset_codes) != 2:
    sys.exit("FAIL xsim gates: no timescale or reset pins in the dump")
if not gate_codes:
    sys.exit("FAIL xsim gates: no clock gate (u_cg_*) in the dump")

# VALUE CHANGES
time = 0
release = {}                                         # reset pin -> time of its last rise
unknown = {}                                         # gate signal -> times it was unknown
for line in lines:
    if line.startswith("#"):
        time = int(line[1:])
        continue
    if line[0] in "01xzXZ":
        value, code = line[0], line[1:].strip()
    elif line[0] == "b":
        value, code = line[1:].split()
    else:
        continue
    if code in reset_codes:
        if value == "1":
            release[reset_codes[code]] = time
        else:
            release.pop(reset_codes[code], None)
    if code in gate_codes:
        for signal in gate_codes[code]:
            unknown.setdefault(signal, []).append((time, value.lower() in ("x", "z") or "x" in value.lower()))
end = time

if len(release) != 2:
    sys.exit("FAIL xsim gates: the resets are not both released at the end of the run")
start = max(release.values())

# An unknown interval counts when it ends after both resets are released.
late = []
for signal, changes in unknown.items():
    for index, (when, is_unknown) in enumerate(changes):
        until = changes[index + 1][0] if index + 1 < len(changes) else end
        if is_unknown and until > start:
            late.append((signal, max(when, start)))
            break

signals = sum(len(group) for group in gate_codes.values())
for signal, when in sorted(late)[:args.prints]:
    print(f"unknown after reset: {signal} at {when * timescale_ps / 1000:.3f} ns")
if late:
    print(f"FAIL xsim gates: {len(late)} of {signals} clock gate signals unknown after the resets are released")
    sys.exit(1)
print(f"PASS xsim gates: {signals} clock gate signals known from {start * timescale_ps / 1000:.3f} ns to the end")
