#!/usr/bin/env python3
import sys

import numpy as np

import echo_signals as signals
import fdec_model as model
import float_reference

# rounding bounds of the 18-bit core against an exact DFT, in LSB
MAX_ERROR = 3.5
RMS_ERROR = 0.8

# bit-exact against floating-point residual during adaptation, dB re echo
TRACKING_DB = -30.0


def literal_transform(values, inverse):
    """Scalar form of the core, written line by line from the number rules."""
    data = [values[model.bit_reverse(i, 6)] for i in range(model.POINTS)]
    rotation = 1j if inverse else -1j

    def sat18(v):
        return max(-(1 << 17), min((1 << 17) - 1, v))

    def half_even(v):
        return sat18((v + ((v >> 1) & 1)) >> 1)

    def half(z):
        return complex(half_even(int(z.real)), half_even(int(z.imag)))

    for size in (4, 16, 64):
        quarter = size // 4
        for base in range(0, model.POINTS, size):
            for m in range(quarter):
                v = []
                for r in range(4):
                    u = data[base + r * quarter + m]
                    if size > 4:
                        wr, wi = model.twiddle(m * [0, 2, 1, 3][r], size)
                        wr, wi = int(wr), int(wi)
                        if inverse:
                            wi = -wi
                        ur, ui = int(u.real), int(u.imag)
                        u = complex(sat18((ur * wr - ui * wi + 8192) >> 14), sat18((ur * wi + ui * wr + 8192) >> 14))
                    v.append(u)
                p0, p1 = half(v[0] + v[1]), half(v[0] - v[1])
                p2, p3 = half(v[2] + v[3]), half(v[2] - v[3])
                rotated = rotation * p3
                data[base + m] = half(p0 + p2)
                data[base + 2 * quarter + m] = half(p0 - p2)
                data[base + quarter + m] = half(p1 + rotated)
                data[base + 3 * quarter + m] = half(p1 - rotated)
    return np.array(data)


def check_fft(rng, failures):
    for limit in (1 << 16, 1 << 12, 1 << 4):
        shape = (2000, model.POINTS)
        real = rng.integers(-limit, limit, shape)
        imag = rng.integers(-limit, limit, shape)
        for inverse in (False, True):
            out_real, out_imag = model.transform(real, imag, inverse)
            exact = real + 1j * imag
            exact = np.fft.ifft(exact) if inverse else np.fft.fft(exact) / model.POINTS
            error = out_real + 1j * out_imag - exact
            worst = max(np.abs(error.real).max(), np.abs(error.imag).max())
            rms = np.sqrt(np.mean(np.abs(error) ** 2) / 2)
            name = "inverse" if inverse else "forward"
            status = "ok" if worst <= MAX_ERROR and rms <= RMS_ERROR else "FAIL"
            print(f"{name:8s} level 2^{limit.bit_length() - 1:<2d} max {worst:5.2f} rms {rms:5.3f} LSB  {status}")
            if status != "ok":
                failures.append(f"{name} transform against numpy at level {limit}")


def check_literal(rng, failures):
    count = len(failures)
    for inverse in (False, True):
        for trial in range(20):
            real = rng.integers(-(1 << 17), 1 << 17, model.POINTS)
            imag = rng.integers(-(1 << 17), 1 << 17, model.POINTS)
            out_real, out_imag = model.transform(real, imag, inverse)
            expected = literal_transform(real + 1j * imag, inverse)
            if np.any(out_real != expected.real) or np.any(out_imag != expected.imag):
                failures.append(f"transform differs from the scalar form (inverse={inverse}, trial {trial})")
                break
    print("scalar form, 40 full-scale transforms: " + ("ok" if len(failures) == count else "FAIL"))


def check_twiddle_margin(failures):
    # the table must not depend on the last bit of the cosine, or another tool may round it differently
    worst = 1.0
    for size in (16, 64):
        exponent = np.arange(size)
        angle = 2 * np.pi * exponent / size
        for value in (np.cos(angle) * 16384 + 0.5, -np.sin(angle) * 16384 + 0.5):
            fraction = value - np.floor(value)
            distance = np.minimum(fraction, 1 - fraction)
            distance = distance[np.abs(value - np.round(value)) > 1e-9]
            worst = min(worst, distance.min())
    print(f"twiddle rounding margin {worst:.4f} LSB")
    if worst < 1e-3:
        failures.append("twiddle constant close to a rounding boundary")


