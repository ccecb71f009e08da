#!/usr/bin/env python3
import os
import sys
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF
WORD_BYTES = 16
LINE_BYTES = 32
SYNC_LENGTH = 15
SEGMENT_LIMIT = 4096
TILES = 8
RETURN_STACK_ENTRIES = 8
MERGE_STACK_ENTRIES = 16
BRANCH_FREE_LINES = 64
LOSS_COUNT_LIMIT = 0xFFFFFF            # the LOSS record's 24-bit count saturates
LINE_BUFFER_LINES = 4
WINDOW_BYTES = 1 << 16
COVER_LINES = 1024

# Atoms that a tile can hold ahead of its walker (queue, parser word and alignment).
# The fastest-timing loss estimate assumes no tile buffers more than this.
PARSER_SLACK_ATOMS = 512
HANDOUT_ALLOWANCE = 16                 # cycles from a sync's 0x80 to the hand-out decision, at most

# ENTRY KINDS
PLAIN, BR, CALL, JMPI, CALLI, RET, FAR, HALT = range(8)

# RECORD TYPES
START_RECORD = 1
CALL_RECORD = 2
IND_RECORD = 3
RET_RECORD = 4
END_RECORD = 5
ERR_RECORD = 6
LOSS_RECORD = 7

# ERROR CODES
FILL_ERROR = 1
NO_BRANCH = 2
FORMAT_ERROR = 3
DEPTH_MISMATCH = 4

# RETURN RESOLUTION
WITHIN = 0
RESOLVED = 1
UNRESOLVED = 2
MISMATCH = 3

RECORD_NAMES = {1: "START", 2: "CALL", 3: "IND", 4: "RET", 5: "END", 6: "ERR", 7: "LOSS"}


def make_record(kind, flags, aux, address):
    return (kind << 60) | ((flags & 0xF) << 56) | ((aux & 0xFFFFFF) << 32) | (address & MASK32)


def record_fields(value):
    return value >> 60, (value >> 56) & 0xF, (value >> 32) & 0xFFFFFF, value & MASK32


def record_text(value):
    kind, flags, aux, address = record_fields(value)
    return "%-5s flags %x aux %06x address %08x" % (RECORD_NAMES.get(kind, "?%d" % kind), flags, aux, address)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# PROGRAM IMAGE

class Image:
    def __init__(self, base, data, error_start=0, error_end=0):
        self.base = base
        self.data = bytes(data)
        self.error_start = error_start
        self.error_end = error_end

    def beat_fails(self, address):
        if self.error_start <= address < self.error_end:
            return True
        return not (self.base <= address and address + WORD_BYTES <= self.base + len(self.data))

    def line_fails(self, line):
        address = (line * LINE_BYTES) & MASK32
        return self.beat_fails(address) or self.beat_fails(address + WORD_BYTES)

    def entry(self, address):
        offset = address - self.base
        return self.data[offset] | (self.data[offset + 1] << 8)


# DISPATCHER

@dataclass
class Segment:
    index: int
    offset: int
    data: bytes
    cut: bool
    first_cycle: int
    marker_cycle: int
    last_cycle: int


@dataclass
class Split:
    segments: list
    drop_bytes: int
    cut_count: int
    open_bytes: int


def find_syncs(stream):
    starts = []
    position = stream.find(0x80, 7)
    while position >= 0:
        if stream[position - 7:position] == bytes(7):
            starts.append(position - 7)
        position = stream.find(0x80, position + 1)
    return starts


def split_stream(stream, cycles):
    starts = find_syncs(stream)
    segments = []
    drop_bytes = starts[0] if starts else len(stream)
    cut_count = 0
    open_bytes = 0
    for number, start in enumerate(starts):
        closed = number + 1 < len(starts)
        end = starts[number + 1] if closed else len(stream)
        length = end - start
        if length < SYNC_LENGTH:
            raise ValueError("sync at byte %d is followed by another within its own payload" % start)

        # The last sync opens a segment that only a cut can close.
        if not closed and length <= SEGMENT_LIMIT + 7:
            open_bytes = length
            break

        cut = length > SEGMENT_LIMIT
        if cut:
            cut_count += 1
            drop_bytes += length - SEGMENT_LIMIT
            length = SEGMENT_LIMIT
        segments.append(Segment(len(segments), start, bytes(stream[start:start + length]), cut,
                                cycles[start], cycles[start + 7], cycles[start + length - 1]))
    return Split(segments, drop_bytes, cut_count, open_bytes)


# PARSER

