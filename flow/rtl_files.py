#!/usr/bin/env python3
"""Print the RTL file list of one level from designs/NAME.json."""

import json
import sys

with open(f"designs/{sys.argv[1]}.json") as handle:
    print(" ".join(json.load(handle)["files"]))
