#!/usr/bin/env python3
# Prototype filter coefficient generator

import argparse
import math
import os
import sys

BRANCHES = 16
TAPS_RANGE = (3, 4, 5, 6)
# a subcarrier carries one symbol per output sample, so the passband spans the
# channel spacing
HALF_BAND = 8
KAISER_BETA = 7.0
COEFFICIENT_BITS = 12
COEFFICIENT_LIMIT = 2047
BRANCH_L1_LIMIT = 4095
INPUT_MAGNITUDE = 128
FILTER_SHIFT = 5
SAMPLE_BITS = 16
STAGE1_BITS = 18
TWIDDLE_SCALE = 16384
TWIDDLE_SHIFT = 16
STAGE2_SHIFT = 2
TIE_MARGIN = 1e-6

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SVH_PATH = os.path.join(REPOSITORY, "rtl", "pfb_coefficients.svh")
TABLE_PATH = os.path.join(REPOSITORY, "model", "limpkin_model", "coefficient_data.py")


class BoundError(Exception):
    pass


def bessel_i0(value):
    # power series, converges fast for beta 7
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (value / (2.0 * k)) ** 2
        total += term
        k += 1
    return total


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def prototype(taps):
    length = BRANCHES * taps
    centre = (length - 1) / 2.0
    values = []
    for n in range(length):
        x = (n - centre) / HALF_BAND
        if x == 0.0:
            sinc = 1.0
        else:
            sinc = math.sin(math.pi * x) / (math.pi * x)
        ratio = 2.0 * n / (length - 1) - 1.0
        window = bessel_i0(KAISER_BETA * math.sqrt(max(0.0, 1.0 - ratio * ratio))) / bessel_i0(KAISER_BETA)
        values.append(sinc * window)
    return values


def branch_l1(coefficients, taps):
    return [sum(abs(coefficients[BRANCHES * t + p]) for t in range(taps)) for p in range(BRANCHES)]


def quantize(taps):
    values = prototype(taps)
    peak = max(abs(v) for v in values)
    worst_l1 = max(branch_l1(values, taps))

    # shrink the target until the rounded set meets both limits
    coefficient_target = COEFFICIENT_LIMIT
    l1_target = BRANCH_L1_LIMIT
    while True:
        scale = min(coefficient_target / peak, l1_target / worst_l1)
        scaled = [v * scale for v in values]
        coefficients = [round_half_away(v) for v in scaled]
        largest = max(abs(c) for c in coefficients)
        largest_l1 = max(branch_l1(coefficients, taps))
        if largest <= COEFFICIENT_LIMIT and largest_l1 <= BRANCH_L1_LIMIT:
            break
        coefficient_target -= 1
        l1_target -= 1

    # a value this close to a rounding tie could round differently elsewhere
    for n, v in enumerate(scaled):
        distance = abs(abs(v - math.floor(v)) - 0.5)
        if distance < TIE_MARGIN:
            raise BoundError(f"TAPS {taps} coefficient {n} is {v}, within {TIE_MARGIN} of a rounding tie")

    return coefficients, scale


def twiddles():
    table = []
    for e in range(10):
        angle = 2.0 * math.pi * e / 16.0
        table.append((round_half_away(TWIDDLE_SCALE * math.cos(angle)), round_half_away(-TWIDDLE_SCALE * math.sin(angle))))
    return table


def check_range(name, low, high, bits):
    minimum = -(1 << (bits - 1))
    maximum = (1 << (bits - 1)) - 1
    if low < minimum or high > maximum:
        raise BoundError(f"{name} spans {low}..{high}, outside {bits}-bit {minimum}..{maximum}")
    print(f"  {name:<22} {low:>8} .. {high:<8} fits {bits} bits")


