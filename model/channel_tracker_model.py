import math
from dataclasses import dataclass

CONTEXTS = 4
BINS = 64

OCCUPIED = [k for k in range(BINS) if 1 <= k <= 26 or k >= 38]
NULL_WORDS = [k for k in range(BINS) if not (1 <= k <= 26 or k >= 38)]

# L-LTF of IEEE Std 802.11 clause 17, subcarriers -26 to 26
LTF_SUBCARRIERS = [
    1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
    0,
    1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1,
]
TRAINING_SIGN = [0] * BINS
for _subcarrier in range(-26, 27):
    TRAINING_SIGN[_subcarrier % BINS] = LTF_SUBCARRIERS[_subcarrier + 26]

MOD_BPSK = 0
MOD_QPSK = 1
MOD_QAM16 = 2
MOD_QAM64 = 3

USED_LLRS = {MOD_BPSK: 1, MOD_QPSK: 2, MOD_QAM16: 4, MOD_QAM64: 6}
GRID_UNIT = {
    MOD_BPSK: 1.0,
    MOD_QPSK: 1 / math.sqrt(2),
    MOD_QAM16: 1 / math.sqrt(10),
    MOD_QAM64: 1 / math.sqrt(42),
}
THRESHOLD_GAIN = {MOD_BPSK: 0, MOD_QPSK: 0, MOD_QAM16: 1295, MOD_QAM64: 632}

# gray maps, bits msb first
QAM16_LEVEL = {(0, 0): -3, (0, 1): -1, (1, 1): 1, (1, 0): 3}
QAM64_LEVEL = {
    (0, 0, 0): -7, (0, 0, 1): -5, (0, 1, 1): -3, (0, 1, 0): -1,
    (1, 1, 0): 1, (1, 1, 1): 3, (1, 0, 1): 5, (1, 0, 0): 7,
}


def round_half_up(value):
    return math.floor(value + 0.5)


def shift_half_even(value, bits):
    """value / 2**bits rounded to the nearest integer, ties to even."""
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def sat12(value):
    return saturate(value, 12)


def bitrev6(value):
    result = 0
    for bit in range(6):
        if value & (1 << bit):
            result |= 1 << (5 - bit)
    return result


TWIDDLE_COS = [round_half_up(4096 * math.cos(2 * math.pi * m / 64)) for m in range(32)]
TWIDDLE_SIN = [round_half_up(4096 * math.sin(2 * math.pi * m / 64)) for m in range(32)]


def decided_power_values(modulation):
    if modulation == MOD_BPSK:
        return [1]
    if modulation == MOD_QPSK:
        return [2]
    levels = [1, 3] if modulation == MOD_QAM16 else [1, 3, 5, 7]
    return sorted({a * a + b * b for a in levels for b in levels})


RECIPROCAL = {
    (modulation, power): round_half_up(1024 / (GRID_UNIT[modulation] * power))
    for modulation in USED_LLRS
    for power in decided_power_values(modulation)
}


# arithmetic units

def demap(y, h, settings, locked=True, unoccupied=False):
    if not locked or unoccupied:
        return [0] * 6
    y_real, y_imag = y
    hd_real = h[0] >> 4
    hd_imag = h[1] >> 4
    z_real = y_real * hd_real + y_imag * hd_imag
    z_imag = y_imag * hd_real - y_real * hd_imag
    power = hd_real * hd_real + hd_imag * hd_imag
    t = (power * THRESHOLD_GAIN[settings.modulation]) >> 9

    modulation = settings.modulation
    if modulation == MOD_BPSK:
        raw = [z_real]
    elif modulation == MOD_QPSK:
        raw = [z_real, z_imag]
    elif modulation == MOD_QAM16:
        raw = [z_real, t - abs(z_real), z_imag, t - abs(z_imag)]
    else:
        raw = [
            z_real, 2 * t - abs(z_real), t - abs(abs(z_real) - 2 * t),
            z_imag, 2 * t - abs(z_imag), t - abs(abs(z_imag) - 2 * t),
        ]

    llrs = []
    for value in raw:
        scaled = sat12(value >> settings.llr_shift)
        llrs.append(min(max((scaled * settings.llr_mult) >> 4, -15), 15))
    return llrs + [0] * (6 - len(llrs))


