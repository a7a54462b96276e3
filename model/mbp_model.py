import bisect
from collections import namedtuple

# SIZES
SLOTS = 32
TICKS = 512
TOP_LEVELS = 10
QUANTITY_LIMIT = 1 << 26
COUNT_LIMIT = 1 << 12
WORD_MASK = (1 << 32) - 1
ID_VALUE = 0x4D425031

# EVENT KINDS
KIND_ADD, KIND_MODIFY, KIND_EXECUTE, KIND_DELETE = range(4)

# RECORD KINDS
NEW, CHANGE, DELETE, CLEAR, ERROR = range(5)

# ERROR CAUSES
EV_PARITY = 1
CLEARING = 2
NO_BASE = 3
BASE_PARITY = 4
WINDOW = 5
LEVEL_PARITY = 6
EMPTY_LEVEL = 7
UNDERFLOW = 8
OVERFLOW = 9
MOVED_PARITY = 10

# REGISTERS
REG_ID = 0x0000
REG_STATUS = 0x0001
REG_ERRORS = 0x0002
REG_CLEAR = 0x0003
REG_COUNTER_RESET = 0x0004
REG_BASE = 0x0100
COUNTER_ADDRESSES = {
    0x0010: "EVENTS",
    0x0011: "RECORDS_SENT",
    0x0012: "RECORDS_DROPPED",
    0x0013: "SPACING_DROPS",
    0x0014: "ERROR_RECORDS",
    0x0015: "LEFTOVER",
    0x0016: "SEQUENCE_PARITY",
}

# ERRORS BITS
ERROR_RECORD_BIT = 0
SPACING_BIT = 1
LEFTOVER_BIT = 2
SEQUENCE_BIT = 3
DROPPED_BIT = 4

# Record fates on the PHY
SEEN = "seen"
PHY_DROPPED = "phy_dropped"
DROPPED = "dropped"

# Cycles after a control write in which its clear records may be launched. A clear
# of all slots sweeps 2,048 words of every level-store bank, so it gets far longer.
CLEAR_RECORD_WINDOW = 650
CLEAR_ALL_RECORD_WINDOW = 2700

Event = namedtuple("Event", "kind side slot price quantity_delta count_delta stream parity")
Record = namedtuple("Record", "kind side slot level price quantity count report stream")
LogEntry = namedtuple("LogEntry", "launch order value slot fate")


