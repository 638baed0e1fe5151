"""Spot checks of the reference model"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from felloe_model import (CELLS, CTRL, LANES, STATUS, Context, Core, Equalized, bitplane_beats, codes_from_beats,
                          corrected_beats, gray, inverse_gray, neighbor, quantize, slice_value,
                          states_from_beats, write_back)


def flat_context(**fields):
    ctx = Context([0] * 32, [64 + 120 * s for s in range(8)], [124 + 120 * j for j in range(7)])
    for name, value in fields.items():
        setattr(ctx, name, value)
    return ctx


def test_slice_counts_thresholds_in_any_order():
    assert slice_value(100, [0, 50, 100, 150, 200, 250, 300]) == 3
    assert slice_value(100, [300, 100, 0, 2000, -5, 99, 101]) == 4
    assert slice_value(-2048, [-2048] * 7) == 7


def test_quantize_bands():
    cases = {0: 0, 15: 0, 16: 1, 31: 1, 32: 2, 63: 2, 64: 4, 127: 4, 128: 8, 3040: 8,
             -15: 0, -16: -1, -32: -2, -64: -4, -128: -8}
    for error, q in cases.items():
        assert quantize(error) == q, error


def test_inverse_gray():
    for state in range(8):
        assert inverse_gray(gray(state)) == state
    assert [gray(s) for s in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]


def test_context_fields_and_round_trip():
    rng = random.Random(3)
    ctx = Context([rng.randint(-512, 511) for _ in range(32)], [rng.randint(-2048, 2047) for _ in range(8)],
                  [rng.randint(-2048, 2047) for _ in range(7)], 15, 9, 7, 1)
    word = ctx.to_int()
    assert Context.from_int(word) == ctx
    assert (word >> 511) & 1 == 1
    assert (word >> 508) & 7 == 7
    assert (word >> 504) & 15 == 9
    assert (word >> 500) & 15 == 15
    assert ((word >> 310) & 0x3FF) == ctx.coef[31] & 0x3FF
    assert ((word >> 404) & 0xFFF) == ctx.mean[7] & 0xFFF
    assert len(ctx.words()) == 16


def test_write_back_truncates_toward_minus_infinity_and_saturates():
    ctx = flat_context(step_c=2, step_m=0)
    sums_c = [0] * 32
    sums_c[0] = -5
    sums_c[1] = 5
    sums_c[2] = 4000
    ctx.coef[3] = -510
    sums_c[3] = -40
    sums_m = [0] * 8
    ctx.mean[7] = 2040
    sums_m[7] = 100
    new = write_back(ctx, sums_c, sums_m)
    assert new.coef[0] == -2
    assert new.coef[1] == 1
    assert new.coef[2] == 511
    assert new.coef[3] == -512
    assert new.mean[7] == 2047
    assert new.thr == ctx.thr


def test_neighbors_at_segment_and_section_edges():
    assert neighbor(0, 0, -1) is None
    assert neighbor(0, 1, -2) is None
    assert neighbor(3, 0, -1) == (2, 255, False)
    assert neighbor(3, 1, -2) == (2, 255, False)
    assert neighbor(3, 0, -2) == (2, 254, False)
    assert neighbor(3, 255, 1) == (4, 0, False)
    assert neighbor(3, 254, 2) == (4, 0, False)
    assert neighbor(LANES - 1, 255, 1) is None
    assert neighbor(LANES - 1, 254, 2) is None
    assert neighbor(5, 7, -1) == (5, 6, True)


def test_zero_coefficients_give_tentative_decisions():
    rng = random.Random(5)
    codes = [[rng.randrange(32) for _ in range(CELLS)] for _ in range(LANES)]
    result = Equalized(codes, flat_context(rel_shift=0))
    assert result.d == result.t
    assert result.v[4][9] == 32 * codes[4][9]


def test_left_neighbor_uses_final_decision_in_own_segment():
    ctx = flat_context()
    ctx.coef[8 + 3] = 100
    codes = [[0] * CELLS for _ in range(LANES)]
    codes[0][0] = 8
    codes[0][1] = 8
    result = Equalized(codes, ctx)
    assert result.t[0][0] == 2 and result.d[0][0] == 2
    assert result.used[0][1][0] == (-1, 2)
    assert result.v[0][1] == 256 - ctx.coef[8 + 2]


def test_reliability_uses_4095_outside_the_thresholds():
    ctx = flat_context(rel_shift=0)
    codes = [[0] * CELLS for _ in range(LANES)]
    result = Equalized(codes, ctx)
    assert result.d[0][0] == 0
    assert result.rel[0][0] == min(15, abs(0 - ctx.thr[0]))


def test_beat_packing_round_trip():
    rng = random.Random(9)
    codes = [[rng.randrange(32) for _ in range(CELLS)] for _ in range(LANES)]
    states = [[rng.randrange(8) for _ in range(CELLS)] for _ in range(LANES)]
    beats = bitplane_beats(codes)
    assert len(beats) == 10 * LANES
    assert codes_from_beats(beats) == codes
    assert bitplane_beats(codes)[0] & 1 == codes[0][0] & 1
    assert (beats[1] >> LANES) & 1 == (codes[0][1] >> 1) & 1
    assert states_from_beats(corrected_beats(states)) == states


def test_default_mode_gives_up_the_oldest_waiting_slot():
    core = Core()
    core.contexts[1] = flat_context()
    codes = [[0] * CELLS for _ in range(LANES)]
    for section in range(4):
        core.allocate(section, 1, codes)
    core.equalized(0)
    core.equalized(1)
    record = core.allocate(4, 1, codes)
    assert record['given_up'] == 0 and core.dropped == 1
    assert core.cd_first(0, 0, False, codes)[0] == 'stale' and core.stale == 1
    assert core.cd_first(1, 1, False, codes)[0] == 'claim'


def test_first_beat_in_the_window_of_a_cd_first_beat():
    codes = [[0] * CELLS for _ in range(LANES)]
    for drop, given_up in ((True, 1), (False, 0)):
        core = Core()
        core.contexts[1] = flat_context()
        for section in range(4):
            core.allocate(section, 1, codes)
        core.equalized(0)
        core.equalized(1)

        # a drop gives up its own slot, a claim keeps it and the other waiting slot goes
        record = core.allocate(4, 1, codes, contested=(1, drop))
        assert record['given_up'] == given_up and core.dropped == 1
        outcome = core.cd_first(0, 1, drop, None if drop else codes)[0]
        assert outcome == ('stale' if drop else 'claim')
        assert core.stale == (1 if drop else 0)


def test_generator_refuses_a_give_up_behind_a_held_output():
    from gen_cases import HOLD_BEAT, Scenario, Section, blocks_for, channel_context, gate, make_channel
    from felloe_model import ScenarioError
    for hold in (8, HOLD_BEAT):
        sc = Scenario('held', 1)
        block = blocks_for(sc.rng, 1)[0]
        channel = make_channel(sc.rng)
        ready = sc.setup({block: channel_context(sc.rng, channel)})
        s = [sc.section(block, Section(sc.rng, channel), [gate('APB', ready)] if i == 0 else []) for i in range(4)]
        sc.equalized(s[0])
        sc.equalized(s[1])

        # the fourth section waits for the equalizer until dec_ready rises again, after the first beat
        sc.window(gate('DECN', s[2], hold), gate('BPF', 4, 300))
        taker = sc.section(block, Section(sc.rng, channel), [gate('DECL', s[1], 0)])
        for i in (0, 1):
            sc.answer(s[i], gates=[gate('BPF', taker, 0)])
        try:
            sc.check_order()
            accepted = True
        except ScenarioError:
            accepted = False
        assert accepted == (hold == HOLD_BEAT)


def test_generator_refuses_a_slot_left_open_to_a_waiting_first_beat():
    from gen_cases import Scenario, Section, blocks_for, channel_context, gate, make_channel
    from felloe_model import ScenarioError
    for late in (False, True):
        sc = Scenario('open', 1)
        blocks = blocks_for(sc.rng, 4)
        channel = make_channel(sc.rng)
        ready = sc.setup({block: channel_context(sc.rng, channel) for block in blocks})
        s = [sc.section(blocks[i], Section(sc.rng, channel), [gate('APB', ready)] if i == 0 else []) for i in range(4)]
        sc.equalized(s[0])

        # a claim after the next section has started leaves the slot open with nothing filled behind it
        gates = [gate('DECL', s[0], 0)] + ([gate('DECF', s[2], 0), gate('BPL', s[3], 0)] if late else [])
        cd = sc.corrected(s[0], gates=gates[-2:])
        sc.cd_first(cd)
        sc.cd_last(cd)
        sc.section(blocks[0], Section(sc.rng, channel))
        try:
            sc.check_order()
            accepted = True
        except ScenarioError:
            accepted = False
        assert accepted != late
        assert late or sc.orders


def test_ctrl_keeps_two_bits_and_presetn_clears_them():
    core = Core()
    assert core.apb_write(CTRL, 0xFFFFFFFF) == 0
    assert core.apb_read(CTRL)[0] == 3
    assert (core.mode, core.freeze) == (0, 0)
    core.ctrl_arrived()
    assert (core.mode, core.freeze) == (1, 1)
    core.reset_apb()
    assert core.apb_read(CTRL)[0] == 0 and core.freeze == 1
    core.ctrl_arrived()
    assert core.freeze == 0


def test_pass_takes_freeze_at_its_claim():
    rng = random.Random(11)
    core = Core()
    ctx = flat_context(step_c=0, step_m=0)
    core.contexts[1] = ctx
    codes = [[rng.randrange(32) for _ in range(CELLS)] for _ in range(LANES)]
    states = [[rng.randrange(8) for _ in range(CELLS)] for _ in range(LANES)]
    for section in range(2):
        core.allocate(section, 1, codes)
        core.equalized(section)

    # claimed frozen, cleared before its last beat: nothing is written, the slot is freed
    core.apb_write(CTRL, 2)
    core.ctrl_arrived()
    assert core.cd_first(0, 0, False, states)[0] == 'claim'
    core.apb_write(CTRL, 0)
    core.ctrl_arrived()
    assert core.cd_last(0) is None
    assert core.contexts[1] == ctx and core.frozen == 1 and core.updates == 0
    assert core.slots[0].state == 'free'

    # claimed with FREEZE = 0, set before its last beat: written back in full
    assert core.cd_first(1, 1, False, states)[0] == 'claim'
    core.apb_write(CTRL, 2)
    core.ctrl_arrived()
    assert core.cd_last(1) == 1
    assert core.contexts[1] != ctx and core.updates == 1


def test_generator_refuses_a_claim_that_races_a_freeze_change():
    from gen_cases import Scenario, Section, blocks_for, channel_context, gate, make_channel
    from felloe_model import ScenarioError
    for tied in (False, True):
        sc = Scenario('race', 1)
        block = blocks_for(sc.rng, 1)[0]
        channel = make_channel(sc.rng)
        ready = sc.setup({block: channel_context(sc.rng, channel)})
        section = sc.section(block, Section(sc.rng, channel), [gate('APB', ready)])
        sc.equalized(section)
        cd = sc.corrected(section, gates=[gate('DECL', section, 30)])
        sc.cd_first(cd)
        sc.set_ctrl(2, [gate('CDF', cd, 0)] if tied else [])
        sc.cd_last(cd)
        try:
            sc.check_order()
            refused = False
        except ScenarioError:
            refused = True
        assert refused != tied


def test_updates_pending_counts_unfrozen_passes_only():
    rng = random.Random(12)
    core = Core()
    core.contexts[1] = flat_context(step_c=0, step_m=0)
    codes = [[rng.randrange(32) for _ in range(CELLS)] for _ in range(LANES)]
    states = [[rng.randrange(8) for _ in range(CELLS)] for _ in range(LANES)]
    for section in range(3):
        core.allocate(section, 1, codes)
        core.equalized(section)
    core.ctrl_arrived()
    core.ready = True
    assert core.apb_read(STATUS) == (1, None, 0)

    # an unfrozen pass is pending until its write-back, a frozen one never
    assert core.cd_first(0, 0, False, states)[0] == 'claim'
    assert core.status() == 3
    core.apb_write(CTRL, 2)
    assert core.status() == 2
    core.ctrl_arrived()
    core.ready = True
    assert core.cd_first(1, 1, False, states)[0] == 'claim'
    assert core.status() == 3
    core.cd_last(0)
    assert core.status() == 1
    core.cd_last(1)
    assert core.status() == 1

    # a core reset loses an open unfrozen pass
    core.apb_write(CTRL, 0)
    core.ctrl_arrived()
    core.ready = True
    assert core.cd_first(2, 2, False, states)[0] == 'claim'
    assert core.status() == 3
    core.reset_core()
    core.core_in_reset = True
    assert core.status() == 0
    core.core_in_reset = False
    assert core.status() == 0 and core.updates_pending() == 0


def test_generator_refuses_unfixed_updates_pending_reads():
    from gen_cases import (PENDING_LAG, WRITE_BACK_MARGIN, Scenario, Section, blocks_for, channel_context, gate,
                           make_channel)
    from felloe_model import ScenarioError

    def attempt(claim_delay, idle_delay):
        sc = Scenario('pending', 1)
        block = blocks_for(sc.rng, 1)[0]
        channel = make_channel(sc.rng)
        ready = sc.setup({block: channel_context(sc.rng, channel)})
        section = sc.section(block, Section(sc.rng, channel), [gate('APB', ready)])
        sc.equalized(section)
        cd = sc.corrected(section, gates=[gate('DECL', section, 30)])
        sc.cd_first(cd)
        read = sc.read_status([gate('CDF', cd, claim_delay)])
        sc.cd[cd]['last_gate'] = ('APB', read, 0)
        sc.cd_last(cd)
        sc.read_status([gate('CDL', cd, idle_delay)])
        try:
            sc.check_order()
            return True
        except ScenarioError:
            return False

    assert attempt(PENDING_LAG, WRITE_BACK_MARGIN + PENDING_LAG)
    assert not attempt(10, WRITE_BACK_MARGIN + PENDING_LAG)
    assert not attempt(PENDING_LAG, WRITE_BACK_MARGIN)


def test_drain_poll_stands_for_the_write_back():
    from gen_cases import Scenario, Section, blocks_for, channel_context, gate, make_channel
    from felloe_model import ScenarioError
    for drained in (False, True):
        sc = Scenario('drain', 1)
        block = blocks_for(sc.rng, 1)[0]
        channel = make_channel(sc.rng)
        ready = sc.setup({block: channel_context(sc.rng, channel)})
        section = sc.section(block, Section(sc.rng, channel), [gate('APB', ready)])
        sc.equalized(section)
        cd = sc.corrected(section, gates=[gate('DECL', section, 30)])
        sc.cd_first(cd)
        sc.set_ctrl(2, [gate('CDF', cd, 100)])
        sc.cd_last(cd)
        if drained:
            sc.drain_updates()
        sc.write_context(block, channel_context(sc.rng, channel))
        try:
            sc.check_order()
            accepted = True
        except ScenarioError:
            accepted = False
        assert accepted == drained


if __name__ == '__main__':
    tests = [value for name, value in sorted(globals().items()) if name.startswith('test_')]
    for test in tests:
        test()
        print(f'{test.__name__} passed')
    print(f'{len(tests)} passed, 0 failed')