@dataclass
class Parsed:
    sequence: int
    depth: int
    address: int
    atoms: list = field(default_factory=list)
    atom_bytes: list = field(default_factory=list)
    targets: list = field(default_factory=list)
    target_positions: list = field(default_factory=list)
    format_error: bool = False
    truncated: bool = False


def parse_segment(data):
    parsed = Parsed(data[8] | (data[9] << 8), data[10], int.from_bytes(data[11:15], "little"))
    previous = parsed.address
    atom_byte_count = 0
    position = SYNC_LENGTH
    while position < len(data):
        header = data[position]
        if header == 0x00:
            position += 1
        elif header <= 0x04:
            if position + 1 + header > len(data):
                parsed.truncated = True
                break
            payload = int.from_bytes(data[position + 1:position + 1 + header], "little")
            keep = MASK32 ^ ((1 << (8 * header)) - 1)
            previous = (previous & keep) | payload
            parsed.targets.append(previous)
            parsed.target_positions.append(atom_byte_count)
            position += 1 + header
        elif header >= 0x82:
            bits = header & 0x7F
            stop = bits.bit_length() - 1
            for bit in range(stop):
                parsed.atoms.append(bool((bits >> bit) & 1))
                parsed.atom_bytes.append(atom_byte_count)
            atom_byte_count += 1
            position += 1
        else:
            parsed.format_error = True
            break
    return parsed


# WALKER

class Coverage:
    def __init__(self, enabled, cov_base):
        self.enabled = enabled
        self.base = cov_base & 0xFFFF0000
        self.words = [0] * COVER_LINES

    def branch(self, address, taken):
        offset = (address - self.base) & MASK32
        if not self.enabled or offset >= WINDOW_BYTES:
            return
        slice_number = (offset >> 6) & 7
        word = (offset >> 9) & 127
        entry = (offset >> 1) & 31
        self.words[128 * slice_number + word] |= 1 << (2 * entry + (0 if taken else 1))


@dataclass
class Walk:
    records: list
    branches: int = 0
    error: int = 0
    stop: int = 0
    record_branches: int = 0
    line_hits: int = 0
    failing_lines_entered: int = 0
    late_targets: int = 0
    cycles: int = 0                 # cost with every line buffered
    long_blocks: int = 0            # blocks across more than two lines
    first_record_branch: int = -1   # branch of the first record


class LineHistory:
    def __init__(self):
        self.lines = []

    def touch(self, line):
        if line in self.lines:
            self.lines.remove(line)
        self.lines.insert(0, line)
        del self.lines[LINE_BUFFER_LINES:]

    def holds(self, address):
        return (address >> 5) in self.lines


# The fill precomputes the target of the first far branch in each half line only, and never one at
# entry 7 or 15, whose second half lies in the next half line.
def far_costs_a_cycle(image, address):
    entry = (address >> 1) & 15
    if entry & 7 == 7:
        return True
    half = address & ~15 & MASK32
    for earlier in range(half, address, 2):
        if image.entry(earlier) >> 13 == FAR:
            return True
    return False


def find_branch(image, pc, history):
    address = pc
    line = address >> 5
    crossed = 0
    if image.line_fails(line):
        return FILL_ERROR, address, 0
    history.touch(line)
    while True:
        entry = image.entry(address)
        kind = entry >> 13
        if kind == HALT:
            return FORMAT_ERROR, address, 0
        if kind != PLAIN:
            return 0, address, entry
        address = (address + 2) & MASK32
        if address >> 5 != line:
            crossed += 1
            if crossed == BRANCH_FREE_LINES:
                return NO_BRANCH, address, 0
            line = address >> 5
            if image.line_fails(line):
                return FILL_ERROR, address, 0
            history.touch(line)


