# capacitance of a SPEF scaled by one factor: python3 flow/scale_spef.py IN OUT FACTOR
# The kit's extraction rules are nominal. The sign-off takes its slow and fast corners as the nominal capacitance
# times 1.12 and 0.88 with the resistance unchanged, by the SPEF's capacitance unit, and so does this copy.
import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(source) as spef:
    text = spef.read()
text, count = re.subn(r"^\*C_UNIT 1 PF$", f"*C_UNIT {factor:g} PF", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"scale_spef: no '*C_UNIT 1 PF' line in {source}")
nets = text.count("\n*D_NET ")
if nets == 0:
    sys.exit(f"scale_spef: no net in {source}")
with open(target, "w") as out:
    out.write(text)
print(f"scale_spef: capacitance of {nets} nets of {source} scaled by {factor:g}")
