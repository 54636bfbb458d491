"""Bit-exact model of the fit engine of kampala_fwc (one Gaussian per window)."""

import math
import sys

WINDOW = 48
ITERATIONS = 4
TABLE_SIZE = 512

FIT_LATENCY = 18
SOLVER_CYCLES = 41
PASS_CYCLES = WINDOW - 1 + FIT_LATENCY
SETUP_CYCLES = 13
FIT_CYCLES = SETUP_CYCLES + ITERATIONS * (PASS_CYCLES + SOLVER_CYCLES)

PIVOT_FLOOR_SHIFT = 10
SIGMA_FLOOR = 1024
POSITION_MAX = 47 << 10
PARAM_MAX = 0xFFFF


# NARROWING

def round_shift(value, shift):
    """value * 2**-shift, rounded half to even (shift <= 0 is an exact left shift)."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits, signed=True):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    return min(max(value, low), high)


def narrow(value, shift, bits, signed=True):
    return saturate(round_shift(value, shift), bits, signed)


# GAUSSIAN TABLE

def table_entry(index):
    """exp(-u^2/2) at the centre of bin index (u^2 in [index/16, (index+1)/16)), unsigned 0.16."""
    value = round(math.exp(-(index + 0.5) / 32.0) * 65536.0)
    return min(value, 0xFFFF)


GAUSS_TABLE = [table_entry(index) for index in range(TABLE_SIZE)]


# DIVIDER

def divide(remainder, divisor, steps=9):
    """Radix-4 restoring division of remainder * 4**steps by divisor, rounded half to even."""
    quotient = 0
    for _ in range(steps):
        remainder <<= 2
        digit = 0
        for candidate in (3, 2, 1):
            if candidate * divisor <= remainder:
                digit = candidate
                break
        remainder -= digit * divisor
        quotient = (quotient << 2) | digit
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    return quotient


def reciprocal_width(sigma):
    """w = 1/sigma in 3.13 from sigma in 4.12 (2**25 / sigma)."""
    return divide(1 << 7, sigma)


# ACCUMULATION PASS

def pass_sums(samples, mean, amplitude, position, inv_width):
    sums = dict.fromkeys(("aa", "am", "as", "mm", "ms", "ss", "ar", "mr", "sr", "rr"), 0)
    for t in range(WINDOW):
        y = samples[t] * 16 - mean
        t_minus_mu = (t << 10) - position
        u = narrow(t_minus_mu * inv_width, 11, 16)
        u_squared = narrow(u * u, 14, 16, signed=False)
        g = 0 if u_squared >= 32768 else GAUSS_TABLE[u_squared >> 6]
        m = narrow(amplitude * g, 16, 16, signed=False)
        r = narrow(y - 2 * m, 1, 16)
        j_mu = narrow(m * u, 12, 16)
        j_sigma = narrow(j_mu * u, 12, 16)
        sums["aa"] += g * g
        sums["am"] += g * j_mu
        sums["as"] += g * j_sigma
        sums["mm"] += j_mu * j_mu
        sums["ms"] += j_mu * j_sigma
        sums["ss"] += j_sigma * j_sigma
        sums["ar"] += g * r
        sums["mr"] += j_mu * r
        sums["sr"] += j_sigma * r
        sums["rr"] += r * r
    return sums


# SOLVER

def scale_exponent(diagonal):
    """Shift c so that diagonal * 2**(-2c) has 21 or 22 bits (value in [0.25, 1) with 22 fraction bits)."""
    return (diagonal.bit_length() - 21) >> 1


def solve(sums, amplitude, position, width, width_low, width_high, damping):
    """One damped Gauss-Newton update. Returns (amplitude, position, width, skipped)."""
    c_a = scale_exponent(sums["aa"])
    c_m = scale_exponent(sums["mm"])
    c_s = scale_exponent(sums["ss"])
    c_r = scale_exponent(sums["rr"])

    a = narrow(sums["aa"], 2 * c_a, 24)
    b = narrow(sums["am"], c_a + c_m, 24)
    c = narrow(sums["as"], c_a + c_s, 24)
    d = narrow(sums["mm"], 2 * c_m, 24)
    e = narrow(sums["ms"], c_m + c_s, 24)
    f = narrow(sums["ss"], 2 * c_s, 24)
    g1 = narrow(sums["ar"], c_a + c_r, 24)
    g2 = narrow(sums["mr"], c_m + c_r, 24)
    g3 = narrow(sums["sr"], c_s + c_r, 24)

    if damping:
        a = saturate(a + round_shift(a, damping), 24)
        d = saturate(d + round_shift(d, damping), 24)
        f = saturate(f + round_shift(f, damping), 24)

    def cofactor(accumulated):
        return narrow(accumulated, 23, 24)

    c11 = cofactor(d * f - e * e)
    c12 = cofactor(c * e - b * f)
    c13 = cofactor(b * e - c * d)
    det = a * c11 + b * c12 + c * c13
    c33 = cofactor(a * d - b * b)
    c23 = cofactor(b * c - a * e)
    n1 = narrow(c11 * g1 + c12 * g2 + c13 * g3, 24, 24)
    n3 = narrow(c13 * g1 + c23 * g2 + c33 * g3, 24, 24)
    c22 = cofactor(a * f - c * c)
    n2 = narrow(c12 * g1 + c22 * g2 + c23 * g3, 24, 24)

    skipped = (a <= (1 << (22 - PIVOT_FLOOR_SHIFT))
               or (c33 << (PIVOT_FLOOR_SHIFT + 1)) <= a
               or det <= (c33 << (22 - PIVOT_FLOOR_SHIFT)))
    if skipped:
        return amplitude, position, width, True

    lead = det.bit_length() - 1
    det_mantissa = narrow(det, lead - 23, 24, signed=False)
    inverse = divide(1 << 22, det_mantissa)

    z3 = narrow(n3 * inverse, lead - 23, 24)
    delta_amplitude = narrow(n1 * inverse, lead - 23 - c_r + c_a, 24)
    delta_width = narrow(width * z3, 16 - c_r + c_s, 24)
    z2 = narrow(n2 * inverse, lead - 23, 24)
    delta_position = narrow(width * z2, 18 - c_r + c_m, 24)

    amplitude = min(max(amplitude + delta_amplitude, 1), PARAM_MAX)
    position = min(max(position + delta_position, 0), POSITION_MAX)
    width = min(max(width + delta_width, width_low), width_high)
    return amplitude, position, width, False


# WINDOW FIT

def width_limits(sigma_min, sigma_max):
    low = max(sigma_min, SIGMA_FLOOR)
    high = max(sigma_max, low)
    return low, high


def initial_amplitude(peak, mean):
    return min(max(round_shift(peak * 16 - mean, 1), 1), PARAM_MAX)


def fit_window(samples, mean, peak, peak_pos, sigma_init, sigma_min, sigma_max, damping,
               trace=None):
    """Fit one window of 48 samples. All arguments and results are the RTL's integers."""
    assert len(samples) == WINDOW
    width_low, width_high = width_limits(sigma_min, sigma_max)
    amplitude = initial_amplitude(peak, mean)
    position = peak_pos << 10
    width = min(max(sigma_init, width_low), width_high)
    inv_width = reciprocal_width(width)
    skipped = 0
    residual = 0
    for iteration in range(ITERATIONS):
        sums = pass_sums(samples, mean, amplitude, position, inv_width)
        residual = sums["rr"]
        amplitude, position, width, skip = solve(
            sums, amplitude, position, width, width_low, width_high, damping)
        if skip:
            skipped |= 1 << iteration
        inv_width = reciprocal_width(width)
        if trace is not None:
            trace.append(dict(sums=sums, amplitude=amplitude, position=position,
                              width=width, inv_width=inv_width, skipped=skip))
    return dict(amplitude=amplitude, position=position, width=width,
                residual=residual, skipped=skipped)


# TABLE ROM SOURCE

def table_source():
    lines = [
        "// Gaussian table generated by model/fwc_fit.py (--write-table); do not edit.",
        "module fwc_fit_table (",
        "  input  logic [8:0]  index,",
        "  output logic [15:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index, entry in enumerate(GAUSS_TABLE):
        lines.append(f"      9'd{index}: value = 16'd{entry};")
    lines += [
        "      default: value = 16'd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--write-table":
        with open(sys.argv[2], "w") as output:
            output.write(table_source())
    else:
        sys.exit("usage: fwc_fit.py --write-table FILE")
