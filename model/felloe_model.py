"""Felloe-EQ reference model"""

import copy

LANES = 12
CELLS = 256
SLOTS = 4
BLOCKS = 256
GROUP = 128
GROUPS = CELLS * LANES // GROUP
BP_BEATS = 5 * GROUPS
CD_BEATS = 3 * GROUPS
POSITIONS = (-2, -1, 1, 2)
ABSENT = 4095
MASK16 = 0xFFFF

# APB addresses
CTRL = 0x000
STATUS = 0x004
CONFIG = 0x008
DROPPED = 0x010
STALE = 0x014
CTX_BLOCK = 0x020
CTX_DATA = 0x040


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def gray(state):
    return state ^ (state >> 1)


def inverse_gray(code):
    state = 0
    while code:
        state ^= code
        code >>= 1
    return state


def quantize(error):
    magnitude = abs(error)
    if magnitude < 16:
        q = 0
    elif magnitude < 32:
        q = 1
    elif magnitude < 64:
        q = 2
    elif magnitude < 128:
        q = 4
    else:
        q = 8
    return -q if error < 0 else q


class Context:
    """One block's 512-bit context, as fields"""

    def __init__(self, coef=None, mean=None, thr=None, step_c=0, step_m=0, rel_shift=0, spare=0):
        self.coef = list(coef) if coef else [0] * 32
        self.mean = list(mean) if mean else [0] * 8
        self.thr = list(thr) if thr else [0] * 7
        self.step_c = step_c
        self.step_m = step_m
        self.rel_shift = rel_shift
        self.spare = spare

    def coefficient(self, position, state):
        return self.coef[8 * POSITIONS.index(position) + state]

    def to_int(self):
        word = 0
        for i, value in enumerate(self.coef):
            word |= (value & 0x3FF) << (10 * i)
        for s, value in enumerate(self.mean):
            word |= (value & 0xFFF) << (320 + 12 * s)
        for j, value in enumerate(self.thr):
            word |= (value & 0xFFF) << (416 + 12 * j)
        word |= (self.step_c & 0xF) << 500
        word |= (self.step_m & 0xF) << 504
        word |= (self.rel_shift & 0x7) << 508
        word |= (self.spare & 1) << 511
        return word

    @classmethod
    def from_int(cls, word):
        ctx = cls()
        ctx.coef = [to_signed(word >> (10 * i), 10) for i in range(32)]
        ctx.mean = [to_signed(word >> (320 + 12 * s), 12) for s in range(8)]
        ctx.thr = [to_signed(word >> (416 + 12 * j), 12) for j in range(7)]
        ctx.step_c = (word >> 500) & 0xF
        ctx.step_m = (word >> 504) & 0xF
        ctx.rel_shift = (word >> 508) & 0x7
        ctx.spare = (word >> 511) & 1
        return ctx

    def words(self):
        word = self.to_int()
        return [(word >> (32 * i)) & 0xFFFFFFFF for i in range(16)]

    def copy(self):
        return copy.deepcopy(self)

    def __eq__(self, other):
        return isinstance(other, Context) and self.to_int() == other.to_int()


def slice_value(value, thr):
    return sum(1 for t in thr if value >= t)


def neighbor(lane, offset, position):
    """Cell that holds the neighbor at a position, and whether it lies in the own segment"""
    k = offset + position
    if 0 <= k < CELLS:
        return lane, k, True
    if k < 0 and lane > 0:
        return lane - 1, CELLS + k, False
    if k >= CELLS and lane < LANES - 1:
        return lane + 1, k - CELLS, False
    return None


