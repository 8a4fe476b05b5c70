"""Recife-SME reference model."""

import collections
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from tables import TWIDDLES, WINDOWS  # noqa: E402

DWELL_SAMPLES = 256
PULSES = 64
SUB_GATES = 4
BINS = 64

POWER_MAX = (1 << 32) - 1
DROP_MARKER = 0x0000_0000_0000_FFFF

# notch interpolation reciprocals, floor(65536 / (2h + 2) + 0.5)
NOTCH_RECIPROCALS = [(65536 + half + 1) // (2 * half + 2) for half in range(8)]

# Table 3 is w[n] = 0.5, stored by the rule of the other tables. It is built here from that rule
# rather than taken from the ROM generator, so that a wrong ROM table shows against the model.
RECTANGULAR_WINDOW = [min(65535, max(0, math.floor(0.5 * 65536 + 0.5)))] * PULSES
WINDOW_TABLES = [WINDOWS[0], WINDOWS[1], WINDOWS[2], RECTANGULAR_WINDOW]

IDENTITY_COEFS = [1024, 0, 1024, 0, 0, 1024, 0, 0, 0, 1024]
DEFAULT_CONFIG = {"coefs": IDENTITY_COEFS, "notch_on": False, "half": 0, "noise": 0}

# APB register map
COEF_ADDRESS = 0x010
NOTCH_ADDRESS = 0x040
NOISE_ADDRESS = 0x044
NOTCH_ENABLE_BIT = 8


class WidthError(ValueError):
    pass


# Integer helpers

def saturate(value, bits, events=None, event=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    clamped = min(high, max(low, value))
    if clamped != value and events is not None:
        events[event] += 1
    return clamped


def require_signed(value, bits, label):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{label}: {value} does not fit {bits} signed bits")


def require_unsigned(value, bits, label):
    if not 0 <= value < (1 << bits):
        raise WidthError(f"{label}: {value} does not fit {bits} unsigned bits")


def reverse_bits(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def doppler_bin(k):
    return k - BINS if k >= BINS // 2 else k


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_sample(data):
    return to_signed(data >> 16, 16), to_signed(data, 16)


def join_sample(i, q):
    require_signed(i, 16, "sample I")
    require_signed(q, 16, "sample Q")
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


# Whitener

def coefficient_rows(coefs):
    if len(coefs) != 10:
        raise ValueError("whitener needs 10 coefficients")
    for index, value in enumerate(coefs):
        require_signed(value, 12, f"coefficient {index}")
    return [coefs[0:1], coefs[1:3], coefs[3:6], coefs[6:10]]


def whiten_dwell(samples, coefs, events=None):
    if len(samples) != DWELL_SAMPLES:
        raise ValueError("a dwell holds 256 samples")
    rows = coefficient_rows(coefs)
    output = []
    for pulse in range(PULSES):
        vector = samples[SUB_GATES * pulse:SUB_GATES * pulse + SUB_GATES]
        for i, row in enumerate(rows):
            parts = []
            for part in range(2):
                accumulator = 0
                for j, coefficient in enumerate(row):
                    require_signed(vector[j][part], 16, "whitener input")
                    accumulator += coefficient * vector[j][part]
                require_signed(accumulator, 30, "whitener accumulator")
                parts.append(saturate((accumulator + 512) >> 10, 16, events, "whitener_saturated"))
            output.append(tuple(parts))
    return output


# Corner turn

def corner_turn(samples):
    return [[samples[SUB_GATES * pulse + sub] for pulse in range(PULSES)] for sub in range(SUB_GATES)]


# Window

def window_frame(frame, code):
    table = WINDOW_TABLES[code]
    output = []
    for n, (i, q) in enumerate(frame):
        scaled_i = (i * table[n] + 32768) >> 16
        scaled_q = (q * table[n] + 32768) >> 16
        require_signed(scaled_i, 16, "window output")
        require_signed(scaled_q, 16, "window output")
        output.append((scaled_i, scaled_q))
    return output


# FFT

def rotate_minus_j(data, selected):
    return [(imag, -real) if selected(m) else (real, imag) for m, (real, imag) in enumerate(data)]


def butterfly(data, span, shift, bits, label):
    output = [None] * BINS
    for block in range(0, BINS, 2 * span):
        for i in range(span):
            upper = data[block + i]
            lower = data[block + i + span]
            total = ((upper[0] + lower[0]) >> shift, (upper[1] + lower[1]) >> shift)
            difference = ((upper[0] - lower[0]) >> shift, (upper[1] - lower[1]) >> shift)
            output[block + i] = total
            output[block + i + span] = difference
    for real, imag in output:
        require_signed(real, bits, label)
        require_signed(imag, bits, label)
    return output


def twiddle_multiply(data, exponent_of, bits, events, event):
    output = []
    for m, (a, b) in enumerate(data):
        twiddle_real, twiddle_imag = TWIDDLES[exponent_of(m)]
        real = (a * twiddle_real - b * twiddle_imag + 8192) >> 14
        imag = (a * twiddle_imag + b * twiddle_real + 8192) >> 14
        output.append((saturate(real, bits, events, event), saturate(imag, bits, events, event)))
    return output


def twiddle1_exponent(m):
    return (m % 16) * reverse_bits(m // 16, 2)


def twiddle2_exponent(m):
    return 4 * (m % 4) * reverse_bits((m % 16) // 4, 2)


def fft64_stages(frame, events=None):
    if len(frame) != BINS:
        raise ValueError("a frame holds 64 samples")
    for real, imag in frame:
        require_signed(real, 16, "FFT input")
        require_signed(imag, 16, "FFT input")
    stages = {"input": list(frame)}

    stages["stage1"] = butterfly(frame, 32, 1, 16, "stage1")

    rotated = rotate_minus_j(stages["stage1"], lambda m: m // 16 == 3)
    stages["stage2"] = butterfly(rotated, 16, 1, 16, "stage2")

    stages["twiddle1"] = twiddle_multiply(stages["stage2"], twiddle1_exponent, 16, events, "twiddle1_saturated")

    stages["stage3"] = butterfly(stages["twiddle1"], 8, 0, 17, "stage3")

    rotated = rotate_minus_j(stages["stage3"], lambda m: (m % 16) // 4 == 3)
    stages["stage4"] = butterfly(rotated, 4, 0, 18, "stage4")

    stages["twiddle2"] = twiddle_multiply(stages["stage4"], twiddle2_exponent, 18, events, "twiddle2_saturated")

    stages["stage5"] = butterfly(stages["twiddle2"], 2, 0, 19, "stage5")

    rotated = rotate_minus_j(stages["stage5"], lambda m: m % 4 == 3)
    stages["stage6"] = butterfly(rotated, 1, 0, 20, "stage6")
    return stages


def fft64(frame, events=None):
    return fft64_stages(frame, events)["stage6"]


# Periodogram

def notched(k, notch_on, half):
    return notch_on and abs(doppler_bin(k)) <= half


def periodogram(frames_fft, notch_on, half, events=None):
    if len(frames_fft) != SUB_GATES:
        raise ValueError("a gate has four frames")
    power = [0] * BINS
    for frame in frames_fft:
        for m, (real, imag) in enumerate(frame):
            k = reverse_bits(m, 6)
            square = (real * real + imag * imag) >> 8
            require_unsigned(square, 32, "frame power")
            total = power[k] + square
            if total > POWER_MAX:
                total = POWER_MAX
                if events is not None:
                    events["power_saturated"] += 1
            power[k] = total

    # peak outside the notch, lowest bin on a tie
    candidates = [k for k in range(BINS) if not notched(k, notch_on, half)]
    peak = min(candidates, key=lambda k: (-power[k], k))
    return power, peak


# Notch, noise and moments

def encode_power(x):
    if x < 0 or x >= 1 << 63:
        raise WidthError(f"power {x} out of range")
    if x == 0:
        return 0
    exponent = x.bit_length() - 1
    if exponent >= 10:
        mantissa = (x >> (exponent - 10)) & 0x3FF
    else:
        mantissa = (x << (10 - exponent)) & 0x3FF
    return ((exponent + 1) << 10) | mantissa


def moments(A, kp, notch_on, half, noise, events=None):
    if not 0 <= half <= 7:
        raise ValueError("notch half-width is 0 to 7")
    require_unsigned(noise, 32, "noise level")
    keep = list(A)
    removed = [0] * BINS

    # interpolate across the notch
    if notch_on:
        edge_negative = A[BINS - (half + 1)]
        edge_positive = A[half + 1]
        step = (edge_positive - edge_negative) * NOTCH_RECIPROCALS[half]
        for d in range(-half, half + 1):
            k = d % BINS
            j = d + half + 1
            interpolated = max(0, edge_negative + ((j * step) >> 16))
            keep[k] = interpolated
            removed[k] = max(0, A[k] - interpolated)
            if A[k] < interpolated and events is not None:
                events["removed_floor"] += 1

    # subtract noise
    filtered = [max(0, value - noise) for value in keep]

    # sums about the peak
    peak_doppler = doppler_bin(kp)
    total = 0
    clutter = 0
    first = 0
    second = 0
    for k in range(BINS):
        distance = ((k - kp + 32) % BINS) - 32
        total += filtered[k]
        clutter += removed[k]
        first += filtered[k] * distance
        second += filtered[k] * distance * distance
    require_unsigned(total, 38, "S")
    require_unsigned(clutter, 36, "C")

    # divide and take the root
    if total == 0:
        q1 = 0
        q2 = 0
        variance = 0
        velocity = 0
        width = 0
        if events is not None:
            events["zero_signal"] += 1
    else:
        q1 = abs(first) * 1024 // total
        if first < 0:
            q1 = -q1
        velocity = (peak_doppler * 1024 + q1) % (1 << 16)
        q2 = second * (1 << 20) // total
        variance = max(0, q2 - q1 * q1)
        width = math.isqrt(variance)
        require_unsigned(width, 16, "width")

    word = (encode_power(total) << 48) | (encode_power(clutter) << 32) | (velocity << 16) | width
    return {"S": total, "C": clutter, "M1": first, "M2": second, "q1": q1, "q2": q2, "var": variance,
            "velocity": velocity, "width": width, "word": word, "peak": kp, "keep": keep,
            "removed": removed, "filtered": filtered}


# Whole dwell

def dwell_moments(samples, window_code, config, events=None):
    whitened = whiten_dwell(samples, config["coefs"], events)
    spectra = [fft64(window_frame(frame, window_code), events) for frame in corner_turn(whitened)]
    power, peak = periodogram(spectra, config["notch_on"], config["half"], events)
    result = moments(power, peak, config["notch_on"], config["half"], config["noise"], events)
    result["A"] = power
    return result


def process_dwell(samples, window_code, config, events=None):
    return dwell_moments(samples, window_code, config, events)["word"]


# Framing

def process_stream(entries, configs, schedule, events=None):
    words = []
    count = 0
    discarding = False
    discarded = 0
    starts = 0
    dwell = []
    window_code = 0
    config = None
    for data, last, window in entries:

        # surplus samples after a dwell without s_last
        if discarding:
            discarded += 1
            if discarded % DWELL_SAMPLES == 0:
                words.append(DROP_MARKER)
            if last:
                discarding = False
            continue

        # dwell start
        if count == 0:
            index = schedule[min(starts, len(schedule) - 1)] if schedule else 0
            config = configs[index]
            window_code = window & 3
            starts += 1
            dwell = []

        dwell.append(split_sample(data))

        # early s_last drops the dwell
        if last and count < DWELL_SAMPLES - 1:
            words.append(DROP_MARKER)
            count = 0
            if events is not None:
                events["early_last"] += 1
            continue

        if count == DWELL_SAMPLES - 1:
            words.append(process_dwell(dwell, window_code, config, events))
            count = 0
            if not last:
                discarding = True
                discarded = 0
                if events is not None:
                    events["missing_last"] += 1
            continue

        count += 1
    return words


# Configuration registers

def config_to_writes(config):
    writes = []
    for index, value in enumerate(config["coefs"]):
        require_signed(value, 12, f"coefficient {index}")
        writes.append((COEF_ADDRESS + 4 * index, value & 0xFFF))
    if not 0 <= config["half"] <= 7:
        raise ValueError("notch half-width is 0 to 7")
    writes.append((NOTCH_ADDRESS, (int(bool(config["notch_on"])) << NOTCH_ENABLE_BIT) | config["half"]))
    require_unsigned(config["noise"], 32, "noise level")
    writes.append((NOISE_ADDRESS, config["noise"]))
    return writes


def writes_to_config(writes):
    coefs = list(DEFAULT_CONFIG["coefs"])
    config = dict(DEFAULT_CONFIG)
    for address, data in writes:
        if COEF_ADDRESS <= address < COEF_ADDRESS + 40 and address % 4 == 0:
            coefs[(address - COEF_ADDRESS) // 4] = to_signed(data, 12)
        elif address == NOTCH_ADDRESS:
            config["half"] = data & 7
            config["notch_on"] = bool((data >> NOTCH_ENABLE_BIT) & 1)
        elif address == NOISE_ADDRESS:
            config["noise"] = data & 0xFFFF_FFFF
        else:
            raise ValueError(f"no configuration register at 0x{address:03x}")
    config["coefs"] = coefs
    return config


def new_events():
    return collections.Counter()
