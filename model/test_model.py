import math
import os
import re

import numpy as np
import pytest

import json

import make_cases
from channel_tracker_model import (
    BINS, GRID_UNIT, LOCK_CYCLES, MOD_BPSK, MOD_QAM16, MOD_QAM64, MOD_QPSK, OCCUPIED, RECIPROCAL,
    RELEASE_BIN_CYCLES, RELEASES, THRESHOLD_GAIN, TRAINING_SIGN, TWIDDLE_COS, TWIDDLE_SIN,
    ChannelTrackerModel, ScriptError, bitrev6, context_word, decide, demap, forward_transform,
    inverse_transform, update_word,
)
from stimulus import (
    Channel, Generator, data_symbol, estimate_error, flat_channel, llr_shift_for, multipath_channel,
    quantize, rotated_channel, training_symbol, weakest_symbol,
)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# R1 bound: rms error of the stored estimate against the true channel, relative to its rms
R1_BOUND_DB = -20.0
R1_WINDOW = range(20, 49)
R1_SEEDS = range(1, 9)


def decibels(ratio):
    return 20 * math.log10(ratio)


def as_complex(words):
    return np.array([complex(*w) for w in words])


def trained_model(channel, generator, modulation, snr_db, zero_null_words=False,
                  threshold=4, llr_mult=16, weight=3, trunc_length=16, release="1.2"):
    model = ChannelTrackerModel(zero_null_words=zero_null_words, release=release)
    shift = llr_shift_for(channel, modulation)
    model.write(0x010, context_word(modulation, threshold, llr_mult, shift))
    model.write(0x004, update_word(weight, trunc_length, 0))
    model.write(0x000, 0x1)
    model.wait(60)
    for k, (i, q) in training_symbol(generator, channel, snr_db):
        model.bin(0, k, 1, int(k == 63), i, q)
    return model


def send_data(model, channel, generator, modulation, snr_db):
    bins, points = data_symbol(generator, channel, modulation, snr_db)
    send_bins(model, bins)
    return points


def send_bins(model, bins):
    for k, (i, q) in bins:
        model.bin(0, k, 0, int(k == 63), i, q)


# constants

def test_constants_match_the_package():
    text = open(os.path.join(REPOSITORY, "rtl", "channel_tracker_pkg.sv")).read()
    match = re.search(r"TRAINING_POSITIVE\s*=\s*64'b([01_]+)", text)
    positive = int(match.group(1).replace("_", ""), 2)
    for k in OCCUPIED:
        assert (positive >> k & 1) == (TRAINING_SIGN[k] > 0)
    assert all(TRAINING_SIGN[k] == 0 for k in range(BINS) if k not in OCCUPIED)


def test_twiddles_match_the_rtl_table_generator():
    import twiddle_table
    for m in range(32):
        assert twiddle_table.cosine(m) == TWIDDLE_COS[m]
        assert twiddle_table.sine(m) == TWIDDLE_SIN[m]


def test_gain_and_reciprocal_tables():
    assert THRESHOLD_GAIN[MOD_QAM16] == round(4096 * GRID_UNIT[MOD_QAM16])
    assert THRESHOLD_GAIN[MOD_QAM64] == round(4096 * GRID_UNIT[MOD_QAM64])
    assert len(RECIPROCAL) == 14
    assert RECIPROCAL[(MOD_QPSK, 2)] == round(1024 / (GRID_UNIT[MOD_QPSK] * 2))


# (1) transforms against numpy

def test_inverse_transform_matches_fft():
    generator = Generator(11)
    worst = 0.0
    for _ in range(200):
        words = [(generator.below(32001) - 16000, generator.below(32001) - 16000)
                 for _ in range(BINS)]
        result = inverse_transform(words)
        taps = as_complex([result[bitrev6(n)] for n in range(BINS)])
        worst = max(worst, np.max(np.abs(taps - np.fft.ifft(as_complex(words)))))
    print(f"inverse transform worst error {worst:.2f} LSB")
    assert worst <= 4.0


