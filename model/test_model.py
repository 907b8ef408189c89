import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coho_model as model


def loaded_tables(spectrum=None, code=None, lag=8):
    tables = model.Tables()
    for address, data in model.memory_writes(model.REG_TWD, model.pair_words(model.twiddle_values())):
        tables.write(address, data)
    if spectrum is not None:
        for address, data in model.memory_writes(model.REG_CSP, model.pair_words(spectrum)):
            tables.write(address, data)
    if code is not None:
        for address, data in model.memory_writes(model.REG_CHP, model.chip_words(code)):
            tables.write(address, data)
    tables.write(model.REG_LAG, lag)
    return tables


def tone(amplitude, frequency_bin, count=1024):
    values = []
    for n in range(count):
        value = amplitude * cmath.exp(2j * math.pi * frequency_bin * n / 1024)
        values.append((model.round_half_away(value.real), model.round_half_away(value.imag)))
    return values


def forward(values, tables, shift=None):
    counters = model.Counters()
    x = model.forward_stage0(values, tables, counters)
    return model.forward_stages(x, tables, counters, spectrum_shift=shift), counters


class TableTest(unittest.TestCase):

    def test_twiddles_read_back(self):
        tables = loaded_tables()
        values = model.twiddle_values()
        for k in range(512):
            self.assertEqual(tables.twiddle(k), values[k])
        self.assertEqual(values[0], (32767, 0))
        self.assertEqual(values[256], (0, -32767))

    def test_spectrum_full_scale(self):
        rng = random.Random(5)
        code = [rng.choice((1, -1)) for _ in range(1024)]
        spectrum = model.spectrum_values(code, 8)
        largest = max(re * re + im * im for re, im in spectrum)
        self.assertLessEqual(largest, 32767 ** 2)
        self.assertGreater(largest, 32765 ** 2)

    def test_chips_read_back(self):
        rng = random.Random(6)
        code = [rng.choice((1, -1)) for _ in range(1024)]
        tables = loaded_tables(code=code)
        for m in range(4096):
            self.assertEqual(tables.chip(m), code[m % 1024])

    def test_sample_banks(self):
        rng = random.Random(9)
        block = [(rng.randint(-127, 127), rng.randint(-127, 127)) for _ in range(1024)]
        tables = model.Tables()
        tables.store_block(1, block)
        self.assertEqual(tables.block(1), block)
        self.assertEqual(tables.smp1[256] & 0xFFFF, model.sample_word(block[512]))
        tables.write(model.REG_SMP0 + 1, 0x8081FF7F)
        self.assertEqual(tables.block(0)[2:4], [(127, -1), (-127, -128)])

    def test_cordic_angles(self):
        for i, angle in enumerate(model.CORDIC_ANGLES):
            self.assertEqual(angle, round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)))


class TransformTest(unittest.TestCase):

    def test_tone_lands_in_its_bin(self):
        tables = loaded_tables()
        for frequency_bin in (0, 37, 511, 600, 1023):
            x, counters = forward(tone(20000, frequency_bin), tables)
            peak = x[model.bitrev10(frequency_bin)]
            self.assertLess(abs(math.hypot(*peak) - 20000), 20)
            for p, value in enumerate(x):
                if p != model.bitrev10(frequency_bin):
                    self.assertLessEqual(max(abs(value[0]), abs(value[1])), 3, (frequency_bin, p, value))
            self.assertEqual(counters.overflows, 0)

    def test_unit_spectrum_round_trip(self):
        tables = loaded_tables(spectrum=[(32767, 0)] * 1024)
        rng = random.Random(7)
        values = [(rng.randint(-15000, 15000), rng.randint(-15000, 15000)) for _ in range(1024)]
        for shift in (0, 3, -7):
            x, counters = forward(values, tables, shift)
            output = model.inverse_stages(x, tables, counters, shift)
            error = 0
            power = 0
            for n, (value, result) in enumerate(zip(values, output)):
                for part in (0, 1):
                    difference = result[part] - value[part] / 32
                    error += difference ** 2
                    power += (value[part] / 32) ** 2

                    # H rounds half up, and with a flat spectrum that bias gathers near bin 0
                    self.assertLessEqual(abs(difference), 24 if n < 32 else 4, (shift, n, result, value))
            self.assertLess(error / power, 1e-4)
            self.assertEqual(counters.saturations, 0)

    def test_spectrum_shift_direction(self):
        # one non-zero spectrum bin passes the tone only at rate bin (tone - bin)
        spectrum = [(0, 0)] * 1024
        spectrum[100] = (32767, 0)
        tables = loaded_tables(spectrum=spectrum)
        values = tone(20000, 103)
        for shift, expected in ((3, 20000 / 32), (2, 0), (4, 0)):
            x, counters = forward(values, tables, shift)
            output = model.inverse_stages(x, tables, counters, shift)
            level = max(math.hypot(*value) for value in output)
            self.assertLess(abs(level - expected), 3, (shift, level))

    def test_saturation_clamps(self):
        counters = model.Counters()
        self.assertEqual(counters.sat((40000, -40000)), (32767, -32767))
        self.assertEqual(counters.sat((32767, -32767)), (32767, -32767))
        self.assertEqual(counters.saturations, 2)


