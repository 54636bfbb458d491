import sys
from contextlib import contextmanager
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fwc_model as model  # noqa: E402
import gen_vectors  # noqa: E402
import gen_fit_shots  # noqa: E402

# Every test shot below has a quiet head of 100, so the mean is 1600 and the MAD is 0.
# The threshold takes the MAD floor of 0x0010, which makes it 1664 at the reset K of 4.0:
# a sample of 105 is marked and a sample of 104 is not.
QUIET = 100
EDGE = 104
LOUD = 105


def quiet_shot(marked=(), values=None):
    samples = [QUIET] * model.SHOT_SAMPLES
    for position in marked:
        samples[position] = LOUD
    for position, value in (values or {}).items():
        samples[position] = value
    return samples


def windows_of(samples, guard=4):
    mean, mad, threshold = model.noise_estimate(samples, 0x40)
    assert (mean, mad, threshold) == (1600, 0, 1664)
    return model.segment(samples, threshold, guard)


def starts(windows):
    return [window["start"] for window in windows]


# ROUNDING
def test_round_half_even():
    assert [model.round_half_even(value, 8) for value in (4, 12, 20, 28, 5, 11)] == [0, 2, 2, 4, 1, 1]
    assert model.round_half_even(64, 128) == 0
    assert model.round_half_even(192, 128) == 2


def test_mean_rounds_half_to_even():
    assert model.noise_estimate([100] * 124 + [101] * 4, 0)[0] == 1600
    assert model.noise_estimate([100] * 116 + [101] * 12, 0)[0] == 1602


def test_mad_rounds_half_to_even():
    assert model.noise_estimate([100] * 104 + [104] * 24, 0)[:2] == (1612, 20)
    assert model.noise_estimate([100] * 107 + [106] * 21, 0)[:2] == (1616, 26)


def test_threshold_rounds_half_to_even():
    head = [100] * 104 + [104] * 24
    assert model.noise_estimate(head, 2)[2] == 1614
    assert model.noise_estimate(head, 6)[2] == 1620
    assert model.noise_estimate(head, 0x40)[2] == 1692


# SATURATION
def test_threshold_saturates():
    head = [0] * 64 + [4095] * 64
    assert model.noise_estimate(head, 0x10) == (32760, 32760, 65520)
    assert model.noise_estimate(head, 0x11) == (32760, 32760, 0xFFFF)
    assert model.noise_estimate(head, 0xFF)[2] == 0xFFFF
    assert not any(model.marks([4095], 0xFFFF))


# MARKING
def test_sample_equal_to_threshold_is_not_marked():
    assert model.marks([100, 101, 99], 1600) == [False, True, False]
    windows, _ = windows_of(quiet_shot(values={900: EDGE}))
    assert windows == []
    windows, _ = windows_of(quiet_shot(marked=[900]))
    assert starts(windows) == [896]


# GUARD BANDS
def test_touching_guard_bands_join():
    for guard in (0, 4, 8):
        marked = [False] * 100
        marked[10] = marked[10 + 2 * guard + 1] = True
        assert model.regions(marked, guard) == [(10 - guard, 10 + 3 * guard + 1)]


def test_guard_bands_one_sample_apart_stay_separate():
    for guard in (0, 4, 8):
        marked = [False] * 100
        marked[10] = marked[10 + 2 * guard + 2] = True
        assert model.regions(marked, guard) == [(10 - guard, 10 + guard), (10 + guard + 2, 10 + 3 * guard + 2)]


def test_guard_setting():
    assert model.settings({"CTRL": 0x0000_0801})["guard"] == 8
    assert model.settings({"CTRL": 0x0000_0F01})["guard"] == 8
    assert model.settings({"CTRL": 0x0000_0901})["guard"] == 8
    assert model.settings({"CTRL": 0x0000_0701})["guard"] == 7
    assert model.settings({})["guard"] == 4


