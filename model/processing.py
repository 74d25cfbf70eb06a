#!/usr/bin/env python3
"""Bit-exact model of the processing unit (brx_process) and its floating-point reference.

    python3 model/processing.py table [BINS]     frequency errors at bin centres, half bins and the edges
    python3 model/processing.py sweep [COUNT]    worst errors over random clean bursts, B = 4, 8 and 16
"""
import cmath
import math
import random
import sys

# BURST FORMAT
UW_I_SIGNS = 0x734421FD1E5CE257
UW_Q_SIGNS = 0xD0DF22FECEE54524
PILOT_SEED = 0x7FFF
UW_SYMBOLS = 64
PILOT_SYMBOLS = 1024
HEADER_SYMBOLS = 128
HEADER_OFFSET = UW_SYMBOLS + PILOT_SYMBOLS
BURST_SYMBOLS = HEADER_OFFSET + HEADER_SYMBOLS
RING_SYMBOLS = 2048
SYMBOL_RATE = 40e6
BIN_SPAN = 1e6

# BLOCKS AND LAGS
BLOCK_SYMBOLS = 16
BLOCKS = (UW_SYMBOLS + PILOT_SYMBOLS) // BLOCK_SYMBOLS
LAGS = 4
MEAN_LAG = sum((BLOCKS - m) * m for m in range(1, LAGS + 1)) / sum(BLOCKS - m for m in range(1, LAGS + 1))

# FIXED POINT
STEP_BITS = 20              # per-block phase steps in 2^-20 turns
ANGLE_BITS = 16             # CORDIC angles in 2^-16 turns
CORDIC_BITS = 16            # CORDIC x and y
CORDIC_STAGES = 14
BLOCK_BITS = 14             # block sums D
BLOCK_SHIFT = 1             # D enters the CORDIC as D * 2
ROTATED_SHIFT = 4           # bin-derotated block D' = CORDIC output / 2^4
ROTATED_BITS = 12
WINDOW_BITS = 14            # sum of the four previous D'
PRODUCT_SHIFT = 4           # lag products are floored by 2^4 before the sum
LAG_BITS = 28
VECTOR_BITS = 14            # vectoring input, normalized to 14 bits
STORE_SHIFT = 4             # stored block = round(D / 2^4)
STORE_BITS = 10
STORE_GAIN = 5              # stored block enters the CORDIC as value * 2^5
PHASE_SUM_BITS = 22
HEADER_GAIN = 6             # header symbol enters the CORDIC as value * 2^6
SOFT_SHIFT = 7              # soft value = CORDIC x / 2^7
SOFT_BITS = 9
COMBINED_BITS = 10
FHT_BITS = 16
LAG_SCALE_BITS = 16
LAG_SCALE = round((1 << LAG_SCALE_BITS) / MEAN_LAG)       # 26416, 2^16 / 2.481
FINE_BITS = 25              # phase and header angles in 2^-25 turns
PHASE_REFERENCE = 2 * BURST_SYMBOLS - (BLOCK_SYMBOLS - 1)  # 2417: 2 x (1216 - 7.5)
HEADER_REFERENCE = 2 * HEADER_OFFSET - (BLOCK_SYMBOLS - 1)  # 2161: 2 x (1088 - 7.5)
DIAGONAL = 1 << (FINE_BITS - 3)                             # 1/8 turn

ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS)) for i in range(CORDIC_STAGES)]
CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(CORDIC_STAGES))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} = {value} outside {bits} signed bits")
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# KNOWN SYMBOLS

def pilot_bits():
    state = PILOT_SEED
    bits = []
    for _ in range(2 * PILOT_SYMBOLS):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def reference_signs():
    """Sign bits (I, Q) of the known symbols at offsets 0 .. 1087, 1 for negative."""
    signs = [((UW_I_SIGNS >> k) & 1, (UW_Q_SIGNS >> k) & 1) for k in range(UW_SYMBOLS)]
    bits = pilot_bits()
    signs += [(bits[2 * k], bits[2 * k + 1]) for k in range(PILOT_SYMBOLS)]
    return signs


SIGNS = reference_signs()


def codeword(mode):
    return [((mode >> 6) & 1) ^ (bin(mode & j & 0x3F).count("1") & 1) for j in range(64)]


