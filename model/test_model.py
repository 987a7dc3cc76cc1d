import glob
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fhbb_model as fm

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(f"{name}: got {got}, expected {expected}")


def test_lfsr():
    check("first hop channel", fm.lfsr_step(1) & 0x3F, 2)
    check("zero state", fm.lfsr_step(0), 0)

    # every new bit is the xor of the bits inserted 31 and 28 steps before
    state = 0x2C5A1E37
    inserted = []
    for _ in range(200):
        state = fm.lfsr_step(state)
        inserted.append(state & 1)
    bad = [n for n in range(31, 200) if inserted[n] != inserted[n - 31] ^ inserted[n - 28]]
    check("recurrence x^31 + x^28 + 1", bad, [])

    state = 1
    for _ in range(31):
        state = fm.lfsr_step(state)
    check("state after 31 steps from 1", state, 0x00000009)


def test_nco_table():
    check("table entry 0", fm.QUARTER_TABLE[0], 6)
    check("table entry 128", fm.QUARTER_TABLE[128], 1452)
    check("table entry 255", fm.QUARTER_TABLE[255], 2047)
    check("phase 0", fm.nco_sin_cos(0), (6, 2047))
    check("phase a quarter", fm.nco_sin_cos(0x40000000), (2047, -6))
    check("phase a half", fm.nco_sin_cos(0x80000000), (-6, -2047))
    check("phase three quarters", fm.nco_sin_cos(0xC0000000), (-2047, 6))
    check("tone cosine", fm.TONE_COS[:9], [127, 126, 125, 122, 117, 112, 106, 98, 90])
    check("tone sine", [fm.TONE_SIN[m] for m in (0, 16, 32, 48)], [0, 127, 0, -127])