def test_forward_transform_matches_fft():
    generator = Generator(12)
    worst = 0.0
    for _ in range(200):
        taps = [(generator.below(701) - 350, generator.below(701) - 350) for _ in range(BINS)]
        result = forward_transform([taps[bitrev6(a)] for a in range(BINS)])
        worst = max(worst, np.max(np.abs(as_complex(result) - np.fft.fft(as_complex(taps)))))
    print(f"forward transform worst error {worst:.2f} LSB")
    assert worst <= 12.0


def test_truncation_zeroes_late_taps():
    generator = Generator(13)
    taps = [(generator.below(701) - 350, generator.below(701) - 350) for _ in range(BINS)]
    for length in (0, 1, 16, 40, 64, 127):
        kept = [tap if n < length else (0, 0) for n, tap in enumerate(taps)]
        truncated = forward_transform([taps[bitrev6(a)] for a in range(BINS)], length)
        full = forward_transform([kept[bitrev6(a)] for a in range(BINS)], 64)
        assert truncated == full


# (2) R1: six-tap channel, edge-copied null words against zero-loaded ones

def r1_errors(seed, zero_null_words):
    generator = Generator(seed)
    channel = multipath_channel(generator)
    model = trained_model(channel, generator, MOD_QAM16, 30.0, zero_null_words)
    errors = [estimate_error(model.contexts[0].estimate, channel)]
    for _ in range(max(R1_WINDOW)):
        send_data(model, channel, generator, MOD_QAM16, 30.0)
        errors.append(estimate_error(model.contexts[0].estimate, channel))
    return errors


@pytest.mark.parametrize("seed", R1_SEEDS)
def test_r1_estimate_error_bound(seed):
    edge = r1_errors(seed, False)
    zero = r1_errors(seed, True)
    edge_worst = decibels(max(edge[n] for n in R1_WINDOW))
    zero_worst = decibels(max(zero[n] for n in R1_WINDOW))
    print(f"seed {seed}: after training {decibels(edge[0]):.1f} dB, "
          f"symbols {min(R1_WINDOW)} to {max(R1_WINDOW)} worst {edge_worst:.1f} dB, "
          f"last {decibels(edge[-1]):.1f} dB, zero-loaded nulls worst {zero_worst:.1f} dB")
    assert edge_worst < R1_BOUND_DB
    assert zero_worst > R1_BOUND_DB


# (3) flat channel, noiseless, L = 16

def test_flat_channel_band_edges():
    channel = flat_channel()
    generator = Generator(14)
    model = trained_model(channel, generator, MOD_QAM16, None)
    estimate = model.contexts[0].estimate
    reference = 4 * channel.scale
    for k in (1, 26, 38, 63):
        assert abs(complex(*estimate[k]) / reference - 1) < 0.001

    y = quantize(channel.scale * complex(3, 3) * GRID_UNIT[MOD_QAM16])
    llrs = demap(y, estimate[26], model.settings(0))
    point, weakest = decide(llrs, MOD_QAM16)
    assert point == (3, 3)
    assert weakest >= 4

    zero = trained_model(channel, Generator(14), MOD_QAM16, None, zero_null_words=True)
    rotation = math.degrees(np.angle(complex(*zero.contexts[0].estimate[26])))
    print(f"zero-loaded nulls rotate bin 26 by {rotation:.1f} degrees")
    assert abs(rotation) > 30


def test_flat_channel_rejected_symbols_do_not_drift():
    channel = flat_channel()
    generator = Generator(15)
    model = trained_model(channel, generator, MOD_QAM16, None, llr_mult=0)
    reference = 4 * channel.scale
    for _ in range(200):
        send_data(model, channel, generator, MOD_QAM16, 30.0)
    worst = max(abs(complex(*model.contexts[0].estimate[k]) / reference - 1) for k in OCCUPIED)
    print(f"flat channel after 200 rejected symbols, worst bin off by {worst:.4f}")
    assert worst < 0.01


# (4) known channel, every modulation

