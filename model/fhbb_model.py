import math
from collections import deque

MASK32 = 0xFFFFFFFF
ENERGY_MAX = (1 << 24) - 1
DWELL_MAX = 255
SYMBOL = 64
FIFO_DEPTH = 16
BARKER = 0b1111100110101
BLOCK_ID = 0xF4B8

IDLE, CLEAR, DWELL, EVAL, TRACK = range(5)
STATE_NAMES = ("IDLE", "CLEAR", "DWELL", "EVAL", "TRACK")

ACQUIRE = 1
STOP = 2
LOAD_SEED = 4

# register addresses
ID = 0x00
CTRL = 0x01
CMD = 0x02
HOP_LEN = 0x03
DWELL_LEN = 0x04
ESHIFT = 0x05
THRESH_LO = 0x06
THRESH_HI = 0x07
BASE_LO = 0x08
BASE_HI = 0x09
SPACING_LO = 0x0A
SPACING_HI = 0x0B
SEED_LO = 0x0C
SEED_HI = 0x0D
DEVIATION = 0x0E
ELG_THRESH = 0x0F
OFFSET_0 = 0x10
STAGGER_0 = 0x18
STATUS = 0x20
SAMPLES_LO = 0x21
SAMPLES_HI = 0x22
DROPS = 0x23
HOPS = 0x24
ACQUIRED = 0x25
ACQ_FIRST = 0x26
ACQ_LAST = 0x27
ACQ_MOVE = 0x28
PEAK_LO = 0x29
PEAK_HI = 0x2A
PEAK_WHERE = 0x2B
ADVANCES = 0x2C
DELAYS = 0x2D
PACKETS = 0x2E
PKT_DROPPED = 0x2F
PKT_TRUNCATED = 0x30
SYNCS = 0x31
FIFO_LEVEL = 0x32

REGISTER_ADDRESSES = tuple(range(0x00, 0x20)) + tuple(range(0x20, 0x33))


def round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


