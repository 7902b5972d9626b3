# ------------------------------------------------------------------
# channel.py   Uplink channel and input stream builder
# ------------------------------------------------------------------

from collections import defaultdict
from dataclasses import dataclass, replace

import numpy as np

from sic_model import (CODE_BITS, CODE_MASK, FINGERS, LOOKAHEAD, NUMBER_BITS, PACKET_WORDS, WINDOW, DPCCH_SF,
                       CodeSequence, InputWord, LongCode, UserRecord, dpdch_code, encode_packet, pack_chip,
                       regenerate, sample)

# A frame chip of 2 at the load puts the next frame start 38,398 chips
# later, past the last window of every case that does not test it.
DISTANT_FRAME_CHIP = 2


# ------------------------------------------------------------------
# Long code of the UE
# ------------------------------------------------------------------
# The UE's frame-start state is written here from TS 25.213, section
# 4.3.2.2, apart from the model's, so that a case whose code restarts
# checks the model against the standard.

def ue_frame_start(number):
    """x and y of frame chip 0: x(0) to x(23) the bits of N, x(24) = 1, y(0) to y(24) = 1."""
    x = [number >> bit & 1 for bit in range(NUMBER_BITS)] + [1]
    y = [1] * CODE_BITS
    return sum(bit << index for index, bit in enumerate(x)), sum(bit << index for index, bit in enumerate(y))


def host_state(number, frame_chip):
    """x and y of a frame chip of code number N, as a host loads them."""
    return CodeSequence(*ue_frame_start(number)).state(frame_chip)


class UeCode(LongCode):
    """Code that the UE sends: the loaded state up to its frame start, then the standard's frames."""

    def __init__(self, x, y, origin, frame_chip, number):
        super().__init__(x, y, origin, frame_chip, number)
        self.frame = CodeSequence(*ue_frame_start(number))


@dataclass(frozen=True)
class Transmission:
    record: UserRecord
    code:   LongCode


# ------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------

