import math
import os

# numpy loads openblas, which starts one thread per core unless pinned first
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

POINTS = 1024
HALF = 512
WORD_MAX = 32767
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)

OPCODE_SEARCH = 1
OPCODE_FIT = 2
TYPE_PEAK = 1
TYPE_FIT = 2
TYPE_ERROR = 15
ERROR_OPCODE = 1
ERROR_COUNT = 2

REG_LAG = 0x0001
REG_SMP0 = 0x0400
REG_SMP1 = 0x0600
REG_CSP = 0x1000
REG_SRF = 0x1400
REG_CHP = 0x1800
REG_TWD = 0x1C00


# rounding and saturation

def half(v):
    return (v + 1) >> 1


def round15(p):
    return (p + (1 << 14)) >> 15


def round9(p):
    return (p + (1 << 8)) >> 9


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def chalf(a):
    return (half(a[0]), half(a[1]))


def cround15(a):
    return (round15(a[0]), round15(a[1]))


def cround9(a):
    return (round9(a[0]), round9(a[1]))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitrev10(x):
    result = 0
    for bit in range(10):
        result |= ((x >> bit) & 1) << (9 - bit)
    return result


class Counters:

    def __init__(self):
        self.saturations = 0
        self.saturations_by_stage = {}
        self.stage = None
        self.overflows = 0
        self.largest_forward = 0
        self.largest_inverse = 0

    def sat(self, a):
        result = []
        for v in a:
            if abs(v) > WORD_MAX:
                self.saturations += 1
                self.saturations_by_stage[self.stage] = self.saturations_by_stage.get(self.stage, 0) + 1
                v = WORD_MAX if v > 0 else -WORD_MAX
            result.append(v)
        return (result[0], result[1])

    def word(self, a):
        # the forward stages have no saturation, so a word outside 16 bits wraps
        result = []
        for v in a:
            self.largest_forward = max(self.largest_forward, abs(v))
            if v > 32767 or v < -32768:
                self.overflows += 1
            result.append(signed(v, 16))
        return (result[0], result[1])


# memory images

