#!/usr/bin/env python3
"""Deliberate test bug: clocks the SRAMs of release 2.1's final DEF as release 2.0 did

Every SRAM clock buffer goes back to release 2.0's BUFx4, so each SRAM is clocked with its
launching registers again while the hold repair of release 2.1 stays. Usage: sram_clock_as_2_0.py DEF"""

import os
import re
import sys

path = sys.argv[1]
BUFFER = re.compile(r"^(\s*-\s+\S+\.clock_buffer\s+)BUFx\w+_ASAP7_75t_L(\s)", re.M)
with open(path) as handle:
    text, count = BUFFER.subn(r"\1BUFx4_ASAP7_75t_L\2", handle.read())
if count != 8:
    sys.exit(f"sram_clock_as_2_0: found {count} SRAM clock buffers in {path}, not 8")
temporary = f"{path}.damage"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, path)
print(f"sram_clock_as_2_0: {count} SRAM clock buffers set to BUFx4 in {path}")
