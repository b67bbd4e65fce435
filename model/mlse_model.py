"""Bit-exact, cycle-exact reference model of Huntly-MLSE at the pins of mlse_top."""

import dataclasses

# lanes, one tile each
TILES = 12

# trellis and windows
WINDOW_PAIRS = 272
PERIOD_PAIRS = 2 * WINDOW_PAIRS
SURVIVOR_DEPTH = 32
FIRST_DECISION_STEP = 48
TM_LIMIT = 4095
PM_BITS = 14

# cycle offsets at the pins
DECISION_DELAY = 11
RESPONSE_DELAY = 3
ARM_DELAY = 128
DONE_DELAY = 7
ABANDON_CYCLES = 256
RESET_OUTPUT_DELAY = 3
FIRST_TRANSFER_DELAY = 3

# pair bits, bit value 1 is the component -1
BIT_XI, BIT_XQ, BIT_YI, BIT_YQ = 3, 2, 1, 0

# packets
NOP, WRITE, COMMIT, READ = 0x00, 0x01, 0x02, 0x03
PACKET_BEATS = {NOP: 1, WRITE: 2, COMMIT: 1, READ: 1}
WRITE_WORDS = 2
READ_WORDS = 9
STATUS_ADDRESS = 8

# response status
OK, BUSY, BAD_OPCODE, BAD_LENGTH, BAD_ADDRESS, RESYNC, DONE = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x80

# bank layout
BANK_BITS = 960
BANK_BEAT_BITS = 64
COEFF_LSB = 0
E0_LSB = 128
E1_LSB = 208
XD_LSB = 288
ENERGY_BITS = 20
CROSS_BITS = 21

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(pair, bit):
    return -1 if (pair >> bit) & 1 else 1


def dot(first, second):
    return sum(a * b for a, b in zip(first, second))


# Coefficients and columns

def coefficient_bytes(bank_bits):
    """The 16 signed coefficient bytes of a 128-bit bank, byte 0 first."""
    return [to_signed(bank_bits >> (8 * i), 8) for i in range(16)]


def coefficient_bits(coefficients):
    return sum((value & 0xFF) << (8 * i) for i, value in enumerate(coefficients))


def coefficient_columns(matrix):
    """Columns c_XI, c_XQ, c_YI, c_YQ of one matrix, indexed by pair bit."""
    xx_re, xx_im, xy_re, xy_im, yx_re, yx_im, yy_re, yy_im = matrix
    columns = [None] * 4
    columns[BIT_XI] = (xx_re, xx_im, yx_re, yx_im)
    columns[BIT_XQ] = (-xx_im, xx_re, -yx_im, yx_re)
    columns[BIT_YI] = (xy_re, xy_im, yy_re, yy_im)
    columns[BIT_YQ] = (-xy_im, xy_re, -yy_im, yy_re)
    return columns


def image(columns, pair):
    return tuple(sum(sign(pair, j) * columns[j][row] for j in range(4)) for row in range(4))


# Quadrants

QUADRANT_BITS = ((0, 0), (1, 0), (1, 1), (0, 1))


def quadrant(in_phase, quadrature):
    return 2 * quadrature + (in_phase ^ quadrature)


def pair_quadrants(pair):
    return (quadrant(pair >> BIT_XI & 1, pair >> BIT_XQ & 1),
            quadrant(pair >> BIT_YI & 1, pair >> BIT_YQ & 1))


def pair_from_quadrants(quadrant_x, quadrant_y):
    xi, xq = QUADRANT_BITS[quadrant_x]
    yi, yq = QUADRANT_BITS[quadrant_y]
    return xi << BIT_XI | xq << BIT_XQ | yi << BIT_YI | yq << BIT_YQ


# Energy unit

def energy_terms(coefficients):
    """e0, e1 and xd of a bank from its 16 coefficient bytes."""
    columns0 = coefficient_columns(coefficients[:8])
    columns1 = coefficient_columns(coefficients[8:])
    e0 = []
    e1 = []
    for k in range(4):
        pair = pair_from_quadrants(0, k)
        e0.append(dot(image(columns0, pair), image(columns0, pair)))
        e1.append(dot(image(columns1, pair), image(columns1, pair)))
    xd = []
    for k in range(4):
        current = image(columns0, pair_from_quadrants(0, k))
        for m in range(2):
            for n in range(4):
                xd.append(dot(current, image(columns1, pair_from_quadrants(m, n))))
    return e0, e1, xd


