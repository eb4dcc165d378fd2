# Transaction model tests

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import l2p_model as m  # noqa: E402

CASES = ROOT / "tests" / "cases"


def content(lba):
    return 0x100000 + lba * 3


def lba_of(segment, entry=0):
    return segment << 2 | entry


def same_set(count, set_number=5):
    bank = m.bank_of(m.segment_from(0, set_number))
    segments = []
    tag = 0
    while len(segments) < count:
        segment = m.segment_from(tag, set_number)
        if m.bank_of(segment) == bank:
            segments.append(segment)
        tag += 1
    return segments


def request(port, tag, opcode, lba=0, new=0, old=0):
    return m.Request(port, tag, opcode, lba, new, old)


def run(engine, port, opcode, lba=0, new=0, old=0, tag=1):
    return engine.submit(request(port, tag, opcode, lba, new, old))


def replay(engine, checker, requests):
    """Run requests serially through the reference and show every transfer to the checker."""
    responses = []
    for item in requests:
        if item == "reset":
            engine.reset()
            checker.reset()
            checker.release()
            continue
        if isinstance(item, tuple) and item[0] == "stray":
            engine.stray_fill(item[1], item[2])
            checker.fill(item[1], item[2])
            continue
        checker.accept(item.port, item.tag, item.opcode, item.lba, item.new, item.old)
        start = len(engine.traffic)
        response = engine.submit(item)
        for transfer in engine.traffic[start:]:
            if transfer[0] == "fetch":
                checker.fetch(transfer[1])
            elif transfer[0] == "fill":
                checker.fill(transfer[1], transfer[2])
            else:
                checker.writeback(transfer[1], transfer[2])
        checker.respond(item.port, response.tag, response.ppa, response.status)
        responses.append(response)
    return responses


# Formats and address mapping

def test_request_and_response_words():
    item = m.Request(m.REL, 0xA5, m.RELOCATE, 0x12345678, 0x9ABCDEF0, 0x0FEDCBA9)
    word = item.word()
    assert word >> 100 == 0xA5
    assert word >> 96 & 0xF == m.RELOCATE
    assert word >> 64 & m.MASK32 == 0x12345678
    assert word >> 32 & m.MASK32 == 0x9ABCDEF0
    assert word & m.MASK32 == 0x0FEDCBA9
    assert word < 1 << 108
    assert m.decode_request(m.REL, word) == item
    answer = m.Response(0x3C, 0xCAFEF00D, m.COMPARE_FAIL)
    assert answer.word() == 0x3C << 40 | 0xCAFEF00D << 8 | 0x01
    assert m.decode_response(answer.word()) == answer
    with pytest.raises(ValueError):
        m.Request(m.HOST, 256, m.LOOKUP)


def test_address_fields():
    lba = 0xDEADBEEF
    segment = m.segment_of(lba)
    assert m.entry_of(lba) == 3
    assert segment == lba >> 2 and segment < 1 << 30
    assert m.set_of(segment) == segment & 0xFF
    assert m.tag_of(segment) == segment >> 8 and m.tag_of(segment) < 1 << 22
    assert m.segment_from(m.tag_of(segment), m.set_of(segment)) == segment
    assert m.unpack_segment(m.pack_segment([1, 2, 3, 4])) == [1, 2, 3, 4]
    assert m.pack_segment([1, 0, 0, 0xFFFFFFFF]) == 1 | 0xFFFFFFFF << 96


def test_hash_formula():
    for segment in (0, 1, 2, 3, 4, 8, 0x3FFFFFFF, 0x2AAAAAAA, 0x155):
        high = (segment >> 1 & 1) ^ (bin(segment >> 3 & 0x3F).count("1") & 1)
        low = (segment & 1) ^ (bin(segment >> 2).count("1") & 1)
        assert m.bank_of(segment) == high << 1 | low


def test_hash_consecutive_segments_differ():
    generator = random.Random(1)
    starts = list(range(1 << 16))
    starts += [(1 << k) - 1 for k in range(1, 31)]
    starts += [generator.randrange(1 << 30) for _ in range(20000)]
    for segment in starts:
        following = (segment + 1) & ((1 << 30) - 1)
        assert m.bank_of(segment) != m.bank_of(following), hex(segment)


def test_hash_spreads_evenly():
    counts = [0] * m.BANKS
    for segment in range(4096):
        counts[m.bank_of(segment)] += 1
    assert counts == [1024] * 4


def test_every_bank_reaches_every_set():
    reached = set()
    for segment in range(1 << 12):
        reached.add((m.bank_of(segment), m.set_of(segment)))
    assert len(reached) == m.BANKS * 256


# Opcodes

def test_lookup_misses_then_hits():
    engine = m.Engine(content=content)
    lba = 0x00001236
    first = run(engine, m.HOST, m.LOOKUP, lba, tag=7)
    assert first == m.Response(7, content(lba), m.OK)
    segment = m.segment_of(lba)
    entries = [content(x) for x in m.segment_lbas(segment)]
    assert engine.traffic == [("fetch", segment), ("fill", segment, entries)]
    assert run(engine, m.REL, m.LOOKUP, lba) == m.Response(1, content(lba), m.OK)
    assert len(engine.traffic) == 2
    assert engine.register(m.REG_MISSES) == 1
    assert engine.register(m.REG_HITS) == 1


def test_update_returns_previous_ppa():
    engine = m.Engine(content=content)
    lba = 0x40
    assert run(engine, m.HOST, m.UPDATE, lba, 0x1111) == m.Response(1, content(lba), m.OK)
    assert run(engine, m.HOST, m.UPDATE, lba, 0x2222) == m.Response(1, 0x1111, m.OK)
    assert run(engine, m.HOST, m.LOOKUP, lba) == m.Response(1, 0x2222, m.OK)
    assert engine.dirty(m.segment_of(lba))
    assert run(engine, m.HOST, m.LOOKUP, lba + 1).ppa == content(lba + 1)


def test_relocate_commits_only_on_match():
    engine = m.Engine(content=content)
    lba = 0x81
    stored = content(lba)
    assert run(engine, m.REL, m.RELOCATE, lba, 0x5000, stored + 1) == m.Response(1, stored, m.COMPARE_FAIL)
    assert not engine.dirty(m.segment_of(lba))
    assert run(engine, m.REL, m.RELOCATE, lba, 0x5000, stored) == m.Response(1, stored, m.OK)
    assert run(engine, m.REL, m.LOOKUP, lba) == m.Response(1, 0x5000, m.OK)
    assert engine.dirty(m.segment_of(lba))


def test_bad_opcode_changes_nothing():
    engine = m.Engine(content=content)
    cases = [(m.REL, m.UPDATE), (m.REL, m.FLUSH), (m.REL, m.CONFIG), (m.HOST, m.RELOCATE)]
    cases += [(port, opcode) for port in (m.HOST, m.REL) for opcode in range(5, 16)]
    for port, opcode in cases:
        answer = run(engine, port, opcode, 0x10, 0x99, content(0x10), tag=opcode)
        assert answer == m.Response(opcode, 0, m.BAD_OPCODE)
    assert engine.traffic == []
    assert [engine.register(number) for number in m.COUNTERS] == [0, 0, 0]
    assert run(engine, m.HOST, m.LOOKUP, 0x10).ppa == content(0x10)


