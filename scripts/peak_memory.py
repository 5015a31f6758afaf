#!/usr/bin/env python3
"""Peak memory of a command's process tree"""

import argparse
import os
import resource
import subprocess
import sys
import time

PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
GB = 1e9


class MemoryUnreadable(Exception):
    pass


def parent_ids(proc):
    parents = {}
    try:
        entries = os.listdir(proc)
    except OSError as error:
        raise MemoryUnreadable(f"cannot list {proc}: {error}")
    for entry in entries:
        if not entry.isdigit():
            continue
        try:
            with open(f"{proc}/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except (FileNotFoundError, ProcessLookupError):
            continue
        parents[int(entry)] = int(fields[1])
    return parents


def resident_bytes(proc, pid):
    with open(f"{proc}/{pid}/statm") as statm:
        return int(statm.read().split()[1]) * PAGE_BYTES


def tree_resident_bytes(proc, root):
    children = {}
    for pid, parent in parent_ids(proc).items():
        children.setdefault(parent, []).append(pid)

    # Sum the root and every descendant
    # A process that ends between the listing and the read is left out, but
    # the root must be readable while it runs.
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        try:
            total += resident_bytes(proc, pid)
        except (FileNotFoundError, ProcessLookupError):
            if pid == root:
                return None
            continue
        except (OSError, ValueError, IndexError) as error:
            raise MemoryUnreadable(f"cannot read the memory of process {pid}: {error}")
        pending.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--memory", required=True, help="file for the peak resident memory in GB")
    parser.add_argument("--seconds", help="file for the wall time in seconds")
    parser.add_argument("--interval", type=float, default=1.0, help="seconds between samples")
    parser.add_argument("--trace", help="file for every sample, seconds and GB")
    parser.add_argument("--proc", default="/proc", help="process folder, replaced only by the bad-input cases")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="command after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.monotonic()
    process = subprocess.Popen(command)
    peak = 0
    samples = 0
    error = None
    trace = open(args.trace, "w") if args.trace else None

    # Sample the tree until the command ends
    while process.poll() is None:
        try:
            total = tree_resident_bytes(args.proc, process.pid)
        except MemoryUnreadable as unreadable:
            error = str(unreadable)
            break
        if total is None and process.poll() is None:
            error = f"the running command has no entry in {args.proc}"
            break
        if total is not None:
            peak = max(peak, total)
            samples += 1
            if trace:
                trace.write(f"{time.monotonic() - start:.0f} {total / GB:.2f}\n")
                trace.flush()
        try:
            process.wait(timeout=args.interval)
        except subprocess.TimeoutExpired:
            pass
    status = process.wait()
    seconds = time.monotonic() - start

    # Take the largest finished process too
    # ru_maxrss is in KiB on Linux. It covers a command that ends before the
    # first sample, and a peak that falls between two samples.
    largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss * 1024
    peak = max(peak, largest)
    if error is None and samples == 0 and largest == 0:
        error = "no sample of the process tree was read"

    if args.seconds:
        with open(args.seconds, "w") as out:
            out.write(f"{round(seconds)}\n")
    if error:
        with open(args.memory, "w") as out:
            out.write("unreadable\n")
        print(f"peak_memory: {error}", file=sys.stderr)
        return status or 3
    with open(args.memory, "w") as out:
        out.write(f"{peak / GB:.2f}\n")
    print(f"peak_memory: {peak / GB:.2f} GB over {samples} samples, {seconds:.0f} s, exit {status}",
          file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
