#!/usr/bin/env python3
"""Transform-engine reference for the unit testbench, after the Arithmetic section of the specification.

Writes one case folder of hex images (memory contents in, expected work arrays, surfaces and Doppler result out).
"""

import argparse
import cmath
import os
import random


def half(v):
    return (v + 1) >> 1


def r15(p):
    return (p + (1 << 14)) >> 15


def sat(v):
    return max(-32767, min(32767, v))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def bitrev10(p):
    return int(format(p, "010b")[::-1], 2)


def fits16(x):
    if not (-32768 <= x[0] <= 32767 and -32768 <= x[1] <= 32767):
        raise ValueError("value outside a work word: %r" % (x,))
    return x


def lag_products(block_a, block_b, lag):
    y = []
    for n in range(1024):
        x = block_b[n]
        old = block_a[1024 + n - lag] if n < lag else block_b[n - lag]
        y.append((x[0] * old[0] + x[1] * old[1], x[1] * old[0] - x[0] * old[1]))
    return y


def forward_stage0(y, twiddle):
    out = list(y)
    for n in range(512):
        a, b = y[n], y[n + 512]
        out[n] = fits16((half(a[0] + b[0]), half(a[1] + b[1])))
        p = cmul((half(a[0] - b[0]), half(a[1] - b[1])), twiddle[n])
        out[n + 512] = fits16((r15(p[0]), r15(p[1])))
    return out


def forward_stage(x, s, twiddle):
    span = 2 ** (9 - s)
    out = list(x)
    for g in range(0, 1024, 2 * span):
        for m in range(span):
            i, j = g + m, g + m + span
            a, b = x[i], x[j]
            out[i] = fits16((half(a[0] + b[0]), half(a[1] + b[1])))
            p = cmul((half(a[0] - b[0]), half(a[1] - b[1])), twiddle[m * 2 ** s])
            out[j] = fits16((r15(p[0]), r15(p[1])))
    return out


def forward_stage9(x, spectrum, rate, fit):
    out = list(x)
    for i in range(0, 1024, 2):
        j = i + 1
        k = bitrev10(i)
        a, b = x[i], x[j]
        out[i] = fits16((half(a[0] + b[0]), half(a[1] + b[1])))
        d = (half(a[0] - b[0]), half(a[1] - b[1]))
        if fit:
            out[j] = fits16(d)
        else:
            p = cmul(d, spectrum[(k + 512 - rate) % 1024])
            out[j] = fits16((r15(p[0]), r15(p[1])))
    return out


def inverse_stage0(x, spectrum, rate):
    out = list(x)
    for i in range(0, 1024, 2):
        j = i + 1
        k = bitrev10(i)
        p = cmul(x[i], spectrum[(k - rate) % 1024])
        u = (sat(r15(p[0])), sat(r15(p[1])))
        v = x[j]
        out[i] = (sat(u[0] + v[0]), sat(u[1] + v[1]))
        out[j] = (sat(u[0] - v[0]), sat(u[1] - v[1]))
    return out


def inverse_stage(x, t, twiddle):
    span = 2 ** t
    out = list(x)
    for g in range(0, 1024, 2 * span):
        for m in range(span):
            i, j = g + m, g + m + span
            u = x[i]
            p = cmul(x[j], conj(twiddle[m * 2 ** (9 - t)]))
            v = (sat(r15(p[0])), sat(r15(p[1])))
            if t <= 4:
                out[i] = (sat(u[0] + v[0]), sat(u[1] + v[1]))
                out[j] = (sat(u[0] - v[0]), sat(u[1] - v[1]))
            else:
                out[i] = (half(u[0] + v[0]), half(u[1] + v[1]))
                out[j] = (half(u[0] - v[0]), half(u[1] - v[1]))
    return out


def energy(x):
    return x[0] * x[0] + x[1] * x[1]


def surface_energy(e):
    return min(e >> 4, 2 ** 24 - 1)


def rate_bin(block_a, block_b, lag, twiddle, spectrum, rate):
    """Work array after each of passes 0 to 18, and the pass-19 outputs."""
    passes = []
    x = forward_stage0(lag_products(block_a, block_b, lag), twiddle)
    passes.append(x)
    for s in range(1, 9):
        x = forward_stage(x, s, twiddle)
        passes.append(x)
    x = forward_stage9(x, spectrum, rate, False)
    passes.append(x)
    x = inverse_stage0(x, spectrum, rate)
    passes.append(x)
    for t in range(1, 10):
        x = inverse_stage(x, t, twiddle)
        passes.append(x)
    return passes[:19], passes[19]