def test_sigma_limits():
    setup = model.settings({"SIGMA_MIN": 0x0100, "SIGMA_MAX": 0x0200})
    assert (setup["sigma_min"], setup["sigma_max"]) == (0x0400, 0x0400)
    setup = model.settings({"SIGMA_MIN": 0x2000, "SIGMA_MAX": 0x1000})
    assert (setup["sigma_min"], setup["sigma_max"]) == (0x2000, 0x2000)


# SHOT EDGES
def test_region_at_first_sample():
    samples = quiet_shot(values={0: 500})
    assert model.noise_estimate(samples, 0x40) == (1650, 99, 2046)
    windows, _ = model.segment(samples, 2046, 4)
    assert [(window["start"], window["region"], window["peak"], window["peak_pos"])
            for window in windows] == [(0, (0, 4), 500, 0)]


def test_region_at_last_sample():
    windows, _ = windows_of(quiet_shot(values={2047: 500}))
    assert [(window["start"], window["region"], window["peak"], window["peak_pos"])
            for window in windows] == [(2000, (2043, 2047), 500, 47)]


# LONG REGIONS
def test_region_of_120_samples_gives_three_windows():
    samples = quiet_shot(marked=range(604, 716), values={640: 300, 700: 400, 730: 900})
    windows, overflow = windows_of(samples)
    assert not overflow
    assert [window["region"] for window in windows] == [(600, 719)] * 3 + [(726, 734)]
    assert starts(windows) == [600, 648, 696, 726]
    assert [(window["peak"], window["peak_pos"]) for window in windows] == [(300, 40), (LOUD, 0), (400, 4), (900, 4)]


def test_start_clamped_to_2000():
    windows, _ = windows_of(quiet_shot(marked=range(1994, 2048), values={1995: 200, 2001: 300}))
    assert [window["region"] for window in windows] == [(1990, 2047)] * 2
    assert starts(windows) == [1990, 2000]
    assert [(window["peak"], window["peak_pos"]) for window in windows] == [(300, 11), (300, 1)]

    windows, _ = windows_of(quiet_shot(marked=[2020], values={2022: 150}))
    assert starts(windows) == [2000]
    assert (windows[0]["peak"], windows[0]["peak_pos"]) == (150, 22)


def test_peak_ignores_samples_outside_region():
    samples = quiet_shot(marked=[1000], values={1010: 4000})
    windows, _ = windows_of(samples)
    assert starts(windows) == [996, 1006]
    assert (windows[0]["peak"], windows[0]["peak_pos"]) == (LOUD, 4)


# OVERFLOW
def test_seven_windows_keep_first_five_and_last():
    positions = [200 + 200 * run for run in range(7)]
    windows, overflow = windows_of(quiet_shot(marked=positions))
    assert overflow
    assert starts(windows) == [position - 4 for position in positions[:5] + positions[6:]]
    assert [window["index"] for window in windows] == list(range(6))


def test_six_windows_do_not_overflow():
    positions = [200 + 200 * run for run in range(6)]
    windows, overflow = windows_of(quiet_shot(marked=positions))
    assert not overflow and len(windows) == 6


def test_overflow_counts_windows_not_regions():
    samples = quiet_shot(marked=list(range(204, 316)) + [600, 800, 1000, 1500])
    windows, overflow = windows_of(samples)
    assert overflow
    assert starts(windows) == [200, 248, 296, 596, 796, 1496]


# LABELS
def test_label_of_single_window():
    windows, _ = windows_of(quiet_shot(marked=[700]))
    assert [window["label"] for window in windows] == [model.LABEL_SURFACE]


def test_labels_of_several_windows():
    windows, _ = windows_of(quiet_shot(marked=[300, 900]))
    assert [window["label"] for window in windows] == [model.LABEL_SURFACE, model.LABEL_BOTTOM]

    windows, _ = windows_of(quiet_shot(marked=[200 + 200 * run for run in range(9)]))
    assert [window["label"] for window in windows] == [0, 1, 1, 1, 1, 2]


def test_labels_of_split_region():
    windows, _ = windows_of(quiet_shot(marked=range(604, 716)))
    assert [window["label"] for window in windows] == [0, 1, 2]


