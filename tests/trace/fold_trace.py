#!/usr/bin/env python3
import re
import sys

PERIODIC = re.compile(r"TRACE cycle (\d+): channel (\d+) periodic request, group enable (\d+) control (\w), +"
                      r"(taken|not taken), timestamp (\d+)")
HIT = re.compile(r"TRACE cycle (\d+): hit on port (\d+) from channel (\d+), type (\d+), timestamp (\d+)")


def channel_ranges(channels):
    ranges = []
    for channel in channels:
        if ranges and ranges[-1][1] == channel - 1:
            ranges[-1][1] = channel
        else:
            ranges.append([channel, channel])
    return ", ".join(f"{first}-{last}" if first != last else f"{first}" for first, last in ranges)


def fold(lines):
    out = []
    periodic = None
    hits = []

    def flush_periodic():
        nonlocal periodic
        if periodic:
            cycle, (enable, control, status, timestamp), channels = periodic
            out.append(f"TRACE cycle {cycle}: periodic request at channels {channel_ranges(channels)} "
                       f"({len(channels)}), group enable {enable}, CHAN_CTRL {control}: {status}, "
                       f"channel timestamp {timestamp}")
        periodic = None

    def flush_hits():
        if not hits:
            return
        first, last = hits[0][0], hits[-1][0]
        by_stamp = {}
        for cycle, port, channel, kind, timestamp in hits:
            by_stamp.setdefault((port, kind, timestamp), []).append(channel)
        for (port, kind, timestamp), channels in by_stamp.items():
            out.append(f"TRACE cycles {first}-{last}: {len(channels)} hits of type {kind} on port {port} "
                       f"with timestamp {timestamp}, channels {sorted(channels)}")
        hits.clear()

    for line in lines:
        line = line.rstrip("\n")

        hit = HIT.match(line)
        if hit:
            hits.append(tuple(int(field) for field in hit.groups()))
            continue

        # a run of hits ends at the next frame or at a line of the bench
        if not line.startswith("TRACE") or "frame starts" in line:
            flush_hits()

        request = PERIODIC.match(line)
        if request:
            cycle, channel = request.group(1), int(request.group(2))
            state = request.group(3, 4, 5, 6)
            if periodic and periodic[0] == cycle and periodic[1] == state:
                periodic[2].append(channel)
            else:
                flush_periodic()
                periodic = (cycle, state, [channel])
            continue

        flush_periodic()
        if line.startswith(("TRACE", "BENCH", "test ")):
            out.append(line)

    flush_periodic()
    flush_hits()
    return out


if __name__ == "__main__":
    print("\n".join(fold(sys.stdin)))
