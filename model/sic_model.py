# ------------------------------------------------------------------
# sic_model.py   Bit-exact stream model of the sic block
# ------------------------------------------------------------------

from dataclasses import dataclass, field, replace

import numpy as np

# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

WINDOW        = 512
LOOKAHEAD     = 128
DPCCH_SF      = 256
LANES         = 8
BANKS         = 8
USERS         = 20
FINGERS       = 4
PACKET_WORDS  = 13
PACKET_TYPE   = 0x1
SF_SEL_MAX    = 5
CODE_BITS     = 25
CODE_MASK     = (1 << CODE_BITS) - 1
NUMBER_BITS   = 24
FRAME         = 38400

STATUS_CORE_RESET = 1
STATUS_FE_RESET   = 2
STATUS_PENDING    = 3
STATUS_MALFORMED  = 4
STATUS_FRAMING    = 5
STATUS_MBIST      = 6


# ------------------------------------------------------------------
# Word formats
# ------------------------------------------------------------------

def to_signed8(value):
    return ((int(value) & 0xFF) ^ 0x80) - 0x80


def saturate8(value):
    return max(-128, min(127, value))


def pack_chip(parts):
    """Pack (a0 I, a0 Q, a1 I, a1 Q) into one sample or residual word."""
    word = 0
    for index, part in enumerate(parts):
        word |= (int(part) & 0xFF) << (8 * index)
    return word


def unpack_chip(word):
    return tuple(to_signed8(word >> (8 * index)) for index in range(4))


def status_word(code, window, user=0):
    return code | (user & 0x1F) << 4 | (window & 0xFF) << 16


@dataclass(frozen=True)
class InputWord:
    tag:   int
    first: int
    last:  int
    data:  int

    def line(self):
        return f"{self.tag << 34 | self.first << 33 | self.last << 32 | self.data:09x}"


@dataclass(frozen=True)
class OutputWord:
    first: int
    last:  int
    data:  int

    def line(self):
        return f"{self.first << 33 | self.last << 32 | self.data:09x}"


def sample(parts, last=0, first=0):
    return InputWord(0, first, last, pack_chip(parts))


# ------------------------------------------------------------------
# Configuration record
# ------------------------------------------------------------------

@dataclass(frozen=True)
class UserRecord:
    user:        int
    enable:      bool
    load_code:   bool
    power:       int
    beta_d:      int
    beta_c:      int
    sf_sel:      int
    fingers:     int
    slot_offset: int
    x:           int
    y:           int
    frame_chip:  int
    code_number: int
    delays:      tuple      # four entries, those at or beyond the finger count unused
    taps:        tuple      # four (a0 I, a0 Q, a1 I, a1 Q) tuples

    @property
    def spreading_factor(self):
        return 8 << self.sf_sel

    @property
    def phase(self):
        return self.slot_offset % DPCCH_SF


def encode_packet(record, packet_type=PACKET_TYPE):
    words = [
        packet_type | record.user << 8 | int(record.enable) << 16 | int(record.load_code) << 17,
        record.power | record.beta_d << 16 | record.beta_c << 20 | record.sf_sel << 24
        | (record.fingers - 1) << 28,
        record.slot_offset | record.frame_chip << 16,
        record.x,
        record.y,
    ]
    for finger in range(FINGERS):
        words.append(record.delays[finger])
        words.append(pack_chip(record.taps[finger]))
    words[5] |= record.code_number << 8
    return words


def decode_packet(words):
    """Return the packet type and the record held in 13 packet words."""
    head, gains = words[0], words[1]
    record = UserRecord(
        user        = head >> 8 & 0x1F,
        enable      = bool(head >> 16 & 1),
        load_code   = bool(head >> 17 & 1),
        power       = gains & 0xFFFF,
        beta_d      = gains >> 16 & 0xF,
        beta_c      = gains >> 20 & 0xF,
        sf_sel      = gains >> 24 & 0x7,
        fingers     = (gains >> 28 & 0x3) + 1,
        slot_offset = words[2] & 0xFFF,
        x           = words[3] & CODE_MASK,
        y           = words[4] & CODE_MASK,
        frame_chip  = words[2] >> 16 & 0xFFFF,
        code_number = words[5] >> 8 & (1 << NUMBER_BITS) - 1,
        delays      = tuple(words[5 + 2 * finger] & 0x7F for finger in range(FINGERS)),
        taps        = tuple(unpack_chip(words[6 + 2 * finger]) for finger in range(FINGERS)),
    )
    return head & 0xF, record


