#!/usr/bin/env python3
"""Recife-SME reference model self-check."""

import argparse
import collections
import math
import pathlib
import random
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import recife_model as model  # noqa: E402
import tables  # noqa: E402

FFT_TOLERANCE = 24
VELOCITY_TOLERANCE = 51
WIDTH_LIMIT = 1024

# largest value at each step for window code 3 with any full-scale input: one component after
# the window, then complex magnitudes through the FFT, then the power of one frame and of a gate
CODE3_BOUNDS = {"window": 16384, "stage1": 23171, "stage2": 23171, "twiddle1": 23173, "stage3": 46346,
                "stage4": 92692, "twiddle2": 92694, "stage5": 185388, "stage6": 370776,
                "frame_power": 537011102, "gate_power": 2148044408}

failures = []


def report(name, passed, detail):
    print(f"  {'pass' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def tone_dwell(frequency, amplitude):
    samples = []
    for n in range(model.DWELL_SAMPLES):
        angle = 2.0 * math.pi * frequency * (n // 4) / 64.0
        samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return samples


def signed_velocity_error(velocity, expected):
    return ((velocity - expected + 32768) % 65536) - 32768


# Checks

def check_power_encoding():
    print("power encoding")
    examples = [(0, 0x0000), (1, 0x0400), (2, 0x0800), (3, 0x0A00), (1023, 0x2BFE), (1024, 0x2C00),
                (1025, 0x2C01), (2047, 0x2FFF), ((1 << 32) - 1, 0x83FF),
                ((1 << 37) + (1 << 36) + 1, 0x9A00), ((1 << 38) - 1, 0x9BFF)]
    for value, code in examples:
        got = model.encode_power(value)
        report(f"enc({value})", got == code, f"0x{got:04x}, expected 0x{code:04x}")


def check_constants():
    print("notch reciprocals")
    expected = [32768, 16384, 10923, 8192, 6554, 5461, 4681, 4096]
    report("R[h]", model.NOTCH_RECIPROCALS == expected, f"{model.NOTCH_RECIPROCALS}")


def check_whitener(rng):
    print("whitener")
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
    report("identity", model.whiten_dwell(samples, model.IDENTITY_COEFS) == samples, "256 samples unchanged")

    mismatches = 0
    saturated = 0
    for trial in range(50):
        coefs = [rng.randint(-2048, 2047) for _ in range(10)]
        samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
        matrix = numpy.zeros((4, 4))
        rows = [coefs[0:1], coefs[1:3], coefs[3:6], coefs[6:10]]
        for i, row in enumerate(rows):
            matrix[i, :len(row)] = row
        data = numpy.array(samples, dtype=float).reshape(64, 4, 2)
        product = numpy.einsum("ij,pjc->pic", matrix, data) / 1024.0
        reference = numpy.clip(numpy.floor(product + 0.5), -32768, 32767).reshape(256, 2)
        saturated += int(numpy.sum(numpy.abs(product) > 32767.5))
        got = numpy.array(model.whiten_dwell(samples, coefs), dtype=float)
        mismatches += int(numpy.sum(got != reference))
    report("random sets against a matrix product", mismatches == 0,
           f"{mismatches} mismatches in 50 dwells, {saturated} saturated outputs")


def window_scale(code, n):
    return 0.5 if code == 3 else tables.window_value(code, n)


def check_window(rng):
    print("window")
    worst = 0.0
    for code in range(4):
        frame = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]
        got = model.window_frame(frame, code)
        for n, ((i, q), (wi, wq)) in enumerate(zip(frame, got)):
            scale = window_scale(code, n)
            worst = max(worst, abs(wi - i * scale), abs(wq - q * scale))
    report("tables against the window formulas", worst < 1.0, f"worst error {worst:.3f} LSB")

    # table 3 by the storage rule, in the model and in the ROM generator
    rule = min(65535, max(0, math.floor(0.5 * 65536 + 0.5)))
    table = model.WINDOW_TABLES[3]
    report("model table 3 is rectangular", rule == 32768 and table == [32768] * 64,
           f"{len(table)} entries, {len(set(table))} distinct, first {table[0]} (rule {rule})")
    generated = tables.window_table(3)
    report("ROM generator table 3 equals the model's", generated == table,
           f"{sum(a != b for a, b in zip(generated, table))} of 64 entries differ, first {generated[0]}")
    generated = [tables.window_table(code) for code in range(3)]
    report("tables 0 to 2 unchanged in the model", model.WINDOW_TABLES[:3] == generated,
           "Hann, Hamming and Blackman from the generator")

    # rounding of the rectangular table: v = (x * 32768 + 32768) >>> 16 = floor(x / 2 + 1 / 2)
    extremes = [(-32768, 32767), (32767, -32768), (-1, 1), (-2, 2), (-3, 3), (0, 0)]
    got = model.window_frame((extremes * 11)[:64], 3)[:len(extremes)]
    expected = [(-16384, 16384), (16384, -16384), (0, 1), (-1, 1), (-1, 2), (0, 0)]
    report("table 3 rounding", got == expected, f"{got}")


def check_fft(rng):
    print("FFT against a floating-point DFT scaled by 1/4")
    worst = 0.0
    frames = 0
    for trial in range(600):
        amplitude = rng.choice([23170, 16384, 3000, 100])
        frame = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(64)]
        events = model.new_events()
        output = model.fft64(frame, events)
        if events:
            continue
        frames += 1
        reference = numpy.fft.fft(numpy.array([complex(i, q) for i, q in frame])) / 4.0
        for m, (real, imag) in enumerate(output):
            k = model.reverse_bits(m, 6)
            worst = max(worst, abs(real - reference[k].real), abs(imag - reference[k].imag))
    report("random frames", frames >= 500 and worst <= FFT_TOLERANCE,
           f"{frames} frames, worst error {worst:.2f} LSB (limit {FFT_TOLERANCE})")

    # full scale must stay within the stage widths
    events = model.new_events()
    try:
        for trial in range(200):
            frame = [(rng.choice([32767, -32768]), rng.choice([32767, -32768])) for _ in range(64)]
            model.fft64_stages(frame, events)
        report("full-scale frames keep the stage widths", True, f"twiddle saturations {dict(events)}")
    except model.WidthError as error:
        report("full-scale frames keep the stage widths", False, str(error))