def pack_bank(coefficients, e0, e1, xd):
    if len(coefficients) != 16 or len(e0) != 4 or len(e1) != 4 or len(xd) != 32:
        raise ValueError("bank field count")
    word = coefficient_bits(coefficients) << COEFF_LSB
    for k in range(4):
        if not 0 <= e0[k] < 1 << ENERGY_BITS or not 0 <= e1[k] < 1 << ENERGY_BITS:
            raise ValueError(f"energy term {k} out of {ENERGY_BITS} bits")
        word |= e0[k] << (E0_LSB + ENERGY_BITS * k)
        word |= e1[k] << (E1_LSB + ENERGY_BITS * k)
    for i, value in enumerate(xd):
        if not -(1 << (CROSS_BITS - 1)) <= value < 1 << (CROSS_BITS - 1):
            raise ValueError(f"cross term {i} out of {CROSS_BITS} bits")
        word |= (value & ((1 << CROSS_BITS) - 1)) << (XD_LSB + CROSS_BITS * i)
    return word


def unpack_bank(word):
    coefficients = coefficient_bytes(word >> COEFF_LSB)
    e0 = [word >> (E0_LSB + ENERGY_BITS * k) & ((1 << ENERGY_BITS) - 1) for k in range(4)]
    e1 = [word >> (E1_LSB + ENERGY_BITS * k) & ((1 << ENERGY_BITS) - 1) for k in range(4)]
    xd = [to_signed(word >> (XD_LSB + CROSS_BITS * i), CROSS_BITS) for i in range(32)]
    return coefficients, e0, e1, xd


def compute_bank(bank_bits):
    """The 960-bit bank that the energy unit broadcasts for a 128-bit coefficient bank."""
    coefficients = coefficient_bytes(bank_bits)
    return pack_bank(coefficients, *energy_terms(coefficients))


