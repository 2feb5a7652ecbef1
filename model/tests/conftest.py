# Test setup

import os
import sys

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if MODEL not in sys.path:
    sys.path.insert(0, MODEL)
