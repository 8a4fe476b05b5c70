#!/usr/bin/env python3
"""Recife-SME back-pressure case generator."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import recife_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_OUT = ROOT / "tests" / "cases"
NAME = "window_backpressure"

CONFIGS = [{"coefs": list(gen_cases.CHAIN_WHITENER), "notch_on": True, "half": 2, "noise": 5000},
           {"coefs": [1000, -700, 1250, 20, -740, 1270, -10, 30, -760, 1260], "notch_on": False, "half": 5,
            "noise": 1500}]

# window code of a result word in codes.hex, and the value that marks a drop marker
MARKER_CODE = 0xF

# Each entry is the dwell's content, its window code, how it is framed and its configuration.
# Framing is "complete", "early N" (s_last on sample N) or "surplus N" (no s_last on sample 255,
# then N discarded samples). Neighbours mostly differ in code and configuration, so that a
# setting taken from the wrong dwell shows.
PLAN = [("weather", 3, "complete", 0),
        ("weather", 0, "complete", 1),
        ("weather", 3, "complete", 0),
        ("tone16", 3, "complete", 1),
        ("weather", 1, "complete", 0),
        ("weather", 3, "complete", 1),
        ("weather", 2, "complete", 0),
        ("weather", 3, "early 100", 1),
        ("weather", 3, "complete", 0),
        ("uniform", 2, "complete", 1),
        ("weather", 3, "complete", 0),
        ("constant", 3, "complete", 1),
        ("weather", 0, "surplus 300", 0),
        ("weather", 3, "complete", 0),
        ("weather", 1, "complete", 1),
        ("tone32", 3, "complete", 0),
        ("weather", 0, "complete", 1),
        ("weather", 3, "complete", 0),
        ("weather", 2, "early 0", 1),
        ("weather", 3, "complete", 0),
        ("uniform", 3, "complete", 1),
        ("weather", 1, "complete", 0),
        ("weather", 3, "complete", 1),
        ("weather", 0, "complete", 1),
        ("tone5", 3, "complete", 0),
        ("weather", 2, "complete", 1),
        ("weather", 3, "complete", 0),
        ("weather", 3, "complete", 0)]


def dwell_samples(kind, rng):
    if kind == "weather":
        return gen_cases.weather_dwell(rng)
    if kind == "uniform":
        return gen_cases.uniform_dwell(rng)
    if kind == "constant":
        return gen_cases.constant_dwell(-32768, -32768)
    if kind == "tone16":
        return gen_cases.corner_tone(16.0, -0.25 * math.pi)
    if kind == "tone32":
        return gen_cases.corner_tone(32.0, 0.25 * math.pi)
    if kind == "tone5":
        return gen_cases.corner_tone(5.0, 0.3)
    raise ValueError(f"unknown dwell kind {kind}")


def build_case():
    case = gen_cases.Case(NAME, "window code 3 mixed with codes 0 to 2 for the back-pressure bench")
    rng = random.Random(1301)
    applies = []
    for kind, code, framing, config in PLAN:
        samples = dwell_samples(kind, rng)

        # apply before the dwell's first sample wherever the configuration changes
        if not applies or applies[-1][1] != config:
            applies.append((len(case.entries), config))
        how, _, count = framing.partition(" ")
        if how == "complete":
            case.add_dwell(samples, code)
        elif how == "early":
            case.add_dwell(samples[:int(count) + 1], code, last_at=int(count))
        else:
            case.add_dwell(samples, code, last_at=None)
            case.add_samples(gen_cases.noise_dwell(rng, 3000.0)[:int(count)], code, last_on_final=True)
    case.configs = CONFIGS
    case.schedule = [config for kind, code, framing, config in PLAN]
    return case, applies


# window code of every word, with the framing taken apart from the model's
def word_codes(case, words):
    codes = [code for samples, code, index in gen_cases.processed_dwells(case)]
    gen_cases.require(len(codes) == len(words) - words.count(model.DROP_MARKER),
            f"{len(codes)} processed dwells give {len(words) - words.count(model.DROP_MARKER)} results")
    return [MARKER_CODE if word == model.DROP_MARKER else codes.pop(0) for word in words]


def case_files():
    case, applies = build_case()
    print(f"case {NAME}: {len(case.entries)} samples, {len(applies)} applies")
    words = model.process_stream(case.entries, case.configs, case.schedule)

    # check the case does what the bench needs
    codes = word_codes(case, words)
    results = [code for code in codes if code != MARKER_CODE]
    gen_cases.require(codes.count(MARKER_CODE) == 3, "three drop markers")
    gen_cases.require(results.count(3) >= len(results) // 2, f"{results.count(3)} of {len(results)} results on code 3")
    changes = list(zip(results, results[1:]))
    wanted = {(0, 3), (1, 3), (2, 3), (3, 0), (3, 1), (3, 2), (3, 3)}
    gen_cases.require(wanted <= set(changes), "code 3 after codes 0 to 3, and codes 0 to 2 after code 3")
    differing = sum(1 for first, second in changes if first != second)
    gen_cases.require(differing >= 3 * len(changes) // 4, f"{differing} of {len(changes)} neighbouring results differ in code")
    gen_cases.require(len(set(words)) == len(words) - codes.count(MARKER_CODE) + 1, "every result word differs")
    surplus = [index for index, entry in enumerate(PLAN) if entry[2].startswith("surplus")]
    gen_cases.require(all(PLAN[index + 1][3] == PLAN[index][3] for index in surplus),
                      "no apply waits on a discarded run")

    samples = [(last << 34) | (window << 32) | data for data, last, window in case.entries]
    readme = (f"Back-pressure case for window code 3\n\n"
              f"Generated by model/gen_window_backpressure.py from the reference model (model/recife_model.py).\n"
              f"Do not edit; run python3 model/gen_window_backpressure.py to regenerate and add --check to\n"
              f"compare. The files follow tests/cases/README.txt, with two more:\n\n"
              f"  applies.hex     {{sample index[27:0], config index[3:0]}} for every apply, made with s_valid low\n"
              f"                  before that sample, 8 digits\n"
              f"  codes.hex       window code of each word in expect.hex, f for a drop marker, 1 digit\n\n"
              f"{len(PLAN)} dwells, {len(results)} processed ({results.count(3)} on code 3), "
              f"{codes.count(MARKER_CODE)} drop markers, {len(applies)} applies.\n")
    return {f"{NAME}/samples.hex": gen_cases.hex_file(samples, 9),
            f"{NAME}/config0.hex": gen_cases.config_file(CONFIGS[0]),
            f"{NAME}/config1.hex": gen_cases.config_file(CONFIGS[1]),
            f"{NAME}/applies.hex": gen_cases.hex_file([(index << 4) | config for index, config in applies], 8),
            f"{NAME}/expect.hex": gen_cases.hex_file(words, 16),
            f"{NAME}/codes.hex": gen_cases.hex_file(codes, 1),
            f"{NAME}/README.txt": readme}


def main():
    parser = argparse.ArgumentParser(description="Write the Recife-SME back-pressure case from the reference model.")
    parser.add_argument("--out", type=pathlib.Path, default=DEFAULT_OUT, help="case directory")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    arguments = parser.parse_args()

    files = case_files()

    if arguments.check:
        differences = gen_cases.compare(files, arguments.out)
        for line in differences:
            print(line)
        if differences:
            print(f"gen_window_backpressure: FAIL, {len(differences)} files differ from {arguments.out}")
            return 1
        print(f"gen_window_backpressure: PASS, {len(files)} files match {arguments.out}")
        return 0

    for name, text in sorted(files.items()):
        path = arguments.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"gen_window_backpressure: wrote {len(files)} files to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