def bin_frequency(bins, b):
    return (b - (bins - 1) / 2) * BIN_SPAN / bins


def nearest_bin(bins, freq_hz):
    return min(range(bins), key=lambda b: (abs(freq_hz - bin_frequency(bins, b)), b))


def bin_step(bins, b):
    """Phase step of bin b over one block, in 2^-20 turns, rounded half away from zero."""
    v = 2 * b - bins + 1
    magnitude = (abs(v) * (1 << (STEP_BITS + 1)) + 5 * bins) // (10 * bins)
    return magnitude if v >= 0 else -magnitude


# BURST BUILDER

def quantize(value):
    def one(part):
        return max(-128, min(127, math.floor(part + 0.5)))
    return (one(value.real), one(value.imag))


def burst_symbols(mode, amplitude, freq_hz, phase_turns, noise=0.0, rng=None):
    """The 1,216 burst symbols as (I, Q) integers.

    phase_turns is the carrier phase at offset 1216, the first symbol after the header, so
    that it is the value that dm_phase reports. noise is the standard deviation of each of I
    and Q. Values are rounded half up and saturated to -128 .. 127."""
    rng = rng or random.Random(1)
    shape = [complex(1 - 2 * i, 1 - 2 * q) for i, q in SIGNS]
    shape += [complex(1 - 2 * c, 1 - 2 * c) for c in codeword(mode) * 2]
    symbols = []
    for k, point in enumerate(shape):
        turns = phase_turns + freq_hz / SYMBOL_RATE * (k - BURST_SYMBOLS)
        value = amplitude * point * cmath.exp(2j * math.pi * turns)
        if noise:
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        symbols.append(quantize(value))
    return symbols


def place_burst(ring, uw_start, symbols):
    """Write burst symbols into a ring of 2,048 (I, Q) pairs from ring index uw_start."""
    for k, symbol in enumerate(symbols):
        ring[(uw_start + k) % RING_SYMBOLS] = symbol
    return ring


def random_ring(rng, amplitude=60):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(RING_SYMBOLS)]


def symbol_half_word(symbol):
    i, q = symbol
    return ((i & 0xFF) << 8) | (q & 0xFF)