def decide(llrs, modulation):
    used = llrs[:USED_LLRS[modulation]]
    bits = [1 if value >= 0 else 0 for value in used]
    weakest = min(abs(value) for value in used)
    if modulation == MOD_BPSK:
        point = (2 * bits[0] - 1, 0)
    elif modulation == MOD_QPSK:
        point = (2 * bits[0] - 1, 2 * bits[1] - 1)
    elif modulation == MOD_QAM16:
        point = (QAM16_LEVEL[tuple(bits[0:2])], QAM16_LEVEL[tuple(bits[2:4])])
    else:
        point = (QAM64_LEVEL[tuple(bits[0:3])], QAM64_LEVEL[tuple(bits[3:6])])
    return point, weakest


def least_squares(y, point, modulation):
    d_real, d_imag = point
    c_real = y[0] * d_real + y[1] * d_imag
    c_imag = y[1] * d_real - y[0] * d_imag
    reciprocal = RECIPROCAL[(modulation, d_real * d_real + d_imag * d_imag)]
    return (sat16((c_real * reciprocal) >> 8), sat16((c_imag * reciprocal) >> 8))


def inverse_transform(words, half_even=True, product_half_even=None):
    """Release 1.2 rounds the inverse sum and product half to even; earlier releases
    round them half up (half_even=False). product_half_even sets the product alone."""
    if product_half_even is None:
        product_half_even = half_even
    real = [w[0] for w in words]
    imag = [w[1] for w in words]
    for stage in range(6):
        distance = 32 >> stage
        for i in range(BINS):
            if i & distance:
                continue
            m = (i % distance) << stage
            cos, sin = TWIDDLE_COS[m], TWIDDLE_SIN[m]
            j = i + distance
            diff_real = real[i] - real[j]
            diff_imag = imag[i] - imag[j]
            if half_even:
                real[i] = shift_half_even(real[i] + real[j], 1)
                imag[i] = shift_half_even(imag[i] + imag[j], 1)
            else:
                real[i] = (real[i] + real[j] + 1) >> 1
                imag[i] = (imag[i] + imag[j] + 1) >> 1
            if product_half_even:
                real[j] = sat16(shift_half_even(diff_real * cos - diff_imag * sin, 13))
                imag[j] = sat16(shift_half_even(diff_real * sin + diff_imag * cos, 13))
            else:
                real[j] = sat16((diff_real * cos - diff_imag * sin + 4096) >> 13)
                imag[j] = sat16((diff_real * sin + diff_imag * cos + 4096) >> 13)
    return list(zip(real, imag))


def forward_transform(words, trunc_length=64):
    real = [w[0] for w in words]
    imag = [w[1] for w in words]

    # truncation acts on the reads of stage 0 only
    for a in range(BINS):
        if bitrev6(a) >= trunc_length:
            real[a] = 0
            imag[a] = 0

    for stage in range(6):
        distance = 1 << stage
        for i in range(BINS):
            if i & distance:
                continue
            m = (bitrev6(i) % (32 >> stage)) << stage
            cos, sin = TWIDDLE_COS[m], TWIDDLE_SIN[m]
            j = i + distance
            diff_real = real[i] - real[j]
            diff_imag = imag[i] - imag[j]
            real[i] = sat16(real[i] + real[j])
            imag[i] = sat16(imag[i] + imag[j])
            real[j] = sat16((diff_real * cos + diff_imag * sin + 2048) >> 12)
            imag[j] = sat16((diff_imag * cos - diff_real * sin + 2048) >> 12)
    return list(zip(real, imag))