class Equalized:
    """Results of one section: decisions, values and the neighbor states used"""

    def __init__(self, codes, ctx):
        self.codes = codes
        self.ctx = ctx
        thr = ctx.thr
        self.t = [[slice_value(32 * c, thr) for c in lane] for lane in codes]
        self.d = [[0] * CELLS for _ in range(LANES)]
        self.v = [[0] * CELLS for _ in range(LANES)]
        self.rel = [[0] * CELLS for _ in range(LANES)]
        self.used = [[None] * CELLS for _ in range(LANES)]

        # walk each lane from offset 0, left neighbors in the own segment use d
        for lane in range(LANES):
            for k in range(CELLS):
                value = 32 * codes[lane][k]
                used = []
                for position in POSITIONS:
                    cell = neighbor(lane, k, position)
                    if cell is None:
                        continue
                    other, ko, own = cell
                    if position < 0 and own:
                        state = self.d[other][ko]
                    else:
                        state = self.t[other][ko]
                    used.append((position, state))
                    value -= ctx.coefficient(position, state)
                decision = slice_value(value, thr)
                low = abs(value - thr[decision - 1]) if decision > 0 else ABSENT
                high = abs(value - thr[decision]) if decision < 7 else ABSENT
                self.v[lane][k] = value
                self.d[lane][k] = decision
                self.rel[lane][k] = min(15, min(low, high) >> ctx.rel_shift)
                self.used[lane][k] = used

    def beat_words(self):
        """Output beats, 7 bits per lane"""
        beats = []
        for k in range(CELLS):
            word = 0
            for lane in range(LANES):
                word |= ((self.rel[lane][k] << 3) | self.d[lane][k]) << (7 * lane)
            beats.append(word)
        return beats

    def sums(self, corrected):
        """Update sums S_c and S_m against the corrected states, and the q histogram"""
        sum_c = [0] * 32
        sum_m = [0] * 8
        histogram = {}
        for lane in range(LANES):
            for k in range(CELLS):
                state = corrected[lane][k]
                q = quantize(self.v[lane][k] - self.ctx.mean[state])
                histogram[q] = histogram.get(q, 0) + 1
                sum_m[state] += q
                for position, used in self.used[lane][k]:
                    sum_c[8 * POSITIONS.index(position) + used] += q
        return sum_c, sum_m, histogram


def write_back(current, sum_c, sum_m, saturations=None):
    """Move coefficients and means of the context as it stands"""
    new = current.copy()
    for i in range(32):
        raw = current.coef[i] + (sum_c[i] >> current.step_c)
        new.coef[i] = saturate(raw, 10)
        if saturations is not None and raw != new.coef[i]:
            saturations['coef'] = saturations.get('coef', 0) + 1
    for s in range(8):
        raw = current.mean[s] + (sum_m[s] >> current.step_m)
        new.mean[s] = saturate(raw, 12)
        if saturations is not None and raw != new.mean[s]:
            saturations['mean'] = saturations.get('mean', 0) + 1
    return new