class ModelError(Exception):
    """The specification leaves the outcome of this stimulus open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def popcount(value):
    return bin(value).count("1")


# EVENT WORD
def event_parity(word):
    parity = 0
    for bit in range(4, 96):
        if (word >> bit) & 1:
            parity ^= 1 << (bit % 4)
    return parity


def encode_event(kind, side, slot, price, quantity_delta, count_delta, stream, parity_flip=0):
    word = (kind & 3) << 94
    word |= (side & 1) << 93
    word |= (slot & 31) << 88
    word |= (price & WORD_MASK) << 56
    word |= (quantity_delta & ((1 << 27) - 1)) << 29
    word |= (count_delta & ((1 << 13) - 1)) << 16
    word |= (stream & 0xFFF) << 4
    return word | (event_parity(word) ^ (parity_flip & 0xF))


def decode_event(word):
    return Event(
        kind=field(word, 95, 94),
        side=field(word, 93, 93),
        slot=field(word, 92, 88),
        price=signed(field(word, 87, 56), 32),
        quantity_delta=signed(field(word, 55, 29), 27),
        count_delta=signed(field(word, 28, 16), 13),
        stream=field(word, 15, 4),
        parity=field(word, 3, 0),
    )


# RECORD WORD
def encode_record(kind, side, slot, level, price, quantity, count, report, stream):
    value = (kind & 7) << 125
    value |= (side & 1) << 124
    value |= (slot & 31) << 119
    value |= (level & 15) << 115
    value |= (price & WORD_MASK) << 83
    value |= (quantity & (QUANTITY_LIMIT - 1)) << 57
    value |= (count & (COUNT_LIMIT - 1)) << 45
    value |= (report & WORD_MASK) << 13
    value |= (stream & 0xFFF) << 1
    return value | (popcount(value) & 1)


def decode_record(value):
    return Record(
        kind=field(value, 127, 125),
        side=field(value, 124, 124),
        slot=field(value, 123, 119),
        level=field(value, 118, 115),
        price=field(value, 114, 83),
        quantity=field(value, 82, 57),
        count=field(value, 56, 45),
        report=field(value, 44, 13),
        stream=field(value, 12, 1),
    )


def record_parity_good(value):
    return popcount(value) % 2 == 0


def level_address(slot, side, tick):
    return (slot << 6) | (side << 5) | (tick >> 4)


class Book:
    """One side of one slot: occupied levels and words that fail parity."""

    def __init__(self, side):
        self.side = side
        self.levels = {}
        self.ticks = []
        self.bad = set()

    def level(self, tick):
        return self.levels.get(tick, (0, 0))

    def depth(self, tick):
        if self.side == 0:
            better = len(self.ticks) - bisect.bisect_right(self.ticks, tick)
        else:
            better = bisect.bisect_left(self.ticks, tick)
        return better + 1

    def tick_at(self, depth):
        if depth > len(self.ticks):
            return None
        if self.side == 0:
            return self.ticks[len(self.ticks) - depth]
        return self.ticks[depth - 1]

    def ranked(self):
        order = reversed(self.ticks) if self.side == 0 else iter(self.ticks)
        return [(tick,) + self.levels[tick] for tick in order]

    def store(self, tick, quantity, count):
        if count == 0:
            if tick in self.levels:
                del self.levels[tick]
                self.ticks.remove(tick)
            return
        if tick not in self.levels:
            bisect.insort(self.ticks, tick)
        self.levels[tick] = (quantity, count)


class MbpModel:
    def __init__(self, ticks=TICKS):
        self.ticks = ticks
        self.link_changes = []
        self.log = []
        self.order = 0
        self.initial_records = self.reset()

    # LINK
    def set_link(self, cycle, up):
        """Link request changed just after edge cycle, as a K line of a case."""
        self.link_changes.append((cycle + 2, bool(up)))
        self.link_changes.sort(key=lambda change: change[0])

    def link_sampled(self, edge):
        """The PHY's link_up as sampled at this edge."""
        value = True
        for first_edge, up in self.link_changes:
            if first_edge > edge:
                break
            value = up
        return value

    def _fate(self, launch):
        # The PHY judges a record by its own link_up at the capture edge, so the two
        # records launched at the edge where link_up falls and the next are sent but lost.
        if not self.link_sampled(launch - 1):
            return DROPPED
        if not self.link_sampled(launch + 1):
            return PHY_DROPPED
        return SEEN

    def _clear_fate(self, cycle, window):
        if cycle is None:
            return SEEN
        fates = {self._fate(edge) for edge in range(cycle, cycle + window)}
        if len(fates) != 1:
            raise ModelError("link changes while a clear record may be launched")
        return fates.pop()

    # RESET AND CLEAR
    def reset(self):
        """Core reset and the initial clear; returns its 32 clear records."""
        self.books = {(slot, side): Book(side) for slot in range(SLOTS) for side in (0, 1)}
        self.base = [0] * SLOTS
        self.base_loaded = [False] * SLOTS
        self.base_good = [True] * SLOTS
        self.report = [0] * SLOTS
        self.report_good = [True] * SLOTS
        self.clearing = set()
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.errors = 0
        self.last_accepted = None
        self.level_fault = None
        self.small_fault = None
        self.outcome = None
        return self._clear_slots(range(SLOTS), None)

    def clear(self, slot=None, cycle=None):
        """Clear one slot, or every slot when slot is None; returns the clear records."""
        slots = range(SLOTS) if slot is None else [slot]
        return self._clear_slots(slots, cycle)

    def _clear_slots(self, slots, cycle):
        if self.level_fault is not None and (self.level_fault[0] >> 6) in slots:
            raise ModelError("level fault armed across a clear of its slot")
        window = CLEAR_RECORD_WINDOW if len(slots) == 1 else CLEAR_ALL_RECORD_WINDOW
        fate = self._clear_fate(cycle, window)
        records = []
        for slot in slots:
            self.books[(slot, 0)] = Book(0)
            self.books[(slot, 1)] = Book(1)
            report = self._take_reports(slot, 1)
            value = encode_record(CLEAR, 0, slot, 0, 0, 0, 0, report, 0)
            self._emit(value, slot, None, fate)
            records.append(value)
        return records

    def set_clearing(self, slot, active):
        """Mark a slot as under a clear, for a caller that follows the clear's edges."""
        if active:
            self.clearing.add(slot)
        else:
            self.clearing.discard(slot)

    def load_base(self, slot, base, cycle=None):
        """BASE[slot] write: load, mark loaded, clear the slot; returns the clear record."""
        stored, good = self._small_store_write(base & WORD_MASK)
        self.base[slot] = signed(stored, 32)
        self.base_good[slot] = good
        self.base_loaded[slot] = True
        return self.clear(slot, cycle)

    # FAULT INJECTION
    def arm_level_fault(self, address, mask):
        """The next level-store write at this address stores its word with the mask applied."""
        if popcount(mask) % 2 == 0:
            raise ModelError("an even level fault mask depends on the word layout")
        self.level_fault = (address, mask)

    def arm_small_fault(self, match, mask):
        """The next base or sequence store write of this value stores it XOR the mask."""
        if mask >> 32:
            raise ModelError("a small fault beyond data bits 31:0 depends on the word layout")
        self.small_fault = (match & WORD_MASK, mask)

    def _small_store_write(self, value):
        if self.small_fault is not None and self.small_fault[0] == value:
            mask = self.small_fault[1]
            self.small_fault = None
            return value ^ mask, popcount(mask) % 2 == 0
        return value, True

    def _level_store_write(self, slot, side, tick):
        if self.level_fault is None:
            return
        if self.level_fault[0] != level_address(slot, side, tick):
            return
        self.level_fault = None
        self.books[(slot, side)].bad.add(tick)

    # REPORT SEQUENCE
    def _take_reports(self, slot, count):
        if not self.report_good[slot]:
            self._count("SEQUENCE_PARITY")
            self.errors |= 1 << SEQUENCE_BIT
        first = self.report[slot]
        stored, good = self._small_store_write((first + count) & WORD_MASK)
        self.report[slot] = stored
        self.report_good[slot] = good
        return first

    # COUNTERS AND OUTPUT
    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & WORD_MASK

    def _emit(self, value, slot, launch, fate):
        if fate == DROPPED:
            self._count("RECORDS_DROPPED")
            self.errors |= 1 << DROPPED_BIT
        else:
            self._count("RECORDS_SENT")
        if decode_record(value).kind == ERROR:
            self._count("ERROR_RECORDS")
            self.errors |= 1 << ERROR_RECORD_BIT
        self.log.append(LogEntry(launch, self.order, value, slot, fate))
        self.order += 1

    # EVENTS
    def tick_of(self, slot, price):
        return price - self.base[slot]

    def event(self, word, cycle):
        """An event captured at edge cycle; returns its records, sent or dropped."""
        if self.last_accepted is not None and cycle - self.last_accepted < 3:
            self._count("SPACING_DROPS")
            self.errors |= 1 << SPACING_BIT
            self.outcome = "spacing"
            return []
        self.last_accepted = cycle
        self._count("EVENTS")

        event = decode_event(word)
        cause, tick = self._check(word, event)
        if cause:
            self._fault_hazard(event, tick)
            self.outcome = "error"
            fields = [(ERROR, event.side, event.slot, cause, event.price, 0, 0)]
        else:
            fields = self._apply(event, tick)
        return self._number(fields, event, cycle)

    def _check(self, word, event):
        if event_parity(word) != event.parity:
            return EV_PARITY, None
        if event.slot in self.clearing:
            return CLEARING, None
        if not self.base_loaded[event.slot]:
            return NO_BASE, None
        if not self.base_good[event.slot]:
            return BASE_PARITY, None
        tick = self.tick_of(event.slot, event.price)
        if not 0 <= tick < self.ticks:
            return WINDOW, None
        book = self.books[(event.slot, event.side)]
        if tick in book.bad:
            return LEVEL_PARITY, tick
        quantity, count = book.level(tick)
        new_quantity = quantity + event.quantity_delta
        new_count = count + event.count_delta
        if count == 0 and event.count_delta <= 0:
            return EMPTY_LEVEL, tick
        if new_quantity < 0 or new_count < 0:
            return UNDERFLOW, tick
        if new_quantity >= QUANTITY_LIMIT or new_count >= COUNT_LIMIT:
            return OVERFLOW, tick
        return 0, tick

    def _fault_hazard(self, event, tick):
        # Whether a rejected event writes its level back is not specified
        if self.level_fault is None or tick is None:
            return
        if self.level_fault[0] == level_address(event.slot, event.side, tick):
            raise ModelError("rejected event at the address of an armed level fault")

    def _price(self, slot, tick):
        return (self.base[slot] + tick) & WORD_MASK

    def _apply(self, event, tick):
        slot = event.slot
        side = event.side
        book = self.books[(slot, side)]
        quantity, count = book.level(tick)
        new_quantity = quantity + event.quantity_delta
        new_count = count + event.count_delta
        depth = book.depth(tick)
        occupied = len(book.ticks)
        fields = []

        if count > 0 and new_count > 0:
            self.outcome = "change"
            if depth <= TOP_LEVELS:
                fields.append((CHANGE, side, slot, depth, self._price(slot, tick), new_quantity, new_count))
        elif count == 0:
            self.outcome = "insert"
            if depth <= TOP_LEVELS:
                if occupied >= TOP_LEVELS:
                    tenth = book.tick_at(TOP_LEVELS)
                    fields.append((DELETE, side, slot, TOP_LEVELS, self._price(slot, tenth), 0, 0))
                fields.append((NEW, side, slot, depth, self._price(slot, tick), new_quantity, new_count))
        else:
            self.outcome = "removal"
            if new_quantity != 0:
                self._count("LEFTOVER")
                self.errors |= 1 << LEFTOVER_BIT
                new_quantity = 0
            if depth <= TOP_LEVELS:
                fields.append((DELETE, side, slot, depth, self._price(slot, tick), 0, 0))
                if occupied > TOP_LEVELS:
                    eleventh = book.tick_at(TOP_LEVELS + 1)
                    moved_price = self._price(slot, eleventh)
                    if eleventh in book.bad:
                        fields.append((ERROR, side, slot, MOVED_PARITY, moved_price, 0, 0))
                    else:
                        moved_quantity, moved_count = book.level(eleventh)
                        fields.append((NEW, side, slot, TOP_LEVELS, moved_price, moved_quantity, moved_count))

        book.store(tick, new_quantity, new_count)
        self._level_store_write(slot, side, tick)
        return fields

    def _number(self, fields, event, cycle):
        if not fields:
            return []
        report = self._take_reports(event.slot, len(fields))
        records = []
        for index, (kind, side, slot, level, price, quantity, count) in enumerate(fields):
            value = encode_record(kind, side, slot, level, price, quantity, count, report + index, event.stream)
            launch = cycle + 12 + index
            self._emit(value, slot, launch, self._fate(launch))
            records.append(value)
        return records

    # VIEWS
    def levels(self, slot, side):
        """Occupied levels best first, as (tick, quantity, count)."""
        return self.books[(slot, side)].ranked()

    def top_levels(self, slot, side):
        """What a receiver holds: (price, quantity, count) of the top ten."""
        return [(self._price(slot, tick), quantity, count)
                for tick, quantity, count in self.levels(slot, side)[:TOP_LEVELS]]

    def level(self, slot, side, tick):
        return self.books[(slot, side)].level(tick)

    def depth(self, slot, side, tick):
        return self.books[(slot, side)].depth(tick)

    def tick_at(self, slot, side, depth):
        return self.books[(slot, side)].tick_at(depth)

    # REGISTER PORT
    def read(self, address, cycle=None):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            link = self.link_sampled(cycle) if cycle is not None else True
            return int(bool(self.clearing)) | (int(link) << 1) | (int(self.errors != 0) << 2)
        if address == REG_ERRORS:
            return self.errors
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]]
        if REG_BASE <= address < REG_BASE + SLOTS:
            slot = address - REG_BASE
            return self.base[slot] & WORD_MASK if self.base_loaded[slot] else 0
        return 0

    def write(self, address, data, cycle=None):
        """A register write; returns the clear records that it causes."""
        if address == REG_ERRORS:
            self.errors &= ~data & 0x1F
        elif address == REG_CLEAR:
            return self.clear(None if data & 0x100 else data & 31, cycle)
        elif address == REG_COUNTER_RESET:
            self.counters = {name: 0 for name in self.counters}
        elif REG_BASE <= address < REG_BASE + SLOTS:
            return self.load_base(address - REG_BASE, data, cycle)
        return []


class Receiver:
    """A receiver's top-ten books rebuilt from the records in order."""

    def __init__(self):
        self.books = {}

    def apply(self, value):
        record = decode_record(value)
        if record.kind == CLEAR:
            self.books[(record.slot, 0)] = []
            self.books[(record.slot, 1)] = []
            return
        book = self.books.setdefault((record.slot, record.side), [])
        # A receiver that missed records (link down, MOVED_PARITY) keeps going on what it holds
        position = record.level - 1
        if record.kind == NEW:
            book.insert(position, (record.price, record.quantity, record.count))
        elif record.kind == CHANGE and position < len(book):
            book[position] = (record.price, record.quantity, record.count)
        elif record.kind == DELETE and position < len(book):
            del book[position]

    def book(self, slot, side):
        return self.books.get((slot, side), [])
