#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# equiv_differences.py : differing points of an eqcheck report
# ---------------------------------------------------------------------------
"""Prints each differing register (by instance) or output of a report.

Exit 1 if the report holds no verdict, or a verdict of no answer."""

import json
import sys

report = json.load(open(sys.argv[1]))
if report.get('exit_code') not in (0, 1):
    sys.exit(f'equiv_differences: the check gave no answer (exit {report.get("exit_code")})')
comparison = report.get('comparison', {})
if comparison.get('differences_truncated'):
    sys.exit('equiv_differences: the report holds only part of the differences')
for difference in comparison.get('differences', []):
    print(difference['golden'].rsplit(':', 1)[0])
