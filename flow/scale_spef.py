# ------------------------------------------------------------------
# scale_spef.py   Capacitance of an extracted SPEF, scaled
# ------------------------------------------------------------------
#   scale_spef.py SOURCE.spef TARGET.spef FACTOR
#
# Multiplies every capacitance (each net's total and each ground and
# coupling entry of its *CAP section) by FACTOR and leaves resistances
# as they are. Sign-off takes its slow corner from the kit's nominal
# extraction rules with 12% more capacitance; the timing ECO reads the
# flow's own extraction scaled the same way.

import sys

if len(sys.argv) != 4:
    sys.exit("usage: scale_spef.py SOURCE.spef TARGET.spef FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])


def scaled(text):
    return f"{float(text) * factor:.6g}"


section = None
nets = entries = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            if len(fields) != 3:
                sys.exit(f"{source}: a *D_NET line that this script does not read: {line.strip()}")
            line = f"*D_NET {fields[1]} {scaled(fields[2])}\n"
            nets += 1
        elif fields and fields[0].startswith("*"):
            section = fields[0]
        elif fields and section == "*CAP":
            if len(fields) not in (3, 4):
                sys.exit(f"{source}: a capacitance line that this script does not read: {line.strip()}")
            line = " ".join(fields[:-1] + [scaled(fields[-1])]) + "\n"
            entries += 1
        writer.write(line)
if not nets or not entries:
    sys.exit(f"{source}: no net or capacitance was found")
print(f"scale_spef: {nets} nets, {entries} capacitances times {factor}")