def pack16(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def unpack16(word):
    return (signed(word, 16), signed(word >> 16, 16))


class Tables:

    def __init__(self):
        self.twd = [0] * 256
        self.csp = [0] * 512
        self.chp = [0] * 64
        self.srf = [0] * 512
        self.smp0 = [0] * 512
        self.smp1 = [0] * 512
        self.lag = 1

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_LAG:
            if not 1 <= data <= 16:
                raise ValueError("LAG write outside 1 to 16 is refused")
            self.lag = data
            return
        for base, memory in ((REG_SMP0, self.smp0), (REG_SMP1, self.smp1)):
            if 0 <= address - base < len(memory):
                memory[address - base] = data
                return
        for base, memory in ((REG_TWD, self.twd), (REG_CSP, self.csp), (REG_CHP, self.chp), (REG_SRF, self.srf)):
            offset = address - base
            if 0 <= offset < 2 * len(memory):
                word = offset >> 1
                shift = 32 * (offset & 1)
                memory[word] = (memory[word] & ~(0xFFFFFFFF << shift)) | (data << shift)
                return
        raise ValueError("no table at register address 0x%04x" % address)

    def twiddle(self, k):
        return unpack16(self.twd[k >> 1] >> (32 * (k & 1)))

    def spectrum(self, k):
        return unpack16(self.csp[k >> 1] >> (32 * (k & 1)))

    def chip(self, m):
        return -1 if (self.chp[m >> 6] >> (m & 63)) & 1 else 1

    # sample banks, bank 0 the first half of each block and bank 1 the second
    def store_block(self, block, samples):
        for n in range(0, POINTS, 2):
            word = sample_word(samples[n]) | (sample_word(samples[n + 1]) << 16)
            bank = self.smp0 if n < HALF else self.smp1
            bank[256 * block + (n % HALF) // 2] = word

    def block(self, block):
        samples = []
        for n in range(POINTS):
            bank = self.smp0 if n < HALF else self.smp1
            word = bank[256 * block + (n % HALF) // 2] >> (16 * (n & 1))
            samples.append((signed(word, 8), signed(word >> 8, 8)))
        return samples


def memory_writes(base, words):
    writes = []
    for w, word in enumerate(words):
        writes.append((base + 2 * w, word & 0xFFFFFFFF))
        writes.append((base + 2 * w + 1, (word >> 32) & 0xFFFFFFFF))
    return writes


# table contents

def round_half_away(v):
    return int(math.floor(abs(v) + 0.5)) * (1 if v >= 0 else -1)


def twiddle_values():
    values = []
    for k in range(HALF):
        angle = 2 * math.pi * k / POINTS
        values.append((round_half_away(32767 * math.cos(angle)), round_half_away(-32767 * math.sin(angle))))
    return values


def product_code(code, lag):
    return [code[n] * code[(n - lag) % POINTS] for n in range(POINTS)]


def spectrum_values(code, lag):
    spectrum = numpy.conj(numpy.fft.fft(numpy.array(product_code(code, lag), dtype=float)))
    scale = 32767 / numpy.max(numpy.abs(spectrum))
    values = []
    for bin_value in spectrum * scale:
        re = round_half_away(bin_value.real)
        im = round_half_away(bin_value.imag)
        # rounding can lift the largest bin just above full scale
        while re * re + im * im > 32767 * 32767:
            re -= (re > 0) - (re < 0)
            im -= (im > 0) - (im < 0)
        values.append((re, im))
    return values


def chip_words(code):
    words = [0] * 64
    for m in range(4096):
        if code[m % len(code)] < 0:
            words[m >> 6] |= 1 << (m & 63)
    return words


def pair_words(values):
    return [pack16(values[2 * w]) | (pack16(values[2 * w + 1]) << 32) for w in range(len(values) // 2)]


def table_writes(code, lag, with_chips=False):
    writes = memory_writes(REG_TWD, pair_words(twiddle_values()))
    writes += memory_writes(REG_CSP, pair_words(spectrum_values(code, lag)))
    writes.append((REG_LAG, lag))
    if with_chips:
        writes += memory_writes(REG_CHP, chip_words(code))
    return writes


# samples

def sample_word(value):
    return (value[0] & 0xFF) | ((value[1] & 0xFF) << 8)


def saturate_sample(word):
    re = max(signed(word, 8), -127)
    im = max(signed(word >> 8, 8), -127)
    return (re, im)


# forward transform

def forward_stage0(y, tables, counters):
    x = list(y)
    for n in range(HALF):
        a = y[n]
        b = y[n + HALF]
        x[n] = counters.word(chalf(cadd(a, b)))
        x[n + HALF] = counters.word(cround15(cmul(chalf(csub(a, b)), tables.twiddle(n))))
    return x


def forward_stages(x, tables, counters, spectrum_shift=None):
    x = list(x)
    for stage in range(1, 9):
        span = 1 << (9 - stage)
        for group in range(0, POINTS, 2 * span):
            for m in range(span):
                i = group + m
                j = i + span
                a = x[i]
                b = x[j]
                x[i] = counters.word(chalf(cadd(a, b)))
                x[j] = counters.word(cround15(cmul(chalf(csub(a, b)), tables.twiddle(m << stage))))

    for i in range(0, POINTS, 2):
        j = i + 1
        a = x[i]
        b = x[j]
        x[i] = counters.word(chalf(cadd(a, b)))
        difference = chalf(csub(a, b))
        if spectrum_shift is None:
            x[j] = counters.word(difference)
        else:
            k = bitrev10(i)
            x[j] = counters.word(cround15(cmul(difference, tables.spectrum((k + HALF - spectrum_shift) % POINTS))))
    return x


# inverse transform

def inverse_stages(x, tables, counters, spectrum_shift):
    x = list(x)
    counters.stage = 0
    for i in range(0, POINTS, 2):
        j = i + 1
        k = bitrev10(i)
        u = counters.sat(cround15(cmul(x[i], tables.spectrum((k - spectrum_shift) % POINTS))))
        v = x[j]
        x[i] = counters.sat(cadd(u, v))
        x[j] = counters.sat(csub(u, v))

    for stage in range(1, 10):
        counters.stage = stage
        span = 1 << stage
        for group in range(0, POINTS, 2 * span):
            for m in range(span):
                i = group + m
                j = i + span
                u = x[i]
                v = counters.sat(cround15(cmul(x[j], conj(tables.twiddle(m << (9 - stage))))))
                if stage <= 4:
                    x[i] = counters.sat(cadd(u, v))
                    x[j] = counters.sat(csub(u, v))
                else:
                    x[i] = chalf(cadd(u, v))
                    x[j] = chalf(csub(u, v))
    for value in x:
        counters.largest_inverse = max(counters.largest_inverse, abs(value[0]), abs(value[1]))
    return x


# search

def lag_product(block_a, block_b, lag):
    y = []
    for n in range(POINTS):
        now = block_b[n]
        before = block_a[POINTS + n - lag] if n < lag else block_b[n - lag]
        y.append((now[0] * before[0] + now[1] * before[1], now[1] * before[0] - now[0] * before[1]))
    return y


def correlate(block_a, block_b, tables, rate, counters):
    x = forward_stage0(lag_product(block_a, block_b, tables.lag), tables, counters)
    x = forward_stages(x, tables, counters, spectrum_shift=rate)
    return inverse_stages(x, tables, counters, spectrum_shift=rate)


def surface_energy(value):
    return min((value[0] * value[0] + value[1] * value[1]) >> 4, (1 << 24) - 1)


def local_maxima(energies):
    peaks = []
    for i in range(POINTS):
        if energies[i] > energies[(i - 1) % POINTS] and energies[i] >= energies[(i + 1) % POINTS]:
            peaks.append((energies[i], i))
    peaks.sort(key=lambda peak: (-peak[0], peak[1]))
    return peaks[:8]


def peak_record(tag, rank, valid, rate, code_phase, energy):
    record = TYPE_PEAK << 60
    record |= (tag & 15) << 56
    record |= rank << 53
    record |= valid << 52
    record |= (rate & 0xFF) << 44
    record |= code_phase << 34
    record |= energy
    return record


def search(block_a, block_b, tables, first_rate, count, tag, counters=None):
    counters = counters or Counters()
    energies = [0] * POINTS
    rates = [0] * POINTS
    for step in range(count):
        rate = signed(first_rate + step, 8)
        output = correlate(block_a, block_b, tables, rate, counters)
        for i in range(POINTS):
            energy = surface_energy(output[i])
            if step == 0 or energy > energies[i]:
                energies[i] = energy
                rates[i] = rate

    for w in range(HALF):
        tables.srf[w] = energies[w] | ((rates[w] & 0xFF) << 24)
        tables.srf[w] |= (energies[w + HALF] | ((rates[w + HALF] & 0xFF) << 24)) << 32

    records = []
    peaks = local_maxima(energies)
    for rank in range(8):
        if rank < len(peaks):
            energy, code_phase = peaks[rank]
            records.append(peak_record(tag, rank, 1, rates[code_phase], code_phase, energy))
        else:
            records.append(peak_record(tag, rank, 0, 0, 0, 0))
    return records


# fit

def wiped_points(record, tables, offset, omega, alpha):
    points = []
    phase = 0
    for p in range(POINTS):
        z = (0, 0)
        for s in (2 * p, 2 * p + 1):
            chip = tables.chip((offset + s) % 4096)
            z = cadd(z, (chip * record[s][0], chip * record[s][1]))
        q = phase >> 22
        if q < HALF:
            rotation = tables.twiddle(q)
        else:
            twiddle = tables.twiddle(q - HALF)
            rotation = (-twiddle[0], -twiddle[1])
        points.append(cround9(cmul(z, rotation)))
        phase = (phase + omega) & 0xFFFFFFFF
        omega = (omega + alpha) & 0xFFFFFFFF
    return points


def cordic(x, y):
    z = 0
    if x < 0:
        x, y = -x, -y
        z = 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        z &= 0xFFFF
    return z


def slope_fit(angles):
    unwrapped = [0]
    for g in range(1, 8):
        unwrapped.append(unwrapped[-1] + signed(angles[g] - angles[g - 1], 16))
    total = sum((2 * g - 7) * unwrapped[g] for g in range(8))
    return signed((780 * total + (1 << 15)) >> 16, 16)


def fit_record(tag, doppler, slope, angle, energy):
    record = TYPE_FIT << 60
    record |= (tag & 15) << 56
    record |= doppler << 46
    record |= (slope & 0xFFFF) << 30
    record |= angle << 14
    record |= energy
    return record


def fit(block_a, block_b, tables, offset, rate, tag, counters=None, details=None):
    counters = counters or Counters()
    record = list(block_a) + list(block_b)
    omega = 0
    alpha = (signed(rate, 24) << 8) & 0xFFFFFFFF

    points = wiped_points(record, tables, offset, omega, alpha)
    x = forward_stage0(points, tables, counters)
    x = forward_stages(x, tables, counters)
    best_bin = 0
    best_energy = -1
    for k in range(HALF):
        for bin_index in (k, k + HALF):
            value = x[bitrev10(bin_index)]
            energy = value[0] * value[0] + value[1] * value[1]
            if energy > best_energy:
                best_bin = bin_index
                best_energy = energy

    points = wiped_points(record, tables, offset, (omega + (best_bin << 22)) & 0xFFFFFFFF, alpha)
    sums = []
    for g in range(8):
        segment = points[128 * g:128 * g + 128]
        sums.append((sum(v[0] for v in segment), sum(v[1] for v in segment)))
    angles = [cordic(re, im) for re, im in sums]
    slope = slope_fit(angles)

    if details is not None:
        details.update(doppler=best_bin, energy=best_energy, sums=sums, angles=angles, slope=slope)
    return fit_record(tag, best_bin, slope, angles[0], best_energy >> 17)


# commands

def search_command(tag, first_rate, count):
    return (OPCODE_SEARCH << 44) | ((tag & 15) << 40) | ((count & 0xFF) << 8) | (first_rate & 0xFF)


def fit_command(tag, offset, rate):
    command = (OPCODE_FIT << 44) | ((tag & 15) << 40)
    return command | ((rate & 0xFFFFFF) << 12) | (offset & 0xFFF)


def error_record(tag, code):
    return (TYPE_ERROR << 60) | ((tag & 15) << 56) | (code << 52)


class Engine:

    def __init__(self):
        self.tables = Tables()
        self.counters = []

    def write_register(self, address, data):
        self.tables.write(address, data)

    def command(self, command, stream):
        opcode = (command >> 44) & 15
        tag = (command >> 40) & 15
        counters = Counters()
        self.counters.append(counters)
        if opcode == OPCODE_SEARCH:
            count = (command >> 8) & 0xFF
            if count == 0:
                return [error_record(tag, ERROR_COUNT)]
            capture = [saturate_sample(next(stream)) for _ in range(2 * POINTS)]
            self.tables.store_block(0, capture[:POINTS])
            self.tables.store_block(1, capture[POINTS:])
            return search(self.tables.block(0), self.tables.block(1), self.tables, command & 0xFF, count, tag,
                          counters)
        if opcode == OPCODE_FIT:
            offset = command & 0xFFF
            rate = (command >> 12) & 0xFFFFFF
            return [fit(self.tables.block(0), self.tables.block(1), self.tables, offset, rate, tag, counters)]
        return [error_record(tag, ERROR_OPCODE)]


def decode_record(record):
    kind = record >> 60
    tag = (record >> 56) & 15
    if kind == TYPE_PEAK:
        return dict(type="peak", tag=tag, rank=(record >> 53) & 7, valid=(record >> 52) & 1,
                    rate=signed(record >> 44, 8), code_phase=(record >> 34) & 0x3FF, energy=record & 0xFFFFFF)
    if kind == TYPE_FIT:
        return dict(type="fit", tag=tag, doppler=(record >> 46) & 0x3FF, slope=signed(record >> 30, 16),
                    theta0=(record >> 14) & 0xFFFF, energy=record & 0x3FFF)
    return dict(type="error", tag=tag, code=(record >> 52) & 15)


# floating-point search

def search_float(block_a, block_b, code, lag, first_rate, count):
    x = numpy.array([complex(*s) for s in list(block_a) + list(block_b)])
    index = numpy.arange(POINTS)
    y = x[POINTS + index] * numpy.conj(x[POINTS + index - lag])
    spectrum = numpy.conj(numpy.fft.fft(numpy.array(product_code(code, lag), dtype=float)))
    spectrum = spectrum / numpy.max(numpy.abs(spectrum))
    transform = numpy.fft.fft(y)
    energies = numpy.zeros(POINTS)
    rates = numpy.zeros(POINTS, dtype=int)
    for step in range(count):
        rate = signed(first_rate + step, 8)
        output = numpy.fft.ifft(transform * numpy.roll(spectrum, rate))
        energy = numpy.abs(output) ** 2
        better = energy > energies if step else numpy.ones(POINTS, dtype=bool)
        energies[better] = energy[better]
        rates[better] = rate
    peaks = local_maxima(list(energies))
    return [(code_phase, int(rates[code_phase]), energy) for energy, code_phase in peaks]
