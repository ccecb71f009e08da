import os
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tdu_model as model
from tdu_model import make_record

BASE = 0x00001000


# IMAGE ENTRIES

def near(kind, offset, size=2):
    return (kind << 13) | (0x1000 if size == 4 else 0) | (offset & 0xFFF)


def branch(offset, size=2):
    return near(model.BR, offset, size)


def call(offset, size=2):
    return near(model.CALL, offset, size)


def indirect(kind, size=2):
    return (kind << 13) | (0x1000 if size == 4 else 0)


def far(offset, is_call=False):
    offset &= (1 << 27) - 1
    return [(model.FAR << 13) | (0x1000 if is_call else 0) | (offset >> 16), offset & 0xFFFF]


PLAIN = 0x0000
HALT = 0xE000


def image(entries, lines=8, base=BASE, fill=PLAIN, error=(0, 0)):
    values = [fill] * (16 * lines)
    for index, value in entries.items():
        if isinstance(value, list):
            values[index:index + len(value)] = value
        else:
            values[index] = value
    data = b"".join(value.to_bytes(2, "little") for value in values)
    return model.Image(base, data, error[0], error[1])


# TRACE BYTES

def sync(address, sequence=0, depth=0):
    return bytes(7) + bytes([0x80]) + sequence.to_bytes(2, "little") + bytes([depth]) + address.to_bytes(4, "little")


def atoms(*taken):
    return bytes([0x80 | (1 << len(taken)) | sum(1 << bit for bit, value in enumerate(taken) if value)])


