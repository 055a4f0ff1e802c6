# Krazen-DPD reference model

from dataclasses import dataclass

PATHS = 4
THRESHOLDS = 15
ADDRESSES = 256
LATENCY = 26
CORDIC_STEPS = 12
INV_GAIN = 2487

OP_THR_WRITE = 1
OP_THR_READ = 2
OP_COEF_WRITE = 3
OP_COEF_READ = 4

# Edges after a beat at which its write lands, counted from the edge that
# samples it (partition cycles 9 and 12, plus the top's two input cycles)
THR_WRITE_DELAY = 11
COEF_WRITE_DELAY = 14

# Drop window after release
RELEASE_DROPS = 2
MIN_RESET = 2

SIBLING = (1, 0, 3, 2)
MASK_12 = (1 << 12) - 1
MASK_16 = (1 << 16) - 1
MASK_48 = (1 << 48) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def cordic(i_in, q_in):
    """Return (mag, cos, sin) of one 16-bit sample."""
    fold = i_in < 0
    x = 4 * (-i_in if fold else i_in)
    y = 4 * (-q_in if fold else q_in)

    # Vectoring
    directions = []
    for step in range(CORDIC_STEPS):
        up = y >= 0
        directions.append(up)
        if up:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
    mag = min(4095, (x * INV_GAIN + (1 << 17)) >> 18)

    # Rebuild the phase vector
    u = INV_GAIN
    v = 0
    for step, up in enumerate(directions):
        if up:
            u, v = u - (v >> step), v + (u >> step)
        else:
            u, v = u + (v >> step), v - (u >> step)
    cos = (u + 2) >> 2
    sin = (v + 2) >> 2
    if fold:
        cos, sin = -cos, -sin
    return mag, cos, sin


def segment(mag, thresholds):
    """Count the thresholds reached; None when any threshold is unknown."""
    if any(value is None for value in thresholds):
        return None
    return sum(1 for value in thresholds if mag >= value)


def split_word(word):
    return (signed(word, 12), signed(word >> 12, 12),
            signed(word >> 24, 12), signed(word >> 36, 12))


def pack_word(gain_i, gain_q, offset_i, offset_q):
    return ((gain_i & MASK_12) | (gain_q & MASK_12) << 12
            | (offset_i & MASK_12) << 24 | (offset_q & MASK_12) << 36)


def tap_term(word, mag, cos, sin):
    gain_i, gain_q, offset_i, offset_q = split_word(word)
    p_i = (gain_i * mag + offset_i * 1024 + 128) >> 8
    p_q = (gain_q * mag + offset_q * 1024 + 128) >> 8
    return p_i * cos - p_q * sin, p_i * sin + p_q * cos


def pack_sample(lanes):
    """Pack four (I, Q) pairs into a 128-bit beat."""
    data = 0
    for lane, (i_val, q_val) in enumerate(lanes):
        data |= ((i_val & MASK_16) | (q_val & MASK_16) << 16) << (32 * lane)
    return data


def unpack_sample(data):
    return [(signed(data >> (32 * lane), 16), signed(data >> (32 * lane + 16), 16))
            for lane in range(PATHS)]


def header(operation, path, index=0, pair=0, reserved=0):
    return ((operation & 0xF) << 28 | (path & 3) << 26 | (pair & 1) << 25
            | (reserved & 0x1FFFF) << 8 | (index & 0xFF))


@dataclass
class Expect:
    """Outputs of one cycle; check is False where they depend on unknown state."""
    check: bool
    valid: int = 0
    config: int = 0
    data: int = 0


@dataclass
class Entry:
    """Tap history entry of one sample slot."""
    mag: int
    cos: int
    sin: int
    own: object
    sibling: object


