#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cocoon_model as model
import make_vectors


def run_path(inputs, coefs, settings, profile=0, engines=model.NUM_ENGINES):
    datapath = model.EchoPath(engines)
    for bin_index, word in enumerate(coefs):
        engine, offset = divmod(bin_index, model.BINS)
        datapath.write_coef(engine, profile, offset, word)
    return datapath, [datapath.step(sample, settings) for sample in inputs]


def identity_tap(bin_index=0, engines=model.NUM_ENGINES):
    coefs = [0] * (model.BINS * engines)
    coefs[bin_index] = model.pack_coef(1, 0, 0)
    return coefs


def full_tap_line(datapath, sample, settings):
    # Enough samples to fill every bin after the delay
    count = max(settings.range_delay, model.MIN_DELAY) + datapath.taps_total
    return [datapath.step(sample, settings) for _ in range(count)]


# =============================================================================
# Fields and formats
# =============================================================================

def test_sample_fields():
    assert model.pack_sample(-1, 1) == 0xFFF001
    assert model.unpack_sample(0x8007FF) == (-2048, 2047)


def test_coef_fields():
    assert model.unpack_coef(0x5ABCDEF1) == (-271, -1075, 10)
    assert model.coef_register_address(0, 0, 0) == 0x1000
    assert model.coef_register_address(4, 63, 7) == 0x1000 + 0x800 + 0x1F8 + 7


def test_lane_words():
    assert model.lane_words(0xABCDEF) == [0x2A, 0x3C, 0x37, 0x2F]
    assert model.lane_half_words(0x2A) == (5, 2)


def test_tx_words():
    words = model.tx_words(0xABCDEF)
    assert [word for word, _ in words] == [5, 2, 7, 4, 6, 7, 5, 7]
    assert [frame for _, frame in words] == [1, 0, 0, 0, 0, 0, 0, 0]


# =============================================================================
# Convolver and output scaling
# =============================================================================

def test_complex_product():
    assert model.complex_product(1, 2, 3, 4) == (-5, 10)
    assert model.complex_product(-2048, -2048, -2048, 2047) == (8386560, 2048)


def test_product_shift_floors():
    coef = model.pack_coef(-1, 0, 1)
    assert model.bin_product(model.pack_sample(3, 0), coef) == (-2, 0)
    assert model.bin_product(model.pack_sample(3, 0), model.pack_coef(1, 0, 1)) == (1, 0)


def test_engine_sum():
    taps = [model.pack_sample(100, -50)] * 8
    coefs = [model.pack_coef(2, 0, 0)] * 4 + [model.pack_coef(0, 1, 2)] * 4
    assert model.engine_sum(taps, coefs) == (4 * 200 + 4 * 12, 4 * -100 + 4 * 25)


def test_output_scale():
    assert model.output_scale(5, 1) == 3
    assert model.output_scale(-5, 1) == -2
    assert model.output_scale(-6, 2) == -1
    assert model.output_scale(4095, 0) == 4095
    assert model.output_scale(4096, 0) == 4095
    assert model.output_scale(-5000, 0) == -4096
    assert model.output_scale(335544320, 31) == 0
    assert model.output_scale(-335544320, 31) == 0


def test_output_scale_saturation_edges():
    assert model.output_scale(8190, 1) == 4095
    assert model.output_scale(8191, 1) == 4095
    assert model.output_scale(8192, 1) == 4095
    assert model.output_scale(-8192, 1) == -4096
    assert model.output_scale(-8193, 1) == -4096
    assert model.output_scale(-8194, 1) == -4096
    assert model.output_scale(-8195, 1) == -4096
    assert model.output_scale(4094 * 2 ** 17 + 2 ** 16 - 1, 17) == 4094
    assert model.output_scale(4094 * 2 ** 17 + 2 ** 16, 17) == 4095
    assert model.output_scale(4095 * 2 ** 17 + 2 ** 16, 17) == 4095


# =============================================================================
# Doppler rotator
# =============================================================================

def test_quarter_table():
    assert model.QUARTER_TABLE[0] == 0
    assert model.QUARTER_TABLE[1] == 13
    assert model.QUARTER_TABLE[64] == 783
    assert model.QUARTER_TABLE[128] == 1447
    assert model.QUARTER_TABLE[256] == 2047
    assert len(model.QUARTER_TABLE) == 257


