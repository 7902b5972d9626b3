# ------------------------------------------------------------------
# test_model.py   Self-checks of the reference model
# ------------------------------------------------------------------

from pathlib import Path

import numpy as np

from channel import Scenario, host_state, packet_words, ue_frame_start
from dataclasses import replace

from sic_model import (CODE_BITS, DPCCH_SF, FRAME, STATUS_CORE_RESET, STATUS_FRAMING, STATUS_MALFORMED,
                       STATUS_PENDING, WINDOW, Canceller, InputWord, LongCode, RangeCanceller, SicModel, UserState,
                       decided_symbols, decode_packet, dpdch_code, encode_packet, frame_start_state, frame_state,
                       parse_symbol_packets, status_word, unpack_chip)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# ------------------------------------------------------------------
# Scrambling code
# ------------------------------------------------------------------

def recursion(x, y, count):
    """x and y sequences straight from the recursions."""
    xs = [x >> bit & 1 for bit in range(CODE_BITS)]
    ys = [y >> bit & 1 for bit in range(CODE_BITS)]
    for i in range(count):
        xs.append((xs[i + 3] + xs[i]) % 2)
        ys.append((ys[i + 3] + ys[i + 2] + ys[i + 1] + ys[i]) % 2)
    return xs, ys


def test_code_by_hand():
    # x(0) = 1 and y all ones: worked through the recursions on paper
    code = LongCode(0x0000001, 0x1FFFFFF, 0, 2, 0)
    assert code.state(25) == (0x0400001, 0x1400000)
    s_i, s_q = code.values(0, 2)
    assert list(s_i) == [1, -1]
    assert list(s_q) == [-1, -1]


