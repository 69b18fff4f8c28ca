import math
import random

from channel_tracker_model import (
    BINS, GRID_UNIT, MOD_BPSK, MOD_QAM16, MOD_QAM64, MOD_QPSK, OCCUPIED, QAM16_LEVEL,
    QAM64_LEVEL, THRESHOLD_GAIN, TRAINING_SIGN, USED_LLRS, decide, demap, sat12,
)

# peak of one part of a constellation point, in grid units
PEAK_LEVEL = {MOD_BPSK: 1, MOD_QPSK: 1, MOD_QAM16: 3, MOD_QAM64: 7}

# largest part of Y at the strongest bin before noise
FULL_SCALE = 1500


class Generator:
    """Random source built on random() alone, so the stream is the same on every Python 3."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def uniform(self, low=0.0, high=1.0):
        return low + (high - low) * self.random.random()

    def below(self, count):
        return min(int(self.random.random() * count), count - 1)

    def pick(self, values):
        return values[self.below(len(values))]

    def gauss(self):
        u = 1.0 - self.random.random()
        v = self.random.random()
        return math.sqrt(-2.0 * math.log(u)) * math.cos(2.0 * math.pi * v)

    def complex_gauss(self):
        return complex(self.gauss(), self.gauss()) / math.sqrt(2.0)

    def bits(self, count):
        return [self.below(2) for _ in range(count)]


class Channel:
    def __init__(self, taps, scale=None):
        self.taps = taps
        self.response = [
            sum(gain * complex(math.cos(2 * math.pi * k * delay / BINS),
                               -math.sin(2 * math.pi * k * delay / BINS))
                for delay, gain in taps)
            for k in range(BINS)
        ]
        # taps in units of Y when the scale is given
        peak = max(abs(self.response[k]) for k in OCCUPIED)
        self.scale = FULL_SCALE / peak if scale is None else scale

    def mean_power(self):
        return sum(abs(self.response[k]) ** 2 for k in OCCUPIED) / len(OCCUPIED)


def multipath_channel(generator, taps=6, max_delay=15, decay=4.0):
    delays = [0]
    while len(delays) < taps:
        delay = 1 + generator.below(max_delay)
        if delay not in delays:
            delays.append(delay)
    delays.sort()
    gains = [generator.complex_gauss() * math.exp(-delay / (2 * decay)) for delay in delays]
    norm = math.sqrt(sum(abs(g) ** 2 for g in gains))
    return Channel([(delay, gain / norm) for delay, gain in zip(delays, gains)])


def flat_channel():
    return Channel([(0, 1.0 + 0.0j)])


def rotated_channel(channel, radians):
    turn = complex(math.cos(radians), math.sin(radians))
    return Channel([(delay, gain * turn) for delay, gain in channel.taps])


def point_from_bits(bits, modulation):
    if modulation == MOD_BPSK:
        return (2 * bits[0] - 1, 0)
    if modulation == MOD_QPSK:
        return (2 * bits[0] - 1, 2 * bits[1] - 1)
    if modulation == MOD_QAM16:
        return (QAM16_LEVEL[tuple(bits[0:2])], QAM16_LEVEL[tuple(bits[2:4])])
    return (QAM64_LEVEL[tuple(bits[0:3])], QAM64_LEVEL[tuple(bits[3:6])])


def quantize_part(value):
    return min(max(math.floor(value + 0.5), -2048), 2047)


def quantize(value):
    return quantize_part(value.real), quantize_part(value.imag)


def received(generator, channel, k, x, snr_db):
    noise = 0
    if snr_db is not None:
        noise = generator.complex_gauss() * math.sqrt(channel.mean_power() / 10 ** (snr_db / 10))
    return quantize(channel.scale * (channel.response[k] * x + noise))


def training_symbol(generator, channel, snr_db):
    return [(k, received(generator, channel, k, TRAINING_SIGN[k], snr_db)) for k in OCCUPIED]


def data_symbol(generator, channel, modulation, snr_db, fixed=None):
    bins = []
    points = []
    for k in OCCUPIED:
        point = point_from_bits(generator.bits(USED_LLRS[modulation]), modulation)
        if fixed and k in fixed:
            point = fixed[k]
        x = complex(*point) * GRID_UNIT[modulation]
        bins.append((k, received(generator, channel, k, x, snr_db)))
        points.append(point)
    return bins, points


# bins near the demapper's decision boundaries

def boundary_levels(modulation, threshold):
    if modulation == MOD_QAM16:
        return [0, threshold]
    if modulation == MOD_QAM64:
        return [0, threshold, 2 * threshold, 3 * threshold]
    return [0]


def solve_part(first, second, target, guess):
    """Integers (a, b) near guess, within 12 bits, with first a + second b close to target."""
    swap = abs(second) > abs(first)
    if swap:
        first, second = second, first
        guess = (guess[1], guess[0])
    best = None
    for step in range(4000):
        other = guess[1] + (step + 1) // 2 * (1 if step % 2 else -1)
        if not -2048 <= other <= 2047:
            continue
        value = math.floor((target - second * other) / first + 0.5)
        if not -2048 <= value <= 2047:
            continue
        error = abs(first * value + second * other - target)
        if best is None or error < best[0]:
            best = (error, value, other)
        if error <= 2:
            break
    _, value, other = best
    return (other, value) if swap else (value, other)


def boundary_symbol(generator, estimate, modulation):
    """Data bins that put one part of Y conj(Hd) within 15 of a decision boundary."""
    bins = []
    for k in OCCUPIED:
        hd_real, hd_imag = estimate[k][0] >> 4, estimate[k][1] >> 4
        power = hd_real * hd_real + hd_imag * hd_imag
        if power == 0:
            bins.append((k, (generator.below(201) - 100, generator.below(201) - 100)))
            continue
        threshold = (power * THRESHOLD_GAIN[modulation]) >> 9
        level = generator.pick(boundary_levels(modulation, threshold))
        target = generator.pick([1, -1]) * level + generator.below(31) - 15

        # the other part is free, within the 12-bit range of Y
        reach = 1900 * math.sqrt(power)
        other = generator.uniform(-1.0, 1.0) * math.sqrt(max(reach * reach - target * target, 0.0)) / 2
        imaginary = generator.below(2) == 1
        z = complex(other, target) if imaginary else complex(target, other)
        y = z * complex(hd_real, hd_imag) / power
        guess = (math.floor(y.real + 0.5), math.floor(y.imag + 0.5))

        # zr = Yr Hr + Yq Hq and zi = Yq Hr - Yr Hq
        if imaginary:
            y_pair = solve_part(-hd_imag, hd_real, target, guess)
        else:
            y_pair = solve_part(hd_real, hd_imag, target, guess)
        bins.append((k, y_pair))
    return bins


# bins with a given weakest LLR

def axis_weakest(x, t, settings):
    """Weakest scaled LLR of one axis, with x the real or imaginary part of Y conj(Hd)."""
    if settings.modulation in (MOD_BPSK, MOD_QPSK):
        raw = [x]
    elif settings.modulation == MOD_QAM16:
        raw = [x, t - abs(x)]
    else:
        raw = [x, 2 * t - abs(x), t - abs(abs(x) - 2 * t)]
    scaled = [min(max((sat12(v >> settings.llr_shift) * settings.llr_mult) >> 4, -15), 15) for v in raw]
    return min(abs(v) for v in scaled)


def weakest_symbol(generator, estimate, settings, targets, tries=200):
    """Data bins whose weakest used LLR, demapped with the estimate, is targets[k] on bin k.

    Each axis of Y conj(Hd) is scanned for values whose LLRs give the target, Y is solved from a
    pair of them, and the rounded Y and its neighbours are checked with the demapper itself.
    """
    bins = []
    neighbours = sorted(((a, b) for a in range(-3, 4) for b in range(-3, 4)),
                        key=lambda step: step[0] * step[0] + step[1] * step[1])
    for k in OCCUPIED:
        target = targets[k]
        hd = complex(estimate[k][0] >> 4, estimate[k][1] >> 4)
        power = int(hd.real * hd.real + hd.imag * hd.imag)
        if power == 0:
            raise ValueError(f"bin {k} has a zero estimate")
        t = (power * THRESHOLD_GAIN[settings.modulation]) >> 9
        # only values near a decision boundary give an LLR below the clamp
        width = (256 // max(settings.llr_mult, 1) + 2) << settings.llr_shift
        step = max(1, (1 << settings.llr_shift) // 2)
        levels = {MOD_QAM16: 1, MOD_QAM64: 3}.get(settings.modulation, 0)
        scan = sorted({x for level in range(-levels, levels + 1)
                       for x in range(level * t - width, level * t + width + 1, step)})
        exact = [x for x in scan if axis_weakest(x, t, settings) == target]
        above = [x for x in scan if axis_weakest(x, t, settings) >= target]
        found = None
        for _ in range(tries if exact else 0):
            if settings.modulation == MOD_BPSK:
                z = complex(generator.pick(exact), generator.pick(scan))
            elif generator.below(2):
                z = complex(generator.pick(exact), generator.pick(above))
            else:
                z = complex(generator.pick(above), generator.pick(exact))
            guess = z * hd / power
            for a, b in neighbours:
                y = quantize(guess + complex(a, b))
                if decide(demap(y, estimate[k], settings), settings.modulation)[1] == target:
                    found = y
                    break
            if found:
                break
        if found is None:
            raise ValueError(f"no bin {k} with weakest LLR {target}")
        bins.append((k, found))
    return bins


# estimates that grow to the 16-bit limit

def full_scale_training(sign):
    return [(k, (sign * 2047 * TRAINING_SIGN[k], 0)) for k in OCCUPIED]


def inner_point_symbol(estimate):
    """Largest bins that a 64-QAM context still decides as the inner point 1+1j."""
    bins = []
    for k in OCCUPIED:
        hd_real, hd_imag = estimate[k][0] >> 4, estimate[k][1] >> 4
        power = hd_real * hd_real + hd_imag * hd_imag
        threshold = (power * THRESHOLD_GAIN[MOD_QAM64]) >> 9
        y = complex(0.9 * threshold, 0.9 * threshold) * complex(hd_real, hd_imag) / max(power, 1)
        bins.append((k, (quantize_part(y.real), quantize_part(y.imag))))
    return bins


def estimate_error(estimate, channel):
    # relative to the rms of the true channel
    error = 0.0
    power = 0.0
    for k in OCCUPIED:
        true = channel.response[k] * channel.scale * 4
        error += abs(complex(*estimate[k]) - true) ** 2
        power += abs(true) ** 2
    return math.sqrt(error / power)


def llr_shift_for(channel, modulation):
    # one grid unit of a median bin near 8 LLR steps
    magnitudes = sorted(abs(channel.response[k]) * channel.scale for k in OCCUPIED)
    median = magnitudes[len(magnitudes) // 2]
    grid = median * median / 4 * GRID_UNIT[modulation]
    shift = 0
    while shift < 15 and grid / (1 << (shift + 1)) >= 8:
        shift += 1
    return shift
