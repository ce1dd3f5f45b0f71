#!/usr/bin/env python3
"""Deliberate test bug: takes one fix of release 1.1 out of release 2.2's copy of the RTL

Runs release 2.0's fault script, whose table of fixes it shares, on release 2.2's copy."""

import pathlib
import sys

LOCKED = pathlib.Path(__file__).resolve().parents[2] / "grade1200" / "faults" / "remove_fix.py"
source = LOCKED.read_text()
old = 'COPY = "build/grade/source/rtl"'
if source.count(old) != 1:
    sys.exit(f"remove_fix: {LOCKED} no longer names its copy as {old}")
exec(compile(source.replace(old, 'COPY = "build/grade_eco/source/rtl"'), str(LOCKED), "exec"))
