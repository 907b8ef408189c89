# resistance and capacitance of a SPEF scaled by one factor: python3 flow/scale_spef.py IN OUT FACTOR
# The flow's extraction is nominal. The kit's slow and fast interconnect corners lie about 11% above and below it,
# and the repair stages time each corner with its own copy.
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
nets = 0
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*D_NET"):
            name, total = line.split()[1:3]
            out.write(f"*D_NET {name} {float(total) * factor:.6g}\n")
            nets += 1
            section = None
            continue
        if line.startswith("*"):
            head = line.split()[0]
            section = head if head in ("*CAP", "*RES") else None
            out.write(line)
            continue
        fields = line.split()
        if section and len(fields) in (3, 4) and fields[0].isdigit():
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            out.write(" ".join(fields) + "\n")
        else:
            out.write(line)
if nets == 0:
    sys.exit(f"scale_spef: no net in {source}")
print(f"scale_spef: {nets} nets of {source} scaled by {factor}")