@pytest.mark.parametrize("modulation", [MOD_BPSK, MOD_QPSK, MOD_QAM16, MOD_QAM64])
def test_estimate_converges_to_known_channel(modulation):
    generator = Generator(20 + modulation)
    channel = multipath_channel(generator)
    model = trained_model(channel, generator, modulation, 15.0)
    start = estimate_error(model.contexts[0].estimate, channel)
    for _ in range(40):
        send_data(model, channel, generator, modulation, 33.0)
    end = estimate_error(model.contexts[0].estimate, channel)
    print(f"modulation {modulation}: {decibels(start):.1f} dB after training at 15 dB, "
          f"{decibels(end):.1f} dB after 40 data symbols at 33 dB")
    assert decibels(end) < -25.0
    assert decibels(end) < decibels(start) - 6.0


@pytest.mark.parametrize("modulation", [MOD_BPSK, MOD_QPSK, MOD_QAM16, MOD_QAM64])
def test_flat_channel_decisions_match_sent_points(modulation):
    channel = flat_channel()
    generator = Generator(30)
    model = trained_model(channel, generator, modulation, None)
    start = len(model.expected)
    points = send_data(model, channel, generator, modulation, None)
    decided = [decide(record[4], modulation)[0] for record in model.expected[start:]]
    assert decided == points


# symbol checks, reliability and status

def test_malformed_symbols_keep_the_estimate():
    channel = flat_channel()
    generator = Generator(40)
    model = trained_model(channel, generator, MOD_QPSK, 30.0)
    model.write(0x020, 0xFFF)
    before = list(model.contexts[0].estimate)
    bins, _ = data_symbol(generator, channel, MOD_QPSK, 30.0)
    variants = [
        bins[:20],
        bins[:30] + [bins[31], bins[30]] + bins[32:],
        bins[:10] + [bins[10]] + bins[10:],
        bins[:26] + [(30, (100, 100))] + bins[26:],
        [(0, (100, 100))] + bins,
    ]
    for variant in variants:
        start = len(model.expected)
        for n, (k, (i, q)) in enumerate(variant):
            model.bin(0, k, 0, int(n == len(variant) - 1), i, q)
        assert model.read(0x020)[0] & 0xF == 0x1
        model.write(0x020, 0x1)
        assert model.contexts[0].estimate == before
        for record in model.expected[start:]:
            if record[2] in (0, 30):
                assert record[4] == [0] * 6
    assert len(model.updates) == 1


def test_stale_event_at_the_limit():
    channel = flat_channel()
    generator = Generator(41)
    model = trained_model(channel, generator, MOD_QAM16, 30.0, threshold=15, llr_mult=0)
    model.write(0x004, update_word(3, 16, 3))
    model.wait(60)
    for count in range(1, 5):
        send_data(model, channel, generator, MOD_QAM16, 30.0)
        assert bool(model.read(0x020)[0] & 0x10) == (count >= 3)
        assert model.contexts[0].age[1] == count


def test_core_reset_unlocks_every_context():
    channel = flat_channel()
    generator = Generator(42)
    model = trained_model(channel, generator, MOD_QPSK, 30.0)
    assert model.read(0x024)[0] == 0x1
    model.core_reset(8)
    assert model.read(0x024)[0] == 0x0
    assert model.read(0x020)[1] & 0xFFF == 0
    start = len(model.expected)
    send_data(model, channel, generator, MOD_QPSK, 30.0)
    assert len(model.expected) - start == len(OCCUPIED)
    assert all(record[4] == [0] * 6 for record in model.expected[start:])


def test_apb_reset_keeps_the_copy_and_later_events():
    channel = flat_channel()
    generator = Generator(43)
    model = trained_model(channel, generator, MOD_QPSK, 30.0)
    model.write(0x020, 0xFFF)
    model.apb_reset_start()
    with pytest.raises(ScriptError):
        model.read(0x020)
    bins, _ = data_symbol(generator, channel, MOD_QPSK, 30.0)
    model.bin(0, bins[0][0], 0, 1, *bins[0][1])
    start = len(model.expected)
    send_data(model, channel, generator, MOD_QPSK, 30.0)
    assert any(record[4] != [0] * 6 for record in model.expected[start:])
    assert len(model.updates) == 2
    model.apb_reset_end()
    value, known = model.read(0x020)
    assert (value & known & 0xFFF, known & 0xFFF) == (0x001, 0x001)
    assert model.read(0x024)[0] == 0x0
    assert model.read(0x000)[0] == 0x0


