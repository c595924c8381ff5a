#!/usr/bin/env python3
# =============================================================================
# probe28_tone.py : slow-converging tone against a double-precision SVD
# =============================================================================
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from bfe import accuracy, tile  # noqa: E402

H = [[(93, 261), (-83, 29), (-94, 25), (-159, -663)],
     [(85, 224), (67, -324), (273, -79), (-127, -241)],
     [(-94, 140), (-84, 45), (-294, -117), (145, -202)],
     [(328, -85), (40, 176), (-118, -12), (-195, 101)]]

print("singular values", np.round(np.linalg.svd(accuracy.as_complex(H))[1], 4))
for sweeps in (1, 2, 3, 4, 6):
    _, _, columns = accuracy.compare(H, tile.run_tone(H, sweeps, 0))
    print(f"sweep limit {sweeps}: 1 - d max {max(c[0] for c in columns):.5f}, "
          f"off-diagonal max {max(c[1] for c in columns):.4f}")
