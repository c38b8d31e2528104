#!/usr/bin/env python3
import unittest

from vdb_reference import (
    CoreReset,
    Element,
    ERROR,
    FabricReset,
    Fill,
    FillAll,
    Group,
    Read,
    RegisterRead,
    RegisterWrite,
    Release,
    UnknownFill,
    Writeback,
    check_memory_trace,
    run,
)


def memory(line, column):
    return (line << 8) | column


def address(line, column):
    return (line << 6) | (column << 3)


def load(line, column, tag):
    return Element(address(line, column), tag=tag)


def store(line, column, data):
    return Element(address(line, column), store=True, data=data)


def group(stream, *elements, cycle=None):
    return Group(stream, tuple(elements), cycle)


def model(events, prefetch=False):
    return run(events, prefetch=prefetch, memory=memory)


# lines 0x105, 0x205, 0x305, 0x405 and 0x505 all fall in set 5
def in_set(row, index):
    return (index << 8) | row


class Ordering(unittest.TestCase):
    def test_two_elements_on_one_line(self):
        outcome = model([group(0, load(0x12, 1, 1), load(0x12, 5, 2)), FillAll()])
        self.assertEqual(outcome.reads(), [0x12])
        self.assertEqual(outcome.response_data(), {1: 0x1201, 2: 0x1205})
        self.assertEqual(outcome.registers["MISS_COUNT"], 1)
        self.assertEqual(outcome.registers["MERGE_COUNT"], 2)
        self.assertEqual(outcome.registers["HIT_COUNT"], 0)
        self.assertEqual(outcome.registers["FILL_COUNT"], 1)
        self.assertEqual(outcome.elements_accepted, 2)

    def test_one_column_of_one_bank_on_two_lines(self):
        # 0x101 and 0x102 both take bank 0 of their sets
        outcome = model([
            group(0, load(0x101, 3, 1), load(0x102, 3, 2)),
            FillAll(),
            group(0, store(0x101, 3, 0xAA), load(0x102, 3, 3)),
            group(0, load(0x101, 3, 4)),
        ])
        self.assertEqual(outcome.response_data(), {1: 0x10103, 2: 0x10203, 3: 0x10203, 4: 0xAA})
        self.assertEqual(outcome.registers["HIT_COUNT"], 3)

    def test_store_then_load_of_one_element(self):
        outcome = model([group(0, store(0x40, 0, 7), load(0x40, 0, 1))])
        self.assertEqual(outcome.response_data(), {1: 7})
        self.assertEqual(outcome.registers["MERGE_COUNT"], 2)
        self.assertEqual(outcome.registers["MISS_COUNT"], 1)

    def test_load_then_store_of_one_element(self):
        outcome = model([
            group(0, load(0x40, 0, 1), store(0x40, 0, 7)),
            FillAll(),
            group(0, load(0x40, 0, 2), load(0x40, 1, 3)),
        ])
        self.assertEqual(outcome.response_data(), {1: 0x4000, 2: 7, 3: 0x4001})

    def test_two_stores_to_one_element(self):
        lines = [in_set(5, index) for index in range(1, 6)]
        events = [group(0, store(lines[0], 2, 1), store(lines[0], 2, 2)), FillAll()]
        events += [group(0, load(line, 0, 10 + n)) for n, line in enumerate(lines[1:4])]
        events += [FillAll(), group(0, load(lines[4], 0, 20)), FillAll()]
        outcome = model(events)
        self.assertIn(Writeback(lines[0], 0b100, (None, None, 2, None, None, None, None, None)), outcome.memory_trace)

    def test_victim_read_keeps_the_stored_element(self):
        lines = [in_set(5, index) for index in range(1, 6)]
        events = [group(0, load(line, 0, n)) for n, line in enumerate(lines[:4])]
        events += [FillAll(), group(0, store(lines[0], 1, 0x55)), group(0, load(lines[4], 0, 9)), FillAll()]
        outcome = model(events)
        self.assertEqual(outcome.writebacks(), [Writeback(lines[0], 0b10, (None, 0x55) + (None,) * 6)])
        self.assertEqual(outcome.registers["FORCED_EVICTION_COUNT"], 1)
        self.assertEqual(outcome.registers["WRITEBACK_COUNT"], 1)

    def test_miss_on_a_line_in_the_writeback_buffer(self):
        lines = [in_set(5, index) for index in range(1, 6)]
        events = [group(0, load(line, 0, n)) for n, line in enumerate(lines[:4])]
        events += [FillAll(), group(0, store(lines[0], 1, 0x55)), group(0, load(lines[4], 0, 9)), FillAll()]
        events += [group(0, load(lines[0], 1, 10)), FillAll()]
        outcome = model(events)
        trace = outcome.memory_trace
        writeback = trace.index(Writeback(lines[0], 0b10, (None, 0x55) + (None,) * 6))
        reread = len(trace) - 1 - trace[::-1].index(Read(lines[0]))
        self.assertLess(writeback, reread)
        self.assertEqual(outcome.response_data()[10], 0x55)
        # the re-read evicts line 0x505 from bank 0, which is clean
        self.assertEqual(trace[-1], Read(lines[0]))
        self.assertEqual(outcome.registers["WRITEBACK_COUNT"], 1)
        self.assertEqual(outcome.registers["FORCED_EVICTION_COUNT"], 2)

    def test_two_loads_wait_on_one_element(self):
        outcome = model([group(0, load(0x77, 4, 1)), group(0, load(0x77, 4, 2)), Fill(0x77)])
        self.assertEqual(outcome.response_data(), {1: 0x7704, 2: 0x7704})
        self.assertEqual(outcome.registers["MERGE_COUNT"], 2)
        self.assertEqual(outcome.reads(), [0x77])

    def test_store_to_a_pending_line(self):
        outcome = model([
            group(0, load(0x88, 0, 1)),
            group(0, store(0x88, 0, 9)),
            group(0, load(0x88, 0, 2)),
            Fill(0x88),
            group(0, load(0x88, 0, 3), load(0x88, 1, 4)),
        ])
        self.assertEqual(outcome.response_data(), {1: 0x8800, 2: 9, 3: 9, 4: 0x8801})
        self.assertEqual(outcome.registers["HIT_COUNT"], 2)
        self.assertEqual(outcome.registers["MERGE_COUNT"], 3)

    def test_release_while_lines_are_pending(self):
        lines = [in_set(7, index) for index in range(1, 7)]
        events = [group(1, load(lines[0], 0, 1))]
        events += [group(0, load(line, 0, 2 + n)) for n, line in enumerate(lines[1:4])]
        events += [Fill(line) for line in lines[1:4]]
        events += [Release(1), group(0, load(lines[4], 0, 6))]
        outcome = model(events)
        self.assertEqual(outcome.registers["FORCED_EVICTION_COUNT"], 1)
        self.assertEqual(outcome.registers["STREAM_STATUS[1]"], (1 << 16) | 1)

        events += [FillAll(), group(0, load(lines[5], 0, 7)), FillAll()]
        outcome = model(events)
        self.assertEqual(outcome.registers["FORCED_EVICTION_COUNT"], 1)
        self.assertEqual(outcome.registers["STREAM_STATUS[1]"], 1 << 16)
        self.assertEqual(outcome.registers["STREAM_STATUS[0]"], 4)

    def test_timing_free_registers(self):
        fields = model([RegisterWrite(0x104, 12), Release(2), UnknownFill(3)]).timing_free_registers()
        self.assertEqual(fields["QUOTA[1]"], (0x7FF, 12))
        self.assertEqual(fields["STREAM_STATUS[2]"], (1 << 16, 1 << 16))
        self.assertEqual(fields["DROPPED_FILL_COUNT"], (0xFFFFFFFF, 1))

    def test_request_clears_the_released_flag(self):
        outcome = model([Release(3), RegisterRead(0x14C), group(3, load(0x30, 0, 1)), RegisterRead(0x14C)])
        self.assertEqual(outcome.register_accesses, [(0x14C, 1 << 16), (0x14C, 1)])

    def test_fill_with_an_unknown_identifier(self):
        outcome = model([UnknownFill(17), group(0, load(0x30, 0, 1)), FillAll()])
        self.assertEqual(outcome.registers["DROPPED_FILL_COUNT"], 1)
        self.assertEqual(outcome.registers["FILL_COUNT"], 1)
        self.assertEqual(outcome.response_data(), {1: 0x3000})

    def test_quota_takes_the_stream_own_line(self):
        lines = [in_set(9, index) for index in range(1, 6)]
        events = [RegisterWrite(0x100, 1)]
        events += [group(2, load(line, 0, n)) for n, line in enumerate(lines[:3])]
        events += [group(0, load(lines[3], 0, 3)), FillAll()]
        events += [RegisterRead(0x140), group(0, load(lines[4], 0, 4)), FillAll()]
        outcome = model(events)
        self.assertEqual(outcome.register_accesses[1], (0x140, (1 << 17) | 1))
        self.assertEqual(outcome.registers["FORCED_EVICTION_COUNT"], 0)
        self.assertEqual(outcome.registers["STREAM_STATUS[2]"], 3)


