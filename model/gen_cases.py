#!/usr/bin/env python3
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tdu_model as model
from tdu_model import PLAIN, BR, CALL, JMPI, CALLI, RET, FAR, HALT, MASK32

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
HALT_ENTRY = HALT << 13


# ASSEMBLER

class Assembler:
    def __init__(self, base, rng):
        self.base = base
        self.address = base
        self.rng = rng
        self.items = []
        self.labels = {}
        self.behaviour = {}
        self.patches = {}
        self.names = 0

    def unique(self, stem):
        self.names += 1
        return "%s_%d" % (stem, self.names)

    def label(self, name=None):
        name = name or self.unique("label")
        self.labels[name] = self.address
        return name

    def org(self, address):
        self.address = address

    def align(self, boundary, offset=0):
        self.address = (self.address - offset + boundary - 1) // boundary * boundary + offset

    def to_entry(self, entry):
        while (self.address >> 1) & 15 != entry:
            self.plain(size=2)

    def plain(self, count=1, size=None, wide=0.3):
        for _ in range(count):
            width = size or (4 if self.rng.random() < wide else 2)
            self.items.append(("plain", self.address, width))
            self.address += width

    def branch(self, kind, target=None, behaviour="always", size=None):
        address = self.address
        width = size or (4 if self.rng.random() < 0.3 else 2)
        self.items.append(("branch", address, kind, width, target))
        self.behaviour[address] = behaviour
        self.address += width
        return address

    def call(self, target, behaviour="always"):
        address = self.address
        self.items.append(("call", address, target))
        self.behaviour[address] = behaviour
        self.address += 4
        return address

    def far(self, target, call=False, behaviour="always"):
        address = self.address
        self.items.append(("far", address, target, call))
        self.behaviour[address] = behaviour
        self.address += 4
        return address

    def ret(self, behaviour=("ret", 1.0), size=None):
        return self.branch(RET, None, behaviour, size)

    def halt(self, count=1):
        for _ in range(count):
            self.items.append(("halt", self.address))
            self.address += 2

    def where(self, label):
        return self.labels[label]

    def resolve(self, behaviour):
        if isinstance(behaviour, tuple):
            return tuple(self.resolve(part) for part in behaviour)
        if isinstance(behaviour, list):
            return [self.resolve(part) for part in behaviour]
        if isinstance(behaviour, str) and behaviour in self.labels:
            return self.labels[behaviour]
        return behaviour

    def assemble(self, end=None):
        top = max([self.address] + [item[1] + 4 for item in self.items])
        if end is not None:
            top = max(top, end)
        top = (top + 31) // 32 * 32
        entries = [HALT_ENTRY] * ((top - self.base) // 2)

        def put(address, value):
            entries[(address - self.base) // 2] = value & 0xFFFF

        for item in self.items:
            kind, address = item[0], item[1]
            if kind == "plain":
                put(address, self.rng.getrandbits(13))
                if item[2] == 4:
                    put(address + 2, self.rng.getrandbits(13))
            elif kind == "halt":
                put(address, HALT_ENTRY)
            elif kind == "branch":
                branch_kind, width, target = item[2], item[3], item[4]
                field = 0
                if branch_kind in (BR, CALL):
                    offset = (self.labels[target] - address) // 2
                    if not -2048 <= offset < 2048:
                        raise ValueError("near branch at %08x out of range" % address)
                    field = offset & 0xFFF
                put(address, (branch_kind << 13) | (0x1000 if width == 4 else 0) | field)
                if width == 4:
                    put(address + 2, 0)
            elif kind == "call":
                offset = (self.labels[item[2]] - address) // 2
                if -2048 <= offset < 2048:
                    put(address, (CALL << 13) | 0x1000 | (offset & 0xFFF))
                    put(address + 2, 0)
                else:
                    self.put_far(put, address, offset, True)
            elif kind == "far":
                offset = (self.labels[item[2]] - address) // 2
                self.put_far(put, address, offset, item[3])

        # The program runs on the true entries, while the image file carries the patched ones.
        self.executed = b"".join(value.to_bytes(2, "little") for value in entries)
        for address, value in self.patches.items():
            put(address, value)
        data = b"".join(value.to_bytes(2, "little") for value in entries)
        behaviour = {address: self.resolve(value) for address, value in self.behaviour.items()}
        return data, behaviour

    @staticmethod
    def put_far(put, address, offset, call):
        offset &= (1 << 27) - 1
        put(address, (FAR << 13) | (0x1000 if call else 0) | (offset >> 16))
        put(address + 2, offset & 0xFFFF)


# EXECUTION

@dataclass
class Event:
    pc: int
    depth: int
    address: int
    kind: int
    taken: bool
    next_pc: int
    return_address: int
    call: bool
    ret: bool
    indirect: bool
    stack: list


class Executor:
    def __init__(self, base, data, behaviour, rng, pc, stack=()):
        self.image = model.Image(base, data)
        self.behaviour = behaviour
        self.rng = rng
        self.pc = pc
        self.stack = list(stack)
        self.loops = {}
        self.scripts = {}
        self.pending = None
        self.count = 0

    @property
    def depth(self):
        return min(255, len(self.stack))

    def peek(self):
        if self.pending is None:
            self.pending = self.step()
        return self.pending

    def take(self):
        event = self.peek()
        self.pending = None
        self.pc = event.next_pc
        self.stack = event.stack
        self.count += 1
        return event

    def decide(self, address, rule):
        if rule == "always":
            return True
        if rule == "never":
            return False
        name = rule[0]
        if name == "p":
            return self.rng.random() < rule[1]
        if name == "loop":
            if address not in self.loops:
                self.loops[address] = self.rng.randint(rule[1], rule[2]) - 1
            if self.loops[address] > 0:
                self.loops[address] -= 1
                return True
            del self.loops[address]
            return False
        if name == "script":
            position = self.scripts.get(address, 0)
            self.scripts[address] = position + 1
            return rule[1][position % len(rule[1])]
        raise ValueError("no rule %r at %08x" % (rule, address))

    def step(self):
        address = self.pc
        for _ in range(20000):
            entry = self.image.entry(address)
            if entry >> 13 != PLAIN:
                break
            address += 2
        kind = entry >> 13
        if kind == HALT:
            raise ValueError("program reaches a HALT at %08x" % address)
        rule = self.behaviour[address]
        stack = list(self.stack)
        size = 4 if kind == FAR or entry & 0x1000 else 2
        fall = (address + size) & MASK32
        depth = self.depth
        is_call = kind in (CALL, CALLI) or (kind == FAR and bool(entry & 0x1000))
        target = None
        if kind in (BR, CALL):
            target = (address + 2 * model.sign_extend(entry, 12)) & MASK32
        elif kind == FAR:
            offset = ((entry & 0x7FF) << 16) | self.image.entry(address + 2)
            target = (address + 2 * model.sign_extend(offset, 27)) & MASK32

        if kind in (JMPI, CALLI):
            taken = rule[0] in ("switch", "icall", "unwind") or self.decide(address, rule[1])
            if taken:
                if rule[0] == "unwind":
                    target = rule[1]
                    del stack[len(stack) - rule[2]:]
                else:
                    choices = rule[1] if rule[0] in ("switch", "icall") else rule[2]
                    target = self.rng.choice(choices)
        elif kind == RET:
            taken = self.rng.random() < rule[1] if rule[0] == "ret" else True
            if taken:
                expected = stack.pop()
                target = rule[1] if rule[0] == "retto" else expected
        else:
            taken = self.decide(address, rule)

        if taken and is_call:
            stack.append(fall)
        return Event(self.pc, depth, address, kind, taken, target if taken else fall, fall,
                     taken and is_call, taken and kind == RET, taken and kind in (JMPI, CALLI), stack)


# TRACE SOURCE

class Source:
    def __init__(self, rng, atom_weights=(1, 1, 1, 1, 1, 1), late=0.3, wide=0.05, full_targets=False):
        self.rng = rng
        self.atom_weights = atom_weights
        self.late = late
        self.wide = wide
        self.full_targets = full_targets
        self.sequence = 0
        self.stack = []
        self.previous = 0
        self.counts = []

    def sync(self, executor):
        self.stack = []
        self.previous = executor.pc
        data = bytes(7) + bytes([0x80]) + (self.sequence & 0xFFFF).to_bytes(2, "little")
        data += bytes([executor.depth]) + executor.pc.to_bytes(4, "little")
        self.sequence += 1
        return data

    # With full_targets, every packet carries four bytes and padding puts its header on the last
    # byte of an aligned group, so the whole payload lies in the parser's next group.
    def packet(self, target, offset):
        size = 4
        padding = b""
        if self.full_targets:
            padding = bytes((3 - offset) % 4)
        else:
            for width in (1, 2, 3):
                if (target >> (8 * width)) == (self.previous >> (8 * width)):
                    size = width
                    break
            if size < 4 and self.rng.random() < self.wide:
                size = self.rng.randint(size + 1, 4)
        self.previous = target
        return padding + bytes([size]) + (target & ((1 << (8 * size)) - 1)).to_bytes(size, "little")

    def needs_packet(self, event):
        if event.call:
            if len(self.stack) == model.RETURN_STACK_ENTRIES:
                self.stack.pop(0)
            self.stack.append(event.return_address)
        if event.indirect:
            return True
        if event.ret:
            if not self.stack:
                return True
            if self.stack.pop() != event.next_pc:
                raise ValueError("compressed return at %08x leaves to an address the stack does not hold"
                                 % event.address)
        return False

    def atom_size(self):
        return self.rng.choices(range(1, 7), self.atom_weights)[0]

    def segment(self, executor, length=None, branches=None, stop=None, density=None, inject=None):
        output = bytearray(self.sync(executor))
        atoms = []
        current = []
        older = []
        count = 0
        size = self.atom_size()
        inject = dict(inject or {})

        def close_atom_byte():
            nonlocal atoms, current, older, size
            if atoms:
                output.append(0x80 | (1 << len(atoms)) | sum(1 << bit for bit, taken in enumerate(atoms) if taken))
                atoms = []
                for target in older:
                    output.extend(self.packet(target, len(output)))
                older = []
                if self.rng.random() < self.late:
                    older = current
                else:
                    for target in current:
                        output.extend(self.packet(target, len(output)))
                current = []
                size = self.atom_size()

        def flush():
            nonlocal older, current
            close_atom_byte()
            for target in older + current:
                output.extend(self.packet(target, len(output)))
            older = []
            current = []

        while True:
            if count in inject:
                flush()
                output.extend(inject.pop(count))
            if branches is not None and count >= branches:
                break
            event = executor.peek()
            if stop is not None and count and stop(event):
                break
            if length is not None:
                worst = len(output) + 2 + 5 * (len(older) + len(current) + 1)
                if worst > length:
                    break
            executor.take()
            count += 1
            atoms.append(event.taken)
            if self.needs_packet(event):
                current.append(event.next_pc)
            if len(atoms) == size:
                close_atom_byte()
                if density:
                    want = int(count * density)
                    if length is not None:
                        want = min(want, length - 2 - 5 * (len(older) + len(current) + 1))
                    if want > len(output):
                        output.extend(bytes(want - len(output)))
        flush()
        if length is not None:
            output.extend(bytes(length - len(output)))
        self.counts.append(count)
        return bytes(output), count


class Trace:
    def __init__(self):
        self.data = bytearray()
        self.gaps = {}

    def add(self, data):
        self.data += data

    def idle(self, cycles, offset=None):
        offset = len(self.data) if offset is None else offset
        self.gaps[offset] = self.gaps.get(offset, 0) + cycles

    def align(self):
        self.data += bytes(-len(self.data) % 16)

    def words(self):
        words = []
        total = (len(self.data) + 15) // 16
        for offset, cycles in sorted(self.gaps.items()):
            if offset == 0:
                words += [(0, bytes(16))] * cycles
        for index in range(total):
            chunk = bytes(self.data[16 * index:16 * index + 16])
            words.append((1, chunk + bytes(16 - len(chunk))))
            for offset, cycles in sorted(self.gaps.items()):
                if offset and (offset - 1) // 16 == index:
                    words += [(0, bytes(16))] * cycles
        return words


# RANDOM CONTROL CODE

class CodeWriter:
    def __init__(self, asm, rng, style):
        self.asm = asm
        self.rng = rng
        self.style = style

    def chance(self, name):
        return self.rng.random() < self.style[name]

    def conditional(self):
        skip = self.asm.unique("skip")
        self.asm.branch(BR, skip, ("p", self.rng.choice(self.style["if_bias"])))
        self.asm.plain(self.rng.randint(1, 3))
        self.asm.label(skip)

    def switch(self):
        cases = [self.asm.unique("case") for _ in range(self.rng.randint(2, 4))]
        join = self.asm.unique("join")
        self.asm.branch(JMPI, None, ("switch", cases))
        for number, case in enumerate(cases):
            self.asm.label(case)
            self.asm.plain(self.rng.randint(1, 2))
            if number + 1 < len(cases):
                self.asm.branch(BR, join)
        self.asm.label(join)

    def loop(self, level, leaves):
        head = self.asm.label(self.asm.unique("loop"))
        self.asm.plain(self.rng.randint(1, 3))
        if level == 0 and self.chance("inner_loop"):
            self.loop(1, leaves)
        if self.chance("loop_if"):
            self.conditional()
        trips = self.style["inner_trips"] if level else self.style["outer_trips"]
        if level == 0 and leaves and self.chance("loop_call"):
            self.asm.call(self.rng.choice(leaves))
        if level == 0 and self.chance("loop_switch"):
            self.switch()
        self.asm.branch(BR, head, ("loop",) + trips)

    def function(self, name, leaves, statements):
        self.asm.align(4)
        self.asm.label(name)
        self.asm.plain(self.rng.randint(1, 3))
        for _ in range(statements):
            choice = self.rng.random()
            if choice < self.style["statement_loop"]:
                self.loop(0 if leaves is not None else 1, leaves)
            elif choice < self.style["statement_loop"] + 0.25:
                self.conditional()
            elif leaves:
                self.asm.call(self.rng.choice(leaves))
            else:
                self.asm.plain(2)
        if self.chance("early_return"):
            self.asm.ret(("ret", 0.1))
            self.asm.plain(1)
        self.asm.ret()


WORKLOAD_STYLE = {
    "if_bias": (0.1, 0.2, 0.5, 0.8, 0.9),
    "inner_loop": 0.7,
    "loop_if": 0.5,
    "loop_call": 0.8,
    "loop_switch": 0.1,
    "inner_trips": (4, 20),
    "outer_trips": (3, 12),
    "statement_loop": 0.6,
    "early_return": 0.3,
}


def random_program(rng, base, tasks, leaves, style=WORKLOAD_STYLE, far_gap=0):
    asm = Assembler(base, rng)
    writer = CodeWriter(asm, rng, style)
    task_names = ["task_%d" % number for number in range(tasks)]
    leaf_names = ["leaf_%d" % number for number in range(leaves)]

    # main loop
    asm.label("main")
    asm.plain(2)
    asm.label("main_loop")
    asm.plain(1)
    asm.branch(CALLI, None, ("icall", task_names))
    asm.plain(1)
    asm.branch(BR, "main_skip", ("p", 0.5))
    asm.call(rng.choice(task_names))
    asm.label("main_skip")
    asm.plain(1)
    asm.branch(BR, "main_loop")

    # tasks then leaves
    for name in task_names:
        own = rng.sample(leaf_names, min(4, len(leaf_names)))
        writer.function(name, own, rng.randint(1, 3))
        asm.halt(rng.randint(0, 8))
    asm.org(asm.address + far_gap)
    for name in leaf_names:
        writer.function(name, None, rng.randint(1, 2))
        asm.halt(rng.randint(0, 8))
    return asm


# CASE HELPERS

def finish(name, asm, trace, source, executor, ctrl=3, cov_base=None, error=(0, 0), cover=True, timed=()):
    trace.add(source.sync(executor))
    data = asm.built[0]
    image = model.Image(asm.base, data, error[0], error[1])
    if cov_base is None:
        cov_base = asm.base & 0xFFFF0000
    words = trace.words()
    result = model.write_case(os.path.join(CASES_FOLDER, name), image, words, ctrl, cov_base, cover, timed)

    # every branch that the source encoded must come back from the model
    if len(result.walks) != len(source.counts):
        raise ValueError("%s: %d segments encoded, %d decoded" % (name, len(source.counts), len(result.walks)))
    for number, (walk, segment, count) in enumerate(zip(result.walks, result.segments, source.counts)):
        whole = not walk.error and not segment.cut
        if walk.branches > count or (whole and walk.branches != count) or walk.late_targets:
            raise ValueError("%s: segment %d encodes %d branches, the model decodes %d"
                             % (name, number, count, walk.branches))
    return result, image, words


def build(asm, end=None):
    asm.built = asm.assemble(end)
    return asm.built


def executor_for(asm, rng, start="main", stack=()):
    return Executor(asm.base, asm.executed, asm.built[1], rng, asm.where(start), stack)


# Between two segments the program can restart elsewhere, as a new task would.
def jump(executor, address, stack=()):
    executor.pc = address
    executor.stack = list(stack)
    executor.pending = None


# CASES

def case_smoke(rng):
    asm = random_program(rng, 0x00010000, tasks=3, leaves=3)
    build(asm)
    executor = executor_for(asm, rng)
    source = Source(rng)
    trace = Trace()

    # Idle after the next segment's sync, because a segment is handed over only when the
    # sync that ends it has arrived.
    for number, length in enumerate((240, 320, 200)):
        start = len(trace.data)
        trace.add(source.segment(executor, length=length, density=2.5)[0])
        if number:
            trace.idle(1000, start + model.SYNC_LENGTH)
    return finish("smoke", asm, trace, source, executor)


def case_workload(rng):
    asm = random_program(rng, 0x20000000, tasks=40, leaves=60, far_gap=0x2000)
    build(asm)
    executor = executor_for(asm, rng)
    source = Source(rng, atom_weights=(4, 3, 2, 1, 1, 1))
    trace = Trace()
    for _ in range(44):
        trace.add(source.segment(executor, length=rng.randint(3968, 4096), density=2.5)[0])
    return finish("workload", asm, trace, source, executor)


def occurrence(address, count):
    seen = [0]

    def predicate(event):
        if event.address == address:
            seen[0] += 1
            return seen[0] == count
        return False
    return predicate


def after_taken(address, count):
    passed = [None]

    def predicate(event):
        if passed[0] is not None:
            passed[0] += 1
            return passed[0] > count
        if event.address == address and event.taken:
            passed[0] = 0
        return False
    return predicate


def case_fetch(rng):
    # sixteen lines from bank 1 on, each with a loop of six, walked twice
    asm = Assembler(0x00040000, rng)
    asm.org(0x00040020)
    asm.label("main")
    for line in range(16):
        head = asm.label("line_%d" % line)
        asm.plain(14, size=2)
        asm.branch(BR, head, ("loop", 6, 6), size=2)
        asm.plain(1, size=2)
    asm.branch(BR, "line_0", ("loop", 2, 2), size=2)
    asm.label("final")
    asm.plain(2, size=2)
    asm.branch(BR, "final", size=2)
    build(asm, 0x00040000 + 0x400)
    executor = executor_for(asm, rng)
    source = Source(rng)
    trace = Trace()
    trace.add(source.segment(executor, branches=2 * (16 * 6 + 1) + 24)[0])
    return finish("fetch", asm, trace, source, executor)


def case_coverage(rng):
    # the window starts at 0x50010000 and the image 2 KB below it
    asm = Assembler(0x5000F800, rng)
    asm.org(0x5000F900)
    asm.label("outside")
    asm.plain(2)
    head = asm.label("outside_loop")
    asm.plain(1)
    writer = CodeWriter(asm, rng, WORKLOAD_STYLE)
    writer.conditional()
    asm.branch(BR, head, ("loop", 2, 5))
    asm.branch(BR, "outside_exit")

    asm.org(0x50010000)
    asm.label("main")
    asm.plain(1)
    asm.label("main_loop")
    for _ in range(80):
        asm.plain(rng.randint(1, 3))
        skip = asm.unique("skip")
        asm.branch(BR, skip, ("p", rng.choice((0.2, 0.5, 0.8))))
        asm.plain(1)
        asm.label(skip)
    asm.call("outside")
    asm.branch(BR, "main_loop")

    # the called function leaves through a near branch into the next 16 KB
    if asm.address > 0x50010800:
        raise ValueError("coverage: the main loop runs into the exit at 0x50010800")
    asm.org(0x50010800)
    asm.label("outside_exit")
    asm.plain(1)
    asm.ret()

    # eight lanes in slices 0 and 1
    # Each lane owns one coverage word in each slice. A taken branch at an entry of the slice-0
    # line goes to the same entry of the slice-1 line and from there to the next entry, so every
    # taken branch changes the word.
    lanes = 8
    for lane in range(lanes):
        asm.org(0x50012000 + 512 * lane)
        for entry in range(16):
            asm.label("lane_%d_a%d" % (lane, entry))
            asm.branch(BR, "lane_%d_b%d" % (lane, entry), ("script", [False, True]), size=2)
        asm.plain(16, size=2)
        for entry in range(16):
            asm.label("lane_%d_b%d" % (lane, entry))
            if entry < 15:
                asm.branch(BR, "lane_%d_a%d" % (lane, entry + 1), ("script", [False, True]), size=2)
            else:
                asm.branch(BR, "lane_%d_a0" % lane, "never", size=2)
        asm.plain(15, size=2)
        asm.branch(BR, "lane_%d_a0" % ((lane + 1) % lanes), size=2)
    build(asm)
    executor = executor_for(asm, rng)

    # eight walkers on the same words at once
    source = Source(rng, atom_weights=(0, 0, 0, 1, 2, 4))
    trace = Trace()
    for _ in range(8):
        trace.add(source.segment(executor, length=rng.randint(150, 200))[0])

    # warm walk through every lane, not taken
    # It brings the lanes' lines into the cache and sets their not-taken bits. A sync alone
    # closes it.
    trace.align()
    trace.idle(2000)
    jump(executor, asm.where("lane_0_a0"))
    source.atom_weights = (0, 0, 0, 0, 0, 1)
    trace.add(source.segment(executor, branches=lanes * 33 - 1)[0])
    trace.add(source.segment(executor, branches=0)[0])

    # eight lanes at once, taken
    # Every walker sends a word each cycle and each slice takes one a cycle, so the slices fall
    # behind. Each taken bit comes from one branch only.
    trace.align()
    trace.idle(4000)
    for lane in range(lanes):
        jump(executor, asm.where("lane_%d_a0" % lane))
        trace.add(source.segment(executor, branches=31, length=48)[0])
    return finish("coverage", asm, trace, source, executor, cov_base=0x50010000)


def case_loss(rng):
    long_branches = 1500
    short_branches = 40
    burst = 10
    burst_branches = 200
    calls = 20

    # The image sits at 0x78000, so every return address has bit 15 set.
    asm = Assembler(0x00078000, rng)
    asm.label("main")
    asm.plain(1)
    spin = asm.label("main_spin")
    asm.plain(1)
    trips = short_branches + 7 * long_branches + 750
    asm.branch(BR, spin, ("loop", trips, trips))
    head = asm.label("main_calls")
    asm.branch(CALLI, None, ("icall", ["helper"]))
    asm.branch(BR, head, ("loop", calls, calls))
    asm.call("worker")
    asm.label("main_after")
    asm.plain(1)
    asm.branch(BR, "main_after", ("p", 0.8))
    asm.branch(BR, "main_after")

    asm.align(32)
    asm.label("helper")
    asm.plain(1)
    asm.ret()

    asm.align(32)
    asm.label("worker")
    asm.plain(2)
    spin = asm.label("worker_spin")
    asm.plain(1)
    trips = long_branches - 751 - 3 * calls + burst * burst_branches + 100
    asm.branch(BR, spin, ("loop", trips, trips))
    asm.ret()
    build(asm)
    executor = executor_for(asm, rng)
    source = Source(rng, atom_weights=(0, 0, 0, 0, 0, 1), full_targets=True)
    trace = Trace()

    # a short segment that tile 0 releases before the long walks
    # It moves the long walks to the other write path, so tile 6 takes its segment from path B
    # and tile 7 from path A. The pause follows the first long walk's sync.
    trace.add(source.segment(executor, branches=short_branches)[0])
    start = len(trace.data)
    trace.add(source.segment(executor, branches=long_branches)[0])
    trace.idle(200, start + model.SYNC_LENGTH)

    # eight long walks hold every tile while the burst arrives
    # The last, on tile 7, makes 20 indirect calls, each with a four-byte target that starts a
    # group and a return that the walker's stack resolves. The parser runs ahead of the walk
    # until its target queue is full, so the payload of a later target waits a cycle or more.
    for _ in range(7):
        trace.add(source.segment(executor, branches=long_branches)[0])
    for _ in range(burst):
        trace.add(source.segment(executor, branches=burst_branches)[0])
    trace.align()
    trace.idle(4000)
    trace.add(source.segment(executor, branches=200)[0])
    trace.add(source.segment(executor, branches=100)[0])
    return finish("loss", asm, trace, source, executor, ctrl=1)


def case_fill_error(rng):
    base = 0x00060000
    asm = Assembler(base, rng)
    asm.label("main")
    asm.plain(1)
    asm.label("main_loop")
    asm.plain(1)
    asm.call("near_error")
    asm.call("image_end")
    asm.branch(BR, "outside_image", "never", size=4)
    enter = asm.branch(BR, "failing", ("script", [False] * 12 + [True] + [False] * 10000), size=4)
    asm.plain(1)
    asm.branch(BR, "main_loop")

    # a loop in the line before the error region, which the walk never leaves sequentially
    asm.org(base + 20 * 32)
    asm.label("near_error")
    asm.plain(2, size=2)
    head = asm.label()
    asm.plain(2, size=2)
    asm.branch(BR, head, ("loop", 3, 6), size=2)
    asm.plain(1, size=2)
    asm.ret(size=2)

    # line 22 fails and is entered once
    asm.org(base + 22 * 32)
    asm.label("failing")
    asm.plain(3)
    asm.branch(BR, "main_loop")

    # a loop in the image's last line, whose next line is outside the image
    asm.org(base + 31 * 32)
    asm.label("image_end")
    asm.plain(1, size=2)
    head = asm.label()
    asm.plain(2, size=2)
    asm.branch(BR, head, ("loop", 3, 6), size=2)
    asm.plain(1, size=2)
    asm.ret(size=2)
    asm.labels["outside_image"] = base + 0x600
    build(asm, base + 32 * 32)
    executor = executor_for(asm, rng)
    source = Source(rng)
    trace = Trace()
    trace.add(source.segment(executor, stop=occurrence(enter, 10))[0])
    trace.add(source.segment(executor, stop=after_taken(enter, 20))[0])
    trace.add(source.segment(executor, branches=80)[0])
    return finish("fill_error", asm, trace, source, executor, error=(base + 21 * 32, base + 23 * 32))


def case_dispatch(rng):
    asm = random_program(rng, 0x30000000, tasks=12, leaves=16)
    build(asm)
    executor = executor_for(asm, rng)
    source = Source(rng)
    trace = Trace()

    # bytes before the first sync, then ten segments of 4,081 bytes back to back
    trace.add(bytes([0x00, 0x83, 0x01, 0x7A, 0x00]))
    for _ in range(10):
        trace.add(source.segment(executor, length=4081, density=10)[0])

    # a segment that puts the next sync at byte 15 of a word, then 4,096 bytes from there
    length = 1000 + (15 - (len(trace.data) + 1000)) % 16
    trace.add(source.segment(executor, length=length, density=10)[0])
    trace.add(source.segment(executor, length=4096, density=10)[0])

    # a segment cut at 4,096 bytes, a sync alone, and a short segment
    trace.add(source.segment(executor, length=4200, density=10)[0])
    trace.add(source.segment(executor, branches=0)[0])
    trace.add(source.segment(executor, length=300, density=10)[0])
    return finish("dispatch", asm, trace, source, executor)


def case_walker(rng):
    base = 0x00080000
    asm = Assembler(base, rng)
    asm.label("main")
    asm.plain(1)
    asm.call("span")
    asm.call("boundary")
    asm.call("far_site")
    asm.call("warm")
    asm.call("recurse")
    asm.call("mixed")
    nine = asm.call("recurse")
    asm.call("cold")
    halt_call = asm.call("halt_site")
    asm.plain(1)
    reserved_call = asm.call("mixed")
    region_jump = asm.branch(BR, "region", size=4)
    asm.label("region_back")
    asm.plain(1)
    final = asm.label("final")
    asm.plain(2)
    final_branch = asm.branch(BR, final, ("p", 0.7))
    asm.branch(BR, final)

    # loop from entry 14 to a branch at entry 1 of the next line
    asm.align(32)
    asm.label("span")
    asm.plain(2, size=2)
    asm.to_entry(14)
    head = asm.label("span_loop")
    asm.plain(3, size=2)
    asm.branch(BR, head, ("loop", 20, 20), size=2)
    asm.plain(1)
    asm.ret()

    # far branch at entry 15, its second half in the next line
    asm.align(32)
    asm.label("far_site")
    asm.plain(1, size=2)
    asm.to_entry(15)
    asm.far("far_target")

    # recursion twelve deep, then nine deep
    asm.align(4)
    asm.label("recurse")
    asm.plain(1)
    asm.branch(BR, "recurse_base", ("script", [False] * 11 + [True] + [False] * 8 + [True]))
    asm.call("recurse")
    asm.label("recurse_base")
    asm.plain(1)
    asm.ret()

    # indirect call and branch, and a conditional return, call and indirect branch not taken
    asm.align(4)
    asm.label("mixed")
    asm.plain(1)
    asm.branch(CALLI, None, ("icall", ["helper", "helper_two"]))
    asm.branch(JMPI, None, ("switch", ["case_zero", "case_one"]))
    asm.label("case_zero")
    asm.plain(1)
    asm.branch(BR, "mixed_join")
    asm.label("case_one")
    asm.plain(2)
    asm.label("mixed_join")
    asm.ret(("ret", 0.0))
    asm.call("helper", "never")
    asm.branch(JMPI, None, ("cond", "never", ["case_zero"]))
    asm.ret()
    asm.label("helper")
    asm.plain(1)
    asm.ret()
    asm.label("helper_two")
    asm.plain(2)
    asm.ret()

    # a PLAIN entry on the path that the image shows as HALT
    asm.align(4)
    asm.label("halt_site")
    asm.plain(2, size=2)
    asm.patches[asm.address] = HALT_ENTRY
    asm.plain(2, size=2)
    asm.ret()

    # a cold line that falls into a line warmed earlier, in the next bank
    asm.org(base + 0x600)
    asm.halt(16)
    asm.label("cold")
    asm.plain(16, size=2)
    asm.label("warm")
    asm.plain(1, size=2)
    head = asm.label("warm_loop")
    asm.plain(2, size=2)
    asm.branch(BR, head, ("loop", 4, 4), size=2)
    asm.ret()

    # 80 lines without a branch
    asm.org(base + 0x800)
    asm.label("region")
    asm.plain(80 * 16, size=2)
    asm.far("region_back")

    asm.org(base + 0x2800)
    asm.label("far_target")
    asm.plain(1)
    asm.far("helper", call=True)
    asm.plain(1)
    asm.ret()

    # ring of five lines
    # Each line is left by a far branch at entry 8, the first of its upper half, so the fill
    # precomputes its target. The walk enters with a call to the next instruction, because START
    # leaves only with the record after it.
    ring = base + 0x3000
    for number in range(5):
        asm.org(ring + 32 * number)
        asm.label("ring_%d" % number)
        if number == 4:
            asm.call("ring_4_loop")
            asm.label("ring_4_loop")
            asm.plain(6, size=2)
        else:
            asm.plain(8, size=2)
        asm.far("ring_%d" % ((number + 1) % 5) if number < 3 else "ring_4_loop" if number == 3 else "ring_0")
        asm.plain(6, size=2)

    # sixth line, prefetched only
    asm.plain(16, size=2)

    # block across a 16 KB boundary
    # A line without a branch comes before the last line under the boundary, whose first branch
    # goes across it. The loop takes that branch again from the line before, with both lines
    # buffered.
    asm.org(base + 0x4000 - 64)
    asm.label("boundary")
    asm.plain(16, size=2)
    asm.branch(BR, "boundary_far", size=2)
    asm.plain(15, size=2)
    asm.org(base + 0x4000 + 32)
    asm.label("boundary_far")
    asm.plain(1, size=2)
    asm.branch(BR, "boundary", ("loop", 4, 4), size=2)
    asm.ret(size=2)

    # branch to itself
    # The line holds no PLAIN entry, because each one draws a random value when the image is
    # built and would change every segment above.
    asm.org(base + 0x4800)
    asm.label("spin")
    asm.branch(BR, "spin", ("loop", 4000, 4000), size=2)
    build(asm)
    executor = executor_for(asm, rng)
    source = Source(rng)
    trace = Trace()

    # ring walk from reset, then the timed walk
    # The first walk fills the six slots. A sync alone closes it and goes to another tile, so the
    # timed walk gets the first tile back and finds every line buffered.
    jump(executor, asm.where("ring_4"))
    source.atom_weights = (0, 0, 0, 0, 0, 1)
    trace.add(source.segment(executor, branches=16)[0])
    trace.add(source.segment(executor, branches=0)[0])
    trace.align()
    trace.idle(1000)
    jump(executor, asm.where("ring_4"), executor.stack)
    trace.add(source.segment(executor, branches=1501)[0])
    source.atom_weights = (1, 1, 1, 1, 1, 1)

    # The next segment pauses after its sync so that the timed walk runs alone.
    jump(executor, asm.where("main"))
    start = len(trace.data)
    trace.add(source.segment(executor, stop=occurrence(nine, 1))[0])
    trace.idle(3000, start + model.SYNC_LENGTH)
    trace.add(source.segment(executor, stop=occurrence(halt_call, 1))[0])
    trace.add(source.segment(executor, stop=occurrence(reserved_call, 1))[0])
    trace.add(source.segment(executor, stop=occurrence(region_jump, 1), inject={6: bytes([0x05])})[0])
    trace.add(source.segment(executor, stop=occurrence(final_branch, 1))[0])
    trace.add(source.segment(executor, branches=40)[0])

    # a hand-out between a release and a format error, then 80 lines on tile 2
    # Every tile is idle after 2,000 cycles, so the first segment goes to tile 0. It walks 576
    # atoms in 96 bytes, so the reserved header is byte 15 of its seventh buffer word. The parser
    # loads that word with its atom queue full and decodes the header about 90 cycles later, at the
    # walker's pace, and the tile is free in between. The pause of 310 cycles puts the third sync
    # 30 to 55 cycles into that window, so tile 0 takes that segment while its walk still runs, and
    # the pause of 120 cycles puts the fourth sync after the header. The second segment holds tile 1
    # with a long walk, so the fourth goes to tile 2.
    trace.align()
    trace.idle(2000)
    jump(executor, asm.where("spin"), executor.stack)
    source.atom_weights = (0, 0, 0, 0, 0, 1)
    trace.add(source.segment(executor, branches=576, inject={576: bytes([0x05])})[0])
    trace.add(source.segment(executor, branches=600)[0])
    trace.align()
    trace.idle(310)
    trace.add(source.segment(executor, branches=24)[0])
    trace.align()
    trace.idle(120)
    jump(executor, asm.where("region"), executor.stack)
    trace.add(source.segment(executor, branches=8)[0])
    return finish("walker", asm, trace, source, executor, timed={2})


def case_merge(rng):
    base = 0x000A0200
    asm = Assembler(base, rng)

    # frames that exist before the trace starts
    asm.label("outer")
    asm.plain(1)
    asm.call("inner")
    asm.branch(BR, "main")
    asm.label("inner")
    asm.call("first")
    asm.ret()
    asm.label("first")
    asm.plain(1)
    head = asm.label()
    asm.plain(1)
    asm.branch(BR, head, ("loop", 6, 6))
    asm.ret()

    asm.label("main")
    asm.plain(1)
    heavy_call = asm.call("heavy")
    asm.call("deep")
    asm.call("crossing")
    asm.call("wrong")
    asm.plain(1)
    asm.label("wrong_return")
    asm.plain(1)
    asm.call("zone")
    final = asm.label("final")
    asm.plain(2)
    asm.branch(BR, final, ("p", 0.7))
    asm.branch(BR, final)

    # a call and a return in every eight branches
    asm.align(4)
    asm.label("heavy")
    asm.plain(1)
    head = asm.label()
    asm.plain(1)
    asm.call("tiny")
    asm.branch(BR, head, ("loop", 230, 230))
    asm.ret()
    asm.label("tiny")
    asm.plain(1)
    head = asm.label()
    asm.plain(1)
    asm.branch(BR, head, ("loop", 5, 5))
    asm.ret()

    # eighteen calls deep, more than the merge unit keeps
    asm.align(4)
    asm.label("deep")
    asm.plain(1)
    deep_base = asm.branch(BR, "deep_base", ("script", [False] * 17 + [True]))
    asm.call("deep")
    asm.label("deep_base")
    asm.plain(1)
    asm.ret()

    # functions left across a sync: one returns home, one elsewhere
    asm.align(4)
    asm.label("crossing")
    asm.plain(1)
    head = asm.label()
    asm.plain(1)
    crossing_loop = asm.branch(BR, head, ("loop", 8, 8))
    asm.ret()
    asm.label("wrong")
    asm.plain(1)
    head = asm.label()
    asm.plain(1)
    wrong_loop = asm.branch(BR, head, ("loop", 8, 8))
    asm.ret(("retto", "wrong_return"))

    # a jump out of three frames, as a longjmp would
    asm.align(4)
    asm.label("zone")
    asm.plain(1)
    asm.call("unwind_one")
    asm.label("zone_catch")
    asm.plain(1)
    head = asm.label()
    asm.plain(1)
    catch_loop = asm.branch(BR, head, ("loop", 4, 4))
    asm.ret()
    asm.label("unwind_one")
    asm.call("unwind_two")
    asm.ret()
    asm.label("unwind_two")
    asm.call("unwind_three")
    asm.ret()
    asm.label("unwind_three")
    asm.plain(1)
    asm.branch(JMPI, None, ("unwind", "zone_catch", 3))
    build(asm)
    first = asm.where("first")
    executor = executor_for(asm, rng, "first", [asm.where("outer") + 6, asm.where("inner") + 4])
    source = Source(rng)
    trace = Trace()
    trace.add(source.segment(executor, stop=occurrence(heavy_call, 1))[0])
    trace.add(source.segment(executor, length=4096, density=2.5)[0])
    trace.add(source.segment(executor, stop=occurrence(deep_base, 18))[0])
    trace.add(source.segment(executor, stop=occurrence(crossing_loop, 4))[0])
    trace.add(source.segment(executor, stop=occurrence(wrong_loop, 4))[0])
    trace.add(source.segment(executor, stop=occurrence(catch_loop, 1))[0])
    trace.add(source.segment(executor, branches=40)[0])
    return finish("merge", asm, trace, source, executor)


def case_line_buffer(rng):
    base = 0x000C0000
    asm = Assembler(base, rng)

    # six lines in a ring, one call per turn
    # Lines 1 to 4 hold no branch, so the walk steps through them and takes the first branch of
    # line 5 from line 4. The call in line 5 then goes back to line 0, the slot used longest ago,
    # in the first cycle that line 5 is current. Line 6 is missing, so the walker wants it in that
    # same cycle, and the only replaceable slot that is oldest is line 0's.
    asm.label("main")
    asm.branch(BR, "ring_1", "never", size=2)
    asm.plain(15, size=2)
    for number in range(1, 5):
        asm.label("ring_%d" % number)
        asm.plain(16, size=2)
    asm.branch(BR, "ring_1", "never", size=2)
    asm.branch(CALL, "main", size=2)
    asm.plain(14, size=2)

    # line 6, all HALT, which a walk that reads it in place of line 0 stops at
    build(asm, base + 7 * 32)
    executor = executor_for(asm, rng)
    source = Source(rng, atom_weights=(0, 0, 0, 0, 0, 1))
    trace = Trace()
    for _ in range(8):
        jump(executor, base, executor.stack)
        trace.add(source.segment(executor, branches=1200)[0])
    return finish("line_buffer", asm, trace, source, executor)


def case_dispatch_tail(rng):
    # a 15-byte segment from byte 0 of a word, and the final sync from its byte 15
    asm = Assembler(0x000D0000, rng)
    asm.label("main")
    asm.plain(1)
    asm.branch(BR, "main")
    build(asm)
    executor = executor_for(asm, rng)
    source = Source(rng)
    trace = Trace()
    trace.add(source.segment(executor, branches=0)[0])
    return finish("dispatch_tail", asm, trace, source, executor)


def case_reset_cfg_sync(rng):
    # seven segments of one word, each a sync at 0x00F00040 and one atom
    base = 0x00F00000
    asm = Assembler(base, rng)
    asm.org(base + 0x40)
    asm.label("main")
    asm.branch(BR, "main", size=2)
    build(asm, base + 0x80)
    executor = executor_for(asm, rng)
    source = Source(rng, atom_weights=(1, 0, 0, 0, 0, 0))
    trace = Trace()
    for _ in range(7):
        trace.add(source.segment(executor, branches=1)[0])
    return finish("reset_cfg_sync", asm, trace, source, executor, cov_base=base)


def case_loss_count(rng):
    asm = Assembler(0x000E0000, rng)
    asm.label("main")
    asm.branch(CALL, "main", size=2)
    build(asm, 0x000E0040)
    executor = executor_for(asm, rng)
    source = Source(rng, atom_weights=(0, 0, 0, 0, 0, 1))
    trace = Trace()

    # eight walks of 1,000 calls, one for each tile
    for _ in range(8):
        trace.add(source.segment(executor, branches=1000)[0])

    # The bench plays its bare syncs at the start of the pause.
    trace.align()
    trace.idle(4000)
    trace.add(source.segment(executor, branches=20)[0])
    return finish("loss_count", asm, trace, source, executor, ctrl=1)


def case_decode_gap(rng):
    base = 0x000F0000
    asm = Assembler(base, rng)

    # a call to itself, and the return that the dropped trace takes elsewhere
    asm.label("self")
    asm.branch(CALL, "self", ("script", [True, False]), size=2)
    asm.ret(("retto", "site"), size=2)

    # two more calls for the second gap
    asm.align(32)
    asm.label("site")
    asm.branch(CALL, "leave", size=2)
    asm.branch(CALL, "inner", size=2)
    asm.align(32)
    asm.label("leave")
    asm.ret(size=2)
    asm.label("inner")
    asm.branch(CALL, "deeper", size=2)
    asm.align(32)
    asm.label("deeper")
    asm.ret(size=2)

    # walks that hold the tiles
    asm.align(32)
    asm.label("hold")
    asm.branch(CALL, "hold", size=2)
    build(asm)
    executor = executor_for(asm, rng, "self", [base + 0x100, base + 0x104])
    source = Source(rng)
    trace = Trace()

    # Segments 1 and 3 are dropped with DECODE_EN = 0. Segment 2 is a cross return to the call in
    # segment 1, and segment 4 starts two calls deeper than the merge unit has counted.
    for branches in (1, 3, 1, 2, 1):
        trace.add(source.segment(executor, branches=branches)[0])
        trace.align()

    # eight walks of 1,000 calls, then segments 13 and 15 lost around segment 14, which is dropped
    # The pause lets every tile go at the fastest timing, so the walks hold them only while the bench
    # holds res_tready low.
    jump(executor, asm.where("hold"), executor.stack)
    for _ in range(8):
        trace.add(source.segment(executor, branches=1000)[0])
    trace.align()
    trace.idle(600)
    for branches in (0, 0, 0, 3):
        trace.add(source.segment(executor, branches=branches)[0])
        trace.align()
    return finish("decode_gap", asm, trace, source, executor, ctrl=1)


# CASE LIST README

README_HEAD = """Test cases
==========

Each folder below drives one run of the top-level testbench. It holds the program image behind
the fill port, the trace words for the ingress, and what the design must produce: result records,
segment boundaries, coverage and register values. Every file under tests/cases/, this one
included, is generated by ``python3 model/gen_cases.py`` from the seeds in the case table, and
the reference model (model/tdu_model.py) writes the expected files. ``python3
model/tdu_model.py tests/cases/NAME`` decodes a case again from its inputs and checks them.
Hex files carry no comments, so that ``$readmemh`` reads them plainly.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``params.hex``
     - 16
     - 32-bit words, 8 hex digits a line (next table)
   * - ``image.hex``
     - ``params[1]``
     - the memory behind the fill port, 128 bits a line; line k holds bytes image base + 16k to
       + 15, byte 0 in bits 7:0
   * - ``trace.hex``
     - ``params[2]``
     - one ingress cycle a line, 33 hex digits: ``trc_valid``, then ``trc_data[127:0]`` (bits
       7:0 are the first byte in time)
   * - ``expect.hex``
     - ``params[3]``
     - result records in output order, 64 bits a line, as the merge unit emits them when no
       segment is lost (``RET`` resolution bits and depth-mismatch ``ERR`` records included)
   * - ``segs.hex``
     - ``params[7]``
     - one line a segment: bits 31:16 the line of its ``START`` record in ``expect.hex``, bits
       15:0 its record count
   * - ``cover.hex``
     - 1,024 or none
     - coverage after the run, 64 bits a line, slice s word w on line 128s + w; present only
       when ``params[13]`` is 1,024
   * - ``expect_loss.hex``
     - any
     - only in cases built to lose segments: the record stream with the lost segments replaced
       by ``LOSS`` records and the merge unit's state after each loss applied
   * - ``timing.hex``
     - ``params[14]``
     - only in cases that time a walk, one line a segment. A line holds the walk's cycles from
       its first branch to its ``END`` by the specification, with every line in the buffer, or 0
       for a segment that is not timed

.. list-table:: ``params.hex``
   :header-rows: 1

   * - Word
     - Meaning
   * - 0
     - image base byte address, a multiple of 16
   * - 1
     - image size in 16-byte words
   * - 2
     - trace lines
   * - 3
     - expected output records
   * - 4
     - expected branches, the sum of the ``END`` records' aux fields (``BRANCHES``)
   * - 5
     - ``CTRL`` value to program
   * - 6
     - ``COV_BASE`` value to program
   * - 7
     - segments
   * - 8, 9
     - fill-error region, start and end byte address: reads of lines in [start, end) answer
       SLVERR on both beats; start = end means no region
   * - 10
     - expected ``LOST_COUNT``
   * - 11
     - expected ``CUT_COUNT``
   * - 12
     - expected ``DROP_BYTES``, 0xFFFFFFFF where it cannot be predicted
   * - 13
     - lines in ``cover.hex`` (0 or 1,024)
   * - 14
     - lines in ``timing.hex`` (0 or the segment count)
   * - 15
     - reserved, 0

Reads outside the image and outside the fill-error region answer DECERR. ``FILL_ERRORS`` is not
predicted, because a line that only a prefetch reads also fails and is counted.

The trace ends with a sync packet that opens a segment which never closes, because only the next
sync or a cut at 4,096 bytes can end it. That segment gives no records, and ``params[7]`` does
not count it.

A segment lost for want of a free tile changes the records after it: ``RET`` records that reach
entries from before the loss read unresolved and the next sync's depth is not checked. We build
the loss case so that its segments are lost even at the fastest timing the specification
allows, and so that every other segment is surely handed to a tile. ``params[10]`` gives that
count and ``expect_loss.hex`` the stream to expect. Each segment of ``expect.hex`` can be
checked alone through ``segs.hex``. A segment that a run drops with ``DECODE_EN`` = 0 gives no
record, but it changes the records after it in the same way as a loss.

We time a segment by the walker's costs in the silverweed-tdu specification (sections Program
image and Walker). A branch costs one cycle, and so does a block across two buffered lines. A far
branch at entry 7 or 15, or after another far branch in its half line, costs one more. The case
must have every line of the walk in the walker's buffer when it starts, so we run it on the same
tile as an earlier walk over those lines. Its first branch must make a record, because ``START``
leaves in one beat with the record after it. The model refuses to time a segment that ends with
an error, holds a block across more than two lines, or makes no record at its first branch.
"""


def case_table(folders):
    rows = []
    for name in folders:
        result, problems = model.check_case(os.path.join(CASES_FOLDER, name))
        if problems:
            raise ValueError("%s does not check: %s" % (name, problems[0]))
        params = model.read_case(os.path.join(CASES_FOLDER, name))[0]
        rows.append((name, "0x%04X" % CASES[name][1], len(result.segments), params[2], len(result.records),
                     result.branches, CASE_NOTES[name]))
    return rows


def write_readme():
    folders = [name for name in CASES if os.path.isdir(os.path.join(CASES_FOLDER, name))]
    lines = [README_HEAD, "Cases", "-----", ""]
    lines.append("Sizes are trace lines (ingress cycles), records in ``expect.hex`` and branches decoded.")
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - Case", "     - Seed", "     - Segments", "     - Trace lines", "     - Records",
              "     - Branches", "     - Contents"]
    for row in case_table(folders):
        lines.append("   * - ``%s``" % row[0])
        for cell in row[1:-1]:
            lines.append("     - %s" % ("{:,}".format(cell) if isinstance(cell, int) else cell))
        lines.append("     - " + row[-1])
    lines.append("")
    lines.append(SCENARIOS)
    lines.append("")
    if "workload" in folders:
        result = model.check_case(os.path.join(CASES_FOLDER, "workload"))[0]
        counts = [walk.branches for walk in result.walks]
        worst_records = max(walk.record_branches / walk.branches for walk in result.walks)
        worst_hits = min(walk.line_hits / walk.branches for walk in result.walks)
        lines += ["Workload", "--------", ""]
        lines.append(WORKLOAD_NOTE % {
            "hits": 100.0 * result.line_hits / result.branches,
            "worst_hits": 100.0 * worst_hits,
            "records": 100.0 * result.record_branches / result.branches,
            "worst_records": 100.0 * worst_records,
            "most": max(len(walk.records) for walk in result.walks),
            "mean": sum(counts) / len(counts),
            "low": min(counts),
            "high": max(counts),
            "density": result.branches / sum(len(segment.data) for segment in result.segments),
            "image": model.read_case(os.path.join(CASES_FOLDER, "workload"))[0][1] * 16 / 1024,
        })
        lines.append("")
    with open(os.path.join(CASES_FOLDER, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


WORKLOAD_NOTE = """The workload drives ``trc_valid`` in every cycle with segments of 3,968 to 4,096 bytes at
%(density).3f branch a byte. Its program is loop-dominated control code in an image of
%(image).1f KB, so the hot set fits the cache. The reference model gives these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - Worst segment
   * - Branches whose next PC lies in the four most recently used lines
     - %(hits).2f%%
     - %(worst_hits).2f%%
   * - Branches that make a record
     - %(records).2f%%
     - %(worst_records).2f%%
   * - Branches per segment
     - %(mean).0f
     - %(low)d to %(high)d
   * - Records per segment
     -
     - %(most)d

The design's throughput rests on at least 97%% of branches staying within four lines and at most
12%% of branches making a record, and this run meets both in every segment."""


SCENARIOS = """.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Case
   * - Sustained line rate with eight tiles busy
     - ``workload``
   * - Remote line fetches, first from memory and then from the cache, without contention
     - ``fetch``
   * - Updates to one coverage word from several walkers at once, and a window that leaves out
       some branches
     - ``coverage``
   * - Segments lost for want of a tile, and a lost segment between a call and its return, which
       must then read unresolved
     - ``loss``
   * - A failing line that is only prefetched (the segment decodes completely), a failing line
       that the walk enters (``ERR`` code 1), and prefetched lines outside the image that answer
       DECERR and are never entered
     - ``fill_error``
   * - Segments of 4,081 bytes back to back at line rate, with free tiles and no loss
     - ``dispatch``
   * - A 4,096-byte segment whose sync starts at byte 15 of a word
     - ``dispatch``
   * - A segment cut at 4,096 bytes, a segment of one sync alone, bytes before the first sync
     - ``dispatch``
   * - A block from entry 14 to a branch at entry 1 of the next line, taken 20 times
     - ``walker``
   * - A far branch at entry 15 whose second half lies in the next line, and a far call
     - ``walker``
   * - Call depth 12 inside one segment
     - ``walker``
   * - Nine nested calls and nine returns after a sync, the ninth return from a target packet
     - ``walker``
   * - A cold demand line whose next line, in the next bank, is already in the cache
     - ``walker``
   * - Indirect calls and branches, and a return, a call and an indirect branch not taken
     - ``walker``
   * - A ``HALT`` on the path, a reserved header, and 80 lines without a branch
     - ``walker``
   * - A timed walk of 1,501 branches at one a cycle around five buffered lines, each left by a
       far branch at entry 8, on a tile whose six slots an earlier walk filled from reset
     - ``walker``
   * - A block from a line without a branch into the next line's first branch, which is used in
       the same cycle and goes across a 16 KB boundary
     - ``walker``
   * - A segment handed to tile 0 after the tile has released its buffer and before its parser
       decodes a reserved header in the last buffer word, and a segment after the header, which
       must go to another tile
     - ``walker``
   * - 80 lines without a branch on tile 2, while tiles 0 and 1 hold segments
     - ``walker``
   * - Eight walkers at once, each on words of its own in two slices with every taken branch in
       the other slice, so that the slices fall behind and each walker must hold its next update
     - ``coverage``
   * - A near branch out of a called function into the next 16 KB, whose upper address bits
       come from the line's slot, walked by each of the first eight segments
     - ``coverage``
   * - Eight long walks that hold tiles 0 to 7 after a short segment, so that tile 6 takes its
       segment from write path B
     - ``loss``
   * - A four-byte target packet whose header is the last byte of a group, and a return that the
       walker's stack resolves to an address with bit 15 set, both on tile 7
     - ``loss``
   * - A segment in which a quarter of the branches make a record (414 records)
     - ``merge``
   * - Cross returns that resolve, that mismatch, that find the stack empty, and two that fall
       off a stack of 16 after 18 nested calls
     - ``merge``
   * - A sync whose depth differs from the merge unit's count, after a jump out of three frames
     - ``merge``
   * - A call back to the line buffer's oldest slot in the cycle that the walker wants a missing
       line, with the result buffer then full, so that the walk waits in that slot
     - ``line_buffer``
   * - A segment of 15 bytes from byte 0 of a word, closed by the final sync from byte 15, with no
       trace after it
     - ``dispatch_tail``
   * - Syncs during a ``cfg_clk`` reset, between its release and the copy of the defaults, and
       with ``DECODE_EN`` = 0
     - ``reset_cfg_sync``
   * - More than 65,535 segments lost in a row, which the bench plays as bare syncs
     - ``loss_count``
   * - A cross return and a sync two calls deeper than the merge unit's count, each after a
       segment dropped with ``DECODE_EN`` = 0
     - ``decode_gap``
   * - Two losses on either side of a dropped segment
     - ``decode_gap``
"""


CASE_NOTES = {
    "smoke": "three short segments apart in time, so that one walker runs at a time",
    "workload": "sustained line rate for the throughput figure (next section)",
    "fetch": "one segment that walks sixteen cold lines from bank 1 on, then the same lines again from the cache",
    "coverage": "eight segments at once on the same coverage words, with a window that leaves out most of a called function, then eight at once on words of their own in two slices",
    "loss": "a short segment, then ten short segments while eight long walks hold every tile, with a call before them and its return after",
    "fill_error": "a failing line that is only prefetched, one that the walk enters, and prefetches outside the image",
    "dispatch": "bytes before the first sync, segments of 4,081 bytes back to back, 4,096 bytes from byte 15 of a word, a cut, a sync alone",
    "walker": "a timed walk around five buffered lines, blocks across lines and a 16 KB boundary, a far branch at entry 15, recursion 12 and 9 deep, a cold line beside a warm one, format errors, 80 lines without a branch (the second time on tile 2), a hand-out to a tile whose walk still runs",
    "merge": "returns into frames from before the trace, a record-heavy segment, 18 calls deep, cross returns that resolve and mismatch, a depth mismatch",
    "line_buffer": "eight walks around six lines, one call a turn, whose result buffers fill while ``res_tready`` is low",
    "dispatch_tail": "a sync alone from byte 0 of a word, and the final sync from its byte 15",
    "reset_cfg_sync": "seven segments of one word, five of them dropped across a ``cfg_clk`` reset and before the configuration",
    "loss_count": "eight walks of 1,000 calls that hold every tile, a pause for the bench's 65,600 bare syncs, and one more segment",
    "decode_gap": "a cross return and a deeper sync after segments dropped with ``DECODE_EN`` = 0, then two losses around a dropped segment",
}


CASES = {
    "smoke": (case_smoke, 0x5301),
    "workload": (case_workload, 0x5311),
    "fetch": (case_fetch, 0x5303),
    "coverage": (case_coverage, 0x5304),
    "loss": (case_loss, 0x5305),
    "fill_error": (case_fill_error, 0x5306),
    "dispatch": (case_dispatch, 0x5307),
    "walker": (case_walker, 0x5308),
    "merge": (case_merge, 0x5309),
    "line_buffer": (case_line_buffer, 0x530A),
    "dispatch_tail": (case_dispatch_tail, 0x530B),
    "reset_cfg_sync": (case_reset_cfg_sync, 0x530C),
    "loss_count": (case_loss_count, 0x530D),
    "decode_gap": (case_decode_gap, 0x530E),
}


def main(arguments):
    names = arguments or list(CASES)
    for name in names:
        function, seed = CASES[name]
        result, image, words = function(random.Random(seed))
        print("%s: %d trace lines, %d image lines" % (name, len(words), len(image.data) // 16))
        print("  " + model.summary(result).replace("\n", "\n  "))
    write_readme()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
