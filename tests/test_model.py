# ----------------------------------------------------------------
# test_model.py : unit tests of the reference model
# ----------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import buffer_model  # noqa: E402
import gen_cases  # noqa: E402
import pytest  # noqa: E402
from txe_model import (  # noqa: E402
    Case, Engine, GateList, GateSchedule, KIND_CONFIG_ACK, KIND_CONFIG_ERR, KIND_DROPPED,
    KIND_TIMESTAMP, FLAG_EXACT, LEAD_NS, NUM_QUEUES, OP_PTP_BASE, OP_QUEUES, RELEASE_CYCLES,
    RECORD_AFTER, REG_GATE_ENABLE, REG_RING_CFG, RESET_RING_BASE, RESET_RING_LOG2, RESET_RING_STEP,
    RTL_TOP, duration_ns, gap_cycles, rtl_queue_count, words_of,
)

CASES = os.path.join(os.path.dirname(__file__), "cases")

START = 1_000_000


def small_case(end=3000):
    case = Case("unit", 1, end)
    case.at(-1, OP_PTP_BASE, START)
    return case


# ----------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------

def test_duration_rounds_up():
    assert duration_ns(1500) == 4877
    assert duration_ns(1) == 269
    assert duration_ns(60) == 269
    assert duration_ns(61) == 272
    assert duration_ns(2048) == 6631


def test_words():
    assert [words_of(n) for n in (1, 4, 5, 2048)] == [1, 1, 2, 512]


# ----------------------------------------------------------------
# Gate lists
# ----------------------------------------------------------------

def test_last_entry_fills_cycle_and_windows_join():
    gates = GateList(0, 10000, [(0b01, 3000), (0b11, 2000), (0b10, 1000)])
    assert gates.intervals(0) == [(0, 5000)]
    assert gates.intervals(1) == [(3000, 10000)]
    assert gates.longest(0) == 5000


def test_longest_runs_over_cycle_end():
    gates = GateList(0, 10000, [(0b1, 2000), (0b0, 6000), (0b1, 2000)])
    assert gates.longest(0) == 4000


def test_queue_open_in_every_entry_has_no_end():
    gates = GateList(0, 10000, [(0b1, 4000), (0b1, 6000)])
    assert gates.longest(0) is None


def test_window_cut_at_new_list():
    schedule = GateSchedule()
    schedule.set_enable(0, True)
    schedule.set_list(50000, GateList(50000, 10000, [(0b1, 10000)]))
    windows = schedule.windows(0, 0, 80000)
    assert windows[0] == (0, 50000)
    assert windows[1][0] == 50000


def test_list_kept_behind_its_change_time_after_step_back():
    schedule = GateSchedule()
    schedule.set_enable(0, True)
    schedule.set_list(50000, GateList(50000, 10000, [(0b0, 4000), (0b1, 6000)]))
    replaced = schedule.reach_back(62000, 31000)
    assert replaced.windows(0, 30000, 50000) == [(30000, 50000)]
    assert schedule.windows(0, 30000, 50000) == [(34000, 40000), (44000, 50000)]
    assert schedule.reach_back(75000, 55000) is None


# ----------------------------------------------------------------
# Scheduling
# ----------------------------------------------------------------

def test_frame_released_six_cycles_after_due():
    case = small_case()
    launch = START + 20000
    case.transmit(0, 100, launch)
    engine = Engine(case).run()
    frame = engine.frames[0]
    assert engine.ptp[frame.release] + LEAD_NS >= launch
    assert engine.ptp[frame.release - 1] + LEAD_NS < launch
    assert frame.first == frame.release + RELEASE_CYCLES
    assert frame.flags & FLAG_EXACT


def test_equal_launch_times_go_to_higher_queue():
    case = small_case()
    launch = START + 20000
    case.transmit(2, 100, launch)
    case.transmit(3, 100, launch)
    engine = Engine(case).run()
    assert [d.queue for d in engine.frames] == [3, 2]
    assert engine.frames[1].first == engine.frames[0].first + words_of(100) + gap_cycles(100)


