"""Writes a copy of a SPEF with every capacitance multiplied by a factor.

usage: scale_spef.py IN OUT FACTOR
"""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
scaled = 0
with open(source) as lines, open(target, "w") as out:
    in_caps = False
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET") and len(fields) == 3:
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            scaled += 1
        elif line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*"):
            in_caps = False
        elif in_caps and len(fields) in (3, 4):
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"]) + "\n"
            scaled += 1
        out.write(line)
if not scaled:
    sys.exit(f"no capacitance found in {source}")
print(f"scale_spef: {scaled} values times {factor} in {target}")