def check_bounds(coefficients, taps):
    # coefficients themselves
    check_range("coefficient", min(coefficients), max(coefficients), COEFFICIENT_BITS)
    worst_l1 = max(branch_l1(coefficients, taps))
    if worst_l1 > BRANCH_L1_LIMIT:
        raise BoundError(f"branch L1 norm {worst_l1} above {BRANCH_L1_LIMIT}")

    # filter output, per component, input in -128..127
    high = 0
    low = 0
    for p in range(BRANCHES):
        branch = [coefficients[BRANCHES * t + p] for t in range(taps)]
        high = max(high, sum(max(c * 127, c * -128) for c in branch))
        low = min(low, sum(min(c * 127, c * -128) for c in branch))
    filter_high = rne(high, FILTER_SHIFT)
    filter_low = rne(low, FILTER_SHIFT)
    check_range("filter output", filter_low, filter_high, SAMPLE_BITS)
    magnitude = max(filter_high, -filter_low)

    # stage 1 sum of four, each output component a signed sum of four input components
    stage1 = 4 * magnitude
    check_range("FFT stage 1 sum", -stage1, stage1, STAGE1_BITS)

    # twiddle product and rounding
    twiddle_worst = 0
    for real, imaginary in twiddles():
        product = stage1 * (abs(real) + abs(imaginary))
        twiddle_worst = max(twiddle_worst, max(rne(product, TWIDDLE_SHIFT), -rne(-product, TWIDDLE_SHIFT)))
    check_range("FFT stage 1 output", -twiddle_worst, twiddle_worst, SAMPLE_BITS)

    # stage 2 sum of four and rounding
    stage2 = 4 * twiddle_worst
    output = max(rne(stage2, STAGE2_SHIFT), -rne(-stage2, STAGE2_SHIFT))
    check_range("FFT output", -output, output, SAMPLE_BITS)


def format_svh(tables):
    lines = []
    lines.append("// Generated by model/coefficients.py, do not edit. Rerun the generator to change it.")
    lines.append("// Prototype filter coefficients for TAPS = 3, 4, 5, 6 (windowed sinc, Kaiser beta 7).")
    lines.append("// Layout: pfb_coefficient(taps, index) returns h[index], index = 16 * t + p for tap t of")
    lines.append("// branch p, 12-bit signed. Indexes out of range and unsupported taps return 0.")
    lines.append("`ifndef PFB_COEFFICIENTS_SVH")
    lines.append("`define PFB_COEFFICIENTS_SVH")
    lines.append("")
    lines.append("function automatic logic signed [11:0] pfb_coefficient(input int taps, input int index);")
    lines.append("  logic signed [11:0] value;")
    lines.append("")
    lines.append("  value = '0;")
    lines.append("  case (taps)")
    for taps in TAPS_RANGE:
        lines.append(f"    {taps}: begin")
        lines.append("      case (index)")
        for index, coefficient in enumerate(tables[taps]):
            if coefficient < 0:
                literal = f"-12'sd{-coefficient}"
            else:
                literal = f"12'sd{coefficient}"
            lines.append(f"        {index}: value = {literal};")
        lines.append("        default: value = '0;")
        lines.append("      endcase")
        lines.append("    end")
    lines.append("    default: value = '0;")
    lines.append("  endcase")
    lines.append("  return value;")
    lines.append("endfunction")
    lines.append("")
    lines.append("`endif")
    return "\n".join(lines) + "\n"


def format_table(tables):
    lines = []
    lines.append("# Generated by model/coefficients.py, do not edit. Rerun the generator to change it.")
    lines.append("# Prototype filter coefficients h[16 t + p] per TAPS, 12-bit signed")
    lines.append("")
    lines.append("COEFFICIENTS = {")
    for taps in TAPS_RANGE:
        lines.append(f"    {taps}: (")
        values = tables[taps]
        for start in range(0, len(values), BRANCHES):
            row = ", ".join(str(v) for v in values[start:start + BRANCHES])
            lines.append(f"        {row},")
        lines.append("    ),")
    lines.append("}")
    return "\n".join(lines) + "\n"


def build():
    tables = {}
    for taps in TAPS_RANGE:
        print(f"TAPS {taps}")
        coefficients, scale = quantize(taps)
        print(f"  scale {scale:.3f}, largest {max(abs(c) for c in coefficients)}, "
              f"branch L1 up to {max(branch_l1(coefficients, taps))}")
        check_bounds(coefficients, taps)
        tables[taps] = coefficients
    return tables


def main():
    parser = argparse.ArgumentParser(description="Generate the prototype filter coefficients.")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    arguments = parser.parse_args()

    try:
        tables = build()
    except BoundError as error:
        print(f"FAIL: {error}")
        return 1

    outputs = ((SVH_PATH, format_svh(tables)), (TABLE_PATH, format_table(tables)))
    status = 0
    for path, text in outputs:
        relative = os.path.relpath(path, REPOSITORY)
        if arguments.check:
            try:
                with open(path) as handle:
                    current = handle.read()
            except OSError:
                current = None
            if current != text:
                print(f"FAIL: {relative} differs from the generator output")
                status = 1
            else:
                print(f"{relative} up to date")
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"wrote {relative}")

    if status == 0:
        print("PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