def walk_segment(parsed, image, cut, coverage):
    walk = Walk([make_record(START_RECORD, 0, (parsed.sequence << 8) | parsed.depth, parsed.address)])
    format_error = parsed.format_error or (parsed.truncated and not cut)
    pc = parsed.address
    stack = []
    history = LineHistory()
    atom_index = 0
    target_index = 0
    error_address = 0

    while atom_index < len(parsed.atoms):
        error, address, entry = find_branch(image, pc, history)
        if error:
            walk.error = error
            error_address = address
            break

        # walk cost and branch decode
        kind = entry >> 13
        if (address >> 5) - (pc >> 5) > 1 or address < pc:
            walk.long_blocks += 1
        walk.cycles += 1 + (kind == FAR and far_costs_a_cycle(image, address))
        size = 4 if kind == FAR or entry & 0x1000 else 2
        fall = (address + size) & MASK32
        target = None
        is_call = kind in (CALL, CALLI) or (kind == FAR and entry & 0x1000)
        if kind in (BR, CALL):
            target = (address + 2 * sign_extend(entry, 12)) & MASK32
        elif kind == FAR:
            second = (address + 2) & MASK32
            if second >> 5 != address >> 5:
                if image.line_fails(second >> 5):
                    walk.error = FILL_ERROR
                    error_address = second
                    break
                history.touch(second >> 5)
            offset = ((entry & 0x7FF) << 16) | image.entry(second)
            target = (address + 2 * sign_extend(offset, 27)) & MASK32

        # atom and target
        taken = parsed.atoms[atom_index]
        from_packet = taken and (kind in (JMPI, CALLI) or (kind == RET and not stack))
        if from_packet and target_index == len(parsed.targets):
            if format_error or not cut:
                walk.error = FORMAT_ERROR
                error_address = pc
            break
        atom_byte = parsed.atom_bytes[atom_index]
        atom_index += 1
        if from_packet:
            target = parsed.targets[target_index]
            if parsed.target_positions[target_index] > atom_byte + 2:
                walk.late_targets += 1
            target_index += 1

        # records and return stack
        if taken and walk.first_record_branch < 0 and (is_call or kind in (JMPI, CALLI, RET)):
            walk.first_record_branch = walk.branches
        if taken:
            if is_call:
                if len(stack) == RETURN_STACK_ENTRIES:
                    stack.pop(0)
                stack.append(fall)
                walk.records.append(make_record(CALL_RECORD, 1 if kind == CALLI else 0, 0, fall))
                walk.record_branches += 1
            if kind in (JMPI, CALLI):
                walk.records.append(make_record(IND_RECORD, 1 if kind == CALLI else 0, 0, target))
                walk.record_branches += kind == JMPI
            elif kind == RET:
                if not from_packet:
                    target = stack.pop()
                walk.records.append(make_record(RET_RECORD, 1 if from_packet else 0, 0, target))
                walk.record_branches += 1

        coverage.branch(address, taken)
        walk.branches += 1
        pc = target if taken else fall
        walk.line_hits += history.holds(pc)

    if walk.error == 0 and atom_index == len(parsed.atoms) and format_error:
        walk.error = FORMAT_ERROR
        error_address = pc
    walk.failing_lines_entered = int(walk.error == FILL_ERROR)
    walk.stop = error_address if walk.error else pc
    if walk.error:
        walk.records.append(make_record(ERR_RECORD, walk.error, 0, error_address))
    flags = (1 if cut else 0) | (2 if walk.error else 0)
    walk.records.append(make_record(END_RECORD, flags, walk.branches, walk.stop))
    return walk


# MERGE UNIT

class MergeUnit:
    def __init__(self):
        self.stack = []
        self.depth = 0
        self.check = False
        self.output = []

    def forget(self):
        for entry in self.stack:
            entry[1] = False

    def lost(self, count):
        self.output.append(make_record(LOSS_RECORD, 0, min(count, LOSS_COUNT_LIMIT), 0))
        self.gap()

    # A segment dropped for want of DECODE_EN or a configuration copy gives no record, but the merge
    # unit loses track of the program there as it does after a loss.
    def gap(self):
        self.forget()
        self.check = False

    def segment(self, records):
        for value in records:
            kind, flags, aux, address = record_fields(value)
            if kind == START_RECORD:
                self.output.append(value)
                depth = aux & 0xFF
                if self.check and depth != self.depth:
                    self.output.append(make_record(ERR_RECORD, DEPTH_MISMATCH, 0, 0))
                    self.forget()
                self.depth = depth
                self.check = True
            elif kind == CALL_RECORD:
                if len(self.stack) == MERGE_STACK_ENTRIES:
                    self.stack.pop(0)
                self.stack.append([address, True])
                self.depth = min(255, self.depth + 1)
                self.output.append(value)
            elif kind == RET_RECORD:
                popped = self.stack.pop() if self.stack else None
                if flags & 1:
                    if popped is None or not popped[1]:
                        flags |= UNRESOLVED << 1
                    elif popped[0] == address:
                        flags |= RESOLVED << 1
                    else:
                        flags |= MISMATCH << 1
                self.depth = max(0, self.depth - 1)
                self.output.append(make_record(kind, flags, aux, address))
            elif kind == END_RECORD:
                self.output.append(value)
                if flags & 3:
                    self.forget()
                    self.check = False
            else:
                self.output.append(value)


