"""Cell table, measurement history, period slots and the alias vote."""

from dataclasses import dataclass

ROWS = 256
SLOTS = 16
HISTORY_BANKS = 8
CELL_TABLE = 8


@dataclass(frozen=True)
class Measurement:
    stream: int
    rat: int
    pci: int
    ssb: int
    offset: int
    quality: int

    @property
    def key(self):
        return (self.stream, self.rat, self.pci, self.ssb)


@dataclass(frozen=True)
class Report:
    row: int
    stream: int
    rat: int
    pci: int
    ssb: int
    offset: int
    votes: int
    period: int
    quality: int

    def word(self):
        return ((self.row << 56) | (self.stream << 54) | (self.rat << 53) | (self.pci << 43)
                | (self.ssb << 40) | (self.offset << 20) | (self.votes << 15)
                | (self.period << 11) | self.quality)


# report word fields: name -> (low bit, width)
REPORT_FIELDS = {
    "row": (56, 8),
    "stream": (54, 2),
    "rat": (53, 1),
    "pci": (43, 10),
    "ssb": (40, 3),
    "offset": (20, 20),
    "votes": (15, 5),
    "period": (11, 4),
    "zero": (9, 2),
    "quality": (0, 9),
}


def field_mask(name):
    low, width = REPORT_FIELDS[name]
    return ((1 << width) - 1) << low


def describe_report(word, mask):
    """Report fields as text, with * for a masked field."""
    parts = []
    for name, (low, width) in REPORT_FIELDS.items():
        if name == "zero":
            continue
        bits = field_mask(name)
        value = (word >> low) & ((1 << width) - 1)
        parts.append(f"{name}={value}" if mask & bits == bits else f"{name}=*")
    return " ".join(parts)


def circular_distance(a, b, modulus):
    diff = (a - b) % modulus
    return min(diff, modulus - diff)


class Tracker:
    def __init__(self, frame_len, vote_tol, vote_min):
        self.frame_len = frame_len
        self.vote_tol = vote_tol
        self.vote_min = vote_min
        self.period = 0
        self.cells = [None] * ROWS
        self.history = [[None] * SLOTS for _ in range(ROWS)]
        self.cell_full = 0

    # APB table access
    def write_table(self, macro, row, data):
        if macro == CELL_TABLE:
            if data >> 63 & 1:
                self.cells[row] = ((data >> 61) & 3, (data >> 60) & 1, (data >> 50) & 0x3FF,
                                   (data >> 47) & 7)
            else:
                self.cells[row] = None
        elif macro < HISTORY_BANKS:
            for half in range(2):
                word = (data >> (32 * half)) & 0xFFFFFFFF
                slot = 2 * macro + half
                if word >> 31 & 1:
                    self.history[row][slot] = ((word >> 11) & 0xFFFFF, word & 0x1FF)
                else:
                    self.history[row][slot] = None

    def period_start(self):
        self.period = (self.period + 1) % SLOTS
        for row in range(ROWS):
            self.history[row][self.period] = None
            if self.cells[row] is not None and all(m is None for m in self.history[row]):
                self.cells[row] = None

    def find_or_allocate(self, key):
        for row in range(ROWS):
            if self.cells[row] == key:
                return row
        for row in range(ROWS):
            if self.cells[row] is None:
                self.cells[row] = key
                self.history[row] = [None] * SLOTS
                return row
        return None

    def measure(self, measurement):
        """Processes one measurement, returning a Report or None."""
        row = self.find_or_allocate(measurement.key)
        if row is None:
            self.cell_full += 1
            return None
        slot = self.period
        self.history[row][slot] = (measurement.offset, measurement.quality)
        return self.vote(row, measurement.key)

    def vote(self, row, key):
        modulus = 16 * self.frame_len
        slots = self.history[row]
        best = None
        for age in range(SLOTS):
            i = (self.period - age) % SLOTS
            if slots[i] is None:
                continue
            votes = sum(1 for other in slots
                        if other is not None
                        and circular_distance(slots[i][0], other[0], modulus) <= self.vote_tol)
            if best is None or votes > best[0]:
                best = (votes, i)
        votes, winner = best
        if votes < self.vote_min:
            return None
        offset, quality = slots[winner]
        stream, rat, pci, ssb = key
        return Report(row, stream, rat, pci, ssb, offset, votes, self.period, quality)