@pytest.mark.parametrize("cycles, known", [(LOCK_CYCLES - 1, True), (LOCK_CYCLES, False)])
def test_apb_reset_keeps_a_later_lock(cycles, known):
    channel = flat_channel()
    model = trained_model(channel, Generator(44), MOD_QPSK, 30.0)
    model.wait(cycles)
    model.apb_reset_start()
    model.apb_reset_end()
    value, mask = model.read(0x020)
    assert (value & mask & 0x100, mask & 0x100) == ((0x100, 0x100) if known else (0, 0))


# (5) release 1.1: a data bin is accepted above the threshold

def test_release_setting():
    default = ChannelTrackerModel()
    assert default.release == "1.2"
    assert default.strict_threshold and default.half_even_inverse and default.half_even_product
    assert default.symbol_lock
    older = [ChannelTrackerModel(release=release) for release in ("1.0.1", "1.1")]
    assert [model.strict_threshold for model in older] == [False, True]
    assert not any(model.half_even_inverse or model.half_even_product or model.symbol_lock
                   for model in older)
    with pytest.raises(ValueError):
        ChannelTrackerModel(release="1.3")


@pytest.mark.parametrize("modulation", [MOD_BPSK, MOD_QPSK, MOD_QAM16, MOD_QAM64])
def test_weakest_llr_at_the_threshold(modulation):
    channel = flat_channel()
    targets_of = {}
    for threshold in (0, 1, 7, 14):
        targets = [threshold + n % 2 for n in range(len(OCCUPIED))]
        for release in RELEASES:
            model = trained_model(channel, Generator(50), modulation, None, threshold=threshold,
                                  release=release)

            # the fitted shift may leave no bin at 15, so lower it until every bin reaches the target
            for shift in range(llr_shift_for(channel, modulation), -1, -1):
                model.write(0x010, context_word(modulation, threshold, 16, shift))
                try:
                    bins = weakest_symbol(Generator(51), model.contexts[0].estimate, model.settings(0),
                                          dict(zip(OCCUPIED, targets)))
                    break
                except ValueError:
                    continue
            model.wait(60)
            send_bins(model, bins)
            ages = [model.contexts[0].age[k] for k in OCCUPIED]
            assert [model.contexts[0].reliability[k] for k in OCCUPIED] == targets
            if release == "1.0.1":
                assert ages == [0] * len(OCCUPIED), threshold
            else:
                assert ages == [int(target == threshold) for target in targets], threshold
            targets_of[release, threshold] = bins
        assert targets_of["1.0.1", threshold] == targets_of["1.1", threshold]


def turning_run(release, data_seed, turn):
    generator = Generator(60)
    channel = multipath_channel(generator)
    model = trained_model(channel, generator, MOD_QPSK, 30.0, threshold=15, llr_mult=63,
                          release=release)
    data = Generator(data_seed)
    estimates = []
    for _ in range(8):
        channel = rotated_channel(channel, turn)
        send_data(model, channel, data, MOD_QPSK, 30.0)
        estimates.append(list(model.contexts[0].estimate))
    return model, estimates


def test_threshold_15_tracks_on_training_alone():
    for release in ("1.1", "1.2"):
        model, turning = turning_run(release, 61, 0.04)
        _, still = turning_run(release, 62, 0.0)
        assert turning == still
        assert all(model.contexts[0].age[k] == 8 for k in OCCUPIED)

    # release 1.0.1 accepts the bins whose LLRs all clamp to 15
    model, turning = turning_run("1.0.1", 61, 0.04)
    _, still = turning_run("1.0.1", 62, 0.0)
    assert turning != still
    assert sum(model.contexts[0].age[k] == 0 for k in OCCUPIED) > len(OCCUPIED) // 2