def test_table_quadrants():
    assert (model.table_sine(0), model.table_cosine(0)) == (0, 2047)
    assert (model.table_sine(256), model.table_cosine(256)) == (2047, 0)
    assert (model.table_sine(512), model.table_cosine(512)) == (0, -2047)
    assert (model.table_sine(768), model.table_cosine(768)) == (-2047, 0)
    assert model.table_sine(384) == 1447
    assert model.table_cosine(384) == -1447


def test_rotation_full_scale():
    degrees_45 = 0x20000000
    assert model.rotate(2047, -2048, 1 * degrees_45) == (2047, -1)
    assert model.rotate(2047, -2048, 3 * degrees_45) == (1, 2047)
    assert model.rotate(2047, -2048, 5 * degrees_45) == (-2048, 1)
    assert model.rotate(2047, -2048, 7 * degrees_45) == (-1, -2048)


def test_rotation_identity_gain():
    assert model.rotate(1000, -1000, 0) == (1000, -1000)
    assert model.rotate(-39 * 1, 0, 0) == (-39, 0)
    assert model.rotate(4095, -4096, 0) == (2047, -2048)
    assert model.rotate(-4096, 0, 0x80000000) == (2047, 0)


def test_phase_uses_top_ten_bits():
    assert model.rotate(1000, 0, 0x003FFFFF) == model.rotate(1000, 0, 0)
    assert model.rotate(1000, 0, 0x00400000) != model.rotate(1000, 0, 0)


# =============================================================================
# Datapath sequence
# =============================================================================

def test_minimum_delay():
    settings = model.Settings(run=1, range_delay=0)
    inputs = [model.pack_sample(5, -3)] + [0] * 7
    _, outputs = run_path(inputs, identity_tap(), settings)
    assert outputs == [0, 0, 0, 0, model.pack_sample(5, -3), 0, 0, 0]


def test_delay_and_bin():
    settings = model.Settings(run=1, range_delay=6)
    inputs = [model.pack_sample(700, 0)] + [0] * 15
    _, outputs = run_path(inputs, identity_tap(3), settings)
    assert [n for n, value in enumerate(outputs) if value] == [9]
    assert outputs[9] == model.pack_sample(700, 0)


def test_unwritten_reads_zero():
    settings = model.Settings(run=1, range_delay=4095)
    datapath, _ = run_path([model.pack_sample(9, 9)] * 5000, identity_tap(), settings)
    datapath.reset()
    outputs = [datapath.step(model.pack_sample(1, 1), settings) for _ in range(4096)]
    assert outputs[:4095] == [0] * 4095
    assert outputs[4095] == model.pack_sample(1, 1)


def test_capture_packing():
    datapath = model.EchoPath()
    settings = model.Settings()
    for value in [0x123456, 0xABCDEF, 0x000001]:
        datapath.step(value, settings)
    assert datapath.capture_read(0, 0) == 0xEF123456
    assert datapath.capture_read(0, 1) == 0x0000ABCD
    datapath.capture_write(1, 0, 0x11223344)
    assert datapath.capture[2] == 0x223344
    assert datapath.capture[3] & 0xFF == 0x11


def test_run_low_gives_zero_and_restarts_phase():
    step = 0x80000000
    datapath = model.EchoPath()
    datapath.write_coef(0, 0, 0, model.pack_coef(1, 0, 0))
    running = model.Settings(run=1, doppler_step=step)
    stopped = model.Settings(run=0, doppler_step=step)
    source = model.pack_sample(400, 0)
    results = []
    for settings in [running] * 6 + [stopped] * 2 + [running] * 2:
        results.append(datapath.step(source, settings))
    assert results[4] == model.pack_sample(400, 0)
    assert results[5] == model.pack_sample(-400, 0)
    assert results[6] == 0 and results[7] == 0
    assert results[8] == model.pack_sample(400, 0)
    assert results[9] == model.pack_sample(-400, 0)


def test_profile_selects_bank_words():
    datapath = model.EchoPath()
    datapath.write_coef(1, 5, 0, model.pack_coef(2, 0, 0))
    datapath.write_coef(1, 6, 0, model.pack_coef(3, 0, 0))
    outputs = {}
    for profile in (5, 6):
        datapath.reset()
        settings = model.Settings(run=1, profile=profile)
        sequence = [model.pack_sample(10, 0)] + [0] * 15
        outputs[profile] = [datapath.step(sample, settings) for sample in sequence]
    assert outputs[5][12] == model.pack_sample(20, 0)
    assert outputs[6][12] == model.pack_sample(30, 0)


# =============================================================================
# Five-engine part
# =============================================================================

