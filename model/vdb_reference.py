from dataclasses import dataclass, field
from typing import Callable, Optional

WAYS = 4
SETS = 256
COLUMNS = 8
STREAMS = 8
ELEMENTS = 4
LOOKUPS = 2
MISS_ENTRIES = 40
WRITEBACK_PLACES = 5
FILL_PLACES = 4
OVERFLOW_TAGS = 16
QUOTA_RESET = 256
PREFETCH_QUEUE_DEPTH = 8
IDENTIFICATION = 0x56444201

ADDRESS_MASK = (1 << 40) - 1
LINE_MASK = (1 << 34) - 1
WORD_MASK = (1 << 64) - 1
COUNTER_MASK = (1 << 32) - 1

COUNTERS = (
    "HIT_COUNT",
    "MISS_COUNT",
    "MERGE_COUNT",
    "FILL_COUNT",
    "WRITEBACK_COUNT",
    "FORCED_EVICTION_COUNT",
    "STALL_COUNT",
    "DROPPED_FILL_COUNT",
)
COUNTER_ADDRESS = {name: 0x200 + 4 * index for index, name in enumerate(COUNTERS)}

ERROR = "ERROR"


def line_of(address):
    return (address & ADDRESS_MASK) >> 6


def set_of(line):
    return line % SETS


def column_of(address):
    return (address >> 3) & (COLUMNS - 1)


def default_memory(line, column):
    return ((line << 3) | column) * 0x9E3779B97F4A7C15 & WORD_MASK


# events

@dataclass(frozen=True)
class Element:
    address: int
    store: bool = False
    data: int = 0
    tag: int = 0


@dataclass(frozen=True)
class Group:
    stream: int
    elements: tuple
    cycle: Optional[int] = None


@dataclass(frozen=True)
class Release:
    stream: int


@dataclass(frozen=True)
class Fill:
    line: int


@dataclass(frozen=True)
class FillAll:
    pass


@dataclass(frozen=True)
class UnknownFill:
    identifier: int


@dataclass(frozen=True)
class RegisterWrite:
    address: int
    value: int
    size: int = 2


@dataclass(frozen=True)
class RegisterRead:
    address: int
    size: int = 2


@dataclass(frozen=True)
class CoreReset:
    asserted: bool


@dataclass(frozen=True)
class FabricReset:
    asserted: bool


# results

@dataclass(frozen=True)
class Response:
    tag: int
    data: int
    group: int
    element: int


@dataclass(frozen=True)
class Read:
    line: int


@dataclass(frozen=True)
class Writeback:
    line: int
    mask: int
    data: tuple


@dataclass(frozen=True)
class Store:
    column: int
    data: int
    group: int
    cycle: Optional[int]


@dataclass
class Outcome:
    responses: list = field(default_factory=list)
    lost_loads: list = field(default_factory=list)
    memory_trace: list = field(default_factory=list)
    register_accesses: list = field(default_factory=list)
    registers: dict = field(default_factory=dict)
    waiting_groups: list = field(default_factory=list)
    stores: dict = field(default_factory=dict)
    lines_accessed: set = field(default_factory=set)
    prefetch_lines: set = field(default_factory=set)
    elements_accepted: int = 0

    def response_data(self):
        return {response.tag: response.data for response in self.responses}

    def reads(self):
        return [item.line for item in self.memory_trace if isinstance(item, Read)]

    def writebacks(self):
        return [item for item in self.memory_trace if isinstance(item, Writeback)]

    def timing_free_registers(self):
        fields = {}
        for name in ("ID", "CONFIG", "CONTROL", "DROPPED_FILL_COUNT"):
            fields[name] = (COUNTER_MASK, self.registers[name])
        for stream in range(STREAMS):
            fields[f"QUOTA[{stream}]"] = (0x7FF, self.registers[f"QUOTA[{stream}]"])
            fields[f"STREAM_STATUS[{stream}]"] = (1 << 16, self.registers[f"STREAM_STATUS[{stream}]"] & (1 << 16))
            fields[f"PREFETCH_LENGTH[{stream}]"] = (0xFFFF, self.registers[f"PREFETCH_LENGTH[{stream}]"])
            fields[f"PREFETCH_STRIDE[{stream}]"] = (0xFFFFFF, self.registers[f"PREFETCH_STRIDE[{stream}]"])
        fields["PREFETCH_ENABLE"] = (0xFF, self.registers["PREFETCH_ENABLE"])
        return fields