def test_flush_writes_back_dirty_segments_and_keeps_them():
    engine = m.Engine(content=content)
    lbas = [lba_of(segment, 1) for segment in range(8)]
    for number, lba in enumerate(lbas):
        run(engine, m.HOST, m.UPDATE, lba, 0x7000 + number)
    run(engine, m.HOST, m.LOOKUP, lba_of(100))
    start = len(engine.traffic)
    assert run(engine, m.HOST, m.FLUSH, tag=9) == m.Response(9, 0, m.OK)
    written = engine.traffic[start:]
    assert sorted(item[1] for item in written) == list(range(8))
    assert [m.bank_of(item[1]) for item in written] == sorted(m.bank_of(item[1]) for item in written)
    assert all(item[0] == "writeback" for item in written)
    for number, lba in enumerate(lbas):
        assert engine.backend.read(lba) == 0x7000 + number
        assert engine.resident(m.segment_of(lba)) and not engine.dirty(m.segment_of(lba))
    assert engine.register(m.REG_WRITEBACKS) == 8

    # a clean cache flushes nothing
    start = len(engine.traffic)
    run(engine, m.HOST, m.FLUSH)
    assert engine.traffic[start:] == []


# Replacement and write-back

def test_lru_victim_and_dirty_write_back():
    engine = m.Engine(content=content)
    first, second, third = same_set(3)
    run(engine, m.HOST, m.UPDATE, lba_of(first), 0xA1)
    run(engine, m.HOST, m.LOOKUP, lba_of(second))
    run(engine, m.HOST, m.LOOKUP, lba_of(first))

    # second is least recently used and clean, so no write-back
    start = len(engine.traffic)
    run(engine, m.HOST, m.LOOKUP, lba_of(third))
    assert [item[0] for item in engine.traffic[start:]] == ["fetch", "fill"]
    assert engine.resident(first) and engine.resident(third) and not engine.resident(second)

    # the fill of third left first as the victim, and first is dirty
    start = len(engine.traffic)
    assert engine.victim(second) == engine._find(first)
    run(engine, m.HOST, m.LOOKUP, lba_of(second))
    traffic = engine.traffic[start:]
    assert [item[0] for item in traffic] == ["fetch", "fill", "writeback"]
    assert traffic[2][1] == first
    assert traffic[2][2] == [0xA1] + [content(lba) for lba in m.segment_lbas(first)[1:]]
    assert engine.register(m.REG_WRITEBACKS) == 1

    # a refetch returns the written-back data
    assert run(engine, m.HOST, m.LOOKUP, lba_of(first)).ppa == 0xA1


def test_replay_does_not_count_as_hit():
    engine = m.Engine()
    run(engine, m.HOST, m.UPDATE, 0x400, 5)
    assert (engine.register(m.REG_HITS), engine.register(m.REG_MISSES)) == (0, 1)


# Registers

def test_identity_and_geometry():
    for entries, expected in ((32, 0x01000420), (16, 0x01000410), (48, 0x01000430)):
        engine = m.Engine(miss_entries=entries)
        assert run(engine, m.HOST, m.CONFIG, m.REG_ID) == m.Response(1, 0x4C325033, m.OK)
        assert run(engine, m.HOST, m.CONFIG, m.REG_GEOMETRY) == m.Response(1, expected, m.OK)
    with pytest.raises(ValueError):
        m.Engine(miss_entries=8)


def test_counters_read_before_write():
    engine = m.Engine()
    run(engine, m.HOST, m.LOOKUP, 0)
    run(engine, m.HOST, m.LOOKUP, 1)
    write = m.config_field(m.REG_HITS, write=True)
    assert run(engine, m.HOST, m.CONFIG, write, 0xFFFFFFFF) == m.Response(1, 1, m.OK)
    run(engine, m.HOST, m.LOOKUP, 2)
    assert run(engine, m.HOST, m.CONFIG, m.REG_HITS).ppa == 0
    assert run(engine, m.HOST, m.CONFIG, m.REG_MISSES).ppa == 1
    assert run(engine, m.HOST, m.CONFIG, m.config_field(m.REG_WRITEBACKS, True), 77).ppa == 0
    assert run(engine, m.HOST, m.CONFIG, m.REG_WRITEBACKS).ppa == 77
    assert run(engine, m.HOST, m.CONFIG, m.REG_OCCUPANCY) == m.Response(1, 0, m.OK)


def test_config_errors():
    engine = m.Engine()
    for number in m.READ_ONLY:
        before = engine.register(number)
        answer = run(engine, m.HOST, m.CONFIG, m.config_field(number, True), 0x1234)
        assert answer == m.Response(1, before, m.BAD_REGISTER)
        assert engine.register(number) == before
    for field in (0x06, 0xFF, 0x100, 0x40000002, 0x80000100, 0x80000006):
        assert run(engine, m.HOST, m.CONFIG, field, 5) == m.Response(1, 0, m.BAD_REGISTER)
    assert [engine.register(number) for number in m.COUNTERS] == [0, 0, 0]


def test_stray_fill_flag():
    engine = m.Engine(content=content)
    occupancy = m.REG_OCCUPANCY
    assert run(engine, m.HOST, m.CONFIG, occupancy) == m.Response(1, 0, m.OK)

    # set by a dropped fill, kept by a write attempt and a malformed read
    engine.stray_fill(0x1234, [1, 2, 3, 4])
    engine.stray_fill(0x1235, [5, 6, 7, 8])
    assert run(engine, m.HOST, m.CONFIG, m.config_field(occupancy, True), 0) == \
        m.Response(1, m.STRAY_FILL, m.BAD_REGISTER)
    assert run(engine, m.HOST, m.CONFIG, 0x105) == m.Response(1, 0, m.BAD_REGISTER)
    for number in (m.REG_ID, m.REG_GEOMETRY, m.REG_HITS, m.REG_MISSES, m.REG_WRITEBACKS):
        assert run(engine, m.HOST, m.CONFIG, number).status == m.OK

    # cleared by the read that shows it
    assert run(engine, m.HOST, m.CONFIG, occupancy) == m.Response(1, m.STRAY_FILL, m.OK)
    assert run(engine, m.HOST, m.CONFIG, occupancy) == m.Response(1, 0, m.OK)
    assert run(engine, m.HOST, m.CONFIG, m.config_field(occupancy, True), m.STRAY_FILL) == \
        m.Response(1, 0, m.BAD_REGISTER)
    assert engine.register(occupancy) == 0

    # the dropped fill installs nothing, and reset clears the flag
    assert run(engine, m.HOST, m.LOOKUP, lba_of(0x1234, 1)) == m.Response(1, content(lba_of(0x1234, 1)), m.OK)
    engine.stray_fill(0x1236, [0] * 4)
    engine.reset()
    assert run(engine, m.HOST, m.CONFIG, occupancy) == m.Response(1, 0, m.OK)


# Reset

def test_reset_empties_cache_without_write_back():
    engine = m.Engine(content=content)
    run(engine, m.HOST, m.UPDATE, 0x20, 0xBEEF)
    run(engine, m.HOST, m.LOOKUP, 0x20)
    engine.reset()
    assert [engine.register(number) for number in m.COUNTERS] == [0, 0, 0]
    start = len(engine.traffic)
    assert run(engine, m.HOST, m.LOOKUP, 0x20).ppa == content(0x20)
    assert [item[0] for item in engine.traffic[start:]] == ["fetch", "fill"]
    assert engine.register(m.REG_MISSES) == 1
    assert all(item[0] != "writeback" for item in engine.traffic)