class Channel:
    """Sum of the users' finger signals per antenna, small noise, 8-bit samples."""

    def __init__(self, seed, noise=1.0, noise_limit=None):
        self.rng = np.random.default_rng([seed, 2])
        self.noise = noise
        self.noise_limit = noise_limit
        self.sent = {}

    def symbol(self, user, origin, kind, index):
        key = (user, origin, kind, index)
        if key not in self.sent:
            self.sent[key] = int(self.rng.choice((-1, 1)))
        return self.sent[key]

    def build(self, plan, length):
        """Samples of global chips 0 to length - 1, rows a0 I, a0 Q, a1 I, a1 Q."""
        total = np.zeros((4, length), dtype=np.int64)
        for window, users in enumerate(plan):
            start = WINDOW * window
            stop = min(start + WINDOW, length)
            if start >= stop:
                break
            for user in sorted(users):
                self.transmit(total, user, users[user], np.arange(start, stop))

        if self.noise:
            noise = np.rint(self.rng.normal(0.0, self.noise, total.shape)).astype(np.int64)
            if self.noise_limit is not None:
                noise = np.clip(noise, -self.noise_limit, self.noise_limit)
            total += noise
        return np.clip(total, -128, 127)

    def transmit(self, total, user, transmission, chips):
        record, code = transmission.record, transmission.code
        phase = record.phase
        data = np.array([self.symbol(user, code.origin, "dpdch", int(k))
                         for k in (chips - phase) // record.spreading_factor])
        control = np.array([self.symbol(user, code.origin, "dpcch", int(j))
                            for j in (chips - phase) // DPCCH_SF])

        # Same rounding as the regeneration, so that correct decisions cancel exactly
        a = record.beta_d * data * dpdch_code(chips, phase)
        b = record.beta_c * control
        s_i, s_q = code.values(int(chips[0]), int(chips[-1]) + 1)
        for finger in range(record.fingers):
            target = chips + record.delays[finger]
            inside = target < total.shape[1]
            chips_e = regenerate(s_i, s_q, a, b, record.taps[finger])
            total[:, target[inside]] += chips_e[:, inside]


# ------------------------------------------------------------------
# Input stream of one run
# ------------------------------------------------------------------

def packet_words(data, first=0, last=PACKET_WORDS - 1):
    """Configuration words with in_first and in_last on the given word indices."""
    return [InputWord(1, int(index == first), int(index == last), word) for index, word in enumerate(data)]


class Scenario:
    """Configuration plan, channel and word order of one input stream."""

    def __init__(self, windows, seed, noise=1.0, tail=LOOKAHEAD, noise_limit=None):
        self.windows = windows
        self.tail = tail
        self.rng = np.random.default_rng([seed, 1])
        self.channel = Channel(seed, noise, noise_limit)
        self.plan = [dict() for _ in range(windows + 1)]
        self.inserts = defaultdict(list)
        self.lead = [sample(self.noise_chip()) for _ in range(2)] + [sample(self.noise_chip(), last=1)]
        self.sample_first = set()
        self.omitted = set()         # (window, chip) not sent, in the discarded chips after a framing error
        self.marks = {}              # (window, chip) -> in_last sent there, for framing errors
        self.skipped = 0             # windows the block numbers before window 0 of the plan
        self.restarts = set()        # first windows processed after an abandoned one
        self.cache = {}

    def noise_chip(self):
        return tuple(int(value) for value in self.rng.integers(-4, 5, 4))

    # Random fields
    def random_taps(self, count, low, high):
        taps = []
        for _ in range(count):
            magnitude = self.rng.uniform(low, high, 2)
            angle = self.rng.uniform(0, 2 * np.pi, 2)
            taps.append(tuple(int(value) for value in (
                np.rint(magnitude[0] * np.cos(angle[0])), np.rint(magnitude[0] * np.sin(angle[0])),
                np.rint(magnitude[1] * np.cos(angle[1])), np.rint(magnitude[1] * np.sin(angle[1])))))
        return taps

    def random_code(self):
        return int(self.rng.integers(1, CODE_MASK + 1)), int(self.rng.integers(0, CODE_MASK + 1))

    def record(self, user, fingers=4, delays=None, taps=None, load_code=True, enable=True, power=1000,
               beta_d=8, beta_c=4, sf_sel=0, slot_offset=0, code=None, frame_chip=DISTANT_FRAME_CHIP,
               code_number=0):
        """Record with the unused finger words and, where not loaded, the code words filled at random."""
        delays = list(delays if delays is not None else sorted(self.rng.integers(0, 128, fingers)))
        taps = list(taps if taps is not None else self.random_taps(fingers, 8, 24))
        while len(delays) < FINGERS:
            delays.append(int(self.rng.integers(0, 128)))
            taps.append(tuple(int(value) for value in self.rng.integers(-128, 128, 4)))
        x, y = code if code is not None else self.random_code()
        return UserRecord(user=user, enable=enable, load_code=load_code, power=power, beta_d=beta_d,
                          beta_c=beta_c, sf_sel=sf_sel, fingers=fingers, slot_offset=slot_offset, x=x, y=y,
                          frame_chip=frame_chip, code_number=code_number,
                          delays=tuple(int(delay) for delay in delays), taps=tuple(taps))

    # Placement
    def insert(self, at, words):
        """Place words before sample (window, chip), or at "lead" (before window 0) or "end"."""
        self.inserts[at].extend(words)

    def configure(self, record, window, at=None, data=None):
        """Send a packet that the block takes, and enter its effect in the plan from window on."""
        if at is None:
            at = "lead" if window == 0 else (window - 1, WINDOW // 2)
        self.insert(at, packet_words(data or encode_packet(record)))

        previous = self.plan[window - 1].get(record.user) if window > 0 and window not in self.restarts else None
        if not record.enable:
            transmission = None
        elif record.load_code or previous is None:
            code = UeCode(record.x, record.y, WINDOW * window, record.frame_chip, record.code_number)
            transmission = Transmission(record, code)
        else:
            kept = previous.record
            effective = replace(record, sf_sel=kept.sf_sel, slot_offset=kept.slot_offset, x=kept.x, y=kept.y,
                                frame_chip=kept.frame_chip, code_number=kept.code_number)
            transmission = Transmission(effective, previous.code)

        # Until the next restart, which disables every user
        stop = min([later for later in self.restarts if later > window], default=len(self.plan))
        for users in self.plan[window:stop]:
            users.pop(record.user, None)
            if transmission is not None:
                users[record.user] = transmission

    def restart(self, window):
        """Disable every user from window on, the first window processed after a framing error."""
        self.restarts.add(window)
        for users in self.plan[window:]:
            users.clear()

    # Stream
    def samples(self, length=None):
        length = length or WINDOW * self.windows + self.tail
        if length not in self.cache:
            self.cache[length] = self.channel.build(self.plan, length)
        return self.cache[length]

    def words(self):
        chips = self.samples()
        words = list(self.lead) + self.inserts["lead"]
        for chip in range(WINDOW * self.windows + self.tail):
            window, index = divmod(chip, WINDOW)
            words.extend(self.inserts.get((window, index), []))
            if (window, index) in self.omitted:
                continue
            last = self.marks.get((window, index), int(index == WINDOW - 1))
            words.append(sample(chips[:, chip], last=last, first=int((window, index) in self.sample_first)))
        words.extend(self.inserts["end"])
        return words

    def check(self, result):
        """Compare the configuration the model applied in every window with the plan."""
        for entry in result.trace:
            planned = self.plan[entry["window"] - self.skipped]
            if set(planned) != set(entry["users"]):
                raise AssertionError(f"window {entry['window']}: users {sorted(entry['users'])}, "
                                     f"planned {sorted(planned)}")
            for user, (record, origin, _) in entry["users"].items():
                want = planned[user]
                fingers = record.fingers
                if (compared_fields(record) != compared_fields(want.record)
                        or origin != want.code.origin + WINDOW * self.skipped
                        or record.delays[:fingers] != want.record.delays[:fingers]
                        or record.taps[:fingers] != want.record.taps[:fingers]):
                    raise AssertionError(f"window {entry['window']}: user {user} record differs from the plan")


def compared_fields(record):
    return (record.power, record.beta_d, record.beta_c, record.sf_sel, record.fingers, record.slot_offset,
            record.x, record.y, record.frame_chip, record.code_number)
