#!/usr/bin/env python3
import sys
from collections import deque

import numpy as np

UW_I_SIGNS = 0x734421FD1E5CE257
UW_Q_SIGNS = 0xD0DF22FECEE54524
UW_SYMBOLS = 64
SEGMENTS = 8
SEGMENT_SYMBOLS = 8
RING_SYMBOLS = 2048
SYMBOL_PERIOD = 25e-9
BIN_SPAN = 1e6
MIN_BINS = 4
MAX_BINS = 16

COEF_FRACTION = 7
USAGE = """usage:
    python3 model/detector.py package > rtl/brx_uwd_coeff_pkg.sv
    python3 model/detector.py scalloping
"""

LATENCY = 11  # cycles from the symbol that completes the window to detect

# Widths of the datapath, checked against every value the model computes
SEGMENT_BITS = 13
GROUP_BITS = 21
SUM_BITS = 23
COMPONENT_BITS = 16
METRIC_BITS = 30
ENERGY_BITS = 23
THRESHOLD_BITS = 28


def uw_signs():
    """Signs a_k (I) and b_k (Q) of UW symbol k as +1 or -1."""
    a = np.array([-1 if (UW_I_SIGNS >> k) & 1 else 1 for k in range(UW_SYMBOLS)])
    b = np.array([-1 if (UW_Q_SIGNS >> k) & 1 else 1 for k in range(UW_SYMBOLS)])
    return a, b


def uw_symbols():
    a, b = uw_signs()
    return a + 1j * b


def bin_frequency(bins, b):
    return (b - (bins - 1) / 2) * BIN_SPAN / bins


def bin_turns(bins, b, m):
    """Rotation of segment m in bin b, in turns: (2b - B + 1) m / (10 B)."""
    return bin_frequency(bins, b) * SEGMENT_SYMBOLS * m * SYMBOL_PERIOD


def coefficients(bins):
    """Quantized cos and sin, w(b, m) = (cos - j sin) / 2^7, as integer arrays [b][m]."""
    scale = 1 << COEF_FRACTION
    cosine = np.zeros((bins, SEGMENTS), dtype=np.int64)
    sine = np.zeros((bins, SEGMENTS), dtype=np.int64)
    for b in range(bins):
        for m in range(SEGMENTS):
            angle = 2 * np.pi * bin_turns(bins, b, m)
            cosine[b, m] = int(np.floor(scale * np.cos(angle) + 0.5))
            sine[b, m] = int(np.floor(scale * np.sin(angle) + 0.5))
    return cosine, sine


def check_width(values, bits, signed, what):
    values = np.asarray(values)
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    if values.size and (values.min() < low or values.max() > high):
        raise OverflowError(f"{what} outside {bits} bits: {values.min()} .. {values.max()}")


# ARITHMETIC

def plus_minus(i, q):
    return i + q, i - q


def segment_sums(plus, minus):
    """Segment sums S_m = sum x_k conj(u_k) from the sum and difference of I and Q.

    With a, b the signs of u_k: a I + b Q is a P (a = b) or a M, and
    a Q - b I is -a M (a = b) or a P.
    """
    a, b = uw_signs()
    same = a == b
    real = np.where(same, a * plus, a * minus)
    imag = np.where(same, -a * minus, a * plus)
    s_real = real.reshape(SEGMENTS, SEGMENT_SYMBOLS).sum(axis=1)
    s_imag = imag.reshape(SEGMENTS, SEGMENT_SYMBOLS).sum(axis=1)
    check_width(s_real, SEGMENT_BITS, True, "segment sum")
    check_width(s_imag, SEGMENT_BITS, True, "segment sum")
    return s_real, s_imag


def bin_components(s_real, s_imag, cosine, sine):
    """Rounded real and imaginary part of C_b in units of one symbol correlation."""
    half = 1 << (COEF_FRACTION - 1)
    terms_real = s_real[None, :] * cosine + s_imag[None, :] * sine
    terms_imag = s_imag[None, :] * cosine - s_real[None, :] * sine
    for terms in (terms_real, terms_imag):
        for first in range(0, SEGMENTS, 2):
            check_width(terms[:, first:first + 2].sum(axis=1), GROUP_BITS, True, "group sum")
    sum_real = terms_real.sum(axis=1) + half
    sum_imag = terms_imag.sum(axis=1) + half
    check_width(sum_real, SUM_BITS, True, "bin sum")
    check_width(sum_imag, SUM_BITS, True, "bin sum")
    return sum_real >> COEF_FRACTION, sum_imag >> COEF_FRACTION


