import math

import numpy as np

LANES = 32
BINS = 128
CHANNELS = 16
HIDDEN = 8
WORDS = 1024
ENCODER_LAYERS = 15
ACC_BITS = 24

# REQUANTIZATION MODES
NEUTRAL = 0
CONDITIONED = 1
COEFFICIENT = 2

# FIRST WEIGHT WORDS
GRU1_WORD = 681
GRU2_WORD = 721
MASK_WORD = 737
PROJECTION_WORD = 745
COEFFICIENT_WORD = 873

# LAYER_SHIFT FIELDS
GRU1_SHIFT = 15
GRU2_SHIFT = 16
MASK_SHIFT = 17
PROJECTION_SHIFT = 18
COEFFICIENT_SHIFT = 19
LAYER_SHIFTS = 20

E1_CHANNELS = (0, 8, 9)

# STATUS BITS
STATUS_COEF_VALID = 1 << 2
STATUS_NORM_ZERO = 1 << 3
STATUS_HIST_VALID = (1 << 4, 1 << 5)
STATUS_GRU1_VALID = 1 << 6
STATUS_GRU2_VALID = 1 << 7


def encoder_word(n):
    return 0 if n == 1 else 9 + 48 * (n - 2)


def encoder_channels(n):
    return E1_CHANNELS if n == 1 else tuple(range(CHANNELS))


# ROUNDING AND SATURATION

def rne(x, s):
    # Works on Python ints and on NumPy int64 arrays alike.
    if s == 0:
        return x
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    up = (r > half) | ((r == half) & ((q & 1) == 1))
    return q + up


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def to_signed(x, bits):
    x = np.asarray(x, dtype=np.int64) & ((1 << bits) - 1)
    return x - ((x >> (bits - 1)) << bits)


def in_range(x, bits):
    return np.all(x >= -(1 << (bits - 1))) and np.all(x < (1 << (bits - 1)))


# PIECEWISE-LINEAR FUNCTIONS

def sig(x):
    x = np.asarray(x, dtype=np.int64)
    assert in_range(x, 8)
    a = np.abs(x)
    p = np.where(a < 32, 2 * a, np.where(a < 96, a + 32, 128))
    return np.where(x >= 0, np.minimum(128 + p, 255), 128 - p)


def tanh(x):
    x = np.asarray(x, dtype=np.int64)
    assert in_range(x, 8)
    a = np.abs(x)
    t = np.where(a < 16, 4 * a, np.where(a < 48, 2 * a + 32, 127))
    t = np.minimum(t, 127)
    return np.where(x >= 0, t, -t)


# BIN PACKING

def unpack_bins(words):
    words = np.asarray(words, dtype=np.int64)
    assert words.shape == (BINS,)
    return to_signed(words >> 16, 16), to_signed(words, 16)


def pack_bins(real, imag):
    return ((np.asarray(real) & 0xFFFF) << 16) | (np.asarray(imag) & 0xFFFF)


def features(real, imag, feat_shift):
    return np.stack([sat(rne(real, feat_shift), 8), sat(rne(imag, feat_shift), 8)], axis=1)


# MAC ARRAY

class MacArray:
    def __init__(self, weights):
        weights = np.asarray(weights, dtype=np.int64)
        assert weights.shape == (WORDS, LANES)
        assert in_range(weights, 8)
        lane = np.arange(LANES)
        partner = lane ^ 1
        sign = np.where(lane % 2 == 0, -1, 1)
        self.tables = (weights, weights[:, partner] * sign)
        self.steps = 0

    def run(self, words, phases, acts):
        # One row of acts per position, one column per step. words is one
        # word per step, or one per position and step.
        acts = np.asarray(acts, dtype=np.int64)
        positions, count = acts.shape
        words = np.asarray(words, dtype=np.int64)
        assert in_range(acts, 8)
        assert len(phases) == count and words.shape[-1] == count
        acc = np.zeros((positions, LANES), np.int64)
        for s in range(count):
            weight = self.tables[phases[s]][words[..., s]]
            acc = sat(acc + weight * acts[:, s:s + 1], ACC_BITS)
        self.steps += positions * count
        return acc


# LAYERS

def complex_conv(mac, first_word, channels, amap):
    padded = np.zeros((BINS + 2, LANES), np.int64)
    padded[1:-1] = amap
    words = []
    phases = []
    acts = []
    for k in range(3):
        for i, channel in enumerate(channels):
            word = first_word + k * len(channels) + i
            for phase in (0, 1):
                words.append(word)
                phases.append(phase)
                acts.append(padded[k:k + BINS, 2 * channel + phase])
    return mac.run(words, phases, np.stack(acts, axis=1))