def test_threshold_0_rejects_a_zero_llr():
    channel = flat_channel()
    for release, age in (("1.1", 1), ("1.2", 1), ("1.0.1", 0)):
        model = trained_model(channel, Generator(63), MOD_QAM16, 30.0, threshold=0, llr_mult=0,
                              release=release)
        before = list(model.contexts[0].estimate)
        send_data(model, channel, Generator(64), MOD_QAM16, 30.0)
        assert all(model.contexts[0].age[k] == age for k in OCCUPIED)
        assert all(model.contexts[0].reliability[k] == 0 for k in OCCUPIED)
        if release != "1.0.1":
            assert max(abs(a - b) for k in OCCUPIED
                       for a, b in zip(model.contexts[0].estimate[k], before[k])) < 16


# (6) release 1.2: a symbol keeps the lock of its first bin

def test_disable_in_flight_keeps_the_lock_of_the_first_bin():
    channel = flat_channel()
    bins, _ = data_symbol(Generator(71), channel, MOD_QPSK, 30.0)

    # release 1.1 zeroes the LLRs from the disable on and leaves the update undefined
    model = trained_model(channel, Generator(70), MOD_QPSK, 30.0, release="1.1")
    send_bins(model, bins[:10])
    model.write(0x000, 0x0)
    with pytest.raises(ScriptError):
        send_bins(model, bins[10:])
    zero = [not any(record[4]) for record in model.expected]
    assert zero == [False] * 10 + [True] * (len(OCCUPIED) - 10)

    model = trained_model(channel, Generator(70), MOD_QPSK, 30.0)
    send_bins(model, bins[:10])
    model.write(0x000, 0x0)
    send_bins(model, bins[10:])
    assert all(any(record[4]) for record in model.expected)
    assert len(model.updates) == 2
    assert model.read(0x024)[0] == 0x0

    # the next training locks again, and the data behind it is demapped
    model.write(0x000, 0x1)
    model.wait(60)
    for k, (i, q) in training_symbol(Generator(72), channel, 30.0):
        model.bin(0, k, 1, int(k == 63), i, q)
    start = len(model.expected)
    send_data(model, channel, Generator(73), MOD_QPSK, 30.0)
    assert model.read(0x024)[0] == 0x1
    assert all(any(record[4]) for record in model.expected[start:])


def test_apb_reset_release_leaves_one_bin_on_the_old_copy():
    channel = flat_channel()
    model = trained_model(channel, Generator(74), MOD_QPSK, 30.0)
    model.apb_reset_start()
    model.wait(6)
    model.apb_reset_release()
    with pytest.raises(ScriptError):
        model.read(0x024)
    bins, _ = data_symbol(Generator(75), channel, MOD_QPSK, 30.0)
    start = len(model.expected)
    for k, (i, q) in bins:
        model.wait(RELEASE_BIN_CYCLES)
        model.bin(0, k, 0, int(k == 63), i, q)
    assert len(model.expected) - start == len(OCCUPIED)
    assert all(any(record[4]) for record in model.expected[start:])
    assert len(model.updates) == 2
    assert model.read(0x000)[0] == 0x0
    assert model.read(0x024)[0] == 0x0

    # a later bin may meet the reset values, so the model refuses it
    model = trained_model(channel, Generator(74), MOD_QPSK, 30.0)
    model.apb_reset_start()
    model.apb_reset_release()
    with pytest.raises(ScriptError):
        model.wait(RELEASE_BIN_CYCLES + 1)


# (7) release 1.2: a rejected bin keeps its estimate

DRIFT_SYMBOLS = 200