def largest_magnitude(values):
    return max(math.hypot(real, imag) for real, imag in values)


def check_rectangular_bounds(rng):
    print("window 3 at full scale against its bounds")
    frames = [[(-32768, -32768)] * 64,
              [(32767, 32767) if n % 2 else (-32768, -32768) for n in range(64)]]
    frames += [[(rng.choice([32767, -32768]), rng.choice([32767, -32768])) for _ in range(64)] for _ in range(300)]
    largest = collections.defaultdict(float)
    events = model.new_events()
    try:
        for frame in frames:
            windowed = model.window_frame(frame, 3)
            largest["window"] = max(largest["window"], max(max(abs(i), abs(q)) for i, q in windowed))
            stages = model.fft64_stages(windowed, events)
            for name in CODE3_BOUNDS:
                if name in stages:
                    largest[name] = max(largest[name], largest_magnitude(stages[name]))
            power = [(real * real + imag * imag) >> 8 for real, imag in stages["stage6"]]
            largest["frame_power"] = max(largest["frame_power"], max(power))
            largest["gate_power"] = max(largest["gate_power"], 4 * max(power))
    except model.WidthError as error:
        report("full-scale frames on table 3 keep the stage widths", False, str(error))
        return
    over = [name for name, bound in CODE3_BOUNDS.items() if largest[name] > bound]
    report("every step within its bound", not over,
           ", ".join(f"{name} {largest[name]:.0f}" for name in CODE3_BOUNDS) + (f"; over: {over}" if over else ""))
    report("no saturation acts", not events, f"events {dict(events)}")
    tone = 64 * 16384 * math.sqrt(2.0) / 4.0
    report("the constant frame reaches the tone bound", abs(largest["stage6"] - tone) < 1.0,
           f"{largest['stage6']:.1f} against 64 x 16384 x sqrt(2) / 4 = {tone:.1f}")


def check_tones():
    print("moments of pure tones (identity, notch off, no noise)")
    for code in range(4):
        velocity_worst = 0
        width_worst = 0
        for d in (-32, -31, -20, -5, -1, 0, 1, 7, 19, 31):
            result = model.dwell_moments(tone_dwell(d, 8000.0), code, model.DEFAULT_CONFIG)
            velocity_worst = max(velocity_worst, abs(signed_velocity_error(result["velocity"], d * 1024)))
            width_worst = max(width_worst, result["width"])
        report(f"window {code}, bins -32 to 31", velocity_worst <= VELOCITY_TOLERANCE and width_worst < WIDTH_LIMIT,
               f"velocity error {velocity_worst}, width {width_worst} (Q10 bins)")

        # A tone between bins leaks far through the rectangular table, so code 3 is held to the
        # moments of a floating-point periodogram instead of the tone's own frequency.
        velocity_worst = 0
        width_worst = 0
        for frequency in (-12.5, -3.25, 4.75, 20.5):
            samples = tone_dwell(frequency, 8000.0)
            result = model.dwell_moments(samples, code, model.DEFAULT_CONFIG)
            if code == 3:
                expected, width_expected = float_moments(samples, code)
                width_worst = max(width_worst, abs(result["width"] - width_expected))
            else:
                expected = round(frequency * 1024)
                width_worst = max(width_worst, result["width"])
            velocity_worst = max(velocity_worst, abs(signed_velocity_error(result["velocity"], expected)))
        if code == 3:
            report(f"window {code}, between bins, against a float periodogram",
                   velocity_worst <= VELOCITY_TOLERANCE and width_worst <= VELOCITY_TOLERANCE,
                   f"velocity error {velocity_worst}, width error {width_worst}")
        else:
            report(f"window {code}, between bins",
                   velocity_worst <= 2 * VELOCITY_TOLERANCE and width_worst < WIDTH_LIMIT,
                   f"velocity error {velocity_worst}, width {width_worst}")