class FitTest(unittest.TestCase):

    def test_cordic_against_atan2(self):
        # bound: rounding of the angle table plus the angle left after the last step
        exact = [65536 * math.atan(2.0 ** -i) / (2 * math.pi) for i in range(15)]
        bound = sum(abs(a - e) for a, e in zip(model.CORDIC_ANGLES, exact)) + exact[14]
        for magnitude in (30000, 100000, 4000000):
            for step in range(0, 65536, 331):
                angle = 2 * math.pi * step / 65536
                x = model.round_half_away(magnitude * math.cos(angle))
                y = model.round_half_away(magnitude * math.sin(angle))
                exact_angle = math.atan2(y, x) * 65536 / (2 * math.pi)
                error = (model.cordic(x, y) - exact_angle + 32768) % 65536 - 32768
                self.assertLessEqual(abs(error), bound, (magnitude, step, model.cordic(x, y), exact_angle))

    def test_slope_of_a_line(self):
        for slope in (-4000, -1234, 0, 777, 4000):
            angles = [(20000 + slope * g) % 65536 for g in range(8)]
            self.assertLessEqual(abs(model.slope_fit(angles) - slope), 1)

    def test_fit_of_a_clean_tone(self):
        rng = random.Random(8)
        code = [rng.choice((1, -1)) for _ in range(1024)]
        tables = loaded_tables(code=code)
        delay = 77
        frequency = 0.01
        samples = []
        for n in range(2048):
            value = 100 * code[(n + delay) % 1024] * cmath.exp(2j * math.pi * frequency * n)
            samples.append((model.round_half_away(value.real), model.round_half_away(value.imag)))

        # the pair advance of 2f is 20.48 Doppler bins
        residual = 2 * frequency * 65536 / 64
        details = {}
        record = model.fit(samples[:1024], samples[1024:], tables, delay, 0, 1, details=details)
        result = model.decode_record(record)
        self.assertEqual(result["doppler"], 20)
        self.assertLess(abs(result["slope"] - 8192 * (residual - 20)), 6)
        self.assertEqual(result["doppler"], details["doppler"])


class RecordTest(unittest.TestCase):

    def test_fields(self):
        self.assertEqual(model.search_command(1, -2, 5), 0x1100000005FE)
        self.assertEqual(model.fit_command(2, 300, -1), 0x220FFFFFF12C)
        record = model.peak_record(9, 5, 1, -3, 1000, 0xABCDEF)
        self.assertEqual(model.decode_record(record), dict(type="peak", tag=9, rank=5, valid=1, rate=-3,
                                                           code_phase=1000, energy=0xABCDEF))
        record = model.fit_record(4, 1023, -2, 65535, 16383)
        self.assertEqual(model.decode_record(record), dict(type="fit", tag=4, doppler=1023, slope=-2,
                                                           theta0=65535, energy=16383))
        self.assertEqual(model.error_record(3, 2), 0xF320000000000000)

    def test_entry_saturation(self):
        self.assertEqual(model.saturate_sample(model.sample_word((-128, -128))), (-127, -127))
        self.assertEqual(model.saturate_sample(model.sample_word((127, -5))), (127, -5))


if __name__ == "__main__":
    unittest.main()
