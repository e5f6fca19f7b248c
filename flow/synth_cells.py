"""Cell counts of a synthesized level from Yosys' stat report."""
import re
import sys

counts = {}
area = None
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+\S+\s+(\w+_ASAP7_75t_\w+|fake\w+|ldu_link)\s*$", line)
    if match:
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    match = re.match(r"\s*Chip area for (?:top )?module .*: ([\d.]+)", line)
    if match:
        area = float(match.group(1))

if not counts:
    sys.exit(f"{sys.argv[1]}: no cells found")

macros = {name: n for name, n in counts.items() if not name.endswith(("_L", "_R", "_SL"))}
cells = {name: n for name, n in counts.items() if name not in macros}
buffers = sum(n for name, n in cells.items() if re.match(r"(BUF|HB)", name))
flops = sum(n for name, n in cells.items() if re.match(r"(DFF|SDF|DHL|DLL)", name))
total = sum(cells.values())
slvt = sum(n for name, n in cells.items() if name.endswith("_SL"))
lvt = sum(n for name, n in cells.items() if name.endswith("_L"))
rvt = sum(n for name, n in cells.items() if name.endswith("_R"))

print(f"standard cells     {total}")
print(f"without buffers    {total - buffers}")
print(f"buffers            {buffers}")
print(f"flops and latches  {flops}")
print(f"LVT / RVT / SLVT   {lvt} / {rvt} / {slvt} (SLVT {100.0 * slvt / total:.1f}%)")
for name, n in sorted(macros.items()):
    print(f"{name:<19}{n}")
if area is not None:
    print(f"area (um2)         {area:.1f} with macros")
