#!/usr/bin/env python3
"""Symbol-level reference model of the receiver: detection, ring capture and processing.

    python3 model/brx_model.py [BINS]     decodes a few generated bursts and prints the results

The detector and the processing unit are the bit-exact models in detector.py and
processing.py. This model adds what the sequencer does at the symbol level: the ring
restarts at each arming and each burst end, the detector is flushed with it, a
detection starts a burst of 1,216 symbols, and detections during a burst are ignored.
Of the APB side it keeps only NO_ACK, the register that ECO 1 adds in release 1.2.
Cycle timing, the other registers and the buffer roles are left to the testbench.
"""
import random
import sys

import detector
import processing

BURST_SYMBOLS = processing.BURST_SYMBOLS
RING_SYMBOLS = processing.RING_SYMBOLS
LAMBDA_RESET = 0x6000
QTHRESH_RESET = 0x8000
NO_ACK_MASK = 0xFFFF


class Receiver:
    def __init__(self, bins=8, lam=LAMBDA_RESET, qthresh=QTHRESH_RESET):
        self.bins = bins
        self.lam = lam
        self.qthresh = qthresh
        self.detector = detector.Detector(bins)
        self.ring = [(0, 0)] * RING_SYMBOLS
        self.index = 0
        self.burst = None
        self.number = 0
        self.results = []
        self.no_ack = 0

    # NO_ACK counts results with ACK = 0, kept or not. presetn clears it and
    # rst_n leaves it.
    def apb_reset(self):
        self.no_ack = 0
        self.lam = LAMBDA_RESET
        self.qthresh = QTHRESH_RESET

    def core_reset(self):
        self.burst = None
        self.number = 0
        self.arm()

    def arm(self):
        self.ring = [(0, 0)] * RING_SYMBOLS
        self.index = 0
        self.detector.restart()

    def push(self, i, q):
        """Takes one symbol while armed; returns the results of a burst that ends with it."""
        index = self.index
        self.ring[index] = (i, q)
        self.index = (index + 1) % RING_SYMBOLS
        seen = self.detector.push(i, q, index, self.lam)

        if self.burst is None:
            if seen is not None and seen["detect"]:
                self.number = (self.number + 1) % 65536
                self.burst = {"start": seen["start"], "bin": seen["bin"], "number": self.number}
            return None

        if (index - self.burst["start"]) % RING_SYMBOLS != BURST_SYMBOLS - 1:
            return None

        burst = self.burst
        self.burst = None
        result = processing.process(self.ring, burst["start"], burst["bin"], self.qthresh, self.bins)
        result = {"number": burst["number"], "bin": burst["bin"], "start": burst["start"],
                  "freq": result["freq"], "phase": result["phase"], "mode": result["mode"],
                  "ack": result["ack"]}
        self.results.append(result)
        if not result["ack"]:
            self.no_ack = (self.no_ack + 1) & NO_ACK_MASK
        self.arm()
        return result


def main(argv):
    bins = int(argv[1]) if len(argv) > 1 else 8
    rng = random.Random(3)
    receiver = Receiver(bins)
    receiver.arm()
    for mode, freq_hz in ((0x15, 0.0), (0x6A, 437.5e3), (0x01, -500e3)):
        for _ in range(rng.randrange(50, 300)):
            receiver.push(rng.randrange(-40, 41), rng.randrange(-40, 41))
        for i, q in processing.burst_symbols(mode, 64, freq_hz, rng.random(), 0.0, rng):
            receiver.push(i, q)
    for result in receiver.results:
        print(" ".join(f"{key} {value:#x}" if key in ("freq", "phase", "mode") else f"{key} {value}"
                       for key, value in result.items()))
    print(f"no_ack {receiver.no_ack}")
    return 0 if len(receiver.results) == 3 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