# PEAK TIES
def test_peak_position_takes_first_of_equal_values():
    windows, _ = windows_of(quiet_shot(values={1003: 700, 1007: 700, 1005: 699}))
    assert (windows[0]["start"], windows[0]["peak"], windows[0]["peak_pos"]) == (999, 700, 4)

    windows, _ = windows_of(quiet_shot(marked=range(1200, 1220)))
    assert (windows[0]["peak"], windows[0]["peak_pos"]) == (LOUD, 4)


# MAD FLOOR
# Heads on codes 99 to 102 with their mean, D and MAD
FLOOR_HEADS = (
    ({100: 128}, 1600, 0, 0x0000),
    ({99: 44, 100: 4, 101: 80}, 1604, 1856, 0x000E),
    ({99: 45, 101: 83}, 1605, 1858, 0x000F),
    ({99: 48, 101: 80}, 1604, 1920, 0x000F),
    ({99: 53, 101: 75}, 1603, 1982, 0x000F),
    ({99: 54, 100: 2, 101: 72}, 1602, 1984, 0x0010),
    ({99: 64, 101: 64}, 1600, 2048, 0x0010),
    ({99: 64, 101: 60, 102: 4}, 1600, 2112, 0x0010),
    ({99: 71, 101: 52, 102: 5}, 1599, 2114, 0x0011),
    ({99: 64, 101: 56, 102: 8}, 1601, 2176, 0x0011),
)


def head_of(counts):
    return [code for code, count in counts.items() for _ in range(count)]


def test_floor_heads():
    for counts, mean, deviation, mad in FLOOR_HEADS:
        head = head_of(counts)
        assert len(head) == model.NOISE_SAMPLES
        assert sum(abs(16 * sample - mean) for sample in head) == deviation
        assert model.noise_estimate(head, 0x40)[:2] == (mean, mad)


def test_threshold_below_floor_uses_floor():
    for counts, mean, _, mad in FLOOR_HEADS:
        if mad >= 0x0010:
            continue
        for k in (0x00, 0x01, 0x10, 0x28, 0x38, 0x40, 0x41, 0x49, 0xFF):
            assert model.noise_estimate(head_of(counts), k) == (mean, mad, mean + k)


def test_threshold_below_floor_differs_from_unfloored():
    # Release 2.1 would add 37.5 -> 38, 52.5 -> 52, 60.9375 -> 61 and 68.4375 -> 68 here.
    head = head_of({99: 48, 101: 80})
    assert [model.noise_estimate(head, k)[2] for k in (0x28, 0x38, 0x41, 0x49)] == [1644, 1660, 1669, 1677]


def test_threshold_at_floor():
    for counts, mean, _, mad in FLOOR_HEADS:
        if mad != 0x0010:
            continue
        for k in (0x00, 0x01, 0x28, 0x40, 0x41, 0x49, 0xFF):
            assert model.noise_estimate(head_of(counts), k) == (mean, 0x0010, mean + k)


def test_threshold_above_floor_rounds_half_to_even():
    head = head_of({99: 64, 101: 56, 102: 8})
    # 17 K / 16 of 71.1875, 76.5, 59.5 and 81.8125
    assert [model.noise_estimate(head, k)[2] for k in (0x43, 0x48, 0x38, 0x4D)] == [1672, 1677, 1661, 1683]


def test_floor_on_one_code():
    assert model.noise_estimate([0] * 128, 0x10) == (0, 0, 16)
    assert model.noise_estimate([100] * 128, 0x00) == (1600, 0, 1600)
    assert model.noise_estimate([4095] * 128, 0x0F) == (65520, 0, 0xFFFF)
    assert model.noise_estimate([4095] * 128, 0x10) == (65520, 0, 0xFFFF)
    assert model.noise_estimate([4095] * 128, 0xFF) == (65520, 0, 0xFFFF)


