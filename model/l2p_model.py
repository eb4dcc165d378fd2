# GROUNDSEL-L2P transaction model

import argparse
import bisect
import copy
import sys
from dataclasses import dataclass

HOST = 0
REL = 1
PORT_NAMES = ("host", "rel")

LOOKUP = 0
UPDATE = 1
RELOCATE = 2
FLUSH = 3
CONFIG = 4
OPCODE_NAMES = {LOOKUP: "LOOKUP", UPDATE: "UPDATE", RELOCATE: "RELOCATE", FLUSH: "FLUSH", CONFIG: "CONFIG"}
PORT_OPCODES = ({LOOKUP, UPDATE, FLUSH, CONFIG}, {LOOKUP, RELOCATE})

OK = 0x00
COMPARE_FAIL = 0x01
BAD_OPCODE = 0x80
BAD_REGISTER = 0x81

REG_ID = 0x00
REG_GEOMETRY = 0x01
REG_HITS = 0x02
REG_MISSES = 0x03
REG_WRITEBACKS = 0x04
REG_OCCUPANCY = 0x05
ID_VALUE = 0x4C325033
STRAY_FILL = 1 << 31
READ_ONLY = (REG_ID, REG_GEOMETRY, REG_OCCUPANCY)
COUNTERS = (REG_HITS, REG_MISSES, REG_WRITEBACKS)

BANKS = 4
SETS = 256
WAYS = 2
ENTRIES = 4
PARK_SLOTS = 256
MISS_ENTRIES = 32
MASK32 = 0xFFFFFFFF

LEVEL_NAMES = ("host_req_ready", "rel_req_ready", "be_fill_ready", "host_rsp_valid", "rel_rsp_valid",
               "be_fetch_valid", "be_wb_valid")
READY_AFTER_RELEASE = 3


