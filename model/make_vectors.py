#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_vectors.py  Writes the echo datapath vector sets
# -----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cocoon_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUTS = {
    4: os.path.join(REPOSITORY, "tests", "cases", "vectors"),
    5: os.path.join(REPOSITORY, "tests", "cases", "vectors40"),
}
DEFAULT_OUTPUT = OUTPUTS[model.NUM_ENGINES]

FULL_SCALE_IQ = [(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)]


# =============================================================================
# Set description
# =============================================================================

class VectorSet:

    def __init__(self, name, settings, coefs, inputs):
        self.name = name
        self.settings = settings
        self.coefs = coefs
        self.inputs = inputs


def random_sample(rng):
    return model.pack_sample(rng.randint(-2048, 2047), rng.randint(-2048, 2047))


def random_coefs(rng, taps, max_mantissa=2047, max_shift=15, min_shift=0):
    words = []
    for _ in range(taps):
        h_i = rng.randint(-max_mantissa - 1, max_mantissa)
        h_q = rng.randint(-max_mantissa - 1, max_mantissa)
        shift = rng.randint(min_shift, max_shift)
        words.append(model.pack_coef(h_i, h_q, shift, rng.randint(0, 15)))
    return words


def fitting_shift(coefs, target=1200.0):
    # Picks OUTPUT_SHIFT so that random full-range input lands near the target
    sample_variance = (4096.0 ** 2) / 12.0
    variance = 0.0
    for word in coefs:
        h_i, h_q, shift = model.unpack_coef(word)
        variance += sample_variance * (h_i * h_i + h_q * h_q) / float(4 ** shift)
    spread = math.sqrt(variance)
    if spread <= target:
        return 0
    return min(31, int(round(math.log2(spread / target))))


def single_tap_coefs(taps, bin_index, word):
    coefs = [0] * taps
    coefs[bin_index] = word
    return coefs


def impulse_train(values, spacing):
    samples = []
    for value in values:
        samples.append(value)
        samples.extend([0] * (spacing - 1))
    return samples


# =============================================================================
# Sets
# =============================================================================

def random_a(taps):
    rng = random.Random(0xC0C0A)
    coefs = random_coefs(rng, taps)
    settings = model.Settings(run=1, range_delay=37, output_shift=fitting_shift(coefs),
                              doppler_step=rng.getrandbits(32), profile=0x2A)
    inputs = [random_sample(rng) for _ in range(384)]
    return VectorSet("random_a", settings, coefs, inputs)


def random_b(taps):
    rng = random.Random(0xC0C0B)
    coefs = random_coefs(rng, taps, max_mantissa=511, max_shift=6)
    settings = model.Settings(run=1, range_delay=5, output_shift=fitting_shift(coefs, 1800.0),
                              doppler_step=0x00C49BA6, profile=0x3F)
    inputs = []
    while len(inputs) < 384:
        burst = rng.randint(1, 24)
        if rng.random() < 0.25:
            inputs.extend([0] * burst)
        else:
            inputs.extend(random_sample(rng) for _ in range(burst))
    return VectorSet("random_b", settings, coefs, inputs[:384])


def saturation(taps):
    coefs = [model.pack_coef(1, 0, 0)] * taps
    settings = model.Settings(run=1, range_delay=4, output_shift=0,
                              doppler_step=0x20000000, profile=0)
    inputs = []
    for i, q in FULL_SCALE_IQ:
        inputs.extend(impulse_train([model.pack_sample(i, q)], 48))
    for i, q in FULL_SCALE_IQ:
        inputs.extend([model.pack_sample(i, q)] * 48)
        inputs.extend([0] * 48)
    return VectorSet("saturation", settings, coefs, inputs)


def delay_set(taps, name, range_delay, count, seed):
    rng = random.Random(seed)
    coefs = random_coefs(rng, taps, max_mantissa=255, max_shift=3)
    settings = model.Settings(run=1, range_delay=range_delay, output_shift=fitting_shift(coefs),
                              doppler_step=0x01000000, profile=7)
    inputs = [random_sample(rng) for _ in range(count)]
    return VectorSet(name, settings, coefs, inputs)


def shift_zero(taps):
    rng = random.Random(0xC0C0D)
    coefs = random_coefs(rng, taps, max_mantissa=3, max_shift=15, min_shift=3)
    settings = model.Settings(run=1, range_delay=11, output_shift=0,
                              doppler_step=0x0A3D70A4, profile=1)
    inputs = [random_sample(rng) for _ in range(320)]
    return VectorSet("shift_zero", settings, coefs, inputs)