def merge_stream(walks, lost=(), dropped=()):
    merge = MergeUnit()
    starts = []
    pending_loss = 0
    for index, walk in enumerate(walks):
        if index in lost:
            pending_loss += 1
            continue
        # Losses on either side of a dropped segment still share one LOSS record.
        if index in dropped:
            merge.gap()
            continue
        if pending_loss:
            merge.lost(pending_loss)
            pending_loss = 0
        before = len(merge.output)
        merge.segment(walk.records)
        starts.append((before, len(merge.output) - before))
    if pending_loss:
        merge.lost(pending_loss)
    return merge.output, starts


# LOSS ESTIMATE

def certain_losses(segments, walks):
    busy_until = [-1] * TILES
    lost = set()
    for segment, walk in zip(segments, walks):
        decision = segment.marker_cycle + HANDOUT_ALLOWANCE
        free = [tile for tile in range(TILES) if busy_until[tile] < decision]
        if not free:
            lost.add(segment.index)
            continue
        busy_until[free[0]] = segment.last_cycle + max(0, walk.branches - PARSER_SLACK_ATOMS)
    return lost


# WHOLE DESIGN

@dataclass
class Result:
    segments: list
    walks: list
    records: list
    segment_records: list
    coverage: list
    drop_bytes: int
    cut_count: int
    lost: set
    lossy_records: list
    branches: int
    record_branches: int
    line_hits: int
    failing_lines_entered: int
    late_targets: int


def words_to_stream(words):
    stream = bytearray()
    cycles = []
    for cycle, (valid, data) in enumerate(words):
        if valid:
            stream += data
            cycles += [cycle] * WORD_BYTES
    return bytes(stream), cycles


def decode(words, image, ctrl, cov_base):
    stream, cycles = words_to_stream(words)
    if not ctrl & 1:
        return Result([], [], [], [], [0] * COVER_LINES, len(stream), 0, set(), [], 0, 0, 0, 0, 0)
    split = split_stream(stream, cycles)
    coverage = Coverage(bool(ctrl & 2), cov_base)
    walks = []
    for segment in split.segments:
        walks.append(walk_segment(parse_segment(segment.data), image, segment.cut, coverage))
    records, segment_records = merge_stream(walks)
    lost = certain_losses(split.segments, walks)
    lossy_records = merge_stream(walks, lost)[0] if lost else []
    return Result(split.segments, walks, records, segment_records, coverage.words, split.drop_bytes,
                  split.cut_count, lost, lossy_records,
                  sum(walk.branches for walk in walks),
                  sum(walk.record_branches for walk in walks),
                  sum(walk.line_hits for walk in walks),
                  sum(walk.failing_lines_entered for walk in walks),
                  sum(walk.late_targets for walk in walks))


