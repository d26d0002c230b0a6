#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched sources
# ============================================================================

import json
import sys

design = json.load(open(sys.argv[1]))
folder = sys.argv[2].rstrip("/")
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