def window_metrics(plus, minus, bins):
    """Per-bin metric |C_b|^2 and twice the window energy, for 64 symbols oldest first."""
    plus = np.asarray(plus, dtype=np.int64)
    minus = np.asarray(minus, dtype=np.int64)
    cosine, sine = coefficients(bins)
    s_real, s_imag = segment_sums(plus, minus)
    v_real, v_imag = bin_components(s_real, s_imag, cosine, sine)
    check_width(v_real, COMPONENT_BITS, True, "component")
    check_width(v_imag, COMPONENT_BITS, True, "component")
    metric = v_real * v_real + v_imag * v_imag
    check_width(metric, METRIC_BITS, False, "metric")
    energy2 = int(np.sum(plus * plus + minus * minus))
    check_width(energy2, ENERGY_BITS, False, "energy")
    return metric, energy2


def decide(metric, energy2, lam):
    """Detection test metric * 2^10 > lambda * 2E, which is exact in integers.

    Returns (detected, bin). The largest metric wins and ties go to the lowest bin.
    """
    best = int(np.argmax(metric))
    threshold = (lam * energy2) >> 10
    check_width(threshold, THRESHOLD_BITS, False, "threshold")
    return int(metric[best]) > threshold, best


# SYMBOL STREAM

class Detector:
    """Symbol-level detector. restart() flushes; push() takes one symbol."""

    def __init__(self, bins):
        if not MIN_BINS <= bins <= MAX_BINS:
            raise ValueError("bins must be 4 to 16")
        self.bins = bins
        self.window = deque(maxlen=UW_SYMBOLS)

    def restart(self):
        self.window.clear()

    def push(self, i, q, index, lam):
        """Returns None for an incomplete window, else a dict with the decision."""
        self.window.append(plus_minus(int(i), int(q)))
        if len(self.window) < UW_SYMBOLS:
            return None
        plus = [p for p, _ in self.window]
        minus = [m for _, m in self.window]
        metric, energy2 = window_metrics(plus, minus, self.bins)
        detected, best = decide(metric, energy2, lam)
        return {
            "detect": detected,
            "bin": best,
            "start": (index - (UW_SYMBOLS - 1)) % RING_SYMBOLS,
            "metric": metric,
            "energy2": energy2,
        }


def run_cycles(bins, cycles):
    """Cycle-level run. cycles holds (reset, restart, valid, i, q, index, lambda) per cycle.

    Returns (cycle, bin, start) for every detect pulse. A detection shows
    LATENCY cycles after the cycle of the window's last symbol. A restart in
    the cycle of a symbol is applied before the symbol, and a restart in the
    LATENCY - 1 cycles after a window's last symbol removes its detection.
    Reset removes every detection that has not shown yet, and symbols in reset
    cycles are not taken.
    """
    detector = Detector(bins)
    pending = []
    last_valid = -2
    for cycle, (reset, restart, valid, i, q, index, lam) in enumerate(cycles):
        if reset:
            detector.restart()
            pending = [p for p in pending if p[0] < cycle]
            continue
        if restart:
            detector.restart()
            pending = [p for p in pending if p[0] <= cycle]
        if valid:
            if cycle == last_valid + 1:
                raise ValueError(f"symbols in consecutive cycles at {cycle}")
            last_valid = cycle
            result = detector.push(i, q, index, lam)
            if result is not None and result["detect"]:
                pending.append((cycle + LATENCY, result["bin"], result["start"]))
    return sorted(pending)


# COEFFICIENT PACKAGE

