#!/usr/bin/env python3
import math

import numpy as np

import nyeri_model as model

# The long enrollment run of the testbench: encoder words pass the real and
# imaginary parts straight through, projection words are all 1, and the
# conditioning generator's words vary by word and lane. Its expected rows
# are typed into the test from this output.
FRAMES = 46
COEFFICIENT_SHIFT = 2
FULL_SCALE_BIN = 0x7FFF7FFF


def weight(word, lane):
    if word < 744:
        return 1 if lane % 2 == 0 else 0
    if word < 873:
        return 1
    if word <= 1000:
        return (word * 37 + lane * 11) % 97 - 48
    return 0


weights = np.array([[weight(word, lane) for lane in range(32)] for word in range(1024)], dtype=np.int64)
shifts = [0] * 20
shifts[19] = COEFFICIENT_SHIFT
engine = model.Engine(weights, 0, 0, shifts)
frame = np.full(128, FULL_SCALE_BIN, dtype=np.int64)

engine.enroll_start()
for _ in range(FRAMES):
    engine.enroll_frame(frame)
engine.enroll_finish()

root = math.isqrt(sum(int(value) ** 2 for value in engine.sums))
print(f"sums {sorted(set(int(value) for value in engine.sums))}")
print(f"root {root}, normalize shift {max(0, root.bit_length() - 16)}")
print(f"status {engine.status():02x}")
for row in engine.embedding_rows():
    print(f"embedding {row:016x}")
for row in engine.coefficient_rows():
    print(f"coefficient {row:016x}")
