#!/usr/bin/env python3
# ----------------------------------------------------------------
# buffer_model.py : line rate of frame buffer organizations
# ----------------------------------------------------------------

import argparse
import heapq
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from txe_model import (  # noqa: E402
    DESC_LATENCY, Engine, HEAD_LATENCY, LEAD_NS, NUM_QUEUES, RELEASE_CYCLES, STAGE_BASE,
    gap_cycles, words_of,
)

LOOK_AHEAD   = 4
POOL_ROWS    = 512
ROW_WORDS    = 4
LINE_MBPS    = 2500


# ----------------------------------------------------------------
# Organizations
# ----------------------------------------------------------------

class Organization:
    """One frame buffer organization.

    slots:  number of one-frame slots, or None for a pooled buffer
    rate:   words written per cycle while a frame is staged
    reuse:  'sent' frees a slot after the frame's last word, 'read' once the
            stream has begun to read it through the second port
    page:   pool page in rows of four words
    limit:  most frames staged or streaming at once in a pool
    """

    def __init__(self, name, title, slots=None, rate=1, reuse="sent", page=None, limit=16):
        self.name = name
        self.title = title
        self.slots = slots
        self.rate = rate
        self.reuse = reuse
        self.page = page
        self.limit = limit

    def pages_of(self, length):
        return -(-words_of(length) // (ROW_WORDS * self.page))


ORGANIZATIONS = [
    Organization("A", "four slots, 1 word a cycle", slots=4, rate=1),
    Organization("B", "four slots, 2 words a cycle", slots=4, rate=2),
    Organization("C", "four slots, stream on the read port", slots=4, rate=1, reuse="read"),
    Organization("D8", "pool, 8-row pages, 2 words a cycle", rate=2, page=8),
    Organization("D16", "pool, 16-row pages, 2 words a cycle", rate=2, page=16),
    Organization("D32", "pool, 32-row pages, 2 words a cycle", rate=2, page=32),
    Organization("E8", "pool, 8-row pages, 1 word a cycle", rate=1, page=8),
    Organization("E16", "pool, 16-row pages, 1 word a cycle", rate=1, page=16),
    Organization("E32", "pool, 32-row pages, 1 word a cycle", rate=1, page=32),
]


# ----------------------------------------------------------------
# Ideal engine with a finite frame buffer
# ----------------------------------------------------------------

class BufferEngine:
    """Release schedule of due transmit frames through one buffer organization.

    Every frame is staged whole before release, through one write path at the
    organization's rate, starting STAGE_BASE cycles after its space is taken.
    The head of each queue and three descriptors behind it are staged in
    launch order. Gates, configuration and errors are left out, so the cases
    given must hold only transmit descriptors.
    """

    def __init__(self, case, organization, gap=gap_cycles):
        self.case = case
        self.plan = organization
        self.gap = gap
        self.ptp = Engine(case).ptp

    def run(self):
        plan = self.plan
        case = self.case
        end = case.end_cycle * 4
        pending = {q: [d for d in case.queues[q]] for q in range(NUM_QUEUES)}
        for q in pending:
            if any(d.kind != "frame" for d in pending[q]):
                raise SystemExit(f"{case.name}: only transmit descriptors can be run")
        staged = {}
        done_at = {q: -(1 << 30) for q in range(NUM_QUEUES)}
        free_events = []
        if plan.slots is None:
            space = POOL_ROWS // plan.page
        else:
            space = plan.slots
        frames_held = 0
        path_free = 0
        free_at = 0
        frames = []
        ptp_end = len(self.ptp) - 1
        for e in range(end):
            while free_events and free_events[0][0] <= e:
                _, units, frames_freed = heapq.heappop(free_events)
                space += units
                frames_held -= frames_freed

            # staging in launch order, at most four per queue
            while True:
                best = None
                for q in range(NUM_QUEUES):
                    for d in pending[q][:LOOK_AHEAD]:
                        if id(d) in staged:
                            continue
                        if d.available + DESC_LATENCY <= e:
                            key = (d.launch, -q)
                            if best is None or key < best[0]:
                                best = (key, d)
                        break
                if best is None:
                    break
                d = best[1]
                need = 1 if plan.slots is not None else plan.pages_of(d.length)
                if need > space or (plan.slots is None and frames_held >= plan.limit):
                    break
                space -= need
                frames_held += 1
                start = max(path_free, e + STAGE_BASE)
                path_free = start + -(-words_of(d.length) // plan.rate)
                staged[id(d)] = path_free

            # release
            if e + RELEASE_CYCLES < free_at:
                continue
            start_time = self.ptp[min(e, ptp_end)] + LEAD_NS
            best = None
            for q in range(NUM_QUEUES):
                if not pending[q]:
                    continue
                d = pending[q][0]
                if staged.get(id(d), 1 << 40) > e:
                    continue
                if max(d.available + DESC_LATENCY, done_at[q] + HEAD_LATENCY) > e:
                    continue
                if start_time < d.launch:
                    continue
                key = (d.launch, -q)
                if best is None or key < best[0]:
                    best = (key, d)
            if best is None:
                if not any(pending.values()):
                    break
                continue
            d = best[1]
            pending[d.queue].pop(0)
            done_at[d.queue] = e
            first = e + RELEASE_CYCLES
            words = words_of(d.length)
            last = first + words - 1
            free_at = last + 1 + self.gap(d.length)
            frames.append((d, first, last))
            if plan.slots is None:
                # each page is freed once the stream has read its last row
                page_words = ROW_WORDS * plan.page
                pages = plan.pages_of(d.length)
                for j in range(pages):
                    leaves = first + min(words, page_words * (j + 1))
                    heapq.heappush(free_events, (leaves, 1, 1 if j == pages - 1 else 0))
            elif plan.reuse == "read":
                heapq.heappush(free_events, (first + 1, 1, 1))
            else:
                heapq.heappush(free_events, (last + 1, 1, 1))
        self.frames = frames
        self.unfinished = sum(len(p) for p in pending.values())
        return self

    def line_rate(self, stop):
        """Words over tx_ready-high cycles, from the first word to the stop frame's first."""
        frames = self.frames
        if self.unfinished or not frames:
            raise SystemExit(f"{self.case.name}: {self.unfinished} frames not sent by {self.plan.name}")
        count = int(len(frames) * stop)
        words = sum(words_of(d.length) for d, _, _ in frames[:count])
        cycles = frames[count - 1][2] + 1 - frames[0][1]
        low = sum(self.gap(d.length) for d, _, _ in frames[:count - 1])
        return words * LINE_MBPS / (cycles - low)


# ----------------------------------------------------------------
# Streams
# ----------------------------------------------------------------

def stream_cases():
    return [gen_cases.case_workload(), gen_cases.case_long_after_short()]


def old_gap(length):
    """Gap of a MAC that neither pads nor appends the FCS."""
    return 5


def measure(organization, case, gap=gap_cycles):
    engine = BufferEngine(case, organization, gap).run()
    return engine.line_rate(case.line_rate_stop)


def main():
    parser = argparse.ArgumentParser(description="Line rate of each frame buffer organization.")
    parser.add_argument("--old-mac", action="store_true",
                        help="a MAC that adds only preamble and gap (5 cycles after each frame)")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    gap = old_gap if args.old_mac else gap_cycles
    cases = stream_cases()
    print(f"{'organization':44s} " + " ".join(f"{c.name:>16s}" for c in cases))
    for organization in ORGANIZATIONS:
        if args.names and organization.name not in args.names:
            continue
        rates = [measure(organization, c, gap) for c in cases]
        label = f"{organization.name:4s} {organization.title}"
        print(f"{label:44s} " + " ".join(f"{r:11.0f} Mb/s" for r in rates))


if __name__ == "__main__":
    main()
