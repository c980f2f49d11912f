#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_cases.py : writes the testbench case files from the model
# ----------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from txe_model import (  # noqa: E402
    Case, Engine, GateList, NEVER, NUM_QUEUES, PERIOD_PS, RESET_RING_BASE, RESET_RING_STEP,
    REG_MAC_OFFSET, REG_POLL_INTERVAL, REG_RING_CFG, REG_CONFIG_CHANGE, REG_GATE_ENABLE,
    REG_ADMIN_BASE_TIME, REG_ADMIN_ENTRY, OP_PTP_BASE, OP_PTP_STEP, OP_STS_MODE, OP_RESET_TX,
    OP_RESET_SYS, OP_AXI_ERROR, OP_AXI_LATENCY, OP_TX_MODE, OP_AXI_STALL, OP_OUTSTANDING,
    OP_LINE_RATE, OP_REFILL, OP_REGION_ADD, OP_REGION_DEL, OP_WAIT, OP_END, FLAG_EXACT, encode_transmit,
    OP_CAPTURE, OP_TX_STALL, OP_RESET_BEAT, OP_POLL_BOUND, OP_MEM_WRITE, SYS_PERIOD_PS,
)
from txe_model import FLAG_OPTIONAL, FLAG_ORDER, LEAD_NS  # noqa: E402
from txe_model import FIT_MARGIN_NS, REG_ADMIN_CYCLE_TIME, duration_ns, words_of  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
START   = 1_000_000
US      = 1000
ALL     = 0xFF


def cycle_at(wire, offset=0):
    """clk_tx cycle at which P + offset reaches wire, for a run without steps."""
    return (wire - offset - START) * 1000 // PERIOD_PS


# ----------------------------------------------------------------
# Shared pieces
# ----------------------------------------------------------------

def new_case(name, seed, end_cycle, title, spread=True):
    case = Case(name, seed, end_cycle, title)
    case.at(-1, OP_PTP_BASE, START)
    # frame buffers anywhere in the 40-bit space, so that every address
    # bit of a frame fetch is seen at the AXI port
    if spread:
        case.spread_buffers(seed + 1000)
    return case


def set_offset(case, queue, value, available=0):
    case.configure(queue, REG_MAC_OFFSET, value, available)


def gate_list(case, queue, base, cycle, entries, enable=True, available=0, length=None, change=None):
    """The list and its change. CONFIG_CHANGE and GATE_ENABLE are written at cycle change if given."""
    for i, (gates, interval) in enumerate(entries):
        case.configure(queue, REG_ADMIN_ENTRY + i, (gates << 24) | interval, available)
    case.configure(queue, 0x0022, len(entries) if length is None else length, available)
    case.configure(queue, 0x0021, cycle, available)
    case.configure(queue, REG_ADMIN_BASE_TIME, base, available)
    change = available if change is None else max(change, available)
    case.configure(queue, REG_CONFIG_CHANGE, 1, change)
    if enable:
        case.configure(queue, REG_GATE_ENABLE, 1, change)
    return GateList(base, cycle, entries)


def mixed_length(rng):
    roll = rng.random()
    if roll < 0.08:
        return rng.randint(1, 63)
    if roll < 0.45:
        return rng.randint(64, 200)
    if roll < 0.9:
        return rng.randint(201, 1518)
    return rng.randint(1519, 2048)


def backlog(case, queues, count, launch, lengths, spacing=10):
    """Frames of several queues, all due at about the same launch time."""
    number = 0
    for k in range(count):
        for q in queues:
            case.transmit(q, lengths(case.random), launch + 1 + number * spacing)
            number += 1


# ----------------------------------------------------------------
# Cases
# ----------------------------------------------------------------

