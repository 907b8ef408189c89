# shapes on TopMetal2: $PYTHON_EXE scripts/check_topmetal2.py [GDS], or klayout -b -r with -rd gds=GDS

import faulthandler
import os
import re
import signal
import sys

# TopMetal2 is GDS layer 134 in the PDK's layer properties (libs.tech/klayout/tech/sg13g2.lyp: drawing 134/0,
# label 134/1, pin 134/2, net 134/3, boundary 134/4, filler 134/22, text 134/25) and in the flow platform's
# sg13g2.map, so every datatype of layer 134 counts.
TOPMETAL2 = 134
TOPVIA2 = 133
MACRO_CELL = re.compile(r"RM_IHPSG13_[12]P_\w+_bist$")


def fail(message):
    print(f"FAIL check_topmetal2: {message}")
    sys.exit(1)


def time_out(signum, frame):
    fail(f"time-out after {seconds} s")


# Each cell is counted once, whatever the number of its instances, so the figure is per cell definition.
def shapes_on(layout, layer):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                key = f"{cell.name} {info.layer}/{info.datatype}"
                counts[key] = counts.get(key, 0) + count
    return counts


seconds = int(os.environ.get("TOPMETAL2_SECONDS", "600"))
if seconds <= 0:
    fail(f"TOPMETAL2_SECONDS must be positive, not {seconds}")
signal.signal(signal.SIGALRM, time_out)
signal.alarm(seconds)

# A hang inside KLayout holds the interpreter, so the alarm's handler cannot run. The fault handler's own thread
# then ends the process a minute later with exit status 1.
faulthandler.dump_traceback_later(seconds + 60, exit=True)

try:
    import klayout.db as db
except ImportError:
    try:
        import pya as db
    except ImportError:
        fail("neither the klayout Python module nor KLayout itself found")

# input
project = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
path = globals().get("gds")
if path is None:
    # under KLayout, sys.argv holds KLayout's own arguments
    arguments = sys.argv[1:] if os.path.basename(sys.argv[0]) == os.path.basename(__file__) else []
    path = arguments[0] if arguments else os.path.join(project, "build", "flow", "final.gds")
if not os.path.isfile(path) or os.path.getsize(path) == 0:
    fail(f"missing {path}")

layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"{path} cannot be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {path}, top cell {' '.join(tops)}, {layout.cells()} cells")
if not tops:
    fail(f"no top cell in {path}")

# macros present
# A macro cell without shapes means that its layout was not merged, and its TopMetal2 would go unseen.
macros = [cell for cell in layout.each_cell() if MACRO_CELL.match(cell.name)]
empty = [cell.name for cell in macros if cell.bbox().empty()]
print(f"macro cells: {len(macros)}, empty {len(empty)}")
if empty:
    fail(f"macro cells without layout: {' '.join(empty)}")

# shapes by cell
via_counts = shapes_on(layout, TOPVIA2)
print(f"TopVia2 shapes: {sum(via_counts.values())}")
counts = shapes_on(layout, TOPMETAL2)
for key, count in sorted(counts.items()):
    print(f"TopMetal2 shapes: {count} in {key}")
total = sum(counts.values())
if total:
    fail(f"{total} shapes on TopMetal2 (layer {TOPMETAL2}), by cell and datatype above")
print(f"PASS check_topmetal2 no shape on TopMetal2 (layer {TOPMETAL2}, any datatype) in {layout.cells()} cells under "
      f"{' '.join(tops)}, so the kit's TM2.bR spacing rule has nothing to check inside the block")
sys.exit(0)