def summary(result):
    lines = []
    branches = result.branches
    counts = [walk.branches for walk in result.walks]
    lines.append("segments %d, records %d, branches %d, cut %d, drop bytes %d, certain losses %d"
                 % (len(result.segments), len(result.records), branches, result.cut_count,
                    result.drop_bytes, len(result.lost)))
    if branches:
        lines.append("line-buffer hit rate %.2f%%, record-making branches %.2f%%"
                     % (100.0 * result.line_hits / branches, 100.0 * result.record_branches / branches))
    if counts:
        lines.append("branches per segment: min %d, mean %.0f, max %d"
                     % (min(counts), sum(counts) / len(counts), max(counts)))
        busy = [walk for walk in result.walks if walk.branches]
        lines.append("per segment: lowest hit rate %.2f%%, most records %d"
                     % (min(100.0 * walk.line_hits / walk.branches for walk in busy) if busy else 0,
                        max(len(walk.records) for walk in result.walks)))
    errors = [walk.error for walk in result.walks if walk.error]
    if errors:
        lines.append("segments closed by an error: %s" % ", ".join(str(code) for code in errors))
    if result.failing_lines_entered:
        lines.append("failing lines entered %d" % result.failing_lines_entered)
    if result.late_targets:
        lines.append("target packets later than the source rules allow %d" % result.late_targets)
    return "\n".join(lines)


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def write_hex(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def image_lines(data):
    return [data[offset:offset + WORD_BYTES][::-1].hex() for offset in range(0, len(data), WORD_BYTES)]


def trace_lines(words):
    return ["%d%s" % (valid, data[::-1].hex()) for valid, data in words]


def read_case(folder):
    params = [int(line, 16) for line in read_hex(os.path.join(folder, "params.hex"))]
    image_data = b"".join(bytes.fromhex(line)[::-1] for line in read_hex(os.path.join(folder, "image.hex")))
    words = [(int(line[0], 16), bytes.fromhex(line[1:])[::-1])
             for line in read_hex(os.path.join(folder, "trace.hex"))]
    image = Image(params[0], image_data, params[8], params[9])
    return params, image, words


# The model does not track the walker's line buffer, so the case must make sure that every line
# of a timed walk is already buffered when the walk starts.
def walk_budgets(result, timed):
    budgets = []
    for number, walk in enumerate(result.walks):
        if number not in timed:
            budgets.append(0)
            continue
        # START leaves in one beat with the record after it. The first branch must make that
        # record, or the START beat would not mark the start of the walk.
        if walk.error or walk.long_blocks or walk.first_record_branch != 0:
            raise ValueError("segment %d cannot be timed: error %d, %d blocks across more than two lines, "
                             "first record from branch %d" % (number, walk.error, walk.long_blocks,
                                                             walk.first_record_branch))
        budgets.append(walk.cycles)
    return budgets


def case_files(params, image, words, result, timed=()):
    cover = params[13] != 0
    files = {
        "params.hex": ["%08x" % value for value in params],
        "image.hex": image_lines(image.data),
        "trace.hex": trace_lines(words),
        "expect.hex": ["%016x" % value for value in result.records],
        "segs.hex": ["%04x%04x" % pair for pair in result.segment_records],
    }
    if cover:
        files["cover.hex"] = ["%016x" % value for value in result.coverage]
    if result.lost:
        files["expect_loss.hex"] = ["%016x" % value for value in result.lossy_records]
    if params[14]:
        files["timing.hex"] = ["%08x" % value for value in walk_budgets(result, timed)]
    return files


def build_params(image, words, ctrl, cov_base, result, cover, timed=()):
    params = [0] * 16
    params[0] = image.base
    params[1] = len(image.data) // WORD_BYTES
    params[2] = len(words)
    params[3] = len(result.records)
    params[4] = result.branches
    params[5] = ctrl
    params[6] = cov_base
    params[7] = len(result.segments)
    params[8] = image.error_start
    params[9] = image.error_end
    params[10] = len(result.lost)
    params[11] = result.cut_count
    params[12] = result.drop_bytes
    params[13] = COVER_LINES if cover else 0
    params[14] = len(result.segments) if timed else 0
    return params


def write_case(folder, image, words, ctrl, cov_base, cover=True, timed=()):
    result = decode(words, image, ctrl, cov_base)
    params = build_params(image, words, ctrl, cov_base, result, cover and bool(ctrl & 2), timed)
    os.makedirs(folder, exist_ok=True)
    for name in ("cover.hex", "expect_loss.hex", "timing.hex"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    for name, lines in case_files(params, image, words, result, timed).items():
        write_hex(os.path.join(folder, name), lines)
    return result


def check_case(folder):
    params, image, words = read_case(folder)
    result = decode(words, image, params[5], params[6])
    # segments that the case times
    timed = ()
    if params[14] and os.path.exists(os.path.join(folder, "timing.hex")):
        timed = {number for number, line in enumerate(read_hex(os.path.join(folder, "timing.hex")))
                 if int(line, 16)}
    try:
        expected = case_files(build_params(image, words, params[5], params[6], result, params[13] != 0, timed),
                              image, words, result, timed)
    except ValueError as problem:
        return result, [str(problem)]
    problems = []
    present = set(name for name in os.listdir(folder) if name.endswith(".hex"))
    for name in sorted(present | set(expected)):
        if name not in expected:
            problems.append("%s: the model gives no such file" % name)
            continue
        if name not in present:
            problems.append("%s: missing" % name)
            continue
        found = read_hex(os.path.join(folder, name))
        wanted = expected[name]
        for line_number, (have, want) in enumerate(zip(found, wanted)):
            if have.lower() != want:
                detail = ""
                if name.startswith("expect"):
                    detail = " (%s, model %s)" % (record_text(int(have, 16)), record_text(int(want, 16)))
                problems.append("%s line %d: %s, model %s%s" % (name, line_number + 1, have, want, detail))
                break
        if len(found) != len(wanted):
            problems.append("%s: %d lines, model %d" % (name, len(found), len(wanted)))
    return result, problems


def main(arguments):
    listing = "--records" in arguments
    folders = [argument for argument in arguments if argument != "--records"]
    if not folders:
        print("usage: tdu_model.py [--records] CASE_FOLDER...", file=sys.stderr)
        return 2
    failed = 0
    for folder in folders:
        result, problems = check_case(folder)
        print("%s:" % folder)
        print("  " + summary(result).replace("\n", "\n  "))
        if listing:
            for number, value in enumerate(result.records):
                print("  %5d %016x %s" % (number, value, record_text(value)))
        for problem in problems:
            print("  MISMATCH " + problem)
        print("  %s" % ("FAIL" if problems else "PASS"))
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