def float_moments(samples, code):
    scale = numpy.array([window_scale(code, n) for n in range(64)])
    power = numpy.zeros(64)
    for sub in range(4):
        series = numpy.array([complex(*samples[4 * pulse + sub]) for pulse in range(64)])
        power += numpy.abs(numpy.fft.fft(series * scale) / 4.0) ** 2
    peak = int(numpy.argmax(power))
    distance = numpy.array([((k - peak + 32) % 64) - 32 for k in range(64)])
    total = power.sum()
    mean = (power * distance).sum() / total
    spread = (power * distance * distance).sum() / total - mean * mean
    return round((model.doppler_bin(peak) + mean) * 1024), round(math.sqrt(max(0.0, spread)) * 1024)


def check_notch():
    print("notch interpolation floor")
    power = [0] * 64
    power[62] = 120
    power[63] = 80
    power[0] = 90
    power[1] = 70
    power[2] = 110
    result = model.moments(power, 2, True, 1, 0)
    kept = [result["keep"][k] for k in (63, 0, 1)]
    report("edges 120 and 110 around 80, 90, 70", kept == [117, 115, 112] and result["C"] == 0,
           f"interpolation {kept}, C = {result['C']}")


def check_framing(rng):
    print("framing")
    configs = [model.DEFAULT_CONFIG,
               {"coefs": [1000, 100, 900, 0, -50, 1100, 20, 0, 30, 800], "notch_on": True, "half": 2, "noise": 500}]

    def dwell():
        return [(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(256)]

    entries = []
    expected = []

    def add(samples, code, last_at, config=None):
        for n, (i, q) in enumerate(samples):
            entries.append((model.join_sample(i, q), int(n == last_at), code if n == 0 else 3 - code))
        if config is not None:
            expected.append(model.process_dwell(samples, code, config))

    # complete, early drop, missing s_last with 5, 256 and 600 surplus
    add(dwell(), 1, 255, configs[1])
    add(dwell()[:1], 0, 0)
    expected.append(model.DROP_MARKER)
    add(dwell(), 2, None, configs[0])
    add(dwell()[:5], 0, 4)
    add(dwell(), 3, None, configs[0])
    add(dwell(), 0, 255)
    expected.append(model.DROP_MARKER)
    add(dwell(), 0, None, configs[0])
    add((dwell() * 3)[:600], 0, 599)
    expected += [model.DROP_MARKER, model.DROP_MARKER]
    add(dwell(), 2, 255, configs[0])
    words = model.process_stream(entries, configs, [1, 0])
    report("markers, surplus runs and schedule", words == expected,
           f"{len(words)} words, {words.count(model.DROP_MARKER)} markers, expected {len(expected)} and 4")


def check_registers():
    print("configuration registers")
    config = {"coefs": [-2048, 2047, -1, 0, 5, 1024, -300, 7, 8, 9], "notch_on": True, "half": 6, "noise": 0xFFFFFFFF}
    writes = model.config_to_writes(config)
    addresses = [address for address, data in writes]
    expected = [0x010 + 4 * index for index in range(10)] + [0x040, 0x044]
    report("addresses", addresses == expected, " ".join(f"{address:03x}" for address in addresses))
    report("round trip", model.writes_to_config(writes) == config, f"{len(writes)} writes")
    report("notch word", dict(writes)[0x040] == 0x106, f"0x{dict(writes)[0x040]:03x}")


def main():
    parser = argparse.ArgumentParser(description="Self-check of the Recife-SME reference model.")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="perturb one twiddle factor in memory; every run with it must fail")
    arguments = parser.parse_args()

    if arguments.selftest_bad:
        real, imag = model.TWIDDLES[5]
        model.TWIDDLES[5] = (real + 200, imag)
        print(f"check_model: twiddle 5 perturbed to {model.TWIDDLES[5]}, this run must fail")

    rng = random.Random(20240)
    check_power_encoding()
    check_constants()
    check_whitener(rng)
    check_window(rng)
    check_fft(rng)
    check_rectangular_bounds(rng)
    check_tones()
    check_notch()
    check_framing(rng)
    check_registers()

    if failures:
        print(f"check_model: FAIL, {len(failures)} checks failed: {', '.join(failures)}")
        return 1
    print("check_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
