#!/usr/bin/env python3
"""Recife-SME test case generator."""

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import recife_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_OUT = ROOT / "tests" / "cases"

IDENTITY = {"coefs": list(model.IDENTITY_COEFS), "notch_on": False, "half": 0, "noise": 0}

# range-oversampled sub-gates are modelled as a first-order chain, and this set undoes it
CHAIN_RHO = 0.6
CHAIN_WHITENER = [1024, -768, 1280, 0, -768, 1280, 0, 0, -768, 1280]

DOPPLER_PHASES = [cmath.exp(2j * math.pi * n / 64) for n in range(64)]


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.entries = []
        self.configs = [IDENTITY, IDENTITY]
        self.schedule = [0]

    def add_dwell(self, samples, code, last_at=255, other_window=None):
        for n, (i, q) in enumerate(samples):
            window = code if n == 0 or other_window is None else other_window(n)
            self.entries.append((model.join_sample(i, q), int(n == last_at), window))

    def add_samples(self, samples, window, last_on_final):
        for n, (i, q) in enumerate(samples):
            last = int(last_on_final and n == len(samples) - 1)
            self.entries.append((model.join_sample(i, q), last, window))


# Signal helpers

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def to_samples(subgates):
    return [(clip16(subgates[n % 4][n // 4].real), clip16(subgates[n % 4][n // 4].imag)) for n in range(256)]


def spectrum_series(rng, density):
    series = [0j] * 64
    for d in range(64):
        amplitude = math.sqrt(density[d] / 2.0)
        coefficient = complex(rng.gauss(0.0, amplitude), rng.gauss(0.0, amplitude))
        for n in range(64):
            series[n] += coefficient * DOPPLER_PHASES[(d * n) % 64]
    return series


def gaussian_density(mean, width, power):
    density = []
    for d in range(64):
        value = 0.0
        for alias in (-64, 0, 64):
            offset = d + alias - mean
            value += math.exp(-0.5 * (offset / width) ** 2)
        density.append(value)
    scale = power / sum(density)
    return [value * scale for value in density]


def chain_subgates(independent):
    correlated = [independent[0]]
    gain = math.sqrt(1.0 - CHAIN_RHO * CHAIN_RHO)
    for sub in range(1, 4):
        previous = correlated[-1]
        correlated.append([CHAIN_RHO * previous[n] + gain * independent[sub][n] for n in range(64)])
    return correlated


def weather_dwell(rng):
    mean = rng.uniform(-30.0, 30.0)
    width = rng.uniform(0.6, 4.0)
    clutter_width = rng.uniform(0.1, 0.4)
    clutter_ratio = rng.choice([0.0, 0.3, 1.0, 3.0, 10.0])
    noise_ratio = rng.uniform(0.01, 0.1)
    weather = gaussian_density(mean, width, 1.0)
    clutter = gaussian_density(0.0, clutter_width, clutter_ratio)
    density = [weather[d] + clutter[d] + noise_ratio / 64.0 for d in range(64)]
    independent = [spectrum_series(rng, density) for _ in range(4)]
    correlated = chain_subgates(independent)
    level = rng.uniform(2000.0, 8000.0)
    energy = sum(abs(value) ** 2 for series in correlated for value in series) / 256.0
    scale = level / math.sqrt(energy)
    return to_samples([[value * scale for value in series] for series in correlated])


def noise_dwell(rng, sigma):
    return [(clip16(rng.gauss(0.0, sigma)), clip16(rng.gauss(0.0, sigma))) for _ in range(256)]


def uniform_dwell(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]


def corner_tone(frequency, phase=0.0):
    samples = []
    for n in range(256):
        angle = 2.0 * math.pi * frequency * (n // 4) / 64.0 + phase
        samples.append((32767 if math.cos(angle) >= 0 else -32768, 32767 if math.sin(angle) >= 0 else -32768))
    return samples


def scaled_tone(frequency, amplitude, phase=0.0):
    samples = []
    for n in range(256):
        angle = 2.0 * math.pi * frequency * (n // 4) / 64.0 + phase
        samples.append((clip16(amplitude * math.cos(angle)), clip16(amplitude * math.sin(angle))))
    return samples


def constant_dwell(i, q):
    return [(i, q)] * 256


# Cases

def make_workload():
    case = Case("workload", "20 well-framed weather-like dwells (weather, clutter and noise), window codes 0, 1, 2 in turn")
    rng = random.Random(1001)
    for dwell in range(20):
        case.add_dwell(weather_dwell(rng), dwell % 3)
    case.configs = [{"coefs": list(CHAIN_WHITENER), "notch_on": True, "half": 2, "noise": 2000}, IDENTITY]
    case.schedule = [0]
    return case


def make_basic():
    case = Case("basic", "8 well-framed dwells of uniform random samples, config 0 is the identity")
    rng = random.Random(1002)
    for dwell in range(8):
        case.add_dwell(uniform_dwell(rng), rng.randint(0, 2))
    case.configs = [IDENTITY,
                    {"coefs": [900, 200, 800, -150, 300, 1000, 100, -200, 250, 700],
                     "notch_on": True, "half": 3, "noise": 4_000_000}]
    case.schedule = [0]
    return case


def make_reconfig():
    case = Case("reconfig", "8 back-to-back weather-like dwells, window codes 0, 2 and configs 0, 1 alternating")
    rng = random.Random(1003)
    for dwell in range(8):
        case.add_dwell(weather_dwell(rng), 2 * (dwell % 2))
    case.configs = [{"coefs": list(CHAIN_WHITENER), "notch_on": True, "half": 2, "noise": 1500},
                    {"coefs": [1000, -700, 1250, 20, -740, 1270, -10, 30, -760, 1260],
                     "notch_on": False, "half": 5, "noise": 0}]
    case.schedule = [dwell % 2 for dwell in range(8)]
    return case


def make_framing():
    case = Case("framing", "early s_last at samples 0, 1 and 254, missing s_last with 5, 255, 256 and 600 surplus "
                "samples, window code 3, stray s_window values after sample 0")
    rng = random.Random(1004)

    def dwell():
        return noise_dwell(rng, 3000.0)

    # stray window codes off sample 0 must be ignored
    def stray(n):
        return rng.randint(0, 3)

    case.add_dwell(dwell(), 0, other_window=stray)
    case.add_dwell(dwell()[:1], 1, last_at=0, other_window=stray)
    case.add_dwell(dwell(), 1, other_window=stray)
    case.add_dwell(dwell()[:2], 2, last_at=1, other_window=stray)
    case.add_dwell(dwell()[:255], 0, last_at=254, other_window=stray)
    case.add_dwell(dwell(), 2, other_window=stray)

    case.add_dwell(dwell(), 3, last_at=None, other_window=stray)
    case.add_samples(dwell()[:5], 1, last_on_final=True)
    case.add_dwell(dwell(), 0, other_window=stray)

    case.add_dwell(dwell(), 1, last_at=None, other_window=stray)
    case.add_samples(dwell(), 2, last_on_final=True)
    case.add_dwell(dwell(), 2, other_window=stray)

    case.add_dwell(dwell(), 0, last_at=None, other_window=stray)
    case.add_samples(dwell() + dwell() + dwell()[:88], 3, last_on_final=True)

    # the longest surplus run that queues no marker
    case.add_dwell(dwell(), 3, last_at=None, other_window=stray)
    case.add_samples(dwell()[:255], 1, last_on_final=True)

    # burst of drops to fill the marker queue
    for code in range(4):
        case.add_dwell(dwell()[:1], code, last_at=0, other_window=stray)
    case.add_dwell(dwell(), 1, other_window=stray)
    case.add_dwell(dwell(), 3, other_window=stray)
    case.configs = [IDENTITY, {"coefs": list(CHAIN_WHITENER), "notch_on": True, "half": 1, "noise": 100000}]
    case.schedule = [0]
    return case


SATURATING_WHITENER = [2047, -2048, 2047, 2047, -2048, 2047, -2048, 2047, -2048, 2047]


def make_extremes():
    case = Case("extremes", "full-scale tones and constants, all-zero dwells, peak at bin -32 with velocity wrap, "
                "saturating whitener (config 1)")
    rng = random.Random(1005)
    case.add_dwell(corner_tone(5.0, 0.3), 0)
    full_scale = [(rng.choice([32767, -32768]), rng.choice([32767, -32768])) for _ in range(256)]
    case.add_dwell(full_scale, 1)
    case.add_dwell(constant_dwell(0, 0), 2)
    case.add_dwell(scaled_tone(31.7, 20000.0), 0)
    case.add_dwell(constant_dwell(32767, 32767), 1)
    case.add_dwell(corner_tone(-9.0, 1.1), 2)
    case.add_dwell(constant_dwell(-32768, -32768), 2)
    case.add_dwell(constant_dwell(0, 0), 1)
    case.configs = [IDENTITY, {"coefs": list(SATURATING_WHITENER), "notch_on": True, "half": 7, "noise": 1000}]
    case.schedule = [0, 0, 0, 0, 0, 1, 0, 1]
    return case


# Every I and Q at 32767 or -32768 leaves table 3 as exactly +16384 or -16384, so the constant
# and the corner tones at bins -32 and 16 are exact tones that reach the bound for code 3 in one bin.
def make_windows():
    case = Case("windows", "window code 3 after and before codes 0, 1 and 2 and after itself on back-to-back dwells, "
                "full-scale tones at bins 0, -32 and 16 on code 3")
    rng = random.Random(1010)
    case.add_dwell(weather_dwell(rng), 0)
    case.add_dwell(weather_dwell(rng), 3)
    case.add_dwell(uniform_dwell(rng), 1)
    case.add_dwell(constant_dwell(-32768, -32768), 3)
    case.add_dwell(uniform_dwell(rng), 2)
    case.add_dwell(corner_tone(32.0, 0.25 * math.pi), 3)
    case.add_dwell(corner_tone(16.0, -0.25 * math.pi), 3)
    case.add_dwell(corner_tone(16.0, -0.25 * math.pi), 0)
    return case


NOISE_SIGMA = 3000.0


def find_floor_dwell(rng):
    # The removed-power floor matters when every notched bin lies under the interpolation.
    config = {"coefs": list(model.IDENTITY_COEFS), "notch_on": True, "half": 1, "noise": 0}
    for attempt in range(1, 200):
        samples = noise_dwell(rng, NOISE_SIGMA)
        result = model.dwell_moments(samples, 0, config)
        notched = [model.BINS - 1, 0, 1]
        if all(result["A"][k] < result["keep"][k] for k in notched):
            deficit = sum(result["A"][k] - result["keep"][k] for k in notched)
            print(f"  floor dwell found after {attempt} draws, removed power without the floor {deficit}")
            return samples
    raise RuntimeError("no noise dwell exercises the removed-power floor")


def make_notch(name, halves, noises, seed, with_floor_dwell):
    summary = f"noise-only dwells with the notch on at half-width {halves[0]} (config 0) and {halves[1]} (config 1)"
    if with_floor_dwell:
        summary += ", first dwell has every notched bin under the interpolation"
    case = Case(name, summary)
    print(f"building {name}")
    rng = random.Random(seed)
    dwells = []
    if with_floor_dwell:
        dwells.append(find_floor_dwell(rng))
    while len(dwells) < 6:
        dwells.append(noise_dwell(rng, NOISE_SIGMA))
    for index, samples in enumerate(dwells):
        case.add_dwell(samples, 0 if index == 0 else index % 3)
    case.configs = [{"coefs": list(model.IDENTITY_COEFS), "notch_on": True, "half": halves[0], "noise": noises[0]},
                    {"coefs": list(model.IDENTITY_COEFS), "notch_on": True, "half": halves[1], "noise": noises[1]}]
    case.schedule = [0, 1, 0, 1, 0, 1]
    return case


CASE_BUILDERS = [make_workload,
                 make_basic,
                 make_reconfig,
                 make_framing,
                 make_extremes,
                 make_windows,
                 lambda: make_notch("notch", (1, 7), (200000, 100000), 1006, True),
                 lambda: make_notch("notch_h0_h2", (0, 2), (150000, 250000), 1007, False),
                 lambda: make_notch("notch_h3_h4", (3, 4), (200000, 50000), 1008, False),
                 lambda: make_notch("notch_h5_h6", (5, 6), (300000, 120000), 1009, False)]


# Dwell checks

# bounds of the FFT output magnitude and of a bin's power for window code 3, and the ideal
# full-scale tone, 64 x 16384 x sqrt(2) / 4
CODE3_FFT_BOUND = 370776
CODE3_POWER_BOUND = 2148044408
FULL_SCALE_TONE = 64 * 16384 * math.sqrt(2.0) / 4.0


def largest_fft_magnitude(samples, code, config):
    whitened = model.whiten_dwell(samples, config["coefs"])
    frames = [model.fft64(model.window_frame(frame, code)) for frame in model.corner_turn(whitened)]
    return max(math.hypot(real, imag) for frame in frames for real, imag in frame)


def full_scale(samples):
    return all(i in (32767, -32768) and q in (32767, -32768) for i, q in samples)


def processed_dwells(case):
    # samples, window code and config index of every processed dwell, framed independently of the model
    dwells = []
    current = []
    code = 0
    index = 0
    count = 0
    starts = 0
    discarding = False
    for data, last, window in case.entries:
        if discarding:
            discarding = not last
            continue
        if count == 0:
            current = []
            code = window
            index = case.schedule[min(starts, len(case.schedule) - 1)]
            starts += 1
        current.append(model.split_sample(data))
        if last and count < 255:
            count = 0
            continue
        if count == 255:
            dwells.append((current, code, index))
            count = 0
            discarding = not last
            continue
        count += 1
    return dwells


def require(condition, message):
    if not condition:
        raise RuntimeError(f"case property not met: {message}")
    print(f"  ok: {message}")


def check_properties(case, words):
    details = []
    for samples, code, index in processed_dwells(case):
        events = model.new_events()
        result = model.dwell_moments(samples, code, case.configs[index], events)
        details.append((result, events, index))
    processed = [word for word in words if word != model.DROP_MARKER]
    require(len(processed) == len(details), f"{len(details)} processed dwells give {len(processed)} results")

    if case.name == "extremes":
        require(any(events["whitener_saturated"] > 0 for result, events, index in details if index == 1),
                "saturating whitener clamps its output")
        require(sum(1 for result, events, index in details if result["S"] == 0) >= 2, "two dwells with S = 0")
        wrapped = [result for result, events, index in details
                   if result["peak"] == 32 and 0 < result["velocity"] < 0x8000]
        require(len(wrapped) == 1, "peak at bin -32 with velocity wrapped to positive")
        largest = max(max(result["A"]) for result, events, index in details)
        print(f"  largest bin power {largest} (saturation at {model.POWER_MAX})")
    if case.name == "notch":
        result, events, index = details[0]
        notched = [model.BINS - 1, 0, 1]
        require(index == 0 and case.configs[0]["half"] == 1, "floor dwell runs at half-width 1")
        require(sum(result["A"][k] - result["keep"][k] for k in notched) < 0 and result["C"] == 0,
                "floor dwell: removed power would be negative, C = 0")
    if case.name.startswith("notch"):
        floors = sum(events["removed_floor"] for result, events, index in details)
        print(f"  notched bins under the interpolation: {floors}")
    if case.name == "framing":
        require(words.count(model.DROP_MARKER) == 10, "ten drop markers")
    if case.name == "windows":
        codes = [code for samples, code, index in processed_dwells(case)]
        changes = set(zip(codes, codes[1:]))
        wanted = {(0, 3), (1, 3), (2, 3), (3, 0), (3, 1), (3, 2), (3, 3)}
        require(wanted <= changes, "code 3 after codes 0 to 3, and codes 0 to 2 after code 3, on consecutive dwells")
        rectangular = [(samples, result, events, index)
                       for (samples, code, _), (result, events, index) in zip(processed_dwells(case), details)
                       if code == 3]
        acting = [dict(events) for samples, result, events, index in rectangular
                  if any(events[name] for name in ("twiddle1_saturated", "twiddle2_saturated", "power_saturated"))]
        require(not acting, f"{len(rectangular)} dwells on code 3, no FFT or power saturation acts")
        tones = [(samples, result, index) for samples, result, events, index in rectangular if full_scale(samples)]
        require(len(tones) == 3 and all(index == 0 for samples, result, index in tones),
                "three full-scale tones on code 3, identity whitener")
        for samples, result, index in tones:
            largest = largest_fft_magnitude(samples, 3, case.configs[index])
            power = max(result["A"])
            reached = abs(largest - FULL_SCALE_TONE) < 1.0
            require(reached and largest <= CODE3_FFT_BOUND and power <= CODE3_POWER_BOUND,
                    f"tone at bin {model.doppler_bin(result['peak'])}: FFT output {largest:.1f} "
                    f"(bound {CODE3_FFT_BOUND}, tone {FULL_SCALE_TONE:.1f}), bin power {power} "
                    f"(bound {CODE3_POWER_BOUND})")
    if case.name == "reconfig":
        first, second = case.configs
        differ = all(a != b for a, b in zip(first["coefs"], second["coefs"]))
        differ = differ and all(first[key] != second[key] for key in ("notch_on", "half", "noise"))
        require(differ, "configs 0 and 1 differ in every field")


# Files

def hex_file(values, digits):
    lines = [f"{len(values):0{digits}x}"]
    lines += [f"{value:0{digits}x}" for value in values]
    return "\n".join(lines) + "\n"


def config_file(config):
    return hex_file([(address << 32) | data for address, data in model.config_to_writes(config)], 11)


def shortest_schedule(schedule):
    trimmed = list(schedule)
    while len(trimmed) > 1 and trimmed[-1] == trimmed[-2]:
        trimmed.pop()
    return trimmed


def case_files(case):
    print(f"case {case.name}: {len(case.entries)} samples")
    schedule = shortest_schedule(case.schedule)
    if len(schedule) > 15:
        raise RuntimeError("schedule count must fit one hex digit")
    expect = model.process_stream(case.entries, case.configs, schedule)
    expect_first = model.process_stream(case.entries, case.configs, [0])
    expect_second = model.process_stream(case.entries, case.configs, [1])
    markers = expect.count(model.DROP_MARKER)
    print(f"  {len(expect)} words, {markers} drop markers")
    check_properties(case, expect)

    for config in case.configs:
        if model.writes_to_config(model.config_to_writes(config)) != config:
            raise RuntimeError("configuration does not survive its register writes")

    samples = [(last << 34) | (window << 32) | data for data, last, window in case.entries]
    return {f"{case.name}/samples.hex": hex_file(samples, 9),
            f"{case.name}/config0.hex": config_file(case.configs[0]),
            f"{case.name}/config1.hex": config_file(case.configs[1]),
            f"{case.name}/schedule.hex": hex_file(schedule, 1),
            f"{case.name}/expect.hex": hex_file(expect, 16),
            f"{case.name}/expect_c0.hex": hex_file(expect_first, 16),
            f"{case.name}/expect_c1.hex": hex_file(expect_second, 16)}


def readme_text(cases):
    lines = ["Recife-SME test cases",
             "",
             "Generated by model/gen_cases.py from the reference model (model/recife_model.py). Do not edit;",
             "run python3 model/gen_cases.py to regenerate and python3 model/gen_cases.py --check to compare.",
             "",
             "Every file starts with the number of entries that follow, in hex, then one entry a line:",
             "",
             "  samples.hex     {s_last, s_window[1:0], s_data[31:0]}, 9 digits",
             "  config0.hex     APB writes {paddr[11:0], pwdata[31:0]} for config 0, 11 digits (no apply write)",
             "  config1.hex     the same for config 1",
             "  schedule.hex    config index for each dwell start (sample 0 accepted), 1 digit; the last repeats",
             "  expect.hex      m_data words for the stream under the schedule, 16 digits",
             "  expect_c0.hex   m_data words with config 0 throughout",
             "  expect_c1.hex   m_data words with config 1 throughout",
             "",
             "Cases:",
             ""]
    width = max(len(case.name) for case in cases)
    lines += [f"  {case.name:<{width}}  {case.summary}" for case in cases]
    return "\n".join(lines) + "\n"


def generate():
    cases = []
    files = {}
    for builder in CASE_BUILDERS:
        case = builder()
        files.update(case_files(case))
        cases.append(case)
    files["README.txt"] = readme_text(cases)
    return files


def compare(files, out):
    differences = []
    for name, text in sorted(files.items()):
        path = out / name
        if not path.exists():
            differences.append(f"missing {path}")
        elif path.read_text() != text:
            differences.append(f"differs {path}")
    # other cases, such as the flow's fault inputs, lie beside the generated folders
    expected = {out / name for name in files}
    folders = {(out / name).parent for name in files} - {out}
    for path in sorted(path for folder in folders for path in folder.rglob("*")):
        if path.is_file() and path not in expected:
            differences.append(f"extra {path}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the Recife-SME test cases from the reference model.")
    parser.add_argument("--out", type=pathlib.Path, default=DEFAULT_OUT, help="case directory")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    arguments = parser.parse_args()

    files = generate()

    if arguments.check:
        differences = compare(files, arguments.out)
        for line in differences:
            print(line)
        if differences:
            print(f"gen_cases: FAIL, {len(differences)} files differ from {arguments.out}")
            return 1
        print(f"gen_cases: PASS, {len(files)} files match {arguments.out}")
        return 0

    for name, text in sorted(files.items()):
        path = arguments.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"gen_cases: wrote {len(files)} files to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