# ------------------------------------------------------------------
# Long scrambling code
# ------------------------------------------------------------------

def frame_start_state(number):
    """x and y registers at frame chip 0 of code number N."""
    return number & (1 << NUMBER_BITS) - 1 | 1 << NUMBER_BITS, CODE_MASK


def frame_state(number, frame_chip):
    """x and y registers at a frame chip of code number N, the state that a host loads."""
    return CodeSequence(*frame_start_state(number)).state(frame_chip)


class CodeSequence:
    """x and y sequences from one state on, indexed by chips since that state."""

    def __init__(self, x, y):
        self.x = [x >> bit & 1 for bit in range(CODE_BITS)]
        self.y = [y >> bit & 1 for bit in range(CODE_BITS)]

    def _extend(self, count):
        while len(self.x) < count:
            i = len(self.x) - CODE_BITS
            self.x.append(self.x[i + 3] ^ self.x[i])
            self.y.append(self.y[i + 3] ^ self.y[i + 2] ^ self.y[i + 1] ^ self.y[i])

    def state(self, n):
        self._extend(n + CODE_BITS)
        x = sum(self.x[n + bit] << bit for bit in range(CODE_BITS))
        y = sum(self.y[n + bit] << bit for bit in range(CODE_BITS))
        return x, y

    def values(self, n):
        """sI and sQ (+1 or -1) at the indices n, whose parity is that of the global chips."""
        self._extend(int(n.max()) + CODE_BITS)
        x = np.array(self.x, dtype=np.int64)
        y = np.array(self.y, dtype=np.int64)
        c1 = x[n] ^ y[n]
        even = n - n % 2
        c2 = x[even + 4] ^ x[even + 7] ^ x[even + 18] ^ y[even + 4] ^ y[even + 6] ^ y[even + 17]
        s_i = 1 - 2 * c1
        s_q = s_i * (1 - 2 * (n % 2)) * (1 - 2 * c2)
        return s_i, s_q