def ring_words(ring):
    """1,024 words of 32 bits: even symbol in [15:0], odd symbol in [31:16]."""
    return [symbol_half_word(ring[2 * w]) | (symbol_half_word(ring[2 * w + 1]) << 16)
            for w in range(RING_SYMBOLS // 2)]


def bank_words(ring):
    """The two banks of a buffer: ring word w lies in bank w[0] at address w >> 1."""
    words = ring_words(ring)
    return words[0::2], words[1::2]


def true_freq(freq_hz):
    return freq_hz / SYMBOL_RATE * 65536


def freq_error(freq_word, freq_hz):
    return signed(freq_word, 16) - true_freq(freq_hz)


def phase_error(phase_word, phase_turns):
    return (phase_word - phase_turns * 65536 + 32768) % 65536 - 32768


# CORDIC

def cordic(x, y, z, vector):
    """Pipelined CORDIC of brx_cordic: x, y in 16 bits, z in 2^-16 turns (16 bits).

    Rotation turns (x, y) by z. Vectoring turns it onto the positive x axis and returns its
    angle in z. The gain of 1.647 is not removed."""
    check(x, CORDIC_BITS, "cordic x")
    check(y, CORDIC_BITS, "cordic y")
    z &= (1 << ANGLE_BITS) - 1
    half = 1 << (ANGLE_BITS - 1)
    if vector:
        if x < 0:
            x, y, z = -x, -y, half
        else:
            z = 0
    elif (z >> (ANGLE_BITS - 2)) in (1, 2):
        x, y, z = -x, -y, (z + half) & ((1 << ANGLE_BITS) - 1)
    for i in range(CORDIC_STAGES):
        if vector:
            up = y < 0
        else:
            up = signed(z, ANGLE_BITS) >= 0
        if up:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        z &= (1 << ANGLE_BITS) - 1
        check(x, CORDIC_BITS, "cordic x")
        check(y, CORDIC_BITS, "cordic y")
    return x, y, signed(z, ANGLE_BITS)


def normalize(re, im):
    shift = 0
    while not (fits(re >> shift, VECTOR_BITS) and fits(im >> shift, VECTOR_BITS)):
        shift += 1
    return re >> shift, im >> shift, shift


# FIXED-POINT PROCESSING

def strip(symbol, sign_i, sign_q):
    i, q = symbol
    re = (-i if sign_i else i) + (-q if sign_q else q)
    im = (-q if sign_i else q) - (-i if sign_q else i)
    return re, im


def block_sums(burst):
    blocks = []
    for n in range(BLOCKS):
        re = im = 0
        for k in range(16 * n, 16 * n + 16):
            r, i = strip(burst[k], *SIGNS[k])
            re += r
            im += i
        blocks.append((check(re, BLOCK_BITS, "block"), check(im, BLOCK_BITS, "block")))
    return blocks


def estimate_frequency(blocks, bins, b):
    """Bin removal, lag sum, angle and step. Returns (step, alpha, lag sum, normalized shift)."""
    theta = bin_step(bins, b)
    rotated = []
    psi = 0
    for re, im in blocks:
        x, y, _ = cordic(re << BLOCK_SHIFT, im << BLOCK_SHIFT, psi >> (STEP_BITS - ANGLE_BITS), False)
        rotated.append((check(x >> ROTATED_SHIFT, ROTATED_BITS, "rotated"),
                        check(y >> ROTATED_SHIFT, ROTATED_BITS, "rotated")))
        psi = (psi - theta) & ((1 << STEP_BITS) - 1)
    lag_re = lag_im = 0
    for n in range(1, BLOCKS):
        wr = sum(rotated[n - m][0] for m in range(1, min(LAGS, n) + 1))
        wi = sum(rotated[n - m][1] for m in range(1, min(LAGS, n) + 1))
        check(wr, WINDOW_BITS, "window")
        check(wi, WINDOW_BITS, "window")
        dr, di = rotated[n]
        lag_re += ((dr * wr) >> PRODUCT_SHIFT) + ((di * wi) >> PRODUCT_SHIFT)
        lag_im += ((di * wr) >> PRODUCT_SHIFT) - ((dr * wi) >> PRODUCT_SHIFT)
        check(lag_re, LAG_BITS, "lag sum")
        check(lag_im, LAG_BITS, "lag sum")
    xr, xi, shift = normalize(lag_re, lag_im)
    _, _, alpha = cordic(xr, xi, 0, True)
    residual = (alpha * LAG_SCALE) >> (LAG_SCALE_BITS - (STEP_BITS - ANGLE_BITS))
    step = signed(theta + residual, STEP_BITS)
    return step, alpha, (lag_re, lag_im), shift


def stored_block(value):
    return check((value + (1 << (STORE_SHIFT - 1))) >> STORE_SHIFT, STORE_BITS, "stored block")


def estimate_phase(blocks, step):
    """Derotate the stored blocks by the step and take the angle of their sum (2^-16 turns)."""
    sum_re = sum_im = 0
    beta = 0
    for re, im in blocks:
        x, y, _ = cordic(stored_block(re) << STORE_GAIN, stored_block(im) << STORE_GAIN,
                         beta >> (STEP_BITS - ANGLE_BITS), False)
        sum_re += x
        sum_im += y
        beta = (beta - step) & ((1 << STEP_BITS) - 1)
    check(sum_re, PHASE_SUM_BITS, "phase sum")
    check(sum_im, PHASE_SUM_BITS, "phase sum")
    xr, xi, shift = normalize(sum_re, sum_im)
    _, _, gamma = cordic(xr, xi, 0, True)
    return gamma, (sum_re, sum_im), shift


def fht(values):
    values = list(values)
    span = 1
    while span < len(values):
        for base in range(0, len(values), 2 * span):
            for k in range(base, base + span):
                values[k], values[k + span] = values[k] + values[k + span], values[k] - values[k + span]
        span *= 2
    return values


def decode_header(header, gamma, step, qthresh):
    mask = (1 << FINE_BITS) - 1
    angle = (gamma * (1 << (FINE_BITS - ANGLE_BITS)) + step * HEADER_REFERENCE + DIAGONAL) & mask
    soft = []
    for symbol in header:
        z = ((-angle) & mask) >> (FINE_BITS - ANGLE_BITS)
        x, _, _ = cordic(symbol[0] << HEADER_GAIN, symbol[1] << HEADER_GAIN, z, False)
        soft.append(check(x >> SOFT_SHIFT, SOFT_BITS, "soft value"))
        angle = (angle + 2 * step) & mask
    combined = [check(soft[j] + soft[j + 64], COMBINED_BITS, "combined") for j in range(64)]
    spectrum = fht(combined)
    peak = 0
    for k in range(1, 64):
        if abs(spectrum[k]) > abs(spectrum[peak]):
            peak = k
    for value in spectrum:
        check(value, FHT_BITS, "FHT")
    total = sum(abs(c) for c in combined)
    check(total, 17, "magnitude sum")
    ack = total > 0 and abs(spectrum[peak]) * 65536 >= qthresh * total
    mode = peak | (0x40 if spectrum[peak] < 0 else 0)
    return mode, int(ack), {"soft": soft, "combined": combined, "spectrum": spectrum,
                            "peak": spectrum[peak], "total": total}


def process(ring, uw_start, b, qthresh, bins=8):
    """Results of brx_process for a ring of 2,048 (I, Q) pairs: freq, phase, mode, ack."""
    burst = [ring[(uw_start + k) % RING_SYMBOLS] for k in range(BURST_SYMBOLS)]
    blocks = block_sums(burst)
    step, alpha, lag, lag_shift = estimate_frequency(blocks, bins, b)
    freq = ((step + (1 << (STEP_BITS - 13))) >> (STEP_BITS - 12)) & 0xFFFF
    gamma, phase_sum, phase_shift = estimate_phase(blocks, step)
    fine = gamma * (1 << (FINE_BITS - ANGLE_BITS)) + step * PHASE_REFERENCE
    phase = ((fine + (1 << (FINE_BITS - 17))) >> (FINE_BITS - 16)) & 0xFFFF
    mode, ack, header = decode_header(burst[HEADER_OFFSET:], gamma, step, qthresh)
    return {"freq": freq, "phase": phase, "mode": mode, "ack": ack, "step": step, "alpha": alpha,
            "gamma": gamma, "lag": lag, "lag_shift": lag_shift, "phase_sum": phase_sum,
            "phase_shift": phase_shift, "blocks": blocks, "header": header}


# FLOATING-POINT REFERENCE

def reference(burst, bins, b, divide=True):
    """The same estimator in floating point: exact rotations and angles, no rounding.

    With divide=False the lag angle is taken as the block step, as before the fix of the
    weighted mean lag. Returns (freq in 2^-16 turns per symbol, phase in 2^-16 turns, mode)."""
    z = [complex(i, q) for i, q in burst]
    ref = [complex(1 - 2 * i, 1 - 2 * q) for i, q in SIGNS]
    stripped = [z[k] * ref[k].conjugate() for k in range(HEADER_OFFSET)]
    blocks = [sum(stripped[16 * n:16 * n + 16]) for n in range(BLOCKS)]
    theta = 2 * math.pi * bin_frequency(bins, b) * BLOCK_SYMBOLS / SYMBOL_RATE
    rotated = [d * cmath.exp(-1j * theta * n) for n, d in enumerate(blocks)]
    lag = sum(rotated[n + m] * rotated[n].conjugate()
              for m in range(1, LAGS + 1) for n in range(BLOCKS - m))
    residual = cmath.phase(lag) / (MEAN_LAG if divide else 1)
    step = theta + residual
    total = sum(d * cmath.exp(-1j * step * n) for n, d in enumerate(blocks))
    omega = step / BLOCK_SYMBOLS
    phase = cmath.phase(total) + omega * (BURST_SYMBOLS - (BLOCK_SYMBOLS - 1) / 2)
    soft = [0.0] * 64
    for k in range(HEADER_SYMBOLS):
        o = HEADER_OFFSET + k
        value = z[o] * cmath.exp(-1j * (phase - omega * (BURST_SYMBOLS - o)))
        soft[k % 64] += value.real + value.imag
    spectrum = fht(soft)
    peak = max(range(64), key=lambda k: abs(spectrum[k]))
    mode = peak | (0x40 if spectrum[peak] < 0 else 0)
    scale = 65536 / (2 * math.pi)
    return omega * scale, (phase * scale) % 65536, mode


# TABLES FOR THE DOCUMENT

def r2_table(bins=8):
    """Frequency errors in LSB at bin centres, half bins and +-500 kHz, with and without the divide."""
    rng = random.Random(2)
    points = [("centre", bin_frequency(bins, b)) for b in (0, bins // 2 - 1, bins - 1)]
    points += [("half bin", bin_frequency(bins, b) + 0.5 * BIN_SPAN / bins) for b in (0, bins // 2 - 1, bins - 2)]
    points += [("edge", -500e3), ("edge", 500e3)]
    rows = []
    for kind, freq_hz in points:
        b = nearest_bin(bins, freq_hz)
        burst = burst_symbols(0x35, 60, freq_hz, 0.3, 0, rng)
        ring = place_burst(random_ring(rng), 1001, burst)
        fixed = process(ring, 1001, b, 0x8000, bins)
        undivided, _, mode_undivided = reference(burst, bins, b, divide=False)
        divided, phase, mode_divided = reference(burst, bins, b)
        truth = true_freq(freq_hz)
        rows.append((kind, freq_hz / 1e3, b, truth, undivided - truth, mode_undivided == 0x35,
                     divided - truth, freq_error(fixed["freq"], freq_hz),
                     phase_error(fixed["phase"], 0.3), fixed["mode"] == 0x35))
    return rows


def print_r2_table(bins):
    print(f"B = {bins}, amplitude 60, no noise, mode 0x35, UW start 1001")
    print("point     f/kHz    bin  true/LSB  undivided  decoded  reference  model  model phase  decoded")
    for row in r2_table(bins):
        kind, khz, b, truth, undivided, ok_undivided, divided, fixed, phase, ok = row
        print(f"{kind:9} {khz:8.2f} {b:4} {truth:9.2f} {undivided:10.2f} {str(ok_undivided):7} "
              f"{divided:9.3f} {fixed:7.2f} {phase:10.0f}   {ok}")


def sweep(count, seed=7):
    """Worst errors over clean bursts: amplitude 24 to 100, +-500 kHz, any phase, mode and start."""
    rng = random.Random(seed)
    worst = {}
    for bins in (4, 8, 16):
        freq_worst = step_worst = phase_worst = 0.0
        reference_freq = reference_phase = 0.0
        failures = 0
        for _ in range(count):
            freq_hz = rng.uniform(-500e3, 500e3)
            amplitude = rng.uniform(24, 100)
            phase_turns = rng.random()
            mode = rng.randrange(128)
            start = rng.randrange(RING_SYMBOLS)
            b = nearest_bin(bins, freq_hz)
            burst = burst_symbols(mode, amplitude, freq_hz, phase_turns)
            ring = place_burst(random_ring(rng), start, burst)
            result = process(ring, start, b, 0xFFFF, bins)
            freq_worst = max(freq_worst, abs(freq_error(result["freq"], freq_hz)))
            step_worst = max(step_worst, abs(result["step"] / 256 - true_freq(freq_hz)))
            phase_worst = max(phase_worst, abs(phase_error(result["phase"], phase_turns)))
            failures += result["mode"] != mode or not result["ack"]
            ref_freq, ref_phase, _ = reference(burst, bins, b)
            reference_freq = max(reference_freq, abs(ref_freq - true_freq(freq_hz)))
            reference_phase = max(reference_phase, abs(phase_error(ref_phase, phase_turns)))
        worst[bins] = (freq_worst, step_worst, phase_worst, failures, reference_freq, reference_phase)
        print(f"B = {bins:2}: {count} bursts; model: |freq error| {freq_worst:.2f} LSB "
              f"({step_worst:.3f} before rounding), |phase error| {phase_worst:.0f} LSB, "
              f"mode or ack wrong {failures}; floating point: |freq error| {reference_freq:.3f} LSB, "
              f"|phase error| {reference_phase:.0f} LSB")
    return worst


def main(argv):
    if len(argv) >= 2 and argv[1] == "table":
        print_r2_table(int(argv[2]) if len(argv) > 2 else 8)
    elif len(argv) >= 2 and argv[1] == "sweep":
        sweep(int(argv[2]) if len(argv) > 2 else 200)
    else:
        print(__doc__)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
