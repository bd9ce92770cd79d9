"""Stop level of the 22-row output queue under east-stream stalls.

Run from the repository root as python3 runs/queue_stop.py. It runs the sustained workload
through the engine model and then the east side of four passes under 40 patterns of
m_axis_tready, once with queue_full at 19 rows, the RTL's level, and once at 20. It prints
how many patterns overflow a queue at each level and the slowest pass, and exits non-zero
if 19 overflows under any pattern or if 20 never does, since then the patterns would not
show the margin of three pushes.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from engine import QUEUE_ROWS, Engine, simulate_east
from make_cases import workload

PATTERNS = 40


def ready_pattern(seed):
    """m_axis_tready by wall cycle: random, in bursts, mostly high, or one long stall a pass."""
    generator = random.Random(seed)
    kind = seed % 4
    values = {}

    def ready(wall):
        if wall not in values:
            if kind == 0:
                values[wall] = generator.random() < 0.5
            elif kind == 1:
                values[wall] = (wall // generator.choice((3, 7, 50))) % 2 == 0
            elif kind == 2:
                values[wall] = generator.random() < 0.9
            else:
                values[wall] = not 200 <= wall % 900 < 200 + generator.randint(1, 400)
        return values[wall]

    return ready


def main():
    result = Engine().run_stream(workload())
    overflows = {}
    for stop in (QUEUE_ROWS - 3, QUEUE_ROWS - 2):
        overflows[stop] = 0
        slowest = 0
        for seed in range(PATTERNS):
            try:
                walls = simulate_east(result.passes, stop=stop, ready=ready_pattern(seed)).wall
            except RuntimeError:
                overflows[stop] += 1
                continue
            slowest = max(slowest, max(walls))
        print(f"{QUEUE_ROWS}-row queues, queue_full at {stop}: {overflows[stop]} of {PATTERNS} "
              f"stall patterns overflow a queue, slowest pass otherwise {slowest} cycles")
    held = overflows[QUEUE_ROWS - 3] == 0 and overflows[QUEUE_ROWS - 2] > 0
    return 0 if held else 1


if __name__ == "__main__":
    sys.exit(main())
