#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Test case generator for the rex_engine testbench
# =============================================================================

import argparse
import collections
import pathlib
import random
import re
import sys

import rex_build as build
import rex_model as model

SEED = 7411
COMMAND = "python3 model/gen_cases.py --out tests/cases"

# -----------------------------------------------------------------------------
# Byte classes and payload bytes
# -----------------------------------------------------------------------------

def standard_class_map():
    class_map = [0] * 256
    groups = [
        (b"a", 1), (b"b", 2), (b"c", 3), (b"d", 4),
        (bytes(range(ord("e"), ord("z") + 1)), 5),
        (bytes(range(ord("A"), ord("Z") + 1)), 6),
        (bytes(range(ord("0"), ord("9") + 1)), 7),
        (b" ", 8), (b"=", 9), (b".", 10), (b"/", 11), (b"@", 12), (b"_", 13),
        (b":", 14), (b"-", 15),
    ]
    for members, number in groups:
        for byte in members:
            class_map[byte] = number
    return class_map


FILLER = bytes(range(0x80, 0x100))

# Text-like background; a to d and the punctuation of the rules are rare
BACKGROUND_POOLS = [
    (bytes(range(ord("e"), ord("z") + 1)), 45),
    (b" ", 12),
    (bytes(range(ord("0"), ord("9") + 1)), 8),
    (bytes(range(ord("A"), ord("Z") + 1)), 5),
    (FILLER + b",;!?\"'()\n", 20),
    (b"abcd=./@_:-", 10),
]


def background(rng, length):
    pools = [pool for pool, _ in BACKGROUND_POOLS]
    weights = [weight for _, weight in BACKGROUND_POOLS]
    window = bytearray()
    for pool in rng.choices(pools, weights, k=length):
        window.append(rng.choice(pool))
    return window


# -----------------------------------------------------------------------------
# Match strings
# -----------------------------------------------------------------------------

def distances(automaton):
    """Fewest bytes from each position to an accepting position."""
    distance = {x: 0 for x in automaton.last_set}
    changed = True
    while changed:
        changed = False
        for x in range(len(automaton.bytesets)):
            options = [distance[y] + 1 for y in automaton.successors[x] if y in distance]
            if options and min(options) < distance.get(x, len(automaton.bytesets) + 1):
                distance[x] = min(options)
                changed = True
    return distance


def growable(automaton):
    """Positions from which a loop can still be reached."""
    reach = {}
    for x in range(len(automaton.bytesets)):
        seen = set()
        pending = list(automaton.successors[x])
        while pending:
            y = pending.pop()
            if y not in seen:
                seen.add(y)
                pending.extend(automaton.successors[y])
        reach[x] = seen
    on_loop = {x for x in reach if x in reach[x]}
    return {x for x in reach if x in on_loop or reach[x] & on_loop}


def sample_match(rng, automaton, low, high):
    distance = distances(automaton)
    grow = growable(automaton)
    members = [sorted(byteset) for byteset in automaton.bytesets]
    for _ in range(400):
        target = rng.randint(low, high)
        stay = rng.uniform(0.5, 0.95)
        x = 0
        text = bytearray()
        while len(text) <= high:
            successors = automaton.successors[x]
            if x in automaton.last_set and (len(text) >= target or not successors):
                break
            if len(text) >= target:
                y = min(successors, key=lambda position: (distance.get(position, high),
                                                          position))
            else:
                loops = [y for y in successors if 0 < y <= x]
                onward = [y for y in successors if y in grow] or successors
                if loops and rng.random() < stay:
                    y = rng.choice(loops)
                else:
                    y = rng.choice(onward)
            text.append(rng.choice(members[y]))
            x = y
        if low <= len(text) <= high and x in automaton.last_set:
            return bytes(text)
    raise build.BuildError(f"no match of {automaton.pattern!r} of {low} to {high} bytes")


def lowercase_word(rng, low, high):
    return bytes(rng.choice(b"efghijklmnopqrstuvwxyz") for _ in range(rng.randint(low, high)))


# Match strings for the backtracking patterns, which the position automaton
# cannot read because of their backreferences
def backtrack_match(rng, pattern, low, high):
    for _ in range(400):
        if pattern == r"(a+)b\1":
            run = b"a" * rng.randint(1, 8)
            text = run + b"b" + run
        elif pattern == r"<([a-z]+)>[^<]*</\1>":
            word = lowercase_word(rng, 1, 8)
            content = bytes(rng.choice(b"efghijklmnop qrstuvwxyz0123456789")
                            for _ in range(rng.randint(0, 40)))
            text = b"<" + word + b">" + content + b"</" + word + b">"
        elif pattern == r"(\w+) \1":
            word = lowercase_word(rng, 1, 10)
            text = word + b" " + word
        elif pattern == r"(.)(.)\2\1":
            first, second = rng.sample(b"efghijkxyz", 2)
            text = bytes([first, second, second, first])
        elif pattern == r"([a-c]+)-([0-9]+):\2-\1":
            letters = bytes(rng.choice(b"abc") for _ in range(rng.randint(1, 5)))
            digits = bytes(rng.choice(b"0123456789") for _ in range(rng.randint(1, 5)))
            text = letters + b"-" + digits + b":" + digits + b"-" + letters
        else:
            raise build.BuildError(f"no match strings for {pattern!r}")
        if low <= len(text) <= high:
            return text
    raise build.BuildError(f"no match of {pattern!r} of {low} to {high} bytes")


