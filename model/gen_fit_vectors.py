"""Write the fit lane's unit vectors, tests/cases/fit_*.hex, from the bit-exact model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fwc_fit  # noqa: E402

FIELDS = ("start", "bank", "peak", "peak_pos", "mean", "sigma_init", "sigma_min",
          "sigma_max", "damping")
RESULTS = ("amplitude", "position", "width", "residual", "skipped")
WORDS_PER_JOB = len(FIELDS) + fwc_fit.WINDOW + len(RESULTS)


def q(value, fraction_bits):
    return int(round(value * (1 << fraction_bits)))


def gaussian_window(amplitude, position, sigma, baseline, noise, rng, clip=4095):
    samples = []
    for t in range(fwc_fit.WINDOW):
        value = baseline + amplitude * math.exp(-0.5 * ((t - position) / sigma) ** 2)
        if noise:
            value += rng.gauss(0.0, noise)
        samples.append(min(max(int(round(value)), 0), clip))
    return samples


def job(name, samples, mean, sigma_init, sigma_min, sigma_max, damping, start):
    peak_pos = max(range(fwc_fit.WINDOW), key=lambda t: samples[t])
    return dict(name=name, samples=samples, mean=mean, peak=samples[peak_pos],
                peak_pos=peak_pos, sigma_init=sigma_init, sigma_min=sigma_min,
                sigma_max=sigma_max, damping=damping, start=start)


# CASES

def random_jobs(rng, count):
    jobs = []
    for index in range(count):
        amplitude = math.exp(rng.uniform(math.log(20.0), math.log(4000.0)))
        sigma = math.exp(rng.uniform(math.log(0.5), math.log(12.0)))
        position = rng.uniform(3.0, 44.0)
        baseline = rng.uniform(20.0, 300.0)
        samples = gaussian_window(amplitude, position, sigma, baseline, rng.uniform(0.0, 2.0), rng)
        jobs.append(job(f"random {index}", samples, q(baseline, 4),
                        q(rng.choice((1.0, 2.0, 3.0)), 12), q(0.25, 12), q(15.0, 12),
                        rng.randint(1, 8), rng.randint(0, 2000)))
    return jobs


def degenerate_jobs(rng):
    sigma_default = (q(2.0, 12), q(0.25, 12), q(15.0, 12))
    jobs = []

    def add(name, samples, mean, widths=sigma_default, damping=4, start=None):
        if start is None:
            start = rng.randint(0, 2000)
        jobs.append(job(name, samples, mean, widths[0], widths[1], widths[2], damping, start))

    for amplitude, sigma in ((3.0, 6.0), (6.0, 15.0), (8.0, 2.0), (20.0, 10.0)):
        add(f"weak A={amplitude} sigma={sigma}",
            gaussian_window(amplitude, 23.4, sigma, 100.0, 0.0, rng), q(100.0, 4))
    for amplitude, sigma in ((6000.0, 3.0), (20000.0, 1.5), (4500.0, 8.0)):
        add(f"saturated A={amplitude} sigma={sigma}",
            gaussian_window(amplitude, 24.6, sigma, 50.0, 0.0, rng), q(50.0, 4))
    add("flat at mean", [200] * 48, q(200.0, 4))
    add("flat zero", [0] * 48, 0)
    add("flat full scale", [4095] * 48, q(4095.0, 4))
    add("flat at mean, narrow start", [200] * 48, q(200.0, 4), widths=(q(0.25, 12), 0, q(15.0, 12)))
    add("flat with noise", gaussian_window(0.0, 24.0, 1.0, 300.0, 1.5, rng), q(300.0, 4))
    add("dip below mean", gaussian_window(-80.0, 20.0, 3.0, 500.0, 0.0, rng), q(500.0, 4))
    add("mean above every sample", gaussian_window(40.0, 20.0, 3.0, 100.0, 0.0, rng), q(400.0, 4))
    for position in (0.0, 0.4, 46.7, 47.0):
        add(f"edge mu={position}", gaussian_window(900.0, position, 1.5, 80.0, 0.0, rng), q(80.0, 4))
    for position in (-2.5, 49.5, -6.0, 53.0):
        add(f"walks out mu={position}", gaussian_window(1500.0, position, 2.0, 60.0, 0.0, rng),
            q(60.0, 4))
    for sigma, position in ((0.25, 20.0), (0.3, 20.5), (0.4, 31.25), (0.2, 12.5)):
        add(f"very narrow sigma={sigma}", gaussian_window(2500.0, position, sigma, 40.0, 0.0, rng),
            q(40.0, 4))
    add("sigma at lower clamp", gaussian_window(1000.0, 22.0, 0.6, 100.0, 0.0, rng), q(100.0, 4),
        widths=(q(0.5, 12), q(1.5, 12), q(6.0, 12)))
    add("sigma at upper clamp", gaussian_window(800.0, 24.0, 14.0, 100.0, 0.0, rng), q(100.0, 4),
        widths=(q(8.0, 12), q(0.25, 12), q(4.0, 12)))
    add("initial sigma below range", gaussian_window(700.0, 18.0, 3.0, 100.0, 0.0, rng), q(100.0, 4),
        widths=(q(0.1, 12), q(1.0, 12), q(5.0, 12)))
    add("initial sigma above range", gaussian_window(700.0, 18.0, 3.0, 100.0, 0.0, rng), q(100.0, 4),
        widths=(q(12.0, 12), q(1.0, 12), q(5.0, 12)))
    add("range minimum above maximum", gaussian_window(700.0, 18.0, 3.0, 100.0, 0.0, rng),
        q(100.0, 4), widths=(q(2.0, 12), q(4.0, 12), q(1.0, 12)))
    add("range below the floor", gaussian_window(700.0, 18.0, 0.3, 100.0, 0.0, rng), q(100.0, 4),
        widths=(0, 0, 0))
    add("range at the top", gaussian_window(300.0, 24.0, 15.9, 10.0, 0.0, rng), q(10.0, 4),
        widths=(0xFFFF, 0xFFFF, 0xFFFF))
    for damping in (0, 1, 15):
        add(f"damping {damping}", gaussian_window(1200.0, 21.3, 2.5, 100.0, 0.0, rng), q(100.0, 4),
            damping=damping)
    for start in (0, 1, 2, 3, 1997, 1998, 1999, 2000):
        add(f"start {start}", gaussian_window(600.0, 25.0, 3.0, 100.0, 0.5, rng), q(100.0, 4),
            start=start)
    add("two echoes", [min(4095, a + b - 100) for a, b in zip(
        gaussian_window(900.0, 15.0, 2.0, 100.0, 0.0, rng),
        gaussian_window(700.0, 30.0, 2.0, 100.0, 0.0, rng))], q(100.0, 4))
    add("mean with fraction", gaussian_window(333.0, 17.7, 1.2, 123.4375, 0.0, rng),
        q(123.4375, 4))
    return jobs


def extreme_jobs(rng, count):
    """Inputs from the whole range of every field, to reach the saturations."""
    jobs = []
    for index in range(count):
        kind = rng.random()
        if kind < 0.3:
            samples = [rng.randint(0, 4095) for _ in range(fwc_fit.WINDOW)]
        elif kind < 0.5:
            samples = [rng.choice((0, 4095, rng.randint(0, 4095))) for _ in range(fwc_fit.WINDOW)]
        else:
            amplitude = math.exp(rng.uniform(0.0, math.log(30000.0)))
            sigma = math.exp(rng.uniform(math.log(0.1), math.log(40.0)))
            samples = gaussian_window(amplitude, rng.uniform(-20.0, 67.0), sigma,
                                      rng.uniform(0.0, 4095.0), rng.uniform(0.0, 50.0), rng)
        mean = rng.choice((0, 0xFFFF, rng.randint(0, 0xFFFF), sum(samples) * 16 // fwc_fit.WINDOW))
        widths = [rng.randint(0, 0xFFFF) for _ in range(3)]
        jobs.append(job(f"extreme {index}", samples, mean, widths[0], widths[1], widths[2],
                        rng.randint(0, 15), rng.randint(0, 2000)))
    return jobs


# FIT QUALITY

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def quality(rng, count, sigma_init, damping, noise):
    """Fit clean synthetic echoes and print the errors against the truth."""
    rows = []
    for _ in range(count):
        amplitude = math.exp(rng.uniform(math.log(20.0), math.log(4000.0)))
        sigma = math.exp(rng.uniform(math.log(0.5), math.log(12.0)))
        position = rng.uniform(2.0, 45.0)
        samples = gaussian_window(amplitude, position, sigma, 100.0, noise, rng)
        peak_pos = max(range(fwc_fit.WINDOW), key=lambda t: samples[t])
        result = fwc_fit.fit_window(samples, q(100.0, 4), samples[peak_pos], peak_pos,
                                    q(sigma_init, 12), q(0.25, 12), q(15.0, 12), damping)
        rows.append((sigma, abs(result["amplitude"] / 8.0 / amplitude - 1.0),
                     abs(result["position"] / 1024.0 - position),
                     abs(result["width"] / 4096.0 / sigma - 1.0), result["skipped"] != 0))
    print(f"{count} echoes, initial sigma {sigma_init}, damping {damping}, noise {noise} LSB")
    print("sigma range      count  A rel. error    mu error      sigma rel. error  skipped")
    print("                        median  p95     median  p95   median  p95")
    for name, low, high in (("0.5 to 1", 0.5, 1.0), ("1 to 4", 1.0, 4.0), ("4 to 12", 4.0, 12.1),
                            ("all", 0.0, 99.0)):
        group = [row for row in rows if low <= row[0] < high]
        if not group:
            continue
        columns = [[row[index] for row in group] for index in (1, 2, 3)]
        cells = "  ".join(f"{percentile(column, 0.5):.4f} {percentile(column, 0.95):.4f}"
                          for column in columns)
        print(f"{name:16s} {len(group):5d}  {cells}  {sum(row[4] for row in group):5d}")


# OUTPUT

def write_file(path, jobs):
    lines = [
        f"// Generated by model/gen_fit_vectors.py from model/fwc_fit.py; do not edit.",
        f"// {len(jobs)} jobs of {WORDS_PER_JOB} words: "
        + " ".join(FIELDS) + " samples[48] " + " ".join(RESULTS),
        f"{len(jobs):016x}",
        f"{fwc_fit.FIT_CYCLES:016x}",
        f"{fwc_fit.FIT_LATENCY:016x}",
    ]
    skipped = 0
    for index, entry in enumerate(jobs):
        entry["bank"] = index % 2
        result = fwc_fit.fit_window(entry["samples"], entry["mean"], entry["peak"],
                                    entry["peak_pos"], entry["sigma_init"], entry["sigma_min"],
                                    entry["sigma_max"], entry["damping"])
        if result["skipped"]:
            skipped += 1
        lines.append(f"// {index}: {entry['name']}: A {result['amplitude'] / 8:.3f}"
                     f" mu {result['position'] / 1024:.4f} sigma {result['width'] / 4096:.4f}"
                     f" skipped {result['skipped']:x}")
        words = [entry[field] for field in FIELDS] + entry["samples"]
        words += [result[field] for field in RESULTS]
        lines.extend(f"{word:016x}" for word in words)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=20240)
    parser.add_argument("--random", type=int, default=40)
    parser.add_argument("--quality", type=int, metavar="COUNT",
                        help="only measure the fit on COUNT clean echoes")
    parser.add_argument("--sigma-init", type=float, default=2.0)
    parser.add_argument("--damping", type=int, default=4)
    parser.add_argument("--noise", type=float, default=0.0)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    if arguments.quality:
        quality(rng, arguments.quality, arguments.sigma_init, arguments.damping, arguments.noise)
        return
    sets = {
        "fit_random.hex": random_jobs(rng, arguments.random),
        "fit_degenerate.hex": degenerate_jobs(rng),
        "fit_extreme.hex": extreme_jobs(rng, 100),
    }
    for name, jobs in sets.items():
        skipped = write_file(os.path.join(arguments.out, name), jobs)
        print(f"{name}: {len(jobs)} jobs, {skipped} with a skipped update")


if __name__ == "__main__":
    main()
