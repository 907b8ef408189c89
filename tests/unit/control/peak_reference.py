#!/usr/bin/env python3
"""Surfaces and expected peak lists for the peak tracker testbench.

An expected entry holds the valid bit in bit 42, code phase in 41:32, rate in 31:24 and energy in 23:0.
"""

import random
import sys
from pathlib import Path

BINS = 1024
RANKS = 8


def peaks(energy):
    maxima = []
    for i in range(BINS):
        left = energy[(i - 1) % BINS]
        right = energy[(i + 1) % BINS]
        if energy[i] > left and energy[i] >= right:
            maxima.append(i)
    maxima.sort(key=lambda i: (-energy[i], i))
    return maxima[:RANKS]


def spikes(positions, height=1000, floor=0):
    energy = [floor] * BINS
    for position in positions:
        energy[position % BINS] = height
    return energy


def directed_cases():
    cases = []
    cases.append(("zero", [0] * BINS))
    cases.append(("flat", [77] * BINS))
    cases.append(("spike_0", spikes([0])))
    cases.append(("spike_1023", spikes([1023])))
    cases.append(("spike_511", spikes([511])))
    cases.append(("spike_512", spikes([512])))
    cases.append(("spikes_edges", spikes([0, 511, 512, 1023])))

    energy = spikes([], floor=3)
    for i in (1022, 1023, 0, 1):
        energy[i] = 50
    cases.append(("plateau_across_wrap", energy))

    energy = spikes([], floor=3)
    energy[1023] = 50
    energy[0] = 50
    cases.append(("plateau_1023_0", energy))

    energy = spikes([], floor=3)
    energy[0] = 50
    energy[1] = 50
    cases.append(("plateau_0_1", energy))

    energy = spikes([], floor=3)
    energy[511] = 60
    energy[512] = 60
    cases.append(("plateau_511_512", energy))

    energy = spikes([], floor=3)
    energy[510] = 60
    energy[511] = 61
    energy[512] = 61
    energy[513] = 60
    cases.append(("plateau_middle_step", energy))

    cases.append(("ramp_up", list(range(BINS))))
    cases.append(("ramp_down", [BINS - 1 - i for i in range(BINS)]))
    cases.append(("three_maxima", spikes([100, 600, 900])))
    cases.append(("seven_maxima", spikes([5, 200, 400, 511, 700, 800, 1000])))
    cases.append(("equal_ties", spikes([900, 30, 512, 77, 1023, 0, 600, 250, 511, 333, 700, 150])))

    energy = spikes([2 * i for i in range(BINS // 2)], height=0xFFFFFF)
    cases.append(("full_scale_comb", energy))

    energy = [0xFFFFFF] * BINS
    energy[5] = 0xFFFFFE
    energy[700] = 0xFFFFFE
    cases.append(("full_scale_dips", energy))

    energy = spikes([10, 20, 30, 40, 50, 60, 70, 80, 90], height=500)
    energy[90] = 501
    energy[10] = 499
    cases.append(("late_winner", energy))
    return cases


def random_cases(generator, count):
    cases = []
    for n in range(count):
        kind = n % 4
        if kind == 0:
            energy = [generator.randrange(4) for _ in range(BINS)]
        elif kind == 1:
            energy = [generator.randrange(1 << 24) for _ in range(BINS)]
        elif kind == 2:
            energy = [generator.randrange(16) * 0x100000 + generator.randrange(2) for _ in range(BINS)]
        else:
            energy = [generator.randrange(40) for _ in range(BINS)]
            for _ in range(generator.randrange(12)):
                energy[generator.randrange(BINS)] = generator.choice([100, 100, 200, (1 << 24) - 1])
        cases.append((f"random_{n}", energy))
    return cases


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(20461)
    cases = directed_cases() + random_cases(generator, 40)

    surface_lines = []
    expected_lines = []
    for name, energy in cases:
        rate = [generator.randrange(256) for _ in range(BINS)]
        for word in range(BINS // 2):
            low = (rate[word] << 24) | energy[word]
            high = (rate[word + 512] << 24) | energy[word + 512]
            surface_lines.append(f"{(high << 32) | low:016x}")
        found = peaks(energy)
        for rank in range(RANKS):
            if rank < len(found):
                i = found[rank]
                entry = (1 << 42) | (i << 32) | (rate[i] << 24) | energy[i]
            else:
                entry = 0
            expected_lines.append(f"{entry:016x}")

    (folder / "surfaces.hex").write_text("\n".join(surface_lines) + "\n")
    (folder / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    (folder / "count.hex").write_text(f"{len(cases):08x}\n")
    (folder / "names.txt").write_text("\n".join(name for name, _ in cases) + "\n")
    print(f"{len(cases)} cases written to {folder}")


if __name__ == "__main__":
    main()
