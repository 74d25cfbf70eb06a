#!/usr/bin/env python3
"""Build the testbench in Verilator and run the bench's plusargs entries of design.json.

    python3 tb/run.py                    every run, four at a time
    python3 tb/run.py idle ring          some runs, by test name
    python3 tb/run.py --four-state workload   in the four-state simulator instead, one run at a time
    python3 tb/run.py --out=build/mine   build and logs in another folder (default build/bench)
"""
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "bench"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELLS = """module sky130_fd_sc_hd__sdlclkp_4 (input GATE, input SCE, input CLK, output GCLK);
  reg open;
  always @(CLK or GATE or SCE)
    if (!CLK)
      open = GATE | SCE;
  assign GCLK = CLK & open;
endmodule
"""


def file_list():
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]

    # The project's SRAM model, which sign-off also loads, checks how the banks are used.
    model = ROOT / "tests" / "models" / f"{SRAM}.sv"

    # Latch-based stand-in for the kit's gating cell, whose model uses primitives.
    cells = OUT / "cells.v"
    cells.write_text(CELLS)

    lines = [f"-I{path}" for path in design["inc"] + bench["inc"] + ["rtl"]]
    lines += [str(model), str(cells)] + design["files"] + bench["files"]
    listing = OUT / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing, bench["plusargs"]


def name_of(args):
    return ",".join(word.lstrip("+") for word in args.split())


def verilator(listing):
    argv = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
            "--x-assign", "unique", "--top-module", "brx_tb", "--Mdir", str(OUT / "obj"), "-o", "bench", "-j", "4",
            "-f", str(listing)]
    done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True)
    (OUT / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith("%Error")]
        sys.exit("build failed:\n" + "\n".join(errors[:10]))
    return [str(OUT / "obj" / "bench"), "+verilator+seed+1"]


def four_state(listing):
    return [str(ROOT / "tools" / "simulate.sh"), str(listing), "brx_tb"]


def one(command, args):
    log = OUT / "logs" / f"{name_of(args)}.log"
    start = time.time()
    done = subprocess.run(command + args.split() + ["+period_ns=12.5"], cwd=ROOT, capture_output=True, text=True)
    log.write_text(done.stdout + done.stderr)
    lines = [line for line in done.stdout.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE"))]
    verdict = lines[-1] if lines else "no output"
    failure = next((line for line in done.stdout.splitlines() if "BENCH FAIL" in line), None)
    figures = re.findall(r"^FIGURE .*", done.stdout, re.M)
    return name_of(args), failure or verdict, time.time() - start, figures


def main(argv):
    global OUT
    four_state_run = "--four-state" in argv
    for word in argv[1:]:
        if word.startswith("--out="):
            OUT = ROOT / word[len("--out="):]
    wanted = [word for word in argv[1:] if not word.startswith("--")]
    (OUT / "logs").mkdir(parents=True, exist_ok=True)
    listing, runs = file_list()
    command = four_state(listing) if four_state_run else verilator(listing)
    runs = [args for args in runs if not wanted or re.search(r"test=(\S+)", args)[1] in wanted]
    passed = 0
    with concurrent.futures.ThreadPoolExecutor(1 if four_state_run else 4) as pool:
        for name, verdict, seconds, figures in pool.map(lambda args: one(command, args), runs):
            passed += verdict == "BENCH PASS"
            print(f"{name:24} {seconds:6.1f} s  {verdict}")
            for figure in figures:
                print(f"{'':24} {figure}")
    print(f"{passed} passed, {len(runs) - passed} failed")
    return 0 if passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
