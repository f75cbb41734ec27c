#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cocoon_model as model
import make_vectors


def run_path(inputs, coefs, settings, profile=0):
    datapath = model.EchoPath()
    for bin_index, word in enumerate(coefs):
        engine, offset = divmod(bin_index, model.BINS)
        datapath.write_coef(engine, profile, offset, word)
    return datapath, [datapath.step(sample, settings) for sample in inputs]


def identity_tap(bin_index=0):
    coefs = [0] * (model.BINS * model.NUM_ENGINES)
    coefs[bin_index] = model.pack_coef(1, 0, 0)
    return coefs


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

def test_vectors_are_current():
    committed = make_vectors.DEFAULT_OUTPUT
    assert os.path.isdir(committed), "vector folder missing"
    with tempfile.TemporaryDirectory() as fresh:
        make_vectors.write_all(fresh)
        for folder, _, files in os.walk(fresh):
            relative = os.path.relpath(folder, fresh)
            for name in files:
                expected = os.path.join(committed, relative, name)
                assert os.path.isfile(expected), "missing " + expected
                assert filecmp.cmp(os.path.join(folder, name), expected, shallow=False), \
                    "stale " + expected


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