class Registers(unittest.TestCase):
    def test_reset_values(self):
        registers = model([]).registers
        self.assertEqual(registers["ID"], 0x56444201)
        self.assertEqual(registers["CONFIG"], 0x4A28)
        self.assertEqual(registers["QUOTA[5]"], 256)
        self.assertEqual(registers["STREAM_STATUS[5]"], 0)
        self.assertEqual(model([], prefetch=True).registers["CONFIG"], 0x4B28)

    def test_access_during_resets(self):
        outcome = model([
            CoreReset(True),
            RegisterRead(0x000),
            RegisterWrite(0x100, 5),
            CoreReset(False),
            RegisterRead(0x100),
            FabricReset(True),
            RegisterRead(0x000),
            FabricReset(False),
            RegisterRead(0x000, size=1),
        ])
        self.assertEqual(outcome.register_accesses, [
            (0x000, ERROR), (0x100, ERROR), (0x100, 256), (0x000, None), (0x000, ERROR)])

    def test_control_clears_the_counters(self):
        outcome = model([group(0, load(0x30, 0, 1)), FillAll(), RegisterWrite(0x008, 1), RegisterRead(0x008)])
        self.assertEqual(outcome.registers["MISS_COUNT"], 0)
        self.assertEqual(outcome.registers["FILL_COUNT"], 0)
        self.assertEqual(outcome.register_accesses[-1], (0x008, 0))

    def test_core_reset_loses_outstanding_loads(self):
        outcome = model([group(0, load(0x30, 0, 1)), CoreReset(True), CoreReset(False), RegisterRead(0x204)])
        self.assertEqual(outcome.lost_loads, [(0, 0, 1)])
        self.assertEqual(outcome.register_accesses, [(0x204, 0)])

    def test_prefetch_settings_in_each_revision(self):
        events = [RegisterWrite(0x300, 20), RegisterWrite(0x320, 64), RegisterWrite(0x340, 1),
                  group(0, load(0x1000, 0, 1)), FillAll()]
        outcome = model(events, prefetch=True)
        self.assertEqual(outcome.reads(), [0x1000] + [0x1000 + n for n in range(1, 9)])
        self.assertEqual(outcome.registers["PREFETCH_LENGTH[0]"], 19)
        self.assertEqual(outcome.registers["MISS_COUNT"], 1)
        self.assertEqual(outcome.registers["STREAM_STATUS[0]"], 9)
        outcome = model(events)
        self.assertEqual(outcome.reads(), [0x1000])
        self.assertEqual(outcome.registers["PREFETCH_LENGTH[0]"], 0)