# Checker against the reference

def random_serial_requests(generator, count):
    segments = same_set(4) + same_set(3, set_number=9) + [0x77]
    items = []
    for number in range(count):
        tag = number & 0xFF
        lba = lba_of(generator.choice(segments), generator.randrange(4))
        pick = generator.random()
        if pick < 0.3:
            items.append(request(m.HOST, tag, m.UPDATE, lba, generator.randrange(1 << 32)))
        elif pick < 0.45:
            items.append(request(m.REL, tag, m.RELOCATE, lba, generator.randrange(1 << 32), generator.choice([0, 1])))
        elif pick < 0.8:
            items.append(request(generator.choice([m.HOST, m.REL]), tag, m.LOOKUP, lba))
        elif pick < 0.86:
            items.append(request(m.HOST, tag, m.FLUSH))
        elif pick < 0.95:
            field = m.config_field(generator.choice(range(6)), generator.random() < 0.3)
            items.append(request(m.HOST, tag, m.CONFIG, field, generator.randrange(1000)))
        elif pick < 0.98:
            items.append(request(generator.choice([m.HOST, m.REL]), tag, generator.randrange(5, 16), lba))
        else:
            items.append("reset")
    return items


def test_checker_accepts_reference_traffic():
    generator = random.Random(7)
    for round_number in range(5):
        engine = m.Engine(content=content)
        checker = m.Checker(content=content)
        replay(engine, checker, random_serial_requests(generator, 600))
        checker.finish()
        print(f"round {round_number}: {len(engine.traffic)} back-end transfers, checker clean")
        assert checker.violations == []


def delayed_run(generator, items, spoil=False):
    """Commit serially in the reference, but accept early and answer and write back late."""
    engine = m.Engine(content=content)
    checker = m.Checker(content=content)
    waiting = ([], [])
    answers = []
    write_backs = []
    open_flushes = []
    spoiled = False
    position = 0

    def emit_write_backs():
        while write_backs:
            checker.writeback(*write_backs.pop(0))

    def feed(transfers):
        for transfer in transfers:
            if transfer[0] == "writeback":
                write_backs.append(transfer[1:])
                continue
            emit_write_backs()
            if transfer[0] == "fetch":
                checker.fetch(transfer[1])
            else:
                checker.fill(transfer[1], transfer[2])

    while position < len(items) or any(waiting) or answers or write_backs:
        actions = []
        if position < len(items) and len(waiting[0]) + len(waiting[1]) + len(answers) < 12:
            actions += ["accept"] * 3
        for port in (m.HOST, m.REL):
            if waiting[port] and (port == m.REL or not open_flushes):
                actions.append(port)
        if answers:
            actions += ["answer"] * 2
        if write_backs:
            actions.append("writeback")
        action = generator.choice(actions)

        if action == "accept":
            item = items[position]
            position += 1
            if item == "reset":
                emit_write_backs()
                engine.reset()
                checker.reset()
                checker.release()
                waiting[0].clear()
                waiting[1].clear()
                answers.clear()
                open_flushes.clear()
                continue
            checker.accept(item.port, item.tag, item.opcode, item.lba, item.new, item.old)
            waiting[item.port].append(item)
        elif action == "writeback":
            checker.writeback(*write_backs.pop(0))
        elif action == "answer":
            # answer the oldest committed request of some port and lba
            item, response = generator.choice(answers)
            data = m.is_data_request(item.port, item.opcode)
            for older, older_response in answers:
                if older.port == item.port and (not data or older.lba == item.lba) and \
                        m.is_data_request(older.port, older.opcode) == data:
                    item, response = older, older_response
                    break
            if item.opcode == m.FLUSH and item.port == m.HOST:
                emit_write_backs()
                open_flushes.remove(item)
            answers.remove((item, response))
            ppa = response.ppa
            if spoil and not spoiled and data and item.opcode == m.LOOKUP and generator.random() < 0.2:
                ppa ^= 0x80000000
                spoiled = True
            checker.respond(item.port, response.tag, ppa, response.status)
        else:
            item = waiting[action].pop(0)
            if item.opcode == m.CONFIG:
                emit_write_backs()
            start = len(engine.traffic)
            response = engine.submit(item)
            feed(engine.traffic[start:])
            if item.opcode == m.FLUSH and item.port == m.HOST:
                open_flushes.append(item)
            answers.append((item, response))
    checker.finish()
    return checker, spoiled


def test_checker_accepts_delayed_reference_traffic():
    generator = random.Random(5)
    for round_number in range(8):
        items = random_serial_requests(generator, 400)
        checker, _ = delayed_run(generator, items)
        print(f"round {round_number}: {len(checker.histories)} lbas, checker clean")
        assert checker.violations == [], checker.violations[:5]


def test_checker_rejects_spoiled_delayed_traffic():
    generator = random.Random(6)
    rejected = 0
    for _ in range(8):
        items = random_serial_requests(generator, 300)
        checker, spoiled = delayed_run(generator, items, spoil=True)
        if spoiled:
            assert checker.violations
            rejected += 1
    assert rejected >= 4


def test_checker_relocate_stale_old_ppa_is_rejected():
    engine = m.Engine(content=content)
    checker = m.Checker(content=content)
    lba = 0x300
    replay(engine, checker, [request(m.HOST, 1, m.UPDATE, lba, 0x55)])
    checker.accept(m.REL, 2, m.RELOCATE, lba, 0x66, content(lba))
    assert not checker.allowed(m.REL, 2, content(lba), m.OK)
    assert checker.allowed(m.REL, 2, 0x55, m.COMPARE_FAIL)
    assert not checker.allowed(m.REL, 2, 0x55, m.OK)


def test_checker_rejects_stale_lookup():
    checker = m.Checker(content=content)
    lba = 0x1234
    segment = m.segment_of(lba)
    checker.accept(m.HOST, 1, m.UPDATE, lba, 0xAAAA)
    checker.fetch(segment)
    checker.fill(segment, [content(x) for x in m.segment_lbas(segment)])
    assert checker.respond(m.HOST, 1, content(lba), m.OK) == []
    checker.accept(m.HOST, 2, m.LOOKUP, lba)
    assert checker.allowed(m.HOST, 2, 0xAAAA, m.OK)
    found = checker.respond(m.HOST, 2, content(lba), m.OK)
    assert found and "allowed 0x0000aaaa" in found[0]


def test_checker_both_ports_in_one_cycle():
    lba = 0x2000
    stored = content(lba)
    outcomes = {
        "host first": [(m.HOST, 1, stored, m.OK), (m.REL, 2, 0x11, m.COMPARE_FAIL)],
        "rel first": [(m.HOST, 1, 0x22, m.OK), (m.REL, 2, stored, m.OK)],
        "both first": [(m.HOST, 1, stored, m.OK), (m.REL, 2, stored, m.OK)],
    }
    verdicts = {}
    for name, answers in outcomes.items():
        for reverse in (False, True):
            checker = m.Checker(content=content)
            checker.accept(m.HOST, 1, m.UPDATE, lba, 0x11)
            checker.accept(m.REL, 2, m.RELOCATE, lba, 0x22, stored)
            for answer in reversed(answers) if reverse else answers:
                checker.respond(*answer)
            checker.accept(m.HOST, 3, m.LOOKUP, lba)
            checker.respond(m.HOST, 3, 0x11, m.OK)
            verdicts[name, reverse] = checker.ok
    assert verdicts == {("host first", False): True, ("host first", True): True,
                        ("rel first", False): True, ("rel first", True): True,
                        ("both first", False): False, ("both first", True): False}


