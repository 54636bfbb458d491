import argparse
import sys
from pathlib import Path

from fwc_fit import FIT_CYCLES, fit_window

# SHOT GEOMETRY
SHOT_SAMPLES = 2048
BEAT_SAMPLES = 8
SAMPLE_BITS = 12
FULL_SCALE = 4095
NOISE_SAMPLES = 128
MAD_FLOOR = 0x0010
WINDOW_SAMPLES = 48
LAST_WINDOW_START = SHOT_SAMPLES - WINDOW_SAMPLES
MAX_WINDOWS = 6
MAX_GUARD = 8
FIELD_LIMIT = 0xFFFF

# REGISTERS
CONFIG_REGISTERS = ("CTRL", "NOISE_K", "SIGMA_INIT", "SIGMA_MIN", "SIGMA_MAX", "DAMPING")
RESET_VALUES = {
    "CTRL": 0x0000_0400,
    "NOISE_K": 0x0000_0040,
    "SIGMA_INIT": 0x0000_2000,
    "SIGMA_MIN": 0x0000_0400,
    "SIGMA_MAX": 0x0000_C000,
    "DAMPING": 0x0000_0004,
}
SIGMA_FLOOR = 0x0400

# RECORDS
HEADER_TYPE = 0x1
WINDOW_TYPE = 0x2
HEADER_WORDS = 2
RECORD_WORDS = 12
LABEL_SURFACE = 0
LABEL_WATER = 1
LABEL_BOTTOM = 2
LABEL_NAMES = {LABEL_SURFACE: "surface", LABEL_WATER: "water", LABEL_BOTTOM: "bottom"}
SATURATED_BIT = 9


# ARITHMETIC
def round_half_even(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient % 2 == 1):
        quotient += 1
    return quotient


def saturate(value, limit=FIELD_LIMIT):
    return min(value, limit)


# CONFIGURATION
def settings(config):
    registers = dict(RESET_VALUES)
    registers.update(config)
    sigma_min = max(registers["SIGMA_MIN"] & 0xFFFF, SIGMA_FLOOR)
    return {
        "guard": min((registers["CTRL"] >> 8) & 0xF, MAX_GUARD),
        "k": registers["NOISE_K"] & 0xFF,
        "sigma_init": registers["SIGMA_INIT"] & 0xFFFF,
        "sigma_min": sigma_min,
        "sigma_max": max(registers["SIGMA_MAX"] & 0xFFFF, sigma_min),
        "damping": registers["DAMPING"] & 0xF,
    }


# NOISE ESTIMATE
def noise_estimate(samples, k):
    head = samples[:NOISE_SAMPLES]
    total = sum(head)
    mean = saturate(round_half_even(total, 8))
    deviation = sum(abs(16 * sample - mean) for sample in head)
    mad = saturate(round_half_even(deviation, 128))
    threshold = saturate(mean + round_half_even(k * max(mad, MAD_FLOOR), 16))
    return mean, mad, threshold


# SEGMENTATION
def marks(samples, threshold):
    return [16 * sample > threshold for sample in samples]


def regions(marked, guard):
    covered = [False] * len(marked)
    for index, mark in enumerate(marked):
        if mark:
            for neighbour in range(max(0, index - guard), min(len(marked), index + guard + 1)):
                covered[neighbour] = True

    found = []
    start = None
    for index, inside in enumerate(covered):
        if inside and start is None:
            start = index
        if not inside and start is not None:
            found.append((start, index - 1))
            start = None
    if start is not None:
        found.append((start, len(covered) - 1))
    return found


def region_windows(samples, first, last):
    windows = []
    count = (last - first + WINDOW_SAMPLES) // WINDOW_SAMPLES
    for part in range(count):
        start = min(first + WINDOW_SAMPLES * part, LAST_WINDOW_START)
        low = max(start, first)
        high = min(start + WINDOW_SAMPLES - 1, last)
        peak = max(samples[low:high + 1])
        windows.append({
            "start": start,
            "region": (first, last),
            "peak": peak,
            "peak_pos": samples.index(peak, low, high + 1) - start,
        })
    return windows


def segment(samples, threshold, guard):
    found = []
    for first, last in regions(marks(samples, threshold), guard):
        found.extend(region_windows(samples, first, last))

    overflow = len(found) > MAX_WINDOWS
    if overflow:
        found = found[:MAX_WINDOWS - 1] + found[-1:]

    for index, window in enumerate(found):
        window["index"] = index
        if index == 0:
            window["label"] = LABEL_SURFACE
        elif index == len(found) - 1:
            window["label"] = LABEL_BOTTOM
        else:
            window["label"] = LABEL_WATER
    return found, overflow


# RECORD PACKING
def field(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} = {value} does not fit in {bits} bits")
    return value