def bank_beats(word):
    return [word >> (BANK_BEAT_BITS * i) & MASK64 for i in range(BANK_BITS // BANK_BEAT_BITS)]


# Tile datapath

class TileBank:
    """A tile's active bank, expanded by the fixed wiring of the symmetric terms."""

    def __init__(self, word):
        coefficients, e0, e1, xd = unpack_bank(word)
        self.word = word
        self.columns0 = coefficient_columns(coefficients[:8])
        self.columns1 = coefficient_columns(coefficients[8:])
        self.signs = [[sign(x, j) for j in range(4)] for x in range(16)]
        self.energy0 = []
        self.energy1 = []
        self.cross = []
        for x in range(16):
            quadrant_x, quadrant_y = pair_quadrants(x)
            k = (quadrant_y - quadrant_x) % 4
            self.energy0.append(e0[k])
            self.energy1.append(e1[k])
            row = []
            for previous in range(16):
                previous_x, previous_y = pair_quadrants(previous)
                m = (previous_x - quadrant_x) % 4
                n = (previous_y - quadrant_x) % 4
                negative = m >= 2
                if negative:
                    m -= 2
                    n = (n - 2) % 4
                value = 2 * xd[8 * k + 4 * m + n]
                row.append(-value if negative else value)
            self.cross.append(row)

    def terms(self, sample):
        """A(x) for the 16 current pairs and K(x') for the 16 previous pairs."""
        energy = dot(sample, sample)
        projections0 = [dot(sample, self.columns0[j]) for j in range(4)]
        projections1 = [dot(sample, self.columns1[j]) for j in range(4)]
        current = []
        previous = []
        for x in range(16):
            signs = self.signs[x]
            current.append(energy - 2 * dot(signs, projections0) + self.energy0[x])
            previous.append(-2 * dot(signs, projections1) + self.energy1[x])
        return current, previous

    def transition_metric(self, sample, x, previous):
        current_terms, previous_terms = self.terms(sample)
        return min(current_terms[x] + previous_terms[previous] + self.cross[x][previous], TM_LIMIT)


ZERO_BANK = compute_bank(0)


# Trellis

def branch_pair(state, branch):
    """The current pair of next state s' and branch b: bits (s'[1], b[1], s'[0], b[0])."""
    return (state >> 1) << BIT_XI | (branch >> 1) << BIT_XQ | (state & 1) << BIT_YI | (branch & 1) << BIT_YQ


def previous_pair(state, newest):
    """x'(p): in-phase bits from the state, quadrature bits from the survivor's newest entry."""
    quadrature = newest & (1 << BIT_XQ | 1 << BIT_YQ)
    return (state >> 1) << BIT_XI | (state & 1) << BIT_YI | quadrature


class WindowDecoder:
    """One window's path metrics and register-exchange survivors.

    With width None the path metrics are unbounded integers. With a width they are kept modulo
    2^width and compared as the RTL's loop 2 does: the least branch of each predecessor on the
    transition metrics alone, then the predecessors by the sign of a modulo difference.
    """

    def __init__(self, width=None):
        self.width = width
        self.path_metrics = [0] * 4
        self.survivors = [[0] * SURVIVOR_DEPTH for _ in range(4)]
        self.step_index = 0
        self.choices = None
        self.best_state = None

    def transition_metrics(self, bank, sample):
        current_terms, previous_terms = bank.terms(sample)
        metrics = []
        for state in range(4):
            previous = previous_pair(state, self.survivors[state][-1])
            offset = previous_terms[previous]
            metrics.append([min(current_terms[x] + offset + bank.cross[x][previous], TM_LIMIT)
                            for x in range(16)])
        return metrics

    def step(self, bank, sample):
        """Runs one trellis step and returns the decision it gives, or None."""
        metrics = self.transition_metrics(bank, sample)
        if self.width is None:
            path_metrics, choices, best_state = self._select_exact(metrics)
        else:
            path_metrics, choices, best_state = self._select_modulo(metrics)

        survivors = []
        dropped = []
        for state, (predecessor, branch) in enumerate(choices):
            old = self.survivors[predecessor]
            dropped.append(old[0])
            survivors.append(old[1:] + [branch_pair(state, branch)])

        self.path_metrics = path_metrics
        self.survivors = survivors
        self.choices = choices
        self.best_state = best_state
        step_index = self.step_index
        self.step_index += 1
        if step_index >= FIRST_DECISION_STEP:
            return dropped[best_state]
        return None

    def _select_exact(self, metrics):
        path_metrics = []
        choices = []
        for state in range(4):
            best = None
            for candidate in range(16):
                predecessor, branch = divmod(candidate, 4)
                metric = self.path_metrics[predecessor] + metrics[predecessor][branch_pair(state, branch)]
                if best is None or metric < best[0]:
                    best = (metric, predecessor, branch)
            path_metrics.append(best[0])
            choices.append(best[1:])
        best_state = min(range(4), key=lambda state: (path_metrics[state], state))
        return path_metrics, choices, best_state

    def _less(self, difference):
        return to_signed(difference, self.width) < 0

    def _select_modulo(self, metrics):
        modulus = 1 << self.width
        path_metrics = []
        choices = []
        for state in range(4):
            least = []
            for predecessor in range(4):
                branches = [metrics[predecessor][branch_pair(state, branch)] for branch in range(4)]
                branch = branches.index(min(branches))
                least.append((branches[branch], branch))
            winner = 0
            for predecessor in range(1, 4):
                difference = (self.path_metrics[predecessor] - self.path_metrics[winner]
                              + least[predecessor][0] - least[winner][0])
                if self._less(difference):
                    winner = predecessor
            path_metrics.append((self.path_metrics[winner] + least[winner][0]) % modulus)
            choices.append((winner, least[winner][1]))
        best_state = 0
        for state in range(1, 4):
            if self._less(path_metrics[state] - path_metrics[best_state]):
                best_state = state
        return path_metrics, choices, best_state


def decode_window(bank, samples, width=None):
    """Decisions of one window, pair 16 first."""
    decoder = WindowDecoder(width)
    decisions = []
    for sample in samples:
        decision = decoder.step(bank, sample)
        if decision is not None:
            decisions.append(decision)
    return decisions


# Pins

def lane_sample(word):
    """XI, XQ, YI, YQ of a 32-bit lane word."""
    return tuple(to_signed(word >> shift, 8) for shift in (24, 16, 8, 0))


def lane_word(sample):
    return sum((value & 0xFF) << shift for value, shift in zip(sample, (24, 16, 8, 0)))


def packet_header(opcode, tag=0, address=0, reserved=0):
    return (opcode & 0xFF) << 56 | (tag & 0xFF) << 48 | (address & 0xFF) << 40 | reserved & ((1 << 40) - 1)


def response_word(opcode, tag, status, address, data):
    return opcode << 56 | tag << 48 | status << 40 | address << 32 | data


@dataclasses.dataclass
class PinInputs:
    rst_n: int = 1
    sample_valid: int = 0
    sample_window_start: int = 0
    sample_data: list = dataclasses.field(default_factory=lambda: [0] * TILES)
    config_valid: int = 0
    config_last: int = 0
    config_data: int = 0
    scan_shift: int = 0


@dataclasses.dataclass
class PinOutputs:
    check: int = 1
    decision_valid: int = 0
    decision_data: int = 0
    response_valid: int = 0
    response_last: int = 0
    response_data: int = 0


@dataclasses.dataclass
class Commit:
    cycle: int
    tag: int
    snapshot: int
    bank: TileBank
    swap_cycles: list
    done_cycle: int = None


@dataclasses.dataclass
class Period:
    lane: int
    cycle: int
    bank: int
    pairs: int = 0
    end_cycle: int = None
    abandoned: bool = False


class Lane:
    def __init__(self, bank):
        self.bank = bank
        self.period = None
        self.period_bank = None
        self.windows = None
        self.count = 0
        self.last_valid = None


class MlseBlock:
    """The pins of mlse_top, cycle by cycle.

    run() takes one PinInputs a cycle and returns one PinOutputs a cycle. Outputs are unknown until
    the first reset has cleared them, and from a scan shift until the next reset has cleared them, and
    those cycles carry check 0. The logs of commits, periods and resets are kept for the vector
    generator and the tests.
    """

    def __init__(self, tiles=TILES, decode=True, width=None):
        self.tiles = tiles
        self.decode = decode
        self.width = width
        self.first_reset = None
        self.shifted_from = None
        self.unknown = []
        self.in_reset = False
        self.accept_from = None
        self.decisions = {}
        self.responses = {}
        self.commits = []
        self.periods = []
        self.resets = []
        self._bank_cache = {}
        self._clear()

    def _tile_bank(self, bank_bits):
        if bank_bits not in self._bank_cache:
            self._bank_cache[bank_bits] = TileBank(compute_bank(bank_bits))
        return self._bank_cache[bank_bits]

    def _clear(self):
        self.shadow = 0
        self.active = 0
        self.pending = None
        self.done_count = 0
        self.resync = True
        self.beats = []
        self.lanes = [Lane(self._tile_bank(0)) for _ in range(self.tiles)]

    def run(self, inputs):
        for cycle, pins in enumerate(inputs):
            self.cycle(cycle, pins)
        return [self.outputs(cycle) for cycle in range(len(inputs))]

    def outputs(self, cycle):
        if self.first_reset is None or cycle < self.first_reset + RESET_OUTPUT_DELAY:
            return PinOutputs(check=0)
        if self.shifted_from is not None and cycle >= self.shifted_from:
            return PinOutputs(check=0)
        if any(start <= cycle < end for start, end in self.unknown):
            return PinOutputs(check=0)
        pins = PinOutputs()
        for lane, pair in self.decisions.get(cycle, {}).items():
            pins.decision_valid |= 1 << lane
            pins.decision_data |= pair << (4 * lane)
        if cycle in self.responses:
            pins.response_valid = 1
            pins.response_last = 1
            pins.response_data = self.responses[cycle]
        return pins

    def cycle(self, cycle, pins):
        if self.first_reset is None:
            if pins.rst_n:
                return
            self.first_reset = cycle

        # A shift leaves shifted data in every register, so no output is defined from its first cycle until
        # the next reset has cleared them, and the commit in progress never completes.
        if pins.scan_shift:
            if self.shifted_from is None:
                self.shifted_from = cycle
                self.pending = None
                self.in_reset = False
            return
        if self.shifted_from is not None:
            if pins.rst_n:
                return
            self.unknown.append((self.shifted_from, cycle + RESET_OUTPUT_DELAY))
            self.shifted_from = None

        # DONE for the next cycle is settled ahead of this cycle's packets, so that a READ or COMMIT
        # sees the state of the cycle after it.
        self._resolve_done(cycle + 1)

        if not pins.rst_n:
            if not self.in_reset:
                self.in_reset = True
                self.resets.append(cycle)

                # Outputs up to a + RESET_OUTPUT_DELAY - 1 are those of normal operation, so a DONE due
                # there is settled before the clear. Settling it this early in other cycles would move
                # the status word and the BUSY check a cycle ahead of the block.
                for due in range(cycle + 1, cycle + RESET_OUTPUT_DELAY):
                    self._resolve_done(due)
                for schedule in (self.decisions, self.responses):
                    for due in [due for due in schedule if due >= cycle + RESET_OUTPUT_DELAY]:
                        del schedule[due]
            self._clear()
            self.accept_from = None
            return
        if self.in_reset:
            self.in_reset = False
            self.accept_from = cycle + FIRST_TRANSFER_DELAY
        if cycle < self.accept_from:
            return

        self._lanes(cycle, pins)
        if pins.config_valid:
            self._beat(cycle, pins.config_data & MASK64, pins.config_last)

    # Commit completion

    def _resolve_done(self, cycle):
        commit = self.pending
        if commit is None or None in commit.swap_cycles:
            return
        if cycle < max(commit.swap_cycles) + DONE_DELAY or cycle in self.responses:
            return
        self.responses[cycle] = response_word(COMMIT, commit.tag, DONE, 0, 0)
        commit.done_cycle = cycle
        self.active = commit.snapshot
        self.done_count += 1
        self.pending = None

    # Lanes

    def _lanes(self, cycle, pins):
        commit = self.pending
        armed = commit is not None and cycle >= commit.cycle + ARM_DELAY
        for index, lane in enumerate(self.lanes):
            if lane.period is not None and cycle - lane.last_valid > ABANDON_CYCLES:
                lane.period.abandoned = True
                lane.period.end_cycle = cycle
                lane.period = None
                lane.windows = None
            if armed and commit.swap_cycles[index] is None and lane.period is None:
                lane.bank = commit.bank
                commit.swap_cycles[index] = cycle

            if not pins.sample_valid >> index & 1:
                continue
            if lane.period is None:
                if not pins.sample_window_start >> index & 1:
                    continue
                lane.period = Period(index, cycle, lane.bank.word)
                self.periods.append(lane.period)
                lane.windows = [WindowDecoder(self.width), WindowDecoder(self.width)]
                lane.count = 0
                lane.period_bank = lane.bank

            if self.decode:
                sample = lane_sample(pins.sample_data[index])
                decision = lane.windows[lane.count % 2].step(lane.period_bank, sample)
                if decision is not None:
                    self.decisions.setdefault(cycle + DECISION_DELAY, {})[index] = decision
            lane.count += 1
            lane.period.pairs = lane.count
            lane.last_valid = cycle
            if lane.count == PERIOD_PAIRS:
                lane.period.end_cycle = cycle + 1
                lane.period = None
                lane.windows = None

    # Configuration decoder

    def _beat(self, cycle, data, last):
        if self.resync:
            if last:
                self.resync = False
                self._respond(cycle, NOP, 0, RESYNC, 0, 0)
            return
        self.beats.append(data)
        if not last:
            return
        packet = self.beats
        self.beats = []
        header = packet[0]
        opcode = header >> 56 & 0xFF
        tag = header >> 48 & 0xFF
        address = header >> 40 & 0xFF
        read_data = 0

        if opcode not in PACKET_BEATS:
            status = BAD_OPCODE
        elif len(packet) != PACKET_BEATS[opcode]:
            status = BAD_LENGTH
        elif (opcode == WRITE and address >= WRITE_WORDS) or (opcode == READ and address >= READ_WORDS):
            status = BAD_ADDRESS
        elif opcode == COMMIT and self.pending is not None:
            status = BUSY
        else:
            status = OK
            if opcode == WRITE:
                shift = 64 * address
                self.shadow = self.shadow & ~(MASK64 << shift) | packet[1] << shift
            elif opcode == COMMIT:
                bank = self._tile_bank(self.shadow)
                self.pending = Commit(cycle, tag, self.shadow, bank, [None] * self.tiles)
                self.commits.append(self.pending)
            elif opcode == READ:
                read_data = self._read(address)
        self._respond(cycle, opcode, tag, status, address, read_data)

    def _read(self, address):
        if address < 4:
            return self.shadow >> (32 * address) & MASK32
        if address < 8:
            return self.active >> (32 * (address - 4)) & MASK32
        # state of the next cycle, since DONE for it is already resolved
        return (self.done_count % 65536) << 16 | (self.pending is not None)

    def _respond(self, cycle, opcode, tag, status, address, data):
        due = cycle + RESPONSE_DELAY
        if due in self.responses:
            raise AssertionError(f"two responses in cycle {due}")
        self.responses[due] = response_word(opcode, tag, status, address, data)
