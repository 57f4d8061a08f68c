#!/usr/bin/env python3
import argparse
import sys

PORTS = ["clk", "rst_n", "ret_valid", "ret_ready", "leaf_valid", "leaf_ready", "leaf_last", "csr_req"]
ENABLES = ["vb_ce", "tb_ce"]


def fail(message):
    sys.exit(f"workload_phases: {message}")


def read_vcd(path, scope):
    codes = {}
    widths = {}
    stack = []
    samples = []
    state = {}
    pending = {}
    with open(path) as vcd:
        tokens = (token for line in vcd for token in line.split())
        for token in tokens:
            if token == "$scope":
                next(tokens)
                stack.append(next(tokens))
            elif token == "$upscope":
                stack.pop()
            elif token == "$var":
                _, width, code, name = next(tokens), next(tokens), next(tokens), next(tokens)
                if ".".join(stack) == scope and name in PORTS + ENABLES:
                    codes.setdefault(code, []).append(name)
                    widths[name] = int(width)
            elif token.startswith("#"):
                # posedge flops update in the same step, so an edge samples the values from before it
                if pending.get("clk") == 1 and state.get("clk") == 0:
                    samples.append(dict(state))
                state.update(pending)
                pending = {}
            elif token[0] in "bBrR":
                code = next(tokens)
                if code in codes:
                    value = int(token[1:], 2) if set(token[1:]) <= {"0", "1"} else None
                    for name in codes[code]:
                        pending[name] = value
            elif token[0] in "01xXzZ" and token[1:] in codes:
                for name in codes[token[1:]]:
                    pending[name] = int(token[0]) if token[0] in "01" else None
    missing = [name for name in PORTS + ENABLES if name not in widths]
    if missing:
        fail(f"{path} has no {', '.join(missing)} in {scope}")
    if pending.get("clk") == 1 and state.get("clk") == 0:
        samples.append(dict(state))
    return samples, widths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", default="serpens_cpb_tb.dut")
    args = parser.parse_args()
    samples, widths = read_vcd(args.vcd, args.scope)

    take = lambda s, valid, ready: s[valid] == 1 and s[ready] == 1
    first = next((i for i, s in enumerate(samples) if take(s, "ret_valid", "ret_ready")), None)
    lasts = [i for i, s in enumerate(samples) if take(s, "leaf_valid", "leaf_ready") and s["leaf_last"] == 1]
    if first is None or not lasts:
        fail("no return beat or no last leaf beat in the run")
    phases = [("start-up", 0, first), ("streaming", first, lasts[-1] + 1), ("idle tail", lasts[-1] + 1, len(samples))]

    srams = [(f"u_vb{bit}", "vb_ce", bit) for bit in range(widths["vb_ce"])] + [("u_tb", "tb_ce", 0)]
    line = lambda label, values: print(f"{label:<10}" + "".join(f"{value:>8}" for value in values))
    line("phase", ["cycles", "reset", "csr_req", "leaves"] + [name for name, _, _ in srams])
    totals = [0] * (4 + len(srams))
    for phase, start, end in phases:
        window = samples[start:end]
        if any(s[name] is None for s in window for name in ["rst_n", "csr_req", "leaf_last"] + ENABLES):
            fail(f"unknown value in the {phase} phase")
        row = [len(window), sum(s["rst_n"] == 0 for s in window), sum(s["csr_req"] == 1 for s in window),
               sum(take(s, "leaf_valid", "leaf_ready") and s["leaf_last"] == 1 for s in window)]
        row += [sum((s[signal] >> bit) & 1 for s in window) for _, signal, bit in srams]
        totals = [a + b for a, b in zip(totals, row)]
        line(phase, row)
    line("total", totals)
    line("duty", [""] * 4 + [f"{value / totals[0]:.3f}" for value in totals[4:]])

if __name__ == "__main__":
    main()