def test_checker_response_order_for_one_lba():
    checker = m.Checker()
    checker.accept(m.HOST, 1, m.LOOKUP, 8)
    checker.accept(m.HOST, 2, m.LOOKUP, 8)
    checker.accept(m.HOST, 3, m.LOOKUP, 9)
    assert checker.respond(m.HOST, 3, 0, m.OK) == []
    found = checker.respond(m.HOST, 2, 0, m.OK)
    assert found and "ahead of the older" in found[0]


def test_checker_tags_match_on_their_own_port():
    checker = m.Checker()
    checker.accept(m.HOST, 4, m.LOOKUP, 8)
    assert checker.respond(m.REL, 4, 0, m.OK)
    assert checker.respond(m.HOST, 4, 0, m.OK) == []


def test_checker_rejects_lost_update_when_fill_races_miss():
    checker = m.Checker(content=content)
    lba = 0x5004
    segment = m.segment_of(lba)
    checker.accept(m.HOST, 1, m.LOOKUP, lba)
    checker.fetch(segment)
    checker.accept(m.HOST, 2, m.UPDATE, lba, 0xCC)
    checker.fill(segment, [content(x) for x in m.segment_lbas(segment)])
    assert checker.respond(m.HOST, 1, content(lba), m.OK) == []
    assert checker.respond(m.HOST, 2, content(lba), m.OK) == []
    checker.accept(m.HOST, 3, m.LOOKUP, lba)
    assert not checker.allowed(m.HOST, 3, content(lba), m.OK)
    assert checker.respond(m.HOST, 3, 0xCC, m.OK) == []


def fill_resident(checker, segment):
    checker.fetch(segment)
    checker.fill(segment, [checker.backend.read(lba) for lba in m.segment_lbas(segment)])


def test_checker_rejects_fetch_before_write_back():
    first, second, third = same_set(3)
    checker = m.Checker(content=content)
    checker.accept(m.HOST, 1, m.UPDATE, lba_of(first), 0xD1)
    fill_resident(checker, first)
    checker.respond(m.HOST, 1, content(lba_of(first)), m.OK)
    for tag, segment in ((3, second), (4, third)):
        checker.accept(m.REL, tag, m.LOOKUP, lba_of(segment))
        fill_resident(checker, segment)
    assert checker.ok

    # first was evicted dirty, and its write-back has not been taken
    checker.accept(m.HOST, 2, m.LOOKUP, lba_of(first))
    found = checker.fetch(first)
    assert found and "before the write-back" in found[0]
    found = checker.writeback(first, [0xD1] + [content(x) for x in m.segment_lbas(first)[1:]])
    assert found and "after its fetch" in found[0]


def test_checker_write_back_rules():
    first, second, third = same_set(3)
    checker = m.Checker(content=content)
    checker.accept(m.HOST, 1, m.UPDATE, lba_of(first), 0xD1)
    fill_resident(checker, first)
    checker.respond(m.HOST, 1, content(lba_of(first)), m.OK)
    data = [0xD1] + [content(x) for x in m.segment_lbas(first)[1:]]
    assert "no FLUSH open" in checker.writeback(first, data)[0]
    checker.violations.clear()
    fill_resident(checker, second)
    found = checker.writeback(second, [content(x) for x in m.segment_lbas(second)])
    assert len(found) == 2 and "no UPDATE or RELOCATE" in found[1]
    checker.violations.clear()
    fill_resident(checker, third)

    # the fills of second and third came after the update was answered
    stale = [content(x) for x in m.segment_lbas(first)]
    stale[1] = 0x999
    found = checker.writeback(first, stale)
    assert len(found) == 2 and "did not hold" in found[0] and "never written" in found[1]


def test_checker_flush_covers_earlier_host_requests():
    lba = 0x640
    segment = m.segment_of(lba)
    written = [0xE1] + [content(x) for x in m.segment_lbas(segment)[1:]]
    for write_back in (True, False):
        checker = m.Checker(content=content)
        checker.accept(m.HOST, 1, m.UPDATE, lba, 0xE1)
        fill_resident(checker, segment)
        checker.accept(m.HOST, 2, m.FLUSH)
        checker.respond(m.HOST, 1, content(lba), m.OK)
        if write_back:
            checker.writeback(segment, written)
        found = checker.respond(m.HOST, 2, 0, m.OK)
        if write_back:
            assert found == []
        else:
            assert found and "before the write-back of lba" in found[0]


def test_checker_flush_waits_for_parked_update():
    lba = 0x644
    segment = m.segment_of(lba)
    checker = m.Checker(content=content)
    checker.accept(m.HOST, 1, m.LOOKUP, lba)
    checker.fetch(segment)
    checker.accept(m.HOST, 2, m.UPDATE, lba, 0xE2)
    checker.accept(m.HOST, 3, m.FLUSH)
    found = checker.respond(m.HOST, 3, 0, m.OK)
    assert found and "before the write-back" in found[0]


def test_checker_relocate_during_flush_either_way():
    lba = 0x700
    segment = m.segment_of(lba)
    before = [0xF1] + [content(x) for x in m.segment_lbas(segment)[1:]]
    after = [0xF2] + before[1:]
    for data in (before, after):
        checker = m.Checker(content=content)
        checker.accept(m.HOST, 1, m.UPDATE, lba, 0xF1)
        fill_resident(checker, segment)
        checker.respond(m.HOST, 1, content(lba), m.OK)
        checker.accept(m.HOST, 2, m.FLUSH)
        checker.accept(m.REL, 3, m.RELOCATE, lba, 0xF2, 0xF1)
        checker.respond(m.REL, 3, 0xF1, m.OK)
        checker.writeback(segment, data)
        assert checker.respond(m.HOST, 2, 0, m.OK) == []
        assert checker.ok


def test_checker_host_request_behind_flush_waits():
    checker = m.Checker()
    checker.accept(m.HOST, 1, m.FLUSH)
    checker.accept(m.HOST, 2, m.LOOKUP, 0x10)
    checker.accept(m.REL, 3, m.LOOKUP, 0x10)
    assert checker.respond(m.REL, 3, 0, m.OK) == []
    found = checker.respond(m.HOST, 2, 0, m.OK)
    assert found and "before the FLUSH" in found[0]


def test_checker_counters_with_traffic_in_flight():
    checker = m.Checker(content=content)
    checker.accept(m.REL, 1, m.LOOKUP, 0x10)
    checker.accept(m.HOST, 2, m.CONFIG, m.REG_HITS)
    assert checker.allowed(m.HOST, 2, 0, m.OK)
    assert checker.allowed(m.HOST, 2, 1, m.OK)
    assert not checker.allowed(m.HOST, 2, 2, m.OK)
    checker.respond(m.HOST, 2, 1, m.OK)

    # a write-back counted in the CONFIG window may or may not show
    segment = m.segment_of(0x10)
    fill_resident(checker, segment)
    checker.accept(m.HOST, 3, m.UPDATE, 0x10, 5)
    checker.respond(m.REL, 1, content(0x10), m.OK)
    checker.respond(m.HOST, 3, content(0x10), m.OK)
    checker.accept(m.HOST, 4, m.FLUSH)
    checker.accept(m.HOST, 5, m.CONFIG, m.REG_WRITEBACKS)
    checker.writeback(segment, [5] + [content(x) for x in m.segment_lbas(segment)[1:]])
    checker.respond(m.HOST, 4, 0, m.OK)
    assert checker.allowed(m.HOST, 5, 0, m.OK) and checker.allowed(m.HOST, 5, 1, m.OK)
    assert not checker.allowed(m.HOST, 5, 2, m.OK)
    assert checker.allowed(m.HOST, 5, 0, m.OK)
    assert checker.ok

    # the miss lower bound holds from reset
    checker.respond(m.HOST, 5, 1, m.OK)
    checker.accept(m.HOST, 6, m.CONFIG, m.REG_MISSES)
    assert not checker.allowed(m.HOST, 6, 0, m.OK)
    assert checker.allowed(m.HOST, 6, 1, m.OK)


