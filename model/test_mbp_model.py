import sys

import mbp_model as m

BASE = 1000


def loaded_model(slot=0, base=BASE):
    model = m.MbpModel()
    model.load_base(slot, base)
    return model


class Driver:
    def __init__(self, model):
        self.model = model
        self.cycle = 0
        self.stream = 0

    def event(self, side, tick, quantity_delta, count_delta, slot=0, price=None, parity_flip=0, spacing=3):
        self.cycle += spacing
        self.stream += 1
        if price is None:
            price = self.model.base[slot] + tick
        word = m.encode_event(m.KIND_ADD, side, slot, price, quantity_delta, count_delta, self.stream, parity_flip)
        return [m.decode_record(value) for value in self.model.event(word, self.cycle)]


def summary(records):
    return [(record.kind, record.level, record.price, record.quantity, record.count) for record in records]


# PARITY
def test_event_parity_hand_worked():
    # Ask add, slot 3, price 5, deltas +1/+1, stream 1: bit groups 0..3 hold 4, 3, 1 and 0 ones
    word = m.encode_event(m.KIND_ADD, 1, 3, 5, 1, 1, 1)
    assert word == 0x23000000_05000000_20010016
    assert m.event_parity(word) == 0x6
    assert m.decode_event(word) == m.Event(m.KIND_ADD, 1, 3, 5, 1, 1, 1, 0x6)


def test_record_parity_hand_worked():
    value = m.encode_record(m.CHANGE, 0, 0, 1, 0, 0, 0, 1, 0)
    assert value == (1 << 125) | (1 << 115) | (1 << 13) | 1
    assert m.record_parity_good(value)
    assert not m.record_parity_good(value ^ (1 << 64))


def test_negative_fields_round_trip():
    word = m.encode_event(m.KIND_EXECUTE, 0, 31, -7, -(1 << 26), -(1 << 12), 0xFFF)
    event = m.decode_event(word)
    assert (event.price, event.quantity_delta, event.count_delta) == (-7, -(1 << 26), -(1 << 12))


# DEPTH
def test_depth_bids_and_asks():
    driver = Driver(loaded_model())
    for tick in (10, 20, 30):
        driver.event(0, tick, 5, 1)
        driver.event(1, tick, 5, 1)
    assert driver.model.depth(0, 0, 25) == 2
    assert driver.model.depth(0, 1, 25) == 3
    assert summary(driver.event(0, 25, 9, 1)) == [(m.NEW, 2, BASE + 25, 9, 1)]
    assert summary(driver.event(1, 25, 9, 1)) == [(m.NEW, 3, BASE + 25, 9, 1)]
    assert summary(driver.event(0, 10, 4, 0)) == [(m.CHANGE, 4, BASE + 10, 9, 1)]


def test_insert_pushes_out_tenth():
    driver = Driver(loaded_model())
    for tick in range(100, 110):
        driver.event(0, tick, 10, 1)
    records = driver.event(0, 150, 3, 2)
    assert summary(records) == [(m.DELETE, 10, BASE + 100, 0, 0), (m.NEW, 1, BASE + 150, 3, 2)]
    assert records[1].report == records[0].report + 1
    assert driver.event(0, 50, 3, 1) == []


def test_removal_brings_up_eleventh():
    driver = Driver(loaded_model())
    for tick in range(100, 111):
        driver.event(1, tick, tick, 1)
    records = driver.event(1, 100, -100, -1)
    assert summary(records) == [(m.DELETE, 1, BASE + 100, 0, 0), (m.NEW, 10, BASE + 110, 110, 1)]
    assert summary(driver.event(1, 105, -105, -1)) == [(m.DELETE, 5, BASE + 105, 0, 0)]


def test_late_change_case():
    driver = Driver(loaded_model())
    for tick in range(291, 301):
        driver.event(0, tick, 1, 1)
    assert driver.event(0, 260, 7, 1) == []
    assert driver.event(0, 250, 8, 1) == []
    assert summary(driver.event(0, 295, -1, -1)) == [(m.DELETE, 6, BASE + 295, 0, 0), (m.NEW, 10, BASE + 260, 7, 1)]