# -----------------------------------------------------------------------------
# Case assembly
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, description, tableset, step_limit=model.STEP_LIMIT_RESET,
                 age_limit=model.AGE_LIMIT_RESET):
        self.name = name
        self.description = description
        self.tableset = tableset
        self.step_limit = step_limit
        self.age_limit = age_limit
        self.rng = random.Random(f"{SEED}:{name}")
        self.beats = []
        self.planned = []
        self.headers = {}
        self.used_numbers = set()
        self.tables = model.Tables.load(tableset.writes(), step_limit, age_limit)
        self.compiled = {}

    # Identifiers
    def job_number(self):
        while True:
            number = self.rng.randrange(1 << 16)
            if number not in self.used_numbers:
                self.used_numbers.add(number)
                return number

    def flow_tag(self):
        return self.rng.randrange(1 << 32)

    # Beats
    def add_job(self, rule, length, payload, status=None, flow_tag=None, job=None,
                extra_beats=0, header_last=False, first_on=(), span=None):
        """Queue a header and payload beats; status and span are the planned
        outcome."""
        job = self.job_number() if job is None else job
        flow_tag = self.flow_tag() if flow_tag is None else flow_tag
        header = rule | (length << 6) | (flow_tag << 16) | (job << 48)
        self.headers[job] = len(self.beats)
        self.beats.append((1, int(header_last), header))
        self.planned.append((job, (status, span)))
        if header_last:
            return job

        # Bytes of the last beat beyond the payload are random, because the
        # engine must ignore them.
        words = []
        for offset in range(0, len(payload), 8):
            chunk = bytearray(payload[offset:offset + 8])
            while len(chunk) < 8:
                chunk.append(self.rng.randrange(256))
            words.append(int.from_bytes(chunk, "little"))
        words += [self.rng.randrange(1 << 64) for _ in range(extra_beats)]
        for index, word in enumerate(words):
            first = int(index in first_on)
            self.beats.append((first, int(index == len(words) - 1), word))
        return job

    def add_stray_beat(self, last=0):
        self.beats.append((0, last, self.rng.randrange(1 << 64)))

    # Scanning with the model
    def rule(self, number):
        return self.tables.rule(number)

    def scan(self, number, window):
        return model.scan(self.tables, self.rule(number), bytes(window))

    def regex(self, number):
        entry = self.tableset.rules[number]
        if number not in self.compiled:
            self.compiled[number] = re.compile(entry.pattern.encode("latin-1"), re.DOTALL)
        return self.compiled[number]

    def clean_window(self, number, length):
        """Background on which the rule does not match."""
        entry = self.tableset.rules[number]
        for _ in range(50):
            window = background(self.rng, length)
            if entry.pattern is None:
                return window
            for _ in range(length):
                result = self.scan(number, window)
                if result.status != model.MATCH:
                    break
                low, high = result.start, max(result.end, result.start + 1)
                for p in range(low, min(high, length)):
                    window[p] = self.rng.choice(FILLER)
            if result.status == model.NO_MATCH:
                return window
        raise build.BuildError(f"no clean window for rule {number}")

    def matching_window(self, number, length, low, high, tail=None, late=False):
        """Window whose leftmost-longest match is a planted string of low to high
        bytes, in the last quarter of the window when late. A tail, (pool, low,
        high), follows the match with bytes that keep the forward pass going
        without a longer match."""
        entry = self.tableset.rules[number]
        for _ in range(200):
            if entry.kind == "backtrack":
                text = backtrack_match(self.rng, entry.pattern, low, min(high, length))
            else:
                text = sample_match(self.rng, entry.image.automaton, low, min(high, length))
            after = b""
            if tail is not None:
                pool, tail_low, tail_high = tail
                after = bytes(self.rng.choice(pool)
                              for _ in range(self.rng.randint(tail_low, tail_high)))
            if len(text) + len(after) > length:
                continue
            window = self.clean_window(number, length)
            room = length - len(text) - len(after)
            at = self.rng.randint(room * 3 // 4 if late else 0, room)
            window[at:at + len(text)] = text
            window[at + len(text):at + len(text) + len(after)] = after
            if at > 0:
                window[at - 1] = self.rng.choice(FILLER)
            if at + len(text) + len(after) < length:
                window[at + len(text) + len(after)] = self.rng.choice(FILLER)
            result = self.scan(number, window)
            if (result.status, result.start, result.end) == (model.MATCH, at, at + len(text)):
                return window
        raise build.BuildError(f"cannot plant a match of rule {number} in {length} bytes")


# -----------------------------------------------------------------------------
# Table sets
# -----------------------------------------------------------------------------

def pack_layouts(rng, images):
    """Groups one-bank images into bank layouts with disjoint states."""
    layouts = []
    for image in sorted(images, key=lambda item: -item.size):
        for layout in layouts:
            if sum(item.size for item in layout) + image.size <= 64:
                layout.append(image)
                break
        else:
            layouts.append([image])

    for layout in layouts:
        slots = list(range(64))
        rng.shuffle(slots)
        position = 0
        for image in layout:
            image.assign(slots[position:position + image.size])
            position += image.size
    return layouts


def add_packed_rules(tableset, rng, rules, banks=tuple(range(8))):
    """Rules of one bank each, (number, pattern, tagged), with the banks
    dealt in turn to the layouts, so every rule gets as many copies as fit."""
    images = []
    for number, pattern, tagged in rules:
        image = build.regex_image(f"rule {number}", pattern, tableset.members, tagged)
        image.rule = (number, pattern)
        images.append(image)

    layouts = pack_layouts(rng, images)
    for index, layout in enumerate(layouts):
        bases = [bank for position, bank in enumerate(banks)
                 if position % len(layouts) == index]
        for image in layout:
            number, pattern = image.rule
            tableset.add_dfa_rule(number, image, bases, pattern=pattern)
    return layouts


def spread_image(rng, image, offsets, local_states):
    """State numbers over several banks, every bank offset used."""
    slots = [offset * 64 + local for offset in offsets for local in local_states]
    rng.shuffle(slots)
    for offset in offsets:
        index = next(k for k, slot in enumerate(slots) if slot >> 6 == offset)
        slots.insert(0, slots.pop(index))
    image.assign(slots[:image.size])
    used = {number >> 6 for number in image.numbers.values()}
    if used != set(offsets):
        raise build.BuildError(f"{image.name} does not reach every bank of its span")


def spread_copies(rng, tableset, image, span, bases):
    """State numbers over span banks, every bank offset used, such that no
    copy lands on a word that another rule or copy holds."""
    if image.size < span:
        raise build.BuildError(f"{image.name} has too few states for {span} banks")
    taken = {(bank, address >> 2) for bank in range(model.BANKS)
             for address in tableset.bank_words[bank]}
    offsets = list(range(span)) + [rng.randrange(span) for _ in range(image.size - span)]
    rng.shuffle(offsets)
    slots = []
    for offset in offsets:
        banks = [(base + offset) % model.BANKS for base in bases]
        free = [local for local in range(64)
                if all((bank, local) not in taken for bank in banks)]
        if not free:
            raise build.BuildError(f"no room for {image.name} at bases {bases}")
        local = rng.choice(free)
        taken.update((bank, local) for bank in banks)
        slots.append(offset * 64 + local)
    image.assign(slots)


WORKLOAD_DFA_RULES = [
    (3, r"abcd|bc", False),
    (7, r"ab+c", False),
    (12, r"[0-9]+:[0-9]+:[0-9]+", False),
    (18, r"d[a-z]*_[0-9]+", False),
    (21, r"(?:ab|cd)+-", False),
    (25, r"[A-Z][A-Z]+-[0-9][0-9]", False),
    (30, r"@[a-z]+:", False),
    (33, r"c[^ ]*dd", False),
    (38, r"_[a-d]+_", False),
    (41, r"/[a-z]+/[a-z]+\.[a-z]+", False),
    (44, r"cad|bad", False),
    (47, r"([a-z]+)=([0-9]+)", True),
    (50, r"([0-9]+)\.([0-9]+)\.([0-9]+)", True),
    (53, r"([A-Z]+) /([a-z_]+)", True),
    (57, r"([a-z0-9_]+)@([a-z]+)\.([a-z]+)", True),
    (60, r"a(b)?c(d+)", True),
]
WORKLOAD_BACKTRACK_RULES = [
    (62, r"<([a-z]+)>[^<]*</\1>"),
    (63, r"(a+)b\1"),
]


def workload_tables(rng):
    tableset = build.TableSet(standard_class_map())
    add_packed_rules(tableset, rng, WORKLOAD_DFA_RULES)
    for number, pattern in WORKLOAD_BACKTRACK_RULES:
        tableset.add_backtrack_rule(number, pattern)
    return tableset


def one_bank_tables(rng):
    tableset = build.TableSet(standard_class_map())
    image = build.regex_image("rule 9", r"/[a-z]+/[a-z]+\.[a-z]+", tableset.members)
    slots = list(range(64))
    rng.shuffle(slots)
    image.assign(slots)
    tableset.add_dfa_rule(9, image, [5], pattern=r"/[a-z]+/[a-z]+\.[a-z]+")
    return tableset


def long_tagged_tables(rng):
    tableset = build.TableSet(standard_class_map())
    add_packed_rules(tableset, rng, [
        (14, r"([A-Z]+):([a-z0-9 ]+)\.", True),
        (29, r"_([a-d0-9]+)_([e-z ]+)-", True),
    ])
    return tableset


def capture_tables(rng):
    tableset = build.TableSet(standard_class_map())
    members = tableset.members

    # Rules over two and three banks, copies wrapping past bank 7
    image = build.regex_image("rule 2", r"([a-z]+)=([0-9]+)", members, True)
    spread_image(rng, image, [0, 1], range(0, 32))
    tableset.add_dfa_rule(2, image, [7, 3], pattern=r"([a-z]+)=([0-9]+)")

    pattern = r"([0-9]+)\.([0-9]+)\.([0-9]+)\.([0-9]+)"
    image = build.regex_image("rule 11", pattern, members, True)
    spread_image(rng, image, [0, 1, 2], range(32, 64))
    tableset.add_dfa_rule(11, image, [6], pattern=pattern)

    # One-bank rules in banks 1, 2 and 5
    add_packed_rules(tableset, rng, [
        (17, r"a(b)?c(d+)", True),
        (23, r"((ab)+)c", True),
        (31, r"(a)(b)(c)(d)([e-z])(_)(-)(:)", True),
        (36, r"([a-z0-9_]+)@([a-z]+)\.([a-z]+)", True),
    ], banks=[1, 2, 5])

    # Three tags of a two-group rule, so the fourth field stays zero
    pattern = r"([A-Z]+) /([a-z_]+)"
    image = build.regex_image("rule 42", pattern, members, True)
    slots = list(range(32, 64))
    rng.shuffle(slots)
    image.assign(slots)
    tableset.add_dfa_rule(42, image, [3, 4], tag_count=3, pattern=pattern)

    # Random tag operations over a regular expression match
    automaton = build.PositionAutomaton(r"_[a-z0-9]+_", members)
    tagged = build.random_dfa(rng, 12, tagged_rate=0.6)
    image = build.RuleImage("rule 55", build.minimize(build.build_forward(automaton)),
                            build.minimize(build.build_reverse(automaton)), tagged, 16,
                            automaton)
    slots = list(range(0, 32))
    rng.shuffle(slots)
    image.assign(slots)
    tableset.add_dfa_rule(55, image, [6], pattern=r"_[a-z0-9]+_", random_tags=True)
    return tableset


BACKTRACK_PATTERNS = [
    (4, r"(a+)b\1", None),
    (8, r"(\w+) \1", None),
    (19, r"<([a-z]+)>[^<]*</\1>", 0),
    (26, r"(.)(.)\2\1", None),
    (35, r"([a-c]+)-([0-9]+):\2-\1", 16),
]


def coverage_program(base):
    """Hand-written program for the corners of the instruction set.

    It matches x, an optional y saved as group 0 and repeated by a
    backreference, a run of bytes outside a to z, then z. The backreference
    to group 0 succeeds empty when y is absent. Group 1 is saved end first,
    so its backreference sees b < a, or an unset start, and is skipped."""
    words = [
        (model.OP_CHAR, ord("x")),                                # 0
        (model.OP_SPLIT, (base + 2) | (base + 6) << 8),           # 1
        (model.OP_SAVE, 0),                                       # 2
        (model.OP_CHAR, ord("y")),                                # 3
        (model.OP_SAVE, 1),                                       # 4
        (model.OP_JMP, base + 8),                                 # 5
        (model.OP_SPLIT, (base + 7) | (base + 8) << 8),           # 6
        (0x9, 0x1234),                                            # 7
        (model.OP_BACKREF, 0),                                    # 8
        (model.OP_SAVE, 3),                                       # 9
        (model.OP_SPLIT, (base + 11) | (base + 14) << 8),         # 10
        (model.OP_RANGE, ord("a") | ord("z") << 8 | 1 << 16),     # 11
        (model.OP_SAVE, 2),                                       # 12
        (model.OP_JMP, base + 10),                                # 13
        (model.OP_BACKREF, 1),                                    # 14
        (model.OP_SPLIT, (base + 17) | (base + 16) << 8),         # 15
        (model.OP_FAIL, 0),                                       # 16
        (model.OP_CHAR, ord("z")),                                # 17
        (model.OP_MATCH, 0),                                      # 18
    ]
    return [build.instruction(opcode, operand) for opcode, operand in words]


def backtrack_tables(rng):
    tableset = build.TableSet(standard_class_map())
    for number, pattern, tag_count in BACKTRACK_PATTERNS:
        tableset.add_backtrack_rule(number, pattern, tag_count=tag_count)
    tableset.add_backtrack_rule(49, code=coverage_program(tableset.program_cursor),
                                tag_count=5)
    add_packed_rules(tableset, rng, [(13, r"abcd|bc", False), (16, r"ab|bcd", False)],
                     banks=[0, 4])
    return tableset


def malformed_tables(rng):
    tableset = build.TableSet(standard_class_map())
    add_packed_rules(tableset, rng, [
        (5, r"abcd|bc", False),
        (9, r"([a-z]+)=([0-9]+)", True),
    ], banks=[0, 1, 2, 3])
    tableset.add_backtrack_rule(14, r"(a+)b\1")
    valid_low, valid_high = tableset.rules[5].descriptor()
    tableset.add_disabled_rule(20, valid_low, valid_high)
    return tableset


STARVATION_RULES = [
    # number, pattern, local states, bank bases
    (10, r"abcd|bc", range(32, 48), [2]),
    (15, r"ab+c", range(32, 48), [3]),
    (22, r"@[a-z]+:", range(32, 48), [4]),
    (27, r"_[a-d]+_", range(32, 48), [5]),
    (34, r"cad|bad", range(48, 64), [2, 6]),
    (39, r"d[a-z]*_[0-9]+", range(48, 64), [3, 7]),
    (45, r"[0-9]+:[0-9]+:[0-9]+", range(48, 64), [4, 0]),
    (52, r"(?:ab|cd)+-", range(48, 64), [5, 1]),
]


def starvation_tables(rng):
    tableset = build.TableSet(standard_class_map())
    pattern = r"/[a-z]+/[a-z]+\.[a-z]+"
    image = build.regex_image("rule 1", pattern, tableset.members)
    spread_image(rng, image, [0, 1, 2, 3], range(0, 32))
    tableset.add_dfa_rule(1, image, [2], pattern=pattern)

    # One-bank rules in the upper halves of the banks, few copies each
    for number, pattern, local_states, bases in STARVATION_RULES:
        image = build.regex_image(f"rule {number}", pattern, tableset.members)
        slots = list(local_states)
        rng.shuffle(slots)
        image.assign(slots)
        tableset.add_dfa_rule(number, image, bases, pattern=pattern)
    return tableset


LETTERS = bytes(range(ord("e"), ord("z") + 1))
DIGITS = b"0123456789"

BANKS_RULES = [
    # number, pattern, banks spanned, bank bases, tail bytes, share of jobs, lengths
    (10, r"ab+c", 1, [0], None, 12, (200, 480)),
    (15, r"@[a-z]+:", 1, [6], None, 20, (200, 480)),
    (22, r"cad|bad", 1, [3, 7], None, 6, (48, 320)),
    (27, r"c[a-z]*d", 2, [7, 1, 3, 5], LETTERS, 8, (48, 320)),
    (34, r"=[0-9.]*:", 3, [6, 2, 4], DIGITS + b".", 8, (48, 320)),
    (39, r"d[a-z]*_[0-9]+", 4, [4, 0, 5], None, 8, (48, 320)),
    (45, r"-[e-z]+_[0-9 ]*@", 5, [3, 6], DIGITS + b" ", 8, (48, 320)),
    (52, r"[0-9]+:[0-9]+:[0-9]+", 6, [1, 5], None, 6, (48, 320)),
    (57, r"/[a-z]+/[a-z]+\.[a-z]+", 7, [6, 7], None, 18, (48, 320)),
    (61, r"[A-Z]+-[0-9]+\.[0-9]+ [a-d]+:", 8, [0, 3], None, 6, (48, 320)),
]

# A rule with a copy in every bank, and one rule of a single copy per bank
BANKS_FILLER = (41, r"ab+c")
BANKS_HOLDERS = [(1 + bank, r"_[a-d]+_", bank) for bank in range(8)]


def banks_tables(rng):
    tableset = build.TableSet(standard_class_map())
    number, pattern = BANKS_FILLER
    image = build.regex_image(f"rule {number}", pattern, tableset.members)
    spread_copies(rng, tableset, image, 1, list(range(model.BANKS)))
    tableset.add_dfa_rule(number, image, list(range(model.BANKS)), pattern=pattern)
    for number, pattern, span, bases, *_ in BANKS_RULES:
        image = build.regex_image(f"rule {number}", pattern, tableset.members)
        spread_copies(rng, tableset, image, span, bases)
        tableset.add_dfa_rule(number, image, bases, pattern=pattern)
    for number, pattern, bank in BANKS_HOLDERS:
        image = build.regex_image(f"rule {number}", pattern, tableset.members)
        spread_copies(rng, tableset, image, 1, [bank])
        tableset.add_dfa_rule(number, image, [bank], pattern=pattern)
    return tableset


def held_copies(span, bases, bank):
    """Copies of a rule whose banks include the given bank."""
    return [base for base in bases if (bank - base) % model.BANKS < span]


def bank_groups():
    """(rule entry, holder bank, parity) for every distinct set of held copies
    of a multi-bank rule that leaves only higher copies free, in both
    parities, and for holding every copy in parity 1. A holder of every copy
    sits as far into the copies as it can, so shorter runs from the bases
    stay free."""
    groups = []
    for entry in BANKS_RULES:
        _, _, span, bases, *_ = entry
        if span == 1 or len(bases) < 2:
            continue
        seen = set()
        for bank in range(model.BANKS):
            held = held_copies(span, bases, bank)
            free = [base for base in bases if base not in held]
            if free and held and min(held) < min(free) and tuple(held) not in seen:
                seen.add(tuple(held))
                groups += [(entry, bank, 0), (entry, bank, 1)]
        every = [bank for bank in range(model.BANKS)
                 if len(held_copies(span, bases, bank)) == len(bases)]
        if every:
            bank = max(every, key=lambda item: min((item - base) % model.BANKS
                                                   for base in bases))
            groups.append((entry, bank, 1))
    return groups


def random_class_map(rng):
    return [rng.randrange(16) for _ in range(256)]


def ahb_tables_set(rng):
    tableset = build.TableSet(random_class_map(rng))

    # Random DFAs of one bank, lower halves of banks 0, 1 and 4
    for number, size, bases in ((6, 10, [0, 4]), (24, 14, [1])):
        image = build.RuleImage(f"rule {number}",
                                build.random_dfa(rng, size, 0.03, 0.02),
                                build.random_dfa(rng, 6, 0.15, 0.10))
        slots = list(range(0, 32))
        rng.shuffle(slots)
        image.assign(slots)
        tableset.add_dfa_rule(number, image, bases)

    # Two banks from base 7, so the image wraps into bank 0
    image = build.RuleImage("rule 37", build.random_dfa(rng, 24, 0.03, 0.02),
                            build.random_dfa(rng, 12, 0.15, 0.10))
    spread_image(rng, image, [0, 1], range(32, 64))
    tableset.add_dfa_rule(37, image, [7])

    image = build.RuleImage("rule 48", build.random_dfa(rng, 8, 0.03, 0.02),
                            build.random_dfa(rng, 6, 0.15, 0.10),
                            build.random_dfa(rng, 8, tagged_rate=0.5), 5)
    slots = list(range(64))
    rng.shuffle(slots)
    image.assign(slots)
    tableset.add_dfa_rule(48, image, [2, 3])

    tableset.add_backtrack_rule(58, r"(\w+) \1")
    tableset.add_disabled_rule(61, rng.randrange(1 << 31), rng.randrange(1 << 29))
    return tableset


# -----------------------------------------------------------------------------
# Job mixes
# -----------------------------------------------------------------------------

def mixed_jobs(case, count, dfa_rules, backtrack_rules, tagged_rules, lengths=(64, 512),
               span=(8, 64)):
    """Workload mix: one job in eight matches, half of those on tagged
    rules, one in 32 on backtracking."""
    rng = case.rng
    kinds = []
    backtrack_count = count // 32
    backtrack_matches = backtrack_count // 2
    match_count = count // 8
    tagged_matches = match_count // 2
    untagged = [number for number in dfa_rules if number not in tagged_rules]
    for index in range(backtrack_count):
        kinds.append(("backtrack", rng.choice(backtrack_rules), index < backtrack_matches))
    for index in range(match_count - backtrack_matches):
        pool = tagged_rules if index < tagged_matches else untagged
        kinds.append(("dfa", rng.choice(pool), True))
    while len(kinds) < count:
        kinds.append(("dfa", rng.choice(dfa_rules), False))
    rng.shuffle(kinds)

    for kind, number, matches in kinds:
        length = rng.randint(*lengths)
        if matches:
            low, high = span if number in tagged_rules else (1, span[1])
            window = case.matching_window(number, length, low, high)
        else:
            window = case.clean_window(number, length)
        case.add_job(number, length, window, model.MATCH if matches else model.NO_MATCH)


def build_workload(tableset):
    case = Case("workload", "Sustained workload: lengths 64 to 512, one job in eight "
                "matches, half of the matches tagged, one in 32 backtracking.", tableset)
    dfa_rules = [number for number, _, _ in WORKLOAD_DFA_RULES]
    tagged = [number for number, _, flag in WORKLOAD_DFA_RULES if flag]
    backtrack_rules = [number for number, _ in WORKLOAD_BACKTRACK_RULES]
    mixed_jobs(case, 192, dfa_rules, backtrack_rules, tagged)
    return case


def build_intake(tableset):
    case = Case("intake", "Intake rate: the workload length mix back to back, as "
                "many jobs as fit in the sixteen half-windows.", tableset)
    rng = case.rng
    dfa_rules = [number for number, _, _ in WORKLOAD_DFA_RULES]
    lengths = [64, 64]
    used = 2
    while used < 16:
        length = rng.randint(64, 512)
        need = 1 if length <= 256 else 2
        if used + need > 16:
            length = rng.randint(64, 256)
            need = 1
        lengths.append(length)
        used += need
    rng.shuffle(lengths)
    for index, length in enumerate(lengths):
        number = rng.choice(dfa_rules)
        if index % 8 == 3:
            window = case.matching_window(number, length, 1, 64)
            case.add_job(number, length, window, model.MATCH)
        else:
            case.add_job(number, length, case.clean_window(number, length), model.NO_MATCH)
    return case


def build_backpressure(tableset):
    case = Case("backpressure", "Workload mix, shorter, with pairs of jobs of one flow "
                "tag and rule where the later, shorter job matches.", tableset)
    rng = case.rng
    dfa_rules = [number for number, _, _ in WORKLOAD_DFA_RULES]
    tagged = [number for number, _, flag in WORKLOAD_DFA_RULES if flag]
    backtrack_rules = [number for number, _ in WORKLOAD_BACKTRACK_RULES]
    mixed_jobs(case, 64, dfa_rules, backtrack_rules, tagged)

    for number in (3, 41, 47, 60):
        flow_tag = case.flow_tag()
        long_length = rng.randint(400, 512)
        short_length = rng.randint(24, 96)
        case.add_job(number, long_length, case.clean_window(number, long_length),
                     model.NO_MATCH, flow_tag=flow_tag)
        low = 8 if number in tagged else 1
        case.add_job(number, short_length,
                     case.matching_window(number, short_length, low, short_length - 2),
                     model.MATCH, flow_tag=flow_tag)
    return case


def build_one_bank():
    tableset = one_bank_tables(random.Random(f"{SEED}:one_bank tables"))
    case = Case("one_bank", "Every job on one rule with a single copy in a single bank.",
                tableset)
    rng = case.rng
    for index in range(48):
        length = rng.randint(64, 512)
        if index % 8 == 5:
            case.add_job(9, length, case.matching_window(9, length, 1, 64), model.MATCH)
        else:
            case.add_job(9, length, case.clean_window(9, length), model.NO_MATCH)
    return case


def build_long_tagged():
    tableset = long_tagged_tables(random.Random(f"{SEED}:long_tagged tables"))
    case = Case("long_tagged", "Tagged matches with spans of 200 to 500 bytes.", tableset)
    rng = case.rng
    for index in range(24):
        number = (14, 29)[index % 2]
        span = rng.randint(200, 500)
        length = rng.randint(min(span + 4, 512), 512)
        window = case.matching_window(number, length, span, min(span + 12, 500))
        case.add_job(number, length, window, model.MATCH)
    return case


def build_capture():
    tableset = capture_tables(random.Random(f"{SEED}:capture tables"))
    case = Case("capture", "Tagged rules of several shapes and every tag operation "
                "source.", tableset)
    rng = case.rng
    rules = [2, 11, 17, 23, 31, 36, 42, 55]
    for index in range(40):
        number = rules[index % len(rules)]
        length = rng.randint(16, 200)
        if index % 10 == 9:
            case.add_job(number, length, case.clean_window(number, length), model.NO_MATCH)
        else:
            high = 64 if number != 55 else 120
            window = case.matching_window(number, length, 1, min(high, length - 2))
            case.add_job(number, length, window, model.MATCH)

    # More random-operation jobs until every source has been applied
    for _ in range(40):
        if not missing_tag_sources(case):
            break
        length = rng.randint(100, 200)
        case.add_job(55, length, case.matching_window(55, length, 60, length - 2),
                     model.MATCH)
    return case


def build_backtrack():
    tableset = backtrack_tables(random.Random(f"{SEED}:backtrack tables"))
    case = Case("backtrack", "Backtracking rules with backreferences, a stack "
                "overflow and a step-limit job.", tableset, step_limit=0x0C00)
    rng = case.rng

    for index in range(24):
        number, pattern, _ = BACKTRACK_PATTERNS[index % len(BACKTRACK_PATTERNS)]
        length = rng.randint(16, 80)
        if index % 3 == 2:
            case.add_job(number, length, case.clean_window(number, length), model.NO_MATCH)
        else:
            window = case.matching_window(number, length, 1, length - 2)
            case.add_job(number, length, window, model.MATCH)

    # Instruction corners, without and with the optional y
    for text in (b"xz", b"xyyz", b"x12#z", b"qqxy%%zq", b"xyy!!z", b"zzyx"):
        case.add_job(49, len(text), text)

    # Each digit of a long run leaves two entries on the stack
    window = bytes(rng.choice(b"0123456789") for _ in range(200)) + b" q"
    case.add_job(8, len(window), window, model.STACK_OVERFLOW)

    # Many short words; a word never starts with a letter of the word before,
    # so no suffix of one word repeats at the start of the next
    words = [lowercase_word(rng, 2, 7)]
    while sum(len(word) + 1 for word in words) < 420:
        word = lowercase_word(rng, 2, 7)
        if word[0] not in words[-1]:
            words.append(word)
    window = b" ".join(words)[:420]
    case.add_job(8, len(window), window, model.STEP_LIMIT)

    # DFA jobs beside them, abcd|bc taking its leftmost match
    case.add_job(13, 64, case.matching_window(13, 64, 2, 4), model.MATCH)
    case.add_job(13, 4, b"abcd", model.MATCH, span=(0, 4))
    case.add_job(13, 8, b"xxabcdbc", model.MATCH, span=(2, 6))
    case.add_job(16, 4, b"abcd", model.MATCH, span=(0, 2))
    return case


def build_malformed():
    tableset = malformed_tables(random.Random(f"{SEED}:malformed tables"))
    case = Case("malformed", "Header checks, early and late job_last, stray beats.",
                tableset)
    rng = case.rng

    def ordinary():
        number = rng.choice([5, 9])
        length = rng.randint(20, 100)
        if rng.random() < 0.5:
            case.add_job(number, length, case.clean_window(number, length), model.NO_MATCH)
        else:
            window = case.matching_window(number, length, 2, 16)
            case.add_job(number, length, window, model.MATCH)

    # Stray beats before the first header
    case.add_stray_beat()
    case.add_stray_beat(last=1)
    ordinary()
    case.add_job(5, 4, b"abcd", model.MATCH, span=(0, 4))

    # Length 0, above 512, and BAD_LENGTH ahead of BAD_RULE
    case.add_job(5, 0, bytes(8), model.BAD_LENGTH)
    case.add_job(9, 0, b"", model.BAD_LENGTH, header_last=True)
    case.add_job(5, 600, bytes(rng.randrange(256) for _ in range(600)), model.BAD_LENGTH,
                 first_on=(3,))
    case.add_job(20, 513, bytes(24), model.BAD_LENGTH)
    case.add_job(40, 1023, bytes(16), model.BAD_LENGTH)
    ordinary()

    # Rules not enabled
    case.add_job(20, 40, case.clean_window(5, 40), model.BAD_RULE)
    case.add_job(40, 16, bytes(16), model.BAD_RULE)
    case.add_job(20, 32, b"", model.BAD_RULE, header_last=True)
    ordinary()

    # Early job_last; the first job would match inside its first eight bytes
    window = bytearray(case.clean_window(5, 512))
    window[1:5] = b"abcd"
    window[0] = window[5] = 0x80
    if case.scan(5, window[:8]).status != model.MATCH:
        raise build.BuildError("the early job_last case does not match in 8 bytes")
    case.add_job(5, 512, window[:8], model.SHORT)
    window = case.matching_window(9, 100, 8, 30)
    case.add_job(9, 100, window[:48], model.SHORT)
    case.add_job(14, 200, case.matching_window(14, 200, 3, 9)[:64], model.SHORT)
    case.add_job(5, 17, case.clean_window(5, 17)[:16], model.SHORT)
    ordinary()

    # Header with job_last high and a legal length
    case.add_job(5, 64, b"", model.SHORT, header_last=True)
    case.add_job(14, 9, b"", model.SHORT, header_last=True)

    # Late job_last beside ordinary jobs, one with a match in its window
    ordinary()
    case.add_job(5, 40, case.clean_window(5, 40), model.LONG, extra_beats=1)
    ordinary()
    case.add_job(9, 61, case.matching_window(9, 61, 8, 20), model.LONG, extra_beats=3,
                 first_on=(9,))
    case.add_job(14, 24, case.matching_window(14, 24, 3, 9), model.LONG, extra_beats=2)
    ordinary()

    # job_first high on a payload beat is ignored
    case.add_job(9, 80, case.matching_window(9, 80, 8, 30), model.MATCH, first_on=(2,))

    # Stray beats between jobs
    case.add_stray_beat()
    ordinary()
    case.add_stray_beat(last=1)
    case.add_stray_beat()
    ordinary()
    return case


def build_starvation():
    tableset = starvation_tables(random.Random(f"{SEED}:starvation tables"))
    case = Case("starvation", "A four-bank rule with one copy among one-bank rules "
                "with few copies.", tableset)
    rng = case.rng
    one_bank = [number for number, _, _, _ in STARVATION_RULES]
    for index in range(72):
        length = rng.randint(64, 256)
        if index % 9 == 4:
            number = 1
        else:
            number = rng.choice(one_bank)
        if index % 4 == 1:
            window = case.matching_window(number, length, 1, 32)
            case.add_job(number, length, window, model.MATCH)
        else:
            case.add_job(number, length, case.clean_window(number, length), model.NO_MATCH)
    return case


def build_banks():
    tableset = banks_tables(random.Random(f"{SEED}:banks tables"))
    case = Case("banks", "Rules of one to eight banks with copies that share banks "
                "and wrap past bank 7. Groups of jobs, each ended by a stray beat, start "
                "a rule while a one-bank job holds some or all of its copies in either "
                "parity, and then keep bank 7 held in both parities while jobs of the "
                "eight-bank rule wait in slots 2 to 15. Mixed traffic follows, most jobs "
                "matching, some with a tail that the forward pass runs over.", tableset)
    rng = case.rng

    # Held copies. For parity 1, three filler jobs first take the even
    # contexts. Filler and holder lengths vary, so the rule's job lands in
    # several slots.
    filler = BANKS_FILLER[0]
    for index, (entry, bank, parity) in enumerate(bank_groups()):
        number, _, _, _, pool, *_ = entry
        for count in range(3 * parity):
            length = 512 if count < index % 4 else 256
            case.add_job(filler, length, case.clean_window(filler, length), model.NO_MATCH)
        holder = BANKS_HOLDERS[bank][0]
        length = 480 if index // 4 % 2 == 0 else 240
        window = case.matching_window(holder, length, 3, 12, late=True)
        case.add_job(holder, length, window, model.MATCH)
        length = rng.randint(96, 256)
        tail = None if pool is None else (pool, 16, 48)
        window = case.matching_window(number, length, 3, 40, tail=tail, late=True)
        case.add_job(number, length, window, model.MATCH)
        case.add_stray_beat()

    # A job of the eight-bank rule waiting in each of slots 2 to 15, while one
    # holder in each parity keeps bank 7
    holder = BANKS_HOLDERS[7][0]
    for _ in range(2):
        case.add_job(holder, 240, case.matching_window(holder, 240, 3, 12, late=True),
                     model.MATCH)
    widest = BANKS_RULES[-1][0]
    for _ in range(14):
        length = rng.randint(24, 64)
        case.add_job(widest, length, case.matching_window(widest, length, 8, 20, late=True),
                     model.MATCH)
    case.add_stray_beat()

    # Mixed traffic
    shares = [share for *_, share, _ in BANKS_RULES]
    for index in range(128):
        number, _, _, _, pool, _, lengths = rng.choices(BANKS_RULES, shares)[0]
        length = rng.randint(*lengths)
        if index % 8 == 7:
            case.add_job(number, length, case.clean_window(number, length), model.NO_MATCH)
        else:
            tail = None if pool is None else (pool, 16, 48)
            window = case.matching_window(number, length, 3, 40, tail=tail, late=True)
            case.add_job(number, length, window, model.MATCH)
    return case


def build_ahb_tables():
    tableset = ahb_tables_set(random.Random(f"{SEED}:ahb_tables tables"))
    case = Case("ahb_tables", "Small table set over every table region and 40 short "
                "jobs.", tableset)
    rng = case.rng
    rules = [6, 24, 37, 48, 58]
    for index in range(40):
        number = rules[index % len(rules)]
        length = rng.randint(16, 96)
        if number == 58:
            if index % 2:
                window = case.matching_window(58, length, 3, length - 2)
            else:
                window = case.clean_window(58, length)
        else:
            window = bytes(rng.randrange(256) for _ in range(length))
        case.add_job(number, length, window)
    return case


# -----------------------------------------------------------------------------
# Checks against Python's re
# -----------------------------------------------------------------------------

def leftmost_longest(compiled, window):
    """Every start and end, by fullmatch."""
    for s in range(len(window)):
        for e in range(len(window), s, -1):
            if compiled.fullmatch(window, s, e):
                return s, e
    return None


def leftmost_longest_fast(compiled, window):
    """Leftmost start by search, then every end from that start."""
    found = compiled.search(window)
    if found is None:
        return None
    s = found.start()
    for e in range(len(window), s, -1):
        if compiled.fullmatch(window, s, e):
            return s, e
    raise build.BuildError("search found a start that fullmatch does not confirm")


def group_tags(match, groups):
    tags = []
    for group in range(1, groups + 1):
        start, end = match.span(group)
        tags += [model.NO_TAG, model.NO_TAG] if start < 0 else [start, end]
    return tags


def pattern_alphabet(rng, pattern):
    node, _ = build.parse(pattern)
    sets = []

    def walk(item):
        if item.kind == "set":
            sets.append(sorted(item.byteset))
        for child in item.children:
            walk(child)

    walk(node)
    alphabet = set()
    for members in sets:
        alphabet.update(rng.sample(members, min(3, len(members))))
    alphabet.update(rng.sample(range(256), 3))
    return sorted(alphabet)


class CheckCounts:
    def __init__(self):
        self.windows = 0
        self.matches = 0
        self.captures = 0
        self.programs = 0
        self.jobs = 0
        self.limited = 0


def check_dfa_rule(case, number, counts, windows=150, longest=40):
    """Model against every start and end on random windows."""
    rng = random.Random(f"{SEED}:brute force:{case.name}:{number}")
    entry = case.tableset.rules[number]
    compiled = case.regex(number)
    automaton = entry.image.automaton
    alphabet = pattern_alphabet(rng, entry.pattern)
    for _ in range(windows):
        length = rng.randint(1, longest)
        window = bytearray(rng.choice(alphabet) for _ in range(length))
        if rng.random() < 0.5:
            text = sample_match(rng, automaton, 1, 24)
            if len(text) <= length:
                at = rng.randint(0, length - len(text))
                window[at:at + len(text)] = text
        window = bytes(window)
        expected = leftmost_longest(compiled, window)
        result = case.scan(number, window)
        compare_dfa(case, number, window, expected, result, compiled)
        counts.windows += 1
        counts.matches += expected is not None
        counts.captures += expected is not None and entry.tagged


def compare_dfa(case, number, window, expected, result, compiled):
    entry = case.tableset.rules[number]
    got = (result.start, result.end) if result.status == model.MATCH else None
    if got != expected:
        raise build.BuildError(f"rule {number} {entry.pattern!r} on {window!r}: "
                               f"model {got}, leftmost-longest {expected}")
    if expected is not None and entry.tagged and not entry.random_tags:
        match = compiled.fullmatch(window, *expected)
        groups = entry.image.automaton.groups
        wanted = group_tags(match, groups)[:entry.tag_count]
        if result.tags[:entry.tag_count] != wanted:
            raise build.BuildError(f"rule {number} {entry.pattern!r} on {window!r}: "
                                   f"tags {result.tags[:entry.tag_count]}, re {wanted}")


def compare_backtrack(case, number, window, result, counts):
    entry = case.tableset.rules[number]
    if result.status not in (model.MATCH, model.NO_MATCH):
        counts.limited += 1
        return
    found = case.regex(number).search(window)
    got = (result.start, result.end) if result.status == model.MATCH else None
    wanted = found.span() if found else None
    if got != wanted:
        raise build.BuildError(f"rule {number} {entry.pattern!r} on {window!r}: "
                               f"model {got}, re.search {wanted}")
    if found:
        groups = case.regex(number).groups
        if result.tags[:2 * groups] != group_tags(found, groups):
            raise build.BuildError(f"rule {number} {entry.pattern!r} on {window!r}: "
                                   "captures differ from re.search")


def check_backtrack_rule(case, number, counts, windows=150, longest=40):
    """Programs against re.search, which has the same priority order."""
    rng = random.Random(f"{SEED}:programs:{case.name}:{number}")
    entry = case.tableset.rules[number]
    alphabet = pattern_alphabet(rng, entry.pattern)
    rule = case.rule(number)
    for _ in range(windows):
        length = rng.randint(1, longest)
        window = bytearray(rng.choice(alphabet) for _ in range(length))
        if rng.random() < 0.5:
            text = backtrack_match(rng, entry.pattern, 1, 24)
            if len(text) <= length:
                at = rng.randint(0, length - len(text))
                window[at:at + len(text)] = text
        window = bytes(window)
        plain = model.backtrack(case.tables, rule, window, 1 << 20)
        tags = plain.captures + [model.NO_TAG] * 8
        result = model.ScanResult(plain.status, plain.start, plain.end, tags)
        compare_backtrack(case, number, window, result, counts)
        counts.programs += 1


def check_case_jobs(case, outcomes, counts):
    """Planned statuses, re on every regex job and step-limit margins."""
    planned = dict(case.planned)
    for outcome in outcomes:
        header = outcome.header
        wanted, span = planned[header.job]
        if wanted is not None and outcome.status != wanted:
            raise build.BuildError(f"{case.name}: job {header.job:#06x} is "
                                   f"{model.STATUS_NAMES[outcome.status]}, planned "
                                   f"{model.STATUS_NAMES[wanted]}")
        if span is not None and (outcome.scan.start, outcome.scan.end) != span:
            raise build.BuildError(f"{case.name}: job {header.job:#06x} matches "
                                   f"{outcome.scan.start} to {outcome.scan.end}, planned {span}")
        if outcome.status not in (model.MATCH, model.NO_MATCH, model.STACK_OVERFLOW,
                                  model.STEP_LIMIT):
            continue
        entry = case.tableset.rules[header.rule]
        window = job_window(case, header)
        if entry.kind == "backtrack":
            check_step_margin(case, entry, window)
            if entry.pattern is not None:
                compare_backtrack(case, header.rule, window, outcome.scan, counts)
        elif entry.pattern is not None:
            expected = leftmost_longest_fast(case.regex(header.rule), window)
            compare_dfa(case, header.rule, window, expected, outcome.scan,
                        case.regex(header.rule))
        counts.jobs += 1


def job_window(case, header):
    """Window bytes of a complete job, taken back from the beats."""
    index = case.headers[header.job]
    data = bytearray()
    for _, _, word in case.beats[index + 1:index + 1 + (header.length + 7) // 8]:
        data += word.to_bytes(8, "little")
    return bytes(data[:header.length])


def check_step_margin(case, entry, window):
    """Keep every backtracking job two steps or more away from STEP_LIMIT, so
    that an off-by-one reading of the budget shows as a clear failure."""
    unlimited = model.backtrack(case.tables, case.rule(entry.number), window, 1 << 20)
    if abs(unlimited.steps - case.step_limit) < 2:
        raise build.BuildError(f"{case.name}: a job of rule {entry.number} takes "
                               f"{unlimited.steps} steps against a limit of {case.step_limit}")


def missing_tag_sources(case):
    applied = set()
    model.run_stream(case.tables, case.beats, applied)
    wanted = {(source, 0) for source in range(model.TAGS)} | {(16, 0), (16, 1)}
    missing = wanted - applied
    if not any(source > model.TAGS for source, _ in applied):
        missing.add(("reserved", 0))
    return missing


def check_tag_sources(case):
    """Every source of a tag operation is applied at least once."""
    missing = missing_tag_sources(case)
    if missing:
        raise build.BuildError(f"capture: tag sources not applied: {sorted(missing, key=str)}")


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def write_case(folder, case, outcomes):
    folder.mkdir(parents=True, exist_ok=True)
    banner = [f"// Generated by {COMMAND}. Do not edit.", f"// Case {case.name}."]

    lines = banner + [f"{address:04x}{data:08x}" for address, data in case.tableset.writes()]
    lines.append("ffffffffffff")
    (folder / "tables.hex").write_text("\n".join(lines) + "\n")

    lines = banner + [f"{case.step_limit:08x}", f"{case.age_limit:08x}"]
    (folder / "config.hex").write_text("\n".join(lines) + "\n")

    lines = banner + [f"{(first << 65) | (last << 64) | data:017x}"
                      for first, last, data in case.beats]
    lines.append("c0000000000000000")
    (folder / "jobs.hex").write_text("\n".join(lines) + "\n")

    lines = banner + model.expected_lines(outcomes)
    (folder / "expect.hex").write_text("\n".join(lines) + "\n")

    lines = banner + [f"{model.total_steps(outcomes):08x}"]
    (folder / "steps.hex").write_text("\n".join(lines) + "\n")

    statuses = collections.Counter(model.STATUS_NAMES[outcome.status] for outcome in outcomes)
    payload = sum(outcome.window_length for outcome in outcomes)
    text = [
        f"{case.name}",
        "",
        f"Generated by `{COMMAND}`. Do not edit.",
        "",
        case.description,
        "",
        f"Jobs: {len(outcomes)}. Beats sent: {len(case.beats)}. "
        f"Window bytes of accepted jobs: {payload}.",
        f"Records: {sum(len(outcome.beats) for outcome in outcomes)} beats. "
        f"DFA steps: {model.total_steps(outcomes)}.",
        f"STEP_LIMIT {case.step_limit:#06x}, AGE_LIMIT {case.age_limit}.",
        "Statuses: " + ", ".join(f"{name} {count}" for name, count in sorted(statuses.items())) + ".",
        "",
    ]
    (folder / "README").write_text("\n".join(text))


def summary(case, outcomes):
    statuses = collections.Counter(model.STATUS_NAMES[outcome.status] for outcome in outcomes)
    payload = sum(outcome.window_length for outcome in outcomes)
    writes = len(case.tableset.writes())
    return (f"{case.name:13} jobs {len(outcomes):4}  beats {len(case.beats):5}  "
            f"bytes {payload:6}  writes {writes:5}  steps {model.total_steps(outcomes):6}  "
            + " ".join(f"{name}={count}" for name, count in sorted(statuses.items())))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

CASE_NAMES = ["workload", "intake", "one_bank", "long_tagged", "backpressure", "capture",
              "backtrack", "malformed", "starvation", "banks", "ahb_tables"]


def build_cases(names):
    workload_set = None
    if {"workload", "intake", "backpressure"} & set(names):
        workload_set = workload_tables(random.Random(f"{SEED}:workload tables"))
    builders = {
        "workload": lambda: build_workload(workload_set),
        "intake": lambda: build_intake(workload_set),
        "backpressure": lambda: build_backpressure(workload_set),
        "one_bank": build_one_bank,
        "long_tagged": build_long_tagged,
        "capture": build_capture,
        "backtrack": build_backtrack,
        "malformed": build_malformed,
        "starvation": build_starvation,
        "banks": build_banks,
        "ahb_tables": build_ahb_tables,
    }
    return [builders[name]() for name in names]


def main():
    parser = argparse.ArgumentParser(description="Write the rex_engine test cases.")
    parser.add_argument("--out", default="tests/cases", help="case folder root")
    parser.add_argument("--case", action="append", choices=CASE_NAMES,
                        help="only this case (repeatable)")
    arguments = parser.parse_args()
    names = arguments.case or CASE_NAMES

    counts = CheckCounts()
    checked_sets = set()
    try:
        cases = build_cases(names)
        for case in cases:
            outcomes = model.run_stream(case.tables, case.beats)

            # Random windows once per table set, then every job of the case
            if id(case.tableset) not in checked_sets:
                checked_sets.add(id(case.tableset))
                for number, entry in sorted(case.tableset.rules.items()):
                    if entry.pattern is None:
                        continue
                    if entry.kind == "dfa":
                        check_dfa_rule(case, number, counts)
                    elif entry.kind == "backtrack":
                        check_backtrack_rule(case, number, counts)
            check_case_jobs(case, outcomes, counts)
            if case.name == "capture":
                check_tag_sources(case)

            write_case(pathlib.Path(arguments.out) / case.name, case, outcomes)
            print(summary(case, outcomes))
    except (build.BuildError, model.ModelError) as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1

    print(f"brute force: {counts.windows} random windows on DFA rules "
          f"({counts.matches} with a match, {counts.captures} capture checks), "
          f"{counts.programs} on programs, {counts.jobs} case jobs checked, "
          f"{counts.limited} ended by a limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
