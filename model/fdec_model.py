import numpy as np

POINTS = 64
BLOCK = 32
SEGMENTS = 4
PAIRS = 8


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(value, -limit, limit - 1)


def half(value):
    value = np.asarray(value)
    return saturate((value + ((value >> 1) & 1)) >> 1, 18)


def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


BIT_REVERSE = np.array([bit_reverse(i, 6) for i in range(POINTS)])
DIGIT_REVERSE = np.array([0, 2, 1, 3])


def twiddle(exponent, size):
    angle = 2 * np.pi * np.asarray(exponent) / size
    real = np.floor(np.cos(angle) * 16384 + 0.5).astype(np.int64)
    imag = np.floor(-np.sin(angle) * 16384 + 0.5).astype(np.int64)
    return real, imag


def level_twiddles(size):
    quarter = size // 4
    exponent = DIGIT_REVERSE[:, None] * np.arange(quarter)[None, :]
    return twiddle(exponent, size)


TWIDDLES = {16: level_twiddles(16), 64: level_twiddles(64)}


def transform(real, imag, inverse=False):
    """64-point core transform on natural-order 18-bit words, last axis.

    Forward gives DFT/64, inverse gives the IDFT with its 1/64, both rounded
    exactly as the pipeline does. Returns (real, imag) as int64 arrays.
    """
    real = np.asarray(real, dtype=np.int64)[..., BIT_REVERSE]
    imag = np.asarray(imag, dtype=np.int64)[..., BIT_REVERSE]
    for part in (real, imag):
        if part.min() < -(1 << 17) or part.max() >= 1 << 17:
            raise ValueError("transform input exceeds 18 bits")
    batch = real.shape[:-1]

    for size in (4, 16, 64):
        quarter = size // 4
        shape = batch + (POINTS // size, 4, quarter)
        in_real = real.reshape(shape)
        in_imag = imag.reshape(shape)

        # twiddle ahead of levels 2 and 3
        if size > 4:
            twiddle_real, twiddle_imag = TWIDDLES[size]
            if inverse:
                twiddle_imag = -twiddle_imag
            rotated_real = (in_real * twiddle_real - in_imag * twiddle_imag + 8192) >> 14
            rotated_imag = (in_real * twiddle_imag + in_imag * twiddle_real + 8192) >> 14
            in_real = saturate(rotated_real, 18)
            in_imag = saturate(rotated_imag, 18)

        # two radix-2 steps
        v0r, v1r, v2r, v3r = (in_real[..., r, :] for r in range(4))
        v0i, v1i, v2i, v3i = (in_imag[..., r, :] for r in range(4))
        p0r, p0i = half(v0r + v1r), half(v0i + v1i)
        p1r, p1i = half(v0r - v1r), half(v0i - v1i)
        p2r, p2i = half(v2r + v3r), half(v2i + v3i)
        p3r, p3i = half(v2r - v3r), half(v2i - v3i)
        if inverse:
            jr, ji = -p3i, p3r
        else:
            jr, ji = p3i, -p3r
        out_real = np.stack([half(p0r + p2r), half(p1r + jr), half(p0r - p2r), half(p1r - jr)], axis=-2)
        out_imag = np.stack([half(p0i + p2i), half(p1i + ji), half(p0i - p2i), half(p1i - ji)], axis=-2)
        real = out_real.reshape(batch + (POINTS,))
        imag = out_imag.reshape(batch + (POINTS,))

    return real, imag


def complex_to_parts(samples):
    samples = np.asarray(samples)
    real = np.real(samples).astype(np.int64)
    imag = np.imag(samples).astype(np.int64)
    if np.any(real != np.real(samples)) or np.any(imag != np.imag(samples)):
        raise ValueError("samples must be integers")
    if real.min(initial=0) < -32768 or real.max(initial=0) > 32767:
        raise ValueError("sample out of 16-bit range")
    if imag.min(initial=0) < -32768 or imag.max(initial=0) > 32767:
        raise ValueError("sample out of 16-bit range")
    return real, imag


CLIP_POINTS = ("spectrum", "filter", "echo", "error", "update", "grad", "tail", "correct")


class CancellerBank:
    """State of a set of pairs that run their blocks in step.

    Every pair keeps its own reference old half, coefficients W, history X16
    and u_grad words. With constrain False the T4/T5 correction is skipped,
    which gives the unconstrained filter.
    """

    # constraint scaling: T4 input (Wg + 8) >>> 4, T5 input tail << 3, W -= T18 << 7
    grad_shift = 4
    tail_shift = 3
    correct_shift = 7

    def __init__(self, pairs, mu_shift, constrain=True):
        if not 0 <= mu_shift <= 15:
            raise ValueError("mu_shift must be 0 to 15")
        self.pairs = pairs
        self.mu_shift = mu_shift
        self.constrain = constrain
        self.block = 0
        self.old_real = np.zeros((pairs, BLOCK), dtype=np.int64)
        self.old_imag = np.zeros((pairs, BLOCK), dtype=np.int64)
        self.coef_real = np.zeros((pairs, SEGMENTS, POINTS), dtype=np.int64)
        self.coef_imag = np.zeros((pairs, SEGMENTS, POINTS), dtype=np.int64)
        self.history_real = np.zeros((pairs, SEGMENTS, POINTS), dtype=np.int64)
        self.history_imag = np.zeros((pairs, SEGMENTS, POINTS), dtype=np.int64)
        self.grad_real = np.zeros((pairs, 2, POINTS), dtype=np.int64)
        self.grad_imag = np.zeros((pairs, 2, POINTS), dtype=np.int64)
        self.clipped = dict.fromkeys(CLIP_POINTS, 0)

    def limit(self, point, value, bits):
        result = saturate(value, bits)
        self.clipped[point] += int(np.count_nonzero(result != value))
        return result

    def clear(self, mask):
        mask = np.asarray(mask, dtype=bool)
        for array in (self.coef_real, self.coef_imag, self.history_real, self.history_imag,
                      self.grad_real, self.grad_imag):
            array[mask] = 0

    def step(self, ref_real, ref_imag, rcv_real, rcv_imag, adapt=None):
        """Run one block on 32 new samples a pair; returns the residual e16.

        adapt holds each pair's ADAPT bit for this block (default all 1). A
        pair whose bit is 0 gets E18 = 0 in UPDATE and T18 = 0 in CORRECT, so
        its coefficients stay as they are.
        """
        if adapt is None:
            adapt = np.ones(self.pairs, dtype=bool)
        frozen = ~np.asarray(adapt, dtype=bool)
        segment = self.block % SEGMENTS
        slots = (segment - np.arange(SEGMENTS)) % SEGMENTS
        zeros = np.zeros((self.pairs, BLOCK), dtype=np.int64)

        # t1 and filter
        x_real = np.concatenate([self.old_real, ref_real], axis=1) << 2
        x_imag = np.concatenate([self.old_imag, ref_imag], axis=1) << 2
        spectrum_real, spectrum_imag = transform(x_real, x_imag)
        self.history_real[:, segment] = self.limit("spectrum", (spectrum_real + 2) >> 2, 16)
        self.history_imag[:, segment] = self.limit("spectrum", (spectrum_imag + 2) >> 2, 16)
        hist_real = self.history_real[:, slots]
        hist_imag = self.history_imag[:, slots]
        sum_real = (self.coef_real * hist_real - self.coef_imag * hist_imag).sum(axis=1)
        sum_imag = (self.coef_real * hist_imag + self.coef_imag * hist_real).sum(axis=1)
        filter_real = self.limit("filter", (sum_real + (1 << 15)) >> 16, 18)
        filter_imag = self.limit("filter", (sum_imag + (1 << 15)) >> 16, 18)

        # t2 and error
        echo_real, echo_imag = transform(filter_real, filter_imag, inverse=True)
        echo_real = self.limit("echo", echo_real[:, BLOCK:] << 1, 16)
        echo_imag = self.limit("echo", echo_imag[:, BLOCK:] << 1, 16)
        error_real = self.limit("error", rcv_real - echo_real, 16)
        error_imag = self.limit("error", rcv_imag - echo_imag, 16)

        # t3 and update
        error_spectrum_real, error_spectrum_imag = transform(
            np.concatenate([zeros, error_real << 2], axis=1),
            np.concatenate([zeros, error_imag << 2], axis=1))
        error_spectrum_real[frozen] = 0
        error_spectrum_imag[frozen] = 0
        gradient_real = hist_real * error_spectrum_real[:, None] + hist_imag * error_spectrum_imag[:, None]
        gradient_imag = hist_real * error_spectrum_imag[:, None] - hist_imag * error_spectrum_real[:, None]
        shift = 7 + self.mu_shift
        rounding = 1 << (shift - 1)
        self.coef_real = self.limit("update", self.coef_real + ((gradient_real + rounding) >> shift), 24)
        self.coef_imag = self.limit("update", self.coef_imag + ((gradient_imag + rounding) >> shift), 24)
        self.grad_real[:, segment & 1] = self.coef_real[:, segment]
        self.grad_imag[:, segment & 1] = self.coef_imag[:, segment]

        # t4, t5 and correct
        if self.constrain:
            rounding = 1 << (self.grad_shift - 1)
            taps_real, taps_imag = transform(
                self.limit("grad", (self.grad_real[:, segment & 1] + rounding) >> self.grad_shift, 18),
                self.limit("grad", (self.grad_imag[:, segment & 1] + rounding) >> self.grad_shift, 18), inverse=True)
            tail_real, tail_imag = transform(
                np.concatenate([zeros, self.limit("tail", taps_real[:, BLOCK:] << self.tail_shift, 18)], axis=1),
                np.concatenate([zeros, self.limit("tail", taps_imag[:, BLOCK:] << self.tail_shift, 18)], axis=1))
            tail_real[frozen] = 0
            tail_imag[frozen] = 0
            self.coef_real[:, segment] = self.limit("correct", self.coef_real[:, segment] - (tail_real << self.correct_shift), 24)
            self.coef_imag[:, segment] = self.limit("correct", self.coef_imag[:, segment] - (tail_imag << self.correct_shift), 24)

        self.old_real = np.array(ref_real, dtype=np.int64)
        self.old_imag = np.array(ref_imag, dtype=np.int64)
        self.block += 1
        return error_real, error_imag


def run_bank(bank, reference, received, clears=(), adapt=None):
    """Residual e16 of every pair of bank as a complex integer array (pairs, samples).

    reference and received are complex integer arrays (pairs, samples) with a
    multiple of 32 samples. clears holds (pair, block) tuples: the pair is
    cleared just before that block, which then runs normally. adapt, if given,
    is an array (pairs, blocks) of each block's ADAPT bit.
    """
    ref_real, ref_imag = complex_to_parts(np.atleast_2d(reference))
    rcv_real, rcv_imag = complex_to_parts(np.atleast_2d(received))
    if ref_real.shape != rcv_real.shape or ref_real.shape[1] % BLOCK or ref_real.shape[0] != bank.pairs:
        raise ValueError("streams must have one row a pair and equal length, a multiple of 32")
    out_real = np.zeros_like(ref_real)
    out_imag = np.zeros_like(ref_imag)

    for block in range(ref_real.shape[1] // BLOCK):
        mask = np.zeros(bank.pairs, dtype=bool)
        for pair, clear_block in clears:
            if clear_block == block:
                mask[pair] = True
        if mask.any():
            bank.clear(mask)
        window = slice(block * BLOCK, (block + 1) * BLOCK)
        block_adapt = None if adapt is None else np.asarray(adapt, dtype=bool)[:, block]
        out_real[:, window], out_imag[:, window] = bank.step(
            ref_real[:, window], ref_imag[:, window], rcv_real[:, window], rcv_imag[:, window], block_adapt)

    return out_real + 1j * out_imag


def residual(reference, received, mu_shift, clears=(), constrain=True, adapt=None):
    """Residual of fresh pairs after reset, see run_bank."""
    bank = CancellerBank(np.atleast_2d(reference).shape[0], mu_shift, constrain)
    return run_bank(bank, reference, received, clears, adapt)
