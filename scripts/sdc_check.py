#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from model_check import read_signoff

# The written constraints and the sign-off figures are both given to 1 fs, so a port figure
# that moves by more than 1 ps comes from a changed constraint, not from rounding.
TOLERANCE_NS = 0.001
SESSION_END = "SDC CHECK SESSION END"
SIDES = {"max": "setup", "min": "hold"}
BIST_ENABLE_WARNING = re.compile(r"\[WARNING STA-1551\] .* '[^' ]*\.u_macro/[AB]_BIST_EN' is not a valid endpoint\.$")
BIST_ENABLE_PINS = 24


def check_log(path):
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    if SESSION_END not in lines:
        raise ValueError(f"{path}: the timer session did not finish")
    # The timer warns that a memory's BIST_EN pin, which has no timing arc, is no valid endpoint,
    # and then times it under the maximum delay of the BIST_EN constraint all the same. That
    # warning is expected once for each of the 24 pins and for nothing else.
    flagged = [line.strip() for line in lines if re.search(r"warning|error", line, re.IGNORECASE)]
    bist_enable = [line for line in flagged if BIST_ENABLE_WARNING.search(line)]
    if bist_enable and len(bist_enable) != BIST_ENABLE_PINS:
        raise ValueError(f"{path}: {len(bist_enable)} BIST_EN endpoint warnings, expected {BIST_ENABLE_PINS}")
    flagged = [line for line in flagged if line not in bist_enable]
    if flagged:
        raise ValueError(f"{path}: {len(flagged)} warning or error lines, the first: {flagged[0]}")


def read_session(path):
    """Ports and the worst setup and hold slack of each port in the fresh session."""
    ports, slacks = set(), {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 2:
                ports.add(fields[1])
            elif fields[0] == "slack" and len(fields) == 5:
                _, side, value, end, start = fields
                for port in {start, end} & ports:
                    slacks[(port, side)] = min(float(value), slacks.get((port, side), float("inf")))
            else:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
    if not ports or not slacks:
        raise ValueError(f"{path} has no ports or no port slacks")
    return ports, slacks


def signoff_slacks(path, ports):
    _, _, _, found = read_signoff(path, keep=ports.__contains__)
    slacks = {}
    for port, figures in found.items():
        for (_, side), value in figures.items():
            slacks[(port, side)] = min(value, slacks.get((port, side), float("inf")))
    return slacks


def compare(args):
    rows, faults = [], []
    for mode in args.modes:
        for corner in args.corners:
            stem = os.path.join(args.work, f"{args.stem}_{mode}_{corner}")
            check_log(stem + ".log")
            ports, written = read_session(stem + ".tsv")
            signoff = signoff_slacks(os.path.join(args.timing, mode, corner, "sta.tsv"), ports)
            worst = collections.defaultdict(lambda: (0.0, ""))
            for key in sorted(set(written) | set(signoff)):
                port, side = key
                if key not in written or key not in signoff:
                    where = "the sign-off run" if key not in written else "the written SDC"
                    faults.append(f"{mode} {corner} {port}: {SIDES[side]} slack only in {where}")
                    continue
                gap = written[key] - signoff[key]
                if abs(gap) > abs(worst[side][0]):
                    worst[side] = (gap, port)
                if abs(gap) > TOLERANCE_NS:
                    faults.append(f"{mode} {corner} {port}: {SIDES[side]} slack {written[key]:.6f} ns, "
                                  f"sign-off {signoff[key]:.6f} ns")
            compared = {port for port, _ in set(written) & set(signoff)}
            rows.append((mode, corner, len(compared), len(set(written) & set(signoff)), worst))

    rule = "=======  ================  =====  =======  ==========  ==================  ==========  =================="
    lines = [rule,
             "mode     corner            ports  figures  setup gap   at port             hold gap    at port",
             "                                             ps                              ps",
             rule]
    for mode, corner, ports, figures, worst in rows:
        setup, hold = worst["max"], worst["min"]
        lines.append(f"{mode:7s}  {corner:16s}  {ports:5d}  {figures:7d}  {setup[0] * 1e3:+10.3f}  {setup[1]:18s}  "
                     f"{hold[0] * 1e3:+10.3f}  {hold[1]}")
    lines.append(rule)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print(f"FAIL sdc: {len(faults)} port figures differ from the sign-off run by more than "
              f"{TOLERANCE_NS * 1e3:g} ps or are missing; " + "; ".join(faults[:5]))
        return 1
    print(f"PASS sdc: {len(rows)} written SDCs read without a warning and give the sign-off run's worst setup "
          f"and hold slack at every timed port within {TOLERANCE_NS * 1e3:g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="timing folder of the sign-off run")
    parser.add_argument("--work", required=True, help="folder of the check sessions' logs and slacks")
    parser.add_argument("--stem", default="sdc_check")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return compare(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL sdc: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