def requantize(acc, shift, mode=NEUTRAL, scale=None, offset=None):
    assert in_range(acc, ACC_BITS) and 0 <= shift <= 15
    if mode == NEUTRAL:
        return sat(rne(acc, shift), 8)
    if mode == COEFFICIENT:
        return sat(rne(acc, shift), 16)
    channel = np.arange(acc.shape[-1]) >> 1
    scale = np.asarray(scale, dtype=np.int64)
    offset = np.asarray(offset, dtype=np.int64)
    assert in_range(scale, 16) and in_range(offset, 16)
    return sat(rne(acc * scale[channel], shift + 8) + offset[channel], 8)


def gru(mac, first_word, inputs, state, shift):
    count = inputs.shape[1] + HIDDEN
    words = first_word + np.arange(count)
    acc = mac.run(words, [0] * count, np.concatenate([inputs, state], axis=1))
    gates = requantize(acc, shift)

    z = sig(gates[:, 0:8])
    r = sig(gates[:, 8:16])
    candidate = sat(gates[:, 16:24] + rne(r * gates[:, 24:32], 8), 8)
    n = tanh(candidate)
    new_state = sat(rne(z * state + (256 - z) * n, 8), 8)
    return new_state, gates, acc


def mask_head(mac, state, shift):
    acc = mac.run(MASK_WORD + np.arange(HIDDEN), [0] * HIDDEN, state)
    logit = requantize(acc[:, 0], shift)
    return sig(logit), logit, acc


def apply_mask(real, imag, mask, floor=0):
    applied = np.maximum(mask, floor)
    return sat(rne(real * applied, 8), 16), sat(rne(imag * applied, 8), 16)


def pool(encoded):
    return sat(rne(encoded.sum(axis=0), 7), 8)


def projection(mac, pooled, shift):
    words = PROJECTION_WORD + 32 * np.arange(4)[:, None] + np.arange(LANES)[None, :]
    acts = np.broadcast_to(pooled, (4, LANES))
    acc = mac.run(words, [0] * LANES, acts)
    return requantize(acc, shift).reshape(-1), acc


def normalize(sums):
    # Python ints throughout: the sum of squares needs up to 70 bits.
    sums = [int(s) for s in sums]
    ss = sum(s * s for s in sums)
    if ss == 0:
        return None, {"ss": 0}
    d0 = math.isqrt(ss)
    k = max(0, d0.bit_length() - 16)
    d = d0 >> k
    rs = (1 << 30) // d
    embedding = [sat(rne((s >> k) * rs, 23), 8) for s in sums]
    return np.array(embedding, dtype=np.int64), {"ss": ss, "d0": d0, "k": k, "d": d, "rs": rs}


def coefficient_generator(mac, embedding, shift):
    count = len(embedding)
    acc = mac.run(COEFFICIENT_WORD + np.arange(count), [0] * count, embedding[None, :])
    return requantize(acc[0], shift, COEFFICIENT), acc


# ENGINE