QUARTER_TABLE = [round_half_away(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]
TONE_COS = [round_half_away(127 * math.cos(2 * math.pi * m / 64)) for m in range(64)]
TONE_SIN = [TONE_COS[(m - 16) % 64] for m in range(64)]


def lfsr_step(state):
    feedback = ((state >> 30) ^ (state >> 27)) & 1
    return ((state << 1) & 0x7FFFFFFF) | feedback


def nco_sin_cos(phase):
    k = (phase >> 22) & 0x3FF
    quadrant = k >> 8
    index = k & 0xFF
    direct = QUARTER_TABLE[index]
    mirror = QUARTER_TABLE[255 - index]
    if quadrant == 0:
        return direct, mirror
    if quadrant == 1:
        return mirror, -direct
    if quadrant == 2:
        return -direct, -mirror
    return -mirror, direct


def mix(xi, xq, phase):
    sin, cos = nco_sin_cos(phase)
    yi = (xi * cos + xq * sin + 1024) >> 11
    yq = (xq * cos - xi * sin + 1024) >> 11
    return yi, yq


def wrap26(value):
    value &= (1 << 26) - 1
    return value - (1 << 26) if value >> 25 else value


def sat16(value):
    return max(-32768, min(32767, value))


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def tone_energy(acc_i, acc_q, eshift):
    ci = sat16(wrap26(acc_i) >> eshift)
    cq = sat16(wrap26(acc_q) >> eshift)
    return (ci * ci + cq * cq) >> 12


class ScheduleHazard(Exception):
    """Raised when a stimulus would make the outcome depend on cycle timing."""


class Lane:
    def __init__(self):
        self.count = 0
        self.mark_i = 0
        self.mark_q = 0
        self.space_i = 0
        self.space_q = 0
        self.slot = 0
        self.in_dwell = False
        self.in_track = False
        self.epoch = 0


class FhbbModel:
    def __init__(self, num_lanes=6):
        if not 6 <= num_lanes <= 8:
            raise ValueError("NUM_LANES must be 6 to 8")
        self.num_lanes = num_lanes
        self.offered = -1
        self.ready = True
        self.ready_changed = -100
        self.events = []
        self.fifo_decisions = []
        self.reset()

    def reset(self):
        self.cycle = 0
        self.last_accept_cycle = None
        self.samples = 0
        self.drops = 0
        self.hops = 0
        self.acquired = 0
        self.advances = 0
        self.delays = 0
        self.packets = 0
        self.pkt_dropped = 0
        self.pkt_truncated = 0
        self.syncs = 0
        self.samples_hi_latch = 0

        self.staging = {THRESH_LO: 0, BASE_LO: 0, SPACING_LO: 0, SEED_LO: 1}
        self.shadow = self._reset_settings()
        self.active = self._reset_settings()
        self.since_write = 1 << 30
        self.guard_offered = -1
        self.guard_samples = -1
        self.guard_pending = False

        self.lfsr = 1
        self.channel = 0
        self.increment = 0
        self.phase = 0
        self.p = 0
        self.p_next = 0
        self.boundary_samples = 0
        self.boundary_commands = 0
        self.first = True
        self.wrap_next = False
        self.skip_wrap = False

        self.state = IDLE
        self.dwell_count = 0
        self.eval_count = 0
        self.eval_target = 1
        self.tracked = 0
        self.lanes = [Lane() for _ in range(self.num_lanes)]
        self.words = [[0] * 256 for _ in range(self.num_lanes)]
        self.epoch = 0
        self.clear_cycle = -16
        self.search = None
        self.hit = 0
        self.hit_unknown = 0
        self.saturated = 0
        self.last_add = [-100] * self.num_lanes
        self.last_relevant_dump = -100

        self.acq_first = 0
        self.acq_first_known = 0xFFFF
        self.acq_last = 0
        self.acq_last_known = 0xFFFF
        self.acq_move = 0
        self.acq_move_known = 0xFFFF
        self.peak_energy = 0
        self.peak_dwell = 0
        self.peak_lane = 0
        self.peak_slot = 0

        self.gate_sum = 0
        self.e_first = 0
        self.e_last = 0
        self.first_valid = False
        self.first_spoiled = False
        self.last_valid = False
        self.gate_hold = False

        self._reset_framer()
        self.last_bit_event = -100
        self.fifo = deque()
        self.last_fifo_write = -100
        self.hop_sample_offered = None

    def _reset_settings(self):
        return {
            "ctrl": 1,
            "cmd": 0,
            "hop_len": 16,
            "dwell": 8,
            "eshift": 9,
            "thresh": 0x080000,
            "base": 0,
            "spacing": 0x04000000,
            "seed": 1,
            "deviation": 0x1000,
            "elg_thresh": 0x0100,
            "offset": [0] * self.num_lanes,
            "stagger": [SYMBOL * k // self.num_lanes for k in range(self.num_lanes)],
        }

    def _reset_framer(self):
        self.frame_mode = "sync"
        self.history = 0
        self.history_bits = 0
        self.field = 0
        self.field_bits = 0
        self.remaining = 0
        self.byte_index = 0
        self.packet_open = False
        self.packet_discard = False

    # register port

    def write(self, addr, data, guard=12):
        """Write as landing before the next sample; guard is the landing uncertainty in offered samples."""
        data &= 0xFFFF
        shadow = self.shadow
        setting = True
        if addr == CTRL:
            shadow["ctrl"] = data & 1
        elif addr == CMD:
            shadow["cmd"] |= data & 7
        elif addr == HOP_LEN:
            shadow["hop_len"] = max(2, min(256, data & 0x1FF))
        elif addr == DWELL_LEN:
            shadow["dwell"] = max(1, data & 0xFF)
        elif addr == ESHIFT:
            shadow["eshift"] = min(10, data & 0xF)
        elif addr in (THRESH_LO, BASE_LO, SPACING_LO, SEED_LO):
            self.staging[addr] = data
            setting = False
        elif addr == THRESH_HI:
            shadow["thresh"] = ((data & 0xFF) << 16) | self.staging[THRESH_LO]
        elif addr == BASE_HI:
            shadow["base"] = (data << 16) | self.staging[BASE_LO]
        elif addr == SPACING_HI:
            shadow["spacing"] = (data << 16) | self.staging[SPACING_LO]
        elif addr == SEED_HI:
            shadow["seed"] = ((data & 0x7FFF) << 16) | self.staging[SEED_LO]
        elif addr == DEVIATION:
            shadow["deviation"] = data
        elif addr == ELG_THRESH:
            shadow["elg_thresh"] = data
        elif OFFSET_0 <= addr < OFFSET_0 + self.num_lanes:
            shadow["offset"] = shadow["offset"][:]
            shadow["offset"][addr - OFFSET_0] = data
        elif STAGGER_0 <= addr < STAGGER_0 + self.num_lanes:
            shadow["stagger"] = shadow["stagger"][:]
            shadow["stagger"][addr - STAGGER_0] = data & 0x3F
        else:
            setting = False
        if setting:
            self.since_write = 0

        # no boundary may fall where the commit depends on the landing cycle
        self.guard_offered = max(self.guard_offered, self.offered + guard)
        self.guard_pending = True

    def read(self, addr):
        value, _ = self.peek(addr)
        if addr == SAMPLES_LO:
            self.samples_hi_latch = (self.samples >> 16) & 0xFFFF
        return value

    def peek(self, addr):
        """Register value and the mask of its bits that do not depend on cycle timing."""
        shadow = self.shadow
        known = 0xFFFF
        if addr == ID:
            value = BLOCK_ID
        elif addr == CTRL:
            value = shadow["ctrl"]
        elif addr == CMD:
            value = shadow["cmd"]
        elif addr == HOP_LEN:
            value = shadow["hop_len"]
        elif addr == DWELL_LEN:
            value = shadow["dwell"]
        elif addr == ESHIFT:
            value = shadow["eshift"]
        elif addr in (THRESH_LO, BASE_LO, SPACING_LO, SEED_LO):
            value = self.staging[addr]
        elif addr == THRESH_HI:
            value = shadow["thresh"] >> 16
        elif addr == BASE_HI:
            value = shadow["base"] >> 16
        elif addr == SPACING_HI:
            value = shadow["spacing"] >> 16
        elif addr == SEED_HI:
            value = shadow["seed"] >> 16
        elif addr == DEVIATION:
            value = shadow["deviation"]
        elif addr == ELG_THRESH:
            value = shadow["elg_thresh"]
        elif OFFSET_0 <= addr < OFFSET_0 + 8:
            lane = addr - OFFSET_0
            value = shadow["offset"][lane] if lane < self.num_lanes else 0
        elif STAGGER_0 <= addr < STAGGER_0 + 8:
            lane = addr - STAGGER_0
            value = shadow["stagger"][lane] if lane < self.num_lanes else 0
        elif addr == STATUS:
            since_clear = self.cycle - self.clear_cycle
            sweeping = 1 if since_clear < 256 else 0
            value = self.state | (sweeping << 3) | (self.tracked << 4) | (self.hit << 8)
            if self.saturated:
                value |= 0x0080
            if since_clear < 320:
                known &= ~0x0008
            if self.state != TRACK:
                known &= ~0x0070
            known &= ~(self.hit_unknown << 8)
        elif addr == SAMPLES_LO:
            value = self.samples & 0xFFFF
        elif addr == SAMPLES_HI:
            value = self.samples_hi_latch
        elif addr == DROPS:
            value = self.drops
        elif addr == HOPS:
            value = self.hops
        elif addr == ACQUIRED:
            value = self.acquired
        elif addr == ACQ_FIRST:
            value = self.acq_first
            known = self.acq_first_known
        elif addr == ACQ_LAST:
            value = self.acq_last
            known = self.acq_last_known
        elif addr == ACQ_MOVE:
            value = self.acq_move
            known = self.acq_move_known
        elif addr == PEAK_LO:
            value = self.peak_energy & 0xFFFF
        elif addr == PEAK_HI:
            value = (self.peak_energy >> 16) | (self.peak_dwell << 8)
        elif addr == PEAK_WHERE:
            value = (self.peak_lane << 8) | self.peak_slot
        elif addr == ADVANCES:
            value = self.advances
        elif addr == DELAYS:
            value = self.delays
        elif addr == PACKETS:
            value = self.packets
        elif addr == PKT_DROPPED:
            value = self.pkt_dropped
        elif addr == PKT_TRUNCATED:
            value = self.pkt_truncated
        elif addr == SYNCS:
            value = self.syncs
        elif addr == FIFO_LEVEL:
            value = len(self.fifo)
            if self.offered - self.last_fifo_write <= 4 or self.offered - self.ready_changed <= 8:
                known = 0
        else:
            value = 0
        return value & 0xFFFF, known & 0xFFFF

    # output side

    def set_ready(self, ready):
        ready = bool(ready)
        if ready != self.ready:
            if any(abs(self.offered - n) <= 8 for n in self.fifo_decisions[-4:]):
                raise ScheduleHazard(f"tready change at sample {self.offered} next to a FIFO write")
            self.ready = ready
            self.ready_changed = self.offered

    def check_reset_point(self):
        """A core reset must not cut a hop command or a byte on its way to the FIFO."""
        if self.offered - self.last_bit_event <= 8:
            raise ScheduleHazard(f"core reset at sample {self.offered} next to a framer event")
        if self.fifo_decisions and self.offered - self.fifo_decisions[-1] <= 8:
            raise ScheduleHazard(f"core reset at sample {self.offered} next to a FIFO write")
        if self.hop_sample_offered is not None and self.offered - self.hop_sample_offered <= 4:
            raise ScheduleHazard(f"core reset at sample {self.offered} next to a hop command")

    def samples_to_boundary(self):
        """Accepted samples from the last one to the next boundary, ignoring early-late corrections."""
        length = SYMBOL * self.active["hop_len"]
        distance = length - self.p
        if self.skip_wrap:
            distance += length
        return distance

    # sample stream

    def offer_sample(self, gap, i, q):
        self.offered += 1
        self.cycle += gap
        if self.last_accept_cycle is not None and self.cycle - self.last_accept_cycle < 4:
            self.drops = (self.drops + 1) & 0xFFFF
            self._drain()
            return False
        self.last_accept_cycle = self.cycle
        self.samples = (self.samples + 1) & MASK32
        self.since_write += 1
        if self.guard_pending and self.offered >= self.guard_offered:
            self.guard_samples = self.samples + 17
            self.guard_pending = False
        self._process(i, q)
        self._drain()
        return True

    def _process(self, xi, xq):
        p = self.p_next
        boundary = False
        if self.first:
            boundary = True
            self.first = False
        elif self.wrap_next:
            if self.skip_wrap:
                self.skip_wrap = False
            else:
                boundary = True
        if boundary:
            p = self._boundary(p)
        self.p = p

        # settings committed at a boundary apply to the boundary sample itself, in the lanes and in its wrap
        active = self.active
        hop_length = SYMBOL * active["hop_len"]

        if self.state == EVAL and self.eval_count == 0 and p == 80:
            self._search()

        yi, yq = mix(xi, xq, self.phase)

        # correlator lanes
        deviation = active["deviation"]
        for k in range(self.num_lanes):
            lane = self.lanes[k]
            if self.state == TRACK and k == self.tracked:
                stagger = 0
            else:
                stagger = active["stagger"][k]
            if lane.count == 0:
                lane.slot = (((p - stagger) % 16384) >> 6) & 0xFF
                lane.in_dwell = self.state == DWELL
                lane.in_track = self.state == TRACK
                lane.epoch = self.epoch
            offset = active["offset"][k]
            n = lane.count
            m = ((n * ((offset + deviation) & 0xFFFF)) & 0xFFFF) >> 10
            c = TONE_COS[m]
            s = TONE_SIN[m]
            lane.mark_i += yi * c + yq * s
            lane.mark_q += yq * c - yi * s
            m = ((n * ((offset - deviation) & 0xFFFF)) & 0xFFFF) >> 10
            c = TONE_COS[m]
            s = TONE_SIN[m]
            lane.space_i += yi * c + yq * s
            lane.space_q += yq * c - yi * s
            lane.count += 1
            if (p - stagger) % SYMBOL == SYMBOL - 1:
                self._dump(k, lane)

        # early-late gate
        # a delay makes the next sample repeat p = 4, and that sample must not update the filter again,
        # or a filter still over the limit would hold p at 4 for ever
        step = self.increment
        advance = False
        delay = False
        if (self.state == TRACK and active["ctrl"] & 1 and p == 4 and not self.gate_hold
                and self.first_valid and self.last_valid):
            self.gate_sum = sat24(self.gate_sum + self.e_first - self.e_last)
            limit = 256 * active["elg_thresh"]
            if self.gate_sum > limit:
                advance = True
                self.advances = (self.advances + 1) & 0xFFFF
                self.gate_sum = 0
                step = (2 * step) & MASK32
            elif self.gate_sum < -limit:
                delay = True
                self.delays = (self.delays + 1) & 0xFFFF
                self.gate_sum = 0
                step = 0
        self.gate_hold = delay
        if advance or delay:
            # the phase jump lies inside the slot-0 window in progress, so that window gives no E_first
            self.first_valid = False
            self.first_spoiled = True
        self.phase = (self.phase + step) & MASK32

        if advance:
            p_next = p + 2
        elif delay:
            p_next = p
        else:
            p_next = p + 1
        self.wrap_next = p_next >= hop_length
        self.p_next = 0 if self.wrap_next else p_next

    def _boundary(self, p):
        if self.offered <= self.guard_offered:
            raise ScheduleHazard(f"hop boundary at sample {self.offered} inside a register write window")

        # Past the landing window the outcome is still certain while the newest setting write is under
        # 16 samples old, counted from its earliest landing, because nothing commits wherever it landed.
        if self.samples <= self.guard_samples and self.since_write >= 16:
            raise ScheduleHazard(f"hop boundary at sample {self.offered} where the commit depends on the landing cycle")

        self.hops = (self.hops + 1) & 0xFFFF
        commands = 0
        if self.since_write >= 16:
            commands = self._commit()

        self.boundary_commands = commands
        self.boundary_samples = self.samples
        if commands & LOAD_SEED:
            self.lfsr = lfsr_step(self.active["seed"])
        else:
            self.lfsr = lfsr_step(self.lfsr)
        self.channel = self.lfsr & 0x3F
        self.increment = (self.active["base"] + self.channel * self.active["spacing"]) & MASK32

        p = self._step_state(commands, p)
        self.hop_sample_offered = self.offered
        self.events.append(("H", self.offered, self.channel))
        return p

    def _commit(self):
        old = self.active
        new = dict(self.shadow)
        new["cmd"] = 0
        commands = self.shadow["cmd"]
        self.shadow["cmd"] = 0
        self.active = new

        recent = self.offered - self.last_relevant_dump <= 4
        if new["eshift"] != old["eshift"] and recent:
            raise ScheduleHazard(f"ESHIFT commit at sample {self.offered} next to a window dump")
        if new["thresh"] != old["thresh"]:
            for k in range(self.num_lanes):
                if self.offered - self.last_add[k] <= 4:
                    self.hit_unknown |= 1 << k
        return commands

    def _step_state(self, commands, p):
        hop_len = self.active["hop_len"]
        if commands & STOP:
            self._leave_track()
            self.state = IDLE
        elif commands & ACQUIRE:
            self._leave_track()
            self._start_clear()
            self.state = CLEAR
        elif self.state == CLEAR:
            self.state = DWELL
            self.dwell_count = 0
        elif self.state == DWELL:
            self.dwell_count += 1
            if self.dwell_count >= self.active["dwell"]:
                # E follows the hop length of the first evaluation hop, in which the search runs
                self.state = EVAL
                self.eval_count = 0
                self.eval_target = 2 if hop_len == 2 else 1
        elif self.state == EVAL:
            self.eval_count += 1
            if self.eval_count >= self.eval_target:
                p = self._decide(p)
        return p

    def _leave_track(self):
        if self.state != TRACK:
            return
        if self.packet_open:
            self.fifo_decisions.append(self.offered)
            if self.offered - self.ready_changed <= 8:
                raise ScheduleHazard(f"FIFO write at sample {self.offered} next to a tready change")
            self._fifo_write(0, 1)
            self.pkt_truncated = (self.pkt_truncated + 1) & 0xFFFF
            self.packets = (self.packets + 1) & 0xFFFF
        self._reset_framer()

    def _start_clear(self):
        for words in self.words:
            for addr in range(256):
                words[addr] = 0
        self.epoch += 1
        self.clear_cycle = self.cycle
        self.search = None
        self.hit = 0
        self.hit_unknown = 0
        self.saturated = 0

    def _search(self):
        hop_len = self.active["hop_len"]
        thresh = self.active["thresh"]
        results = []
        for k in range(self.num_lanes):
            first = None
            last = None
            peak_addr = 0
            peak_energy = -1
            words = self.words[k]
            # a staggered lane's last window runs into the next hop
            limit = hop_len if self.active["stagger"][k] == 0 else hop_len - 1
            for addr in range(min(limit, 256)):
                energy = words[addr] & ENERGY_MAX
                if energy > thresh:
                    if first is None:
                        first = addr
                    last = addr
                if energy > peak_energy:
                    peak_energy = energy
                    peak_addr = addr
            results.append((first, last, peak_addr, words[peak_addr]))
        self.search = results

    def _decide(self, p):
        hop_len = self.active["hop_len"]
        hop_length = SYMBOL * hop_len
        stagger = self.active["stagger"]
        results = self.search or [(None, None, 0, 0)] * self.num_lanes

        best_lane = 0
        for k, result in enumerate(results):
            if result[3] & ENERGY_MAX > results[best_lane][3] & ENERGY_MAX:
                best_lane = k
        _, _, peak_addr, peak_word = results[best_lane]
        self.peak_energy = peak_word & ENERGY_MAX
        self.peak_dwell = peak_word >> 24
        self.peak_lane = best_lane
        self.peak_slot = peak_addr

        found = [(k, first, last) for k, (first, last, _, _) in enumerate(results) if first is not None]
        if not found:
            # the fields of h_first and h_last are not defined without a result
            self.acq_first = 0
            self.acq_first_known = 0x8000
            self.acq_last_known = 0
            self._start_clear()
            self.state = CLEAR
            return p

        h_first = min(SYMBOL * first + stagger[k] for k, first, _ in found)
        h_last = max(SYMBOL * last + stagger[k] for k, _, last in found)
        self.acq_first = 0x8000 | h_first
        self.acq_first_known = 0xFFFF
        self.acq_last = h_last
        self.acq_last_known = 0xFFFF
        self.acquired = (self.acquired + 1) & 0xFFFF
        self.state = TRACK
        self.tracked = best_lane
        self.gate_sum = 0
        self.first_valid = False
        self.first_spoiled = False
        self.last_valid = False
        self.gate_hold = False
        self._reset_framer()

        if h_first > 0:
            if h_first >= hop_length:
                raise ScheduleHazard(f"h_first {h_first} beyond the hop at sample {self.offered}")
            self.acq_move = h_first
            self.acq_move_known = 0xFFFF
            self.skip_wrap = True
            return hop_length - h_first
        lead = max(0, SYMBOL * (hop_len - 1) - h_last)
        self.acq_move = 0x8000 | lead
        self.acq_move_known = 0xFFFF if lead else 0x7FFF
        return lead

    def _dump(self, k, lane):
        active = self.active
        eshift = active["eshift"]
        mark = tone_energy(lane.mark_i, lane.mark_q, eshift)
        space = tone_energy(lane.space_i, lane.space_q, eshift)
        lane.count = 0
        lane.mark_i = lane.mark_q = lane.space_i = lane.space_q = 0

        if lane.in_dwell and lane.epoch == self.epoch:
            self.last_relevant_dump = self.offered
            self.last_add[k] = self.offered
            words = self.words[k]
            word = words[lane.slot]
            energy = word & ENERGY_MAX
            dwell = word >> 24
            for part in (mark, space):
                # a sum that clips sets the lane's flag, one landing exactly on 0xFFFFFF does not
                if energy + part > ENERGY_MAX:
                    self.saturated |= 1 << k
                energy = min(energy + part, ENERGY_MAX)
                dwell = min(dwell + 1, DWELL_MAX)
                if energy > active["thresh"]:
                    self.hit |= 1 << k
            words[lane.slot] = energy | (dwell << 24)

        if lane.in_track and self.state == TRACK and k == self.tracked:
            self.last_relevant_dump = self.offered
            symbol_energy = mark + space
            if active["ctrl"] & 1:
                if lane.slot == 0 and self.first_spoiled:
                    self.first_spoiled = False
                elif lane.slot == 0:
                    self.e_first = symbol_energy
                    self.first_valid = True
                if lane.slot == active["hop_len"] - 1:
                    self.e_last = symbol_energy
                    self.last_valid = True
            self._frame_bit(1 if mark > space else 0)

    # slicer and framer

    def _frame_bit(self, bit):
        if self.frame_mode == "sync":
            self.history = ((self.history << 1) | bit) & 0x1FFF
            self.history_bits += 1
            if self.history_bits >= 13 and self.history == BARKER:
                self.syncs = (self.syncs + 1) & 0xFFFF
                self.frame_mode = "length"
                self.field = 0
                self.field_bits = 0
                self.last_bit_event = self.offered
            return

        self.field = (self.field << 1) | bit
        self.field_bits += 1
        if self.field_bits < 8:
            return
        self.last_bit_event = self.offered
        value = self.field
        self.field = 0
        self.field_bits = 0
        if self.frame_mode == "length":
            if value == 0:
                self._reset_framer()
            else:
                self.frame_mode = "payload"
                self.remaining = value
                self.byte_index = 0
            return

        last = self.remaining == 1
        self._deliver(value, self.byte_index == 0, last)
        self.byte_index += 1
        self.remaining -= 1
        if last:
            self._reset_framer()

    def _deliver(self, byte, first, last):
        free = FIFO_DEPTH - len(self.fifo)
        self.fifo_decisions.append(self.offered)
        if self.offered - self.ready_changed <= 8:
            raise ScheduleHazard(f"FIFO write at sample {self.offered} next to a tready change")
        if first:
            if free >= 2 or (last and free >= 1):
                self._fifo_write(byte, 1 if last else 0)
                if last:
                    self.packets = (self.packets + 1) & 0xFFFF
                else:
                    self.packet_open = True
            else:
                self.pkt_dropped = (self.pkt_dropped + 1) & 0xFFFF
                self.packet_discard = True
            return
        if self.packet_discard:
            return
        if last:
            self._fifo_write(byte, 1)
            self.packets = (self.packets + 1) & 0xFFFF
            self.packet_open = False
        elif free >= 2:
            self._fifo_write(byte, 0)
        else:
            self._fifo_write(byte, 1)
            self.packets = (self.packets + 1) & 0xFFFF
            self.pkt_truncated = (self.pkt_truncated + 1) & 0xFFFF
            self.packet_open = False
            self.packet_discard = True

    def _fifo_write(self, byte, last):
        if len(self.fifo) >= FIFO_DEPTH:
            raise AssertionError("output FIFO overflow")
        self.fifo.append((byte, last))
        self.last_fifo_write = self.offered

    def _drain(self):
        if self.ready:
            while self.fifo:
                byte, last = self.fifo.popleft()
                self.events.append(("A", byte, last))

    def take_events(self):
        events = self.events
        self.events = []
        return events