def test_code_against_recursion():
    for x, y, origin in ((0x0000001, 0x1FFFFFF, 0), (0x13A5C0F, 0x0F0F0F0, 1024), (0x1FFFFFF, 0x0000001, 512)):
        code = LongCode(x, y, origin, 2, 0)
        xs, ys = recursion(x, y, 2000)
        s_i, s_q = code.values(origin + 100, origin + 1100)
        for index, n in enumerate(range(100, 1100)):
            c1 = xs[n] ^ ys[n]
            m = 2 * (n // 2)
            c2 = xs[m + 4] ^ xs[m + 7] ^ xs[m + 18] ^ ys[m + 4] ^ ys[m + 6] ^ ys[m + 17]
            assert s_i[index] == (1 if c1 == 0 else -1)
            assert s_q[index] == s_i[index] * (-1) ** n * (1 if c2 == 0 else -1)

        # Register view after a shift of 777 chips
        register_x = sum(xs[777 + bit] << bit for bit in range(CODE_BITS))
        register_y = sum(ys[777 + bit] << bit for bit in range(CODE_BITS))
        assert code.state(origin + 777) == (register_x, register_y)


def code_bits(xs, ys, n):
    """sI and sQ of index n of the x and y sequences."""
    c1 = xs[n] ^ ys[n]
    m = 2 * (n // 2)
    c2 = xs[m + 4] ^ xs[m + 7] ^ xs[m + 18] ^ ys[m + 4] ^ ys[m + 6] ^ ys[m + 17]
    s_i = 1 if c1 == 0 else -1
    return s_i, s_i * (-1) ** n * (1 if c2 == 0 else -1)


def test_code_restarts_at_frame_start():
    # Frame chip 38,000 at chip 512 puts the frame start on chip 912, from
    # where the code runs from the frame-start state of its number
    number = 0x5A3C96
    code = LongCode(0x13A5C0F, 0x0F0F0F0, 512, 38000, number)
    loaded = LongCode(0x13A5C0F, 0x0F0F0F0, 512, 2, 0)
    assert code.frame_starts(0, 80000) == [912, 912 + FRAME, 912 + 2 * FRAME]
    assert frame_start_state(number) == (number | 1 << 24, 0x1FFFFFF)
    assert code.state(912) == frame_start_state(number)
    assert code.state(911) == loaded.state(911) != frame_start_state(number)

    s_i, s_q = code.values(800, 1400)
    before_i, before_q = loaded.values(800, 912)
    assert list(s_i[:112]) == list(before_i) and list(s_q[:112]) == list(before_q)
    xs, ys = recursion(*frame_start_state(number), 600)
    for index, chip in enumerate(range(912, 1400)):
        assert (s_i[112 + index], s_q[112 + index]) == code_bits(xs, ys, chip - 912)

    # Every frame starts afresh, and the last chips of a frame run on from
    # the loaded state at frame chip 38,399
    assert code.state(912 + FRAME) == code.state(912)
    later = code.values(912 + FRAME - 100, 912 + FRAME + 300)
    xs, ys = recursion(*frame_start_state(number), FRAME + 100)
    for index, n in enumerate(range(FRAME - 100, FRAME + 300)):
        assert (later[0][index], later[1][index]) == code_bits(xs, ys, n % FRAME)


def test_frame_start_of_standard():
    # TS 25.213 starts y with 25 ones, so y(25) to y(46) are 0 and y(47)
    # is 1 for every N, and c1 of frame chip 24 is x(24) xor y(24) = 0.
    # The sequences are written out here, apart from the model and the UE.
    for number in (0, 0x5A3C96, 0xFFFFFF):
        xs = [number >> bit & 1 for bit in range(24)] + [1]
        ys = [1] * 25
        assert ue_frame_start(number) == frame_start_state(number)
        code = LongCode(*host_state(number, 100), 2048, 100, number)
        restart = 2048 + FRAME - 100
        assert code.state(restart + 23)[1] == 0x1000003
        xs, ys = recursion(sum(bit << index for index, bit in enumerate(xs)),
                           sum(bit << index for index, bit in enumerate(ys)), 1000)
        assert ys[25:47] == [0] * 22 and ys[47] == 1
        s_i, s_q = code.values(restart, restart + 1000)
        assert s_i[24] == 1
        for n in range(1000):
            assert (s_i[n], s_q[n]) == code_bits(xs, ys, n), (number, n)


def test_host_state_of_frame_chip():
    # The state of frame chip F, loaded at a window start, gives the same
    # code as the frame-start state loaded at the frame start
    number = 0x00C0DE
    for frame_chip in (0, 256, 38398):
        origin = 2048
        code = LongCode(*frame_state(number, frame_chip), origin, frame_chip, number)
        start = origin - frame_chip if frame_chip < origin else origin + FRAME - frame_chip
        reference = LongCode(*frame_start_state(number), start, 0, number)
        first = max(origin, start)
        assert [list(part) for part in code.values(first, first + 3000)] == \
               [list(part) for part in reference.values(first, first + 3000)], frame_chip


def test_packet_frame_fields():
    scenario = Scenario(windows=1, seed=21)
    record = scenario.record(9, fingers=2, delays=[127, 3], frame_chip=FRAME - 2, code_number=0xFFFFFF)
    words = encode_packet(record)
    assert words[2] >> 16 == FRAME - 2 and words[5] == 127 | 0xFFFFFF << 8
    assert decode_packet(words) == (1, record)


# ------------------------------------------------------------------
# Clean channel
# ------------------------------------------------------------------

def clean_scenario(phase, windows=3):
    scenario = Scenario(windows=windows, seed=7, noise=0.0)
    first = scenario.record(0, fingers=3, delays=[0, 9, 127],
                            taps=[(20, 5, -7, 18), (10, -3, 4, 9), (6, 6, -6, 6)],
                            beta_d=9, beta_c=5, sf_sel=1, slot_offset=phase + 256 * 3)
    scenario.configure(first, 0)
    return scenario


def two_users(windows, second=1):
    scenario = Scenario(windows=windows, seed=11, noise=0.0)
    scenario.configure(scenario.record(3, fingers=2, delays=[4, 60], beta_d=10, beta_c=6, sf_sel=0,
                                       slot_offset=7, power=500), 0)
    scenario.configure(scenario.record(8, fingers=4, delays=[0, 31, 90, 127], beta_d=7, beta_c=3, sf_sel=3,
                                       slot_offset=1151, power=900), second)
    return scenario


def check_signs(scenario, result):
    # Decisions count from the first DPCCH boundary of each first window
    epochs, starts = {}, {}
    for entry in result.trace:
        for user, (record, _, first) in entry["users"].items():
            if first:
                epochs[user] = WINDOW * entry["window"] + record.phase
            starts[user, entry["window"]] = epochs[user]

    checked = 0
    for user, window, data, control in parse_symbol_packets(result.symbols):
        transmission = scenario.plan[window][user]
        record, origin = transmission.record, transmission.code.origin
        epoch_start = starts[user, window]
        for kind, soft, spreading_factor in (("dpdch", data, record.spreading_factor),
                                             ("dpcch", control, DPCCH_SF)):
            symbols = decided_symbols(window, record.phase, spreading_factor, epoch_start)
            assert len(soft) == len(symbols)
            for symbol, value in zip(symbols, soft):
                sent = scenario.channel.symbol(user, origin, kind, symbol)
                assert (value >= 0) == (sent > 0), (user, window, kind, symbol, value)
                checked += 1
    return checked


def users_by_window(result):
    return {entry["window"]: sorted((user, first) for user, (_, _, first) in entry["users"].items())
            for entry in result.trace}


def test_clean_signs():
    scenario = two_users(4)
    result = SicModel().run(scenario.words())
    scenario.check(result)
    assert check_signs(scenario, result) > 250


def test_framing_neighbours():
    # Stray markers on chip 60 of window 2 and chip 300 of window 5 disable
    # both users, and fresh packets bring them back one at a time
    scenario = two_users(8, second=0)
    scenario.marks.update({(2, 60): 1, (5, 300): 1})
    scenario.restart(3)
    scenario.restart(6)
    scenario.configure(scenario.record(3, fingers=2, load_code=False, slot_offset=300, power=500), 3, (2, 100))
    scenario.configure(scenario.record(8, fingers=3, sf_sel=1, slot_offset=40, power=900), 4, (3, 200))
    scenario.configure(scenario.record(8, fingers=2, load_code=False, sf_sel=2, power=900), 6, (5, 400))
    scenario.configure(scenario.record(3, fingers=2, slot_offset=2000, power=500), 7, (6, 300))

    result = SicModel().run(scenario.words())
    scenario.check(result)
    assert result.statuses == [status_word(STATUS_CORE_RESET, 0)] + [
        status_word(STATUS_FRAMING, window) for window in (1, 2, 5)]
    assert users_by_window(result) == {0: [(3, True), (8, True)], 3: [(3, True)], 4: [(3, False), (8, True)],
                                       6: [(8, True)], 7: [(3, True), (8, False)]}
    assert check_signs(scenario, result) > 150
    assert len(result.residual) == 4 * WINDOW


def test_framing_dropped_packet():
    # A packet that applies from abandoned window 3 is dropped, and its user
    # stays pending until chip 127 of window 5, after which the block can
    # start window 4
    scenario = two_users(8, second=0)
    scenario.marks[3, 300] = 1
    scenario.restart(4)
    dropped = scenario.record(5, fingers=2, power=700)
    scenario.insert((2, 200), packet_words(encode_packet(dropped)))
    scenario.configure(scenario.record(3, fingers=2, slot_offset=7, power=500), 4, (3, 400))
    scenario.configure(scenario.record(8, fingers=2, slot_offset=99, power=900), 4, (3, 450))
    for at in ((4, 50), (4, 200)):
        scenario.insert(at, packet_words(encode_packet(scenario.record(5, fingers=1, power=800))))
    scenario.configure(scenario.record(5, fingers=2, sf_sel=1, slot_offset=600, power=600), 6, (5, 200))

    result = SicModel().run(scenario.words())
    scenario.check(result)
    assert result.statuses == [status_word(STATUS_CORE_RESET, 0), status_word(STATUS_FRAMING, 3)] + [
        status_word(STATUS_PENDING, 4, 5)] * 2
    assert [(first, record.user, record.power) for first, record in result.records if record.user == 5] == [
        (3, 5, 700), (6, 5, 600)]
    assert users_by_window(result) == {
        0: [(3, True), (8, True)], 1: [(3, False), (8, False)], 2: [(3, False), (8, False)],
        4: [(3, True), (8, True)], 5: [(3, False), (8, False)], 6: [(3, False), (5, True), (8, False)],
        7: [(3, False), (5, False), (8, False)]}
    assert check_signs(scenario, result) > 150


def test_pending_across_wrapped_windows():
    # 256 windows abandoned in a row, so window 256, the first processed,
    # has the number of window 0. The packet dropped with window 0 keeps
    # user 3 pending until chip 127 of window 257 and never applies.
    count = 256
    scenario = Scenario(windows=count + 4, seed=31)
    for window in range(count):
        scenario.marks[window, window % 4] = 1
        scenario.omitted.update((window, chip) for chip in range(window % 4 + 1, WINDOW - 1))
    scenario.restart(count)
    scenario.insert("lead", packet_words(encode_packet(scenario.record(3, fingers=1, power=100))))
    scenario.configure(scenario.record(6, fingers=2, power=500), count, (count, 0))
    scenario.insert((count + 1, 127), packet_words(encode_packet(scenario.record(3, fingers=1, power=200))))
    scenario.configure(scenario.record(3, fingers=1, power=300), count + 2, (count + 1, 128))

    result = SicModel().run(scenario.words())
    scenario.check(result)
    assert result.statuses == [status_word(STATUS_CORE_RESET, 0)] + [
        status_word(STATUS_FRAMING, window) for window in range(count)] + [status_word(STATUS_PENDING, 1, 3)]
    assert [(first, record.power) for first, record in result.records if record.user == 3] == [(0, 100),
                                                                                               (count + 2, 300)]
    assert users_by_window(result) == {count: [(6, True)], count + 1: [(6, False)],
                                       count + 2: [(3, True), (6, False)], count + 3: [(3, False), (6, False)]}


def test_closing_fault_sends_window():
    # A stray in_last on chip 300 of the window after the last one processed
    # makes that window final, so it is sent without a window after it
    scenario = two_users(3, second=0)
    scenario.tail = 301
    scenario.marks[3, 300] = 1
    result = SicModel().run(scenario.words())
    assert result.statuses == [status_word(STATUS_CORE_RESET, 0), status_word(STATUS_FRAMING, 3)]
    assert len(result.residual) == 3 * WINDOW

    # Without the fault the last window waits for the next one
    scenario.marks.clear()
    assert len(SicModel().run(scenario.words()).residual) == 2 * WINDOW


def test_clean_residual_frame_starts():
    # Frame starts on chip 0 of window 1, on chip 400 of window 1 under a
    # cancel step that starts on chip 300, and on chip 0 of window 2 under
    # one that starts on chip 511 of window 1. Without noise every chip of
    # windows 1 and 2 cancels to 0.
    scenario = Scenario(windows=4, seed=19, noise=0.0)
    users = [(100, (1, 0), [0, 127]), (44, (1, 400), [3]), (255, (2, 0), [127, 64])]
    for user, (slot_offset, (window, chip), delays) in enumerate(users):
        frame_chip = (-WINDOW * window - chip) % FRAME
        number = 0x10101 * (user + 1)
        record = scenario.record(user, fingers=len(delays), delays=delays, sf_sel=3, slot_offset=slot_offset,
                                 code=host_state(number, frame_chip), frame_chip=frame_chip, code_number=number,
                                 power=1000 - user)
        scenario.configure(record, 0)
        assert scenario.plan[0][user].code.frame_starts(0, 4 * WINDOW) == [WINDOW * window + chip]
    result = SicModel().run(scenario.words())
    scenario.check(result)
    chips = [unpack_chip(word.data) for word in result.residual[WINDOW:3 * WINDOW]]
    assert len(chips) == 2 * WINDOW and all(chip == (0, 0, 0, 0) for chip in chips)


def test_clean_residual_zero():
    result = SicModel().run(clean_scenario(phase=0).words())
    assert len(result.residual) == 2 * WINDOW
    assert all(unpack_chip(word.data) == (0, 0, 0, 0) for word in result.residual)


def test_leading_partial_symbols_stay():
    # Chips before the first DPCCH boundary are never cancelled
    result = SicModel().run(clean_scenario(phase=7).words())
    chips = [unpack_chip(word.data) for word in result.residual]
    left = [index for index, chip in enumerate(chips) if chip != (0, 0, 0, 0)]
    assert left and max(left) < 7 + 127


# ------------------------------------------------------------------
# Configuration rules
# ------------------------------------------------------------------

def test_pending_rule():
    scenario = Scenario(windows=4, seed=3, noise=1.0)
    scenario.configure(scenario.record(5, fingers=2, power=100), 0)

    # Window 0 is pending until chip 127 of window 1 has been carried
    early = scenario.record(5, fingers=2, power=200, load_code=False)
    late = scenario.record(5, fingers=2, power=300, load_code=False)
    scenario.insert((1, 127), packet_words(encode_packet(early)))
    scenario.insert((1, 128), packet_words(encode_packet(late)))

    result = SicModel().run(scenario.words())
    assert result.statuses == [status_word(STATUS_CORE_RESET, 0), status_word(STATUS_PENDING, 1, 5)]
    assert [(first, record.power) for first, record in result.records] == [(0, 100), (2, 300)]
    assert [entry["users"][5][0].power for entry in result.trace] == [100, 100, 300, 300]


def test_frame_chip_out_of_range():
    # Odd frame chips and those of 38,400 or more discard the packet
    scenario = Scenario(windows=2, seed=23)
    scenario.configure(scenario.record(2, fingers=1, frame_chip=FRAME - 2), 0)
    for chip, frame_chip in ((100, 1), (200, FRAME), (300, 0xFFFF), (400, FRAME - 1)):
        scenario.insert((0, chip), packet_words(encode_packet(scenario.record(3, fingers=1, frame_chip=frame_chip))))
    result = SicModel().run(scenario.words())
    scenario.check(result)
    assert result.statuses == [status_word(STATUS_CORE_RESET, 0)] + [status_word(STATUS_MALFORMED, 0, 3)] * 4
    assert [(first, record.user) for first, record in result.records] == [(0, 2)]


def test_load_code_zero_keeps_frame():
    # load_code = 0 for a user that stays enabled ignores the packet's
    # frame chip and code number, and the code still starts on chip 600
    scenario = Scenario(windows=1, seed=29)
    first = scenario.record(4, fingers=1, frame_chip=FRAME - 600, code_number=77, code=frame_state(77, FRAME - 600))
    later = scenario.record(4, fingers=2, load_code=False, frame_chip=100, code_number=5)
    state = UserState(4)
    state.apply(first, 0)
    code = state.code
    state.apply(later, 1)
    assert state.code is code and code.frame_starts(0, 2 * WINDOW) == [600]
    assert (state.record.frame_chip, state.record.code_number, state.record.fingers) == (FRAME - 600, 77, 2)

    # A user that was not enabled takes them from the packet
    fresh = UserState(4)
    fresh.apply(later, 1)
    assert fresh.code.frame_starts(0, FRAME * 2)[0] == WINDOW + FRAME - 100


# ------------------------------------------------------------------
# Order of processing
# ------------------------------------------------------------------

# Finger counts in rank order, with the group sizes in jobs of each schedule
GROUPINGS = [
    ([1] * 20, [8, 8, 4], [8, 8, 4]),
    ([2] * 20, [8] * 5, [8] * 5),
    ([3] * 20, [6] * 10, [9] * 6 + [6]),
    ([4] * 20, [8] * 10, [8] * 10),
    ([3, 3, 4, 1, 1, 1, 1, 1, 1, 1, 1, 2, 3, 4, 2], [6, 8, 6, 7, 2], [10, 8, 9, 2]),
]


def ranked_states(fingers):
    scenario = Scenario(windows=1, seed=5)
    states = []
    for user, count in enumerate(fingers):
        state = UserState(user)
        state.record = scenario.record(user, fingers=count)
        states.append(state)
    return states


def group_jobs(groups):
    return [sum(state.record.fingers for state in group) for group in groups]


def test_groups_by_schedule():
    for fingers, whole, chip_range in GROUPINGS:
        ranked = ranked_states(fingers)
        for canceller, expected in ((Canceller(None), whole), (RangeCanceller(None), chip_range)):
            groups = canceller.groups(ranked)
            assert group_jobs(groups) == expected, (fingers, type(canceller).__name__, group_jobs(groups))
            assert [state for group in groups for state in group] == ranked


def test_groups_in_trace():
    # The mix of the grouping table, ranked by power apart from user number
    fingers = GROUPINGS[-1][0]
    users = [7, 2, 19, 0, 11, 5, 14, 3, 9, 16, 1, 12, 6, 18, 10]
    scenario = Scenario(windows=2, seed=17)
    for rank, (user, count) in enumerate(zip(users, fingers)):
        scenario.configure(scenario.record(user, fingers=count, power=5000 - 100 * rank), 0)
    words = scenario.words()

    for schedule, expected, members in (
            ("whole", GROUPINGS[-1][1], [[7, 2], [19, 0, 11, 5, 14], [3, 9, 16, 1, 12], [6, 18], [10]]),
            ("range", GROUPINGS[-1][2], [[7, 2, 19], [0, 11, 5, 14, 3, 9, 16, 1], [12, 6, 18], [10]])):
        result = SicModel(schedule=schedule).run(words)
        scenario.check(result)
        assert all(entry["group_jobs"] == expected for entry in result.trace), schedule
        assert all(entry["groups"] == members for entry in result.trace), schedule


def opposed_pair(delay):
    """Two one-finger users with one code, all decisions +1 and taps of opposite sign."""
    scenario = Scenario(windows=1, seed=13)
    code = scenario.random_code()
    states = []
    for user, tap in ((0, 127), (1, -127)):
        record = scenario.record(user, fingers=1, delays=[delay], taps=[(tap, 0, tap, 0)], beta_d=15, beta_c=15,
                                 sf_sel=0, slot_offset=0, code=code)
        state = UserState(user)
        state.apply(record, 0)
        state.dpdch_hard = {symbol: 1 for symbol in range(WINDOW // 8)}
        state.dpcch_hard = {symbol: 1 for symbol in range(WINDOW // DPCCH_SF)}
        states.append(state)
    return states, code


def cancel_pair(canceller_class, delay):
    states, code = opposed_pair(delay)
    residual = np.full((4, 2 * WINDOW), 100, dtype=np.int64)
    entry = {"gaps": [], "saturated": []}
    canceller_class(residual).cancel(states, 0, entry)
    return residual[:, delay:delay + WINDOW], code, entry["saturated"][0]


def first_user_signs(code):
    """Signs of the chips that user 0 subtracts, rows a0 I, a0 Q, a1 I, a1 Q."""
    chips = np.arange(WINDOW)
    s_i, s_q = LongCode(*code, 0, 2, 0).values(0, WINDOW)
    a = 15 * dpdch_code(chips, 0)
    b = 15
    u_i = s_i * a - s_q * b
    u_q = s_i * b + s_q * a
    return np.sign(np.stack([u_i, u_q, u_i, u_q]))


def test_range_job_order():
    # u is 0 or +-30, and a tap of +-127 regenerates (+-127 u + 16) >> 5 =
    # +-119, so user 1 subtracts exactly the negative of user 0. From 100,
    # user 0 first gives 100 - 119 + 119 = 100 where it subtracts 119, and
    # min(100 + 119, 127) - 119 = 8 where it adds 119. User 1 first swaps
    # the two.
    for delay in (3, 8):
        residual, code, saturated = cancel_pair(RangeCanceller, delay)
        signs = first_user_signs(code)
        assert np.array_equal(residual, np.where(signs < 0, 8, 100)), delay
        assert saturated == np.count_nonzero(signs < 0) > 0

    # The cycle order puts lane 1 first at delay 3, lane 0 at delay 8
    residual, code, _ = cancel_pair(Canceller, 3)
    assert np.array_equal(residual, np.where(first_user_signs(code) > 0, 8, 100))
    residual, code, _ = cancel_pair(Canceller, 8)
    assert np.array_equal(residual, np.where(first_user_signs(code) < 0, 8, 100))


def read_hex(path):
    """Words of a case file, between its header and its sentinel."""
    lines = path.read_text().splitlines()
    assert lines[0].startswith("//") and set(lines[-1]) == {"f"}, path
    return [int(line, 16) for line in lines[1:-1]]


def test_cases_follow_range_schedule():
    # The committed forward case shares chips between the jobs of a cancel
    # step, where the order of the schedules differs
    case = CASES / "forward"
    words = [InputWord(value >> 34, value >> 33 & 1, value >> 32 & 1, value & 0xFFFFFFFF)
             for value in read_hex(case / "input.hex")]
    expected = [read_hex(case / name) for name in ("sym.hex", "status.hex", "res.hex")]
    result = SicModel(schedule="range").run(words)
    assert [[word.first << 33 | word.last << 32 | word.data for word in result.symbols], result.statuses,
            [word.first << 33 | word.last << 32 | word.data for word in result.residual]] == expected
    assert SicModel(schedule="whole").run(words).residual != result.residual


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            test()
            print(f"{name:36} passed")