def package_text():
    lines = [
        "// Doppler bin coefficients for 4 to 16 bins, written by model/detector.py.",
        "package brx_uwd_coeff_pkg;",
        "",
        f"  localparam int COEF_FRACTION = {COEF_FRACTION};",
        f"  localparam int MIN_BINS = {MIN_BINS};",
        f"  localparam int MAX_BINS = {MAX_BINS};",
        "",
        "  // Row of bin b for a bin count B is B (B - 1) / 2 - 6 + b; column m is the segment",
    ]
    rows = sum(range(MIN_BINS, MAX_BINS + 1))
    for name, index in (("COEF_COS", 0), ("COEF_SIN", 1)):
        entries = []
        for bins in range(MIN_BINS, MAX_BINS + 1):
            table = coefficients(bins)[index]
            for b in range(bins):
                entries.append(", ".join(f"{v:4d}" for v in table[b]))
        lines.append(f"  localparam int {name} [{rows * SEGMENTS}] = '{{")
        for n, entry in enumerate(entries):
            tail = "," if n < len(entries) - 1 else ""
            lines.append(f"    {entry}{tail}")
        lines.append("  };")
        lines.append("")
    lines += [
        "  function automatic int coef_row(input int bin_count, input int bin_index);",
        "    return bin_count * (bin_count - 1) / 2 - 6 + bin_index;",
        "  endfunction",
        "",
        "  function automatic int coef_cos(input int bin_count, input int bin_index, input int segment);",
        "    return COEF_COS[coef_row(bin_count, bin_index) * 8 + segment];",
        "  endfunction",
        "",
        "  function automatic int coef_sin(input int bin_count, input int bin_index, input int segment);",
        "    return COEF_SIN[coef_row(bin_count, bin_index) * 8 + segment];",
        "  endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


# FLOATING-POINT CHECK

def clean_uw(frequency, amplitude=1.0, phase=0.0):
    k = np.arange(UW_SYMBOLS)
    return amplitude * uw_symbols() * np.exp(1j * (2 * np.pi * frequency * k * SYMBOL_PERIOD + phase))


def float_ratio(bins, x):
    """max_b |C_b|^2 / (128 E) with unquantized coefficients."""
    u = uw_symbols()
    segments = (x * np.conj(u)).reshape(SEGMENTS, SEGMENT_SYMBOLS).sum(axis=1)
    energy = np.sum(np.abs(x) ** 2)
    best = 0.0
    for b in range(bins):
        w = np.exp(-2j * np.pi * np.array([bin_turns(bins, b, m) for m in range(SEGMENTS)]))
        best = max(best, abs(np.sum(w * segments)) ** 2)
    return best / (128 * energy)


def fixed_ratio(bins, x):
    """The same ratio from the fixed-point model, for symbols rounded to 8 bits."""
    i = np.clip(np.floor(x.real + 0.5), -128, 127).astype(np.int64)
    q = np.clip(np.floor(x.imag + 0.5), -128, 127).astype(np.int64)
    plus, minus = plus_minus(i, q)
    metric, energy2 = window_metrics(plus, minus, bins)
    return metric.max() / (64.0 * energy2)


def db(value):
    return 10 * np.log10(value)


def scalloping(bin_counts=(4, 8, 12, 16), amplitude=64):
    """Loss of a clean UW against the Cauchy-Schwarz bound, in dB."""
    print(f"Loss in dB of a clean UW (amplitude {amplitude} for the fixed-point columns)")
    print("bins  centre(worst)  half-bin(worst)  +-500kHz  sweep worst  fixed centre  fixed half-bin")
    for bins in bin_counts:
        spacing = BIN_SPAN / bins
        centres = [bin_frequency(bins, b) for b in range(bins)]
        halves = [f + spacing / 2 for f in centres[:-1]]
        edges = [-BIN_SPAN / 2, BIN_SPAN / 2]
        sweep = np.linspace(-BIN_SPAN / 2, BIN_SPAN / 2, 2001)
        centre_loss = max(-db(float_ratio(bins, clean_uw(f))) for f in centres)
        half_loss = max(-db(float_ratio(bins, clean_uw(f))) for f in halves)
        edge_loss = max(-db(float_ratio(bins, clean_uw(f))) for f in edges)
        sweep_loss = max(-db(float_ratio(bins, clean_uw(f))) for f in sweep)
        fixed_centre = max(-db(fixed_ratio(bins, clean_uw(f, amplitude, 0.3))) for f in centres)
        fixed_half = max(-db(fixed_ratio(bins, clean_uw(f, amplitude, 0.3))) for f in halves)
        print(f"{bins:4d}  {centre_loss:13.3f}  {half_loss:15.3f}  {edge_loss:8.3f}  "
              f"{sweep_loss:11.3f}  {fixed_centre:12.3f}  {fixed_half:14.3f}")


def main(argv):
    if argv[1:] == ["package"]:
        sys.stdout.write(package_text())
    elif argv[1:] == ["scalloping"]:
        scalloping()
    else:
        sys.stderr.write(USAGE)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