class Engine:
    """State of one engine from reset, after the configuration writes."""

    def __init__(self, weights, feat_shift, cond_mask, layer_shift, recorder=None, mask_floor=0):
        assert 0 <= feat_shift <= 15 and 0 <= cond_mask < (1 << 15)
        assert len(layer_shift) == LAYER_SHIFTS and all(0 <= s <= 15 for s in layer_shift)
        assert 0 <= mask_floor <= 255
        self.mac = MacArray(weights)
        self.feat_shift = feat_shift
        self.cond_mask = cond_mask
        self.layer_shift = list(layer_shift)
        self.mask_floor = mask_floor             # MASK_FLOOR, written between frames
        self.recorder = recorder

        # enrollment
        self.sums = np.zeros(BINS, np.int64)
        self.sums_valid = False                  # set once ENROLL_START has cleared them
        self.enroll_frames = 0
        self.embedding = None                    # None: aux 1 rows never written
        self.coefficients = None
        self.coef_valid = False
        self.norm_zero = False

        # feature history, slot oldest holds frame t-2
        self.history = np.zeros((2, BINS, 2), np.int64)
        self.history_valid = [False, False]
        self.oldest = 0

        # recurrent state
        self.gru1 = np.zeros((BINS, HIDDEN), np.int64)
        self.gru2 = np.zeros((BINS, HIDDEN), np.int64)
        self.gru1_valid = False
        self.gru2_valid = False

    def _record(self, name, value, bits):
        if self.recorder is not None:
            self.recorder.record(name, np.asarray(value), bits)

    def _begin(self, kind):
        if self.recorder is not None:
            self.recorder.begin(kind)

    # COMMANDS

    def enroll_start(self):
        self._begin("start")
        self.sums[:] = 0
        self.sums_valid = True
        self.enroll_frames = 0
        self._clear_valid()

    def enroll_finish(self):
        self._begin("finish")
        if self.enroll_frames == 0 or not self.sums_valid:
            embedding, detail = None, {"ss": 0}
        else:
            embedding, detail = normalize(self.sums)
        for name, value in detail.items():
            self._record(name, value, None)
        self._clear_valid()

        if embedding is None:
            self.embedding = np.zeros(BINS, np.int64)
            self.norm_zero = True
            self.coef_valid = False
            self._record("embedding", self.embedding, 8)
            return

        self.embedding = embedding
        self._record("embedding", embedding, 8)
        coefficients, acc = coefficient_generator(self.mac, embedding, self.layer_shift[COEFFICIENT_SHIFT])
        self._record("coef_acc", acc, ACC_BITS)
        self._record("coef", coefficients, 16)
        self.coefficients = coefficients
        self.norm_zero = False
        self.coef_valid = True

    def _clear_valid(self):
        # The slot order restarts at slot 0 after every clear.
        self.history_valid = [False, False]
        self.oldest = 0
        self.gru1_valid = False
        self.gru2_valid = False

    # FRAMES

    def enroll_frame(self, words):
        self._begin("enroll")
        encoded = self._encoder(words, operation=False)[2]

        pooled = pool(encoded)
        self._record("pool", pooled[None, :], 8)
        projected, acc = projection(self.mac, pooled, self.layer_shift[PROJECTION_SHIFT])
        self._record("projection_acc", acc, ACC_BITS)
        self._record("projection", projected.reshape(4, LANES), 8)

        self.sums = sat(self.sums + projected, 32)
        self.enroll_frames = min(self.enroll_frames + 1, 65535)
        self._record("sums", self.sums, 32)

    def operate_frame(self, words):
        self._begin("operate")
        real, imag, encoded = self._encoder(words, operation=True)

        state = self.gru1 if self.gru1_valid else np.zeros_like(self.gru1)
        self.gru1, gates, acc = gru(self.mac, GRU1_WORD, encoded, state, self.layer_shift[GRU1_SHIFT])
        self.gru1_valid = True
        self._record_gru("gru1", state, acc, gates, self.gru1)

        state = self.gru2 if self.gru2_valid else np.zeros_like(self.gru2)
        self.gru2, gates, acc = gru(self.mac, GRU2_WORD, self.gru1, state, self.layer_shift[GRU2_SHIFT])
        self.gru2_valid = True
        self._record_gru("gru2", state, acc, gates, self.gru2)

        mask, logit, acc = mask_head(self.mac, self.gru2, self.layer_shift[MASK_SHIFT])
        self._record("mask_acc", acc, ACC_BITS)
        self._record("mask_logit", logit, 8)
        self._record("mask", mask, 8)

        south = pack_bins(*apply_mask(real, imag, mask, self.mask_floor))
        self._record("south", south, 32)
        return south

    def _record_gru(self, name, state, acc, gates, new_state):
        self._record(name + "_state_in", state, 8)
        self._record(name + "_acc", acc, ACC_BITS)
        self._record(name + "_gates", gates, 8)
        self._record(name + "_state", new_state, 8)

    def _encoder(self, words, operation):
        real, imag = unpack_bins(words)
        feature = features(real, imag, self.feat_shift)

        amap = np.zeros((BINS, LANES), np.int64)
        amap[:, 0:2] = feature
        amap[:, 16:18] = self._history(self.oldest ^ 1)
        amap[:, 18:20] = self._history(self.oldest)
        self._record("e01_in", amap, 8)

        for n in range(1, ENCODER_LAYERS + 1):
            acc = complex_conv(self.mac, encoder_word(n), encoder_channels(n), amap)
            if n == 1:
                self._store_history(feature)

            conditioned = operation and self.coef_valid and (self.cond_mask >> (n - 1)) & 1
            if conditioned:
                amap = requantize(acc, self.layer_shift[n - 1], CONDITIONED,
                                  self.coefficients[:CHANNELS], self.coefficients[CHANNELS:])
            else:
                amap = requantize(acc, self.layer_shift[n - 1])
            self._record("e%02d_acc" % n, acc, ACC_BITS)
            self._record("e%02d_out" % n, amap, 8)
        return real, imag, amap

    def _history(self, slot):
        if self.history_valid[slot]:
            return self.history[slot]
        return np.zeros((BINS, 2), np.int64)

    def _store_history(self, feature):
        self.history[self.oldest] = feature
        self.history_valid[self.oldest] = True
        self.oldest ^= 1

    # OBSERVABLE STATE

    def status(self):
        value = 0
        if self.coef_valid:
            value |= STATUS_COEF_VALID
        if self.norm_zero:
            value |= STATUS_NORM_ZERO
        for slot in (0, 1):
            if self.history_valid[slot]:
                value |= STATUS_HIST_VALID[slot]
        if self.gru1_valid:
            value |= STATUS_GRU1_VALID
        if self.gru2_valid:
            value |= STATUS_GRU2_VALID
        return value

    def embedding_rows(self):
        """Aux 1 rows 128 to 143, or None while never written."""
        if self.embedding is None:
            return None
        return pack_rows(self.embedding, 8, 8)

    def coefficient_rows(self):
        """Aux 1 rows 144 to 151, or None while never written."""
        if self.coefficients is None:
            return None
        return pack_rows(self.coefficients, 16, 4)