def shift_max(taps):
    # Largest coherent sum, still far below 2^30, so every output must be zero
    coefs = [model.pack_coef(-2048, 2047, 0)] * taps
    settings = model.Settings(run=1, range_delay=4, output_shift=31,
                              doppler_step=0x10000000, profile=63)
    inputs = []
    for i, q in [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)]:
        inputs.extend([model.pack_sample(i, q)] * 64)
    return VectorSet("shift_max", settings, coefs, inputs)


def doppler_set(taps, name, step, seed):
    rng = random.Random(seed)
    coefs = random_coefs(rng, taps, max_mantissa=1023, max_shift=4)
    settings = model.Settings(run=1, range_delay=6, output_shift=fitting_shift(coefs),
                              doppler_step=step, profile=0x15)
    inputs = [random_sample(rng) for _ in range(256)]
    return VectorSet(name, settings, coefs, inputs)


def impulse(taps):
    coefs = single_tap_coefs(taps, 21, model.pack_coef(-1234, 567, 3, 0xA))
    settings = model.Settings(run=1, range_delay=9, output_shift=2,
                              doppler_step=0, profile=0x22)
    values = [model.pack_sample(1, 0), model.pack_sample(0, 1),
              model.pack_sample(2047, 0), model.pack_sample(-2048, 0),
              model.pack_sample(0, 2047), model.pack_sample(0, -2048),
              model.pack_sample(-1, -1), model.pack_sample(1000, -1000)]
    inputs = impulse_train(values, 48)
    return VectorSet("impulse", settings, coefs, inputs)


def all_sets(engines=model.NUM_ENGINES):
    taps = model.BINS * engines
    return [
        random_a(taps),
        random_b(taps),
        saturation(taps),
        delay_set(taps, "delay_min", 4, 256, 0xC0C04),
        delay_set(taps, "delay_below_min", 1, 256, 0xC0C04),
        delay_set(taps, "delay_max", 4095, 4096 + 256, 0xC0FFF),
        shift_zero(taps),
        shift_max(taps),
        doppler_set(taps, "doppler_zero", 0, 0xC0C00),
        doppler_set(taps, "doppler_half", 0x80000000, 0xC0C80),
        impulse(taps),
    ]


# =============================================================================
# Output
# =============================================================================

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_set(vector_set, directory, engines=model.NUM_ENGINES):
    os.makedirs(directory, exist_ok=True)
    settings = vector_set.settings

    datapath = model.EchoPath(engines)
    for bin_index, word in enumerate(vector_set.coefs):
        engine, offset = divmod(bin_index, model.BINS)
        datapath.write_coef(engine, settings.profile, offset, word)

    outputs = []
    sums = []
    phases = []
    for sample in vector_set.inputs:
        outputs.append(datapath.step(sample, settings))
        t_i, t_q = datapath.last_sum
        sums.append(((t_i & 0x1FFF) << 13) | (t_q & 0x1FFF))
        phases.append(datapath.last_phase)

    config = [
        ("samples", len(vector_set.inputs)),
        ("num_engines", engines),
        ("run", settings.run),
        ("range_delay", settings.range_delay),
        ("output_shift", settings.output_shift),
        ("doppler_step", settings.doppler_step),
        ("profile", settings.profile),
    ]
    with open(os.path.join(directory, "config.txt"), "w") as handle:
        for key, value in config:
            handle.write("%-13s %08x\n" % (key, value))

    write_lines(os.path.join(directory, "coef.hex"), vector_set.coefs, 8)
    write_lines(os.path.join(directory, "input.hex"), vector_set.inputs, 6)
    write_lines(os.path.join(directory, "output.hex"), outputs, 6)
    write_lines(os.path.join(directory, "sum.hex"), sums, 7)
    write_lines(os.path.join(directory, "phase.hex"), phases, 8)
    return outputs


def write_all(output, engines=model.NUM_ENGINES):
    os.makedirs(output, exist_ok=True)
    write_lines(os.path.join(output, "quarter_table.hex"), model.QUARTER_TABLE, 3)
    summary = []
    for vector_set in all_sets(engines):
        outputs = write_set(vector_set, os.path.join(output, vector_set.name), engines)
        nonzero = sum(1 for value in outputs if value)
        summary.append((vector_set.name, len(outputs), nonzero))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the echo datapath vector sets.")
    parser.add_argument("--engines", type=int, default=model.NUM_ENGINES, choices=sorted(OUTPUTS),
                        help="engine count of the part, 4 for cocoon_rts and 5 for cocoon_rts40")
    parser.add_argument("--output", help="vector folder, by default the part's own under tests/cases")
    arguments = parser.parse_args()
    output = arguments.output or OUTPUTS[arguments.engines]

    for name, count, nonzero in write_all(output, arguments.engines):
        print("%-16s %5d samples %5d nonzero outputs" % (name, count, nonzero))


if __name__ == "__main__":
    main()