def fill_null_words(region):
    first, last = region[1], region[63]
    region[0] = ((first[0] + last[0]) >> 1, (first[1] + last[1]) >> 1)
    for k in range(27, 33):
        region[k] = region[26]
    for k in range(33, 38):
        region[k] = region[38]


def smooth(old, result, weight):
    return tuple(
        sat16(h + (((r - h) * (weight + 1) + 8) >> 4)) for h, r in zip(old, result)
    )


# register file

ADDRESS_ENABLE = 0x000
ADDRESS_UPDATE = 0x004
ADDRESS_CONTEXT = 0x010
ADDRESS_STATUS = 0x020
ADDRESS_STATUS_LIVE = 0x024

WRITE_MASK = {
    ADDRESS_ENABLE: 0x0000000F,
    ADDRESS_UPDATE: 0x00FF7F0F,
    ADDRESS_CONTEXT + 0: 0x000F3FF3,
    ADDRESS_CONTEXT + 4: 0x000F3FF3,
    ADDRESS_CONTEXT + 8: 0x000F3FF3,
    ADDRESS_CONTEXT + 12: 0x000F3FF3,
}
RESET_VALUE = {
    ADDRESS_ENABLE: 0x00000000,
    ADDRESS_UPDATE: 0x00201003,
    ADDRESS_CONTEXT + 0: 0x000A1041,
    ADDRESS_CONTEXT + 4: 0x000A1041,
    ADDRESS_CONTEXT + 8: 0x000A1041,
    ADDRESS_CONTEXT + 12: 0x000A1041,
}

# a write reaches the core within 12 clk plus 4 pclk cycles
SETTLE_CYCLES = 60

# a bin offered within this many waited cycles of an APB reset's release is accepted on the old
# copy, since the copy of the reset values is sent two pclk edges after the release and takes at
# least four clk edges to reach the core
RELEASE_BIN_CYCLES = 3

# a training update raises locked_event this many cycles after its last bin without
# contention, and never sooner
LOCK_CYCLES = 341


def context_word(modulation, threshold, llr_mult, llr_shift):
    return (modulation & 3) | (threshold & 15) << 4 | (llr_mult & 63) << 8 | (llr_shift & 15) << 16


def update_word(weight, trunc_length, stale_limit):
    return (weight & 15) | (trunc_length & 127) << 8 | (stale_limit & 255) << 16


@dataclass(frozen=True)
class SymbolSettings:
    enabled: bool
    modulation: int
    threshold: int
    llr_mult: int
    llr_shift: int
    weight: int
    trunc_length: int
    stale_limit: int


class ScriptError(Exception):
    pass


class OpenSymbol:
    def __init__(self, settings, training, locked):
        self.settings = settings
        self.training = training
        self.locked = locked
        self.indices = []
        self.flags = []
        self.highest = -1
        self.loads = {}


class ContextState:
    def __init__(self):
        # power-up contents are unknown, None catches any use before training
        self.estimate = [None] * BINS
        self.region = [None] * BINS
        self.reliability = [None] * BINS
        self.age = [None] * BINS
        self.locked = False
        self.symbol = None
        self.symbols_closed = 0


RELEASES = ("1.0.1", "1.1", "1.2")


