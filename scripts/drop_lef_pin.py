#!/usr/bin/env python3
# ============================================================================
# drop_lef_pin.py : copy of an abstract without one pin
# ============================================================================

import re
import sys

source, pin, target = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", re.S | re.M)
text, count = pattern.subn("", text)
if count != 1:
    sys.exit(f"drop_lef_pin: pin {pin} found {count} times in {source}")
open(target, "w").write(text)