def test_checker_config_errors_and_occupancy():
    checker = m.Checker(miss_entries=24)
    checker.accept(m.HOST, 1, m.CONFIG, m.REG_GEOMETRY)
    assert checker.respond(m.HOST, 1, 0x01000418, m.OK) == []
    checker.accept(m.HOST, 2, m.CONFIG, m.config_field(m.REG_ID, True), 5)
    assert checker.respond(m.HOST, 2, m.ID_VALUE, m.OK)
    checker.accept(m.HOST, 3, m.CONFIG, 0x00000106)
    assert checker.respond(m.HOST, 3, 0, m.BAD_REGISTER) == []
    checker.accept(m.HOST, 4, m.CONFIG, m.REG_OCCUPANCY)
    assert checker.respond(m.HOST, 4, 0x00020001, m.OK)
    checker.violations.clear()
    checker.accept(m.REL, 5, m.LOOKUP, 0x10)
    checker.accept(m.HOST, 6, m.CONFIG, m.REG_OCCUPANCY)
    assert checker.respond(m.HOST, 6, 0x00020001, m.OK) == []
    checker.accept(m.HOST, 8, 9, 0x10)
    assert checker.respond(m.HOST, 8, 0, m.BAD_OPCODE) == []


def test_checker_stray_fill_in_transfer_order():
    engine = m.Engine(content=content)
    checker = m.Checker(content=content)
    occupancy = m.REG_OCCUPANCY
    write = m.config_field(occupancy, True)
    responses = replay(engine, checker, [
        request(m.HOST, 1, m.LOOKUP, 0x40),
        ("stray", 0x10, [0] * 4),
        ("stray", m.segment_of(0x40), [7] * 4),
        request(m.HOST, 2, m.CONFIG, write, 0),
        request(m.HOST, 3, m.CONFIG, 0x105),
        request(m.HOST, 4, m.CONFIG, occupancy),
        request(m.HOST, 5, m.CONFIG, occupancy),
        ("stray", 0x11, [0] * 4),
        "reset",
        request(m.HOST, 6, m.CONFIG, occupancy),
    ])
    assert [response.ppa for response in responses] == [content(0x40), m.STRAY_FILL, 0, m.STRAY_FILL, 0, 0]
    assert checker.ok, checker.violations

    # a read that misses a dropped fill before it, or shows one that never came
    checker.fill(0x12, [0] * 4)
    checker.accept(m.HOST, 7, m.CONFIG, occupancy)
    assert not checker.allowed(m.HOST, 7, 0, m.OK)
    assert checker.respond(m.HOST, 7, m.STRAY_FILL, m.OK) == []
    checker.accept(m.HOST, 8, m.CONFIG, occupancy)
    found = checker.respond(m.HOST, 8, m.STRAY_FILL, m.OK)
    assert found and "answered STRAY_FILL set" in found[0]

    # a write attempt that cleared the bit
    checker.violations.clear()
    checker.fill(0x13, [0] * 4)
    checker.accept(m.HOST, 9, m.CONFIG, write, 0)
    assert checker.respond(m.HOST, 9, m.STRAY_FILL, m.BAD_REGISTER) == []
    checker.accept(m.HOST, 10, m.CONFIG, occupancy)
    found = checker.respond(m.HOST, 10, 0, m.OK)
    assert found and "answered STRAY_FILL clear" in found[0]


def test_checker_stray_fill_edges():
    occupancy = m.REG_OCCUPANCY

    def read(checker, tag, accepted, answered, bit):
        checker.accept(m.HOST, tag, m.CONFIG, occupancy, cycle=accepted)
        return checker.respond(m.HOST, tag, bit << 31, m.OK, cycle=answered)

    # a read taken after the fill shows it, a read taken with it or before it leaves it for the next
    checker = m.Checker()
    checker.reset(cycle=1)
    checker.release(cycle=5)
    checker.fill(0x20, [0] * 4, cycle=100)
    assert read(checker, 1, 101, 104, 1) == []
    assert read(checker, 2, 120, 123, 0) == []
    checker.fill(0x21, [0] * 4, cycle=200)
    found = read(checker, 3, 200, 203, 1)
    assert found and "answered STRAY_FILL set, which no execution at edges 202 to 202" in found[0]
    checker = m.Checker()
    checker.fill(0x21, [0] * 4, cycle=200)
    assert read(checker, 3, 200, 203, 0) == []
    found = read(checker, 4, 210, 213, 0)
    assert found and "answered STRAY_FILL clear" in found[0]
    checker = m.Checker()
    checker.accept(m.HOST, 5, m.CONFIG, occupancy, cycle=299)
    checker.fill(0x22, [0] * 4, cycle=300)
    assert checker.respond(m.HOST, 5, 0, m.OK, cycle=302) == []
    assert read(checker, 6, 310, 313, 1) == []
    assert read(checker, 7, 320, 323, 0) == []
    checker = m.Checker()
    checker.fill(0x22, [0] * 4, cycle=300)
    found = read(checker, 5, 301, 304, 0)
    assert found and "answered STRAY_FILL clear" in found[0]

    # with a late answer either value fits, and the next read must agree with it
    for first, second, good in ((0, 1, True), (0, 0, False), (1, 0, True), (1, 1, False)):
        checker = m.Checker()
        checker.fill(0x23, [0] * 4, cycle=400)
        assert read(checker, 8, 400, 410, first) == []
        assert (read(checker, 9, 420, 423, second) == []) == good, (first, second)

    # a response before the CONFIG can execute
    checker = m.Checker()
    found = read(checker, 10, 500, 502, 0)
    assert found and "answered before it can execute" in found[0]

    # reset clears the bit, even one set by a fill just before it
    checker = m.Checker()
    checker.fill(0x24, [0] * 4, cycle=600)
    checker.reset(cycle=601)
    checker.release(cycle=604)
    found = read(checker, 11, 610, 613, 1)
    assert found and "answered STRAY_FILL set" in found[0]
    assert read(checker, 12, 620, 623, 0) == []

    # a fill that matches its fetch sets nothing
    checker = m.Checker()
    checker.accept(m.HOST, 13, m.LOOKUP, 0x100, cycle=700)
    checker.fetch(0x40, cycle=702)
    checker.fill(0x40, [0] * 4, cycle=710)
    found = read(checker, 14, 720, 723, 1)
    assert found and "answered STRAY_FILL set" in found[0]