def test_queue_order_kept_with_falling_launch_times():
    case = small_case()
    case.transmit(1, 64, START + 30000)
    case.transmit(1, 64, START + 20000)
    engine = Engine(case).run()
    assert [d.launch for d in engine.frames] == [START + 30000, START + 20000]


def test_frame_longer_than_every_window_is_dropped():
    case = small_case(6000)
    gen_cases.gate_list(case, 3, START + 10000, 10000, [(0b1, 2000), (0b0, 8000)])
    case.transmit(0, 64, START + 30000)
    case.transmit(0, 700, START + 30000)
    engine = Engine(case).run()
    kinds = [r[3] for r in sorted(engine.records) if r[2] is not None and r[2].queue == 0]
    assert kinds == [KIND_TIMESTAMP, KIND_DROPPED]


def test_padded_frame_needs_a_window_of_d_plus_13():
    case = small_case(8000)
    gen_cases.gate_list(case, 3, START + 10000, 10000, [(0b0001, 282), (0b0010, 200), (0b1100, 9518)])
    case.transmit(0, 20, START + 30000)
    case.transmit(0, 61, START + 30000)
    case.transmit(1, 1, START + 30000)
    engine = Engine(case).run()
    kinds = {q: [r[3] for r in sorted(engine.records) if r[2] is not None and r[2].queue == q]
             for q in (0, 1)}
    assert kinds == {0: [KIND_TIMESTAMP, KIND_DROPPED], 1: [KIND_DROPPED]}


def test_frame_waits_for_window_it_fits():
    case = small_case(6000)
    gen_cases.gate_list(case, 3, START + 10000, 10000, [(0b1, 3000), (0b0, 7000)])
    case.transmit(0, 600, START + 31500)
    engine = Engine(case).run()
    frame = engine.frames[0]
    start = engine.wire(frame.first)
    assert start >= START + 40000 - 1
    assert start + duration_ns(600) <= START + 43000


def test_every_configuration_descriptor_is_acknowledged():
    case = small_case()
    case.configure(3, REG_GATE_ENABLE, 0)
    case.configure(3, 0x0001, 100)
    engine = Engine(case).run()
    kinds = [r[3] for r in engine.records]
    assert kinds == [KIND_CONFIG_ACK, KIND_CONFIG_ACK]


def test_list_write_waits_for_pending_change():
    case = small_case(6000)
    base = START + 40000
    case.configure(3, 0x0021, 10000)
    case.configure(3, 0x0022, 1)
    case.configure(3, 0x0020, base)
    case.configure(3, 0x0023, 1)
    entry = case.configure(3, 0x0105, 0x0F002000)
    engine = Engine(case).run()
    assert entry.not_before == base
    assert engine.wire(entry.record_cycle) >= base
    controls = [control for _, control in engine.expected_records()]
    assert controls[-1] & RECORD_AFTER
    assert controls[-1] >> 8 == base


# ----------------------------------------------------------------
# Case files
# ----------------------------------------------------------------

def test_cases_are_written(tmp_path):
    case = gen_cases.case_desc_errors()
    engine = gen_cases.finish(case)
    gen_cases.write_case(case, engine, str(tmp_path))
    for kind in ("mem", "evt", "exp", "frm", "gate"):
        text = (tmp_path / f"desc_errors.{kind}").read_text()
        assert text.startswith("// desc_errors.")
        assert "generated by" in text.splitlines()[0]
    frames = (tmp_path / "desc_errors.frm").read_text().split()
    assert frames[-1] == "f" * 16


# ----------------------------------------------------------------
# Queue count
# ----------------------------------------------------------------

def test_queue_count_is_the_top_default():
    with open(RTL_TOP) as source:
        lines = [line for line in source if "NUM_QUEUES" in line and "parameter" in line]
    assert len(lines) == 1
    assert lines[0].split("=")[1].strip(" ,;\n") == str(NUM_QUEUES)


