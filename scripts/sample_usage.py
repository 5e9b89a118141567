#!/usr/bin/env python3
"""Sample the machine's used memory, swap and load while a command runs.

    python3 scripts/sample_usage.py --out usage.tsv [--every 10] -- COMMAND...

Writes one line per sample (seconds since start, used memory in GB, used
swap in GB, one-minute load) and, at the end, the command's time, peak
memory and exit status, which it returns. The figures are the whole
machine's, so a step measured with it should run alone."""

import argparse
import os
import subprocess
import sys
import time


def meminfo():
    values = {}
    with open("/proc/meminfo") as source:
        for line in source:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0]) / 1024 / 1024
    for key in ("MemTotal", "MemAvailable", "SwapTotal", "SwapFree"):
        if key not in values:
            raise RuntimeError(f"no {key} in /proc/meminfo")
    return values["MemTotal"] - values["MemAvailable"], values["SwapTotal"] - values["SwapFree"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    parser.add_argument("--every", type=float, default=10.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command to run")

    start = time.time()
    peak_memory = peak_swap = 0.0
    with open(args.out, "w") as out:
        out.write("seconds\tmemory_gb\tswap_gb\tload\n")
        process = subprocess.Popen(command)
        while True:
            memory, swap = meminfo()
            peak_memory = max(peak_memory, memory)
            peak_swap = max(peak_swap, swap)
            out.write(f"{time.time() - start:.0f}\t{memory:.2f}\t{swap:.2f}\t{os.getloadavg()[0]:.2f}\n")
            out.flush()
            try:
                status = process.wait(timeout=args.every)
                break
            except subprocess.TimeoutExpired:
                continue
        seconds = time.time() - start
        out.write(f"# {' '.join(command)}: {seconds:.0f} s, peak memory {peak_memory:.1f} GB, "
                  f"peak swap {peak_swap:.1f} GB, exit {status}\n")
    print(f"sample_usage: {seconds:.0f} s, peak memory {peak_memory:.1f} GB, peak swap {peak_swap:.1f} GB, exit {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())