def test_five_engine_register_map():
    assert model.id_value(4) == 0xC0C00401
    assert model.id_value(5) == 0xC0C00501
    assert model.coef_register_address(4, 0, 0) == 0x1800
    assert model.coef_register_address(4, 63, 7) == 0x19FF
    assert model.coef_location(0x1800, 5) == (4, 0, 0)
    assert model.coef_location(0x19FF, 5) == (4, 63, 7)
    assert model.coef_location(0x17FF, 4) == (3, 63, 7)
    assert model.coef_location(0x1800, 4) is None
    assert model.coef_location(0x1A00, 5) is None
    assert model.coef_location(0x1FFF, 5) is None
    assert model.coef_location(0x0FFF, 5) is None
    assert model.coef_location(0x2000, 5) is None


def test_five_engine_bank_4_bins():
    settings = model.Settings(run=1, range_delay=4)
    inputs = [model.pack_sample(-321, 77)] + [0] * 47
    _, outputs = run_path(inputs, identity_tap(35, engines=5), settings, engines=5)
    assert [n for n, value in enumerate(outputs) if value] == [4 + 35]
    assert outputs[39] == model.pack_sample(-321, 77)


def test_five_engine_full_scale_sum():
    # (-2048 - j2048) squared is j2^23, the largest product of one bin
    datapath = model.EchoPath(5)
    for engine in range(5):
        for bin_index in range(model.BINS):
            datapath.write_coef(engine, 0, bin_index, model.pack_coef(-2048, -2048, 0))
    corner = model.pack_sample(-2048, -2048)

    outputs = full_tap_line(datapath, corner, model.Settings(run=1, output_shift=17))
    assert datapath.last_total == (0, 40 * 2 ** 23)
    assert datapath.last_total == (0, 335544320)
    assert datapath.last_sum == (0, 2560)
    assert outputs[-1] == model.pack_sample(0, 2047)

    datapath.reset()
    full_tap_line(datapath, corner, model.Settings(run=1, output_shift=16))
    assert datapath.last_sum == (0, 4095)

    datapath.reset()
    outputs = full_tap_line(datapath, corner, model.Settings(run=1, output_shift=31))
    assert datapath.last_sum == (0, 0)
    assert outputs[-1] == 0


def test_five_engine_full_scale_negative_sum():
    datapath = model.EchoPath(5)
    for engine in range(5):
        for bin_index in range(model.BINS):
            datapath.write_coef(engine, 0, bin_index, model.pack_coef(2047, 2047, 0))
    corner = model.pack_sample(-2048, -2048)

    outputs = full_tap_line(datapath, corner, model.Settings(run=1, output_shift=17))
    assert datapath.last_total == (0, -40 * 2 * 2048 * 2047)
    assert datapath.last_total == (0, -335380480)
    assert datapath.last_sum == (0, -2559)
    assert outputs[-1] == model.pack_sample(0, -2048)


def test_four_engine_full_scale_sum():
    datapath = model.EchoPath(4)
    for engine in range(4):
        for bin_index in range(model.BINS):
            datapath.write_coef(engine, 0, bin_index, model.pack_coef(-2048, -2048, 0))
    full_tap_line(datapath, model.pack_sample(-2048, -2048), model.Settings(run=1, output_shift=17))
    assert datapath.last_total == (0, 2 ** 28)
    assert datapath.last_sum == (0, 2048)


def test_five_engine_saturation():
    datapath = model.EchoPath(5)
    for engine in range(5):
        for bin_index in range(model.BINS):
            datapath.write_coef(engine, 0, bin_index, model.pack_coef(1, 0, 0))

    outputs = full_tap_line(datapath, model.pack_sample(2047, -2048), model.Settings(run=1))
    assert datapath.last_total == (81880, -81920)
    assert datapath.last_sum == (4095, -4096)
    assert outputs[-1] == model.pack_sample(2047, -2048)

    datapath.reset()
    full_tap_line(datapath, model.pack_sample(2047, -2048), model.Settings(run=1, output_shift=5))
    assert datapath.last_sum == (2559, -2560)

    # 102 x 40 = 4080 stays inside 13 bits, 103 x 40 = 4120 does not
    datapath.reset()
    full_tap_line(datapath, model.pack_sample(102, -103), model.Settings(run=1))
    assert datapath.last_sum == (4080, -4096)