class DpdModel:
    def __init__(self, taps=2):
        if taps not in (2, 3):
            raise ValueError("TAPS must be 2 or 3")
        self.taps = taps
        self.thresholds = [[None] * THRESHOLDS for _ in range(PATHS)]
        self.words = [[[None] * ADDRESSES for _ in range(taps)] for _ in range(PATHS)]
        self.history = [[None] * (taps - 1) for _ in range(PATHS)]
        self.scheduled = {}
        self.in_flight = []
        self.cycle = 0
        self.reset_seen = False
        self.reset_length = 0
        self.drops_left = 0
        self.used_words = set()

    # Configuration state queries

    def word_known(self, path, tap, address):
        return self.words[path][tap][address] is not None

    def thresholds_known(self, path):
        return all(value is not None for value in self.thresholds[path])

    def all_known(self):
        return (all(self.thresholds_known(path) for path in range(PATHS))
                and all(word is not None for path in self.words
                        for tap in path for word in tap))

    # One clock cycle

    def step(self, rst_n, valid, config, data):
        """Apply the inputs of one cycle and return the outputs of that cycle."""
        cycle = self.cycle
        self.cycle += 1

        if not rst_n:
            return self._reset_cycle(cycle)

        if self.reset_length:
            if self.reset_length < MIN_RESET:
                raise ValueError(f"cycle {cycle}: rst_n low for {self.reset_length} cycle, "
                                 f"below the minimum of {MIN_RESET}")
            self.reset_length = 0
            self.drops_left = RELEASE_DROPS

        # Drop beats in the release window
        taken = self.reset_seen and not self.drops_left
        if self.drops_left:
            self.drops_left -= 1

        if taken and valid and not config:
            self._sample(cycle, data)
        elif taken and valid:
            self._config(cycle, data)
        else:
            self._empty_slot()

        return self._output(cycle)

    def _reset_cycle(self, cycle):
        # Mark writes still on their way as unknown
        if not self.reset_length:
            for landing, target in self.in_flight:
                if landing >= cycle:
                    self._forget(target)
            self.in_flight = []

        self.reset_length += 1
        self.reset_seen = True
        self.scheduled = {}
        self.history = [[None] * (self.taps - 1) for _ in range(PATHS)]

        # Power-up state before the first edge is not defined
        return Expect(check=cycle > 0)

    def _forget(self, target):
        kind, path, index = target[:3]
        if kind == "thr":
            self.thresholds[path][index] = None
        else:
            self.words[path][target[3]][index] = None

    def _output(self, cycle):
        if not self.reset_seen:
            return Expect(check=False)
        return self.scheduled.pop(cycle, Expect(check=True))

    def _push_history(self, entries):
        for path in range(PATHS):
            if self.taps > 1:
                self.history[path] = [entries[path]] + self.history[path][:-1]

    def _empty_slot(self):
        self._push_history([None] * PATHS)

    # Sample slot

    def _sample(self, cycle, data):
        entries = []
        for path, (i_val, q_val) in enumerate(unpack_sample(data)):
            mag, cos, sin = cordic(i_val, q_val)
            entries.append(Entry(mag, cos, sin, segment(mag, self.thresholds[path]), None))
        for path in range(PATHS):
            entries[path].sibling = entries[SIBLING[path]].own

        result = 0
        known = True
        for path in range(PATHS):
            taps = [entries[path]] + self.history[path]
            sum_i = 0
            sum_q = 0
            for tap, entry in enumerate(taps):
                if entry is None:
                    continue
                if entry.own is None or entry.sibling is None:
                    known = False
                    continue
                word = self.words[path][tap][entry.own << 4 | entry.sibling]
                if word is None:
                    known = False
                    continue
                self.used_words.add((path, tap, entry.own << 4 | entry.sibling))
                term_i, term_q = tap_term(word, entry.mag, entry.cos, entry.sin)
                sum_i += term_i
                sum_q += term_q
            out_i = sat16((sum_i + 128) >> 8)
            out_q = sat16((sum_q + 128) >> 8)
            result |= ((out_i & MASK_16) | (out_q & MASK_16) << 16) << (32 * path)

        self._push_history(entries)
        if known:
            self.scheduled[cycle + LATENCY] = Expect(True, 1, 0, result)
        else:
            self.scheduled[cycle + LATENCY] = Expect(False)

    # Configuration slot

    def _config(self, cycle, data):
        self._empty_slot()
        head = data >> 96
        operation = head >> 28
        path = (head >> 26) & 3
        pair = (head >> 25) & 1
        address = head & 0xFF
        index = head & 0xF

        # Drop malformed beats
        if operation not in (OP_THR_WRITE, OP_THR_READ, OP_COEF_WRITE, OP_COEF_READ):
            return
        if operation in (OP_THR_WRITE, OP_THR_READ) and index == 15:
            return
        if operation in (OP_COEF_WRITE, OP_COEF_READ) and pair and self.taps == 2:
            return

        first_tap = 2 * pair
        tap_list = [tap for tap in (first_tap, first_tap + 1) if tap < self.taps]

        if operation == OP_THR_WRITE:
            self.thresholds[path][index] = data & MASK_12
            self.in_flight.append((cycle + THR_WRITE_DELAY, ("thr", path, index)))

        elif operation == OP_COEF_WRITE:
            for slot, tap in enumerate(tap_list):
                self.words[path][tap][address] = (data >> (48 * slot)) & MASK_48
                self.in_flight.append((cycle + COEF_WRITE_DELAY, ("coef", path, address, tap)))

        elif operation == OP_THR_READ:
            value = self.thresholds[path][index]
            if value is None:
                self.scheduled[cycle + LATENCY] = Expect(False)
            else:
                self.scheduled[cycle + LATENCY] = Expect(True, 1, 1, head << 96 | value)

        else:
            payload = 0
            known = True
            for slot, tap in enumerate(tap_list):
                word = self.words[path][tap][address]
                if word is None:
                    known = False
                else:
                    payload |= word << (48 * slot)
            if known:
                self.scheduled[cycle + LATENCY] = Expect(True, 1, 1, head << 96 | payload)
            else:
                self.scheduled[cycle + LATENCY] = Expect(False)

        # Keep only writes that can still be in flight
        self.in_flight = [item for item in self.in_flight if item[0] >= cycle]