def test_mixer_rounding():
    check("plain sample", fm.mix(511, 0, 0), (511, -1))

    # at phase 0, 2 x 2047 + 171 x 6 is exactly 2.5 steps of 2048
    check("half rounds up", fm.mix(2, 171, 0), (3, 171))
    check("negative half rounds up", fm.mix(-2, -171, 0), (-2, -171))

    for xi in range(-512, 512, 37):
        for xq in range(-512, 512, 53):
            for phase in (0x12345678, 0x9ABCDEF0, 0x7FC00000):
                sin, cos = fm.nco_sin_cos(phase)
                yi = Fraction(xi * cos + xq * sin, 2048) + Fraction(1, 2)
                yq = Fraction(xq * cos - xi * sin, 2048) + Fraction(1, 2)
                expected = (yi.numerator // yi.denominator, yq.numerator // yq.denominator)
                if fm.mix(xi, xq, phase) != expected:
                    failures.append(f"mixer at {xi} {xq} {phase:08x}")
                    return


def test_known_energy():
    check("full-scale tone energy", fm.tone_energy(8314944, 0, 9), 64389)
    check("saturated tone energy", fm.tone_energy(8314944, 8314944, 0), 524256)
    check("26-bit wrap", fm.tone_energy((1 << 26) - 512, 0, 9), 0)

    # lane 0 is tuned to 0 Hz by settings committed at the first boundary, so 64 samples of 511 sum to
    # 64 x 511 x 127 in I and -64 x 127 in Q
    model = fm.FhbbModel()
    model.shadow["spacing"] = 0
    model.shadow["offset"][0] = 0xF000
    model.state = fm.DWELL
    for _ in range(64):
        model.offer_sample(4, 511, 0)
    check("window energy in the word", model.words[0][0], 16065 | (2 << 24))


def test_fifo_rules():
    model = fm.FhbbModel()
    model.ready = False
    for value in range(14):
        model._deliver(value, value == 0, value == 13)
    model._deliver(0x80, True, False)
    model._deliver(0x81, False, False)
    check("truncated packet", list(model.fifo)[-2:], [(0x80, 0), (0x81, 1)])
    check("counts after truncation", (model.packets, model.pkt_truncated), (2, 1))
    model._deliver(0x90, True, True)
    check("dropped whole", (len(model.fifo), model.pkt_dropped), (16, 1))


def test_framer():
    model = fm.FhbbModel()
    bits = [0, 1] + [1, 1, 1, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1] + [0, 0, 0, 0, 0, 0, 0, 1]
    bits += [1, 0, 1, 0, 0, 1, 0, 1]
    for bit in bits:
        model._frame_bit(bit)
    check("framed byte", list(model.fifo), [(0xA5, 1)])
    check("sync count", model.syncs, 1)


def test_move_after_hop_length_commit():
    # HOP_LEN grows from 2 to 3 at the deciding boundary and lane 1 (stagger 10) finds the signal in slot 0,
    # so the moved channel lasts 10 + 192 samples and its end is not taken from the old length of 128
    model = fm.FhbbModel()
    model.first = False
    model.wrap_next = True
    model.active["hop_len"] = 2
    model.shadow["hop_len"] = 3
    model.state = fm.EVAL
    model.eval_count = 1
    model.eval_target = 2
    model.search = [(None, None, 0, 0)] * model.num_lanes
    model.search[1] = (0, 0, 0, 1000)
    boundaries = []
    for _ in range(300):
        model.offer_sample(4, 0, 0)
        boundaries += [event[1] for event in model.take_events() if event[0] == "H"]
    check("state after the decision", model.state, fm.TRACK)
    check("boundaries around a move past the old hop length", boundaries, [0, 202])


def test_stagger_commit_at_dwell_start():
    # lane 0 stagger 4 to 1 committed as the dwell starts, in a window started in CLEAR: the boundary sample
    # ends that window, so the next 64 samples are the first dwell window of slot 0
    model = fm.FhbbModel()
    model.first = False
    model.wrap_next = True
    model.state = fm.CLEAR
    model.active["stagger"] = [4] + model.active["stagger"][1:]
    model.shadow["stagger"] = [1] + model.shadow["stagger"][1:]
    model.lanes[0].count = 60
    for _ in range(65):
        model.offer_sample(4, 511, 0)
    check("dwell count of slot 0 after its first window", model.words[0][0] >> 24, 2)


def test_saturation_flag():
    # lane 0 tuned to 0 Hz as above, so one window of 511 adds 16065 to the word of slot 0
    def window_onto(start):
        model = fm.FhbbModel()
        model.shadow["spacing"] = 0
        model.shadow["offset"][0] = 0xF000
        model.state = fm.DWELL
        model.words[0][0] = start
        for _ in range(64):
            model.offer_sample(4, 511, 0)
        return model

    model = window_onto(fm.ENERGY_MAX - 16065)
    check("sum exactly at 0xFFFFFF", (model.saturated, model.peek(fm.STATUS)[0] & 0x80), (0, 0))
    model = window_onto(fm.ENERGY_MAX - 16064)
    check("clipped sum", (model.saturated, model.words[0][0] & fm.ENERGY_MAX), (1, fm.ENERGY_MAX))
    check("STATUS.saturated and hit set", model.peek(fm.STATUS), (0x0182, 0xFF87))

    # a lane's flag alone sets the bit, and only a clear or a reset drops it
    model = window_onto(fm.ENERGY_MAX)
    for _ in range(64):
        model.offer_sample(4, 511, 0)
    check("flag held over windows", model.peek(fm.STATUS)[0] & 0x80, 0x80)
    model.reset()
    check("core reset clears the flag", (model.saturated, model.peek(fm.STATUS)[0] & 0x80), (0, 0))

    # at hop length 2 an acquire commits at p = 0, and a clipped window of lane 0 ends at p = 127
    # with stagger 0, or on the boundary sample itself with stagger 1, where the clear drops it
    for stagger, flag_before in ((0, 1), (1, 0)):
        model = fm.FhbbModel()
        model.shadow["spacing"] = 0
        model.shadow["offset"][0] = 0xF000
        model.shadow["hop_len"] = 2
        model.shadow["stagger"][0] = stagger
        model.state = fm.DWELL
        for _ in range(127):
            model.offer_sample(4, 511, 0)
        model.words[0][1] = fm.ENERGY_MAX
        model.offer_sample(4, 511, 0)
        check(f"stagger {stagger} flag before the boundary", model.saturated, flag_before)
        model.shadow["cmd"] = fm.ACQUIRE
        model.offer_sample(4, 511, 0)
        check(f"stagger {stagger} after the acquire", (model.state, model.words[0][1]), (fm.CLEAR, 0))
        check(f"stagger {stagger} flag after the acquire", model.peek(fm.STATUS)[0] & 0x80, 0)
        for _ in range(64):
            model.offer_sample(4, 511, 0)
        check(f"stagger {stagger} no set while clearing", model.saturated, 0)


def test_evaluation_length():
    # E is set by the hop length in force in the first evaluation hop, whatever commits at its end
    for entry, later, decision in ((2, 3, 2), (3, 2, 1)):
        model = fm.FhbbModel()
        model.first = False
        model.wrap_next = True
        model.state = fm.DWELL
        model.active["hop_len"] = model.shadow["hop_len"] = entry
        model.active["dwell"] = model.shadow["dwell"] = 1
        model.offer_sample(4, 0, 0)
        check(f"E with hop length {entry} at the evaluation start", model.eval_target, 2 if entry == 2 else 1)
        model.write(fm.HOP_LEN, later, guard=0)
        states = []
        for length in (64 * entry, 64 * later):
            for _ in range(length):
                model.offer_sample(4, 0, 0)
            states.append(model.state)
        expected = [fm.CLEAR, fm.DWELL] if decision == 1 else [fm.EVAL, fm.CLEAR]
        check(f"states after hop length {entry} then {later}", states, expected)
        check(f"hop length {later} committed", model.active["hop_len"], later)


def tracked_model(hop_len, ctrl=1):
    """Model tracking lane 0 at 0 Hz from its first boundary, with the FIFO held."""
    model = fm.FhbbModel()
    model.ready = False
    model.state = fm.TRACK
    model.shadow["spacing"] = 0
    model.shadow["offset"][0] = 0xF000
    model.shadow["hop_len"] = hop_len
    model.shadow["ctrl"] = ctrl
    return model


def test_late_window_framer():
    # a stop that commits right after the window with the eighth bit of a byte keeps that byte
    model = tracked_model(2)
    for _ in range(64):
        model.offer_sample(4, 511, 0)
    model._reset_framer()
    model.frame_mode = "payload"
    model.packet_open = True
    model.remaining = 2
    model.byte_index = 1
    model.field = 0x2D
    model.field_bits = 7
    model.write(fm.CMD, fm.STOP, guard=0)
    for _ in range(65):
        model.offer_sample(4, 511, 0)
    check("stop after a byte's last window", (model.state, list(model.fifo)), (fm.IDLE, [(0x5B, 0), (0x00, 1)]))
    check("packet cut by the stop", (model.packets, model.pkt_truncated), (1, 1))

    # likewise the last bit of a sync word
    model = tracked_model(2)
    for _ in range(64):
        model.offer_sample(4, 511, 0)
    model._reset_framer()
    model.history = fm.BARKER >> 1
    model.history_bits = 12
    model.write(fm.CMD, fm.STOP, guard=0)
    for _ in range(65):
        model.offer_sample(4, 511, 0)
    check("stop after the sync word's last window", (model.state, model.syncs, list(model.fifo)), (fm.IDLE, 1, []))


def gate_after_commit(hop_len, ctrl, address=None, data=None):
    """E_last and its flag after the first boundary past a hop whose windows differ in level."""
    model = tracked_model(hop_len, ctrl)
    model.offer_sample(4, 511, 0)
    if address is not None:
        model.write(address, data, guard=0)
    for n in range(1, 64 * hop_len + 1):
        model.offer_sample(4, 511 - 100 * (n // 64), 0)
    return model.e_last, model.last_valid, model.active["hop_len"], model.active["ctrl"]


def test_late_window_gate():
    # the last window of a hop is slot L - 1 of that hop and is kept under that hop's enable
    three = gate_after_commit(3, 1)
    four = gate_after_commit(4, 1)
    check("E_last kept at hop length 3", three[1], True)
    check("hop length 3 to 4 at the boundary", gate_after_commit(3, 1, fm.HOP_LEN, 4), three[:2] + (4, 1))
    check("hop length 4 to 3 at the boundary", gate_after_commit(4, 1, fm.HOP_LEN, 3), four[:2] + (3, 1))
    check("enable 1 to 0 at the boundary", gate_after_commit(3, 1, fm.CTRL, 0), three[:2] + (3, 0))
    check("enable 0 to 1 at the boundary", gate_after_commit(3, 0, fm.CTRL, 1), (0, False, 3, 1))


def replay(path, delay):
    """Run a case file through a fresh model, with every access landing delay samples late."""
    model = fm.FhbbModel()
    with open(path) as handle:
        lines = [line.split() for line in handle if not line.startswith("#")]
    last = max(int(fields[1]) for fields in lines if fields[0] == "E")
    listed = []
    produced = []
    accesses = []
    mismatches = []

    def land():
        while accesses and accesses[0][0] <= model.offered:
            fields = accesses.pop(0)[1]
            addr = int(fields[2], 16)
            if fields[0] == "W":
                model.write(addr, int(fields[3], 16), guard=0)
                continue
            value = model.read(addr)
            if value & int(fields[4], 16) != int(fields[3], 16):
                mismatches.append(" ".join(fields))

    for fields in lines:
        kind = fields[0]
        if kind == "S":
            model.offer_sample(int(fields[1]), int(fields[2]), int(fields[3]))
            for event in model.take_events():
                produced.append(event if event[0] == "A" else ("H", event[1], event[2]))
            land()
        elif kind in ("W", "R", "Q"):
            n = int(fields[1])
            accesses.append((n if n == last else n + delay, fields))
            land()
        elif kind == "H":
            listed.append(("H", int(fields[1]), int(fields[2])))
        elif kind == "A":
            listed.append(("A", int(fields[1], 16), int(fields[2])))
        elif kind == "P":
            model.set_ready(int(fields[2]))
        elif kind == "C":
            model.reset()
    if listed != produced:
        mismatches.append("hop commands or stream beats differ")
    return mismatches


def test_case_files():
    case_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    paths = sorted(glob.glob(os.path.join(case_dir, "*.txt")))
    check("case files found", bool(paths), True)

    # a write may land anywhere from 1 to 8 samples after its line
    for path in paths:
        for delay in (0, 7):
            for mismatch in replay(path, delay):
                failures.append(f"{os.path.basename(path)} landing {delay + 1}: {mismatch}")


for test in (test_lfsr, test_nco_table, test_mixer_rounding, test_known_energy, test_fifo_rules, test_framer,
             test_move_after_hop_length_commit, test_stagger_commit_at_dwell_start, test_saturation_flag,
             test_evaluation_length, test_late_window_framer, test_late_window_gate, test_case_files):
    test()

for failure in failures:
    print("FAIL", failure)
print("model checks:", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