def header_words(window_count, overflow, mean, mad, threshold):
    word0 = (HEADER_TYPE << 60) | (window_count << 56) | (int(overflow) << 55)
    word1 = (mean << 48) | (mad << 32) | (threshold << 16)
    return [word0, word1]


def window_words(window, samples, result):
    word0 = ((WINDOW_TYPE << 60)
             | (window["index"] << 57)
             | (window["label"] << 55)
             | (field(result["skipped"], 4, "skip mask") << 51)
             | (window["start"] << 36)
             | (field(FIT_CYCLES, 16, "fit cycles") << 20))

    packed = 0
    for position, sample in enumerate(samples):
        packed |= sample << (SAMPLE_BITS * position)
    sample_words = [(packed >> (64 * word)) & ((1 << 64) - 1) for word in range(9)]

    word10 = ((field(result["amplitude"], 16, "amplitude") << 48)
              | (field(result["position"], 16, "position") << 32)
              | (field(result["width"], 16, "width") << 16)
              | (window["peak_pos"] << 10)
              | (int(window["peak"] == FULL_SCALE) << SATURATED_BIT))
    word11 = (window["peak"] << 52) | field(result["residual"], 38, "residual")
    return [word0] + sample_words + [word10, word11]


# SHOT
def analyse(samples, config):
    if len(samples) != SHOT_SAMPLES or not all(0 <= sample < 4096 for sample in samples):
        raise ValueError("a shot is 2048 samples of 12 bits")
    setup = settings(config)
    mean, mad, threshold = noise_estimate(samples, setup["k"])
    windows, overflow = segment(samples, threshold, setup["guard"])
    return setup, (mean, mad, threshold), windows, overflow


def shot_records(samples, config):
    setup, (mean, mad, threshold), windows, overflow = analyse(samples, config)
    words = header_words(len(windows), overflow, mean, mad, threshold)
    for window in windows:
        window_samples = samples[window["start"]:window["start"] + WINDOW_SAMPLES]
        result = fit_window(window_samples, mean, window["peak"], window["peak_pos"],
                            setup["sigma_init"], setup["sigma_min"], setup["sigma_max"],
                            setup["damping"])
        words.extend(window_words(window, window_samples, result))
    return words


# VECTOR FILES
def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def load_shot(case, shot):
    count = read_hex(f"{case}.count.hex")[0]
    if not 0 <= shot < count:
        raise ValueError(f"{case} holds {count} shots")

    beats = read_hex(f"{case}.shots.hex")[256 * shot:256 * (shot + 1)]
    samples = [(beat >> (SAMPLE_BITS * lane)) & 0xFFF for beat in beats for lane in range(BEAT_SAMPLES)]

    values = read_hex(f"{case}.config.hex")[8 * shot:8 * shot + len(CONFIG_REGISTERS)]
    return samples, dict(zip(CONFIG_REGISTERS, values))


# DEBUG PRINT
def describe(words):
    lines = []
    header = words[0]
    lines.append(f"header   {words[0]:016x} {words[1]:016x}")
    lines.append(f"  windows {(header >> 56) & 0xF}  overflow {(header >> 55) & 1}")
    lines.append(f"  mean {words[1] >> 48:#06x}  mad {(words[1] >> 32) & 0xFFFF:#06x}"
                 f"  threshold {(words[1] >> 16) & 0xFFFF:#06x}")

    for base in range(HEADER_WORDS, len(words), RECORD_WORDS):
        record = words[base:base + RECORD_WORDS]
        label = LABEL_NAMES.get((record[0] >> 55) & 3, "?")
        lines.append(f"window {(record[0] >> 57) & 7}  start {(record[0] >> 36) & 0xFFF}  {label}"
                     f"  skip {(record[0] >> 51) & 0xF:04b}")
        lines.append(f"  peak {record[11] >> 52} at {(record[10] >> 10) & 0x3F}"
                     f"  saturated {(record[10] >> SATURATED_BIT) & 1}"
                     f"  A {record[10] >> 48:#06x}  mu {(record[10] >> 32) & 0xFFFF:#06x}"
                     f"  sigma {(record[10] >> 16) & 0xFFFF:#06x}  residual {record[11] & ((1 << 38) - 1):#x}")
        for word in record:
            lines.append(f"  {word:016x}")
    return "\n".join(lines)


def main(arguments):
    parser = argparse.ArgumentParser(description="Print the output records of one shot of a vector set.")
    parser.add_argument("case", help="case set path without suffix, for example tests/cases/workload")
    parser.add_argument("shot", type=int)
    options = parser.parse_args(arguments)

    samples, config = load_shot(options.case, options.shot)
    print("config  " + "  ".join(f"{name} {value:#x}" for name, value in config.items()))
    print(describe(shot_records(samples, config)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
