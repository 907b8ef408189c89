#!/usr/bin/env python3
"""Vectors for the fit-chain unit testbench, from the arithmetic of the specification (Fit arithmetic, CORDIC,
Slope fit). Where model/coho_model.py can be imported, every vector is also checked against it."""

import argparse
import math
import os
import random
import sys

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round9(p):
    return (p + 256) >> 9


def record_sample(smp0, smp1, s):
    block, n = divmod(s, 1024)
    bank = smp1 if n >= 512 else smp0
    word = bank[256 * block + (n % 512) // 2] >> (16 * (n & 1))
    return (signed(word, 8), signed(word >> 8, 8))


def twiddle(twd, k):
    word = twd[k >> 1] >> (32 * (k & 1))
    return (signed(word, 16), signed(word >> 16, 16))


def chip(chp, m):
    return -1 if (chp[m >> 6] >> (m & 63)) & 1 else 1


def points(smp0, smp1, chp, twd, offset, omega, alpha):
    result = []
    phi = 0
    for p in range(1024):
        z_re = 0
        z_im = 0
        for s in (2 * p, 2 * p + 1):
            c = chip(chp, (offset + s) % 4096)
            x = record_sample(smp0, smp1, s)
            z_re += c * x[0]
            z_im += c * x[1]
        q = phi >> 22
        t = twiddle(twd, q % 512)
        if q >= 512:
            t = (-t[0], -t[1])
        result.append((round9(z_re * t[0] - z_im * t[1]), round9(z_re * t[1] + z_im * t[0])))
        phi = (phi + omega) % (1 << 32)
        omega = (omega + alpha) % (1 << 32)
    return result


def cordic(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, a in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), (z + a) % 65536
        else:
            x, y, z = x - (y >> i), y + (x >> i), (z - a) % 65536
    return z


def slope(theta):
    unwrapped = [0]
    for g in range(1, 8):
        unwrapped.append(unwrapped[-1] + signed(theta[g] - theta[g - 1], 16))
    n = sum((2 * g - 7) * unwrapped[g] for g in range(8))
    return signed((780 * n + (1 << 15)) >> 16, 16)


def fit_chain(smp0, smp1, chp, twd, offset, rate, doppler):
    alpha = (signed(rate, 24) << 8) % (1 << 32)
    first = points(smp0, smp1, chp, twd, offset, 0, alpha)
    second = points(smp0, smp1, chp, twd, offset, (doppler << 22) % (1 << 32), alpha)
    sums = [(sum(v[0] for v in second[128 * g:128 * g + 128]), sum(v[1] for v in second[128 * g:128 * g + 128]))
            for g in range(8)]
    theta = [cordic(re, im) for re, im in sums]
    return first, sums, theta, slope(theta)


def true_twiddles():
    values = []
    for k in range(512):
        re = int(math.floor(abs(32767 * math.cos(2 * math.pi * k / 1024)) + 0.5))
        im = int(math.floor(abs(32767 * math.sin(2 * math.pi * k / 1024)) + 0.5))
        re = re if math.cos(2 * math.pi * k / 1024) >= 0 else -re
        im = -im if math.sin(2 * math.pi * k / 1024) >= 0 else im
        values.append((re, im))
    return values


def pack_twiddles(values):
    return [(values[2 * w][0] & 0xFFFF) | ((values[2 * w][1] & 0xFFFF) << 16)
            | ((values[2 * w + 1][0] & 0xFFFF) << 32) | ((values[2 * w + 1][1] & 0xFFFF) << 48) for w in range(256)]


def make_case(rng, kind):
    code = [rng.choice((1, -1)) for _ in range(4096)]
    chp = [0] * 64
    for m in range(4096):
        if code[m] < 0:
            chp[m >> 6] |= 1 << (m & 63)
    twd = pack_twiddles(true_twiddles())
    offset = rng.randrange(4096)
    rate = rng.randrange(1 << 24)
    doppler = rng.randrange(1024)
    record = []
    if kind == "random":
        record = [(rng.randint(-127, 127), rng.randint(-127, 127)) for _ in range(2048)]
    elif kind == "corner":
        # full-scale samples and twiddle components of the whole 16-bit range
        record = [(rng.choice((-127, 127)), rng.choice((-127, 127))) for _ in range(2048)]
        twd = pack_twiddles([(rng.choice((-32768, 32767, rng.randrange(-32768, 32768))),
                              rng.choice((-32768, 32767, rng.randrange(-32768, 32768)))) for _ in range(512)])
    elif kind == "unsaturated":
        # -128 as a register write to a sample bank could leave it
        record = [(rng.choice((-128, -127, 127)), rng.choice((-128, -127, 127))) for _ in range(2048)]
    else:
        # code-modulated carrier with a residual frequency, wiped by the matching offset and terms
        residual = rng.uniform(-0.0003, 0.0003)
        doppler = rng.randrange(1024)
        rate = rng.randrange(-4000, 4000) % (1 << 24)
        base_freq = doppler / 1024.0
        base_rate = signed(rate, 24) / 2 ** 24
        phase = rng.uniform(0, 2 * math.pi)
        for s in range(2048):
            p = s / 2.0
            angle = phase + 2 * math.pi * (base_freq * p + base_rate * p * (p - 1) / 2 + residual * s)
            c = code[(offset + s) % 4096]
            noise = (rng.gauss(0, 20), rng.gauss(0, 20))
            re = max(-127, min(127, int(round(90 * c * math.cos(angle) + noise[0]))))
            im = max(-127, min(127, int(round(90 * c * math.sin(angle) + noise[1]))))
            record.append((re, im))
        print("signal residual %.6f cycle/sample, expected slope about %d" % (residual, round(65536 * 256 * residual)))
    smp = [[0] * 512, [0] * 512]
    for s, (re, im) in enumerate(record):
        block, n = divmod(s, 1024)
        word = 256 * block + (n % 512) // 2
        smp[n >= 512][word] |= ((re & 0xFF) | ((im & 0xFF) << 8)) << (16 * (n & 1))
    return dict(smp0=smp[0], smp1=smp[1], chp=chp, twd=twd, offset=offset, rate=rate, doppler=doppler, record=record)


def model_check(case, first, sums, theta, slope_value):
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
    sys.path.insert(0, os.path.join(root, "model"))
    try:
        import coho_model
    except ImportError:
        return None
    tables = coho_model.Tables()
    tables.chp = list(case["chp"])
    tables.twd = list(case["twd"])
    record = [record_sample(case["smp0"], case["smp1"], s) for s in range(2048)]
    alpha = (signed(case["rate"], 24) << 8) % (1 << 32)
    problems = []
    model_first = coho_model.wiped_points(record, tables, case["offset"], 0, alpha)
    if [tuple(v) for v in model_first] != first:
        problems.append("first reread points differ")
    model_second = coho_model.wiped_points(record, tables, case["offset"], (case["doppler"] << 22) % (1 << 32), alpha)
    model_sums = [(sum(v[0] for v in model_second[128 * g:128 * g + 128]),
                   sum(v[1] for v in model_second[128 * g:128 * g + 128])) for g in range(8)]
    if model_sums != sums:
        problems.append("segment sums differ")
    model_theta = [coho_model.cordic(re, im) for re, im in model_sums]
    if model_theta != theta:
        problems.append("angles differ")
    if coho_model.slope_fit(model_theta) != slope_value:
        problems.append("slope differs")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    kinds = ["signal", "random", "corner", "unsaturated", "signal", "random"]
    os.makedirs(args.outdir, exist_ok=True)
    files = {name: open(os.path.join(args.outdir, name + ".hex"), "w")
             for name in ("smp0", "smp1", "chp", "twd", "params", "points", "sums", "angles", "result")}
    model_used = True
    for kind in kinds:
        case = make_case(rng, kind)
        first, sums, theta, slope_value = fit_chain(case["smp0"], case["smp1"], case["chp"], case["twd"],
                                                    case["offset"], case["rate"], case["doppler"])
        problems = model_check(case, first, sums, theta, slope_value)
        if problems is None:
            model_used = False
        elif problems:
            print("MODEL DISAGREES (%s): %s" % (kind, ", ".join(problems)))
            sys.exit(1)
        for w in case["smp0"]:
            files["smp0"].write("%08x\n" % w)
        for w in case["smp1"]:
            files["smp1"].write("%08x\n" % w)
        for w in case["chp"]:
            files["chp"].write("%016x\n" % w)
        for w in case["twd"]:
            files["twd"].write("%016x\n" % w)
        files["params"].write("%03x\n%06x\n%03x\n" % (case["offset"], case["rate"], case["doppler"]))
        for re, im in first:
            files["points"].write("%08x\n" % (((im & 0xFFFF) << 16) | (re & 0xFFFF)))
        for re, im in sums:
            files["sums"].write("%012x\n" % (((im & 0x7FFFFF) << 23) | (re & 0x7FFFFF)))
        for t in theta:
            files["angles"].write("%04x\n" % t)
        files["result"].write("%04x\n%04x\n" % (slope_value & 0xFFFF, theta[0]))
        print("case %-11s offset %4d rate %9d doppler %4d slope %6d theta0 %5d" % (
            kind, case["offset"], signed(case["rate"], 24), case["doppler"], slope_value, theta[0]))
    for f in files.values():
        f.close()
    with open(os.path.join(args.outdir, "count.txt"), "w") as f:
        f.write("%d\n" % len(kinds))
    print("model cross-check: %s" % ("agrees" if model_used else "model not importable, spec reference only"))


if __name__ == "__main__":
    main()