def test_queue_count_needs_one_parameter_line(tmp_path):
    top = tmp_path / "txe.sv"
    top.write_text("module txe #(\n  parameter int NUM_QUEUES = 6\n);\nendmodule\n")
    assert rtl_queue_count(str(top)) == 6
    top.write_text("module txe;\nendmodule\n")
    with pytest.raises(SystemExit):
        rtl_queue_count(str(top))
    top.write_text("module txe #(\n  parameter int NUM_QUEUES = 9\n);\nendmodule\n")
    with pytest.raises(SystemExit):
        rtl_queue_count(str(top))


def test_case_files_carry_the_queue_count():
    names = sorted(f[:-4] for f in os.listdir(CASES) if f.endswith(".evt"))
    assert names
    for name in names:
        with open(os.path.join(CASES, name + ".evt")) as events:
            words = [int(w, 16) for line in events if not line.startswith("//") for w in line.split()]
        counts = [w & ((1 << 56) - 1) for w in words if w >> 56 == OP_QUEUES]
        assert counts == [NUM_QUEUES], name


def test_every_case_builds_for_the_queue_count():
    for case_of in gen_cases.CASES:
        case = case_of()
        assert set(case.queues) == set(range(NUM_QUEUES)), case.name
        assert case.events[0][2:4] == (OP_QUEUES, NUM_QUEUES), case.name


def test_ring_cfg_of_a_missing_queue_is_an_error():
    case = small_case()
    case.configure(0, REG_RING_CFG + NUM_QUEUES - 1, 0x8000 | (6 << 48))
    case.configure(0, REG_RING_CFG + NUM_QUEUES, 0x9000 | (6 << 48))
    engine = Engine(case).run()
    assert [r[3] for r in engine.records] == [KIND_CONFIG_ACK, KIND_CONFIG_ERR]


# ----------------------------------------------------------------
# Frame buffer organizations
# ----------------------------------------------------------------

def organization(name):
    return next(o for o in buffer_model.ORGANIZATIONS if o.name == name)


def long_after_short_case(repeats=6):
    case = small_case(12000)
    for k in range(repeats):
        for n, length in enumerate((60, 60, 60, 2048)):
            case.transmit(0, length, START + 15000 + 4 * k + n)
    return case


def test_gap_counts_padding_and_fcs():
    assert [gap_cycles(n) for n in (1, 44, 60, 61, 2048)] == [20, 10, 6, 6, 6]


def test_four_slots_starve_a_long_frame_after_short_ones():
    engine = buffer_model.BufferEngine(long_after_short_case(), organization("A")).run()
    gaps = [b[1] - a[2] - 1 for a, b in zip(engine.frames, engine.frames[1:])]
    assert engine.unfinished == 0
    assert max(gaps) > 400
    assert engine.line_rate(0.8) < 1600


def test_pool_keeps_the_line_busy():
    for name in ("D8", "E32"):
        engine = buffer_model.BufferEngine(long_after_short_case(), organization(name)).run()
        gaps = [b[1] - a[2] - 1 for a, b in zip(engine.frames[1:], engine.frames[2:])]
        assert gaps == [gap_cycles(d.length) for d, _, _ in engine.frames[1:-1]], name
        assert engine.line_rate(0.8) == pytest.approx(2500)


def test_pool_pages_round_up():
    pool = organization("D16")
    assert [pool.pages_of(n) for n in (1, 256, 257, 2048)] == [1, 1, 2, 8]


def test_power_up_leaves_only_written_slots_valid():
    case = small_case()
    written = case.transmit(1, 100, START + 20000)
    case.power_up(300)
    base = RESET_RING_BASE // 8
    words = [case.memory[base + 2 * i + q * RESET_RING_STEP // 8]
             for q in range(NUM_QUEUES) for i in range(1 << RESET_RING_LOG2)]
    valid = [w for w in words if w >> 63]
    assert len(words) == NUM_QUEUES << RESET_RING_LOG2
    assert len(valid) == 1 and written.index == 0
    assert sum(1 for w in words if w) > len(words) // 2