def test_single_code_steps_on_flat_head_are_not_marked():
    samples = [0] * model.SHOT_SAMPLES
    for position in (300, 301, 900):
        samples[position] = 1
    samples[1500] = 2
    _, (_, mad, threshold), windows, _ = model.analyse(samples, {"NOISE_K": 0x10})
    assert (mad, threshold) == (0, 16)
    assert [window["region"] for window in windows] == [(1496, 1504)]


def test_header_keeps_measured_mad():
    for counts, mad, threshold in (({100: 128}, 0x0000, 1664), ({99: 48, 101: 80}, 0x000F, 1668),
                                   ({99: 64, 101: 64}, 0x0010, 1664), ({99: 64, 101: 56, 102: 8}, 0x0011, 1669)):
        head = head_of(counts)
        mean = model.noise_estimate(head, 0x40)[0]
        with fixed_fit():
            words = model.shot_records(head + [99] * (model.SHOT_SAMPLES - len(head)), {})
        assert words == [0x1000_0000_0000_0000, (mean << 48) | (mad << 32) | (threshold << 16)]


# FLAT SET CHECK
def flat_set():
    shots = gen_vectors.flat()
    return shots, [model.analyse(samples, config) for samples, config in shots]


def flat_check_failure(shots, results):
    try:
        gen_vectors.check_flat(shots, results)
    except SystemExit as stop:
        return str(stop)
    return None


def test_flat_check_needs_every_case():
    shots, results = flat_set()
    assert flat_check_failure(shots, results) is None

    def without(drop):
        kept = [index for index, result in enumerate(results) if not drop(shots[index], result)]
        return [shots[index] for index in kept], [results[index] for index in kept]

    failure = flat_check_failure(*without(lambda shot, result: result[1][1] == 0))
    assert failure == "gen_vectors: flat: no shot with MAD 0"

    failure = flat_check_failure(*without(lambda shot, result: result[1][1] == 0x0011))
    assert failure == "gen_vectors: flat: no shot with D = 2176 and MAD 0x0011"

    # The MAD 0x000F shot whose K rounds a half up, given a K that rounds nothing
    index = next(index for index, (shot, result) in enumerate(zip(shots, results))
                 if result[1][1] == 0x000F and shot[1]["NOISE_K"] == 0x28)
    changed = list(shots)
    changed[index] = (shots[index][0], dict(shots[index][1], NOISE_K=0x40))
    failure = flat_check_failure(changed, results)
    assert failure == "gen_vectors: flat: MAD 0x000f lacks the K x MAD / 16 roundings ['half up to even']"


def test_flat_check_refuses_a_model_with_another_floor():
    saved = model.MAD_FLOOR
    try:
        model.MAD_FLOOR = 0
        failure = flat_check_failure(*flat_set())
        assert failure == "gen_vectors: flat shot 0: MAD 0x0000 but records equal to release 2.1's"

        model.MAD_FLOOR = 0x0011
        failure = flat_check_failure(*flat_set())
        assert failure is not None and failure.endswith("MAD 0x0010 but records unlike release 2.1's")
    finally:
        model.MAD_FLOOR = saved


# RECORDS
FIXED_FIT = {"amplitude": 0x1234, "position": 0x5678, "width": 0x2000, "residual": 0x2A_BCDE_F012, "skipped": 0b1010}


@contextmanager
def fixed_fit(result=FIXED_FIT):
    saved = model.fit_window, model.FIT_CYCLES
    calls = []

    def fit(*arguments):
        calls.append(arguments)
        return dict(result)

    model.fit_window, model.FIT_CYCLES = fit, 0x0123
    try:
        yield calls
    finally:
        model.fit_window, model.FIT_CYCLES = saved


def test_header_only_shot():
    with fixed_fit():
        words = model.shot_records(quiet_shot(), {})
    assert words == [0x1000_0000_0000_0000, (1600 << 48) | (0 << 32) | (1664 << 16)]


