#!/usr/bin/env python3
"""Runs the project's reference model on the unit-bench cases and compares it with xform_ref.py."""

import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
model_dir = os.path.join(here, "..", "..", "..", "model")
if not os.path.isfile(os.path.join(model_dir, "coho_model.py")):
    print("FAIL: model/coho_model.py not found")
    sys.exit(1)
sys.path.insert(0, model_dir)
sys.path.insert(0, here)

import coho_model as model
import xform_ref as ref


def pack(x):
    return ref.word(x)


def compare(name):
    case = ref.make_case(name, 1)
    tables = model.Tables()
    for k in range(256):
        tables.twd[k] = (pack(case["twiddle"][2 * k + 1]) << 32) | pack(case["twiddle"][2 * k])
    for w in range(512):
        tables.csp[w] = (pack(case["spectrum"][2 * w + 1]) << 32) | pack(case["spectrum"][2 * w])
    tables.lag = case["lag"]
    samples = case["samples"]
    tables.store_block(0, samples[:1024])
    tables.store_block(1, samples[1024:])
    block_a = tables.block(0)
    block_b = tables.block(1)
    problems = []
    if block_a + block_b != samples:
        problems.append("sample bank images")

    for index, rate in enumerate(case["rates"]):
        counters = model.Counters()
        x = model.forward_stage0(model.lag_product(block_a, block_b, tables.lag), tables, counters)
        if x != case["work"][19 * index]:
            problems.append("bin %d pass 0" % index)
        x = model.forward_stages(x, tables, counters, spectrum_shift=rate)
        if x != case["work"][19 * index + 9]:
            problems.append("bin %d pass 9" % index)
        out = model.inverse_stages(x, tables, counters, spectrum_shift=rate)
        if out != case["final"][index]:
            problems.append("bin %d pass 19 outputs" % index)

    # the model's search steps r0, r0 + 1, ...; rebuild the surface for the case's own rate list
    energies = None
    for index, rate in enumerate(case["rates"]):
        new = [(rate & 0xFF, model.surface_energy(v)) for v in case["final"][index]]
        energies = new if index == 0 else [n if n[1] > o[1] else o for n, o in zip(new, energies)]
    if energies != case["surfaces"][-1]:
        problems.append("surface rule")
    consecutive = all(case["rates"][i + 1] == case["rates"][i] + 1 for i in range(len(case["rates"]) - 1))
    if consecutive:
        model.search(block_a, block_b, tables, case["rates"][0], len(case["rates"]), 0)
        surface = case["surfaces"][-1]
        for w in range(512):
            word = (surface[w][0] << 24) | surface[w][1] | (((surface[w + 512][0] << 24) | surface[w + 512][1]) << 32)
            if tables.srf[w] != word:
                problems.append("surface word %d" % w)
                break

    counters = model.Counters()
    x = model.forward_stage0(case["points"], tables, counters)
    x = model.forward_stages(x, tables, counters)
    if x != case["work"][-1]:
        problems.append("fit pass 9")
    best_bin, best = 0, -1
    for k in range(512):
        for b in (k, k + 512):
            v = x[model.bitrev10(b)]
            e = v[0] * v[0] + v[1] * v[1]
            if e > best:
                best_bin, best = b, e
    if (best_bin, best) != (case["dop_bin"], case["dop_energy"]):
        problems.append("doppler bin")

    print("%-8s %s" % (os.path.basename(name), "agrees" if not problems else "DIFFERS: " + ", ".join(problems)))
    return not problems


cases = os.path.join(here, "..", "..", "cases")
names = ["random", "extremes", "matched", "tie"]
names += [os.path.join(cases, c) for c in ("search_strong", "saturate", "lag4")]
ok = all([compare(name) for name in names])
sys.exit(0 if ok else 1)