# name: (channel, weight, trunc_length, whether the product's rounding alone drifts)
DRIFT_CHANNELS = {
    "three taps, weight 3": (Channel(make_cases.THREE_TAPS, scale=1.0), 3, 16, False),
    "three taps, weight 15": (Channel(make_cases.THREE_TAPS, scale=1.0), 15, 16, False),
    "six taps, weight 0": (multipath_channel(Generator(80)), 0, 16, False),
    "eight taps, trunc_length 64, weight 3": (multipath_channel(Generator(81), taps=8), 3, 64, True),
    "eight taps, trunc_length 64, weight 15": (multipath_channel(Generator(6), taps=8), 15, 64, True),
}


HALF_UP = ("half_even_inverse", "half_even_product")


def rejected_drift(channel, weight, trunc_length, half_up=()):
    """Largest move of any estimate part from its training value over all-rejected symbols."""
    model = ChannelTrackerModel()
    for rounding in half_up:
        setattr(model, rounding, False)
    model.write(0x010, context_word(MOD_QAM64, 15, 16, 11))
    model.write(0x004, update_word(weight, trunc_length, 0))
    model.write(0x000, 0x1)
    model.wait(60)
    generator = Generator(82)
    for k, (i, q) in training_symbol(generator, channel, None):
        model.bin(0, k, 1, int(k == 63), i, q)
    trained = list(model.contexts[0].estimate)
    worst = 0
    for _ in range(DRIFT_SYMBOLS):
        send_data(model, channel, generator, MOD_QAM64, None)
        estimate = model.contexts[0].estimate
        worst = max(worst, max(abs(a - b) for k in OCCUPIED for a, b in zip(estimate[k], trained[k])))
    assert all(model.contexts[0].age[k] == DRIFT_SYMBOLS for k in OCCUPIED)
    return worst


@pytest.mark.parametrize("name", DRIFT_CHANNELS)
def test_rejected_bins_keep_their_estimate(name):
    channel, weight, length, product = DRIFT_CHANNELS[name]
    held = rejected_drift(channel, weight, length)
    half_up = rejected_drift(channel, weight, length, HALF_UP)
    sum_only = rejected_drift(channel, weight, length, HALF_UP[1:]) if product else None
    print(f"{name}: {held} LSB over {DRIFT_SYMBOLS} rejected symbols, {half_up} LSB with both "
          f"inverse roundings half up" + (f", {sum_only} LSB with the product's alone" if product else ""))
    assert held <= make_cases.DRIFT_BOUND
    assert half_up > make_cases.DRIFT_BOUND
    if product:
        assert sum_only > make_cases.DRIFT_BOUND


def wrong_decisions(weight, half_up=(), symbols=150):
    """Wrong decisions of a context at threshold 15 and one at threshold 0 on the same data."""
    channel = Channel(make_cases.THREE_TAPS, scale=1.0)
    model = ChannelTrackerModel()
    for rounding in half_up:
        setattr(model, rounding, False)
    model.write(0x010, context_word(MOD_QAM64, 15, 16, 11))
    model.write(0x014, context_word(MOD_QAM64, 0, 16, 11))
    model.write(0x004, update_word(weight, 16, 0))
    model.write(0x000, 0x3)
    model.wait(60)
    generator = Generator(83)
    training = training_symbol(generator, channel, None)
    wrong = [0, 0]
    for context in (0, 1):
        for k, (i, q) in training:
            model.bin(context, k, 1, int(k == 63), i, q)
    for _ in range(symbols):
        bins, points = data_symbol(generator, channel, MOD_QAM64, None)
        for context in (0, 1):
            start = len(model.expected)
            for k, (i, q) in bins:
                model.bin(context, k, 0, int(k == 63), i, q)
            decided = [decide(record[4], MOD_QAM64)[0] for record in model.expected[start:]]
            wrong[context] += sum(point != sent for point, sent in zip(decided, points))
    return wrong


@pytest.mark.parametrize("weight", [3, 15])
def test_rejected_bins_decide_correctly(weight):
    assert wrong_decisions(weight) == [0, 0]
    half_up = wrong_decisions(weight, HALF_UP)
    print(f"weight {weight}: {half_up[0]} wrong decisions at threshold 15 with the inverse rounding half up")
    assert half_up[0] > 0 and half_up[1] == 0


# (8) case files