# ERRORS
def error_cause(records):
    assert len(records) == 1 and records[0].kind == m.ERROR
    assert records[0].quantity == 0 and records[0].count == 0
    return records[0].level


def test_each_error_cause():
    model = loaded_model()
    model.load_base(1, -(1 << 31) + 4)
    model.arm_small_fault(0x12345678, 1)
    model.load_base(2, 0x12345678)
    driver = Driver(model)

    assert error_cause(driver.event(0, 5, 1, 1, parity_flip=0x8)) == m.EV_PARITY
    model.set_clearing(0, True)
    assert error_cause(driver.event(0, 5, 1, 1)) == m.CLEARING
    model.set_clearing(0, False)
    assert error_cause(driver.event(0, 5, 1, 1, slot=3, price=0)) == m.NO_BASE
    assert error_cause(driver.event(0, 5, 1, 1, slot=2)) == m.BASE_PARITY
    assert error_cause(driver.event(0, 0, 1, 1, price=BASE - 1)) == m.WINDOW
    assert error_cause(driver.event(0, 0, 1, 1, price=BASE + m.TICKS)) == m.WINDOW

    records = driver.event(0, 0, 1, 1, slot=1, price=-(1 << 31) + 104)
    assert summary(records) == [(m.NEW, 1, (-(1 << 31) + 104) & m.WORD_MASK, 1, 1)]

    # The offset is taken in full, because modulo 2^32 this price would be tick 228
    model.load_base(4, (1 << 31) - 128)
    records = driver.event(0, 0, 1, 1, slot=4, price=-(1 << 31) + 100)
    assert error_cause(records) == m.WINDOW
    assert records[0].price == (-(1 << 31) + 100) & m.WORD_MASK

    assert error_cause(driver.event(0, 7, 0, 0)) == m.EMPTY_LEVEL
    assert error_cause(driver.event(0, 7, 5, -1)) == m.EMPTY_LEVEL
    assert error_cause(driver.event(0, 7, -1, 1)) == m.UNDERFLOW
    driver.event(0, 8, 100, 2)
    assert error_cause(driver.event(0, 8, -101, 0)) == m.UNDERFLOW
    assert error_cause(driver.event(0, 8, 0, -3)) == m.UNDERFLOW
    assert error_cause(driver.event(0, 8, m.QUANTITY_LIMIT - 100, 0)) == m.OVERFLOW
    assert error_cause(driver.event(0, 8, 0, m.COUNT_LIMIT - 2)) == m.OVERFLOW
    assert summary(driver.event(0, 8, 0, m.COUNT_LIMIT - 3)) == [(m.CHANGE, 1, BASE + 8, 100, m.COUNT_LIMIT - 1)]
    assert error_cause(driver.event(0, 8, -101, m.COUNT_LIMIT)) == m.UNDERFLOW

    model.arm_level_fault(m.level_address(0, 0, 9), 1)
    driver.event(0, 9, 10, 1)
    assert error_cause(driver.event(0, 9, -10, -1)) == m.LEVEL_PARITY
    assert model.levels(0, 0)[0] == (9, 10, 1)
    assert model.counters["ERROR_RECORDS"] == 16


def test_moved_parity():
    driver = Driver(loaded_model())
    for tick in range(100, 112):
        driver.event(0, tick, 1, 1)
    driver.model.arm_level_fault(m.level_address(0, 0, 101), 1)
    driver.event(0, 101, 4, 0)
    records = driver.event(0, 111, -1, -1)
    assert summary(records) == [(m.DELETE, 1, BASE + 111, 0, 0), (m.ERROR, m.MOVED_PARITY, BASE + 101, 0, 0)]
    assert 111 not in [tick for tick, _, _ in driver.model.levels(0, 0)]
    assert summary(driver.event(0, 110, -1, -1)) == [(m.DELETE, 1, BASE + 110, 0, 0), (m.NEW, 10, BASE + 100, 1, 1)]


