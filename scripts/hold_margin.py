"""Compares hold slack endpoint by endpoint: the flow's extraction against sign-off's run."""
import sys
from pathlib import Path

WINDOW_NS = 0.3


def fail(text):
    print(f"HOLD MARGIN FAIL: {text}")
    sys.exit(1)


def read_flow(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"unparsed line {number} of {path}")
        slacks[fields[0]] = float(fields[1])
    return slacks


def read_signoff(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] != ["slack", "min", "hold"]:
            continue
        if len(fields) < 6:
            fail(f"unparsed hold line in {path}: {line}")
        name, slack = fields[5], float(fields[4])
        slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        fail(f"no hold slacks in {path}")
    return slacks


def main():
    out, signoff_dir, corner, bound = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], float(sys.argv[4])
    status = 0
    for mode in ("func", "shift"):
        flow = read_flow(out / f"{mode}_flow.txt")
        signoff = read_signoff(signoff_dir / mode / corner / "sta.tsv")
        common = set(flow) & set(signoff)
        if len(common) < 0.9 * len(signoff):
            fail(f"{mode}: only {len(common)} of sign-off's {len(signoff)} hold endpoints were timed here")
        near = [name for name in common if flow[name] < WINDOW_NS]
        losses = sorted(((flow[name] - signoff[name], name) for name in near), reverse=True)
        print(f"{mode}: {len(common)} endpoints in both runs, {len(near)} under {WINDOW_NS} ns on the flow's extraction")
        print(f"{mode}: worst hold {min(flow[n] for n in common):.3f} ns on the flow's extraction, "
              f"{min(signoff.values()):.3f} ns at sign-off")
        if not losses:
            print(f"MISS: {mode}: no endpoint under {WINDOW_NS} ns to judge")
            status = 1
            continue
        for loss, name in losses[:5]:
            print(f"{mode}: loss {loss * 1000:.1f} ps at {name} ({flow[name]:.3f} to {signoff[name]:.3f} ns)")
        if losses[0][0] > bound:
            print(f"MISS: {mode}: a loss of {losses[0][0] * 1000:.1f} ps is over {bound * 1000:.0f} ps")
            status = 1
        if min(signoff.values()) < 0:
            print(f"MISS: {mode}: hold fails at sign-off ({min(signoff.values()):.3f} ns)")
            status = 1
    print("HOLD MARGIN PASS" if status == 0 else "HOLD MARGIN FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
