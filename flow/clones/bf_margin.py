#!/usr/bin/env python3
# ----------------------------------------------------------------------
#  bf_margin.py    bf_clk pin against the shift-mode register mean
# ----------------------------------------------------------------------
import sys
from pathlib import Path

for folder in sys.argv[1:]:
    for corner in ("ss", "tt", "ff"):
        late = [float(line.split()[5]) for line in open(Path(folder) / "clocks" / f"shift_{corner}.log")
                if line.startswith("CHECK sink ")]
        pin = [line.split() for line in open(Path(folder) / "clocks" / f"func_{corner}.log")
               if line.startswith("CHECK forwarded ")][0]
        mean = sum(late) / len(late)
        print(f"{folder} {corner}: pin late {float(pin[4]):.3f}, shift register mean {mean:.3f}, "
              f"margin {float(pin[4]) - mean - 0.05:+.3f} ns")