def test_leftover_is_not_published():
    driver = Driver(loaded_model())
    driver.event(0, 40, 500, 2)
    assert error_cause(driver.event(0, 40, -50, 0, parity_flip=1)) == m.EV_PARITY
    assert summary(driver.event(0, 40, -225, -1)) == [(m.CHANGE, 1, BASE + 40, 275, 1)]
    assert summary(driver.event(0, 40, -225, -1)) == [(m.DELETE, 1, BASE + 40, 0, 0)]
    assert driver.model.counters["LEFTOVER"] == 1
    assert summary(driver.event(0, 40, 100, 1)) == [(m.NEW, 1, BASE + 40, 100, 1)]
    assert driver.model.errors == (1 << m.ERROR_RECORD_BIT) | (1 << m.LEFTOVER_BIT)


def test_spacing_example():
    model = loaded_model()
    accepted = []
    for cycle in (0, 1, 3, 4, 6):
        word = m.encode_event(m.KIND_ADD, 0, 0, BASE + cycle, 1, 1, cycle)
        if model.event(word, cycle):
            accepted.append(cycle)
    assert accepted == [0, 3, 6]
    assert model.counters["SPACING_DROPS"] == 2
    assert model.counters["EVENTS"] == 3


# REPORT SEQUENCE
def test_report_sequence_across_clear():
    model = m.MbpModel()
    assert [m.decode_record(value).report for value in model.initial_records] == [0] * m.SLOTS
    clear = m.decode_record(model.load_base(0, BASE)[0])
    assert (clear.kind, clear.slot, clear.report) == (m.CLEAR, 0, 1)
    driver = Driver(model)
    reports = [record.report for record in driver.event(0, 3, 1, 1) + driver.event(0, 4, 1, 1)]
    assert reports == [2, 3]
    assert m.decode_record(model.clear(0)[0]).report == 4
    assert model.levels(0, 0) == []
    assert [record.report for record in driver.event(0, 3, 1, 1)] == [5]
    assert [m.decode_record(value).report for value in model.clear()][:2] == [6, 1]

    model.report[0] = m.WORD_MASK
    assert [record.report for record in driver.event(0, 9, 1, 1)] == [m.WORD_MASK]
    assert [record.report for record in driver.event(0, 9, 1, 0)] == [0]


def test_dropped_records_take_numbers():
    model = loaded_model()
    model.set_link(100, False)
    model.set_link(200, True)
    for tick in range(100, 110):
        model.event(m.encode_event(m.KIND_ADD, 0, 0, BASE + tick, 1, 1, 0), 3 * (tick - 100))
    for cycle, tick in ((90, 120), (188, 121), (191, 122)):
        model.event(m.encode_event(m.KIND_ADD, 0, 0, BASE + tick, 1, 1, 0), cycle)
    fates = [(entry.launch, entry.fate) for entry in model.log[-7:]]
    assert fates == [(39, m.SEEN), (102, m.PHY_DROPPED), (103, m.DROPPED), (200, m.DROPPED), (201, m.DROPPED),
                     (203, m.SEEN), (204, m.SEEN)]
    assert [m.decode_record(entry.value).report for entry in model.log[-7:]] == list(range(11, 18))
    assert model.counters["RECORDS_DROPPED"] == 3
    assert model.counters["RECORDS_SENT"] == m.SLOTS + 1 + 10 + 1 + 2


def test_receiver_holds_top_ten():
    model = loaded_model()
    receiver = m.Receiver()
    for value in model.log:
        receiver.apply(value.value)
    driver = Driver(model)
    for index in range(40):
        tick = (index * 37) % 64
        driver.event(index % 2, tick, index + 1, 1 if tick not in [t for t, _, _ in model.levels(0, index % 2)] else -1)
    for entry in model.log[m.SLOTS:]:
        receiver.apply(entry.value)
    for side in (0, 1):
        assert receiver.book(0, side) == model.top_levels(0, side)


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