class Prefetch(unittest.TestCase):
    def prefetched(self, line, column, length, stride):
        events = [RegisterWrite(0x300, length), RegisterWrite(0x320, stride & 0xFFFFFF), RegisterWrite(0x340, 1),
                  group(0, load(line, column, 1)), FillAll()]
        return model(events, prefetch=True).reads()[1:]

    def test_reach_counts_from_the_line_base(self):
        self.assertEqual(self.prefetched(0x1000, 7, 2, 8), [])
        self.assertEqual(self.prefetched(0x1000, 0, 2, -8), [0xFFF])
        self.assertEqual(self.prefetched(0x1000, 7, 2, -8), [0xFFF])
        self.assertEqual(self.prefetched(0x1000, 7, 3, 40), [0x1000 + 1])

    def test_reach_stops_at_eight_lines(self):
        self.assertEqual(self.prefetched(0x1000, 3, 101, -64), [0x1000 - n for n in range(1, 9)])

    def test_lines_wrap_at_the_ends_of_the_address_space(self):
        last = (1 << 34) - 1
        self.assertEqual(self.prefetched(0, 0, 3, -64), [last, last - 1])
        self.assertEqual(self.prefetched(last, 5, 3, 64), [0, 1])

class MemoryTrace(unittest.TestCase):
    def setUp(self):
        self.line = in_set(5, 1)
        self.outcome = model([
            group(0, store(self.line, 1, 0x55), cycle=3),
            group(0, store(self.line, 1, 0x66), cycle=4),
        ])
        self.data = (0, 0x66, 0, 0, 0, 0, 0, 0)

    def test_writeback_then_reread(self):
        trace = [("read", 6, self.line), ("writeback", 40, self.line, 0b10, self.data), ("read", 41, self.line)]
        self.assertEqual(check_memory_trace(self.outcome, trace), [])

    def test_reread_in_the_cycle_of_the_writeback(self):
        trace = [("read", 6, self.line), ("writeback", 40, self.line, 0b10, self.data), ("read", 40, self.line)]
        self.assertEqual(len(check_memory_trace(self.outcome, trace)), 1)

    def test_writeback_with_a_wrong_mask(self):
        trace = [("read", 6, self.line), ("writeback", 40, self.line, 0b11, self.data), ("read", 41, self.line)]
        self.assertEqual(len(check_memory_trace(self.outcome, trace)), 1)

    def test_writeback_with_stale_data(self):
        stale = (0, 0x55, 0, 0, 0, 0, 0, 0)
        trace = [("read", 6, self.line), ("writeback", 40, self.line, 0b10, stale)]
        self.assertEqual(len(check_memory_trace(self.outcome, trace)), 1)

    def test_stores_split_over_two_residencies(self):
        first = (0, 0x55, 0, 0, 0, 0, 0, 0)
        trace = [("read", 6, self.line), ("writeback", 4, self.line, 0b10, first)]
        self.assertEqual(len(check_memory_trace(self.outcome, trace)), 1)
        trace = [("read", 2, self.line), ("writeback", 4, self.line, 0b10, first),
                 ("read", 5, self.line), ("writeback", 9, self.line, 0b10, self.data)]
        self.assertEqual(check_memory_trace(self.outcome, trace), [])

    def test_line_never_read(self):
        self.assertEqual(len(check_memory_trace(self.outcome, [])), 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