def test_checker_reset_drops_everything():
    checker = m.Checker(content=content)
    lba = 0x88
    segment = m.segment_of(lba)
    checker.accept(m.HOST, 1, m.UPDATE, lba, 0x4242)
    fill_resident(checker, segment)
    checker.respond(m.HOST, 1, content(lba), m.OK)
    checker.accept(m.HOST, 2, m.LOOKUP, lba)
    checker.fetch(m.segment_of(0x1000))
    checker.reset()
    checker.accept(m.HOST, 3, m.LOOKUP, lba)
    assert checker.violations and "in reset" in checker.violations[-1]
    checker.violations.clear()
    checker.release()
    assert checker.respond(m.HOST, 2, 0x4242, m.OK)

    # the update was never written back, so it is lost
    checker.violations.clear()
    checker.accept(m.HOST, 4, m.LOOKUP, lba)
    assert not checker.allowed(m.HOST, 4, 0x4242, m.OK)
    assert checker.respond(m.HOST, 4, content(lba), m.OK) == []

    # a fill for the fetch from before reset breaks back-end rule 3
    found = checker.fill(m.segment_of(0x1000), [0] * 4)
    assert found and "rule 3" in found[0]


def test_checker_reset_edges():
    checker = m.Checker()
    checker.accept(m.HOST, 1, m.LOOKUP, 0x10, cycle=10)
    checker.accept(m.HOST, 2, m.LOOKUP, 0x14, cycle=11)
    checker.reset(cycle=20)
    checker.accept(m.REL, 3, m.LOOKUP, 0x10, cycle=20)
    checker.respond(m.HOST, 1, 0, m.OK, cycle=20)
    assert checker.ok

    # outputs are low from the edge after the first reset edge
    found = checker.respond(m.HOST, 2, 0, m.OK, cycle=21)
    assert found and "in reset" in found[0]
    checker.accept(m.REL, 4, m.LOOKUP, 0x10, cycle=21)
    checker.fetch(0x4, cycle=22)
    assert len(checker.violations) == 3

    # nothing is taken at the edge that ends reset
    checker.violations.clear()
    checker.release(cycle=30)
    found = checker.accept(m.HOST, 5, m.LOOKUP, 0x10, cycle=30)
    assert found and "edge that ends reset" in found[0]
    assert checker.respond(m.REL, 3, 0, m.OK, cycle=31)
    assert checker.accept(m.HOST, 6, m.LOOKUP, 0x10, cycle=31) == []


def test_checker_levels_around_reset():
    checker = m.Checker()
    busy = (1, 1, 1, 1, 0, 0, 1)
    quiet = (0,) * 7
    assert checker.levels(5, *busy) == []
    checker.reset(cycle=20)
    found = checker.levels(22, *quiet)
    assert len(found) == 1 and "host_req_ready, rel_req_ready, be_fill_ready, host_rsp_valid, be_wb_valid high at cycle 21" in found[0]
    checker.release(cycle=30)
    assert checker.levels(31, 1, 0, 0, 0, 0, 0, 0) == []
    found = checker.levels(34, 1, 1, 0, 0, 0, 0, 0)
    assert len(found) == 1 and "rel_req_ready not high by cycle 33" in found[0]

    # a level high at the edge that ends reset is in reset too
    checker.reset(cycle=40)
    checker.levels(41, *quiet)
    checker.release(cycle=45)
    assert checker.levels(45, 0, 0, 0, 0, 1, 0, 0) == []
    found = checker.levels(46, 1, 1, 0, 0, 0, 0, 0)
    assert len(found) == 1 and "rel_rsp_valid high at cycle 45" in found[0]


def test_checker_fill_ready_after_fill():
    checker = m.Checker(content=content)
    checker.levels(1, 1, 1, 1, 0, 0, 0, 0)
    checker.fill(0x77, [0] * 4, cycle=10)
    checker.levels(11, 1, 1, 0, 0, 0, 0, 0)
    assert checker.levels(13, 1, 1, 1, 0, 0, 0, 0) == []
    checker.fill(0x78, [0] * 4, cycle=20)
    checker.levels(21, 1, 1, 0, 0, 0, 0, 0)
    found = checker.levels(24, 1, 1, 1, 0, 0, 0, 0)
    assert len(found) == 1 and "be_fill_ready low at cycle 23, three cycles after the dropped fill" in found[0]
    checker.fill(0x79, [0] * 4, cycle=30)
    found = checker.levels(32, 1, 1, 0, 0, 0, 0, 0)
    assert len(found) == 1 and "be_fill_ready high at cycle 31" in found[0]


def test_checker_fetch_needs_a_request_since_reset():
    checker = m.Checker(content=content)
    checker.accept(m.HOST, 1, m.LOOKUP, 0x40, cycle=3)
    assert checker.fetch(0x10, cycle=5) == []
    checker.reset(cycle=10)
    checker.release(cycle=12)
    found = checker.fetch(0x11, cycle=20)
    assert found and "no request accepted since reset names" in found[0]


def test_checker_flush_leaves_segments_clean():
    lba = 0x900
    segment = m.segment_of(lba)
    checker = m.Checker(content=content)
    checker.accept(m.HOST, 1, m.UPDATE, lba, 0xA1)
    fill_resident(checker, segment)
    checker.respond(m.HOST, 1, content(lba), m.OK)
    written = [0xA1] + [content(x) for x in m.segment_lbas(segment)[1:]]
    checker.accept(m.HOST, 2, m.FLUSH)
    assert checker.writeback(segment, written) == []
    assert checker.respond(m.HOST, 2, 0, m.OK) == []

    # a second FLUSH finds nothing dirty
    checker.accept(m.HOST, 3, m.FLUSH)
    found = checker.writeback(segment, written)
    assert found and "no UPDATE or RELOCATE made dirty since its fetch or the last FLUSH" in found[0]

    # a RELOCATE answered during the walk may leave the segment dirty
    checker = m.Checker(content=content)
    checker.accept(m.HOST, 1, m.UPDATE, lba, 0xA1)
    fill_resident(checker, segment)
    checker.respond(m.HOST, 1, content(lba), m.OK)
    checker.accept(m.HOST, 2, m.FLUSH)
    checker.writeback(segment, written)
    checker.accept(m.REL, 3, m.RELOCATE, lba, 0xA2, 0xA1)
    checker.respond(m.REL, 3, 0xA1, m.OK)
    checker.respond(m.HOST, 2, 0, m.OK)
    checker.accept(m.HOST, 4, m.FLUSH)
    assert checker.writeback(segment, [0xA2] + written[1:]) == []
    assert checker.respond(m.HOST, 4, 0, m.OK) == []
    assert checker.ok


def dirty_resident(checker, lba, ppa, tag=1):
    """Make the segment of lba resident and dirty with ppa, and return its data."""
    segment = m.segment_of(lba)
    data = checker.backend.read_segment(segment)
    checker.accept(m.HOST, tag, m.UPDATE, lba, ppa)
    fill_resident(checker, segment)
    checker.respond(m.HOST, tag, data[m.entry_of(lba)], m.OK)
    data[m.entry_of(lba)] = ppa
    return segment, data