# buffer state

@dataclass
class Way:
    line: int
    stream: int
    pending: bool
    dirty: int = 0
    data: list = field(default_factory=lambda: [None] * COLUMNS)


@dataclass
class Entry:
    line: int
    bank: int
    stream: int
    prefetch: bool
    fill_data: tuple
    loads: dict = field(default_factory=dict)
    store_mask: int = 0


class Booking:
    def __init__(self):
        self.whole = False
        self.accesses = {}

    def free_for(self, row, column, write):
        if self.whole:
            return False
        taken = self.accesses.get(column)
        if taken is None:
            return True
        return not write and taken == ("read", row)

    def take(self, row, column, write):
        self.accesses[column] = ("write" if write else "read", row)


# each event reaches a buffer that is otherwise idle: a group's passes run back
# to back and a fill retires its entry before the next event
class ReferenceModel:
    def __init__(self, prefetch=False, memory: Optional[Callable] = None):
        self.prefetch = prefetch
        self.initial_memory = memory or default_memory
        self.memory = {}
        self.core_in_reset = False
        self.fabric_in_reset = False
        self.outcome = Outcome()
        self.group_index = 0
        self.served = set()
        self.triggered = set()
        self._reset_core()

    # reset

    def _reset_core(self):
        self.ways = {}
        self.entries = {}
        self.waiting = []
        self.released = [False] * STREAMS
        self.quota = [QUOTA_RESET] * STREAMS
        self.lines_held = [0] * STREAMS
        self.prefetch_length = [0] * STREAMS
        self.prefetch_stride = [0] * STREAMS
        self.prefetch_enable = 0
        self.counters = dict.fromkeys(COUNTERS, 0)

    # memory

    def _memory_line(self, line):
        if line not in self.memory:
            self.memory[line] = [self.initial_memory(line, column) & WORD_MASK for column in range(COLUMNS)]
        return self.memory[line]

    # registers

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def register_value(self, address):
        if address == 0x000:
            return IDENTIFICATION
        if address == 0x004:
            return MISS_ENTRIES | (int(self.prefetch) << 8) | (WRITEBACK_PLACES << 9) | (FILL_PLACES << 12)
        if 0x100 <= address < 0x100 + 4 * STREAMS and address % 4 == 0:
            return self.quota[(address - 0x100) // 4]
        if 0x140 <= address < 0x140 + 4 * STREAMS and address % 4 == 0:
            stream = (address - 0x140) // 4
            over = self.lines_held[stream] >= self.quota[stream]
            return (self.lines_held[stream] & 0x7FF) | (int(self.released[stream]) << 16) | (int(over) << 17)
        for name, counter_address in COUNTER_ADDRESS.items():
            if address == counter_address:
                return self.counters[name]
        if self.prefetch:
            if 0x300 <= address < 0x300 + 4 * STREAMS and address % 4 == 0:
                return self.prefetch_length[(address - 0x300) // 4]
            if 0x320 <= address < 0x320 + 4 * STREAMS and address % 4 == 0:
                return self.prefetch_stride[(address - 0x320) // 4]
            if address == 0x340:
                return self.prefetch_enable
        return 0

    def _register_write(self, address, value):
        value &= COUNTER_MASK
        if address == 0x008:
            if value & 1:
                self.counters = dict.fromkeys(COUNTERS, 0)
        elif 0x100 <= address < 0x100 + 4 * STREAMS and address % 4 == 0:
            self.quota[(address - 0x100) // 4] = value & 0x7FF
        elif self.prefetch:
            if 0x300 <= address < 0x300 + 4 * STREAMS and address % 4 == 0:
                self.prefetch_length[(address - 0x300) // 4] = value & 0xFFFF
            elif 0x320 <= address < 0x320 + 4 * STREAMS and address % 4 == 0:
                self.prefetch_stride[(address - 0x320) // 4] = value & 0xFFFFFF
            elif address == 0x340:
                self.prefetch_enable = value & 0xFF

    def registers(self):
        names = {"ID": 0x000, "CONFIG": 0x004, "CONTROL": 0x008, "PREFETCH_ENABLE": 0x340}
        for stream in range(STREAMS):
            names[f"QUOTA[{stream}]"] = 0x100 + 4 * stream
            names[f"STREAM_STATUS[{stream}]"] = 0x140 + 4 * stream
            names[f"PREFETCH_LENGTH[{stream}]"] = 0x300 + 4 * stream
            names[f"PREFETCH_STRIDE[{stream}]"] = 0x320 + 4 * stream
        names.update(COUNTER_ADDRESS)
        return {name: self.register_value(address) for name, address in names.items()}

    # events

    def run(self, events):
        for event in events:
            self.apply(event)
        self.outcome.registers = self.registers()
        # stalls depend on cycles, which the model does not have
        self.outcome.registers["STALL_COUNT"] = None
        self.outcome.waiting_groups = [index for index, _ in self.waiting]
        return self.outcome

    def apply(self, event):
        if isinstance(event, Group):
            self._accept(event)
        elif isinstance(event, Release):
            self._release(event.stream)
        elif isinstance(event, Fill):
            self._fill(event.line)
            self._retry()
        elif isinstance(event, FillAll):
            while self.entries:
                for line in list(self.entries):
                    self._fill(line)
                self._retry()
        elif isinstance(event, UnknownFill):
            if self.core_in_reset:
                raise ValueError("fill sent while the core side is in reset")
            self._count("DROPPED_FILL_COUNT")
        elif isinstance(event, RegisterWrite):
            self.outcome.register_accesses.append((event.address, self._access(event.address, event.size, event.value)))
        elif isinstance(event, RegisterRead):
            self.outcome.register_accesses.append((event.address, self._access(event.address, event.size, None)))
        elif isinstance(event, CoreReset):
            if event.asserted:
                self._enter_core_reset()
            self.core_in_reset = event.asserted
        elif isinstance(event, FabricReset):
            self.fabric_in_reset = event.asserted
        else:
            raise TypeError(f"unknown event {event!r}")

    def _access(self, address, size, value):
        if self.fabric_in_reset:
            return None
        if self.core_in_reset or size != 2:
            return ERROR
        if value is None:
            return self.register_value(address)
        self._register_write(address, value)
        return "OKAY"

    def _enter_core_reset(self):
        for index, group in self.waiting:
            for element_index, element in enumerate(group.elements):
                if element is not None and not element.store and (index, element_index) not in self.served:
                    self.outcome.lost_loads.append((index, element_index, element.tag))
        for entry in self.entries.values():
            for tags in entry.loads.values():
                for tag, index, element_index in tags:
                    self.outcome.lost_loads.append((index, element_index, tag))
        self._reset_core()
        self.outcome.stores = {}
        self.outcome.lines_accessed = set()
        self.outcome.prefetch_lines = set()

    # lanes

    def _accept(self, group):
        if self.core_in_reset:
            raise ValueError("group offered while the core side is in reset")
        if len(group.elements) > ELEMENTS:
            raise ValueError("a group holds at most four elements")
        index = self.group_index
        self.group_index += 1
        valid = [element for element in group.elements if element is not None]
        if not valid:
            return
        self.released[group.stream] = False
        self.prefetch_length[group.stream] = max(0, self.prefetch_length[group.stream] - len(valid))
        self.outcome.elements_accepted += len(valid)
        for element in valid:
            line = line_of(element.address)
            self.outcome.lines_accessed.add(line)
            if element.store:
                self.outcome.stores.setdefault(line, []).append(
                    Store(column_of(element.address), element.data & WORD_MASK, index, group.cycle))
        self.waiting.append((index, group))
        self._retry()

    def _release(self, stream):
        self.released[stream] = True

    def _respond(self, tag, data, index, element_index):
        self.outcome.responses.append(Response(tag, data, index, element_index))

    # groups in acceptance order; a group that cannot go on waits for a fill

    def _retry(self):
        while self.waiting:
            index, group = self.waiting[0]
            if not self._serve_group(index, group):
                return
            self.waiting.pop(0)

    def _unserved(self, index, group):
        return [i for i, element in enumerate(group.elements)
                if element is not None and (index, i) not in self.served]

    def _serve_group(self, index, group):
        trigger = None
        complete = False
        while True:
            unserved = self._unserved(index, group)
            if not unserved:
                complete = True
                break
            lines = []
            for i in unserved:
                line = line_of(group.elements[i].address)
                if line not in lines:
                    lines.append(line)
            passes = [lines[:LOOKUPS]]
            if len(lines) > LOOKUPS:
                passes.append(lines[LOOKUPS:])
            blocked = False
            for pass_lines in passes:
                elements = [i for i in unserved if line_of(group.elements[i].address) in pass_lines]
                served, miss = self._serve_pass(index, group, pass_lines, elements)
                if trigger is None:
                    trigger = miss
                if not served:
                    blocked = True
                    break
                if len(served) < len(elements):
                    break
            if blocked:
                break
        if trigger is not None and index not in self.triggered:
            self.triggered.add(index)
            self._prefetch(group.stream, trigger)
        return complete

    # one pass through A

    def _serve_pass(self, index, group, pass_lines, elements):
        released = list(self.released)
        over_quota = [self.lines_held[s] >= self.quota[s] for s in range(STREAMS)]
        status = {}
        for line in pass_lines:
            if line in self.entries:
                status[line] = ("pending", self.entries[line].bank)
            else:
                bank = self._bank_of(line)
                status[line] = ("hit", bank) if bank is not None else ("miss", None)
        hit_banks = {bank for kind, bank in status.values() if kind == "hit"}
        chosen = set()
        booking = [Booking() for _ in range(WAYS)]
        dirty_victim = False
        served = []
        first_miss = None

        for i in elements:
            element = group.elements[i]
            line = line_of(element.address)
            row = set_of(line)
            column = column_of(element.address)
            kind, bank = status[line]

            if kind == "miss":
                if len(self.entries) >= MISS_ENTRIES:
                    break
                victim, forced = self._choose_victim(row, group.stream, hit_banks | chosen, released, over_quota)
                if victim is None:
                    break
                old = self.ways.get(row, [None] * WAYS)[victim]
                dirty = old is not None and old.dirty != 0
                if dirty and (dirty_victim or booking[victim].whole or booking[victim].accesses):
                    break
                if dirty:
                    dirty_victim = True
                    booking[victim].whole = True
                chosen.add(victim)
                self._allocate(line, victim, group.stream, prefetch=False, forced=forced)
                status[line] = ("pending", victim)
                kind, bank = "pending", victim
                if first_miss is None:
                    first_miss = element.address

            if kind == "pending":
                entry = self.entries[line]
                way = self.ways[row][bank]
                if element.store:
                    if not booking[bank].free_for(row, column, True):
                        break
                    booking[bank].take(row, column, True)
                    way.data[column] = element.data & WORD_MASK
                    way.dirty |= 1 << column
                    entry.store_mask |= 1 << column
                elif entry.store_mask >> column & 1:
                    if not booking[bank].free_for(row, column, False):
                        break
                    booking[bank].take(row, column, False)
                    self._respond(element.tag, way.data[column], index, i)
                else:
                    if entry.loads.get(column) and self._overflow_rows() >= OVERFLOW_TAGS:
                        break
                    entry.loads.setdefault(column, []).append((element.tag, index, i))
                self._count("MERGE_COUNT")
            else:
                way = self.ways[row][bank]
                if not booking[bank].free_for(row, column, element.store):
                    break
                booking[bank].take(row, column, element.store)
                if element.store:
                    way.data[column] = element.data & WORD_MASK
                    way.dirty |= 1 << column
                else:
                    self._respond(element.tag, way.data[column], index, i)
                self._count("HIT_COUNT")

            self.served.add((index, i))
            served.append(i)
        return served, first_miss

    def _overflow_rows(self):
        return sum(max(0, len(tags) - 1) for entry in self.entries.values() for tags in entry.loads.values())

    def _bank_of(self, line):
        ways = self.ways.get(set_of(line))
        if ways is None:
            return None
        for bank, way in enumerate(ways):
            if way is not None and way.line == line and not way.pending:
                return bank
        return None

    def _choose_victim(self, row, stream, excluded, released, over_quota, allow_forced=True):
        ways = self.ways.setdefault(row, [None] * WAYS)
        open_banks = [bank for bank in range(WAYS) if bank not in excluded and (ways[bank] is None or not ways[bank].pending)]
        for bank in open_banks:
            if ways[bank] is None:
                return bank, False
        for bank in open_banks:
            if released[ways[bank].stream]:
                return bank, False
        if over_quota[stream]:
            for bank in open_banks:
                if ways[bank].stream == stream:
                    return bank, False
        if allow_forced and open_banks:
            return open_banks[0], True
        return None, False

    def _allocate(self, line, bank, stream, prefetch, forced):
        row = set_of(line)
        ways = self.ways.setdefault(row, [None] * WAYS)
        old = ways[bank]
        if old is not None:
            self.lines_held[old.stream] -= 1
            if forced:
                self._count("FORCED_EVICTION_COUNT")
            if old.dirty:
                data = tuple(old.data[c] if old.dirty >> c & 1 else None for c in range(COLUMNS))
                self.outcome.memory_trace.append(Writeback(old.line, old.dirty, data))
                memory = self._memory_line(old.line)
                for c in range(COLUMNS):
                    if old.dirty >> c & 1:
                        memory[c] = old.data[c]
                self._count("WRITEBACK_COUNT")
        ways[bank] = Way(line, stream, pending=True)
        self.lines_held[stream] += 1
        self.outcome.memory_trace.append(Read(line))
        self.entries[line] = Entry(line, bank, stream, prefetch, tuple(self._memory_line(line)))
        if prefetch:
            self.outcome.prefetch_lines.add(line)
        else:
            self._count("MISS_COUNT")

    # fills

    def _fill(self, line):
        if self.core_in_reset:
            raise ValueError("fill sent while the core side is in reset")
        entry = self.entries.pop(line, None)
        if entry is None:
            raise ValueError(f"fill for line {line:#x}, which has no request outstanding")
        way = self.ways[set_of(line)][entry.bank]
        for column in range(COLUMNS):
            if not entry.store_mask >> column & 1:
                way.data[column] = entry.fill_data[column]
        for column, tags in entry.loads.items():
            for tag, index, element_index in tags:
                self._respond(tag, entry.fill_data[column], index, element_index)
        way.pending = False
        self._count("FILL_COUNT")

    # prefetch revision: the lines after a demand miss, in the stride's direction

    def prefetch_targets(self, stream, address):
        length = self.prefetch_length[stream]
        stride = self.prefetch_stride[stream]
        if stride >= 1 << 23:
            stride -= 1 << 24
        # the reach counts from the missing line's base address, so the element's column
        # adds nothing, and a negative product rounds down as the design's arithmetic shift does
        reach = (length * stride) >> 6
        start = line_of(address)
        step = 1 if reach > 0 else -1
        count = min(PREFETCH_QUEUE_DEPTH, abs(reach))
        return [(start + step * k) & LINE_MASK for k in range(1, count + 1)]

    def _prefetch(self, stream, address):
        if not self.prefetch or not self.prefetch_enable >> stream & 1:
            return
        released = list(self.released)
        over_quota = [self.lines_held[s] >= self.quota[s] for s in range(STREAMS)]
        for line in self.prefetch_targets(stream, address):
            if line in self.entries or self._bank_of(line) is not None:
                continue
            if len(self.entries) >= MISS_ENTRIES:
                continue
            victim, _ = self._choose_victim(set_of(line), stream, set(), released, over_quota, allow_forced=False)
            if victim is None:
                continue
            self._allocate(line, victim, stream, prefetch=True, forced=False)


def run(events, prefetch=False, memory=None):
    return ReferenceModel(prefetch=prefetch, memory=memory).run(events)


# memory traffic of a run with any timing

def check_memory_trace(outcome, trace, prefetch=False):
    # trace items are ("read", cycle, line) and ("writeback", cycle, line, mask, data)
    violations = []
    reads = {}
    writebacks = {}
    for item in trace:
        if item[0] == "read":
            reads.setdefault(item[2], []).append(item[1])
        elif item[0] == "writeback":
            writebacks.setdefault(item[2], []).append((item[1], item[3], tuple(item[4])))
        else:
            violations.append(f"unknown trace item {item!r}")

    for line in sorted(outcome.lines_accessed):
        if line not in reads:
            violations.append(f"line {line:#x} was accessed but never read")
    if not prefetch:
        for line in sorted(set(reads) - outcome.lines_accessed):
            violations.append(f"line {line:#x} was read but never accessed")

    for line in sorted(set(reads) | set(writebacks)):
        read_cycles = sorted(reads.get(line, []))
        line_writebacks = sorted(writebacks.get(line, []), key=lambda item: item[0])
        violations += _check_line(line, read_cycles, line_writebacks, outcome.stores.get(line, []))
    return violations


def _check_line(line, read_cycles, line_writebacks, stores):
    violations = []
    events = [(cycle, 1, "read", None) for cycle in read_cycles]
    events += [(item[0], 0, "writeback", item) for item in line_writebacks]
    events.sort(key=lambda item: (item[0], item[1]))

    # residencies: each read opens one, its writeback (if any) closes it
    residencies = []
    for cycle, _, kind, item in events:
        if kind == "read":
            if residencies and residencies[-1]["writeback"] is not None and residencies[-1]["writeback"][0] == cycle:
                violations.append(f"line {line:#x} read in the cycle of its writeback ({cycle})")
            residencies.append({"read": cycle, "writeback": None})
        else:
            if not residencies:
                violations.append(f"line {line:#x} written back at cycle {cycle} before any read")
                residencies.append({"read": None, "writeback": item})
            elif residencies[-1]["writeback"] is not None:
                violations.append(f"line {line:#x} written back twice at cycles "
                                  f"{residencies[-1]['writeback'][0]} and {cycle} without a read between")
            else:
                residencies[-1]["writeback"] = item
    if violations:
        return violations
    if not residencies:
        return violations

    # the stores of the line split, in order, over its residencies
    count = len(stores)
    reachable = {0}
    for position, residency in enumerate(residencies):
        last = position == len(residencies) - 1
        following = set()
        for start in reachable:
            for end in range(start, count + 1):
                if _residency_matches(residency, stores[start:end], last):
                    following.add(end)
        reachable = following
        if not reachable:
            break
    if count not in reachable:
        violations.append(f"line {line:#x}: no split of its {count} stores over its "
                          f"{len(residencies)} residencies matches the writebacks")
    return violations


def _residency_matches(residency, stores, last):
    writeback = residency["writeback"]
    if writeback is None:
        return last or not stores
    cycle, mask, data = writeback
    expected_mask = 0
    latest = {}
    for store in stores:
        if store.cycle is not None and store.cycle >= cycle:
            return False
        expected_mask |= 1 << store.column
        latest[store.column] = store.data
    if mask != expected_mask:
        return False
    return all(data[column] == value for column, value in latest.items())

