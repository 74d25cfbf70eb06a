#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

import detector  # noqa: E402

BIN_COUNTS = (4, 7, 8, 12, 16)
LAMBDA_RESET = 0x6000
END = 0xFFFFFFFF


class Stream:
    """Cycle-by-cycle stimulus: (reset, restart, valid, i, q, index, lambda)."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.index = 0
        self.lam = LAMBDA_RESET
        self.notes = []

    def note(self, text):
        self.notes.append((len(self.cycles), text))

    def idle(self, count, reset=False):
        for _ in range(count):
            self.cycles.append((int(reset), 0, 0, 0, 0, 0, self.lam))

    def reset(self, count):
        self.idle(count, reset=True)
        self.index = 0

    def restart(self):
        self.cycles.append((0, 1, 0, 0, 0, 0, self.lam))
        self.index = 0

    def symbols(self, values, gaps=(1,), restart_first=False):
        """Each symbol is followed by a gap drawn from gaps (1 is the full rate)."""
        for n, value in enumerate(values):
            i = int(np.clip(np.floor(value.real + 0.5), -128, 127))
            q = int(np.clip(np.floor(value.imag + 0.5), -128, 127))
            restart = int(restart_first and n == 0)
            if restart:
                self.index = 0
            self.cycles.append((0, restart, 1, i, q, self.index, self.lam))
            self.index = (self.index + 1) % detector.RING_SYMBOLS
            self.idle(int(self.rng.choice(gaps)))

    def last_symbol_cycle(self):
        for cycle in range(len(self.cycles) - 1, -1, -1):
            if self.cycles[cycle][2]:
                return cycle
        raise ValueError("no symbol yet")


def noise(rng, count, sigma):
    return sigma * (rng.normal(size=count) + 1j * rng.normal(size=count))


def qpsk(rng, count, amplitude):
    return amplitude * (rng.choice([-1, 1], count) + 1j * rng.choice([-1, 1], count))


def burst(rng, frequency, amplitude, sigma, lead=40, tail=40, phase=None):
    """Noise, a UW with pilot-like symbols after it, and noise, at one frequency offset."""
    if phase is None:
        phase = rng.uniform(0, 2 * np.pi)
    body = np.concatenate([detector.uw_symbols() * amplitude, qpsk(rng, tail, amplitude)])
    k = np.arange(len(body))
    rotated = body * np.exp(1j * (2 * np.pi * frequency * k * detector.SYMBOL_PERIOD + phase))
    return np.concatenate([noise(rng, lead, sigma), rotated + noise(rng, len(body), sigma)])


def build(seed=7):
    rng = np.random.default_rng(seed)
    stream = Stream(rng)

    stream.note("reset, then noise only at the full rate and with gaps")
    stream.reset(4)
    stream.index = 1900
    stream.symbols(noise(rng, 300, 30), gaps=(1, 1, 2, 3))

    stream.note("UWs at bin centres, half-bin offsets and the band edges")
    for frequency, amplitude in ((0.0, 60), (62.5e3, 40), (-437.5e3, 100), (500e3, 24),
                                 (-500e3, 80), (200e3, 50), (-312.5e3, 70), (437.5e3, 35)):
        stream.symbols(burst(rng, frequency, amplitude, 4), gaps=(1, 1, 1, 2))

    stream.note("full-scale symbols, which reach the widest sums")
    full = detector.uw_symbols() * 128
    stream.symbols(np.concatenate([full, full, qpsk(rng, 20, 128)]))
    stream.symbols(np.full(70, -128 - 128j))

    stream.note("restart in the middle of a UW: no window holds it whole")
    stream.symbols(noise(rng, 30, 5))
    uw = burst(rng, 100e3, 60, 3, lead=0, tail=10)
    stream.symbols(uw[:20])
    stream.restart()
    stream.symbols(uw[20:])
    stream.symbols(noise(rng, 20, 5))

    stream.note("restarts after a UW's last symbol, from inside the pipeline to the detect cycle")
    for delay in (1, 5, detector.LATENCY - 1, detector.LATENCY, detector.LATENCY + 1):
        stream.symbols(noise(rng, 10, 5))
        stream.symbols(burst(rng, -150e3, 60, 3, lead=0, tail=0))
        end = stream.last_symbol_cycle()
        stream.idle(end + delay - len(stream.cycles))
        stream.restart()
        stream.idle(3)

    stream.note("symbol in the cycle of restart opens the new window")
    stream.symbols(noise(rng, 10, 5))
    stream.symbols(burst(rng, 250e3, 60, 3, lead=0, tail=10), restart_first=True)

    stream.note("restart between UW and threshold stages with symbols on both sides")
    stream.symbols(burst(rng, -50e3, 60, 3, lead=10, tail=0))
    stream.idle(2)
    stream.restart()
    stream.symbols(noise(rng, 70, 20))

    stream.note("low threshold on noise, which detects often and exercises the peak search")
    stream.lam = 0x0300
    stream.symbols(noise(rng, 400, 25), gaps=(1, 2))
    stream.note("high threshold on a weak UW in noise")
    stream.lam = 0xF000
    stream.symbols(burst(rng, 0.0, 30, 12))
    stream.lam = LAMBDA_RESET

    stream.note("reset while a detection is in flight, and a symbol in the first cycle after")
    stream.symbols(burst(rng, 300e3, 60, 3, tail=0))
    stream.idle(3)
    stream.reset(3)
    stream.symbols(burst(rng, -375e3, 60, 3, tail=20))

    stream.note("zeros, whose energy is zero")
    stream.symbols(np.zeros(80, dtype=complex))
    stream.idle(20)
    return stream


def expected(stream, bins):
    return detector.run_cycles(bins, stream.cycles)


def stimulus_words(stream):
    words = []
    for reset, restart, valid, i, q, index, lam in stream.cycles:
        words += [reset << 2 | restart << 1 | valid, (i & 0xFF) << 8 | (q & 0xFF), index, lam]
    return words + [END] * 4


def expected_words(events):
    words = []
    for cycle, best, start in events:
        words += [cycle, best, start]
    return words + [END] * 3


def write_words(path, words):
    path.write_text("".join(f"{w:08x}\n" for w in words))


def main():
    parser = argparse.ArgumentParser(description="Writes the detector unit vectors from model/detector.py.")
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead")
    args = parser.parse_args()

    stream = build()
    files = {HERE / "stimulus.hex": stimulus_words(stream)}
    for bins in BIN_COUNTS:
        events = expected(stream, bins)
        files[HERE / f"expected_{bins}.hex"] = expected_words(events)
        print(f"{bins:2d} bins: {len(events)} detections")
    print(f"{len(stream.cycles)} cycles")

    if args.check:
        stale = [p.name for p, w in files.items()
                 if not p.exists() or p.read_text() != "".join(f"{x:08x}\n" for x in w)]
        package = HERE.parents[2] / "rtl" / "brx_uwd_coeff_pkg.sv"
        if not package.exists() or package.read_text() != detector.package_text():
            stale.append(package.name)
        if stale:
            print("differ from the model: " + ", ".join(stale))
            return 1
        print("vectors match the model")
        return 0
    for path, words in files.items():
        write_words(path, words)
    return 0


if __name__ == "__main__":
    sys.exit(main())