def target(value, size=4):
    return bytes([size]) + (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")


def words(data, closing=True):
    data = bytes(data) + (sync(0, 0xFFFF) if closing else b"")
    data += bytes(-len(data) % 16)
    return [(1, data[offset:offset + 16]) for offset in range(0, len(data), 16)]


def decode(data, memory, ctrl=1, cov_base=0, closing=True):
    return model.decode(words(data, closing), memory, ctrl, cov_base)


def start(address, sequence=0, depth=0):
    return make_record(model.START_RECORD, 0, (sequence << 8) | depth, address)


def end(branches, address, flags=0):
    return make_record(model.END_RECORD, flags, branches, address)


def ret(address, flags=0):
    return make_record(model.RET_RECORD, flags, 0, address)


def err(code, address):
    return make_record(model.ERR_RECORD, code, 0, address)


def address(index):
    return BASE + 2 * index


class ParserTest(unittest.TestCase):
    def test_atom_bytes(self):
        parsed = model.parse_segment(sync(BASE) + bytes([0x82, 0x83, 0xC0, 0xFF, 0x00, 0x8D]))
        self.assertEqual(parsed.atoms, [False, True] + [False] * 6 + [True] * 6 + [True, False, True])
        self.assertEqual(parsed.atom_bytes, [0, 1] + [2] * 6 + [3] * 6 + [4] * 3)

    def test_target_replaces_low_bytes_of_previous(self):
        parsed = model.parse_segment(sync(0x12345678) + bytes([0x01, 0xAA, 0x02, 0x34, 0x12, 0x04, 1, 2, 3, 4]))
        self.assertEqual(parsed.targets, [0x123456AA, 0x12341234, 0x04030201])

    def test_reserved_header_ends_packets(self):
        for header in (0x05, 0x7F, 0x80, 0x81):
            parsed = model.parse_segment(sync(BASE) + atoms(True) + bytes([header]) + atoms(False))
            self.assertTrue(parsed.format_error)
            self.assertEqual(parsed.atoms, [True])


class DispatcherTest(unittest.TestCase):
    def test_sync_at_any_offset_and_leading_bytes_dropped(self):
        memory = image({3: branch(-3)})
        data = bytes([0x83, 0x00, 0x01, 0x05, 0x00]) + sync(BASE) + atoms(True, False)
        result = decode(data, memory)
        self.assertEqual(result.drop_bytes, 5)
        self.assertEqual(result.segments[0].offset, 5)
        self.assertEqual(result.records, [start(BASE), end(2, address(4))])

    def test_padding_before_a_sync_stays_in_the_segment_before(self):
        memory = image({3: branch(-3)})
        data = sync(BASE) + atoms(True) + bytes(5) + sync(BASE, 1) + atoms(False)
        result = decode(data, memory)
        self.assertEqual([len(segment.data) for segment in result.segments], [21, 16])

    def test_segment_of_4096_bytes_is_not_cut(self):
        memory = image({3: branch(-3)})
        first = sync(BASE) + atoms(True)
        data = first + bytes(4096 - len(first)) + sync(BASE, 1) + atoms(False)
        result = decode(data, memory)
        self.assertEqual((result.cut_count, result.drop_bytes), (0, 0))
        self.assertEqual(len(result.segments[0].data), 4096)

    def test_segments_of_4081_bytes_then_4096_from_byte_15(self):
        memory = image({3: branch(-3)})
        data = b""
        for number in range(4):
            first = sync(BASE, number) + atoms(True, False)
            data += first + bytes(4081 - len(first))
        first = sync(BASE, 4) + atoms(True)
        data += first + bytes(4096 - len(first))
        result = decode(data, memory)
        self.assertEqual([segment.offset % 16 for segment in result.segments], [0, 1, 2, 3, 4])
        self.assertEqual([len(segment.data) for segment in result.segments], [4081] * 4 + [4096])
        data = bytes(11) + data
        result = decode(data, memory)
        self.assertEqual(result.segments[-1].offset % 16, 15)
        self.assertEqual((result.drop_bytes, result.cut_count), (11, 0))

    def test_cut_segment_drops_its_tail(self):
        memory = image({3: branch(-3), 8: indirect(model.JMPI)})
        first = sync(BASE) + atoms(True, False)
        tail = atoms(True) + target(BASE + 0x40)
        data = first + bytes(4095 - len(first)) + tail + bytes(100) + sync(BASE, 1) + atoms(False)
        result = decode(data, memory)
        self.assertEqual(result.cut_count, 1)
        self.assertEqual(result.drop_bytes, len(tail) + 100 - 1)
        # the target packet was cut off, so the walk ends at the indirect branch's block
        self.assertEqual(result.records[:2], [start(BASE), end(2, address(4), flags=1)])

    def test_missing_target_in_a_whole_segment_is_a_format_error(self):
        memory = image({3: indirect(model.JMPI)})
        result = decode(sync(BASE) + atoms(True), memory)
        self.assertEqual(result.records, [start(BASE), err(3, BASE), end(0, BASE, flags=2)])

    def test_last_sync_opens_a_segment_that_never_closes(self):
        memory = image({3: branch(-3)})
        result = decode(sync(BASE) + atoms(True), memory, closing=False)
        self.assertEqual(result.segments, [])


class WalkerTest(unittest.TestCase):
    def test_loop(self):
        memory = image({3: branch(-3)})
        result = decode(sync(BASE, 7, 2) + atoms(True, True, False), memory)
        self.assertEqual(result.records, [start(BASE, 7, 2), end(3, address(4))])

    def test_call_and_compressed_return(self):
        memory = image({2: call(14, size=4), 6: branch(-6), 16: PLAIN, 17: indirect(model.RET)})
        data = sync(BASE) + atoms(True, True, False)
        result = decode(data, memory)
        self.assertEqual(result.records, [
            start(BASE),
            make_record(model.CALL_RECORD, 0, 0, address(4)),
            ret(address(4)),
            end(3, address(7)),
        ])

    def test_indirect_call_gives_call_then_ind(self):
        memory = image({1: indirect(model.CALLI, size=4), 20: indirect(model.RET)})
        data = sync(BASE) + atoms(True) + target(address(20), 1) + atoms(True)
        result = decode(data, memory)
        self.assertEqual(result.records, [
            start(BASE),
            make_record(model.CALL_RECORD, 1, 0, address(3)),
            make_record(model.IND_RECORD, 1, 0, address(20)),
            ret(address(3)),
            end(2, address(3)),
        ])

    def test_not_taken_return_and_indirect_make_no_record(self):
        memory = image({1: indirect(model.RET), 2: indirect(model.JMPI), 5: branch(-5)})
        result = decode(sync(BASE) + atoms(False, False, True), memory)
        self.assertEqual(result.records, [start(BASE), end(3, BASE)])

    def test_ninth_return_after_sync_comes_from_a_packet(self):
        # the call at entry 1 calls entry 0 nine times, then nine returns go to entry 3
        memory = image({1: call(-1, size=4), 3: indirect(model.RET)}, lines=4)
        data = sync(BASE, 0, 5) + atoms(True, True, True, True, True, True) + atoms(True, True, True)
        data += atoms(False) + atoms(True, True, True, True, True, True) + atoms(True, True, True)
        data += target(address(3), 1)
        result = decode(data, memory)
        calls = [make_record(model.CALL_RECORD, 0, 0, address(3))] * 9
        returns = [ret(address(3))] * 8 + [ret(address(3), flags=1 | (model.RESOLVED << 1))]
        self.assertEqual(result.records, [start(BASE, 0, 5)] + calls + returns + [end(19, address(3))])

    def test_block_across_two_lines(self):
        # PC at entry 14, next branch at entry 1 of the next line
        memory = image({13: branch(1), 17: branch(-3)})
        result = decode(sync(address(12)) + atoms(True, True, True, False), memory)
        self.assertEqual(result.records, [start(address(12)), end(4, address(18))])
        self.assertEqual(result.line_hits, 4)

    def test_far_branch_across_a_line_end(self):
        memory = image({15: far(0x100, is_call=True), 0x10F: indirect(model.RET)}, lines=20)
        result = decode(sync(address(14)) + atoms(True, True), memory)
        self.assertEqual(result.records, [
            start(address(14)),
            make_record(model.CALL_RECORD, 0, 0, address(17)),
            ret(address(17)),
            end(2, address(17)),
        ])

    def test_halt_is_a_format_error(self):
        memory = image({3: branch(-3), 6: HALT, 9: branch(-3)})
        result = decode(sync(BASE) + atoms(True, False, True), memory)
        self.assertEqual(result.records, [start(BASE), err(3, address(6)), end(2, address(6), flags=2)])

    def test_reserved_header_stops_after_the_atoms_before_it(self):
        memory = image({3: branch(-3)})
        result = decode(sync(BASE) + atoms(True, False) + bytes([0x81]) + atoms(True), memory)
        self.assertEqual(result.records, [start(BASE), err(3, address(4)), end(2, address(4), flags=2)])

    def test_64_lines_without_a_branch(self):
        memory = image({1: branch(15), 16 + 64 * 16: branch(0)}, lines=66)
        result = decode(sync(BASE) + atoms(True, True), memory)
        line = (BASE >> 5) + 1
        self.assertEqual(result.records, [start(BASE), err(2, (line + 64) * 32), end(1, (line + 64) * 32, flags=2)])

    def test_branch_in_the_64th_line_is_found(self):
        memory = image({1: branch(15), 16 + 63 * 16 + 15: branch(0)}, lines=66)
        result = decode(sync(BASE) + atoms(True, False), memory)
        self.assertEqual(result.records, [start(BASE), end(2, address(16 + 63 * 16 + 16))])

    def test_fill_error_only_where_the_path_enters(self):
        # line 1 fails: the loop in line 0 never enters it, the jump in the next segment does
        error = (BASE + 32, BASE + 64)
        memory = image({3: branch(-3), 6: branch(12)}, error=error)
        data = sync(BASE) + atoms(True, True, False, False) + sync(BASE, 1) + atoms(False, True, True)
        result = decode(data, memory)
        self.assertEqual(result.records, [
            start(BASE), end(4, address(7)),
            start(BASE, 1), err(1, address(18)), end(2, address(18), flags=2),
        ])
        self.assertEqual(result.failing_lines_entered, 1)

    def test_fall_through_into_a_failing_line(self):
        memory = image({3: branch(-3)}, lines=1)
        result = decode(sync(BASE) + atoms(False, True), memory)
        self.assertEqual(result.records, [start(BASE), err(1, BASE + 32), end(1, BASE + 32, flags=2)])

    def test_walk_that_ends_at_a_failing_line_ends_normally(self):
        memory = image({3: branch(0x20)}, lines=2)
        result = decode(sync(BASE) + atoms(True), memory)
        self.assertEqual(result.records, [start(BASE), end(1, address(0x23))])

    def test_line_history_counts_four_lines(self):
        memory = image({0: branch(16), 16: branch(16), 32: branch(16), 48: branch(16), 64: branch(-64)}, lines=5)
        result = decode(sync(BASE) + atoms(True, True, True, True, True), memory)
        self.assertEqual(result.line_hits, 0)
        result = decode(sync(BASE) + atoms(True, True, True, True, True, True, True), memory)
        self.assertEqual(result.line_hits, 0)
        memory = image({0: branch(16), 16: branch(16), 32: branch(16), 48: branch(-48)}, lines=4)
        result = decode(sync(BASE) + atoms(True, True, True, True, True, True), memory)
        self.assertEqual(result.line_hits, 3)

    def test_late_target_packet_is_counted(self):
        memory = image({1: indirect(model.JMPI), 3: branch(-3)})
        allowed = sync(BASE) + atoms(True) + atoms(False) + target(BASE, 1) + atoms(False)
        late = sync(BASE) + atoms(True) + atoms(False) + atoms(False) + target(BASE, 1)
        self.assertEqual(decode(allowed, memory).late_targets, 0)
        self.assertEqual(decode(late, memory).late_targets, 1)


class CoverageTest(unittest.TestCase):
    def test_slice_word_and_bit(self):
        base = 0x00010000
        memory = image({0x163: branch(-3)}, lines=32, base=base)
        result = decode(sync(base + 0x2C0) + atoms(True, False), memory, ctrl=3, cov_base=base | 0x1234)
        self.assertEqual(result.coverage[128 * 3 + 1], (1 << 6) | (1 << 7))
        self.assertEqual(sum(1 for word in result.coverage if word), 1)

    def test_window_excludes_branches_below_base(self):
        memory = image({3: branch(-3)})
        result = decode(sync(BASE) + atoms(True, False), memory, ctrl=3, cov_base=0x00010000)
        self.assertEqual(result.coverage, [0] * 1024)
        result = decode(sync(BASE) + atoms(True, False), memory, ctrl=1, cov_base=0)
        self.assertEqual(result.coverage, [0] * 1024)


class MergeTest(unittest.TestCase):
    memory = image({1: call(20, size=4), 3: branch(-3), 21: indirect(model.RET), 23: branch(-2)}, lines=4)

    def test_cross_return_resolved(self):
        data = sync(BASE) + atoms(True) + sync(address(21), 1, 1) + atoms(True) + target(address(3), 1)
        result = decode(data, self.memory)
        self.assertEqual(result.records[-2], ret(address(3), flags=1 | (model.RESOLVED << 1)))

    def test_cross_return_mismatch(self):
        data = sync(BASE) + atoms(True) + sync(address(21), 1, 1) + atoms(True) + target(address(8), 1)
        result = decode(data, self.memory)
        self.assertEqual(result.records[-2], ret(address(8), flags=1 | (model.MISMATCH << 1)))

    def test_cross_return_with_empty_stack(self):
        data = sync(address(21), 0, 1) + atoms(True) + target(address(3), 1)
        result = decode(data, self.memory)
        self.assertEqual(result.records[1], ret(address(3), flags=1 | (model.UNRESOLVED << 1)))

    def test_depth_mismatch(self):
        data = sync(BASE) + atoms(True) + sync(address(21), 1, 3) + atoms(True) + target(address(3), 1)
        result = decode(data, self.memory)
        self.assertEqual(result.records[3:6], [
            start(address(21), 1, 3),
            err(model.DEPTH_MISMATCH, 0),
            ret(address(3), flags=1 | (model.UNRESOLVED << 1)),
        ])

    def test_no_depth_check_after_an_error(self):
        data = sync(BASE) + atoms(True) + bytes([0x05]) + sync(address(21), 1, 3) + atoms(True)
        data += target(address(3), 1)
        result = decode(data, self.memory)
        self.assertEqual(result.records[4:7], [
            start(address(21), 1, 3),
            ret(address(3), flags=1 | (model.UNRESOLVED << 1)),
            end(1, address(3)),
        ])

    def test_loss_marks_entries_unknown(self):
        segments = [sync(BASE, 0, 0) + atoms(True), sync(address(4), 1, 1) + atoms(False),
                    sync(address(21), 2, 1) + atoms(True) + target(address(3), 1)]
        walks = [model.walk_segment(model.parse_segment(data), self.memory, False,
                                    model.Coverage(False, 0)) for data in segments]
        lossless = model.merge_stream(walks)[0]
        lossy = model.merge_stream(walks, {1})[0]
        self.assertEqual(lossless[-2], ret(address(3), flags=1 | (model.RESOLVED << 1)))
        self.assertIn(make_record(model.LOSS_RECORD, 0, 1, 0), lossy)
        self.assertEqual(lossy[-2], ret(address(3), flags=1 | (model.UNRESOLVED << 1)))
        self.assertEqual(model.merge_stream(walks, {0, 1})[0][0], make_record(model.LOSS_RECORD, 0, 2, 0))

    def walks(self, segments):
        return [model.walk_segment(model.parse_segment(data), self.memory, False, model.Coverage(False, 0))
                for data in segments]

    def test_dropped_segment_marks_entries_unknown(self):
        walks = self.walks([sync(BASE, 0, 0) + atoms(True), sync(address(4), 1, 1) + atoms(False),
                            sync(address(21), 2, 3) + atoms(True) + target(address(3), 1)])
        records = model.merge_stream(walks, dropped={1})[0]
        self.assertEqual(records[3:], [
            start(address(21), 2, 3),
            ret(address(3), flags=1 | (model.UNRESOLVED << 1)),
            end(1, address(3)),
        ])
        self.assertNotIn(err(model.DEPTH_MISMATCH, 0), model.merge_stream(walks, dropped={1})[0])
        self.assertIn(err(model.DEPTH_MISMATCH, 0), model.merge_stream(walks)[0])

    def test_losses_around_a_dropped_segment_share_one_record(self):
        walks = self.walks([sync(BASE, 0, 0) + atoms(True), sync(address(4), 1, 1) + atoms(False),
                            sync(address(4), 2, 1), sync(address(4), 3, 1), sync(address(4), 4, 1)])
        records = model.merge_stream(walks, lost={1, 3}, dropped={2})[0]
        losses = [record for record in records if record >> 60 == model.LOSS_RECORD]
        self.assertEqual(losses, [make_record(model.LOSS_RECORD, 0, 2, 0)])
        self.assertEqual(records[3], losses[0])

    def test_loss_count_takes_24_bits_and_saturates(self):
        merge = model.MergeUnit()
        merge.lost(65601)
        merge.lost(1 << 24)
        self.assertEqual(merge.output, [make_record(model.LOSS_RECORD, 0, 65601, 0),
                                        make_record(model.LOSS_RECORD, 0, 0xFFFFFF, 0)])

    def test_stack_keeps_sixteen(self):
        memory = image({1: call(-1, size=4), 3: indirect(model.RET)}, lines=2)
        data = sync(BASE) + atoms(*[True] * 6) * 3 + sync(address(3), 1, 18)
        data += (atoms(*[True] * 6) + target(address(3), 1) * 6) * 3
        result = decode(data, memory)
        returns = [record for record in result.records if record >> 60 == model.RET_RECORD]
        self.assertEqual(returns, [ret(address(3), flags=1 | (model.RESOLVED << 1))] * 16
                         + [ret(address(3), flags=1 | (model.UNRESOLVED << 1))] * 2)


class LossTest(unittest.TestCase):
    def test_fastest_timing_loss(self):
        memory = image({3: branch(-3)})
        segments = b""
        for number in range(8):
            segments += sync(BASE, number) + atoms(*[True] * 6) * 120 + atoms(False)
        segments += sync(BASE, 8) + atoms(False) + bytes(16)
        result = decode(segments, memory)
        self.assertEqual(result.lost, {8})
        self.assertEqual(result.lossy_records[-1], make_record(model.LOSS_RECORD, 0, 1, 0))


class WalkCostTest(unittest.TestCase):
    def test_first_far_of_a_half_costs_one_cycle_and_others_two(self):
        # a call, then far branches at entries 2, 4 and 7, none taken
        memory = image({0: call(16, size=4), 2: far(2), 4: far(2), 7: far(16)}, lines=4)
        result = decode(sync(BASE) + atoms(False, False, False, False), memory)
        self.assertEqual(result.walks[0].branches, 4)
        self.assertEqual(result.walks[0].cycles, 6)

    def test_block_across_three_lines_is_long(self):
        memory = image({0: branch(1), 40: branch(-40)}, lines=4)
        result = decode(sync(BASE) + atoms(True, True), memory)
        self.assertEqual(result.walks[0].long_blocks, 1)

    def test_timed_segment_needs_a_record_from_its_first_branch(self):
        folder = tempfile.mkdtemp()
        try:
            memory = image({0: call(2, size=4), 2: branch(-1)})
            data = words(sync(BASE) + atoms(True, True, True, True))
            model.write_case(folder, memory, data, 3, BASE, timed={0})
            self.assertEqual(model.read_hex(os.path.join(folder, "timing.hex")), ["00000004"])
            self.assertEqual(model.check_case(folder)[1], [])
            memory = image({0: branch(2, size=4), 2: branch(-1)})
            with self.assertRaises(ValueError):
                model.write_case(folder, memory, data, 3, BASE, timed={0})
        finally:
            shutil.rmtree(folder)


class CaseFileTest(unittest.TestCase):
    def test_corrupted_case_fails(self):
        folder = tempfile.mkdtemp()
        try:
            memory = image({3: branch(-3)})
            model.write_case(folder, memory, words(sync(BASE) + atoms(True, False)), 3, BASE)
            self.assertEqual(model.check_case(folder)[1], [])
            path = os.path.join(folder, "expect.hex")
            lines = model.read_hex(path)
            lines[1] = lines[1][:-1] + "9"
            model.write_hex(path, lines)
            problems = model.check_case(folder)[1]
            self.assertEqual(len(problems), 1)
            self.assertTrue(problems[0].startswith("expect.hex line 2"))
        finally:
            shutil.rmtree(folder)


if __name__ == "__main__":
    unittest.main()