def check_constraint(rng, failures):
    # after its correction a segment's taps 32 to 63 must hold only rounding residue
    samples = 32 * 40
    reference = np.round(rng.normal(0, 6000, (1, samples)) + 1j * rng.normal(0, 6000, (1, samples)))
    received = np.round(rng.normal(0, 6000, (1, samples)) + 1j * rng.normal(0, 6000, (1, samples)))
    bank = model.CancellerBank(1, 2)
    worst_tail = 0.0
    worst_head = 0.0
    for block in range(40):
        window = slice(32 * block, 32 * block + 32)
        bank.step(reference.real[:, window].astype(int), reference.imag[:, window].astype(int),
                  received.real[:, window].astype(int), received.imag[:, window].astype(int))
        segment = block % 4
        taps = np.fft.ifft((bank.coef_real[0, segment] + 1j * bank.coef_imag[0, segment]) / 2.0 ** 21)
        worst_tail = max(worst_tail, np.abs(taps[32:]).max())
        worst_head = max(worst_head, np.abs(taps[:32]).max())
    print(f"corrected segment taps: head up to {worst_head:.2e}, tail up to {worst_tail:.2e}")
    if worst_tail > 2.0 ** -14 or worst_head < 16 * worst_tail:
        failures.append("tail of the corrected segment not removed")


def check_freeze(rng, failures):
    # a frozen pair keeps W bit for bit, and the other pairs run as if nothing were frozen
    reference, received, _ = signals.echo_case(rng, 2, 24 * model.BLOCK, 0.1, None, -18.0, -50.0)
    adapt = np.ones((2, 24), dtype=bool)
    adapt[1, 8:16] = False
    free = model.CancellerBank(2, 0)
    frozen = model.CancellerBank(2, 0)
    held = None
    moved = False
    for block in range(24):
        window = slice(32 * block, 32 * block + 32)
        parts = (reference.real[:, window].astype(int), reference.imag[:, window].astype(int),
                 received.real[:, window].astype(int), received.imag[:, window].astype(int))
        free_out = free.step(*parts)
        frozen_out = frozen.step(*parts, adapt=adapt[:, block])
        if any(np.any(a[0] != b[0]) for a, b in zip(free_out, frozen_out)):
            failures.append(f"pair 0 differs in block {block} while only pair 1 is frozen")
        if block == 7:
            held = (frozen.coef_real[1].copy(), frozen.coef_imag[1].copy())
        if 8 <= block < 16 and (np.any(frozen.coef_real[1] != held[0]) or np.any(frozen.coef_imag[1] != held[1])):
            failures.append(f"frozen pair's coefficients change in block {block}")
        if block >= 16 and np.any(frozen.coef_real[1] != held[0]):
            moved = True
    print("freeze: pair 1 held over blocks 8 to 15, pair 0 unchanged, adaptation resumed: "
          + ("yes" if moved else "no"))
    if not moved:
        failures.append("pair 1 does not adapt again after the freeze")


def check_tracking(rng, failures):
    # a wrong step or scale shows as a different adaptation path long before convergence
    reference, received, echo = signals.echo_case(rng, 4, 64 * model.BLOCK, 0.0, -6.0, -18.0, -60.0)
    fixed = model.residual(reference, received, 2) / signals.FULL_SCALE
    exact = float_reference.residual(reference / signals.FULL_SCALE, received / signals.FULL_SCALE, 2)
    difference = signals.decibels(np.mean(signals.power(fixed - exact)) / np.mean(signals.power(echo)))
    status = "ok" if difference <= TRACKING_DB else "FAIL"
    print(f"bit-exact against floating point over 64 blocks at s = 2: {difference:.1f} dB re echo  {status}")
    if status != "ok":
        failures.append("bit-exact residual departs from the floating-point filter")


def main():
    rng = np.random.default_rng(20240611)
    failures = []
    check_fft(rng, failures)
    check_literal(rng, failures)
    check_twiddle_margin(failures)
    check_constraint(rng, failures)
    check_tracking(rng, failures)
    check_freeze(rng, failures)
    for failure in failures:
        print("FAIL:", failure)
    print("model check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