def fit_transform(points, twiddle):
    passes = []
    x = forward_stage0(points, twiddle)
    passes.append(x)
    for s in range(1, 9):
        x = forward_stage(x, s, twiddle)
        passes.append(x)
    x = forward_stage9(x, None, 0, True)
    passes.append(x)
    best_bin = 0
    best = -1
    for k in range(512):
        for b in (k, k + 512):
            e = energy(x[bitrev10(b)])
            if e > best:
                best = e
                best_bin = b
    return passes, best_bin, best


def word(x):
    return ((x[1] & 0xFFFF) << 16) | (x[0] & 0xFFFF)


def sample_byte_pair(x):
    return ((x[1] & 0xFF) << 8) | (x[0] & 0xFF)


def bank_of(x):
    b0 = (x ^ (x >> 1) ^ (x >> 3) ^ (x >> 5) ^ (x >> 7) ^ (x >> 9)) & 1
    b1 = (x ^ (x >> 2) ^ (x >> 4) ^ (x >> 6) ^ (x >> 8)) & 1
    return 2 * b1 + b0


def write_hex(path, values, digits):
    with open(path, "w") as f:
        for v in values:
            f.write("%0*x\n" % (digits, v))


def exact_twiddles():
    table = []
    for k in range(512):
        w = cmath.exp(-2j * cmath.pi * k / 1024) * 32767
        table.append((int(round(w.real)), int(round(w.imag))))
    return table


def random_spectrum(rng, limit):
    s = []
    for _ in range(1024):
        v = cmath.rect(rng.uniform(0, limit), rng.uniform(0, 2 * cmath.pi))
        s.append((int(v.real), int(v.imag)))
    return s


def read_hex(path):
    with open(path) as f:
        return [int(t, 16) for line in f if not line.startswith("//") for t in line.split()]


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def signed8(v):
    v &= 0xFF
    return v - 0x100 if v & 0x80 else v


def tables_from_case(folder):
    """Twiddles, spectrum, lag, samples and rate bins of the first search in a top-level test case."""
    regs = read_hex(os.path.join(folder, "regs.hex"))
    twd = [0] * 512
    csp = [0] * 1024
    lag = 1
    for address, data in zip(regs[0::2], regs[1::2]):
        if address == 0x0001:
            lag = data
        elif 0x1C00 <= address < 0x1E00:
            twd[address - 0x1C00] = data
        elif 0x1000 <= address < 0x1400:
            csp[address - 0x1000] = data
    twiddle = [(signed16(w), signed16(w >> 16)) for w in twd]
    spectrum = [(signed16(w), signed16(w >> 16)) for w in csp]
    samples = [(max(signed8(v), -127), max(signed8(v >> 8), -127)) for v in read_hex(os.path.join(folder, "samples.hex"))]
    command = [c for c in read_hex(os.path.join(folder, "commands.hex")) if c >> 44 == 1][0]
    first = signed8(command)
    count = min((command >> 8) & 0xFF, 4)
    rates = [signed8(first + n) for n in range(count)]
    return lag, rates, samples[:2048], twiddle, spectrum


