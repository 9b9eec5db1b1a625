#!/usr/bin/env python3
# ============================================================================
# cpu_set.py
# CPU list for one pinned run, derived from the CPUs this process may use
# ============================================================================
"""Usage: cpu_set.py OFFSET COUNT

Prints a CPU list for taskset -c: COUNT CPUs taken in order from the CPUs
that this process may run on, starting at position OFFSET of that list and
wrapping round its end. Runs that go side by side are given different
offsets, so that on a host with enough CPUs each keeps cores of its own. On a
host with COUNT CPUs or fewer, the run gets all of them. The list never
names a CPU outside the process's affinity, so a make started under
'taskset -c 0-7' pins every run inside 0-7.

The thread count of each run is set by the run itself, not by this list, so
the layouts do not depend on which or how many CPUs are found here.
"""

import os
import sys


def cpu_set(allowed, offset, count):
    allowed = sorted(allowed)
    if not allowed:
        raise ValueError("no CPU is allowed to this process")
    if count < 1 or offset < 0:
        raise ValueError("count must be 1 or more and offset 0 or more")
    if count >= len(allowed):
        return allowed
    start = offset % len(allowed)
    return [allowed[(start + k) % len(allowed)] for k in range(count)]


def main(argv):
    if len(argv) != 3:
        sys.stderr.write(__doc__)
        return 2
    try:
        offset, count = int(argv[1]), int(argv[2])
        cpus = cpu_set(os.sched_getaffinity(0), offset, count)
    except ValueError as error:
        sys.stderr.write(f"cpu_set: {error}\n")
        return 2
    print(",".join(str(cpu) for cpu in cpus))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