class LongCode:
    """Scrambling code of one user, with the state (x, y) and frame chip F loaded at global chip origin.

    At every frame start after the load the code starts again from the
    frame-start state of the code number.
    """

    def __init__(self, x, y, origin, frame_chip, number):
        if origin % 2 or frame_chip % 2:
            raise ValueError("a code is loaded at a window start, with an even frame chip")
        self.origin = origin
        self.restart = origin + (FRAME - frame_chip % FRAME) % FRAME
        self.loaded = CodeSequence(x, y)
        self.frame = CodeSequence(*frame_start_state(number))

    def frame_starts(self, start, stop):
        """Global chips of the frame starts in start to stop - 1."""
        first = self.restart + max(0, -(-(start - self.restart) // FRAME)) * FRAME
        return list(range(first, stop, FRAME))

    def state(self, chip):
        """x and y registers at a global chip."""
        if chip < self.origin:
            raise ValueError("chip before the code was loaded")
        if chip < self.restart:
            return self.loaded.state(chip - self.origin)
        return self.frame.state((chip - self.restart) % FRAME)

    def values(self, start, stop):
        """sI and sQ (+1 or -1) for the global chips start to stop - 1."""
        if start < self.origin:
            raise ValueError("chip before the code was loaded")
        chips = np.arange(start, stop)
        s_i = np.zeros(len(chips), dtype=np.int64)
        s_q = np.zeros(len(chips), dtype=np.int64)
        before = chips < self.restart
        for sequence, chosen, index in ((self.loaded, before, chips - self.origin),
                                        (self.frame, ~before, (chips - self.restart) % FRAME)):
            if chosen.any():
                s_i[chosen], s_q[chosen] = sequence.values(index[chosen])
        return s_i, s_q


# ------------------------------------------------------------------
# Arithmetic of despreading, decisions and regeneration
# ------------------------------------------------------------------

def dpdch_code(chips, phase):
    """OVSF code C(SF, SF/4): +1 at symbol positions 0 and 1 modulo 4, -1 at 2 and 3."""
    return np.where((chips - phase) % 4 < 2, 1, -1)


def soft_symbol(metric, spreading_factor):
    shift = spreading_factor.bit_length() - 1 + 8
    return saturate8(metric >> shift)


def regenerate(s_i, s_q, a, b, tap):
    """Chips of one finger, rows a0 I, a0 Q, a1 I, a1 Q."""
    u_i = s_i * a - s_q * b
    u_q = s_i * b + s_q * a
    rows = []
    for antenna in range(2):
        h_i, h_q = tap[2 * antenna], tap[2 * antenna + 1]
        rows.append((h_i * u_i - h_q * u_q + 16) >> 5)
        rows.append((h_i * u_q + h_q * u_i + 16) >> 5)
    return np.stack(rows)


def ceil_div(a, b):
    return -(-a // b)


def decided_symbols(window, phase, spreading_factor, epoch_start):
    """Indices of the symbols that end in a window and begin at or after epoch_start."""
    low = WINDOW * window
    first = max(ceil_div(low - phase + 1, spreading_factor) - 1,
                ceil_div(epoch_start - phase, spreading_factor))
    last = (low + WINDOW - phase) // spreading_factor - 1
    return range(first, last + 1)


def add_by_symbol(sums, symbols, values):
    for symbol in np.unique(symbols):
        key = int(symbol)
        sums[key] = sums.get(key, 0) + int(values[symbols == symbol].sum())


# ------------------------------------------------------------------
# Input stream: framing and configuration packets
# ------------------------------------------------------------------

class FrontEnd:
    """Cuts the input stream into windows, packets and status events."""

    def __init__(self, statuses):
        self.statuses = statuses
        self.synced = False
        self.window = 0
        self.chip = 0
        self.received = {}           # window -> chips carried, abandoned windows included
        self.kept = []
        self.abandoned = []
        self.reached = -1            # highest global chip carried
        self.packet = None
        self.records = []            # (first window, record) in arrival order
        self.pending = {}            # user -> window the pending packet applies from

    def take(self, word):
        if word.tag:
            self.take_config(word)
        else:
            self.take_sample(word)

    # Samples
    def take_sample(self, word):
        if self.packet is not None:
            self.drop_packet()

        if not self.synced:
            if word.last:
                self.synced = True
                self.chip = 0
            return

        self.received.setdefault(self.window, []).append(unpack_chip(word.data))
        self.reached = WINDOW * self.window + self.chip

        # Chip 127 lets the block start the window before, if it was kept. A
        # packet dropped with an abandoned window stays pending until then.
        if self.chip == LOOKAHEAD - 1 and self.kept and self.kept[-1] == self.window - 1:
            self.pending = {user: first for user, first in self.pending.items() if first >= self.window}

        # An abandoned window keeps its number, the next one counts on. The
        # window before loses its look-ahead when the fault comes before
        # chip 127, and is abandoned first.
        at_end = self.chip == WINDOW - 1
        if bool(word.last) != at_end:
            if self.chip < LOOKAHEAD - 1 and self.kept and self.kept[-1] == self.window - 1:
                self.abandon(self.kept.pop())
            self.abandon(self.window)
            self.synced = False
        elif at_end:
            self.kept.append(self.window)
        else:
            self.chip += 1
            return
        self.window += 1
        self.chip = 0

    def abandon(self, window):
        self.statuses.append(status_word(STATUS_FRAMING, window))
        self.abandoned.append(window)

    # Configuration words
    def take_config(self, word):
        if word.first:
            if self.packet is not None:
                self.drop_packet()
            self.packet = []
        elif self.packet is None:
            return

        self.packet.append(word.data)
        if len(self.packet) == PACKET_WORDS:
            if word.last:
                self.finish_packet()
            else:
                self.drop_packet()
        elif word.last:
            self.drop_packet()

    def drop_packet(self, code=STATUS_MALFORMED):
        user = self.packet[0] >> 8 & 0x1F
        self.statuses.append(status_word(code, self.window, user))
        self.packet = None

    def finish_packet(self):
        packet_type, record = decode_packet(self.packet)
        if (packet_type != PACKET_TYPE or record.user >= USERS or record.sf_sel > SF_SEL_MAX
                or record.frame_chip % 2 or record.frame_chip >= FRAME):
            self.drop_packet()
            return
        if record.user in self.pending:
            self.drop_packet(STATUS_PENDING)
            return

        # Applies from the first window whose chip 0 follows
        first = self.window + 1 if self.synced and self.chip > 0 else self.window
        self.records.append((first, record))
        self.pending[record.user] = first
        self.packet = None


# ------------------------------------------------------------------
# User state
# ------------------------------------------------------------------

@dataclass
class UserState:
    user:          int
    enabled:       bool = False
    record:        UserRecord = None
    code:          LongCode = None
    first_window:  int = 0
    epoch_start:   int = 0
    dpdch_sum:     dict = field(default_factory=dict)
    dpcch_sum:     dict = field(default_factory=dict)
    dpdch_hard:    dict = field(default_factory=dict)
    dpcch_hard:    dict = field(default_factory=dict)
    dpdch_soft:    list = field(default_factory=list)
    dpcch_soft:    list = field(default_factory=list)

    def apply(self, record, window):
        start = WINDOW * window
        if not record.enable:
            self.enabled = False
            self.record = record
            return

        if self.enabled and not record.load_code:
            self.record = replace(record, sf_sel=self.record.sf_sel, slot_offset=self.record.slot_offset,
                                  x=self.record.x, y=self.record.y, frame_chip=self.record.frame_chip,
                                  code_number=self.record.code_number)
            return

        # New code epoch, with the first-window rules
        self.record = record
        self.code = LongCode(record.x, record.y, start, record.frame_chip, record.code_number)
        self.enabled = True
        self.first_window = window
        self.epoch_start = start + record.phase
        self.dpdch_sum, self.dpcch_sum = {}, {}
        self.dpdch_hard, self.dpcch_hard = {}, {}

    def cancel_range(self, window):
        phase = self.record.phase
        if window == self.first_window:
            count = len(decided_symbols(window, phase, DPCCH_SF, self.epoch_start))
            return self.epoch_start, self.epoch_start + DPCCH_SF * count
        start = WINDOW * window - (WINDOW * window - phase) % DPCCH_SF
        return start, start + WINDOW


# ------------------------------------------------------------------
# Core: despreading, decisions and cancellation
# ------------------------------------------------------------------

class Canceller:
    def __init__(self, residual, lanes=LANES):
        self.residual = residual
        self.lanes = lanes
        self.users = [UserState(user) for user in range(USERS)]
        self.symbols = []
        self.trace = []

    # Window schedule
    def process(self, window, records, after_gap=False):
        # No user is carried across an abandoned window
        if after_gap:
            for state in self.users:
                state.enabled = False
        for record in records:
            self.users[record.user].apply(record, window)

        active = [state for state in self.users if state.enabled]
        ranked = sorted(active, key=lambda state: (-state.record.power, state.user))
        groups = self.groups(ranked)
        entry = {
            "window":       window,
            "users":        {state.user: (state.record, state.code.origin, state.first_window == window)
                             for state in active},
            "groups":       [[state.user for state in group] for group in groups],
            "group_jobs":   [sum(state.record.fingers for state in group) for group in groups],
            "ideal_cycles": 1024 * sum(state.record.fingers for state in active) // self.lanes,
            "gaps":         [],
            "saturated":    [],
        }

        for group in groups:
            for state in group:
                self.despread(state, window)
            for state in group:
                self.decide(state, window)
            self.cancel(group, window, entry)

        for state in active:
            self.symbols.extend(self.symbol_packet(state, window))
        self.trace.append(entry)

    def groups(self, ranked):
        groups, jobs = [], 0
        for state in ranked:
            if not groups or jobs + state.record.fingers > self.lanes:
                groups.append([])
                jobs = 0
            groups[-1].append(state)
            jobs += state.record.fingers
        return groups

    # Despreading and combining
    def despread(self, state, window):
        record = state.record
        phase, spreading_factor = record.phase, record.spreading_factor
        start = max(WINDOW * window, state.epoch_start)
        stop = WINDOW * (window + 1)
        chips = np.arange(start, stop)
        s_i, s_q = state.code.values(start, stop)
        code_d = dpdch_code(chips, phase)

        metric_d = np.zeros(len(chips), dtype=np.int64)
        metric_c = np.zeros(len(chips), dtype=np.int64)
        for finger in range(record.fingers):
            r = self.residual[:, chips + record.delays[finger]]
            tap = record.taps[finger]
            for antenna in range(2):
                r_i, r_q = r[2 * antenna], r[2 * antenna + 1]
                h_i, h_q = tap[2 * antenna], tap[2 * antenna + 1]
                y_i = r_i * s_i + r_q * s_q
                y_q = r_q * s_i - r_i * s_q
                metric_d += code_d * (h_i * y_i + h_q * y_q)
                metric_c += h_i * y_q - h_q * y_i

        add_by_symbol(state.dpdch_sum, (chips - phase) // spreading_factor, metric_d)
        add_by_symbol(state.dpcch_sum, (chips - phase) // DPCCH_SF, metric_c)

    def decide(self, state, window):
        record = state.record
        state.dpdch_soft, state.dpcch_soft = [], []
        for sums, hard, soft, spreading_factor in (
                (state.dpdch_sum, state.dpdch_hard, state.dpdch_soft, record.spreading_factor),
                (state.dpcch_sum, state.dpcch_hard, state.dpcch_soft, DPCCH_SF)):
            for symbol in decided_symbols(window, record.phase, spreading_factor, state.epoch_start):
                metric = sums.pop(symbol)
                soft.append(soft_symbol(metric, spreading_factor))
                hard[symbol] = 1 if metric >= 0 else -1

    # Regeneration and saturating subtraction
    def cancel(self, group, window, entry):
        steps, lane = [], 0
        for state in group:
            start, stop = state.cancel_range(window)
            for finger in range(state.record.fingers):
                first = start + state.record.delays[finger]
                # Lane reaches residual chip q at cycle q + offset
                offset = (first - lane) % BANKS - first
                steps.append((offset, lane, state, finger, first, stop - start))
                lane += 1

        entry["gaps"].append(self.cycle_gaps(steps))
        entry["saturated"].append(0)

        chips_of = {}
        for state in group:
            record = state.record
            start, stop = state.cancel_range(window)
            chips = np.arange(start, stop)
            phase = record.phase
            data = np.array([state.dpdch_hard[int(k)] for k in (chips - phase) // record.spreading_factor])
            control = np.array([state.dpcch_hard[int(j)] for j in (chips - phase) // DPCCH_SF])
            a = record.beta_d * data * dpdch_code(chips, phase)
            b = record.beta_c * control
            chips_of[state.user] = (chips, *state.code.values(start, stop), a, b)

        for offset, lane, state, finger, first, length in self.order(steps):
            chips, s_i, s_q, a, b = chips_of[state.user]
            chips_e = regenerate(s_i, s_q, a, b, state.record.taps[finger])
            target = chips + state.record.delays[finger]
            value = self.residual[:, target] - chips_e
            entry["saturated"][-1] += int(np.count_nonzero((value < -128) | (value > 127)))
            self.residual[:, target] = np.clip(value, -128, 127)

    @staticmethod
    def cycle_gaps(steps):
        """Cycle gaps between lanes that share residual chips."""
        gaps = set()
        for index, step in enumerate(steps):
            for other in steps[index + 1:]:
                if step[4] < other[4] + other[5] and other[4] < step[4] + step[5]:
                    gaps.add(abs(step[0] - other[0]))
        return gaps

    @staticmethod
    def order(steps):
        return sorted(steps, key=lambda step: step[0])

    # Output packets
    def symbol_packet(self, state, window):
        data, control = state.dpdch_soft, state.dpcch_soft
        words = [state.user | (window & 0xFF) << 8 | len(data) << 16 | len(control) << 24]
        for start in range(0, len(data), 4):
            words.append(pack_chip(data[start:start + 4]))
        words.append(pack_chip(control))
        return [OutputWord(int(index == 0), int(index == len(words) - 1), word)
                for index, word in enumerate(words)]


class RangeCanceller(Canceller):
    """Chip-range schedule: every job on all lanes, one job after another."""

    def groups(self, ranked):
        groups, jobs = [], self.lanes
        for state in ranked:
            if jobs >= self.lanes:
                groups.append([])
                jobs = 0
            groups[-1].append(state)
            jobs += state.record.fingers
        return groups

    # The lanes of a job cover disjoint chip ranges and finish together, so
    # no lane offsets apply and jobs subtract in list order.
    @staticmethod
    def cycle_gaps(steps):
        return set()

    @staticmethod
    def order(steps):
        return list(steps)


SCHEDULES = {"whole": Canceller, "range": RangeCanceller}


# ------------------------------------------------------------------
# Whole block
# ------------------------------------------------------------------

@dataclass
class Result:
    symbols:  list
    statuses: list
    residual: list
    trace:    list
    records:  list


class SicModel:
    def __init__(self, lanes=LANES, schedule="range"):
        if schedule not in SCHEDULES:
            raise ValueError(f"unknown schedule {schedule}")
        self.lanes = lanes
        self.schedule = schedule

    def run(self, words, start_status=STATUS_CORE_RESET):
        statuses = [status_word(start_status, 0)]
        front = FrontEnd(statuses)
        for word in words:
            front.take(word)

        # Residual memory by global chip 512 w + c, chips never carried read as 0
        residual = np.zeros((4, WINDOW * (front.window + 1)), dtype=np.int64)
        for window, chips in front.received.items():
            residual[:, WINDOW * window:WINDOW * window + len(chips)] = np.array(chips).T

        # A window needs chips 0 to 127 of the next window, and is sent after the next processed one.
        # Packets that apply from an abandoned window are dropped.
        core = self.canceller(residual)
        abandoned = set(front.abandoned)
        records = [(first, record) for first, record in front.records if first not in abandoned]
        output = []
        previous = None
        for window in front.kept:
            if front.reached < WINDOW * (window + 1) + LOOKAHEAD - 1:
                break
            due = [record for first, record in records if first <= window]
            records = [(first, record) for first, record in records if first > window]
            core.process(window, due, previous is not None and previous != window - 1)
            if previous is not None:
                output.extend(self.residual_window(core.residual, previous))
            previous = window

        # The last window processed before a fault is final at once
        if previous is not None and any(window > previous for window in front.abandoned):
            output.extend(self.residual_window(core.residual, previous))

        return Result(core.symbols, statuses, output, core.trace, front.records)

    def canceller(self, residual):
        return SCHEDULES[self.schedule](residual, self.lanes)

    @staticmethod
    def residual_window(residual, window):
        words = []
        for chip in range(WINDOW):
            word = pack_chip(residual[:, WINDOW * window + chip])
            words.append(OutputWord(int(chip == 0), int(chip == WINDOW - 1), word))
        return words


def parse_symbol_packets(words):
    """Split symbol-stream words into (user, window, dpdch soft, dpcch soft) tuples."""
    packets, current = [], []
    for word in words:
        current.append(word.data)
        if word.last:
            head = current[0]
            count_d, count_c = head >> 16 & 0x7F, head >> 24 & 0x3
            data = [to_signed8(current[1 + k // 4] >> (8 * (k % 4))) for k in range(count_d)]
            control = [to_signed8(current[-1] >> (8 * j)) for j in range(count_c)]
            packets.append((head & 0x1F, head >> 8 & 0xFF, data, control))
            current = []
    return packets
