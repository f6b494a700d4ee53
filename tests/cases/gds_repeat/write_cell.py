"""Write a one-cell GDS as a GDS writer does by default, with time stamps.

A bad case for the GDS repeat check: two writes a second apart differ in
their time stamps alone. With --no-timestamps the file then loses them, as
the flow's GDS does.

Usage: python3 tests/cases/gds_repeat/write_cell.py OUT.gds [--no-timestamps]
"""

import os
import subprocess
import sys
import time

import klayout.db

out = sys.argv[1]
layout = klayout.db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("repeat_cell")
cell.shapes(layout.layer(19, 0)).insert(klayout.db.Box(0, 0, 1000, 500))
time.sleep(1.1)
layout.write(out)
if "--no-timestamps" in sys.argv[2:]:
    script = os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "gds_no_timestamps.py")
    sys.exit(subprocess.call([sys.executable, script, out]))