def case_workload():
    case = new_case("workload", 11, 24000, "every queue backlogged with due frames", spread=False)
    first = START + 15 * US
    case.transmit(0, 1200, first)
    backlog(case, range(NUM_QUEUES), 128 // NUM_QUEUES, first, mixed_length)
    case.at(0, OP_LINE_RATE, 1)
    case.line_rate_stop = 0.8
    case.line_rate_required = True
    return case


def case_single_queue():
    case = new_case("single_queue", 12, 27000, "one backlogged queue at line rate")
    case.move_ring(0, 3, 0x8000, 6)
    first = START + 15 * US
    case.transmit(3, 64, first)
    # frames of 11 to 15 words leave the next head little time to load
    for k in range(220):
        length = (64, case.random.randint(44, 60), case.random.randint(65, 128))[k % 3]
        case.transmit(3, length, first + 1 + k)
    case.at(0, OP_LINE_RATE, 1)
    case.line_rate_stop = 0.85
    case.line_rate_required = True
    case.line_rate_count = 221

    # 60-byte frames with the memory's read latency at the most that the
    # line rate allows, 53 cycles from request to first beat. A probe of the
    # RTL at the default latency of 4 clk_sys cycles put the first beat 13
    # cycles after the request, so the block's own share is about 9.5 cycles
    # and the memory gets 50 clk_sys cycles.
    slow = START + 110 * US
    case.at(cycle_at(slow - 10 * US), OP_AXI_LATENCY, 50)
    short = [case.transmit(3, 60, slow + k) for k in range(160)]
    case.line_windows = [(cycle_at(slow - 5 * US), short[136])]
    case.at(cycle_at(slow + 50 * US), OP_AXI_LATENCY, 4)

    # Queue 0's due frame of 2,048 bytes and the heads of queues 2 and 3,
    # due 200 and 300 ns after it, hold 24 pages. When the long frame is
    # released, queue 1 gets a frame of 64 bytes and one of 2,048 bytes. The
    # second can displace nothing, since both heads are due, and fits only
    # once the long frame has freed its first page, so both must follow the
    # long frame with no lost cycle.
    t0 = START + 185 * US
    case.move_ring(0, 3, 0xA000, 4, available=cycle_at(t0 - 25 * US))
    case.transmit(0, 2048, t0, available=cycle_at(t0 - 20 * US))
    ahead = cycle_at(t0 - 12 * US)
    case.transmit(2, 2048, t0 + 200, available=ahead)
    case.transmit(3, 2048, t0 + 300, available=ahead)
    case.transmit(1, 64, t0 + 1, available=cycle_at(t0), follow=True)
    case.transmit(1, 2048, t0 + 2, available=cycle_at(t0), follow=True)

    # frames of 1 to 43 bytes, which the MAC pads to 21 cycles each, so the
    # queue's own loop from one head to the next must leave no gap
    tiny = START + 235 * US
    small = [case.transmit(0, case.random.randint(1, 43), tiny + k) for k in range(120)]
    case.line_windows.append((cycle_at(tiny - 3 * US), small[102]))

    # The same with the long frame in pages 16 to 23, behind two due heads
    # in pages 0 to 15, and a due frame of 1,792 bytes after it in queue 0.
    # Queue 1's frame of 1,280 bytes then needs the five pages that the long
    # frame frees first, 16 to 20, and must follow a 128-byte frame.
    t3 = START + 290 * US
    ahead = cycle_at(t3 - 20 * US)
    case.transmit(2, 2048, t3 + 200, available=ahead)
    case.transmit(3, 2048, t3 + 300, available=ahead)
    later = cycle_at(t3 - 15 * US)
    case.transmit(0, 2048, t3, available=later)
    case.transmit(0, 1792, t3 + 100, available=later)
    case.transmit(1, 128, t3 + 1, available=cycle_at(t3), follow=True)
    case.transmit(1, 1280, t3 + 2, available=cycle_at(t3), follow=True)
    return case


def case_long_after_short():
    case = new_case("long_after_short", 22, 18000, "maximum-length frames after three minimum-length ones",
                    spread=False)
    first = START + 15 * US
    number = 0
    for k in range(24):
        for length in (60, 60, 60, 2048):
            case.transmit(0, length, first + number)
            number += 1
    case.at(0, OP_LINE_RATE, 1)
    case.line_rate_stop = 0.8
    case.line_rate_required = True
    # four one-frame slots send this stream at about half the line rate
    case.watchdog_scale = 2.5
    return case


def case_gates():
    case = new_case("gates", 13, 20000 if NUM_QUEUES == 4 else 27000, "gate windows and the fit of each frame")
    case.order_default = True
    offset = 800
    set_offset(case, 3, offset)
    base = START + 20 * US
    period = 20 * US
    # queue 3 is open in every entry and its ring also carries the configuration
    entries = [
        (1 << 1, 3000),
        (1 << 0, 2000),
        (1 << 2, 4900),
        (1 << 0, 3100),
        (1 << 1, 5000),
        (1 << 2, 2000),
    ]
    entries = [(gates | (1 << 3), interval) for gates, interval in entries]
    gate_list(case, 3, base, period, entries)
    c = [base + k * period for k in range(6)]

    # frame that only just fits its window (D = 4864 ns in 4900 ns)
    case.transmit(2, 1500, c[0] + 1000)
    # frame longer than every window of its queue, between two that fit
    case.transmit(2, 500, c[0] + 18000)
    case.transmit(2, 1700, c[0] + 18000)
    case.transmit(2, 400, c[1] + 18000)
    # frame timed to its window's opening
    case.transmit(0, 500, c[1] + 9900)
    # late frame that no longer fits the window that is open
    case.transmit(1, 1250, c[1] - 2000)
    # frame queued behind a long frame of another queue
    case.transmit(3, 2000, c[2] + 8000)
    # a window without end carries a frame across the end of the cycle
    case.transmit(3, 2000, c[2] + 15000)
    case.transmit(0, 800, c[2] + 9000)
    # PTP step forward into an open window that the frame no longer fits
    case.transmit(1, 700, c[3])
    step_at = cycle_at(c[3] - 500, offset)
    case.at(step_at, OP_PTP_STEP, 1700)
    # frames after the step
    case.transmit(3, 300, c[4] + 500)
    case.transmit(0, 256, c[4] + 3000)

    # PTP step back by 30 us: the gates follow the wire time back, a frame
    # that fits the window it now finds goes at once, and one that no longer
    # fits waits for a later window
    back_at = cycle_at(c[4] + 6000 - 1700, offset)
    case.at(back_at, OP_PTP_STEP, -30000)
    case.transmit(3, 300, c[3] + 8000, available=back_at + 10)
    case.transmit(0, 256, c[3] + 10000, available=back_at + 10)
    case.transmit(0, 500, c[3] + 11500, available=back_at + 10)

    # queue 3 is open in every entry, but its window ends at the time of a
    # pending change to a list that closes it first, so a frame that would
    # cross that time waits for the new list's window
    change_written = back_at + (c[4] + 10500 - (c[3] - 4000)) * 1000 // PERIOD_PS
    gate_list(case, 3, c[5], period, [(0x7, 3000), (0xF, 17000)], enable=False,
              available=change_written)
    case.transmit(3, 1500, c[5] - 2000, available=change_written + 20)

    # A short frame is padded to 60 bytes, so its D + 13 is 282 ns. Queue 0's
    # only window of 200 ns would serve it unpadded and must drop it, queue 1's
    # window of exactly 282 ns serves it, and a frame of 61 bytes is dropped there.
    # the two PTP steps leave wire time 28.3 us behind cycle_at's count
    # The list is written once the copy of the list at c[5] has ended. Its
    # base 30 us after c[5] keeps every later base on the same phase of the
    # last list's 4 us cycle.
    stepped = 30000 - 1700
    short_base = c[5] + 30000
    short_period = 10000
    short_written = cycle_at(c[5] + 12000 + stepped, offset)
    gate_list(case, 3, short_base, short_period,
              [(0x9, 200), (0x8, 1000), (0xA, 282), (0xC, short_period - 1482)],
              enable=False, available=short_written)
    short_given = cycle_at(short_base + 1000 + stepped, offset)
    case.transmit(0, 20, short_base + 100, available=short_given)
    case.transmit(1, 17, short_base + 2000, available=short_given)
    case.transmit(1, 61, short_base + 2001, available=short_given)
    case.transmit(0, 60, short_base + 3000, available=short_given)

    # Queue 0 is open for the first 13 us of a 20 us cycle. Its five frames
    # of 2,048 bytes are late, so the first goes at the window's opening w0
    # and the rest cannot end inside that window. From w0 + 6.6 us they hold
    # every page. A frame of queue 1 given at w0 + 6.6 us and due at
    # w0 + 12 us has an open gate and an idle line, and must start on time.
    # Its descriptor is read only after the 256 beats of the fifth frame,
    # which is fetched into the first frame's pages, and about 1 us is
    # left after that to stage 64 bytes, so it is timed exactly with a
    # staging margin of 200 cycles.
    fill_base = short_base + 20 * US
    gate_list(case, 3, fill_base, 20 * US, [(0xF, 13000), (0xE, 7000)], enable=False,
              available=cycle_at(short_base + 12 * US + stepped, offset))
    late = fill_base + 4 * US
    for k in range(5):
        case.transmit(0, 2048, late + k, available=cycle_at(late + stepped, offset))
    w0 = fill_base + 20 * US
    case.transmit(1, 64, w0 + 12 * US, available=cycle_at(w0 + 6600 + stepped, offset), exact_stage=200)
    # a list with every gate open from w0 + 20 us lets the frames of queue 0 go
    gate_list(case, 3, w0 + 20 * US, 40 * US, [(0xF, 40000)], enable=False,
              available=cycle_at(w0 + 2 * US + stepped, offset))

    # With more than four queues, due heads of 2,048 bytes on queues 4 to 7
    # wait 40 us for their gates and hold every page. A due frame of 64 bytes
    # on queue 1, whose gate is open, must still start on time.
    if NUM_QUEUES > 4:
        w1 = w0 + 60 * US
        gated = (1 << NUM_QUEUES) - 1 - 0xF
        gate_list(case, 3, w1, 80 * US, [(0xF, 40000), (0xF | gated, 40000)], enable=False,
                  available=cycle_at(w0 + 50 * US + stepped, offset))
        for q in range(4, NUM_QUEUES):
            case.transmit(q, 2048, w1 + 2 * US, available=cycle_at(w1 + 1 * US + stepped, offset))
        case.transmit(1, 64, w1 + 22 * US, available=cycle_at(w1 + 16 * US + stepped, offset), exact_stage=300)
    gates_back_before_base(case, offset, stepped, w0 + 56 * US if NUM_QUEUES == 4 else w0 + 140 * US)
    return case


def gates_back_before_base(case, offset, stepped, tail):
    """PTP step back from a list's first cycles to two cycles and 1.1 us before its base time."""
    base = tail + 10 * US
    gate_list(case, 3, base, 4000, [(0x8, 1000), (0xA, 1000), (0xA, 1000), (0x8, 1000)], enable=False,
              available=cycle_at(tail + stepped, offset))
    # W lands 1.1 us before a cycle start, so the cycle that holds it began
    # 2.9 us earlier. Queue 1's window opens 1 us into every cycle.
    back_at = cycle_at(base + 6200 + stepped, offset)
    case.at(back_at, OP_PTP_STEP, -15300)
    for launch in (base + 500, base + 6500, base + 12600):
        case.transmit(1, 100, launch, available=back_at + 10, exact_stage=300)
    case.end_cycle = max(case.end_cycle, back_at + 2200)
    gates_last_entry_walked_again(case, offset, stepped + 15300, base + 20 * US)


def gates_last_entry_walked_again(case, offset, stepped, base):
    """Windows of a queue walked again across a last entry of no interval."""
    # Queue 2 opens at 500 and 1,500 ns into a 3 us cycle, five windows
    # within the walk's reach, so its windows are found by walks again. The
    # last entry has no interval and lasts to the cycle end with queue 2
    # closed, so the window from 1,500 ns closes at 2,000 ns. A frame of
    # 100 bytes due 200 ns into that window no longer fits and must wait
    # for the window at 500 ns of the next cycle.
    cycle = 3000
    entries = [(0x8, 500), (0xC, 500), (0x8, 500), (0xC, 500), (0x8, 0)]
    gate_list(case, 3, base, cycle, entries, enable=False, available=cycle_at(base - 14 * US + stepped, offset))
    for k in (4, 7, 10):
        launch = base + k * cycle + 1700
        case.transmit(2, 100, launch, available=cycle_at(launch - 6 * US + stepped, offset), exact_stage=200)
    case.end_cycle = max(case.end_cycle, cycle_at(base + 14 * cycle + stepped, offset))


def case_config():
    case = new_case("config", 14, 34000, "configuration registers and list changes")
    case.order_default = True
    offset = 2000
    set_offset(case, 0, offset)
    case.configure(0, REG_POLL_INTERVAL, 40)
    # launch times below the offset are simply due
    case.transmit(1, 100, 0)
    case.transmit(1, 60, 0)

    # list A, then list B, then a change of the base time alone
    period = 10 * US
    base_a = START + 30 * US
    # queues 0 and 1 open in the first entry of list A, queues 2 and 3 in the second
    list_a = [(0x3, 5000), (0xC, 5000)]
    gate_list(case, 0, base_a, period, list_a)
    case.transmit(1, 300, base_a + period + 1000)

    # Lists B and C are written once the copy of the list before has ended,
    # about 10 us after its change time
    base_b = base_a + 40 * US
    list_b = [(0xC, 3000), (0x3, 7000)]
    written_b = cycle_at(base_a + 15 * US, offset)
    gate_list(case, 0, base_b, period, list_b, enable=False, available=written_b)
    # an entry past the list length, written while change B is pending, waits
    # for the change and its copy, and the ring's later descriptors wait behind it
    case.configure(2, REG_ADMIN_ENTRY + 200, 0x0F000100, available=written_b + 400)
    # a frame of another ring goes on time while that entry waits
    case.transmit(1, 64, base_a + 3 * period)
    case.transmit(1, 300, base_b + period + 1000)

    base_c = base_b + 40 * US
    written_c = cycle_at(base_b + 15 * US, offset)
    case.configure(0, REG_ADMIN_BASE_TIME, base_c, written_c)
    case.configure(0, REG_CONFIG_CHANGE, 1, written_c)
    case.transmit(2, 200, base_c + period + 500)
    case.transmit(1, 400, base_c + period + 4000)
    case.transmit(1, 1000, base_c + 2 * period + 8000)

    # MAC_OFFSET moves while heads wait
    changed = cycle_at(base_c + 4 * period, offset)
    case.transmit(1, 200, base_c + 6 * period + 4000)
    case.transmit(2, 500, base_c + 6 * period + 1000)
    set_offset(case, 3, 6000, available=changed)
    case.transmit(1, 150, base_c + 7 * period + 5000)

    # a register write orders with the frames behind it in the same ring
    switch = changed + 2500
    case.configure(3, REG_GATE_ENABLE, 0, switch)
    case.transmit(3, 300, base_c + 9 * period + 3500, available=switch)

    # ring 3 moved while two far-future frames wait in it, which go without a
    # record; the size field 2 acts as 8 and base bits below the size are ignored
    far = START + 5 * 10 ** 9
    case.transmit(3, 300, far)
    case.transmit(3, 200, far + 1)
    tail = START + 210 * US
    moved = cycle_at(tail, 6000)
    case.move_ring(0, 3, 0xC000, 2, available=moved, noise=0x530)
    case.transmit(3, 120, tail + 20 * US, available=moved + 300)
    # the ring moves itself, and its record keeps the old index
    case.move_ring(3, 3, 0xD800, 4, available=moved + 300)
    case.transmit(3, 90, tail + 40 * US, available=moved + 300)
    # Ring 2 moved to 16 slots and filled up to its last slot, where a
    # far-future frame waits while the first slot of the next lap is read
    # ahead. A second move must drop that read-ahead, because the new ring's
    # first descriptor has the same index.
    case.move_ring(0, 2, 0xE000, 4, available=moved + 600)
    for k in range(15):
        case.configure(2, REG_POLL_INTERVAL, 40, available=moved + 900)
    case.transmit(2, 300, far + 2, available=moved + 900)
    case.transmit(2, 200, far + 3, available=moved + 1600, direct=True)
    case.move_ring(0, 2, 0xE400, 4, available=moved + 2100)
    case.transmit(2, 140, tail + 30 * US, available=moved + 2400)
    case.transmit(2, 160, tail + 32 * US, available=moved + 2400)
    # Ring 0, which has run every configuration descriptor so far, is moved
    # by a descriptor of ring 1. Its read, dispatch and completion positions
    # must all restart at index 0 of the new ring.
    case.move_ring(1, 0, 0xF000, 6, available=moved + 2700)
    case.transmit(0, 180, tail + 42 * US, available=moved + 2900)

    # an entry of no time, a last entry that fills the cycle, a queue closed in
    # every entry (its frame is dropped), then a list length of 0 (all open)
    written_e = cycle_at(tail + 50 * US, 6000)
    base_e = tail + 60 * US
    gate_list(case, 0, base_e, period, [(0x3, 0), (0xC, 2000)], available=written_e)
    case.transmit(1, 100, base_e + 5000, available=written_e + 200)
    case.transmit(2, 300, base_e + 8000, available=written_e + 200)
    written_none = cycle_at(tail + 77 * US, 6000)
    case.configure(0, 0x0022, 0, written_none)
    case.configure(0, REG_CONFIG_CHANGE, 1, written_none)
    case.transmit(1, 150, tail + 105 * US, available=written_none + 900)
    case.transmit(3, 200, tail + 98 * US, available=written_none + 200)

    # a list length of 257 acts as 256, so the two entries that fill the cycle
    # are used and the cycle cuts the list after them
    written_f = cycle_at(tail + 110 * US, 6000)
    base_f = tail + 120 * US
    gate_list(case, 0, base_f, period, [(0xC, 5000), (0x3, 5000)], available=written_f,
              length=257)
    case.transmit(1, 100, base_f + period + 1000, available=written_f + 300)

    # full reset with that list operational and three records held in the
    # status FIFO. Shift mode before it takes them on scan_clk, and it runs
    # longer than the longest scan chain, so a stitched netlist also empties
    # the status port.
    hold = cycle_at(tail + 140 * US, 6000)
    case.at(hold, OP_STS_MODE, 2)
    case.configure(1, REG_POLL_INTERVAL, 50, hold + 50)
    case.configure(1, REG_ADMIN_BASE_TIME, 7, hold + 50)
    case.configure(1, REG_ADMIN_ENTRY + 9, 0x12345, hold + 50)
    reset_at = hold + 1500
    case.full_reset(reset_at, 20, shift=800)
    case.at(reset_at + 1, OP_STS_MODE, 0)

    # after it: no offset, every gate open, rings at their reset bases
    again = START + (reset_at + 4000) * PERIOD_PS // 1000
    again -= again % period
    case.transmit(2, 200, again + 7000, available=reset_at + 100)
    case.transmit(3, 100, again + 17000, available=reset_at + 100)
    case.transmit(0, 64, again + 19000, available=reset_at + 100)
    return case


def case_reset_tx():
    case = new_case("reset_tx", 15, 15000, "reset of clk_tx alone in mid-traffic")
    offset = 1500
    set_offset(case, 3, offset)
    moves = [case.move_ring(3, q, 0x8000 + q * 0x400, 6) for q in range(2)]
    moves.append(case.move_ring(3, 2, 0x9000, 4))
    for q in range(3):
        for k in range(16):
            case.configure(q, REG_POLL_INTERVAL, 64)
    base = START + 20 * US
    period = 10 * US
    entries = [(0xF, 8000), (0x7, 2000)]
    gate_list(case, 3, base, period, entries)
    rng = case.random
    launch = base + 5 * US
    for k in range(12):
        for q in range(3):
            case.transmit(q, rng.randint(200, 1500), launch + k * 100 + q)
    reset_at = cycle_at(base + 30 * US, offset)
    case.at(reset_at - 300, OP_STS_MODE, 2)
    case.at(reset_at, OP_RESET_TX, 20 | (1 << 16))
    case.at(reset_at + 400, OP_STS_MODE, 0)
    after = base + 14 * period
    case.transmit(3, 300, after + 8500)
    case.transmit(1, 200, after + 2 * period + 2000)
    for k in range(6):
        case.transmit(2, 100 + 40 * k, after + 3000 + k * 2000)
    case.region_retire = [(RESET_RING_BASE + d.moves[0] * RESET_RING_STEP, d, 3000) for d in moves
                          if d.moves[1] != 0x9000]
    return case


def case_reset_sys():
    case = new_case("reset_sys", 16, 26000, "reset of clk_sys alone in mid-traffic")
    offset = 700
    set_offset(case, 0, offset)
    moves = [case.move_ring(0, q, 0x9000 + (q - 2) * 0x400, 6) for q in range(2, NUM_QUEUES)]
    for q in range(1, NUM_QUEUES):
        for k in range(16):
            case.configure(q, REG_POLL_INTERVAL, 64)
    case.at(0, OP_AXI_LATENCY, 30)
    rng = case.random
    launch = START + 20 * US
    for k in range(28 // (NUM_QUEUES - 1)):
        for q in range(1, NUM_QUEUES):
            case.transmit(q, rng.randint(900, 2048), launch + k * 100 + q)
    reset_at = cycle_at(START + 45 * US)
    # frames given just before the reset, so that their fetches are in flight
    for q in range(1, 4):
        case.transmit(q, 2048, START + 120 * US + q, available=reset_at - 40)
    # the status FIFO is full when the reset ends, so its record waits
    case.at(reset_at - 2500, OP_STS_MODE, 2)
    case.at(reset_at, OP_RESET_SYS, 16 | (3 << 16))
    case.at(reset_at + 400, OP_STS_MODE, 0)
    # late enough that four one-frame slots have sent the backlog at eight queues
    after = START + 260 * US
    case.transmit(1, 300, after)
    case.transmit(3, 200, after + 20 * US)

    # A frame of 125 beats, cut by a reset of clk_sys alone after its first
    # beat, which is the low half of a row. Its entry is the only one taken,
    # so the fetch after the reset gets the same handle.
    given = cycle_at(START + 292 * US)
    cut = case.transmit(1, 1000, START + 300 * US, available=given)
    case.at(given, OP_RESET_BEAT, cut.buffer | (16 << 40))
    case.beat_reset_delay = 300
    case.region_retire = [(RESET_RING_BASE + d.moves[0] * RESET_RING_STEP, d, 3000) for d in moves]
    return case


def case_status_backpressure():
    case = new_case("status_backpressure", 17, 16500, "status stream held off under traffic")
    first = START + 15 * US
    case.transmit(0, 64, first)
    number = 0
    rounds = 160 // NUM_QUEUES
    for k in range(rounds):
        for q in range(NUM_QUEUES):
            case.transmit(q, 64, first + 1 + number)
            number += 1
        if k % (rounds // 5) == 1:
            case.configure(2, REG_POLL_INTERVAL, 32 + k)
    hold = cycle_at(first + 6 * US)
    case.at(hold, OP_STS_MODE, 2)
    case.at(hold + 782, OP_STS_MODE, 1)
    case.at(hold + 2200, OP_STS_MODE, 2)
    case.at(hold + 2400, OP_STS_MODE, 0)
    park_beside_stream(case, START + 95 * US)
    park_beside_owing_queue(case, START + 155 * US)
    return case


def park_beside_stream(case, first):
    # The last queue streams a 2,048-byte frame while seven configuration
    # records of ring 0 fill the status FIFO. A RING_CFG[2] descriptor on
    # ring 1 then parks for a place alone, since queue 2 owes no record, and
    # is made as soon as the stream is let go. Ring 2's frame at its new
    # base is staged meanwhile and must follow the long frame.
    last = NUM_QUEUES - 1
    for r in range(3):
        base = first + r * 20 * US
        start = cycle_at(base)
        case.at(start - 250, OP_STS_MODE, 2)
        for k in range(7):
            case.configure(0, REG_POLL_INTERVAL, 64, available=start - 200)
        case.transmit(last, 2048, base, available=start - 400)
        case.move_ring(1, 2, 0x48000 + r * 0x1000, 4, available=start + 30)
        case.transmit(2, 64 + 100 * r, base + 1, available=start + 30, follow=True)
        case.at(start + 120, OP_STS_MODE, 0)


def park_beside_owing_queue(case, first):
    # As above, with queue 2 streaming and the write on ring 3, first for
    # ring 1 and then for ring 0. Neither target owes a record, so the write
    # must not wait for queue 2's record, which comes only after the long
    # frame. The stream is let go 300 cycles in, because ring 3 can read its
    # write more than 120 cycles after the long frame's release.
    for r, (target, filler) in enumerate(((1, 0), (0, 1))):
        base = first + r * 20 * US
        start = cycle_at(base)
        case.at(start - 250, OP_STS_MODE, 2)
        for k in range(7):
            case.configure(filler, REG_POLL_INTERVAL, 64, available=start - 200)
        case.transmit(2, 2048, base, available=start - 400)
        case.move_ring(3, target, 0x50000 + r * 0x1000, 4, available=start + 30)
        case.transmit(target, 64 + 100 * r, base + 1, available=start + 30, follow=True)
        case.at(start + 300, OP_STS_MODE, 0)


def case_axi_errors():
    case = new_case("axi_errors", 18, 19500, "read errors, slow memory, eight bursts outstanding")
    case.at(-1, OP_AXI_LATENCY, 60)
    first = START + 20 * US
    case.transmit(0, 512, first)
    case.transmit(1, 2048, first + 10 * US)
    bad_first = case.transmit(1, 1000, first + 20 * US, read_error=True)
    case.transmit(1, 300, first + 20 * US + 1)
    bad_last = case.transmit(2, 900, first + 30 * US, read_error=True)
    case.transmit(2, 64, first + 30 * US + 1)
    bad_id = case.transmit(2, 200, first + 40 * US, read_error=True)
    bad_middle = case.transmit(1, 2048, first + 50 * US, read_error=True)
    case.transmit(1, 1500, first + 50 * US + 1)
    case.transmit(2, 777, first + 60 * US)
    case.at(-1, OP_AXI_ERROR, bad_first.buffer | (0 << 48))
    case.at(-1, OP_AXI_ERROR, (bad_last.buffer + bad_last.length - 1) | (1 << 48))
    case.at(-1, OP_AXI_ERROR, bad_id.buffer | (2 << 48))
    case.at(-1, OP_AXI_ERROR, (bad_middle.buffer + 1024) | (3 << 48))
    case.at(-1, OP_OUTSTANDING, 8)

    # failed poll of an empty ring, which then waits to be moved
    lost = case.fetch_error(3)
    case.at(-1, OP_AXI_ERROR, RESET_RING_BASE + 3 * RESET_RING_STEP)
    moved = cycle_at(first + 25 * US)
    case.move_ring(0, 3, 0xB000, 4, available=moved)
    case.transmit(3, 128, first + 35 * US)
    case.transmit(0, 2048, first + 70 * US)

    # a failed frame fetch that returns after its descriptor became the head,
    # four times in every queue, each followed by a frame that is sent
    for k in range(4):
        for q in range(NUM_QUEUES):
            launch = first + 80 * US + (4 * q + k) * 3 * US
            given = cycle_at(launch - 2 * US)
            bad = case.transmit(q, 600 + 100 * q, launch, read_error=True, available=given)
            case.at(-1, OP_AXI_ERROR, (bad.buffer + 8 * k) | ((3 * (k % 2)) << 48))
            case.transmit(q, 80, launch + 1, available=given)
    # a failed fetch of a frame queued behind the head of its ring, with none,
    # one, two or three slots held by staged frames of other queues
    late = first + 140 * US
    for held in range(4):
        start = late + held * 20 * US
        for k in range(held):
            case.transmit(k % 2, 200, start + 14 * US + k, available=cycle_at(start - 5 * US))
        given = cycle_at(start - 3 * US)
        case.transmit(NUM_QUEUES - 1, 300, start, available=given)
        bad = case.transmit(NUM_QUEUES - 1, 500, start + 1, read_error=True, available=given)
        case.at(-1, OP_AXI_ERROR, bad.buffer | (3 << 48))
        case.transmit(NUM_QUEUES - 1, 100, start + 2, available=given)
    case.region_retire = [(RESET_RING_BASE + 3 * RESET_RING_STEP, lost, 300)]
    return case


def case_backpressure():
    case = new_case("backpressure", 19, 20000, "random ready and valid on every stream")
    case.move_ring(0, 3, 0xA000, 4)
    first = START + 15 * US
    case.transmit(0, 300, first)
    rng = case.random
    number = 0
    for k in range(80 // NUM_QUEUES):
        for q in range(NUM_QUEUES):
            case.transmit(q, rng.randint(1, 500), first + 1 + number * 5)
            number += 1
    for k in range(20):
        case.transmit(3, rng.randint(1, 300), first + 1 + number * 5)
        number += 1
    start = cycle_at(first) + 400
    case.at(start, OP_TX_MODE, 1)
    case.at(start, OP_STS_MODE, 1)
    case.at(start, OP_AXI_STALL, 3)
    case.at(start, OP_AXI_LATENCY, 12)

    # tx_ready low for 10 cycles over each of the last six words of a frame
    # while the next frame is due, so that a read of the next frame's first
    # row can meet a full output buffer
    tail = START + 150 * US
    calm = cycle_at(tail) - 200
    case.at(calm, OP_TX_MODE, 0)
    case.at(calm, OP_STS_MODE, 0)
    for k in range(14):
        case.transmit(k % 2, 200 + 4 * k, tail + k)
    for k, left in enumerate((6, 5, 4, 3, 2, 1)):
        case.at(cycle_at(tail) + 20 + 130 * k, OP_TX_STALL, 10 | (left << 16))

    # Frames posted after their launch time, so they are due before their
    # fetch starts, behind a slow memory with gaps in the read data. Each
    # must wait until its last row is written and carry its own bytes. Four
    # rounds of three frames per queue spread them over the frame entries.
    late = START + 172 * US
    case.at(cycle_at(late) - 100, OP_AXI_LATENCY, 150)
    number = 0
    for k in range(4):
        posted = cycle_at(late) + 50 + 900 * k
        for q in range(NUM_QUEUES):
            for _ in range(3):
                case.transmit(q, rng.randint(60, 700), late + number, available=posted)
                number += 1
    case.at(cycle_at(late) + 4000, OP_AXI_LATENCY, 12)
    late_head_beside_staged(case, late + 60 * US)
    return case


def late_head_beside_staged(case, first):
    """A late head of each queue in turn while six frames of the others are staged."""
    # The other queues stage two frames each, due 10 us later, on a fast
    # memory, which takes entries 0 to 5. Then the memory slows down and the
    # queue's frame is posted after its launch time. Its head is due while
    # its fetch runs on an idle line, and every frame must wait until its
    # last row is written. The descriptors are written at their cycles, not
    # by the refill of ring 3.
    for r, queue in enumerate(range(NUM_QUEUES)):
        start = first + r * 20 * US
        others = [q for q in range(NUM_QUEUES) if q != queue][:3]
        for k, other in enumerate(others * 2):
            case.transmit(other, 300, start + 10 * US + k, available=cycle_at(start), direct=True)
        posted = cycle_at(start + 3 * US)
        case.at(posted - 20, OP_AXI_LATENCY, 150)
        case.transmit(queue, 700, start + 2 * US, available=posted, direct=True)
        case.at(posted + 1000, OP_AXI_LATENCY, 12)
    case.end_cycle = max(case.end_cycle, cycle_at(first + NUM_QUEUES * 20 * US))


def case_desc_errors():
    case = new_case("desc_errors", 20, 9000, "descriptor and configuration errors")
    # more error records than the status FIFO holds arrive while it is held off
    case.at(40, OP_STS_MODE, 2)
    case.at(650, OP_STS_MODE, 0)
    first = START + 15 * US
    case.transmit(0, 100, first)
    launch = first + 5 * US
    good = lambda q, k: case.transmit(q, 64 + 8 * k, launch + k * 200 + q)
    k = 0
    for kind in range(2, 8):
        q = kind % NUM_QUEUES
        good(q, k)
        case.bad(q, encode_transmit(0x30000, 100, 0, kind), launch)
        k += 1
    for q, length in ((1, 0), (2, 2049), (3, 4095)):
        case.bad(q, encode_transmit(0x30000, length, 0), launch)
        good(q, k)
        k += 1
    for q, address in ((0, 0x30001), (1, 0x30004), (2, 0x30007)):
        case.bad(q, encode_transmit(address, 64, 0), launch)
        good(q, k)
        k += 1
    # RING_CFG of the first queue past the count and of queue 7 are unknown addresses
    unknown = ((0, 0x0002), (1, 0x0030), (2, 0x00FF), (3, 0x0200), (0, 0xFFFF),
               (1, REG_RING_CFG + NUM_QUEUES), (2, REG_RING_CFG + max(NUM_QUEUES, 7)))
    for q, address in unknown:
        case.configure(q, address, 0x1234)
        good(q, k)
        k += 1
    # reserved bits are ignored
    case.transmit(3, 90, launch + 9000, reserved=(0xF << 52) | (0xF << 59))
    case.configure(1, REG_POLL_INTERVAL, 64, reserved=(0xABCDEF << 16) | (0x5A5 << 40) | (0xF << 59))
    good(1, k)
    case.transmit(0, 64, START + 40 * US)

    # POLL_INTERVAL 0 acts as 1, so the empty slots are polled again as soon
    # as each poll returns until the interval is set back. A poll's round trip
    # at the memory's default latency is about 16 cycles, so a slot polled
    # more than 40 cycles after the one before shows the interval of 64.
    case.configure(2, REG_POLL_INTERVAL, 0, available=cycle_at(START + 42 * US))
    case.configure(2, REG_POLL_INTERVAL, 64, available=cycle_at(START + 46 * US))
    case.at(cycle_at(START + 43500), OP_POLL_BOUND, 40)
    case.at(cycle_at(START + 45500), OP_POLL_BOUND, 0)

    # capture mode in the middle of a long frame
    case.transmit(1, 2048, START + 55 * US)
    case.at(cycle_at(START + 55 * US), OP_CAPTURE, 40)

    # Ring 1 moves to 16 slots, and its head of 2,048 bytes arrives while the
    # frame buffer holds four frames of queue 3 that start earlier and four
    # one-page frames of queue 2 that start later. The head displaces queue
    # 2's frames one at a time, and a second move of ring 1 comes during that
    # search. The head must then be dropped, and the new ring's first frames,
    # which have the same indexes, sent with their own data.
    moved = START + 75 * US
    case.configure(0, REG_POLL_INTERVAL, 1, available=cycle_at(moved - 20 * US))
    case.move_ring(0, 1, 0x9000, 4, available=cycle_at(moved - 20 * US))
    for k in range(4):
        case.transmit(3, 1536, moved + 9 * US + k, available=cycle_at(moved - 15 * US))
        case.transmit(2, 64, moved + 12 * US + k, available=cycle_at(moved - 15 * US))
    given = cycle_at(moved - 5 * US)
    case.transmit(1, 2048, moved + 10 * US, available=given)
    case.move_ring(0, 1, 0x9400, 4, available=given + 110)
    for k in range(4):
        case.transmit(1, 64, moved + 15 * US + k, available=given + 500)
    case.configure(0, REG_POLL_INTERVAL, 64, available=given + 600)

    # power-up over rings of random words with only their phase bits cleared
    case.power_up(300)
    return case


def case_slots():
    case = new_case("slots", 21, 94000, "far-future and gate-held frames leave the due one alone")
    case.order_default = True
    # two far-future frames of 2,048 bytes in each of three queues, more than
    # the frame buffer holds
    far = START + 60 * US
    for q in (0, 1, 3):
        for k in range(2):
            case.transmit(q, 2048, far + (2 * q + k) * 6 * US)
    written = cycle_at(START + 25 * US)
    case.transmit(2, 300, START + 45 * US, available=written)

    # five frames of queues 0 and 2 held by their gates, then a due frame of
    # queue 3 whose gate is open
    base = START + 110 * US
    period = 40 * US
    gate_list(case, 2, base, period, [(0xA, 30000), (0x5, 10000)])
    for k in range(2):
        case.transmit(0, 300, base + 1000 + k)
    for k in range(3):
        case.transmit(2, 400, base + 1002 + k)
    case.transmit(3, 500, base + 15000, available=cycle_at(base + 3 * US))

    # releases of two queues back to back, each queue masked while its next
    # head passes the tree
    burst = START + 150 * US
    given = cycle_at(START + 140 * US)
    for k in range(12):
        for q in (1, 3):
            case.transmit(q, 1 + (k * 3 + q) % 8, burst + k, available=given)

    # one queue alone with frames of one word, released back to back
    single = START + 165 * US
    for k in range(16):
        case.transmit(3, 1 + k % 4, single + k, available=given)

    # Queues 1 and 3 take turns in 40 us entries, so the gate of the queue
    # that is closed stays out of the walk's reach for the first 31.8 us of
    # an entry. Its four staged frames of 2,048 bytes fill the frame buffer,
    # and a due frame of the open queue must displace one of them to go on time.
    base = START + 200 * US
    half = 40 * US
    gate_list(case, 2, base, 2 * half, [(0x2, half), (0x8, half)],
              available=cycle_at(base - 15 * US))
    for k in range(4):
        case.transmit(3, 2048, base + 1000 + k, available=cycle_at(base - 30 * US))
    case.transmit(1, 300, base + 14 * US, available=cycle_at(base + 1 * US))
    for k in range(4):
        case.transmit(1, 500, base + 2 * half + 1000 + k, available=cycle_at(base + 20 * US))
    case.transmit(3, 300, base + half + 22 * US, available=cycle_at(base + half + 10 * US))

    # every gate open from here on, so a frame starts at its launch time
    case.configure(2, REG_GATE_ENABLE, 0, available=cycle_at(START + 268 * US))

    # Frames of queues 2 and 3 due 20 us ahead hold 23 pages, and queue 0's
    # due frame of 2,048 bytes holds 8. When it is released, queue 1 gets a
    # frame of 64 bytes, which takes the last page, and one of 2,048 bytes.
    # That look-ahead frame must take the space of the later frames, so that
    # both follow the long frame with no lost cycle.
    t0 = START + 300 * US
    case.transmit(0, 2048, t0, available=cycle_at(t0 - 20 * US))
    ahead = cycle_at(t0 - 12 * US)
    case.transmit(2, 2048, t0 + 20 * US, available=ahead)
    case.transmit(2, 1792, t0 + 20 * US + 1, available=ahead)
    case.transmit(3, 2048, t0 + 20 * US + 2, available=ahead)
    case.transmit(1, 64, t0 + 1, available=cycle_at(t0), follow=True)
    case.transmit(1, 2048, t0 + 2, available=cycle_at(t0), follow=True)

    # Frames of queues 2 and 3 due 5 us ahead hold 24 pages, and queue 1 is
    # backlogged with due frames of 256 bytes. Queue 0 then gets a head due
    # 10 us ahead that needs 8 pages and can displace nothing. Queue 1's
    # frames must still be staged ahead and follow each other. The case is
    # repeated with the far head on each of the other queues, and once more
    # with 64-byte frames, which leave no time to stage each as a head.
    roles = ((0, 1, 2, 3, 256, 12), (1, 0, 2, 3, 256, 12), (2, 1, 0, 3, 256, 12), (3, 2, 0, 1, 256, 12),
             (0, 1, 2, 3, 64, 24))
    for n, (head, busy, first, second, length, count) in enumerate(roles):
        t1 = t0 + (45 + 45 * n) * US
        ahead = cycle_at(t1 - 15 * US)
        case.transmit(first, 2048, t1 + 5 * US, available=ahead)
        case.transmit(first, 2048, t1 + 5100, available=ahead)
        case.transmit(second, 2048, t1 + 5 * US + 1, available=ahead)
        for k in range(count):
            case.transmit(busy, length, t1 + k, available=cycle_at(t1 - 12 * US), follow=k > 0)
        case.transmit(head, 2048, t1 + 10 * US, available=cycle_at(t1))

    # Queues 0 and 3 have heads beyond the staging horizon, and the due
    # frames past them hold 30 pages. Each step releases a frame of queue 1,
    # whose next frame then needs two pages and may displace only queue 2's
    # head, which is not yet due. That head's launch time moves one cycle
    # later in every step across the cycles of the displacement search, and
    # three cycles later beyond them, up to 74 cycles after the release, so
    # that it also crosses the 512 ns before its due time within which a
    # head may not be displaced.
    t2 = t1 + 70 * US
    offsets = list(range(16, 49)) + list(range(50, 75, 3))
    steps = len(offsets)
    step = 3 * US
    far = t2 + steps * step + 40 * US
    given = cycle_at(t2 - 30 * US)
    case.transmit(0, 2048, far, available=given)
    for k in range(3):
        case.transmit(0, 2048, t2 - 30 * US + k, available=given)
    case.transmit(3, 2048, far + 1, available=given)
    case.transmit(3, 1536, t2 - 30 * US + 3, available=given)
    given = cycle_at(t2 - 12 * US)
    for k in range(steps):
        launch = t2 + k * step
        case.transmit(1, 64, launch, available=given)
        case.transmit(1, 257, launch + 1, available=given)
        case.transmit(2, 64, launch + offsets[k] * PERIOD_PS // 1000, available=given)

    # Every frame entry is taken, entry 15 last by a frame of queue 3 that
    # starts 18 us after the others, which are all due behind a frame of
    # 2,048 bytes. When that frame is released, queue 0 gets room for a frame
    # of 64 bytes, which can only take the space of the far frame, the one
    # frame that is not due. It must follow the frames of its queue with no
    # lost cycle, which the slow memory from then on allows only if it does
    # not stand aside. Bit 17 of the far frame's start is set, so a start
    # kept with a wrong high bit would no longer look later.
    t3 = START + 815 * US
    given = cycle_at(t3 - 14 * US)
    case.transmit(0, 2048, t3, available=given)
    for k in range(3):
        case.transmit(0, 64, t3 + 1 + k, available=given)
    for q, first in ((2, 5), (3, 9), (1, 12)):
        for k in range(4 if q != 3 else 3):
            case.transmit(q, 64, t3 + first + k, available=given)
    case.transmit(3, 64, t3 + 18 * US, available=cycle_at(t3 - 8 * US))
    case.transmit(0, 64, t3 + 4, available=cycle_at(t3 - 2 * US), follow=True)
    case.at(cycle_at(t3 + US), OP_AXI_LATENCY, 150)
    case.at(cycle_at(t3 + 30 * US), OP_AXI_LATENCY, 4)

    # Queue 1's gate opens 4 us after t4 for 3.5 us, too early for its due
    # head of 1,024 bytes to fit behind the 26.8 us of due frames that fill
    # the frame buffer, so that head starts 4 us after t4 or later and must
    # stand aside. The due frames are all look-ahead frames or due heads that
    # start before it. Were it to take the last of them, the memory, slow
    # from then on, would return that frame too late to follow the one before.
    t4 = t3 + 80 * US
    gate_list(case, 1, t4 - 76 * US, 40 * US, [(0xF, 3500), (0xD, 36500)], enable=False,
              available=cycle_at(t4 - 45 * US))
    case.configure(1, REG_GATE_ENABLE, 1, available=cycle_at(t4 - 30 * US))
    given = cycle_at(t4 - 36 * US)
    case.transmit(2, 1024, t4, available=given)
    case.transmit(3, 1024, t4 + 1, available=given, follow=True)
    case.transmit(0, 1024, t4 + 2, available=given, follow=True)
    for k in range(3):
        case.transmit(0, 1024, t4 + 4 + k, available=given, follow=True)
    case.transmit(2, 1024, t4 + 7, available=given, follow=True)
    case.transmit(3, 1024, t4 + 8, available=given, follow=True)
    slow = cycle_at(t4 - 16 * US)
    case.at(slow, OP_AXI_LATENCY, 600)
    case.transmit(1, 1024, t4 + 3, available=slow)
    case.at(cycle_at(t4 - US), OP_AXI_LATENCY, 2500)
    case.at(cycle_at(t4 + 10 * US), OP_AXI_LATENCY, 4)
    case.configure(1, REG_GATE_ENABLE, 0, available=cycle_at(t4 + 60 * US))

    # A frame of 1,024 bytes streams from t5, and queue 1's window closes
    # 9.73 us after t5, so its staged head of 2,048 bytes can no longer
    # start in it and starts when the window closes or later. Queue 0's next
    # frame finds the frame buffer full of queue 1's frames and two due
    # heads, and must take queue 1's space to follow the frame that streams.
    t5 = t4 + 110 * US
    gate_list(case, 1, t5 + 9730 - 80 * US, 40 * US, [(0xD, 7000), (0xF, 33000)], enable=False,
              available=cycle_at(t5 - 40 * US))
    case.configure(1, REG_GATE_ENABLE, 1, available=cycle_at(t5 - 28 * US))
    given = cycle_at(t5 - 20 * US)
    case.transmit(0, 1024, t5, available=given)
    for length in (2048, 2048, 2048, 512):
        case.transmit(1, length, t5 + 10, available=given)
    case.transmit(2, 256, t5 + 30, available=given, follow=True)
    case.transmit(3, 256, t5 + 40, available=given, follow=True)
    case.transmit(0, 1024, t5 + 20, available=cycle_at(t5 - 800), follow=True)
    case.configure(1, REG_GATE_ENABLE, 0, available=cycle_at(t5 + 60 * US))

    # Twelve due frames hold entries 0 to 11, and a far frame of queue 1
    # takes entry 12 and the last 8 pages. Queue 0's frame of 1,024 bytes
    # after three of 64 bytes comes into reach when the frame before them is
    # released, finds the far frame still being read and stands aside. It
    # must be tried again once the far frame is staged, and take its space,
    # to follow the frames of its queue.
    t6 = t5 + 100 * US
    given = cycle_at(t6 - 30 * US)
    case.transmit(0, 1024, t6, available=given)
    for k in range(3):
        case.transmit(0, 64, t6 + 1 + k, available=given)
    case.transmit(0, 1024, t6 + 4, available=given, follow=True)
    launch = t6 + 5
    for q, lengths in ((2, (600, 600, 300, 300)), (3, (300, 300, 300))):
        for length in lengths:
            case.transmit(q, length, launch, available=given)
            launch += 1
    case.transmit(1, 64, t6 + 20, available=given)
    case.transmit(1, 2048, t6 + 20 * US, available=cycle_at(t6 - 3 * US))
    return case


def case_open_gate():
    case = new_case("open_gate", 23, 12000, "a head of a queue open in every entry takes later space")
    case.order_default = True
    # Queue 1's window closes 12.9 us after t, so its staged head of 2,048
    # bytes can no longer start in it once a frame of 2,048 bytes streams
    # from t. Queue 0's gate is open in every entry, so its next frame
    # starts at its launch time and must take queue 1's space to follow.
    t = START + 40 * US
    gate_list(case, 1, t + 12900 - 80 * US, 40 * US, [(0xD, 7000), (0xF, 33000)], enable=False,
              available=cycle_at(START + 2 * US))
    case.configure(1, REG_GATE_ENABLE, 1, available=cycle_at(START + 10 * US))
    given = cycle_at(t - 20 * US)
    case.transmit(0, 2048, t, available=given)
    for length in (2048, 2048, 1536):
        case.transmit(1, length, t + 10, available=given)
    case.transmit(2, 256, t + 30, available=given, follow=True)
    case.transmit(3, 256, t + 40, available=given, follow=True)
    case.transmit(0, 2048, t + 20, available=cycle_at(t - 800), follow=True)
    case.configure(1, REG_GATE_ENABLE, 0, available=cycle_at(t + 60 * US))
    return case


# ----------------------------------------------------------------
# Fetch faults and ring positions over resets
# ----------------------------------------------------------------

FORM_BEAT_SLVERR = 4
FORM_BEAT_DECERR = 5
FORM_BEAT_ID     = 6


def case_fetch_fault_index():
    case = new_case("fetch_fault_index", 24, 33000, "a descriptor fetch that fails on one of its last four beats")
    case.transmit(0, 300, START + 15 * US)

    # Eight descriptors are given at once from index s, so that one burst of
    # 16 beats reads them, and beat k fails. Descriptors s to s + k/2 - 1
    # arrived whole and run, and the record names s + k/2. Each round moves
    # its ring to a new base first, because the failed ring stops.
    rng = case.random
    forms = (FORM_BEAT_SLVERR, FORM_BEAT_DECERR, FORM_BEAT_ID)
    for number in range(12):
        beat = 12 + number // 3
        form = forms[number % 3]
        queue = 1 + number % 3
        first = 1 + (5 * number) % 8
        begin = 300 + 2500 * number
        base = 0x8000 + 0x200 * number
        case.move_ring(0, queue, base, 5, available=begin)

        given = begin + 200
        launch = START + (given + 400) * PERIOD_PS // 1000
        for k in range(first):
            case.transmit(queue, rng.randint(60, 400), launch + k, available=given)

        given = begin + 1200
        launch = START + (given + 200) * PERIOD_PS // 1000
        for k in range(beat // 2):
            case.transmit(queue, rng.randint(60, 400), launch + k, available=given)
        case.fetch_error(queue).available = given
        # descriptors from the failing one on are in memory but never run
        for index in range(first + beat // 2, first + 8):
            length = rng.randint(60, 400)
            word0 = encode_transmit(case.allocate(length), length, 1)
            address = base + 16 * index
            case.at(given, OP_MEM_WRITE, address // 8 + 1, launch + index)
            case.at(given, OP_MEM_WRITE, address // 8, word0)
        case.at(given, OP_AXI_ERROR, (base + 16 * first + 8 * beat) | (form << 48))
    return case

def case_reset_pairs():
    case = new_case("reset_pairs", 25, 60000, "resets of each domain alone, one soon after the other")
    case.transmit(0, 300, START + 15 * US)

    # A frame on every ring is sent and reported, then rst_tx_n is low for
    # 10 cycles and rst_sys_n for 10 clk_sys cycles, 8 to 54 cycles after
    # the first ended, or the same in the other order. Neither is a full
    # reset, so both ring positions are kept and no frame is sent again.
    rng = case.random
    begin = 2000
    for gap in (8, 10, 12, 14, 16, 18, 20, 24, 34, 44, 54):
        for order in (("tx", "sys"), ("sys", "tx")):
            launch = START + (begin + 300) * PERIOD_PS // 1000
            for queue in range(NUM_QUEUES):
                case.transmit(queue, rng.randint(60, 600), launch + queue, available=begin)
            reset_at = begin + 1500
            length = 10 if order[0] == "tx" else 10 * SYS_PERIOD_PS // PERIOD_PS + 1
            for domain, at in zip(order, (reset_at, reset_at + length + gap)):
                case.at(at, OP_RESET_TX if domain == "tx" else OP_RESET_SYS, 10)
            begin += 2500
    launch = START + (begin + 300) * PERIOD_PS // 1000
    for queue in range(NUM_QUEUES):
        case.transmit(queue, rng.randint(60, 600), launch + queue, available=begin)
    return case

def case_reset_tx_positions():
    case = new_case("reset_tx_positions", 26, 80000, "resets of clk_tx alone lose no completed position")
    offset = 123456
    set_offset(case, 0, offset)
    rng = case.random

    def wire(cycle):
        return START + cycle * PERIOD_PS // 1000 + offset

    case.transmit(0, 300, wire(1200))

    # Rounds of 24 descriptors on random rings, frames of 1 to 2,048 bytes
    # and configuration descriptors, with a reset of clk_tx alone of 8 to 60
    # cycles at a random moment and one while a frame streams
    begin = 2000
    for _ in range(3):
        for k in range(24):
            queue = rng.randrange(NUM_QUEUES)
            if k % 6 == 5:
                case.configure(queue, REG_POLL_INTERVAL if k % 12 == 5 else 0x0002, 64, available=begin)
            else:
                case.transmit(queue, rng.randint(1, 2048), wire(begin + 300 + 250 * k), available=begin)
        case.at(begin + rng.randint(100, 3000), OP_RESET_TX, rng.randint(8, 60))
        case.at(begin + rng.randint(3500, 5000), OP_RESET_TX, rng.randint(8, 60) | (1 << 16))
        begin += 9000

    # The request FIFO fills with fetch requests while axi_arready is held
    # low, frames of rings 0 and 3 and up coming into the staging horizon.
    # Eight configuration descriptors of an unlisted address on ring 2 wait
    # for status credits while sts_ready is low, and run once it rises, so
    # their ring updates wait behind the full FIFO. clk_tx is reset from 0
    # to 60 cycles later, and no descriptor may run twice.
    framed = [0, 3] + list(range(4, NUM_QUEUES))
    for delay in range(0, 61, 6):
        ready = begin + 1500
        case.at(begin, OP_STS_MODE, 2)
        for k in range(8):
            case.configure(2, 0x0002, k, available=begin)
        staged = wire(ready - 600) + 32768
        for k in range(10):
            case.transmit(framed[k % len(framed)], 512, staged + k, available=begin)
        case.at(ready - 600, OP_AXI_STALL, 4)
        case.at(ready, OP_STS_MODE, 0)
        case.at(ready + delay, OP_RESET_TX, rng.randint(8, 60))
        case.at(ready + 100, OP_AXI_STALL, 0)
        begin += 4000
    return case


def case_fetch_fault_reset():
    case = new_case("fetch_fault_reset", 27, 9000, "a failed frame fetch cut off by a reset of clk_tx alone")
    rng = case.random

    # ring 0 up to index 4
    first = START + 15 * US
    for k in range(4):
        case.transmit(0, rng.randint(60, 400), first + k * 2 * US)

    # A frame of 2,048 bytes on ring 3 is read in 16 bursts, and beat 1 of
    # the first returns read ID 1. Its fetch starts about 30 cycles after
    # its launch time comes within the staging horizon. With polls spaced
    # out and 400 clk_sys cycles of latency, the first eight bursts are
    # issued at once and the ninth waits for the first to return. arready is
    # held low before that, and clk_tx is reset about 2 us after the failing
    # beat, so the last burst is never issued. A fetch that starts more than
    # about 150 cycles later takes its failing beat after the reset, and the
    # run then no longer reaches the fault.
    case.configure(1, REG_POLL_INTERVAL, 1024)
    given = 2000
    horizon = given + 1500
    case.at(horizon - 20, OP_AXI_LATENCY, 400)
    failed = case.transmit(3, 2048, START + horizon * PERIOD_PS // 1000 + LEAD_NS + 32768, available=given)
    case.at(-1, OP_AXI_ERROR, (failed.buffer + 8) | (FORM_BEAT_ID << 48))
    stall = horizon + 200
    case.at(stall, OP_AXI_STALL, 4)
    reset_at = horizon + 550
    case.at(reset_at, OP_RESET_TX, 10)

    # The reset drops the failed fetch's remaining bursts. The next poll of
    # ring 0 finds its descriptor at index 4 valid, and it must run, while
    # ring 3's frame is read again whole and sent.
    case.at(reset_at + 20, OP_AXI_LATENCY, 4)
    case.at(reset_at + 20, OP_AXI_STALL, 0)
    case.transmit(0, rng.randint(60, 400), START + reset_at * PERIOD_PS // 1000 + 10 * US, available=reset_at)
    return case


CASES = [case_workload, case_gates, case_config, case_reset_tx, case_reset_sys,
         case_status_backpressure, case_axi_errors, case_backpressure, case_desc_errors,
         case_single_queue, case_slots, case_long_after_short, case_fetch_fault_index,
         case_reset_pairs, case_reset_tx_positions, case_fetch_fault_reset]

# Runs that the RTL fails, kept out of the testbench that sign-off runs
MISSES = [case_open_gate]


# ----------------------------------------------------------------
# Gate walk
# ----------------------------------------------------------------

# The gates follow a PTP step within this time, so a frame whose first
# fitting edge lies at least this long after a step is timed exactly. By
# the interface specification's rule (section 8.1), the 40 entries of
# 100 ns of these runs take up to 118 cycles to find W again, and the walk
# then gains 61.6 ns on W in every entry, so it reaches the end of a frame
# that starts 2,744 ns after the step in time for its release.
GATE_FOLLOW_NS = 3000


class WireClock:
    """clk_tx cycle of a wire time in a run whose PTP steps the case adds here."""

    def __init__(self, case):
        self.case = case
        self.shift = 0
        case.step_settle = GATE_FOLLOW_NS * 1000 // PERIOD_PS

    def cycle(self, wire):
        return cycle_at(wire - self.shift)

    def step(self, wire, amount):
        """PTP step at wire time wire, which then reads wire + amount."""
        at = self.cycle(wire)
        self.case.at(at, OP_PTP_STEP, amount)
        self.shift += amount
        return at


def walk_entries(count, intervals, spans):
    """count entries that take the intervals in turn, each queue open in its span of entries."""
    entries = []
    for i in range(count):
        gates = 0
        for queue, (first, last) in spans.items():
            inside = first <= i <= last if first <= last else (i >= first or i <= last)
            if inside and queue < NUM_QUEUES:
                gates |= 1 << queue
        entries.append((gates, intervals[i % len(intervals)]))
    return entries


def case_gate_pace():
    case = new_case("gate_pace", 31, 31000, "lists of entries that average 77 to 85 ns")
    spans = {1: (4, 35)}
    lists = [[80], [77], [0, 154, 30, 124, 77, 77, 100, 54], [90, 70, 77, 71], [85]]
    base = START + 20 * US
    written = 0
    for n, intervals in enumerate(lists):
        entries = walk_entries(40, intervals, spans)
        cycle = sum(interval for _, interval in entries)
        gate_list(case, 3, base, cycle, entries, enable=n == 0, available=written)
        opening, close = GateList(base, cycle, entries).intervals(1)[0]

        # before the window, inside it, and too close to its end to fit,
        # each given 3 to 8 us ahead and followed by two more of its queue
        for count, place in ((1, opening - 1100), (5, opening + 700), (9, close - 200), (14, opening + 1500)):
            launch = base + count * cycle + place
            given = cycle_at(launch - case.random.randint(3 * US, 8 * US))
            case.transmit(1, 60, launch, available=given, exact_stage=200)
            for extra in range(2):
                case.transmit(1, 60, launch + 1 + extra, available=given)
        written = cycle_at(base + 45 * US)
        base += 70 * US
    return case


def case_gate_step():
    case = new_case("gate_step", 32, 16000, "PTP steps forward over a list of 100 ns entries")
    clock = WireClock(case)
    spans = {0: (36, 3), 1: (4, 35), 2: (12, 27)}
    entries = walk_entries(40, [100], spans)
    cycle = 4000
    base = START + 20 * US
    gate_list(case, 3, base, cycle, entries)
    case.transmit(1, 60, base + 2 * cycle + 1000, available=clock.cycle(base), exact_stage=200)

    # Each step of 20 us lands W 100 ns before queue 0's window opens. The
    # first frame of queue 1 is due one follow time after the step.
    wire = base + 5 * cycle + 3500
    for _ in range(2):
        given = clock.cycle(wire) - 400
        after = wire + 20 * US
        first = after + GATE_FOLLOW_NS
        case.transmit(1, 60, first + 100, available=given, exact_stage=300)
        case.transmit(2, 60, first + 900, available=given, exact_stage=300)
        case.transmit(0, 60, after + cycle - 100, available=given, exact_stage=300)
        case.transmit(1, 60, first + 3 * cycle, available=given, exact_stage=300)
        clock.step(wire, 20 * US)
        wire = after + 10 * cycle
    return case


def case_gate_pairs():
    case = new_case("gate_pairs", 33, 11000, "one long window while another queue opens every entry")
    spans = {1: (4, 35)}
    entries = walk_entries(40, [400], spans)
    # queue 2, and queues 4 to 7 where they exist, open in every odd entry
    toggles = sum(1 << q for q in (2, 4, 5, 6, 7) if q < NUM_QUEUES)
    entries = [(gates | (toggles if i % 2 else 0), interval) for i, (gates, interval) in enumerate(entries)]
    cycle = 16000
    base = START + 20 * US
    gate_list(case, 3, base, cycle, entries)
    opening = base + 1600

    # 880 bytes due 1.1 us before the window, then frames of 2,048, 1,500
    # and 664 bytes (D 2,202 ns) that no window of queue 2 could serve
    case.transmit(1, 880, opening + cycle - 1100, available=cycle_at(base))
    case.transmit(1, 2048, opening + 2 * cycle + 1400, available=cycle_at(base + 8 * US))
    case.transmit(1, 1500, opening + 3 * cycle - 500, available=cycle_at(base + 8 * US))
    case.transmit(1, 200, opening + 3 * cycle + 9000, available=cycle_at(base + 8 * US))
    case.transmit(1, 664, opening + 4 * cycle + 4000, available=cycle_at(base + 8 * US))
    for k in range(4):
        case.transmit(2, 60, base + (1 + k) * cycle + 400 * (4 * k + 3) + 50, available=cycle_at(base))
    return case


def case_gate_back():
    case = new_case("gate_back", 34, 40000, "PTP steps back, before and after the base time")
    clock = WireClock(case)
    # queue 2 opens twice a cycle, so the walk holds many windows ahead
    entries = walk_entries(4, [1000], {1: (1, 2)})
    entries = [(gates | (0x4 if i % 2 == 0 else 0), interval) for i, (gates, interval) in enumerate(entries)]
    cycle = 4000
    base = START + 20 * US
    gate_list(case, 3, base, cycle, entries)
    case.transmit(1, 100, base + 2 * cycle + 1200, available=clock.cycle(base), exact_stage=300)

    # W is stepped back into the cycle that starts 6, 30 or 120 us before
    # the base time, from queue 1's closed stretch, where a frame due after
    # the step is given. Its first window in the new wire time is timed
    # exactly.
    wire = base + 8 * cycle + 3100
    for behind, due in ((6000, 100), (30000, 2200), (120000, 4000)):
        given = clock.cycle(wire)
        after = base - behind + case.random.randrange(0, cycle, 100)
        case.transmit(1, 100, after + GATE_FOLLOW_NS + due, available=given, exact_stage=200)
        clock.step(wire + 1400, after - wire - 1400)
        wire = base + 8 * cycle + 3100

    # Then a list of 100 ns entries, with steps back of 80, 50 and 20 us
    # that keep W after its base time
    entries = walk_entries(40, [100], {1: (4, 35)})
    entries = [(gates | (0x4 if i % 4 == 0 else 0), interval) for i, (gates, interval) in enumerate(entries)]
    written = clock.cycle(wire)
    base = wire + 20 * US
    base -= base % cycle
    gate_list(case, 3, base, cycle, entries, enable=False, available=written)
    for back, due in ((80000, 1000), (50000, 2000), (20000, 4000)):
        wire = base + back + 12 * US
        wire -= wire % cycle - 3620
        given = clock.cycle(wire)
        after = wire + 580 - back
        case.transmit(1, 100, after + GATE_FOLLOW_NS + due, available=given, exact_stage=200)
        clock.step(wire + 580, -back)
    return case


def case_gate_change():
    case = new_case("gate_change", 35, 36000, "config changes whose time lies behind the walk")
    # Queue 0 is open for the first 3 us of the cycle and queue 1 for the
    # next 3 us. Entries of 100 ns fill the last 4 us, where the walk stands
    # when each change is made. A change moves the base alone, so the new
    # list closes queue 1 where the old one had it open.
    entries = [(0x1, 1000)] * 3 + [(0x2, 1000)] * 3 + [(0x0, 100)] * 40
    cycle = 10000
    base = START + 20 * US
    gate_list(case, 3, base, cycle, entries)
    case.transmit(0, 60, base + cycle + 500, available=cycle_at(base))

    # Each change time lies 3.8 to 4.4 us into the old cycle and is written
    # about 3 us ahead, with the base time ahead or up to five cycles
    # passed. A frame of queue 1 that the old list would start 500 ns
    # before the change time and end 585 ns after it waits for the new
    # list's window 3 us after it.
    change = base
    for n in range(10):
        change += 3 * cycle + 3800 + case.random.randrange(0, 600, 7)
        written = cycle_at(change - 3800)
        case.transmit(1, 315, change - 500, available=written - 800)
        new_base = change - (n % 2) * case.random.randint(1, 5) * cycle
        case.configure(3, REG_ADMIN_BASE_TIME, new_base, available=written)
        case.configure(3, REG_CONFIG_CHANGE, 1, available=written)
    case.transmit(1, 60, change + 3 * cycle + 3500, available=cycle_at(change + 10 * US))
    return case


def random_gates(case, entries, queues):
    """The same entries with each of the given queues open or closed at random in every entry."""
    out = []
    for gates, interval in entries:
        for queue in queues:
            if queue < NUM_QUEUES and case.random.random() < 0.5:
                gates |= 1 << queue
        out.append((gates, interval))
    return out


def case_gate_behind():
    case = new_case("gate_behind", 37, 40000, "lists whose queues change their gates in every entry")
    # Queue 0 is open in every entry, queue 1 in entries 4 to 35, and
    # queues 2 and up at random. Each frame of queue 1 lasts 16 entries, is
    # due 2 entries into a cycle and is given 1.45 cycles ahead, so it waits
    # for the window's opening at entry 4. The last list opens queue 1 in
    # every entry, and its frames go at their launch time. Every change is
    # written 14 us or more ahead, beyond the walk's reach, and once the
    # copy of the list before has ended.
    sweep = [(400, (4, 35)), (200, (4, 35)), (120, (4, 35)), (100, (4, 35)), (90, (4, 35)),
             (80, (4, 35)), (80, (0, 39))]
    base = START + 20 * US
    written = 0
    for n, (entry, span) in enumerate(sweep):
        entries = walk_entries(40, [entry], {0: (0, 39), 1: span})
        entries = random_gates(case, entries, range(2, 8))
        cycle = 40 * entry
        gate_list(case, 3, base, cycle, entries, enable=n == 0, available=written)
        spacing = max(2, -(-12 * US // cycle))
        for k in range(3):
            launch = base + (2 + k * spacing) * cycle + 2 * entry
            given = cycle_at(launch - 2 * cycle + 22 * entry)
            case.transmit(1, 5 * entry - 24, launch, available=given, exact_stage=200)

        # A list that closes queue 1 follows each one. It drops a frame
        # still waiting there, so that every list is judged on its own.
        end = base + (4 + 2 * spacing) * cycle
        gate_list(case, 3, end, 4000, [(ALL & ~0x2, 4000)], enable=False, available=cycle_at(end - 14 * US))
        written = cycle_at(end + 12 * US)
        base = end + 32 * US
    case.end_cycle = cycle_at(base)
    return case


def case_gate_change_lost():
    case = new_case("gate_change_lost", 38, 12000, "queues that miss a window where a change is taken")
    # Queues 2 and 3 open in entries 0, 2 and 4 of a cycle of 11,429 ns, so
    # they hold two windows when the walk reaches entry 4, and the change
    # time lies 744 ns into it. The new list of 4,880 ns opens queue 2 from
    # 2,552 ns into each cycle.
    old_entries = [(0xD, 1000), (0x1, 1000), (0xD, 1000), (0x1, 2500), (0xD, 2000), (0x3, 1500), (0x3, 2429)]
    new_entries = [(0x31, 2552), (0x45, 2328)]
    base = START + 20 * US
    gate_list(case, 3, base, 11429, old_entries)
    change = base + 4 * 11429 + 6244
    gate_list(case, 3, change, 4880, new_entries, enable=False, available=cycle_at(change - 18 * US))

    # frames of queue 2 due 100 ns into every third cycle of the new list,
    # each given once the one before it has gone
    for k in range(1, 12, 3):
        launch = change + k * 4880 + 100
        case.transmit(2, 561, launch, available=cycle_at(launch - 8 * US), exact_stage=200)
    case.end_cycle = cycle_at(change + 60 * US)
    return case


def open_run(gate_list, queue):
    """Longest window of a queue in a list, with a window without end taken as 20 us."""
    longest = gate_list.longest(queue)
    return 20 * US if longest is None else longest


def case_gate_mixed():
    case = new_case("gate_mixed", 40, 12000, "one entry rewritten and a change made every round")
    # Eight entries of 500 to 2,500 ns, queue 0 open in all of them and the
    # other queues at random, so that the walk often finds a third window
    # of a queue and walks again for it
    rng = case.random

    def entry():
        return (1 | rng.getrandbits(7) << 1, rng.randrange(500, 2501, 50))

    entries = [entry() for _ in range(8)]
    base = START + 20 * US
    gate_list(case, 0, base, sum(interval for _, interval in entries), entries)
    lists = [GateList(base, sum(interval for _, interval in entries), entries)]

    # Each round starts once the last change's copy has ended, rewrites one
    # entry and makes a change 20 us ahead, and queues 1 to 3 each get a
    # frame that fits their windows in every list that can be in force
    # while it waits
    wire = base + 4 * US
    for _ in range(12):
        position = rng.randrange(8)
        entries = list(entries)
        entries[position] = entry()
        cycle = sum(interval for _, interval in entries)
        written = cycle_at(wire)
        change = wire + 20 * US
        case.configure(0, REG_ADMIN_ENTRY + position, (entries[position][0] << 24) | entries[position][1],
                       available=written)
        case.configure(0, REG_ADMIN_CYCLE_TIME, cycle, available=written)
        case.configure(0, REG_ADMIN_BASE_TIME, change, available=written)
        case.configure(0, REG_CONFIG_CHANGE, 1, available=written)
        lists.append(GateList(change, cycle, entries))
        for queue in (1, 2, 3):
            longest = min(open_run(gate, queue) for gate in lists[-3:])
            if longest < 400:
                continue
            length = min(2048, (longest - FIT_MARGIN_NS) * 5 // 16 - 24)
            length = rng.randint(min(60, length), length)
            launch = wire + rng.randrange(4 * US, 20 * US)
            case.transmit(queue, length, launch, available=cycle_at(launch - 6 * US), exact_stage=200)
        wire = change + rng.randrange(11500, 12500)
    case.end_cycle = cycle_at(wire + 20 * US)
    return case


def case_gate_computing():
    case = new_case("gate_computing", 39, 20000, "frames of a window without end while a change time is computed")
    # List A opens every gate, so queue 1 has a window without end. List B
    # closes queue 1 for the first 1,500 ns of each 4,000 ns cycle.
    cycle = 4000
    list_a = [(ALL, 2000), (ALL, 2000)]
    list_b = [(ALL & ~0x2, 1500), (ALL, 2500)]
    rng = case.random
    wire = START + 20 * US
    gate_list(case, 3, wire - 8 * US, cycle, list_a)

    # The change to list B runs on ring 0 right after a frame of queue 0, so
    # its change time is computed from a known W. Its base lies 44 us back.
    # Queue 1's frame of 600 bytes (D 1,997 ns) becomes due 400 to 850 ns
    # after that frame ends, while the change time C is computed, and
    # cannot end by C. It must wait for list B's window at C + 1,500 ns.
    for _ in range(6):
        given = cycle_at(wire + 1 * US)
        launch = wire + 6 * US
        ended = launch + (words_of(1000) - 1) * PERIOD_PS // 1000
        change = ended + rng.randrange(1400, 1800)
        for i, entry in enumerate(list_b):
            case.configure(3, REG_ADMIN_ENTRY + i, (entry[0] << 24) | entry[1], available=given)
        case.configure(3, REG_ADMIN_BASE_TIME, change - 11 * cycle, available=given)
        case.transmit(0, 1000, launch, available=given, exact_stage=200)
        case.configure(0, REG_CONFIG_CHANGE, 1, available=given)
        case.transmit(1, 600, ended + rng.randrange(400, 850), available=given)

        # back to list A eight cycles of list B later, written once list
        # B's copy has ended and while the walk is still short of that
        # change time, and the next round once list A's copy has ended
        wire = change + 8 * cycle
        gate_list(case, 3, wire, cycle, list_a, enable=False, available=cycle_at(change + 12 * US))
        wire += 12 * US
    case.end_cycle = cycle_at(wire + 4 * US)
    return case


def case_gate_lost_pace():
    case = new_case("gate_lost_pace", 41, 40000, "changes taken with a short lead to lists of 80 ns entries")
    # The 80 ns list of gate_behind, with queues 2 and up at random in 24
    # rounds. Each change is written 2.2 to 3.0 us ahead, so the walk takes
    # it with a short lead and queues lost in the new list's first segments
    # are walked again while queue 1's frame waits for its window at entry 4
    # two cycles on. By the interface specification's rule (section 8.1)
    # the walk is past the frame's end 5 us after B at the latest, so a
    # change applied 500 cycles before a release leaves that frame exact.
    case.config_settle = 500
    rng = case.random
    cycle = 3200
    base = START + 20 * US
    written = 0
    for n in range(24):
        entries = walk_entries(40, [80], {0: (0, 39), 1: (4, 35)})
        entries = random_gates(case, entries, range(2, 8))
        ahead = rng.randrange(2160, 2960, 8)
        gate_list(case, 3, base, cycle, entries, enable=n == 0, available=written, change=cycle_at(base - ahead))
        launch = base + 2 * cycle + 160
        case.transmit(1, 376, launch, available=cycle_at(launch - 2 * cycle + 1760), exact_stage=200)

        # The list that closes queue 1 between rounds, once the frame is
        # gone. Each list is written once the copy of the list before has
        # ended, which takes up to about 20 us while the walk reads in most
        # cycles, so that no write is held and every change time is known.
        end = base + 10 * cycle
        gate_list(case, 3, end, 4000, [(ALL & ~0x2, 4000)], enable=False, available=cycle_at(base + 22 * US))
        written = cycle_at(end + 22 * US)
        base = end + 30 * US + rng.randrange(0, 4000, 40)
    case.end_cycle = cycle_at(base)
    return case


def case_gate_jump_walk():
    case = new_case("gate_jump_walk", 42, 40000, "a walk again long after a step forward that needed no resync")
    clock = WireClock(case)
    # List A (cycle 20 us) opens queue 1 twice near its cycle end, at 13.0
    # to 15.0 us and 15.5 to 17.0 us. List B (cycle 10 us) opens it from
    # its start for 3 us and again for its last 2 us. Each change time C
    # is a cycle start of A, so queue 1 still holds both windows of A when
    # the walk takes the change and opens B's first window at C. Queue 1
    # is lost there and walked again once A's first window retires, about
    # 5.2 us before C.
    list_a = [(ALL & ~0x2, 13000), (ALL, 2000), (ALL & ~0x2, 500), (ALL, 1500), (ALL & ~0x2, 3000)]
    list_b = [(ALL, 3000), (ALL & ~0x2, 5000), (ALL, 2000)]
    rng = case.random
    base = START + 20 * US
    gate_list(case, 3, base, 20000, list_a)
    change = base + 3 * 20000

    # A step forward of 4.5 to 6.5 us, more than a walk step and less
    # than the front's lead, comes 40 us before each change time. Queue
    # 1's frame (D 877 ns) is due 1.8 us before C, where A keeps the gate
    # closed, so it waits for B's window at C. In the second round a
    # frame of queue 0 is also due 4.7 us before C, just as queue 1 is
    # walked again.
    for n in range(3):
        clock.step(change - 40 * US, rng.randrange(4500, 6500))
        given = clock.cycle(change - 25 * US)
        gate_list(case, 3, change, 10000, list_b, enable=False, available=given)
        case.transmit(1, 250, change - 1800, available=given, exact_stage=200)
        if n == 1:
            case.transmit(0, 100, change - 4700, available=given, exact_stage=200)

        # back to list A 60 us later, on a cycle start of B
        written = clock.cycle(change + 2 * US)
        change += 60 * US
        gate_list(case, 3, change, 20000, list_a, enable=False, available=written)
        change += 3 * 20000
    case.end_cycle = clock.cycle(change - 20 * US)
    return case


def case_gate_step_change():
    case = new_case("gate_step_change", 43, 40000, "PTP steps back to before a change the walk has taken")
    clock = WireClock(case)
    # List A (cycle 4 us) keeps queue 1 closed for the first 2 us of each
    # cycle. The change to a list that opens every gate is made at C, a
    # cycle start of A about 20 us ahead. With W 4 to 5 us before C, after
    # the walk has taken the change, W steps back by 3 to 4 us. List A
    # still runs up to C, so queue 1's frame (D 877 ns), due 3.9 us before
    # C, waits for A's window 2 us before C.
    # List A's cycle starts lie 1 us off the multiples of 4 us, so that a
    # walk of A from any other base is seen.
    list_a = [(ALL & ~0x2, 2000), (ALL, 2000)]
    cycle = 4000
    rng = case.random
    base = START + 20 * US + 1000
    gate_list(case, 3, base, cycle, list_a)
    wire = base + 4 * US
    for _ in range(5):
        change = wire + 20 * US + rng.randrange(0, 4) * cycle
        change -= (change - base) % cycle
        given = clock.cycle(wire)
        gate_list(case, 3, change, cycle, [(ALL, cycle)], enable=False, available=given)
        case.transmit(1, 250, change - 3900, available=given, exact_stage=200)
        clock.step(change - rng.randrange(4000, 5001), -rng.randrange(3000, 4001))

        # back to list A, on its own cycle starts, 20 us after C
        restored = change + 20 * US
        gate_list(case, 3, restored, cycle, list_a, enable=False, available=clock.cycle(change + 1 * US))
        wire = restored + 4 * US
    case.end_cycle = clock.cycle(wire)
    return case


def case_gate_step_follow():
    case = new_case("gate_step_follow", 44, 40000, "PTP steps back over lists of 80 ns entries, frames of an open queue")
    clock = WireClock(case)
    # Four lists of 40 entries of 80, 80, 78 and 77 ns, queues 0 and 1
    # open in every entry and queues 2 and up at random, each list made
    # operational in turn. Once W has passed a list's change time and its
    # copy has ended, ptp_time steps back by 50 to 200 us three times. From
    # 200 cycles after each step, ten frames of queue 1 are given one at a
    # time, each once the one before has ended and its record is written,
    # and each due 4,000 ns + 2 ns a byte + 0 to 10 us after it is given.
    # By the interface specification's rule (section 8.1) the walk, which
    # finds W again within 118 cycles and then gains at least 38.6 ns on W
    # in every entry, is past s + D at s for every length, so every frame
    # goes at its launch time.
    rng = case.random
    base = START + 20 * US
    wire = base
    for n, interval in enumerate([80, 80, 78, 77]):
        cycle = 40 * interval
        entries = walk_entries(40, [interval], {0: (0, 39), 1: (0, 39)})
        entries = random_gates(case, entries, range(2, 8))
        if n == 0:
            gate_list(case, 3, base, cycle, entries)
            wire = base + 25 * US
        else:
            change = wire + 30 * US
            gate_list(case, 3, change, cycle, entries, enable=False, available=clock.cycle(wire))
            wire = change + 25 * US
        for _ in range(3):
            back = rng.randrange(50, 201) * US
            if wire - back < START // 2:
                back = 50 * US
            clock.step(wire, -back)
            given = wire - back + 200 * PERIOD_PS // 1000
            for _ in range(10):
                length = rng.randint(1, 2048)
                launch = given + 4000 + 2 * length + rng.randrange(0, 10001)
                case.transmit(1, length, launch, available=clock.cycle(given), exact_stage=200)
                given = launch + duration_ns(length) + 1500
            wire = given + 5 * US
    case.end_cycle = clock.cycle(wire)
    return case


CASES += [case_gate_pace, case_gate_step, case_gate_pairs, case_gate_back, case_gate_change]
CASES += [case_gate_behind, case_gate_change_lost, case_gate_mixed, case_gate_computing]
CASES += [case_gate_lost_pace, case_gate_jump_walk, case_gate_step_change, case_gate_step_follow]


# Head dispatch, ring moves and the next head
# ----------------------------------------------------------------

def launch_at(cycle):
    """Launch time that is first due at clk_tx edge cycle, in a run without steps or offset."""
    return START + cycle * PERIOD_PS // 1000 + LEAD_NS


def between(case, queue, kind, available):
    """A descriptor error or a POLL_INTERVAL write between two frames of a ring."""
    if kind == "error":
        return case.bad(queue, encode_transmit(0x30000, 0, 0), available=available)
    return case.configure(queue, REG_POLL_INTERVAL, 64, available=available)


def case_dispatch_gap():
    # Ring x holds x0, a descriptor error and x2, ring y holds y2 and a
    # descriptor that must wait for y2's record. x2 must still be loaded
    # while y2 streams, and follow it.
    shifts = (1, 2, NUM_QUEUES - 1)
    rounds = [(x, (x + shift) % NUM_QUEUES, kind) for shift in shifts for x in range(NUM_QUEUES)
              for kind in ("error", "config")]
    period = 22 * US
    case = new_case("dispatch_gap", 31, 2000 + len(rounds) * period * 1000 // PERIOD_PS + 3000,
                    "next head loaded while another ring's descriptor waits for a record")
    rng = case.random
    first = START + 20 * US
    for n, (x, y, kind) in enumerate(rounds):
        base = first + n * period
        given = cycle_at(base - 12 * US)
        case.transmit(x, rng.randint(200, 600), base, available=given)
        between(case, x, "error", given)
        case.transmit(y, rng.randint(300, 1000), base + 1, available=given)
        between(case, y, kind, given)
        case.transmit(x, rng.randint(64, 1000), base + 2, available=given, follow=True)
    return case


def case_dispatch_order():
    # Ring x holds xa, then a descriptor error or configuration descriptor,
    # then xb. Ring y holds ya and such a descriptor, and ring z, next to x,
    # holds zb. xb must be the head when ya ends, and go before zb.
    rounds = []
    for x in range(NUM_QUEUES):
        for z in ((x + 1) % NUM_QUEUES, (x - 1) % NUM_QUEUES):
            y = next(q for q in range(x + 2, x + NUM_QUEUES) if q % NUM_QUEUES != z) % NUM_QUEUES
            for kinds in (("error", "error"), ("error", "config"), ("config", "error"), ("config", "config")):
                rounds.append((x, y, z, kinds))
    period = 20 * US
    case = new_case("dispatch_order", 32, 2000 + len(rounds) * period * 1000 // PERIOD_PS + 3000,
                    "next head loaded before a later head of another ring goes")
    rng = case.random
    first = START + 20 * US
    for n, (x, y, z, (kind_x, kind_y)) in enumerate(rounds):
        t = first + n * period
        given = cycle_at(t - 12 * US)
        case.transmit(x, rng.randint(1500, 2048), t, available=given)
        between(case, x, kind_x, given)
        case.transmit(x, rng.randint(64, 600), t + 300, available=given, follow=True)
        case.transmit(y, rng.randint(300, 1000), t + 100, available=given)
        between(case, y, kind_y, given)
        case.transmit(z, rng.randint(64, 600), t + 600, available=given, follow=True)
    return case


def case_dispatch_credit():
    # sts_ready is held low while ring c runs eight configuration
    # descriptors of an unlisted address, so their records fill the status
    # FIFO. The heads of rings a and b = a - 1 must be loaded meanwhile, and
    # the first credit that comes back goes to a1. In every second round a
    # frame c9 behind the eight descriptors starts 100 ns earlier, so it
    # must take that credit, and a1 must not have taken the last place.
    rounds = []
    for b in range(NUM_QUEUES - 1):
        for c in ((b - 1) % NUM_QUEUES, (b + 2) % NUM_QUEUES):
            rounds.append((c, b, b + 1, 50 * (b % 2), len(rounds) % 2 == 1))
    period = 4200
    case = new_case("dispatch_credit", 33, 2000 + len(rounds) * period + 2000,
                    "status FIFO filled by configuration records, heads loaded meanwhile")
    # a frame timed from its launch on an idle stream
    case.transmit(0, 100, launch_at(1200))
    for n, (c, b, a, later, behind) in enumerate(rounds):
        hold = 2000 + n * period
        case.at(hold, OP_STS_MODE, 2)
        for k in range(8):
            case.configure(c, 0x0002, k, available=hold + 50)
        due = hold + 600
        t = launch_at(due)
        frames = []
        if behind:
            frames.append(case.transmit(c, 100, t - 100, available=hold + 50))
        frames += [case.transmit(a, 300, t, available=hold + 300, follow=behind),
                   case.transmit(a, 200, t, available=hold + 300, follow=True),
                   case.transmit(b, 200, t + later, available=hold + 300, follow=True)]
        for d in frames:
            d.extra_flags = FLAG_ORDER
        case.at(due + 2500, OP_STS_MODE, 0)
    return case


def case_ring_cfg_race():
    # Ring 1 streams frame A of 2,048 bytes with B staged as its next head
    # and three more due frames behind it. A RING_CFG[1] descriptor is
    # written on ring 0 from 80 cycles before A's last word to 40 after,
    # since the write acts some 35 cycles after it is written, in steps of
    # one cycle where it acts near A's end. B is either sent whole with its
    # record, or dropped with neither.
    deltas = list(range(-80, -50, 2)) + list(range(-50, 11)) + list(range(12, 41, 2))
    period = 1350
    case = new_case("ring_cfg_race", 34, 2500 + len(deltas) * period + 3000,
                    "RING_CFG write around the end of a frame")
    case.configure(0, REG_POLL_INTERVAL, 0)
    case.at(-1, OP_AXI_LATENCY, 2)
    rng = case.random
    for n, delta in enumerate(deltas):
        release = 2500 + n * period
        t = launch_at(release)
        given = release - 900
        case.transmit(1, 2048, t, available=given, exact_stage=300)
        head = case.transmit(1, 1000, t + 1, available=given)
        head.extra_flags = FLAG_OPTIONAL
        for k in range(3):
            case.transmit(1, rng.randint(16, 64), t + 2 + k, available=given)
        last_word = release + 6 + 511
        case.move_ring(0, 1, 0x8000 + n * 0x100, 4, available=last_word + delta)
    # a last frame in the newest ring decides the last round's B
    case.transmit(1, 100, launch_at(2500 + len(deltas) * period), available=2500 + len(deltas) * period - 900)
    first_words = [d.payload[:4] for d in case.queues[1] if d.kind == "frame"]
    assert len(set(first_words)) == len(first_words), "two frames of ring 1 share a first word"
    return case


def case_next_head():
    # Queue x sends f0 of 65 bytes, and f1 waits in the read-ahead register.
    # Every other ring gets eight far descriptors 60 to 30 cycles before f0's
    # first word, and f1 must still follow f0.
    rounds = 12
    period = 5600
    case = new_case("next_head", 35, 2000 + rounds * period + 3000,
                    "next head of a queue ahead of other rings' far heads")
    case.configure(0, REG_POLL_INTERVAL, 1)
    case.at(-1, OP_AXI_LATENCY, 3)
    rng = case.random
    for n in range(rounds):
        x = (n * 3 + 1) % NUM_QUEUES
        release = 2000 + n * period
        t = launch_at(release)
        given = release - 1000
        case.transmit(x, 65, t, available=given)
        case.transmit(x, rng.randint(200, 1600), t + 1, available=given, follow=True)
        written = release + 6 - (30 + 30 * n // (rounds - 1))
        for q in range(NUM_QUEUES):
            if q == x:
                continue
            for k in range(8):
                case.transmit(q, 64, t + 40 * US + 8 * q + k, available=written)
    return case


CASES += [case_dispatch_gap, case_dispatch_order, case_dispatch_credit, case_ring_cfg_race, case_next_head]


# ----------------------------------------------------------------
# Writers
# ----------------------------------------------------------------

def header(name, kind):
    return f"// {name}.{kind}: generated by {COMMAND}, do not edit\n"


def finish(case):
    """Run the model and add the events that depend on its schedule."""
    engine = Engine(case).run()
    if engine.unfinished:
        raise SystemExit(f"{case.name}: {len(engine.unfinished)} descriptors not done by the model")
    for base, end in case.ring_areas:
        case.at(-1, OP_REGION_ADD, base, end)
    for low, high in case.buffer_regions:
        case.at(-1, OP_REGION_ADD, low, high)
    for base, descriptor, margin in getattr(case, "region_retire", []):
        case.at(descriptor.record_cycle + margin, OP_REGION_DEL, base)
    for queue, (base, pairs) in case.refills.items():
        words = [len(pairs)] + [w for pair in pairs for w in pair]
        case.at(-1, OP_REFILL, base | (queue << 48), *words)
    stop = getattr(case, "line_rate_stop", None)
    if stop is not None:
        frames = engine.frames[:getattr(case, "line_rate_count", len(engine.frames))]
        last = frames[int(len(frames) * stop)]
        case.at(last.first, OP_LINE_RATE, 6 if getattr(case, "line_rate_required", False) else 2)
    for opening, last in getattr(case, "line_windows", []):
        case.at(opening, OP_LINE_RATE, 1)
        case.at(last.first, OP_LINE_RATE, 6)
    last_cycle = max([d.record_cycle for q in range(NUM_QUEUES) for d in case.queues[q]
                      if d.record_cycle is not None] + [0])
    case.watchdog = int(last_cycle * getattr(case, "watchdog_scale", 1.25)) + 3000
    return engine


def write_case(case, engine, directory):
    name = case.name
    path = os.path.join(directory, name)

    with open(path + ".mem", "w") as out:
        out.write(header(name, "mem"))
        previous = None
        for address in sorted(case.memory):
            if previous is None or address != previous + 1:
                out.write(f"@{address:05x}\n")
            out.write(f"{case.memory[address]:016x}\n")
            previous = address

    with open(path + ".evt", "w") as out:
        out.write(header(name, "evt"))
        current = -1
        for cycle, _, op, arg, data in sorted(case.events, key=lambda e: (e[0], e[1])):
            if cycle != current and cycle >= 0:
                out.write(f"{(OP_WAIT << 56) | cycle:016x}\n")
                current = cycle
            out.write(f"{(op << 56) | arg:016x}\n")
            for word in data:
                out.write(f"{word & NEVER:016x}\n")
        out.write(f"{(OP_END << 56) | case.watchdog:016x}\n")

    with open(path + ".exp", "w") as out:
        out.write(header(name, "exp"))
        for word, control in engine.expected_records():
            out.write(f"{word:016x} {control:016x}\n")
        out.write(f"{NEVER:016x} {NEVER:016x}\n")

    with open(path + ".frm", "w") as out:
        out.write(header(name, "frm"))
        for d in engine.frames:
            release = d.release if d.flags & FLAG_EXACT else 0
            word0 = (d.queue << 56) | (d.length << 44) | (d.index << 35) | (release << 8) | d.flags
            bound = d.bound if d.flags & FLAG_EXACT else 0
            out.write(f"{word0:016x} {d.buffer:016x} {d.launch & NEVER:016x} {bound:016x}\n")
        out.write(f"{NEVER:016x} {NEVER:016x} {NEVER:016x} {NEVER:016x}\n")

    with open(path + ".gate", "w") as out:
        out.write(header(name, "gate"))
        for queue, opening, closing in engine.gate_windows():
            out.write(f"{(queue << 56) | opening:016x} {closing:016x}\n")
        out.write(f"{NEVER:016x} {NEVER:016x}\n")


def summary(case, engine):
    exact = sum(1 for d in engine.frames if d.flags & FLAG_EXACT)
    return (f"{case.name:20s} frames {len(engine.frames):4d} exact {exact:3d} "
            f"records {len(engine.records):4d} watchdog {case.watchdog:6d}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for build in CASES + MISSES:
        case = build()
        if args.names and case.name not in args.names:
            continue
        engine = finish(case)
        write_case(case, engine, args.out)
        print(summary(case, engine))


if __name__ == "__main__":
    main()