@dataclass(frozen=True)
class Request:
    port: int
    tag: int
    opcode: int
    lba: int = 0
    new: int = 0
    old: int = 0

    def __post_init__(self):
        if self.port not in (HOST, REL):
            raise ValueError(f"port {self.port} is neither host nor rel")
        for name, width in (("tag", 8), ("opcode", 4), ("lba", 32), ("new", 32), ("old", 32)):
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} {value:#x} does not fit {width} bits")

    def word(self):
        return self.tag << 100 | self.opcode << 96 | self.lba << 64 | self.new << 32 | self.old


@dataclass(frozen=True)
class Response:
    tag: int
    ppa: int
    status: int

    def word(self):
        return self.tag << 40 | self.ppa << 8 | self.status


def decode_request(port, word):
    return Request(port, word >> 100 & 0xFF, word >> 96 & 0xF, word >> 64 & MASK32, word >> 32 & MASK32, word & MASK32)


def decode_response(word):
    return Response(word >> 40 & 0xFF, word >> 8 & MASK32, word & 0xFF)


# Address mapping

def parity(value):
    return bin(value).count("1") & 1


def segment_of(lba):
    return lba >> 2


def entry_of(lba):
    return lba & 3


def bank_of(segment):
    high = (segment >> 1 & 1) ^ parity(segment >> 3 & 0x3F)
    low = (segment & 1) ^ parity(segment >> 2)
    return high << 1 | low


def set_of(segment):
    return segment & 0xFF


def tag_of(segment):
    return segment >> 8


def segment_from(tag, set_number):
    return tag << 8 | set_number


def segment_lbas(segment):
    return [segment << 2 | entry for entry in range(ENTRIES)]


def pack_segment(entries):
    return sum((ppa & MASK32) << 32 * k for k, ppa in enumerate(entries))


def unpack_segment(data):
    if isinstance(data, int):
        return [data >> 32 * k & MASK32 for k in range(ENTRIES)]
    entries = list(data)
    if len(entries) != ENTRIES:
        raise ValueError("a segment holds four entries")
    return entries


def is_data_request(port, opcode):
    return opcode in PORT_OPCODES[port] and opcode in (LOOKUP, UPDATE, RELOCATE)


def status_name(status):
    names = {OK: "OK", COMPARE_FAIL: "COMPARE_FAIL", BAD_OPCODE: "BAD_OPCODE", BAD_REGISTER: "BAD_REGISTER"}
    return names.get(status, f"{status:#04x}")


def geometry(miss_entries):
    return PARK_SLOTS << 16 | BANKS << 8 | miss_entries


class BackEnd:
    """Full map held by the flash back-end.

    An entry never written back reads as content(lba), 0 unless the caller
    supplies its own function.
    """

    def __init__(self, content=None):
        self.content = content or (lambda lba: 0)
        self.written = {}

    def read(self, lba):
        return self.written.get(lba, self.content(lba) & MASK32)

    def read_segment(self, segment):
        return [self.read(lba) for lba in segment_lbas(segment)]

    def write_segment(self, segment, entries):
        for lba, ppa in zip(segment_lbas(segment), entries):
            self.written[lba] = ppa & MASK32


class Way:
    __slots__ = ("tag", "valid", "dirty", "data")

    def __init__(self):
        self.tag = 0
        self.valid = False
        self.dirty = False
        self.data = [0] * ENTRIES


class Engine:
    """Reference model: every request runs to completion before the next.

    A miss fetches, fills (evicting and writing back a dirty victim) and
    replays at once, so the result is the one outcome of that serial order.
    The back-end traffic is appended to traffic as ("fetch", seg),
    ("fill", seg, entries) and ("writeback", seg, entries). A fill that the
    back-end sends with no fetch goes through stray_fill.
    """

    def __init__(self, miss_entries=MISS_ENTRIES, content=None, backend=None):
        if not 16 <= miss_entries <= 48:
            raise ValueError("MISS_ENTRIES must lie in 16 to 48")
        self.miss_entries = miss_entries
        self.backend = backend or BackEnd(content)
        self.traffic = []
        self.reset()

    def reset(self):
        self.ways = [[[Way() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(BANKS)]
        self.evict = [[0] * SETS for _ in range(BANKS)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.stray = False

    # Cache lookup

    def _set(self, segment):
        return self.ways[bank_of(segment)][set_of(segment)]

    def _find(self, segment):
        for number, way in enumerate(self._set(segment)):
            if way.valid and way.tag == tag_of(segment):
                return number
        return None

    def resident(self, segment):
        return self._find(segment) is not None

    def dirty(self, segment):
        number = self._find(segment)
        return number is not None and self._set(segment)[number].dirty

    def victim(self, segment):
        ways = self._set(segment)
        if not ways[0].valid:
            return 0
        if not ways[1].valid:
            return 1
        return self.evict[bank_of(segment)][set_of(segment)]

    def _touch(self, segment, number):
        self.evict[bank_of(segment)][set_of(segment)] = 1 - number

    def _write_back(self, segment, way):
        entries = list(way.data)
        self.backend.write_segment(segment, entries)
        self.traffic.append(("writeback", segment, entries))
        self.counters[REG_WRITEBACKS] = self.counters[REG_WRITEBACKS] + 1 & MASK32
        way.dirty = False

    def _fill(self, segment):
        self.traffic.append(("fetch", segment))
        entries = self.backend.read_segment(segment)
        self.traffic.append(("fill", segment, list(entries)))

        # evict the victim, writing it back when dirty
        number = self.victim(segment)
        way = self._set(segment)[number]
        if way.valid and way.dirty:
            self._write_back(segment_from(way.tag, set_of(segment)), way)

        # install clean and make the other way the next victim
        way.tag = tag_of(segment)
        way.valid = True
        way.dirty = False
        way.data = list(entries)
        self._touch(segment, number)
        return number

    def stray_fill(self, segment, data):
        # Drop a fill that answers no fetch and flag it in OCCUPANCY
        self.traffic.append(("fill", segment, unpack_segment(data)))
        self.stray = True

    # Requests

    def submit(self, request):
        if request.opcode not in PORT_OPCODES[request.port]:
            return Response(request.tag, 0, BAD_OPCODE)
        if request.opcode == CONFIG:
            ppa, status = self._config(request.lba, request.new)
            return Response(request.tag, ppa, status)
        if request.opcode == FLUSH:
            self.flush()
            return Response(request.tag, 0, OK)

        # first pass, then fill and replay on a miss
        segment = segment_of(request.lba)
        number = self._find(segment)
        if number is None:
            self.counters[REG_MISSES] = self.counters[REG_MISSES] + 1 & MASK32
            number = self._fill(segment)
        else:
            self.counters[REG_HITS] = self.counters[REG_HITS] + 1 & MASK32
        way = self._set(segment)[number]
        self._touch(segment, number)

        # read, compare and write
        entry = entry_of(request.lba)
        stored = way.data[entry]
        status = OK
        if request.opcode == UPDATE:
            way.data[entry] = request.new
            way.dirty = True
        elif request.opcode == RELOCATE:
            if stored == request.old:
                way.data[entry] = request.new
                way.dirty = True
            else:
                status = COMPARE_FAIL
        return Response(request.tag, stored, status)

    def flush(self):
        for bank in range(BANKS):
            for set_number in range(SETS):
                for way in self.ways[bank][set_number]:
                    if way.valid and way.dirty:
                        self._write_back(segment_from(way.tag, set_number), way)

    # Registers

    def register(self, number):
        if number == REG_ID:
            return ID_VALUE
        if number == REG_GEOMETRY:
            return geometry(self.miss_entries)
        if number == REG_OCCUPANCY:
            return STRAY_FILL if self.stray else 0
        return self.counters[number]

    def _config(self, field, value):
        number = field & 0xFF
        if field >> 8 & 0x7FFFFF or number > REG_OCCUPANCY:
            return 0, BAD_REGISTER
        before = self.register(number)
        if not field >> 31:
            if number == REG_OCCUPANCY:
                self.stray = False
            return before, OK
        if number in READ_ONLY:
            return before, BAD_REGISTER
        self.counters[number] = value
        return before, OK


def config_field(number, write=False):
    return (1 << 31 if write else 0) | number


class Violation(AssertionError):
    pass


class CheckerLimit(RuntimeError):
    pass


class _Operation:
    __slots__ = ("serial", "port", "tag", "opcode", "lba", "new", "old", "kind", "index", "gate",
                 "answered", "peak", "busy", "window", "stray_answer")

    def __init__(self, serial, request, kind, gate):
        self.serial = serial
        self.port = request.port
        self.tag = request.tag
        self.opcode = request.opcode
        self.lba = request.lba
        self.new = request.new
        self.old = request.old
        self.kind = kind
        self.index = None
        self.gate = gate
        self.answered = False
        self.peak = 0
        self.busy = 0
        self.window = None
        self.stray_answer = None

    def describe(self):
        name = OPCODE_NAMES.get(self.opcode, f"opcode {self.opcode}")
        return f"{PORT_NAMES[self.port]} {name} tag {self.tag:#04x} lba {self.lba:#010x}"


class _History:
    """Every commit order of one LBA that the responses so far allow.

    A state is (host index, rel index, value, host pre-values, rel
    pre-values). An index counts the committed requests of that port's chain,
    and the pre-value tuples hold what each committed but unanswered request
    saw, starting at the port's oldest unanswered request (None once
    answered).
    """

    STATE_LIMIT = 200000

    def __init__(self, lba, initial):
        self.lba = lba
        self.chains = ([], [])
        self.base = [0, 0]
        self.states = {(0, 0, initial, (), ())}
        self.window = {initial}
        self.watches = {}

    def advance(self, state, port):
        chain = self.chains[port]
        index = state[port]
        if index >= len(chain) or chain[index].gate is not None:
            return None
        operation = chain[index]
        value = state[2]
        after = value
        if operation.opcode == UPDATE:
            after = operation.new
        elif operation.opcode == RELOCATE and value == operation.old:
            after = operation.new
        new = list(state)
        new[port] = index + 1
        new[2] = after
        new[3 + port] = state[3 + port] + (value,)
        return tuple(new)

    def close(self, states):
        # Add every state that later commits can reach
        result = set(states)
        work = list(result)
        while work:
            state = work.pop()
            for port in (HOST, REL):
                following = self.advance(state, port)
                if following is not None and following not in result:
                    result.add(following)
                    work.append(following)
            if len(result) > self.STATE_LIMIT:
                raise CheckerLimit(f"lba {self.lba:#010x} has more than {self.STATE_LIMIT} possible orders")
        return result

    def refresh(self):
        for state in self.states:
            self.window.add(state[2])
        for host_count, seen in self.watches.values():
            seen.update(state[2] for state in self.states if state[HOST] >= host_count)

    def append(self, operation):
        chain = self.chains[operation.port]
        operation.index = len(chain)
        chain.append(operation)
        seeds = [state for state in self.states if state[operation.port] == operation.index]
        self.states |= self.close(seeds)
        self.refresh()

    def answer(self, operation, ppa, states):
        # Keep the orders in which the request committed and saw ppa
        port = operation.port
        index = operation.index
        position = index - self.base[port]
        committed = [state for state in states if state[port] > index]
        matching = [state for state in committed if state[3 + port][position] == ppa]
        seen = sorted({state[3 + port][position] for state in committed}, key=str)
        kept = matching or committed

        # Blank the answered pre-value and drop the answered prefix
        new_base = self.base[port]
        chain = self.chains[port]
        while new_base < len(chain) and (chain[new_base].answered or chain[new_base] is operation):
            new_base += 1
        trim = new_base - self.base[port]
        states = set()
        for state in kept:
            pre = list(state[3 + port])
            pre[position] = None
            new = list(state)
            new[3 + port] = tuple(pre[trim:])
            states.add(tuple(new))
        return bool(matching), seen, states, new_base


class _Segment:
    """The writes that can have dirtied one segment since it was last clean.

    A write is an [operation, answer serial] pair, and one that failed its
    compare is dropped. It does not count when it was answered before
    horizon, or when it was taken on the host port before host_after. Nothing
    counts while the segment is evicted, until its next fetch.
    """

    __slots__ = ("writes", "horizon", "host_after", "evicted", "written_back")

    def __init__(self):
        self.writes = []
        self.horizon = 0
        self.host_after = 0
        self.evicted = False
        self.written_back = None


class Checker:
    """Judges the transfers seen at the engine's ports.

    Feed every transfer in the order of the clock edges that took them. Each
    method returns the list of violations that the transfer shows, empty when
    the specification allows it, and adds them to violations. A response is
    accepted when some order that the specification leaves free explains it.
    """

    def __init__(self, miss_entries=MISS_ENTRIES, content=None, stall_limit=1000, strict=False):
        self.miss_entries = miss_entries
        self.backend = BackEnd(content)
        self.stall_limit = stall_limit
        self.strict = strict
        self.violations = []
        self.serial = 0
        self.cycle = None
        self.stall_start = None
        self.stale_fetches = set()
        self.in_reset = False
        self.reset_cycle = None
        self.release_cycle = None
        self.levels_value = None
        self.levels_cycle = None
        self.levels_checked = -1
        self.ready_seen = None
        self.fill_watches = []
        self._clear()

    def _clear(self):
        self.outstanding = ([], [])
        self.histories = {}
        self.open_flushes = []
        self.fetching = set()
        self.last_fill = {}
        self.installed = {}
        self.set_members = {}
        self.segments = {}
        self.flush_floor = 0
        self.flush_answered = 0
        self.requested = set()
        self.bank_busy = 0
        self.configs = []
        self.events = {"bank": [], "fetch": [], "writeback": []}
        self.bases = {number: (0, self.serial, self.serial, True, 0) for number in COUNTERS}

        # STRAY_FILL since reset: edges at which dropped fills set it, edges at which the last read that
        # cleared it can have executed, and the OCCUPANCY CONFIGs still to judge, in acceptance order
        self.stray_edges = []
        self.clear_edges = [self.cycle if self.cycle is not None else 2 * self.serial]
        self.stray_reads = []
        self.response_edge = None

    def _report(self, problems):
        where = "" if self.cycle is None else f"cycle {self.cycle}: "
        problems = [where + text for text in problems]
        self.violations.extend(problems)
        if problems and self.strict:
            raise Violation("\n".join(problems))
        return problems

    def _history(self, lba):
        history = self.histories.get(lba)
        if history is None:
            history = _History(lba, self.backend.read(lba))
            for flush in self.open_flushes:
                history.watches[flush.serial] = [0, set()]
            history.refresh()
            self.histories[lba] = history
        return history

    def _tick(self, cycle):
        self.serial += 1
        if cycle is not None:
            if self.cycle is not None and cycle < self.cycle:
                raise ValueError(f"cycle {cycle} comes after cycle {self.cycle}")
            self.cycle = cycle

    def _refused(self, what, output=False):
        # Drop a transfer at the first reset edge silently, and flag any other until the edge that ends reset
        if self.cycle is not None and self.cycle == self.release_cycle:
            return self._report([f"{what} taken at the edge that ends reset"])
        if not self.in_reset:
            return None
        if self.cycle is not None and self.cycle == self.reset_cycle:
            return []
        return self._report([f"{what} taken while the engine is in reset"])

    @property
    def ok(self):
        return not self.violations

    # Request ports

    def accept(self, port, tag, opcode, lba=0, new=0, old=0, cycle=None):
        self._tick(cycle)
        request = Request(port, tag, opcode, lba, new, old)
        dropped = self._refused(f"{PORT_NAMES[port]} request")
        if dropped is not None:
            return dropped
        gate = self.open_flushes[-1] if port == HOST and self.open_flushes else None
        if opcode not in PORT_OPCODES[port]:
            kind = "bad"
        elif opcode in (FLUSH, CONFIG):
            kind = OPCODE_NAMES[opcode].lower()
        else:
            kind = "data"
        operation = _Operation(self.serial, request, kind, gate)
        self.outstanding[port].append(operation)

        # Count bank requests for the counter and occupancy bounds
        if kind == "data":
            self.requested.add(segment_of(lba))
            self.bank_busy += 1
            self.events["bank"].append(self.serial)
            for config in self.configs:
                config.peak = max(config.peak, self.bank_busy)
            if opcode != LOOKUP:
                self._segment(segment_of(lba)).writes.append([operation, None])
            self._history(lba).append(operation)
        elif kind == "flush":
            for segment, armed in self.installed.items():
                if not armed:
                    self._arm(segment)
            for history in self.histories.values():
                history.watches[operation.serial] = [len(history.chains[HOST]), set()]
                history.refresh()
            self.open_flushes.append(operation)
        elif kind == "config":
            operation.peak = self.bank_busy
            operation.busy = self.bank_busy
            self.configs.append(operation)

            # The earliest edge at which the CONFIG can execute is the second after the one that took it
            if lba & 0x7FFFFFFF == REG_OCCUPANCY:
                operation.window = cycle + 2 if cycle is not None else 2 * self.serial + 1
                self.stray_reads.append(operation)
        return []

    # Response ports

    def respond(self, port, tag, ppa, status, cycle=None):
        self._tick(cycle)
        dropped = self._refused(f"{PORT_NAMES[port]} response", output=True)
        if dropped is not None:
            return dropped
        problems = []
        candidates = [operation for operation in self.outstanding[port] if operation.tag == tag]
        if not candidates:
            problems.append(f"{PORT_NAMES[port]} response tag {tag:#04x} matches no outstanding request")
            return self._report(problems)

        # Take the oldest request with this tag that the response fits
        # A response comes from a register, so its CONFIG executed at the edge before at the latest
        self.response_edge = cycle - 1 if cycle is not None else 2 * self.serial - 1
        verdicts = [(operation, self._judge(operation, ppa, status)) for operation in candidates]
        fitting = [verdict for operation, verdict in verdicts if not verdict[0]]
        found, commit = (fitting or [verdicts[0][1]])[0]
        commit()
        found += self._judge_stray()
        return self._report(problems + found)

    def allowed(self, port, tag, ppa, status):
        trial = copy.deepcopy(self)
        trial.strict = False
        return not trial.respond(port, tag, ppa, status)

    def _judge(self, operation, ppa, status):
        problems = []
        gate = operation.gate
        if gate is not None and not gate.answered:
            problems.append(f"{operation.describe()} answered before the FLUSH (tag {gate.tag:#04x}) ahead of it")
        if operation.kind == "data":
            found, commit = self._judge_data(operation, ppa, status)
        elif operation.kind == "flush":
            found, commit = self._judge_flush(operation, ppa, status)
        elif operation.kind == "config":
            found, commit = self._judge_config(operation, ppa, status)
        else:
            found = []
            if (ppa, status) != (0, BAD_OPCODE):
                found.append(f"{operation.describe()} answered PPA {ppa:#010x} {status_name(status)}, "
                             f"expected 0 BAD_OPCODE")
            commit = lambda: None

        def finish():
            self.outstanding[operation.port].remove(operation)
            operation.answered = True
            commit()

        return problems + found, finish

    def _judge_data(self, operation, ppa, status):
        problems = []
        history = self.histories[operation.lba]
        port = operation.port
        if operation.index != history.base[port]:
            older = history.chains[port][history.base[port]]
            problems.append(f"{operation.describe()} answered ahead of the older {older.describe()}")

        # Check the status against the PPA that the request saw
        expected = OK
        if operation.opcode == RELOCATE and ppa != operation.old:
            expected = COMPARE_FAIL
        if status != expected:
            problems.append(f"{operation.describe()} saw {ppa:#010x} and answered {status_name(status)}, "
                            f"expected {status_name(expected)}")

        # Check the PPA against every order still allowed
        # Let a request answered too early commit anyway, to go on checking
        states = history.states
        saved_gate = operation.gate
        if saved_gate is not None and not saved_gate.answered:
            operation.gate = None
            states = history.close(states)
            operation.gate = saved_gate
        matched, seen, states, new_base = history.answer(operation, ppa, states)
        if not matched:
            allowed = ", ".join("?" if value is None else f"{value:#010x}" for value in seen)
            problems.append(f"{operation.describe()} answered PPA {ppa:#010x}, allowed {allowed}")

        def commit():
            operation.gate = None
            history.states = states
            history.base[port] = new_base
            history.refresh()
            self.bank_busy -= 1
            if operation.opcode != LOOKUP:
                self._answered(operation, status == COMPARE_FAIL)

        return problems, commit

    def _judge_flush(self, operation, ppa, status):
        problems = []
        if (ppa, status) != (0, OK):
            problems.append(f"{operation.describe()} answered PPA {ppa:#010x} {status_name(status)}, expected 0 OK")

        # Every earlier host request committed and its segment written back
        pruned = {}
        for lba, history in self.histories.items():
            watch = history.watches.get(operation.serial)
            if watch is None:
                continue
            host_count, seen = watch
            kept = {state for state in history.states if state[HOST] >= host_count}
            if kept:
                pruned[lba] = kept
            else:
                pending = history.chains[HOST][host_count - 1]
                problems.append(f"FLUSH tag {operation.tag:#04x} answered before {pending.describe()} committed")
            stored = self.backend.read(lba)
            if stored not in seen:
                allowed = ", ".join(f"{value:#010x}" for value in sorted(seen))
                problems.append(f"FLUSH tag {operation.tag:#04x} answered before the write-back of lba {lba:#010x}: "
                                f"the back-end holds {stored:#010x}, allowed {allowed}")

        def commit():
            self.open_flushes.remove(operation)
            self.flush_floor = operation.serial
            self.flush_answered = self.serial
            for lba, history in self.histories.items():
                if lba in pruned:
                    history.states = pruned[lba]
                history.watches.pop(operation.serial, None)
                gated = False
                for queued in history.chains[HOST]:
                    if queued.gate is operation:
                        queued.gate = None
                        gated = True
                if gated:
                    history.states = history.close(history.states)
                history.refresh()
            for port_list in self.outstanding:
                for queued in port_list:
                    if queued.gate is operation:
                        queued.gate = None

        return problems, commit

    # Dirty segments

    def _segment(self, segment):
        state = self.segments.get(segment)
        if state is None:
            state = self.segments[segment] = _Segment()
        return state

    def _answered(self, operation, failed):
        state = self.segments.get(segment_of(operation.lba))
        if state is None or not any(write[0] is operation for write in state.writes):
            return
        writes = [write for write in state.writes if write[0] is not operation]

        # Keep one answered write of the port, because the newest counts whenever an older one would
        if not failed:
            writes = [write for write in writes if write[1] is None or write[0].port != operation.port
                      or write[0].serial > operation.serial]
            writes.append([operation, self.serial])
        state.writes = writes

    def _dirtying(self, segment):
        """Return the writes that can have committed to segment since it was last clean.

        The clean points are reset, the fetch, every earlier write-back and
        every FLUSH answered since. An answered write committed before its
        answer, a host write accepted before a FLUSH committed before its walk,
        and a host write behind a FLUSH still open has not committed.
        """
        state = self.segments.get(segment)
        if state is None or state.evicted:
            return []
        horizon = max(state.horizon, self.flush_floor)

        # Drop the writes that can never count again
        live = []
        counted = []
        for write in state.writes:
            operation, answer = write
            if answer is not None and answer < horizon:
                continue
            if operation.port == HOST and operation.serial < self.flush_floor:
                continue
            live.append(write)
            if operation.port == HOST and operation.serial < state.host_after:
                continue
            if operation.gate is None or operation.gate.answered:
                counted.append(operation)
        state.writes = live
        return counted

    def _written_back(self, segment):
        """Move the clean point of segment to a write-back just taken.

        With no FLUSH open the write-back is an eviction, and the segment can
        be written again only after its next fetch. With a FLUSH open it may
        be a step of the oldest open FLUSH's walk, which starts after that
        FLUSH was accepted, so only a write answered after that or a host
        write accepted after it can have committed since.
        """
        state = self._segment(segment)
        if self.open_flushes:
            accepted = self.open_flushes[0].serial
            state.horizon = max(state.horizon, accepted)
            state.host_after = max(state.host_after, accepted)
        else:
            state.evicted = True
        state.written_back = (self.serial, self.cycle)

    def _counter_range(self, number, accepted, answered):
        value, after, before, from_reset, in_flight = self.bases[number]
        lower_events = {REG_HITS: [], REG_MISSES: self.events["fetch"], REG_WRITEBACKS: self.events["writeback"]}
        upper_events = {REG_HITS: self.events["bank"], REG_MISSES: self.events["bank"],
                        REG_WRITEBACKS: self.events["writeback"]}
        low = lower_events[number]
        high = upper_events[number]
        certain = bisect.bisect_left(low, accepted) - bisect.bisect_right(low, before)
        possible = bisect.bisect_right(high, answered) - bisect.bisect_right(high, after)
        if number != REG_WRITEBACKS:
            possible += in_flight

        # A fetch may follow a miss counted before the write, once per entry
        if number == REG_MISSES and not from_reset:
            certain -= self.miss_entries
        return value + max(certain, 0), value + possible

    def _judge_config(self, operation, ppa, status):
        problems = []
        field = operation.lba
        number = field & 0xFF
        write = field >> 31
        name = f"CONFIG tag {operation.tag:#04x} register {number:#04x}"

        def expect(expected_ppa, expected_status):
            if (ppa, status) != (expected_ppa, expected_status):
                problems.append(f"{name} answered {ppa:#010x} {status_name(status)}, "
                                f"expected {expected_ppa:#010x} {status_name(expected_status)}")

        commit_base = None
        if field >> 8 & 0x7FFFFF or number > REG_OCCUPANCY:
            expect(0, BAD_REGISTER)
        elif number in (REG_ID, REG_GEOMETRY):
            expect(ID_VALUE if number == REG_ID else geometry(self.miss_entries), BAD_REGISTER if write else OK)
        elif number == REG_OCCUPANCY:
            if status != (BAD_REGISTER if write else OK):
                problems.append(f"{name} answered {status_name(status)}")
            entries = ppa & 0xFF
            slots = ppa >> 16 & 0x1FF
            if ppa & 0x7E00FF00:
                problems.append(f"{name} answered {ppa:#010x} with unused bits set")
            if entries > min(self.miss_entries, operation.peak):
                problems.append(f"{name} shows {entries} miss entries with at most {operation.peak} "
                                f"bank requests in flight")
            if not entries <= slots <= min(PARK_SLOTS, operation.peak + entries):
                problems.append(f"{name} shows {slots} park slots for {entries} entries and at most "
                                f"{operation.peak} bank requests in flight")
        else:
            low, high = self._counter_range(number, operation.serial, self.serial)
            if status != OK:
                problems.append(f"{name} answered {status_name(status)}, expected OK")
            if (ppa - low) & MASK32 > high - low:
                problems.append(f"{name} read {ppa:#010x}, allowed {low & MASK32:#010x} to {high & MASK32:#010x}")
            if write:
                commit_base = (operation.new, operation.serial, self.serial, False, operation.busy)

        def commit():
            self.configs.remove(operation)
            if commit_base is not None:
                self.bases[number] = commit_base
            if operation.window is not None:
                operation.stray_answer = (ppa >> 31, status == OK and not write, self.response_edge)

        return problems, commit

    def _judge_stray(self):
        # Judge answered OCCUPANCY CONFIGs in acceptance order, which is the order in which they execute
        problems = []
        while self.stray_reads and self.stray_reads[0].stray_answer is not None:
            problems += self._stray_step(self.stray_reads.pop(0))
        return problems

    def _stray_step(self, operation):
        """Judge the STRAY_FILL bit of one OCCUPANCY CONFIG.

        The execution edge e is not seen at the ports. It lies from the second
        edge after the one that took the CONFIG to the edge before the one
        that took its response, and after the execution of the read that last
        cleared the bit. The answer shows the bit before e, which is set when
        a dropped fill set it at or after that read's edge and before e.
        """
        low = operation.window
        bit, clearing, high = operation.stray_answer
        name = f"CONFIG tag {operation.tag:#04x} register {REG_OCCUPANCY:#04x}"
        if high < low:
            return [f"{name} answered before it can execute: edges {low} to {high}"]
        edges = self.clear_edges
        sets = self.stray_edges

        def fits(previous, edge):
            # Whether a read executed at edge after a clear at previous sees bit
            index = bisect.bisect_left(sets, previous)
            seen = index < len(sets) and sets[index] < edge
            return seen == bool(bit)

        problems = []
        if clearing:
            # Keep the execution edges that some earlier clearing edge explains
            kept = []
            for edge in range(max(low, edges[0] + 1), high + 1):
                newest = bisect.bisect_left(sets, edge) - 1
                if bit:
                    explained = newest >= 0 and edges[0] <= sets[newest]
                else:
                    after = bisect.bisect_right(edges, sets[newest]) if newest >= 0 else 0
                    explained = after < len(edges) and edges[after] < edge
                if explained:
                    kept.append(edge)
        else:
            # A write attempt leaves the bit alone, so only the earlier clearing edge narrows
            kept = [edge for edge in edges if max(low, edge + 1) <= high
                    and fits(edge, high if bit else max(low, edge + 1))]
        if not kept:
            state = "set" if bit else "clear"
            shown = ", ".join(str(edge) for edge in sets if edge >= edges[0] and edge < high) or "none"
            problems.append(f"{name} answered STRAY_FILL {state}, which no execution at edges {low} to {high} "
                            f"explains (dropped fills set it at edges {shown}, last clear at edges {edges[0]} "
                            f"to {edges[-1]})")
            kept = list(range(low, high + 1)) if clearing else edges
        self.clear_edges = kept
        self.stray_edges = [edge for edge in sets if edge >= kept[0]]
        return problems

    # Back-end ports

    def fetch(self, segment, cycle=None):
        self._tick(cycle)
        dropped = self._refused("fetch", output=True)
        if dropped is not None:
            return dropped
        problems = []
        key = (bank_of(segment), set_of(segment))
        if segment in self.fetching:
            problems.append(f"second fetch of segment {segment:#010x} before its fill")
        if self.last_fill.get(key) == segment:
            problems.append(f"fetch of segment {segment:#010x}, resident since its fill and not evicted since")
        if segment not in self.requested:
            problems.append(f"fetch of segment {segment:#010x}, which no request accepted since reset names")

        # The back-end must hold every committed PPA of the segment
        for lba in segment_lbas(segment):
            history = self.histories.get(lba)
            if history is None:
                continue
            stored = self.backend.read(lba)
            kept = {state for state in history.states if state[2] == stored}
            if not kept:
                values = ", ".join(f"{value:#010x}" for value in sorted({state[2] for state in history.states}))
                problems.append(f"fetch of segment {segment:#010x} before the write-back of lba {lba:#010x} "
                                f"was taken: the back-end holds {stored:#010x}, the engine {values}")
                continue
            history.states = history.close(kept)
            history.window = set()
            history.refresh()

        self.fetching.add(segment)
        self.events["fetch"].append(self.serial)

        # Restart the clean point at the fetch
        # An earlier write-back with a FLUSH open can have been an eviction before the walk, so host_after is cleared.
        state = self._segment(segment)
        state.horizon = self.serial
        state.host_after = 0
        state.evicted = False
        state.written_back = None
        return self._report(problems)

    def fill(self, segment, data, cycle=None):
        self._tick(cycle)
        dropped = self._refused("fill")
        if dropped is not None:
            return dropped
        problems = []
        entries = unpack_segment(data)
        if self.cycle is not None:
            self.fill_watches.append((self.cycle, segment, segment not in self.fetching))
        if segment in self.fetching:
            stored = self.backend.read_segment(segment)
            if entries != stored:
                problems.append(f"back-end rule 1: fill of segment {segment:#010x} carries "
                                f"{pack_segment(entries):#034x}, the newest written back is {pack_segment(stored):#034x}")
            self.fetching.discard(segment)
            key = (bank_of(segment), set_of(segment))
            self.last_fill[key] = segment
            members = self.set_members.setdefault(key, set())
            if not self.open_flushes:
                for other in members - {segment}:
                    if not self.installed[other]:
                        self._arm(other)
            members.add(segment)
            self.installed[segment] = False
        else:
            if segment in self.stale_fetches:
                problems.append(f"back-end rule 3: fill of segment {segment:#010x} answers a fetch from before reset")

            # A dropped fill sets STRAY_FILL at the edge at which be_fill_ready rises again
            self.stray_edges.append(cycle + 2 if cycle is not None else 2 * self.serial)
        return self._report(problems)

    def _arm(self, segment):
        # Narrow the write-back window once no later write-back can read older data
        self.installed[segment] = True
        for lba in segment_lbas(segment):
            history = self.histories.get(lba)
            if history is not None:
                history.window = {state[2] for state in history.states}

    def writeback(self, segment, data, cycle=None):
        self._tick(cycle)
        dropped = self._refused("write-back", output=True)
        if dropped is not None:
            return dropped
        problems = []
        entries = unpack_segment(data)
        key = (bank_of(segment), set_of(segment))
        self.events["writeback"].append(self.serial)
        if segment in self.fetching:
            problems.append(f"write-back of segment {segment:#010x} taken after its fetch was issued")
        stepped = True
        if segment not in self.installed:
            problems.append(f"write-back of segment {segment:#010x}, which no fill since reset installed")
        elif not self.open_flushes and self.last_fill.get(key) == segment:
            problems.append(f"write-back of segment {segment:#010x} with no FLUSH open and no later fill to its set")
            stepped = False
        if segment not in self.fetching and not self._dirtying(segment):
            problems.append(self._clean_write_back(segment))

        # Every entry must carry a PPA that it held since the segment's fetch
        for lba, ppa in zip(segment_lbas(segment), entries):
            history = self.histories.get(lba)
            if history is None:
                if ppa != self.backend.read(lba):
                    problems.append(f"write-back changes lba {lba:#010x}, never written since reset, "
                                    f"from {self.backend.read(lba):#010x} to {ppa:#010x}")
            elif ppa not in history.window:
                problems.append(f"write-back carries {ppa:#010x} for lba {lba:#010x}, which it did not hold "
                                f"since its segment was fetched")
        self.backend.write_segment(segment, entries)

        # A write-back that neither a fill nor a FLUSH explains leaves the clean point where it was
        if stepped:
            self._written_back(segment)
        return self._report(problems)

    def _clean_write_back(self, segment):
        state = self.segments.get(segment)
        earlier = state.written_back if state is not None else None
        if earlier is None or earlier[0] < self.flush_answered:
            return (f"write-back of segment {segment:#010x}, which no UPDATE or RELOCATE made dirty "
                    f"since its fetch or the last FLUSH")
        where = "" if earlier[1] is None else f" at cycle {earlier[1]}"
        if state.evicted:
            return (f"write-back of segment {segment:#010x}, evicted by its write-back{where} with no FLUSH open "
                    f"and not fetched since")
        return (f"write-back of segment {segment:#010x}, already written back{where}, and no UPDATE or RELOCATE "
                f"can have committed since")

    def channels(self, cycle, wb_valid, wb_ready, fill_valid, fill_ready):
        """Sample the be_wb and be_fill handshakes; a sample holds until the next."""
        self.cycle = cycle
        problems = self._stall_check(cycle)
        stalled = wb_valid and not wb_ready and fill_valid and not fill_ready
        if stalled and self.stall_start is None:
            self.stall_start = cycle
        elif not stalled:
            self.stall_start = None
        return self._report(problems)

    def _stall_check(self, cycle):
        if self.stall_start is not None and cycle - self.stall_start >= self.stall_limit:
            start = self.stall_start
            self.stall_start = None
            return [f"back-end rule 2: be_wb held not ready for {cycle - start} cycles from cycle {start} "
                    f"while a fill waited"]
        return []

    def levels(self, cycle, *values):
        """Sample the seven levels of LEVEL_NAMES; a sample holds until the next."""
        if len(values) != len(LEVEL_NAMES):
            raise ValueError(f"levels takes {len(LEVEL_NAMES)} values")
        self._tick(cycle)
        problems = self._levels_until(cycle)
        self.levels_value = tuple(bool(value) for value in values)
        self.levels_cycle = cycle
        return self._report(problems)

    def _levels_until(self, until):
        # Judge the held sample over the edges before until that are not yet judged
        first = self.levels_checked + 1
        last = until - 1
        if self.levels_value is None or first > last:
            return []
        first = max(first, self.levels_cycle)
        self.levels_checked = last
        values = self.levels_value
        problems = []

        # Outputs and readies low from the edge after the first reset edge to the edge that ends reset
        if self.reset_cycle is not None:
            low = max(first, self.reset_cycle + 1)
            high = last if self.release_cycle is None else min(last, self.release_cycle)
            names = [name for name, value in zip(LEVEL_NAMES, values) if value]
            if low <= high and names:
                problems.append(f"{', '.join(names)} high at cycle {low}, in reset (first reset edge "
                                f"{self.reset_cycle})")

        # Request ports ready within three cycles of the edge that ends reset
        if self.ready_seen is not None:
            start = self.release_cycle
            end = start + READY_AFTER_RELEASE
            if max(first, start) <= min(last, end):
                for port in (HOST, REL):
                    self.ready_seen[port] |= values[port]
            if last >= end:
                for port in (HOST, REL):
                    if not self.ready_seen[port]:
                        problems.append(f"{LEVEL_NAMES[port]} not high by cycle {end}, {READY_AFTER_RELEASE} "
                                        f"cycles after the edge that ends reset at cycle {start}")
                self.ready_seen = None

        # be_fill_ready low for two cycles after a fill, and high again on the third after a dropped one
        waiting = []
        for taken, segment, dropped in self.fill_watches:
            if values[2] and max(first, taken + 1) <= min(last, taken + 2):
                problems.append(f"be_fill_ready high at cycle {max(first, taken + 1)}, within two cycles of the "
                                f"fill of segment {segment:#010x} taken at cycle {taken}")
            if dropped and not values[2] and first <= taken + 3 <= last:
                problems.append(f"be_fill_ready low at cycle {taken + 3}, three cycles after the dropped fill of "
                                f"segment {segment:#010x} taken at cycle {taken}")
            if last < taken + 3:
                waiting.append((taken, segment, dropped))
        self.fill_watches = waiting
        return problems

    # Reset

    def reset(self, cycle=None):
        """Call at the first edge that samples rst_n low.

        Transfers at that edge are dropped without a violation when cycles are
        given, and every later transfer up to the edge that ends reset is a
        violation. Without cycles, omit the transfers of the first edge.
        """
        self._tick(cycle)
        problems = [] if cycle is None else self._levels_until(cycle)
        self.in_reset = True
        self.reset_cycle = cycle
        self.release_cycle = None
        self.ready_seen = None
        self.fill_watches = []
        self.stale_fetches |= self.fetching
        self.stall_start = None
        self._clear()
        return self._report(problems)

    def release(self, cycle=None):
        """Call at the first edge that samples rst_n high again."""
        self._tick(cycle)
        problems = [] if cycle is None else self._levels_until(cycle)
        self.in_reset = False
        self.release_cycle = cycle
        if cycle is not None and self.levels_value is not None:
            self.ready_seen = [False, False]
        return self._report(problems)

    def finish(self, cycle=None, idle=True):
        problems = []
        if cycle is not None:
            problems += self._stall_check(cycle)
            problems += self._levels_until(cycle + 1)
        if idle:
            for port_list in self.outstanding:
                problems += [f"{operation.describe()} never answered" for operation in port_list]
            problems += [f"fetch of segment {segment:#010x} never filled" for segment in sorted(self.fetching)]
        return self._report(problems)


# Transfer log

def check_log(lines, checker):
    count = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] != "TXN":
            continue
        try:
            cycle = int(words[1])
            event = words[2]
            values = words[3:]
            if event in ("accept", "response"):
                port = PORT_NAMES.index(values[0])
                fields = [int(value, 16) for value in values[1:]]
                if event == "accept":
                    found = checker.accept(port, *fields, cycle=cycle)
                else:
                    found = checker.respond(port, *fields, cycle=cycle)
            elif event == "fetch":
                found = checker.fetch(int(values[0], 16), cycle=cycle)
            elif event in ("fill", "writeback"):
                method = checker.fill if event == "fill" else checker.writeback
                found = method(int(values[0], 16), int(values[1], 16), cycle=cycle)
            elif event == "channels":
                found = checker.channels(cycle, *[int(value, 16) for value in values])
            elif event == "levels":
                found = checker.levels(cycle, *[int(value, 2) for value in values])
            elif event == "reset":
                found = checker.reset(cycle=cycle)
            elif event == "release":
                found = checker.release(cycle=cycle)
            elif event == "end":
                found = checker.finish(cycle=cycle)
            else:
                raise ValueError(f"unknown event {event}")
        except (ValueError, IndexError, TypeError) as error:
            raise ValueError(f"line {number}: {line.strip()}: {error}") from error
        for text in found:
            print(f"VIOLATION line {number}: {text}")
        count += 1
    return count


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Check a GROUNDSEL-L2P transfer log against the specification.")
    parser.add_argument("log", help="log file whose TXN lines list the transfers")
    parser.add_argument("--miss-entries", type=int, default=MISS_ENTRIES)
    parser.add_argument("--stall-limit", type=int, default=1000)
    options = parser.parse_args(arguments)

    checker = Checker(options.miss_entries, stall_limit=options.stall_limit)
    try:
        with open(options.log) as log:
            count = check_log(log, checker)
    except (OSError, ValueError, CheckerLimit) as error:
        print(f"CHECK FAIL: {error}")
        return 1
    if count == 0:
        print(f"CHECK FAIL: no TXN line in {options.log}")
        return 1
    if checker.violations:
        print(f"CHECK FAIL: {len(checker.violations)} violations in {count} transfers")
        return 1
    print(f"CHECK PASS: {count} transfers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