def pack_rows(values, bits, per_row):
    rows = []
    for first in range(0, len(values), per_row):
        row = 0
        for j in range(per_row):
            row |= (int(values[first + j]) & ((1 << bits) - 1)) << (bits * j)
        rows.append(row)
    return rows


# SCENARIO

def run_scenario(engine, enrollment, operation):
    """Steps per frame and south words of every operation frame."""
    steps = []
    south = []
    if len(enrollment) > 0:
        engine.enroll_start()
        for frame in enrollment:
            before = engine.mac.steps
            engine.enroll_frame(frame)
            steps.append(("enroll", engine.mac.steps - before))
        before = engine.mac.steps
        engine.enroll_finish()
        steps.append(("finish", engine.mac.steps - before))
    for frame in operation:
        before = engine.mac.steps
        south.append(engine.operate_frame(frame))
        steps.append(("operate", engine.mac.steps - before))
    return south, steps


# SELF-CHECK

def self_check():
    # ties to even
    assert [rne(x, 1) for x in (1, 3, 5, -1, -3, -5)] == [0, 2, 2, 0, -2, -2]
    assert [rne(x, 2) for x in (2, 6, 10, -2, -6, -10)] == [0, 2, 2, 0, -2, -2]
    assert [rne(x, 2) for x in (5, 7, -5, -7)] == [1, 2, -1, -2]
    assert rne(3 << 60 | 1 << 59, 60) == 4 and rne(1 << 70 | 1 << 69, 70) == 2
    assert list(rne(np.array([1, 3, -1, -3, 12, 20]), np.int64(3))) == [0, 0, 0, 0, 2, 2]
    assert rne(7, 0) == 7

    # saturation
    assert sat(200, 8) == 127 and sat(-200, 8) == -128 and sat(1 << 40, 32) == (1 << 31) - 1

    # piecewise-linear corners
    x = np.array([-128, -96, -95, -32, -31, -1, 0, 1, 31, 32, 95, 96, 127])
    assert list(sig(x)) == [0, 0, 1, 64, 66, 126, 128, 130, 190, 192, 255, 255, 255]
    x = np.array([-128, -48, -47, -16, -15, 0, 15, 16, 47, 48, 127])
    assert list(tanh(x)) == [-127, -127, -126, -64, -60, 0, 60, 64, 126, 127, 127]

    # neutral mode equals unity conditioning
    acc = np.resize(np.arange(-(1 << 23), 1 << 23, 4099), (64, LANES))
    unity = np.full(CHANNELS, 256)
    for shift in (0, 5, 15):
        assert np.array_equal(requantize(acc, shift),
                              requantize(acc, shift, CONDITIONED, unity, np.zeros(CHANNELS)))

    # normalization with the shifted divisor
    sums = [(-1) ** i * (1 << 24) // (i + 1) for i in range(BINS)]
    embedding, detail = normalize(sums)
    assert detail["k"] > 0
    norm = math.sqrt(sum(float(s) ** 2 for s in sums))
    reference = np.clip(np.round(np.array(sums, dtype=float) / norm * 128), -128, 127)
    assert np.max(np.abs(embedding - reference)) <= 1
    assert normalize([0] * BINS)[0] is None

    # mask floor
    real = np.array([1000, -1000, 32767, -32768])
    mask = np.array([10, 200, 255, 0])
    assert list(apply_mask(real, real, mask)[0]) == [39, -781, 32639, 0]
    assert list(apply_mask(real, real, mask, 100)[0]) == [391, -781, 32639, -12800]


if __name__ == "__main__":
    self_check()
    print("self-check passed")
