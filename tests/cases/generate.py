#!/usr/bin/env python3
"""Writes the testbench's burst vectors, every .hex file in this folder: python3 tests/cases/generate.py.

Each run of the testbench reads two files written here. NAME_symbols.hex
holds the run's symbols, one a line as I in the upper byte and Q in the
lower byte. NAME_bursts.hex holds one entry of ENTRY_WORDS words for each
burst, noise segment or gap table, in the order in which the run sends them.
"""

import cmath
import math
import pathlib
import random
import re
import sys
import zlib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import detector  # noqa: E402
import processing  # noqa: E402

# BURST FORMAT
UW_I_SIGNS = 0x734421FD1E5CE257
UW_Q_SIGNS = 0xD0DF22FECEE54524
PILOT_SEED = 0x7FFF
UW_SYMBOLS = 64
PILOT_SYMBOLS = 1024
HEADER_SYMBOLS = 128
BURST_SYMBOLS = UW_SYMBOLS + PILOT_SYMBOLS + HEADER_SYMBOLS
SYMBOL_RATE = 40e6

# ENTRY LAYOUT
# Words of an entry: 0 kind, 1 mode sent, 2 amplitude, 3 true frequency in
# 2^-8 LSB of dm_freq, 4 true phase at offset 1216 in 2^-8 LSB of dm_phase,
# 5 flags, 6 noise sigma times 256, 7 codeword bits inverted, 8 bin found by
# the detector model, 9 mode from the processing model, 10 smallest lambda
# that no longer detects the aligned UW (for noise, the largest over its
# windows), 11 FHT peak magnitude, 12 length, 13 first symbol in
# NAME_symbols.hex, 14 model dm_freq and dm_phase (high half), 15 sum of the
# soft-value magnitudes. lc_ack_req is expected when 2^16 word 11 is at
# least QTHRESH times word 15.
ENTRY_WORDS = 16
KIND_BURST = 1
KIND_NOISE = 2
KIND_GAP = 3
FLAG_BOUNDS = 1 << 0        # noiseless, amplitude 24 to 100: accuracy bounds apply
FLAG_EXACT = 1 << 1         # the reference models' outputs are recorded
FLAG_MODE = 1 << 2          # dm_mode must be the mode sent
GAP_SYMBOLS = 4096


def doppler_bins():
    text = (ROOT / "rtl" / "brx.sv").read_text() if (ROOT / "rtl" / "brx.sv").exists() else ""
    found = re.search(r"DOPPLER_BINS\s*=\s*(\d+)", text)
    return int(found[1]) if found else 8


def bin_frequency(bin_index, bins):
    return (bin_index - (bins - 1) / 2) * 1e6 / bins


def pilot_bits():
    state = PILOT_SEED
    bits = []
    for _ in range(2 * PILOT_SYMBOLS):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def codeword(mode):
    return [((mode >> 6) & 1) ^ (bin(mode & j & 0x3F).count("1") & 1) for j in range(64)]


def sign(bit):
    return -1 if bit else 1


UW = [complex(sign((UW_I_SIGNS >> k) & 1), sign((UW_Q_SIGNS >> k) & 1)) for k in range(UW_SYMBOLS)]


def clean_burst(mode, flips=0):
    """Unit-amplitude burst symbols, before rotation. flips codeword bits are inverted in both copies."""
    bits = pilot_bits()
    symbols = UW + [complex(sign(bits[2 * k]), sign(bits[2 * k + 1])) for k in range(PILOT_SYMBOLS)]
    word = codeword(mode)
    for k in range(flips):
        word[(5 * k + 3) % 64] ^= 1
    symbols += [complex(sign(word[k % 64]), sign(word[k % 64])) for k in range(HEADER_SYMBOLS)]
    return symbols