def stream_codes(codes):
    """Level codes in stream order, position n = k * LANES + l"""
    return [codes[n % LANES][n // LANES] for n in range(CELLS * LANES)]


def bitplane_beats(codes):
    stream = stream_codes(codes)
    beats = []
    for g in range(GROUPS):
        for plane in range(5):
            word = 0
            for i in range(GROUP):
                word |= ((stream[GROUP * g + i] >> plane) & 1) << i
            beats.append(word)
    return beats


def corrected_beats(states):
    stream = [gray(s) for s in stream_codes(states)]
    beats = []
    for g in range(GROUPS):
        for page in range(3):
            word = 0
            for i in range(GROUP):
                word |= ((stream[GROUP * g + i] >> page) & 1) << i
            beats.append(word)
    return beats


def codes_from_beats(beats):
    """Inverse of bitplane_beats, for the spot checks"""
    codes = [[0] * CELLS for _ in range(LANES)]
    for g in range(GROUPS):
        for plane in range(5):
            word = beats[5 * g + plane]
            for i in range(GROUP):
                n = GROUP * g + i
                codes[n % LANES][n // LANES] |= ((word >> i) & 1) << plane
    return codes


def states_from_beats(beats):
    states = [[0] * CELLS for _ in range(LANES)]
    for g in range(GROUPS):
        for i in range(GROUP):
            n = GROUP * g + i
            code = sum(((beats[3 * g + page] >> i) & 1) << page for page in range(3))
            states[n % LANES][n // LANES] = inverse_gray(code)
    return states


class ScenarioError(Exception):
    pass


class Slot:
    def __init__(self):
        self.state = 'free'
        self.section = None
        self.tag = None
        self.age = None
        self.freed_by = None
        self.claim = None
        self.frozen = False


class Core:
    """Event-level model of slots, counters, tags and the context memory"""

    def __init__(self):
        self.contexts = {}
        self.alternates = {}
        self.ctrl = 0
        self.mode = 0
        self.freeze = 0
        self.ready = False
        self.ctx_block = 0
        self.dropped = 0
        self.stale = 0
        self.tags = 0
        self.ages = 0
        self.core_in_reset = False
        self.slots = [Slot() for _ in range(SLOTS)]
        self.sections = {}
        self.outputs = []
        self.log = []
        self.histogram = {}
        self.saturations = {}
        self.updates = 0
        self.frozen = 0
        self.frozen_changes = 0
        self.epoch = 0
        self.freed = 0
        self.written = {}
        self.partial_words = {}

    # section flow
    def allocate(self, section, block, codes, contested=None):
        """contested: (tag, drop) of a cd_first beat accepted in the same cycle as the first beat or one before"""
        if block not in self.contexts:
            raise ScenarioError(f'section {section} uses block {block} before its context was written')
        snapshot = [(s.state, s.tag, s.section, s.claim[0] if s.claim else None) for s in self.slots]
        free = [s for s in self.slots if s.state == 'free']
        given_up = None
        if free:
            slot = min(free, key=lambda s: s.freed_by[0] if s.freed_by else -1)
            freed_by = slot.freed_by[1:] if slot.freed_by else None
        elif self.mode == 0:
            waiting = [s for s in self.slots if s.state == 'wait']
            if not waiting:
                raise ScenarioError(f'section {section}: no slot can be taken')
            slot = min(waiting, key=lambda s: s.age)

            # a dropping slot goes first, a claimed one last
            if contested is not None:
                tag, drop = contested
                matched = [s for s in waiting if s.tag == tag]
                others = [s for s in waiting if s.tag != tag]
                if matched and drop:
                    slot = matched[0]
                elif others:
                    slot = min(others, key=lambda s: s.age)
            given_up = slot.section
            self.dropped = min(self.dropped + 1, MASK16)
            freed_by = None
        else:
            raise ScenarioError(f'section {section}: lossless and no slot free')
        ctx = self.contexts[block].copy()
        result = Equalized(codes, ctx)
        slot.state = 'busy'
        slot.section = section
        slot.tag = self.tags
        slot.age = self.ages
        slot.claim = None
        self.ages += 1
        self.tags = (self.tags + 1) % 256
        record = {'section': section, 'block': block, 'tag': slot.tag, 'result': result,
                  'output': len(self.outputs), 'given_up': given_up, 'freed_by': freed_by,
                  'slot': self.slots.index(slot), 'epoch': self.epoch,
                  'snapshot': snapshot, 'mode': self.mode}
        self.sections[section] = record
        self.outputs.append({'section': section, 'tag': slot.tag, 'beats': result.beat_words(),
                             'cut': False, 'epoch': self.epoch})
        self.log.append(('alloc', section, record['slot'], given_up))
        return record

    def equalized(self, section):
        slot = self._slot_of(section)
        if slot is None or slot.state != 'busy':
            raise ScenarioError(f'section {section} is not being equalized')
        slot.state = 'wait'

    def cd_first(self, item, tag, drop, states=None):
        slot = next((s for s in self.slots if s.state == 'wait' and s.tag == tag), None)
        if slot is None:
            self.stale = min(self.stale + 1, MASK16)
            self.log.append(('stale', item, tag))
            return 'stale', None
        if drop:
            slot.state = 'free'
            self.freed += 1
            slot.freed_by = (self.freed, 'drop', item)
            self.log.append(('drop', item, tag))
            return 'drop', slot.section
        slot.state = 'update'
        slot.claim = (item, states)
        slot.frozen = bool(self.freeze)
        self.log.append(('claim', item, tag))
        return 'claim', slot.section

    def cd_last(self, item, racing_reset=False):
        slot = next((s for s in self.slots if s.state == 'update' and s.claim[0] == item), None)
        if slot is None:
            return None
        record = self.sections[slot.section]
        sum_c, sum_m, histogram = record['result'].sums(slot.claim[1])
        for q, count in histogram.items():
            self.histogram[q] = self.histogram.get(q, 0) + count
        block = record['block']
        before = self.contexts[block]
        slot.state = 'free'
        self.freed += 1
        slot.freed_by = (self.freed, 'update', item)
        slot.claim = None

        # a frozen pass frees its slot and writes nothing
        if slot.frozen:
            self.frozen += 1
            if write_back(before, sum_c, sum_m) != before:
                self.frozen_changes += 1
            self.log.append(('frozen', item, block))
            return None
        after = write_back(before, sum_c, sum_m, self.saturations)
        if racing_reset:
            self.alternates[block] = before
        self.contexts[block] = after
        self.updates += 1
        self.log.append(('update', item, block))
        return block

    def _slot_of(self, section):
        return next((s for s in self.slots if s.section == section and s.state != 'free'), None)

    def updates_pending(self):
        return int(any(s.state == 'update' and not s.frozen for s in self.slots))

    def slot_states(self):
        return [(s.state, s.section, s.tag, s.age) for s in self.slots]

    # resets
    def reset_core(self):
        for output in self.outputs:
            if not output.get('done'):
                output['cut'] = True
        for s in self.slots:
            s.state = 'free'
            s.freed_by = None
            s.claim = None
        self.dropped = 0
        self.stale = 0
        self.tags = 0
        self.ctrl_arrived()
        self.ready = False
        self.epoch += 1

    def reset_apb(self):
        self.ctrl = 0
        self.ctx_block = 0
        self.ready = False

    def ctrl_arrived(self):
        self.mode = self.ctrl & 1
        self.freeze = (self.ctrl >> 1) & 1

    def output_done(self, section):
        self.outputs[self.sections[section]['output']]['done'] = True

    # APB
    def apb_write(self, addr, data):
        """Returns the expected apb_slverr"""
        addr &= 0xFFC
        if addr == CTRL:
            self.ctrl = data & 3
            self.ready = False
        elif addr == CTX_BLOCK:
            self.ctx_block = data & 0xFF
        elif CTX_DATA <= addr < CTX_DATA + 64:
            if self.core_in_reset:
                return 1
            index = (addr - CTX_DATA) // 4
            block = self.ctx_block
            word = self.contexts[block].to_int() if block in self.contexts else self.partial_words.get(block, 0)
            word &= ~(0xFFFFFFFF << (32 * index))
            word |= (data & 0xFFFFFFFF) << (32 * index)
            self.written.setdefault(block, set()).add(index)
            if len(self.written[block]) == 16 or block in self.contexts:
                self.contexts[block] = Context.from_int(word)
                self.partial_words.pop(block, None)
            else:
                self.partial_words[block] = word
            self.alternates.pop(block, None)
        elif addr in (STATUS, CONFIG, DROPPED, STALE):
            pass
        else:
            return 1
        return 0

    def apb_read(self, addr):
        """Returns (expected rdata, alternate rdata or None, expected apb_slverr)"""
        addr &= 0xFFC
        if addr == CTRL:
            return self.ctrl, None, 0
        if addr == CONFIG:
            return LANES | (SLOTS << 8), None, 0
        if addr == CTX_BLOCK:
            return self.ctx_block, None, 0
        if addr in (DROPPED, STALE):
            if self.core_in_reset:
                return 0, None, 1
            return (self.dropped if addr == DROPPED else self.stale), None, 0
        if CTX_DATA <= addr < CTX_DATA + 64:
            if self.core_in_reset:
                return 0, None, 1
            index = (addr - CTX_DATA) // 4
            block = self.ctx_block
            if block not in self.contexts:
                raise ScenarioError(f'read of block {block} before its context was written')
            value = self.contexts[block].words()[index]
            alternate = None
            if block in self.alternates:
                alternate = self.alternates[block].words()[index]
            return value, alternate, 0
        if addr == STATUS:
            return self.status(), None, 0
        return 0, None, 1

    def status(self):
        """STATUS as the core stands, CORE_READY as last confirmed by a poll"""
        if self.core_in_reset:
            return 0
        return int(self.ready) | (self.updates_pending() << 1)