def make_case(name, seed):
    rng = random.Random(seed)
    twiddle = exact_twiddles()
    fit_tone = None
    if os.path.isdir(name):
        lag, rates, samples, twiddle, spectrum = tables_from_case(name)
        fit_tone = 300
    elif name == "random":
        lag = 5
        rates = [-3, -2, 5, 127]
        samples = [(rng.randint(-127, 127), rng.randint(-127, 127)) for _ in range(2048)]
        spectrum = random_spectrum(rng, 32767)
        fit_tone = 77
    elif name == "extremes":
        lag = 16
        rates = [-128, 1]
        samples = [(rng.choice((-127, 127)), rng.choice((-127, 127))) for _ in range(2048)]
        spectrum = random_spectrum(rng, 32767)
        fit_tone = None
    elif name == "matched":
        # a spectrum matched to the first bin's transform drives the unhalved inverse stages into saturation
        lag = 1
        rates = [0, 2]
        samples = [(rng.choice((-127, 127)), rng.choice((-127, 127))) for _ in range(2048)]
        forward = rate_bin_forward(samples, lag, twiddle)
        spectrum = [(0, 0)] * 1024
        for p in range(1024):
            c = complex(forward[p][0], -forward[p][1])
            c = 32767 * c / abs(c) if abs(c) > 0 else 0j
            spectrum[bitrev10(p)] = (int(c.real), int(c.imag))
        fit_tone = 0
    elif name == "tie":
        # a flat spectrum makes every rate bin identical, so the first rate bin must stay in the surface
        lag = 8
        rates = [7, 8, 9]
        samples = [(rng.randint(-127, 127), rng.randint(-127, 127)) for _ in range(2048)]
        spectrum = [(20000, -9000)] * 1024
        fit_tone = "zero"
    else:
        raise SystemExit("unknown case " + name)

    block_a = samples[:1024]
    block_b = samples[1024:]
    surface = None
    work = []
    surfaces = []
    final = []
    for index, rate in enumerate(rates):
        passes, outputs = rate_bin(block_a, block_b, lag, twiddle, spectrum, rate)
        work.extend(passes)
        final.append(outputs)
        new = [(rate & 0xFF, surface_energy(energy(v))) for v in outputs]
        if index == 0:
            surface = new
        else:
            surface = [n if n[1] > o[1] else o for n, o in zip(new, surface)]
        surfaces.append(list(surface))

    if fit_tone == "zero":
        points = [(0, 0)] * 1024
    elif fit_tone is None:
        points = [(rng.randint(-22976, 22976) // 2, rng.randint(-22976, 22976) // 2) for _ in range(1024)]
    else:
        points = []
        for p in range(1024):
            v = cmath.rect(16000, 2 * cmath.pi * fit_tone * p / 1024) + complex(rng.randint(-3000, 3000),
                                                                                  rng.randint(-3000, 3000))
            points.append((int(v.real), int(v.imag)))
    fit_passes, dop_bin, dop_energy = fit_transform(points, twiddle)
    work.extend(fit_passes)
    return dict(lag=lag, rates=rates, samples=samples, twiddle=twiddle, spectrum=spectrum, points=points, work=work,
                final=final, surfaces=surfaces, dop_bin=dop_bin, dop_energy=dop_energy)


def rate_bin_forward(samples, lag, twiddle):
    x = forward_stage0(lag_products(samples[:1024], samples[1024:], lag), twiddle)
    for s in range(1, 9):
        x = forward_stage(x, s, twiddle)
    return forward_stage9(x, None, 0, True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    case = make_case(args.case, args.seed)
    lag, rates, samples, twiddle, spectrum = case["lag"], case["rates"], case["samples"], case["twiddle"], case["spectrum"]
    points, work, surfaces = case["points"], case["work"], case["surfaces"]
    dop_bin, dop_energy = case["dop_bin"], case["dop_energy"]
    os.makedirs(args.out, exist_ok=True)

    block_a = samples[:1024]
    block_b = samples[1024:]
    smp = [[0] * 512, [0] * 512]
    for bank in range(2):
        for w in range(256):
            base = 512 * bank + 2 * w
            smp[bank][w] = (sample_byte_pair(block_a[base + 1]) << 16) | sample_byte_pair(block_a[base])
            smp[bank][256 + w] = (sample_byte_pair(block_b[base + 1]) << 16) | sample_byte_pair(block_b[base])
    write_hex(os.path.join(args.out, "smp0.hex"), smp[0], 8)
    write_hex(os.path.join(args.out, "smp1.hex"), smp[1], 8)
    write_hex(os.path.join(args.out, "twd.hex"),
              [(word(twiddle[2 * k + 1]) << 32) | word(twiddle[2 * k]) for k in range(256)], 16)
    write_hex(os.path.join(args.out, "csp.hex"),
              [(word(spectrum[2 * w + 1]) << 32) | word(spectrum[2 * w]) for w in range(512)], 16)
    write_hex(os.path.join(args.out, "points.hex"), [word(p) for p in points], 8)
    write_hex(os.path.join(args.out, "work.hex"), [word(v) for array in work for v in array], 8)
    write_hex(os.path.join(args.out, "surface.hex"),
              [((s[w + 512][0] << 56) | (s[w + 512][1] << 32) | (s[w][0] << 24) | s[w][1])
               for s in surfaces for w in range(512)], 16)
    write_hex(os.path.join(args.out, "config.hex"),
              [lag, len(rates), dop_bin, dop_energy] + [r & 0xFF for r in rates], 8)
    print("case %s: lag %d, rates %s, doppler bin %d energy %d" % (args.case, lag, rates, dop_bin, dop_energy))


if __name__ == "__main__":
    main()