def test_window_record_fields():
    samples = quiet_shot(values={1010: 3000, 1011: 2000})
    config = {"SIGMA_INIT": 0x1800, "SIGMA_MIN": 0x0100, "SIGMA_MAX": 0x9000, "DAMPING": 0x17}
    with fixed_fit() as calls:
        words = model.shot_records(samples, config)
    assert len(words) == 2 + 12
    assert words[0] == 0x1100_0000_0000_0000
    assert calls == [(samples[1006:1054], 1600, 3000, 4, 0x1800, 0x0400, 0x9000, 0x7)]

    assert words[2] == (0x2 << 60) | (0 << 57) | (0 << 55) | (0b1010 << 51) | (1006 << 36) | (0x0123 << 20)
    packed = sum(sample << (12 * index) for index, sample in enumerate(samples[1006:1054]))
    assert words[3:12] == [(packed >> (64 * word)) & ((1 << 64) - 1) for word in range(9)]
    assert words[3] & 0xFFF == QUIET and (words[3] >> 48) & 0xFFF == 3000
    assert words[12] == (0x1234 << 48) | (0x5678 << 32) | (0x2000 << 16) | (4 << 10)
    assert words[13] == (3000 << 52) | 0x2A_BCDE_F012


def test_saturated_bit():
    for peak, saturated in ((4095, 1), (4094, 0)):
        with fixed_fit():
            words = model.shot_records(quiet_shot(values={1000: peak}), {})
        assert (words[0] >> 56) & 0xF == 1 and words[13] >> 52 == peak
        assert (words[12] >> 9) & 0x1 == saturated
        assert words[12] & 0x1FF == 0


def test_saturated_bit_follows_peak_not_samples():
    samples = quiet_shot(values={2002: 4095, 2030: 3000})
    with fixed_fit():
        words = model.shot_records(samples, {})
    assert [(words[2 + 12 * window] >> 36) & 0xFFF for window in range(2)] == [1998, 2000]
    assert [words[13 + 12 * window] >> 52 for window in range(2)] == [4095, 3000]
    assert 4095 in samples[2000:2048]
    assert [(words[12 + 12 * window] >> 9) & 0x1 for window in range(2)] == [1, 0]


def test_window_index_and_label_bits():
    with fixed_fit():
        words = model.shot_records(quiet_shot(marked=[300, 600, 900]), {})
    assert words[0] >> 56 == 0x13
    assert [(words[2 + 12 * window] >> 55) & 0x1F for window in range(3)] == [0b000_00, 0b001_01, 0b010_10]


def test_overflow_bit():
    with fixed_fit():
        words = model.shot_records(quiet_shot(marked=[200 + 200 * run for run in range(7)]), {})
    assert words[0] >> 55 == (0x16 << 1) | 1
    assert len(words) == 2 + 6 * 12


def test_fit_result_too_wide_is_refused():
    for name, value in (("amplitude", 1 << 16), ("residual", 1 << 38), ("skipped", 16), ("width", -1)):
        with fixed_fit(dict(FIXED_FIT, **{name: value})):
            try:
                model.shot_records(quiet_shot(marked=[700]), {})
            except ValueError:
                continue
        raise AssertionError(f"{name} = {value} was packed")


# VECTOR FILES
def test_vectors_match_model():
    for name, builder in gen_vectors.CASE_SETS:
        for suffix, text in gen_vectors.render_case(name, builder()).items():
            path = gen_vectors.CASES / f"{name}.{suffix}"
            assert path.read_text() == text, f"{path.name} is stale, run model/gen_vectors.py"


def test_fit_shots_match_model():
    built = gen_fit_shots.shots()
    gen_fit_shots.check(built)
    for suffix, text in gen_fit_shots.render(built).items():
        path = gen_fit_shots.CASES / f"{gen_fit_shots.NAME}.{suffix}"
        assert path.read_text() == text, f"{path.name} is stale, run model/gen_fit_shots.py"


def test_vector_reader_round_trip():
    samples, config = model.load_shot(gen_vectors.CASES / "segments", 2)
    assert samples == gen_vectors.segments()[2][0]
    assert config["CTRL"] == 0x0000_0401


if __name__ == "__main__":
    failed = 0
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        try:
            function()
        except (Exception, SystemExit) as error:  # noqa: BLE001
            failed += 1
            print(f"FAILED {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