def test_checker_second_write_back_needs_a_write():
    lba = 0xA00

    # twice in one walk
    checker = m.Checker(content=content)
    segment, data = dirty_resident(checker, lba, 0xB1)
    checker.accept(m.HOST, 2, m.FLUSH)
    assert checker.writeback(segment, data) == []
    found = checker.writeback(segment, data)
    assert found and "already written back, and no UPDATE or RELOCATE can have committed since" in found[0]

    # a host write accepted before the FLUSH committed before its walk, and one behind it waits
    checker = m.Checker(content=content)
    segment, data = dirty_resident(checker, lba, 0xB1)
    checker.accept(m.HOST, 2, m.UPDATE, lba + 1, 0xB2)
    checker.accept(m.HOST, 3, m.FLUSH)
    data[1] = 0xB2
    assert checker.writeback(segment, data) == []
    assert checker.respond(m.HOST, 2, content(lba + 1), m.OK) == []
    checker.accept(m.HOST, 4, m.UPDATE, lba + 2, 0xB4)
    found = checker.writeback(segment, data)
    assert found and "already written back" in found[0]

    # a RELOCATE answered before the FLUSH was accepted committed before its walk
    checker = m.Checker(content=content)
    segment, data = dirty_resident(checker, lba, 0xB1)
    checker.accept(m.REL, 2, m.RELOCATE, lba + 3, 0xB3, content(lba + 3))
    checker.respond(m.REL, 2, content(lba + 3), m.OK)
    data[3] = 0xB3
    checker.accept(m.HOST, 3, m.FLUSH)
    assert checker.writeback(segment, data) == []
    found = checker.writeback(segment, data)
    assert found and "already written back" in found[0]

    # twice on eviction without a fetch between
    first, second, third = same_set(3)
    checker = m.Checker(content=content)
    first, data = dirty_resident(checker, lba_of(first), 0xB1)
    for tag, segment in ((2, second), (3, third)):
        checker.accept(m.REL, tag, m.LOOKUP, lba_of(segment))
        fill_resident(checker, segment)
    assert checker.writeback(first, data) == []
    found = checker.writeback(first, data)
    assert found and "evicted by its write-back with no FLUSH open and not fetched since" in found[0]

    # evicted again after a fetch that only a LOOKUP followed
    checker.violations.clear()
    checker.accept(m.HOST, 4, m.LOOKUP, lba_of(first))
    fill_resident(checker, first)
    checker.respond(m.HOST, 4, 0xB1, m.OK)
    checker.accept(m.REL, 5, m.LOOKUP, lba_of(second))
    fill_resident(checker, second)
    found = checker.writeback(first, data)
    assert found and "no UPDATE or RELOCATE made dirty since its fetch" in found[0]

    # a FLUSH that found the segment clean, because the RELOCATE before it was written back by the one before
    checker = m.Checker(content=content)
    segment, data = dirty_resident(checker, lba, 0xB1)
    checker.accept(m.HOST, 2, m.FLUSH)
    checker.accept(m.REL, 3, m.RELOCATE, lba, 0xB3, 0xB1)
    checker.respond(m.REL, 3, 0xB1, m.OK)
    data[0] = 0xB3
    assert checker.writeback(segment, data) == []
    checker.respond(m.HOST, 2, 0, m.OK)
    checker.accept(m.HOST, 4, m.FLUSH)
    checker.respond(m.HOST, 4, 0, m.OK)
    checker.accept(m.HOST, 5, m.FLUSH)
    found = checker.writeback(segment, data)
    assert found and "no UPDATE or RELOCATE made dirty since its fetch or the last FLUSH" in found[0]


def test_checker_failed_relocate_leaves_segment_clean():
    lba = 0xA40
    segment = m.segment_of(lba)
    data = [content(x) for x in m.segment_lbas(segment)]

    # the only write since the fetch failed
    checker = m.Checker(content=content)
    checker.accept(m.REL, 1, m.RELOCATE, lba, 0xC1, 0x77)
    fill_resident(checker, segment)
    assert checker.respond(m.REL, 1, content(lba), m.COMPARE_FAIL) == []
    checker.accept(m.HOST, 2, m.FLUSH)
    found = checker.writeback(segment, data)
    assert found and "no UPDATE or RELOCATE made dirty since its fetch or the last FLUSH" in found[0]

    # the only write since the last FLUSH failed
    checker = m.Checker(content=content)
    segment, data = dirty_resident(checker, lba, 0xC1)
    checker.accept(m.HOST, 2, m.FLUSH)
    checker.writeback(segment, data)
    checker.respond(m.HOST, 2, 0, m.OK)
    checker.accept(m.REL, 3, m.RELOCATE, lba, 0xC3, 0x77)
    assert checker.respond(m.REL, 3, 0xC1, m.COMPARE_FAIL) == []
    checker.accept(m.HOST, 4, m.FLUSH)
    found = checker.writeback(segment, data)
    assert found and "no UPDATE or RELOCATE made dirty since its fetch or the last FLUSH" in found[0]


def test_checker_second_write_back_after_a_write():
    lba = 0xA80

    # a RELOCATE accepted before the first write-back and answered after it
    checker = m.Checker(content=content)
    segment, data = dirty_resident(checker, lba, 0xD1)
    checker.accept(m.HOST, 2, m.FLUSH)
    checker.accept(m.REL, 3, m.RELOCATE, lba, 0xD3, 0xD1)
    assert checker.writeback(segment, data) == []
    assert checker.respond(m.REL, 3, 0xD1, m.OK) == []
    assert checker.writeback(segment, [0xD3] + data[1:]) == []
    assert checker.respond(m.HOST, 2, 0, m.OK) == []
    assert checker.ok, checker.violations

    # a RELOCATE accepted after the first write-back, and a host UPDATE after the FLUSH answer
    checker = m.Checker(content=content)
    segment, data = dirty_resident(checker, lba, 0xD1)
    checker.accept(m.HOST, 2, m.FLUSH)
    assert checker.writeback(segment, data) == []
    checker.accept(m.REL, 3, m.RELOCATE, lba, 0xD3, 0xD1)
    checker.respond(m.REL, 3, 0xD1, m.OK)
    data[0] = 0xD3
    assert checker.writeback(segment, data) == []
    checker.respond(m.HOST, 2, 0, m.OK)
    checker.accept(m.HOST, 4, m.UPDATE, lba + 1, 0xD4)
    checker.respond(m.HOST, 4, content(lba + 1), m.OK)
    data[1] = 0xD4
    checker.accept(m.HOST, 5, m.FLUSH)
    assert checker.writeback(segment, data) == []
    assert checker.respond(m.HOST, 5, 0, m.OK) == []
    assert checker.ok, checker.violations

    # a RELOCATE still unanswered may commit, even if it fails later
    checker = m.Checker(content=content)
    segment, data = dirty_resident(checker, lba, 0xD1)
    checker.accept(m.HOST, 2, m.FLUSH)
    assert checker.writeback(segment, data) == []
    checker.accept(m.REL, 3, m.RELOCATE, lba, 0xD3, 0x77)
    assert checker.writeback(segment, data) == []
    assert checker.respond(m.REL, 3, 0xD1, m.COMPARE_FAIL) == []

    # a failed RELOCATE leaves a dirty segment dirty
    checker = m.Checker(content=content)
    segment, data = dirty_resident(checker, lba, 0xD1)
    checker.accept(m.REL, 2, m.RELOCATE, lba, 0xD2, 0x77)
    checker.respond(m.REL, 2, 0xD1, m.COMPARE_FAIL)
    checker.accept(m.HOST, 3, m.FLUSH)
    assert checker.writeback(segment, data) == []
    assert checker.respond(m.HOST, 3, 0, m.OK) == []
    assert checker.ok, checker.violations