class Gauss:
    """Box-Muller on random.random(), whose sequence Python keeps from version to version."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def normal(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.source.random()))
        return radius * math.cos(2 * math.pi * self.source.random())


def quantize(value):
    def one(part):
        return max(-128, min(127, math.floor(part + 0.5)))
    return complex(one(value.real), one(value.imag))


def noise_symbols(count, sigma, gauss):
    return [quantize(complex(sigma * gauss.normal(), sigma * gauss.normal())) for _ in range(count)]


def make_burst(mode, amplitude, freq_hz, phase_rad, sigma, flips, gauss):
    """Rotated, scaled, noisy and quantized burst. phase_rad is the carrier phase at offset 1216."""
    start_phase = phase_rad - 2 * math.pi * freq_hz * BURST_SYMBOLS / SYMBOL_RATE
    out = []
    for n, symbol in enumerate(clean_burst(mode, flips)):
        turn = cmath.exp(1j * (start_phase + 2 * math.pi * freq_hz * n / SYMBOL_RATE))
        noise = complex(sigma * gauss.normal(), sigma * gauss.normal()) if sigma else 0
        out.append(quantize(amplitude * symbol * turn + noise))
    return out


def detection(symbols, bins):
    """Smallest lambda that no longer detects the window of the first 64 symbols, and the bin."""
    plus, minus = zip(*(detector.plus_minus(int(x.real), int(x.imag)) for x in symbols[:UW_SYMBOLS]))
    metric, energy2 = detector.window_metrics(plus, minus, bins)
    best = int(metric.max())
    _, peak_bin = detector.decide(metric, energy2, 0)
    level = -(-best * 1024 // energy2) if energy2 else 0
    return min(level, 65536), peak_bin


# RUNS
def runs(bins):
    """Every run's entries in sending order. Frequencies in kHz, phases in degrees at offset 1216."""
    centre = [bin_frequency(b, bins) / 1e3 for b in range(bins)]
    half = [(centre[b] + centre[b + 1]) / 2 for b in range(bins - 1)]
    burst = lambda mode, amp, khz, deg, sigma=0, flips=0: dict(kind=KIND_BURST, mode=mode, amp=amp, khz=khz, deg=deg,
                                                               sigma=sigma, flips=flips)
    noise = lambda count, sigma: dict(kind=KIND_NOISE, count=count, sigma=sigma)
    # The first count symbols of one burst followed by the whole of another
    splice = lambda first, count, second: dict(first, count=count, second=second)
    return {
        "workload": [
            burst(0x00, 24, centre[0], 17.0),
            burst(0x7F, 100, -281.0, 250.5),
            burst(0x2A, 57, centre[1], 95.0),
            burst(0x55, 80, centre[bins // 2 - 1], 300.0),
            burst(0x13, 33, centre[bins // 2], 2.0),
            burst(0x6C, 64, 201.2, 181.0),
            burst(0x40, 91, centre[-2], 333.3),
            burst(0x3F, 45, 480.0, 45.0),
            burst(0x01, 72, half[-3], 120.0),
            burst(0x5E, 28, half[1], 210.0),
        ],
        "back_to_back": [
            burst(0x4D, 70, -330.0, 35.0),
            burst(0x26, 45, 260.0, 125.0),
            burst(0x7A, 85, -15.0, 215.0),
            burst(0x05, 30, 455.0, 305.0),
        ],
        "idle": [
            burst(0x21, 60, 110.0, 30.0),
            burst(0x62, 60, -90.0, 80.0),
            burst(0x0F, 60, 330.0, 150.0),
            burst(0x70, 60, -410.0, 270.0),
        ],
        "doppler": [
            burst(0x11, 24, -500.0, 10.0),
            burst(0x6E, 100, 500.0, 190.0),
            burst(0x33, 60, centre[0], 275.0),
            burst(0x4C, 36, centre[-1], 355.0),
            burst(0x02, 90, centre[bins // 2 - 1], 60.0),
            burst(0x7D, 24, centre[bins - 3], 100.0),
            burst(0x18, 50, half[bins // 2 - 1], 140.0),
            burst(0x67, 100, half[2], 220.0),
            burst(0x2C, 40, half[-2], 320.0),
            burst(0x53, 70, half[bins // 2 - 2], 5.0),
            noise(2048, 30.0),
            noise(2048, 90.0),
        ],
        "ring": [
            burst(0x09, 50, 73.0, 40.0),
            burst(0x36, 80, -222.0, 160.0),
            burst(0x5B, 30, 415.0, 290.0),
            burst(0x44, 65, -470.0, 20.0),
            burst(0x1D, 95, 8.0, 200.0),
            burst(0x72, 40, -140.0, 111.0),
        ],
        "readback": [
            burst(0x0A, 60, 120.0, 10.0),
            burst(0x35, 60, -240.0, 40.0),
            burst(0x4F, 60, 360.0, 70.0),
            burst(0x12, 60, -480.0, 100.0),
            burst(0x6B, 60, 30.0, 130.0),
            burst(0x27, 60, -60.0, 160.0),
            burst(0x58, 60, 270.0, 190.0),
            burst(0x03, 60, -330.0, 220.0),
        ],
        "core_reset": [
            burst(0x14, 60, 150.0, 20.0),
            burst(0x29, 60, -350.0, 50.0),
            burst(0x3E, 40, 90.0, 80.0, sigma=40.0),
            burst(0x45, 60, -20.0, 110.0, flips=12),
            burst(0x5A, 60, 440.0, 140.0),
            burst(0x61, 60, -180.0, 170.0),
            burst(0x76, 60, 260.0, 200.0),
        ],
        "apb_reset": [
            burst(0x1B, 60, -130.0, 15.0),
            burst(0x24, 60, 310.0, 45.0),
            burst(0x39, 60, -410.0, 75.0),
            burst(0x42, 60, 60.0, 105.0),
            burst(0x5F, 60, -290.0, 135.0),
            burst(0x68, 60, 190.0, 165.0),
            burst(0x7B, 60, -70.0, 195.0),
            burst(0x0E, 60, 345.0, 225.0),
        ],
        "window": [
            burst(0x0C, 60, 210.0, 25.0),
            burst(0x31, 60, -310.0, 55.0),
            burst(0x46, 60, 400.0, 85.0),
            burst(0x5D, 60, -40.0, 115.0),
            burst(0x6A, 60, 140.0, 145.0),
            burst(0x17, 60, -450.0, 175.0),
            splice(burst(0x2B, 60, 330.0, 65.0), 600, burst(0x54, 60, -260.0, 300.0)),
            burst(0x19, 60, 250.0, 35.0),
            burst(0x4A, 60, -370.0, 95.0),
            burst(0x63, 60, 20.0, 155.0),
            burst(0x3C, 60, -200.0, 215.0),
        ],
        "registers": [
            burst(0x1E, 60, 170.0, 30.0),
            burst(0x2D, 60, -260.0, 70.0, flips=3),
            burst(0x4B, 60, 330.0, 110.0, flips=14),
            burst(0x5C, 60, -90.0, 150.0, flips=22),
            burst(0x66, 60, 410.0, 190.0, flips=5),
            burst(0x0B, 60, -450.0, 230.0, flips=11),
            burst(0x38, 40, 60.0, 270.0, sigma=40.0),
            burst(0x71, 24, -140.0, 310.0, sigma=40.0),
            burst(0x47, 70, 230.0, 350.0),
        ],
        "paced": [
            burst(0x2E, 60, -310.0, 20.0),
            burst(0x59, 45, 120.0, 100.0, flips=9),
            burst(0x04, 85, 470.0, 180.0),
            burst(0x6D, 30, -20.0, 260.0),
        ],
        "no_ack": [
            burst(0x23, 60, 240.0, 40.0),
            burst(0x4E, 60, -170.0, 130.0, flips=20),
            burst(0x15, 60, 380.0, 220.0, flips=24),
            burst(0x6F, 60, -420.0, 310.0),
        ],
    }


def build(name, entries, bins, seed):
    gauss = Gauss(seed)
    symbols = []
    table = []
    for entry in entries + [dict(kind=KIND_GAP, count=GAP_SYMBOLS, sigma=4.0)]:
        words = [0] * ENTRY_WORDS
        words[0] = entry["kind"]
        words[13] = len(symbols)
        if entry["kind"] == KIND_BURST:
            freq_hz = entry["khz"] * 1e3
            phase_rad = math.radians(entry["deg"])
            body = make_burst(entry["mode"], entry["amp"], freq_hz, phase_rad, entry["sigma"], entry["flips"], gauss)
            if "second" in entry:
                second = entry["second"]
                body = body[:entry["count"]] + make_burst(second["mode"], second["amp"], second["khz"] * 1e3,
                                                          math.radians(second["deg"]), second["sigma"],
                                                          second["flips"], gauss)
            words[1] = entry["mode"]
            words[2] = entry["amp"]
            words[3] = round(freq_hz * 65536 / SYMBOL_RATE * 256) & 0xFFFFFFFF
            words[4] = round((entry["deg"] % 360) / 360 * 65536 * 256) & 0xFFFFFF
            words[5] = FLAG_BOUNDS if entry["sigma"] == 0 and 24 <= entry["amp"] <= 100 and "second" not in entry else 0
            words[6] = int(entry["sigma"] * 256)
            words[7] = entry["flips"]
            words[10], peak_bin = detection(body, bins)
            pairs = [(int(x.real), int(x.imag)) for x in body[:BURST_SYMBOLS]]
            result = processing.process(pairs + [(0, 0)] * (2048 - BURST_SYMBOLS), 0, peak_bin, 0x8000, bins)
            # Beyond 15 inverted bits (half the code's distance of 32) the mode sent need not be decoded.
            words[5] |= FLAG_EXACT | (0 if "second" in entry or entry["flips"] > 15 else FLAG_MODE)
            words[8] = peak_bin
            words[9] = result["mode"]
            words[11] = abs(result["header"]["peak"])
            words[14] = result["freq"] | result["phase"] << 16
            words[15] = result["header"]["total"]
        else:
            body = noise_symbols(entry["count"], entry["sigma"], gauss)
            words[6] = int(entry["sigma"] * 256)
            words[10] = max(detection(body[k:k + UW_SYMBOLS], bins)[0] for k in range(len(body) - UW_SYMBOLS + 1))
        words[12] = len(body)
        symbols += body
        table.append(words)

    stamp = f"// Generated by tests/cases/generate.py for {bins} Doppler bins; do not edit.\n"
    lines = [f"{int(x.real) & 0xFF:02x}{int(x.imag) & 0xFF:02x}" for x in symbols]
    (HERE / f"{name}_symbols.hex").write_text(stamp + "\n".join(lines) + "\n")
    (HERE / f"{name}_bursts.hex").write_text(stamp + "\n".join(" ".join(f"{w:08x}" for w in words) for words in table) + "\n")
    return table


def main():
    bins = doppler_bins()
    for name, entries in runs(bins).items():
        table = build(name, entries, bins, zlib.crc32(name.encode()))
        for index, words in enumerate(table):
            if words[0] == KIND_BURST:
                freq, phase = words[14] & 0xFFFF, words[14] >> 16
                freq_error = processing.signed(freq, 16) - processing.signed(words[3], 32) / 256
                phase_error = (phase - words[4] / 256 + 32768) % 65536 - 32768
                print(f"{name:10} {index:2} mode {words[1]:02x}/{words[9]:02x} bin {words[8]:2} level {words[10]:5} "
                      f"quality {words[11]:4}/{words[15]:4} freq error {freq_error:6.2f} phase error {phase_error:6.0f}")
            elif words[0] == KIND_NOISE:
                print(f"{name:10} {index:2} noise, highest level {words[10]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