@pytest.fixture(scope="module")
def cases():
    return make_cases.build_all()


def test_case_files_are_current(cases):
    for case in cases:
        directory = os.path.join(make_cases.CASES_DIRECTORY, case.name)
        with open(os.path.join(directory, "script.txt")) as handle:
            assert handle.read() == case.script_text(), case.name
        with open(os.path.join(directory, "expected.txt")) as handle:
            assert handle.read() == case.expected_text(), case.name


def test_case_scripts_replay(cases):
    for case in cases:
        directory = os.path.join(make_cases.CASES_DIRECTORY, case.name)
        model = ChannelTrackerModel()
        with open(os.path.join(directory, "script.txt")) as handle:
            assert model.run_script(handle.read()) == [], case.name
        with open(os.path.join(directory, "expected.txt")) as handle:
            lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
        assert lines == model.expected_lines(), case.name


def test_case_limits(cases):
    # sign-off allows twelve runs, so further cases are played after a run's own (+then)
    with open(os.path.join(REPOSITORY, "design.json")) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    assert len(runs) <= 12
    played = []
    for run in runs:
        arguments = dict(a[1:].split("=", 1) for a in run.split() if "=" in a)
        if "cases" not in arguments:
            played += [arguments["test"]] + arguments.get("then", "").split(",")
    assert sorted(name for name in set(played) if name) == sorted(case.name for case in cases)
    for case in cases:
        assert make_cases.estimate_cycles(case.lines) < 40000, case.name
        for line in case.lines:
            fields = line.split()
            if fields[0] == "bin":
                assert all(-2048 <= int(v) <= 2047 for v in fields[5:])


@pytest.fixture(scope="module")
def cases_1_1():
    return make_cases.build_all("1.1")


def test_case_files_of_release_1_1_are_current(cases_1_1):
    names = [case.name for case in cases_1_1]
    assert names == [run.__name__[4:] for run in make_cases.RUNS + make_cases.STRICT_THRESHOLD_RUNS]
    for case in cases_1_1:
        directory = os.path.join(make_cases.CASES_DIRECTORIES["1.1"], case.name)
        with open(os.path.join(directory, "script.txt")) as handle:
            assert handle.read() == case.script_text(), case.name
        with open(os.path.join(directory, "expected.txt")) as handle:
            assert handle.read() == case.expected_text(), case.name


def test_case_scripts_of_release_1_1_replay(cases_1_1):
    for case in cases_1_1:
        directory = os.path.join(make_cases.CASES_DIRECTORIES["1.1"], case.name)
        model = ChannelTrackerModel(release="1.1")
        with open(os.path.join(directory, "script.txt")) as handle:
            assert model.run_script(handle.read()) == [], case.name
        with open(os.path.join(directory, "expected.txt")) as handle:
            lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
        assert lines == model.expected_lines(), case.name
        assert make_cases.estimate_cycles(case.lines) < 40000, case.name


def test_symbol_lock_cases_fail_on_release_1_1(cases):
    for case in cases[len(make_cases.RUNS) + len(make_cases.STRICT_THRESHOLD_RUNS):]:
        model = ChannelTrackerModel(release="1.1")
        if case.name == "disable_in_flight":
            # the first symbol in flight loses its LLRs at the disable, and its update is undefined
            with pytest.raises(ScriptError):
                model.run_script(case.script_text())
            assert all(any(record[4]) for record in case.model.expected if record[0] == "llr")
            assert sum(not any(record[4]) for record in model.expected) >= 40
        else:
            model.run_script(case.script_text())
        differing = {record[1] for record, other in zip(case.model.expected, model.expected)
                     if record != other}
        assert differing, case.name


def test_strict_threshold_cases_fail_on_release_1_0_1(cases_1_1):
    for case in cases_1_1[len(make_cases.RUNS):]:
        model = ChannelTrackerModel(release="1.0.1")
        model.run_script(case.script_text())
        differing = {record[1] for record, other in zip(case.model.expected, model.expected)
                     if record != other}
        assert differing == {0, 1, 2, 3}, case.name