def test_checker_write_back_after_a_refill():
    first, second, third = same_set(3)

    # evicted, fetched and written again before the next eviction
    checker = m.Checker(content=content)
    first, data = dirty_resident(checker, lba_of(first), 0xE1)
    for tag, segment in ((2, second), (3, third)):
        checker.accept(m.REL, tag, m.LOOKUP, lba_of(segment))
        fill_resident(checker, segment)
    assert checker.writeback(first, data) == []
    checker.accept(m.HOST, 4, m.UPDATE, lba_of(first, 1), 0xE4)
    fill_resident(checker, first)
    checker.respond(m.HOST, 4, content(lba_of(first, 1)), m.OK)
    data[1] = 0xE4
    checker.accept(m.REL, 5, m.LOOKUP, lba_of(second))
    fill_resident(checker, second)
    assert checker.writeback(first, data) == []
    assert checker.ok, checker.violations

    # a host UPDATE accepted before the FLUSH misses on a segment that was evicted during it
    checker = m.Checker(content=content)
    first, data = dirty_resident(checker, lba_of(first), 0xE1)
    checker.accept(m.REL, 2, m.LOOKUP, lba_of(second))
    fill_resident(checker, second)
    checker.accept(m.REL, 3, m.LOOKUP, lba_of(third))
    checker.accept(m.HOST, 4, m.UPDATE, lba_of(first, 1), 0xE4)
    checker.accept(m.HOST, 5, m.FLUSH)
    fill_resident(checker, third)
    assert checker.writeback(first, data) == []
    fill_resident(checker, first)
    checker.respond(m.HOST, 4, content(lba_of(first, 1)), m.OK)
    data[1] = 0xE4
    assert checker.writeback(first, data) == []
    assert checker.respond(m.HOST, 5, 0, m.OK) == []
    assert checker.ok, checker.violations

    # reset forgets the first write-back
    lba = 0xAC0
    checker = m.Checker(content=content)
    segment, data = dirty_resident(checker, lba, 0xE1)
    checker.accept(m.HOST, 2, m.FLUSH)
    checker.writeback(segment, data)
    checker.reset()
    checker.release()
    segment, data = dirty_resident(checker, lba, 0xE1, tag=3)
    checker.accept(m.HOST, 4, m.FLUSH)
    assert checker.writeback(segment, data) == []
    assert checker.respond(m.HOST, 4, 0, m.OK) == []
    assert checker.ok, checker.violations


def test_checker_back_end_rules_1_and_2():
    checker = m.Checker(content=content, stall_limit=50)
    segment = 0x42
    checker.fetch(segment)
    found = checker.fill(segment, [0] * 4)
    assert found and "rule 1" in found[0]
    checker.violations.clear()
    assert checker.channels(100, 1, 0, 1, 0) == []
    assert checker.channels(120, 1, 0, 1, 0) == []
    assert checker.channels(140, 1, 1, 1, 0) == []
    assert checker.channels(200, 1, 0, 1, 0) == []
    found = checker.channels(260, 1, 0, 1, 0)
    assert found and "rule 2" in found[0]


def random_concurrent_run(generator, corrupt):
    """Commit random requests in an order that the specification allows and answer them late."""
    lbas = [0x10, 0x11, 0x50]
    values = [0x10, 0x20, 0x30]
    stored = {lba: content(lba) for lba in lbas}
    queues = ([], [])
    accepted = ([], [])
    committed = []
    answered = set()
    events = []
    number = 0
    while number < 60 or any(accepted) or any(queues):
        choices = []
        if number < 60:
            choices.append("accept")
        for port in (m.HOST, m.REL):
            if accepted[port]:
                choices.append(("commit", port))
        waiting = [item for item in committed if id(item) not in answered]
        if waiting:
            choices.append("answer")
        if not choices:
            break
        choice = generator.choice(choices)
        if choice == "accept":
            port = generator.choice([m.HOST, m.REL])
            lba = generator.choice(lbas)
            tag = number & 0xFF
            if port == m.HOST:
                opcode = generator.choice([m.LOOKUP, m.UPDATE])
                item = {"port": port, "tag": tag, "opcode": opcode, "lba": lba,
                        "new": generator.choice(values), "old": 0}
            else:
                opcode = generator.choice([m.LOOKUP, m.RELOCATE])
                item = {"port": port, "tag": tag, "opcode": opcode, "lba": lba,
                        "new": generator.choice(values), "old": generator.choice(values + [content(lba)])}
            accepted[port].append(item)
            events.append(("accept", item))
            number += 1
        elif choice == "answer":
            # answer the oldest committed request of some port and lba
            item = generator.choice(waiting)
            older = [other for other in committed if other["port"] == item["port"]
                     and other["lba"] == item["lba"] and id(other) not in answered]
            item = older[0]
            answered.add(id(item))
            events.append(("respond", item))
        else:
            # commit the oldest accepted request of the port
            item = accepted[choice[1]].pop(0)
            before = stored[item["lba"]]
            status = m.OK
            if item["opcode"] == m.UPDATE:
                stored[item["lba"]] = item["new"]
            elif item["opcode"] == m.RELOCATE:
                if before == item["old"]:
                    stored[item["lba"]] = item["new"]
                else:
                    status = m.COMPARE_FAIL
            item["ppa"] = before
            item["status"] = status
            committed.append(item)

    # show the run to a checker, with one response spoiled when asked
    responses = [index for index, event in enumerate(events) if event[0] == "respond"]
    spoiled = generator.choice(responses) if corrupt else None
    checker = m.Checker(content=content)
    for index, (kind, item) in enumerate(events):
        if kind == "accept":
            checker.accept(item["port"], item["tag"], item["opcode"], item["lba"], item["new"], item["old"])
        else:
            ppa = 0xDEAD0000 if index == spoiled else item["ppa"]
            checker.respond(item["port"], item["tag"], ppa, item["status"])
    return checker


def test_checker_random_concurrent_orders():
    generator = random.Random(11)
    for round_number in range(40):
        checker = random_concurrent_run(generator, corrupt=False)
        assert checker.violations == [], round_number
        checker = random_concurrent_run(generator, corrupt=True)
        assert checker.violations, round_number
    print("40 legal runs accepted, 40 spoiled runs rejected")


# Transfer log

def test_log_check_passes_good_case(capsys):
    assert m.main([str(CASES / "model_flush_ok.log")]) == 0
    assert "CHECK PASS" in capsys.readouterr().out


@pytest.mark.parametrize("name, text", [
    ("model_flush_early", "FLUSH tag 0x02 answered before the write-back of lba 0x00000640"),
    ("model_stale_lookup", "answered PPA 0x00000000, allowed 0x00000055"),
    ("model_fetch_early", "fetch of segment 0x00000005 before the write-back"),
])
def test_log_check_fails_bad_case(capsys, name, text):
    assert m.main([str(CASES / f"{name}.log")]) == 1
    output = capsys.readouterr().out
    assert text in output and "CHECK FAIL" in output


def test_log_check_fails_without_transfers(tmp_path, capsys):
    empty = tmp_path / "empty.log"
    empty.write_text("no transfers here\n")
    assert m.main([str(empty)]) == 1
    garbled = tmp_path / "garbled.log"
    garbled.write_text("TXN 5 accept host 01\n")
    assert m.main([str(garbled)]) == 1
    assert "line 1" in capsys.readouterr().out