class ChannelTrackerModel:
    def __init__(self, zero_null_words=False, release="1.2"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.zero_null_words = zero_null_words
        self.release = release
        self.strict_threshold = release != "1.0.1"
        # release 1.2: the inverse transform rounds half to even, and a symbol keeps the lock of its first bin
        self.half_even_inverse = release == "1.2"
        self.half_even_product = self.half_even_inverse
        self.symbol_lock = release == "1.2"
        self.contexts = [ContextState() for _ in range(CONTEXTS)]
        self.registers = dict(RESET_VALUE)
        self.expected = []
        self.updates = []
        self.core_resets = 0

        # status, with the locked event kept both ways it can be read
        self.status_error = 0
        self.status_stale = 0
        self.status_locked_any = 0
        self.status_locked_first = 0
        self.status_unknown = 0

        # the core's configuration copy while the APB side is held in reset
        self.core_copy = None
        self.cycles_since_write = None

        # cycles waited since an APB reset was released with a bin still to come on the old copy
        self.release_cycles = None

        # training locks still to come, as (cycles left, first lock), counted through waits alone
        self.lock_countdown = [None] * CONTEXTS

    # settings

    def settings(self, context):
        registers = self.registers if self.core_copy is None else self.core_copy
        enable = registers[ADDRESS_ENABLE]
        update = registers[ADDRESS_UPDATE]
        word = registers[ADDRESS_CONTEXT + 4 * context]
        return SymbolSettings(
            enabled=bool(enable >> context & 1),
            modulation=word & 3,
            threshold=word >> 4 & 15,
            llr_mult=word >> 8 & 63,
            llr_shift=word >> 16 & 15,
            weight=update & 15,
            trunc_length=update >> 8 & 127,
            stale_limit=update >> 16 & 255,
        )

    def _apply_enable(self):
        enable = self.registers[ADDRESS_ENABLE]
        for context, state in enumerate(self.contexts):
            if not enable >> context & 1:
                state.locked = False

    # script commands

    def untimed(self):
        if self.release_cycles is not None:
            raise ScriptError("only waits may come between an APB reset's release and the bin that follows it")
        self.lock_countdown = [None] * CONTEXTS

    def write(self, address, data):
        self.untimed()
        if self.core_copy is not None:
            raise ScriptError("register write while the APB side is in reset")
        address &= 0xFFC
        if address == ADDRESS_STATUS:
            clear = data & 0xFFF
            self.status_error &= ~clear & 0xF
            self.status_stale &= ~(clear >> 4) & 0xF
            self.status_locked_any &= ~(clear >> 8) & 0xF
            self.status_locked_first &= ~(clear >> 8) & 0xF
            self.status_unknown &= ~clear
            return True
        if address not in WRITE_MASK:
            return False
        self.registers[address] = data & WRITE_MASK[address]
        self.cycles_since_write = 0
        if address == ADDRESS_ENABLE:
            self._apply_enable()
        return True

    def read(self, address):
        """Return (value, known bits), or None for an access that errors."""
        self.untimed()
        if self.core_copy is not None:
            raise ScriptError("register read while the APB side is in reset")
        address &= 0xFFC
        if address in WRITE_MASK:
            return self.registers[address], 0xFFFFFFFF
        if address == ADDRESS_STATUS:
            value = (
                self.status_error
                | self.status_stale << 4
                | self.status_locked_any << 8
            )
            ambiguous = (self.status_locked_any ^ self.status_locked_first) << 8
            return value, 0xFFFFFFFF & ~(self.status_unknown | ambiguous)
        if address == ADDRESS_STATUS_LIVE:
            value = sum(1 << c for c, state in enumerate(self.contexts) if state.locked)
            return value, 0xFFFFFFFF
        return None

    def wait(self, cycles):
        if self.release_cycles is not None:
            self.release_cycles += cycles
            if self.release_cycles > RELEASE_BIN_CYCLES:
                raise ScriptError("the copy after an APB reset's release may arrive before the next bin")
        if self.cycles_since_write is not None:
            self.cycles_since_write += cycles
        for context, pending in enumerate(self.lock_countdown):
            if pending is not None:
                left = pending[0] - cycles
                self.lock_countdown[context] = (left, pending[1]) if left > 0 else None

    def drain(self):
        self.untimed()
        if self.cycles_since_write is not None:
            self.cycles_since_write += 600

    def core_reset(self, cycles):
        self.untimed()
        self.core_resets += 1
        self.expected.append(("mark", self.core_resets))
        for state in self.contexts:
            state.locked = False
            state.symbol = None

        # events near the reset may be lost or may still arrive
        self.status_unknown = 0xFFF

    def apb_reset(self, cycles):
        self.apb_reset_start()
        self.apb_reset_end()

    def apb_reset_start(self):
        if self.core_copy is not None:
            raise ScriptError("APB reset started twice")
        self.core_copy = self.registers
        self.registers = dict(RESET_VALUE)
        self.status_error = 0
        self.status_stale = 0
        self.status_locked_any = 0
        self.status_locked_first = 0
        self.status_unknown = 0xFFF

        # a lock that comes after the assertion stays in the core and is delivered after the release
        for context, pending in enumerate(self.lock_countdown):
            if pending is not None:
                if pending[1]:
                    self.status_locked_first |= 1 << context
                self.status_locked_any |= 1 << context
                self._raise_event(1 << (8 + context))
        self.untimed()

    def apb_reset_end(self):
        """The core keeps its copy until the first copy after the release."""
        if self.core_copy is None:
            raise ScriptError("APB reset ended without a start")
        self.untimed()
        self._copy_after_release()

    def apb_reset_release(self):
        """Release without waiting, so that the next bin is accepted on the old copy."""
        if self.core_copy is None:
            raise ScriptError("APB reset released without a start")
        self.untimed()
        self.release_cycles = 0

    def _copy_after_release(self):
        self.core_copy = None
        self._apply_enable()
        self.cycles_since_write = 0

    def _raise_event(self, bit):
        # an event raised after a reset is delivered, whatever the bit held before
        self.status_unknown &= ~bit

    def bin(self, context, index, training, last, i, q):
        if self.release_cycles is None:
            self._bin(context, index, training, last, i, q)
            return

        # the bin after a release opens a symbol on the old copy, and the reset values follow
        if self.contexts[context].symbol is not None:
            raise ScriptError("the bin after an APB reset's release must open a symbol")
        self.release_cycles = None
        self._bin(context, index, training, last, i, q)
        self._copy_after_release()

    def _bin(self, context, index, training, last, i, q):
        if not (0 <= context < CONTEXTS and 0 <= index < BINS):
            raise ScriptError("bin out of range")
        if not (-2048 <= i <= 2047 and -2048 <= q <= 2047):
            raise ScriptError("sample out of range")
        state = self.contexts[context]
        self.untimed()

        # settings snapshot at the first bin
        if state.symbol is None:
            if self.cycles_since_write is not None and self.cycles_since_write < SETTLE_CYCLES:
                raise ScriptError("first bin sent before a register write has settled")
            settings = self.settings(context)
            state.symbol = OpenSymbol(settings, bool(training), state.locked)
        symbol = state.symbol
        settings = symbol.settings
        if not settings.enabled:
            if last:
                state.symbol = None
            return

        # marks
        out_of_order = index <= symbol.highest
        unoccupied = index not in OCCUPIED_SET
        symbol.highest = max(symbol.highest, index)
        symbol.indices.append(index)
        symbol.flags.append(bool(training))
        marked = out_of_order or unoccupied

        y = (i, q)
        if training:
            if not marked:
                sign = TRAINING_SIGN[index]
                symbol.loads[index] = (4 * sign * i, 4 * sign * q)
                state.reliability[index] = 15
                state.age[index] = 0
        else:
            locked = symbol.locked if self.symbol_lock else state.locked
            llrs = demap(y, state.estimate[index], settings, locked, unoccupied)
            self.expected.append(("llr", context, index, int(bool(last)), llrs))
            if locked and not marked:
                self._gate(context, state, symbol, index, y, llrs)

        if last:
            self._close(context, state, symbol)

    # gate and update

    def accepts(self, weakest, threshold):
        # release 1.0.1 accepts a data bin at the threshold, release 1.1 only above it
        return weakest > threshold if self.strict_threshold else weakest >= threshold

    def _gate(self, context, state, symbol, index, y, llrs):
        settings = symbol.settings
        point, weakest = decide(llrs, settings.modulation)
        if state.age[index] is None:
            raise ScriptError("reliability read before training")
        if self.accepts(weakest, settings.threshold):
            value = least_squares(y, point, settings.modulation)
            age = 0
        else:
            value = state.estimate[index]
            age = min(state.age[index] + 1, 255)
        state.reliability[index] = weakest
        state.age[index] = age
        if settings.stale_limit != 0 and age == settings.stale_limit:
            self.status_stale |= 1 << context
            self._raise_event(1 << (4 + context))
        symbol.loads[index] = value

    def _close(self, context, state, symbol):
        state.symbol = None
        state.symbols_closed += 1
        well_formed = symbol.indices == OCCUPIED and all(
            flag == symbol.training for flag in symbol.flags
        )
        if not well_formed:
            self.status_error |= 1 << context
            self._raise_event(1 << context)
            return
        if not (symbol.training or self.symbol_lock or symbol.locked == state.locked):
            raise ScriptError("a disable met a symbol in flight, whose update this release leaves undefined")
        if symbol.training or symbol.locked:
            self._update(context, state, symbol)

    def _update(self, context, state, symbol):
        settings = symbol.settings
        region = list(state.region)
        for k in OCCUPIED:
            region[k] = symbol.loads[k]
        if self.zero_null_words:
            for k in NULL_WORDS:
                region[k] = (0, 0)
        elif symbol.training:
            fill_null_words(region)
        if any(word is None for word in region):
            raise ScriptError("transform region used before training")

        words = inverse_transform(region, self.half_even_inverse, self.half_even_product)
        result = forward_transform(words, settings.trunc_length)
        state.region = result
        for k in OCCUPIED:
            if symbol.training:
                state.estimate[k] = result[k]
            else:
                state.estimate[k] = smooth(state.estimate[k], result[k], settings.weight)

        if symbol.training:
            self.lock_countdown[context] = (LOCK_CYCLES, not state.locked)
            if not state.locked:
                self.status_locked_first |= 1 << context
            self.status_locked_any |= 1 << context
            self._raise_event(1 << (8 + context))
            state.locked = True
        self.updates.append((context, bool(symbol.training), list(state.estimate)))

    # script text

    def run_script(self, text):
        """Execute a script and return the reads whose data or mask disagree."""
        mismatches = []
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            command, arguments = fields[0], fields[1:]
            if command == "bin":
                self.bin(*(int(a) for a in arguments))
            elif command == "write":
                self.write(int(arguments[0], 16), int(arguments[1], 16))
            elif command == "read":
                address, data, mask = (int(a, 16) for a in arguments)
                result = self.read(address)
                if result is None or mask & ~result[1] or (result[0] & mask) != data:
                    mismatches.append(number)
            elif command == "readerr":
                if self.read(int(arguments[0], 16)) is not None:
                    mismatches.append(number)
            elif command == "wait":
                self.wait(int(arguments[0]))
            elif command == "drain":
                self.drain()
            elif command == "core_reset":
                self.core_reset(int(arguments[0]))
            elif command == "apb_reset":
                self.apb_reset(int(arguments[0]))
            elif command == "apb_reset_start":
                self.apb_reset_start()
            elif command == "apb_reset_end":
                self.apb_reset_end()
            elif command == "apb_reset_release":
                self.apb_reset_release()
            elif command in ("llr_hold", "llr_release"):
                self.untimed()
            elif command in ("figure_start", "figure_end", "order"):
                pass
            else:
                raise ScriptError(f"line {number}: unknown command {command}")
        return mismatches

    def expected_lines(self):
        lines = []
        for record in self.expected:
            if record[0] == "mark":
                lines.append(f"mark {record[1]}")
            else:
                _, context, index, last, llrs = record
                lines.append(f"llr {context} {index} {last} " + " ".join(str(v) for v in llrs))
        return lines


OCCUPIED_SET = frozenset(OCCUPIED)