def test_five_engine_zero_bank_4_matches_four():
    rng = random.Random(0xC0C05)
    coefs = [model.pack_coef(rng.randint(-2048, 2047), rng.randint(-2048, 2047), rng.randint(0, 6))
             for _ in range(32)]
    inputs = [model.pack_sample(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(200)]
    settings = model.Settings(run=1, range_delay=7, output_shift=13, doppler_step=0x01234567, profile=9)

    _, four = run_path(inputs, coefs, settings, profile=9, engines=4)
    _, five = run_path(inputs, coefs + [0] * 8, settings, profile=9, engines=5)
    assert four == five

    bank_4 = [model.pack_coef(rng.randint(-2048, 2047), rng.randint(-2048, 2047), 0) for _ in range(8)]
    _, five = run_path(inputs, coefs + bank_4, settings, profile=9, engines=5)
    assert four[:7 + 32] == five[:7 + 32]
    assert four[7 + 32:] != five[7 + 32:]


def test_five_engine_profile_step():
    # Engine e has gain 2^e in profile 1 and 2^(e + 5) in profile 2, so a sum
    # that mixes the profiles of different banks is neither 31 nor 992.
    datapath = model.EchoPath(5)
    for engine in range(5):
        datapath.write_coef(engine, 1, 0, model.pack_coef(1 << engine, 0, 0))
        datapath.write_coef(engine, 2, 0, model.pack_coef(1 << (engine + 5), 0, 0))
    sequencer = model.ProfileSequencer()
    sequencer.set_range(1, 2)
    sequencer.write(1)

    sums = []
    profiles = []
    for n in range(80):
        if n == 50:
            sequencer.trigger()
            sequencer.trigger()
        if n == 70:
            sequencer.write(1)
            sequencer.trigger()
        profile = sequencer.boundary()
        datapath.step(model.pack_sample(1, 0), model.Settings(run=1, profile=profile))
        sums.append(datapath.last_sum[0])
        profiles.append(profile)

    assert sequencer.trigger_count == 3
    assert profiles[:50] == [1] * 50
    assert profiles[50:70] == [2] * 20
    assert profiles[70:] == [1] * 10
    assert sums[36:50] == [31] * 14
    assert sums[50:70] == [992] * 20
    assert sums[70:] == [31] * 10


# =============================================================================
# Profile sequencer
# =============================================================================

def test_next_profile():
    assert model.next_profile(3, 1, 4) == 3
    assert model.next_profile(3, 1, 4, step_pending=True) == 4
    assert model.next_profile(4, 1, 4, step_pending=True) == 1
    assert model.next_profile(63, 1, 4, step_pending=True) == 0
    assert model.next_profile(3, 1, 4, written=9, step_pending=True) == 9


def test_sequencer_counts_dropped_triggers():
    sequencer = model.ProfileSequencer()
    sequencer.set_range(2, 3)
    sequencer.write(2)
    sequencer.trigger()
    assert sequencer.boundary() == 2
    assert sequencer.trigger_count == 1
    sequencer.trigger()
    assert sequencer.boundary() == 3
    sequencer.trigger()
    assert sequencer.boundary() == 2
    assert sequencer.boundary() == 2
    assert sequencer.trigger_count == 3


def test_trigger_count_wraps():
    sequencer = model.ProfileSequencer()
    for _ in range(0x10001):
        sequencer.trigger()
    assert sequencer.trigger_count == 1


# =============================================================================
# Committed vectors
# =============================================================================

def check_vectors(engines):
    committed = make_vectors.OUTPUTS[engines]
    assert os.path.isdir(committed), "vector folder missing: " + committed
    with tempfile.TemporaryDirectory() as fresh:
        make_vectors.write_all(fresh, engines)
        for folder, _, files in os.walk(fresh):
            relative = os.path.relpath(folder, fresh)
            for name in files:
                expected = os.path.join(committed, relative, name)
                assert os.path.isfile(expected), "missing " + expected
                assert filecmp.cmp(os.path.join(folder, name), expected, shallow=False), \
                    "stale " + expected


def test_vectors_are_current():
    check_vectors(4)


def test_five_engine_vectors_are_current():
    check_vectors(5)
    with open(os.path.join(make_vectors.OUTPUTS[5], "random_a", "config.txt")) as handle:
        assert "num_engines   00000005\n" in handle.read()
    with open(os.path.join(make_vectors.OUTPUTS[5], "random_a", "coef.hex")) as handle:
        assert len(handle.read().split()) == 40


# =============================================================================
# Stand-alone runner
# =============================================================================

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        else:
            print("pass %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
