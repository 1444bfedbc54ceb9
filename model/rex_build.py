# =============================================================================
# rex_build.py
# Rule images, table placement and AHB table writes
# =============================================================================

import rex_model as model

# -----------------------------------------------------------------------------
# Byte sets
# -----------------------------------------------------------------------------

ALL_BYTES = frozenset(range(256))
DIGIT_BYTES = frozenset(range(0x30, 0x3A))
WORD_BYTES = frozenset(list(range(0x30, 0x3A)) + list(range(0x41, 0x5B))
                       + list(range(0x61, 0x7B)) + [0x5F])
SPACE_BYTES = frozenset(b" \t\n\r\f\v")

CLASSES = 16


class BuildError(Exception):
    """A rule that cannot be turned into tables as asked."""


# -----------------------------------------------------------------------------
# Regular expression parser
# -----------------------------------------------------------------------------

class Node:
    def __init__(self, kind, children=(), byteset=None, group=0):
        self.kind = kind
        self.children = list(children)
        self.byteset = byteset
        self.group = group


class Parser:
    """Python re syntax on bytes, without anchors or lazy quantifiers."""

    def __init__(self, pattern):
        self.text = pattern
        self.pos = 0
        self.groups = 0

    def parse(self):
        node = self.alternation()
        if self.pos != len(self.text):
            raise BuildError(f"unexpected {self.text[self.pos]!r} in {self.text!r}")
        return node

    def peek(self):
        return self.text[self.pos] if self.pos < len(self.text) else None

    def take(self):
        if self.pos >= len(self.text):
            raise BuildError(f"pattern {self.text!r} ends early")
        char = self.text[self.pos]
        self.pos += 1
        return char

    def alternation(self):
        branches = [self.sequence()]
        while self.peek() == "|":
            self.take()
            branches.append(self.sequence())
        return branches[0] if len(branches) == 1 else Node("alt", branches)

    def sequence(self):
        items = []
        while self.peek() not in (None, "|", ")"):
            items.append(self.repeat())
        return items[0] if len(items) == 1 else Node("cat", items)

    def repeat(self):
        node = self.atom()
        while self.peek() in ("*", "+", "?", "{"):
            char = self.take()
            if char == "*":
                node = Node("star", [node])
            elif char == "+":
                node = Node("plus", [node])
            elif char == "?":
                node = Node("opt", [node])
            else:
                node = self.counted(node)
        return node

    def counted(self, node):
        closing = self.text.index("}", self.pos)
        bounds = self.text[self.pos:closing].split(",")
        self.pos = closing + 1
        low = int(bounds[0])
        high = int(bounds[-1]) if bounds[-1] else None
        if high is None or contains_group(node):
            raise BuildError("only {m} and {m,n} without groups are supported")
        items = [copy_node(node) for _ in range(low)]
        items += [Node("opt", [copy_node(node)]) for _ in range(high - low)]
        return Node("cat", items)

    def atom(self):
        char = self.take()
        if char == "(":
            if self.text.startswith("?:", self.pos):
                self.pos += 2
                node = self.alternation()
            else:
                self.groups += 1
                group = self.groups
                node = Node("group", [self.alternation()], group=group)
            if self.take() != ")":
                raise BuildError(f"missing ')' in {self.text!r}")
            return node
        if char == "[":
            return Node("set", byteset=self.bracket())
        if char == ".":
            return Node("set", byteset=ALL_BYTES)
        if char == "\\":
            return self.escape()
        if char in "*+?{})|":
            raise BuildError(f"unexpected {char!r} in {self.text!r}")
        return Node("set", byteset=frozenset([ord(char)]))

    def escape(self):
        char = self.take()
        if char.isdigit() and char != "0":
            return Node("backref", group=int(char))
        return Node("set", byteset=self.escape_set(char))

    def escape_set(self, char):
        if char == "d":
            return DIGIT_BYTES
        if char == "D":
            return ALL_BYTES - DIGIT_BYTES
        if char == "w":
            return WORD_BYTES
        if char == "W":
            return ALL_BYTES - WORD_BYTES
        if char == "s":
            return SPACE_BYTES
        if char == "S":
            return ALL_BYTES - SPACE_BYTES
        if char == "x":
            value = int(self.text[self.pos:self.pos + 2], 16)
            self.pos += 2
            return frozenset([value])
        if char == "n":
            return frozenset([0x0A])
        if char == "t":
            return frozenset([0x09])
        return frozenset([ord(char)])

    def bracket(self):
        negate = False
        if self.peek() == "^":
            self.take()
            negate = True
        members = set()
        first = True
        while True:
            char = self.take()
            if char == "]" and not first:
                break
            first = False
            if char == "\\":
                items = self.escape_set(self.take())
            else:
                items = frozenset([ord(char)])
            if self.peek() == "-" and self.text[self.pos + 1] != "]" and len(items) == 1:
                self.take()
                high = self.take()
                if high == "\\":
                    high_set = self.escape_set(self.take())
                    high_value = min(high_set)
                else:
                    high_value = ord(high)
                low_value = min(items)
                items = frozenset(range(low_value, high_value + 1))
            members |= items
        return ALL_BYTES - members if negate else frozenset(members)


def contains_group(node):
    if node.kind in ("group", "backref"):
        return True
    return any(contains_group(child) for child in node.children)


def copy_node(node):
    return Node(node.kind, [copy_node(child) for child in node.children],
                node.byteset, node.group)


def parse(pattern):
    parser = Parser(pattern)
    node = parser.parse()
    return node, parser.groups


# -----------------------------------------------------------------------------
# Position automaton with tags
# -----------------------------------------------------------------------------

class Fragment:
    def __init__(self, nullable, null, first, last, follow):
        self.nullable = nullable
        self.null = null
        self.first = first
        self.last = last
        self.follow = follow


class PositionAutomaton:
    """Glushkov automaton; position 0 is the start, tags 2g-2 and 2g-1
    open and close group g."""

    def __init__(self, pattern, class_members):
        node, self.groups = parse(pattern)
        self.pattern = pattern
        self.bytesets = [frozenset()]
        self.ambiguous = False

        fragment = self.visit(node)
        if fragment.nullable:
            raise BuildError(f"{pattern!r} matches the empty string")

        self.follow = dict(fragment.follow)
        for y, tags in fragment.first.items():
            self.follow[(0, y)] = tags
        self.last = fragment.last
        self.first_set = frozenset(fragment.first)
        self.last_set = frozenset(fragment.last)

        count = len(self.bytesets)
        self.successors = {x: [] for x in range(count)}
        self.predecessors = {x: [] for x in range(count)}
        for (x, y) in sorted(self.follow):
            self.successors[x].append(y)
            if x != 0:
                self.predecessors[y].append(x)

        self.classes = [frozenset()] + [self.class_set(byteset, class_members)
                                        for byteset in self.bytesets[1:]]

    def class_set(self, byteset, class_members):
        classes = set()
        for number, members in enumerate(class_members):
            if not members:
                continue
            inside = members & byteset
            if inside and inside != members:
                raise BuildError(f"class {number} splits a byte set of {self.pattern!r}")
            if inside:
                classes.add(number)
        return frozenset(classes)

    def merge(self, target, key, tags):
        if key in target and target[key] != tags:
            self.ambiguous = True
            return
        target[key] = tags

    def visit(self, node):
        kind = node.kind
        if kind == "set":
            position = len(self.bytesets)
            self.bytesets.append(node.byteset)
            empty = frozenset()
            return Fragment(False, empty, {position: empty}, {position: empty}, {})

        if kind == "backref":
            raise BuildError(f"{self.pattern!r} has a backreference, use a program")

        if kind == "group":
            inner = self.visit(node.children[0])
            opening = 2 * node.group - 2
            closing = opening + 1
            if closing >= model.TAGS:
                raise BuildError(f"{self.pattern!r} has more than eight groups")
            return Fragment(inner.nullable, inner.null | {opening, closing},
                            {y: tags | {opening} for y, tags in inner.first.items()},
                            {x: tags | {closing} for x, tags in inner.last.items()},
                            inner.follow)

        if kind == "cat":
            result = Fragment(True, frozenset(), {}, {}, {})
            for child in node.children:
                part = self.visit(child)
                first = dict(result.first)
                if result.nullable:
                    for y, tags in part.first.items():
                        self.merge(first, y, result.null | tags)
                last = dict(part.last)
                if part.nullable:
                    for x, tags in result.last.items():
                        self.merge(last, x, tags | part.null)
                follow = dict(result.follow)
                follow.update(part.follow)
                for x, tail in result.last.items():
                    for y, head in part.first.items():
                        self.merge(follow, (x, y), tail | head)
                result = Fragment(result.nullable and part.nullable,
                                  result.null | part.null, first, last, follow)
            return result

        if kind == "alt":
            parts = [self.visit(child) for child in node.children]
            first, last, follow = {}, {}, {}
            for part in parts:
                first.update(part.first)
                last.update(part.last)
                follow.update(part.follow)
            nullable_parts = [part for part in parts if part.nullable]
            null = nullable_parts[0].null if nullable_parts else frozenset()
            return Fragment(bool(nullable_parts), null, first, last, follow)

        inner = self.visit(node.children[0])
        follow = dict(inner.follow)
        if kind in ("star", "plus"):
            for x, tail in inner.last.items():
                for y, head in inner.first.items():
                    self.merge(follow, (x, y), tail | head)
        if kind == "plus":
            return Fragment(inner.nullable, inner.null, inner.first, inner.last, follow)
        null = inner.null if inner.nullable else frozenset()
        return Fragment(True, null, inner.first, inner.last, follow)

    def step(self, positions, byte_class):
        return frozenset(y for x in positions for y in self.successors[x]
                         if byte_class in self.classes[y])


# -----------------------------------------------------------------------------
# DFA construction
# -----------------------------------------------------------------------------

class Transition:
    def __init__(self, target, accept=0, stop=0, tagged=0):
        self.target = target
        self.accept = int(accept)
        self.stop = int(stop)
        self.tagged = int(tagged)


class Dfa:
    """Rows of sixteen transitions; a target of None ends the pass."""

    def __init__(self, rows, operations=None):
        self.rows = rows
        self.operations = operations or {}

    def __len__(self):
        return len(self.rows)


def build_forward(automaton):
    """Unanchored forward DFA with threads ordered by start offset."""
    start = (False, (frozenset([0]),))
    states = [start]
    index = {start: 0}
    rows = []

    while len(rows) < len(states):
        accepted, threads = states[len(rows)]
        row = []
        for byte_class in range(CLASSES):
            # Each position belongs to the oldest thread that holds it.
            stepped = []
            seen = set()
            for thread in threads:
                moved = automaton.step(thread, byte_class) - seen
                seen |= moved
                stepped.append(moved)

            oldest = next((k for k, thread in enumerate(stepped)
                           if thread & automaton.last_set), None)
            accept = oldest is not None
            if accept:
                stepped = stepped[:oldest + 1]
            now_accepted = accepted or accept
            kept = tuple(thread for thread in stepped if thread)
            if not now_accepted:
                kept += (frozenset([0]),)

            if not kept:
                row.append(Transition(None, accept, stop=1))
                continue
            target = (now_accepted, kept)
            if target not in index:
                index[target] = len(states)
                states.append(target)
            row.append(Transition(index[target], accept))
        rows.append(row)
    return Dfa(rows)


def build_reverse(automaton):
    """Anchored DFA of the reversed rule."""
    end_marker = -1
    start = frozenset([end_marker])
    states = [start]
    index = {start: 0}
    rows = []

    while len(rows) < len(states):
        positions = states[len(rows)]
        row = []
        for byte_class in range(CLASSES):
            moved = set()
            for x in positions:
                candidates = automaton.last_set if x == end_marker else automaton.predecessors[x]
                moved.update(w for w in candidates if byte_class in automaton.classes[w])
            target = frozenset(moved)
            if not target:
                row.append(Transition(None, stop=1))
                continue
            if target not in index:
                index[target] = len(states)
                states.append(target)
            row.append(Transition(index[target], accept=bool(target & automaton.first_set)))
        rows.append(row)
    return Dfa(rows)


def minimize(dfa):
    """Merges states with the same outputs on every input. The tag word of a
    state is part of its output, because the word is addressed by state."""
    def signature(local, blocks):
        row = tuple((transition.accept, transition.stop, transition.tagged,
                     None if transition.target is None else blocks[transition.target])
                    for transition in dfa.rows[local])
        return (blocks[local], row)

    count = len(dfa.rows)
    words = [tuple(dfa.operations.get(local, ())) for local in range(count)]
    labels = {word: index for index, word in enumerate(sorted(set(words)))}
    blocks = [labels[word] for word in words]
    while True:
        signatures = [signature(local, blocks) for local in range(count)]
        numbering = {}
        refined = []
        for item in signatures:
            numbering.setdefault(item, len(numbering))
            refined.append(numbering[item])
        if len(numbering) == len(set(blocks)):
            break
        blocks = refined

    # Renumber blocks in first-seen order, so the start state stays at 0
    order = {}
    for block in blocks:
        order.setdefault(block, len(order))
    rows = [None] * len(order)
    operations = {}
    for local, block in enumerate(blocks):
        new = order[block]
        if rows[new] is None:
            rows[new] = [Transition(None if transition.target is None
                                    else order[blocks[transition.target]],
                                    transition.accept, transition.stop, transition.tagged)
                         for transition in dfa.rows[local]]
            if local in dfa.operations:
                operations[new] = dfa.operations[local]
    return Dfa(rows, operations)


def tag_word(assignments):
    """Operations for {tag: after}, the first tag of each offset from the
    offset and the others copied from it."""
    operations = []
    for after in (0, 1):
        tags = sorted(tag for tag, value in assignments.items() if value == after)
        for position, tag in enumerate(tags):
            source = model.TAGS if position == 0 else tags[0]
            operations.append(encode_operation(tag, source, after if position == 0 else 0))
    if len(operations) > 4:
        raise BuildError("a transition needs more than four tag operations")
    return operations


def encode_operation(dest, source, after=0, valid=1):
    return (valid << 15) | (dest << 11) | (source << 6) | (after << 5)


def build_tagged(automaton):
    """Anchored tagged DFA over a matched span.

    The tag word is addressed by the next state, so states are split by the
    operations that lead into them."""
    if automaton.ambiguous:
        raise BuildError(f"{automaton.pattern!r} has ambiguous tag paths")

    start = (frozenset([0]), frozenset())
    states = [start]
    index = {start: 0}
    rows = []
    operations = {}

    while len(rows) < len(states):
        positions, _ = states[len(rows)]
        row = []
        for byte_class in range(CLASSES):
            assignments = {}
            moved = set()
            for x in sorted(positions):
                for y in automaton.successors[x]:
                    if byte_class not in automaton.classes[y]:
                        continue
                    moved.add(y)
                    pair = {tag: 0 for tag in automaton.follow[(x, y)]}
                    if y in automaton.last_set:
                        pair.update({tag: 1 for tag in automaton.last[y]})
                    for tag, after in pair.items():
                        if assignments.get(tag, after) != after:
                            raise BuildError(f"{automaton.pattern!r} sets tag {tag} "
                                             "two ways on one transition")
                        assignments[tag] = after
            if not moved:
                row.append(Transition(0))
                continue
            signature = frozenset(assignments.items())
            target = (frozenset(moved), signature)
            if target not in index:
                index[target] = len(states)
                states.append(target)
                if signature:
                    operations[index[target]] = tag_word(assignments)
            row.append(Transition(index[target], tagged=bool(signature)))
        rows.append(row)
    return Dfa(rows, operations)


def random_dfa(rng, size, accept_rate=0.0, stop_rate=0.0, tagged_rate=0.0):
    rows = []
    for _ in range(size):
        row = []
        for _ in range(CLASSES):
            row.append(Transition(rng.randrange(size), rng.random() < accept_rate,
                                  rng.random() < stop_rate, rng.random() < tagged_rate))
        rows.append(row)

    targets = sorted({transition.target for row in rows for transition in row
                      if transition.tagged})
    sources = random_sources(rng, 4 * len(targets))
    operations = {}
    for index, target in enumerate(targets):
        operations[target] = [random_operation(rng, *source)
                              for source in sources[4 * index:4 * index + 4]]
    return Dfa(rows, operations)


def random_sources(rng, count):
    """(source, after) pairs, each tag, both offsets and a reserved source
    at least once when count allows."""
    sources = [(tag, 0) for tag in range(model.TAGS)]
    sources += [(model.TAGS, 0), (model.TAGS, 1), (rng.randrange(model.TAGS + 1, 32), 0)]
    while len(sources) < count:
        choice = rng.random()
        if choice < 0.5:
            sources.append((rng.randrange(model.TAGS), 0))
        elif choice < 0.85:
            sources.append((model.TAGS, rng.randrange(2)))
        else:
            sources.append((rng.randrange(model.TAGS + 1, 32), 0))
    rng.shuffle(sources)
    return sources[:count]


def random_operation(rng, source, after):
    valid = int(rng.random() < 0.85)
    return encode_operation(rng.randrange(model.TAGS), source, after, valid)


# -----------------------------------------------------------------------------
# Rule images
# -----------------------------------------------------------------------------

class RuleImage:
    """Forward, reverse and tagged DFAs of one rule with state numbers
    relative to the bank base."""

    def __init__(self, name, forward, reverse, tagged=None, tag_count=0,
                 automaton=None):
        self.name = name
        self.dfas = {"fwd": forward, "rev": reverse}
        if tagged is not None:
            self.dfas["tag"] = tagged
        self.tag_count = tag_count
        self.automaton = automaton
        self.numbers = {}

    @property
    def size(self):
        return sum(len(dfa) for dfa in self.dfas.values())

    @property
    def span(self):
        return max(number >> 6 for number in self.numbers.values()) + 1

    def number(self, key, local):
        return self.numbers[(key, local)]

    def assign(self, slots):
        if len(slots) < self.size:
            raise BuildError(f"{self.name} needs {self.size} states, has {len(slots)}")
        position = 0
        for key, dfa in self.dfas.items():
            for local in range(len(dfa)):
                self.numbers[(key, local)] = slots[position]
                position += 1

    def entry_words(self):
        """(relative state, word, value) for every state of the image."""
        for key, dfa in self.dfas.items():
            for local, row in enumerate(dfa.rows):
                state = self.number(key, local)
                for word in range(4):
                    value = 0
                    for k in range(4):
                        transition = row[4 * word + k]
                        target = 0 if transition.target is None else transition.target
                        entry = (self.number(key, target)
                                 | transition.accept << 9
                                 | transition.stop << 10
                                 | transition.tagged << 11)
                        value |= entry << (16 * k)
                    yield state, word, value

    def operation_words(self):
        """{relative state: 64-bit tag word} for the tagged DFA."""
        words = {}
        tagged = self.dfas.get("tag")
        if tagged is None:
            return words
        for local, operations in tagged.operations.items():
            value = 0
            for k, operation in enumerate(operations):
                value |= operation << (16 * k)
            words[self.number("tag", local)] = value
        return words


def regex_image(name, pattern, class_members, tagged=False):
    automaton = PositionAutomaton(pattern, class_members)
    forward = minimize(build_forward(automaton))
    reverse = minimize(build_reverse(automaton))
    tag_dfa = minimize(build_tagged(automaton)) if tagged else None
    tag_count = 2 * automaton.groups if tagged else 0
    return RuleImage(name, forward, reverse, tag_dfa, tag_count, automaton)


# -----------------------------------------------------------------------------
# Backtracking programs
# -----------------------------------------------------------------------------

def instruction(opcode, operand=0):
    return (opcode << 28) | operand


def byte_ranges(byteset):
    ranges = []
    for value in sorted(byteset):
        if ranges and ranges[-1][1] == value - 1:
            ranges[-1][1] = value
        else:
            ranges.append([value, value])
    return ranges


def compile_program(pattern, base):
    """Backtracking program at address base; greedy, left alternative first."""
    node, groups = parse(pattern)
    if groups > 4:
        raise BuildError(f"{pattern!r} has more than four groups")
    code = []

    def here():
        return base + len(code)

    def emit(word):
        code.append(word)
        return len(code) - 1

    def split(index, preferred, other):
        code[index] = instruction(model.OP_SPLIT, preferred | (other << 8))

    def emit_set(byteset):
        ranges = byte_ranges(byteset)
        outside = byte_ranges(ALL_BYTES - byteset)
        if len(byteset) == 1:
            emit(instruction(model.OP_CHAR, min(byteset)))
        elif len(ranges) == 1:
            emit(instruction(model.OP_RANGE, ranges[0][0] | ranges[0][1] << 8))
        elif len(outside) == 1:
            emit(instruction(model.OP_RANGE, outside[0][0] | outside[0][1] << 8 | 1 << 16))
        else:
            jumps = []
            for low, high in ranges[:-1]:
                fork = emit(0)
                emit(instruction(model.OP_RANGE, low | high << 8))
                jumps.append(emit(0))
                split(fork, base + fork + 1, here())
            emit(instruction(model.OP_RANGE, ranges[-1][0] | ranges[-1][1] << 8))
            for jump in jumps:
                code[jump] = instruction(model.OP_JMP, here())

    def generate(node):
        kind = node.kind
        if kind == "set":
            emit_set(node.byteset)
        elif kind == "cat":
            for child in node.children:
                generate(child)
        elif kind == "alt":
            jumps = []
            for child in node.children[:-1]:
                fork = emit(0)
                generate(child)
                jumps.append(emit(0))
                split(fork, base + fork + 1, here())
            generate(node.children[-1])
            for jump in jumps:
                code[jump] = instruction(model.OP_JMP, here())
        elif kind == "star":
            fork = emit(0)
            generate(node.children[0])
            emit(instruction(model.OP_JMP, base + fork))
            split(fork, base + fork + 1, here())
        elif kind == "plus":
            top = here()
            generate(node.children[0])
            emit(instruction(model.OP_SPLIT, top | (here() + 1) << 8))
        elif kind == "opt":
            fork = emit(0)
            generate(node.children[0])
            split(fork, base + fork + 1, here())
        elif kind == "group":
            emit(instruction(model.OP_SAVE, 2 * node.group - 2))
            generate(node.children[0])
            emit(instruction(model.OP_SAVE, 2 * node.group - 1))
        elif kind == "backref":
            if node.group > 4:
                raise BuildError("a backreference names a group above 4")
            emit(instruction(model.OP_BACKREF, node.group - 1))

    generate(node)
    emit(instruction(model.OP_MATCH))
    if base + len(code) > model.PROGRAM_WORDS:
        raise BuildError("the program store is full")
    return code, groups


# -----------------------------------------------------------------------------
# Table set
# -----------------------------------------------------------------------------

def class_members(class_map):
    members = [set() for _ in range(CLASSES)]
    for byte, number in enumerate(class_map):
        members[number].add(byte)
    return [frozenset(group) for group in members]


class RuleEntry:
    def __init__(self, number, kind, image=None, bases=(), pattern=None,
                 tag_count=0, tag_base=0, prog_start=0, enable=1, raw=None,
                 random_tags=False):
        self.number = number
        self.raw = raw
        self.random_tags = random_tags
        self.kind = kind
        self.image = image
        self.bases = list(bases)
        self.pattern = pattern
        self.tag_count = tag_count
        self.tag_base = tag_base
        self.prog_start = prog_start
        self.enable = enable

    @property
    def tagged(self):
        return self.tag_count > 0

    def descriptor(self):
        if self.raw is not None:
            return self.raw
        if self.kind == "backtrack":
            low = (1 << 30) | (self.enable << 31)
            copies = 0
        else:
            image = self.image
            tag_start = image.number("tag", 0) if "tag" in image.dfas else 0
            low = (image.number("fwd", 0)
                   | image.number("rev", 0) << 9
                   | tag_start << 18
                   | (image.span - 1) << 27
                   | self.enable << 31)
            copies = sum(1 << base for base in self.bases)
        high = (copies
                | self.tag_count << 8
                | self.tag_base << 13
                | self.prog_start << 21)
        return low, high


class TableSet:
    def __init__(self, class_map):
        self.class_map = list(class_map)
        self.members = class_members(self.class_map)
        self.bank_words = [dict() for _ in range(model.BANKS)]
        self.tag_words = {}
        self.program = {}
        self.rules = {}
        self.program_cursor = 0

    # Placement
    def place(self, image, bases):
        for base in bases:
            for state, word, value in image.entry_words():
                bank = (base + (state >> 6)) % model.BANKS
                address = ((state & 0x3F) << 2) | word
                if address in self.bank_words[bank]:
                    raise BuildError(f"{image.name} at base {base} overlaps bank {bank} "
                                     f"word {address}")
                self.bank_words[bank][address] = value

    def allocate_tag_base(self, image):
        words = image.operation_words()
        for tag_base in range(model.TAG_WORDS):
            if all((tag_base + state) % model.TAG_WORDS not in self.tag_words
                   for state in words):
                for state, value in words.items():
                    self.tag_words[(tag_base + state) % model.TAG_WORDS] = value
                return tag_base
        raise BuildError(f"no room in the tag table for {image.name}")

    def add_dfa_rule(self, number, image, bases, tag_count=None, enable=1,
                     pattern=None, random_tags=False):
        if number in self.rules:
            raise BuildError(f"rule {number} is defined twice")
        self.place(image, bases)
        if tag_count is None:
            tag_count = image.tag_count
        tag_base = self.allocate_tag_base(image) if "tag" in image.dfas else 0
        entry = RuleEntry(number, "dfa", image, bases, pattern, tag_count, tag_base,
                          enable=enable, random_tags=random_tags)
        self.rules[number] = entry
        return entry

    def add_program(self, code):
        start = self.program_cursor
        for offset, word in enumerate(code):
            self.program[start + offset] = word
        self.program_cursor += len(code)
        return start

    def add_backtrack_rule(self, number, pattern=None, code=None, tag_count=None,
                           enable=1):
        if number in self.rules:
            raise BuildError(f"rule {number} is defined twice")
        start = self.program_cursor
        groups = None
        if pattern is not None:
            code, groups = compile_program(pattern, start)
        self.add_program(code)
        if tag_count is None:
            tag_count = 2 * groups if groups else 0
        entry = RuleEntry(number, "backtrack", pattern=pattern, tag_count=tag_count,
                          prog_start=start, enable=enable)
        self.rules[number] = entry
        return entry

    def add_disabled_rule(self, number, low=0, high=0):
        entry = RuleEntry(number, "disabled", enable=0, raw=(low & 0x7FFFFFFF, high))
        self.rules[number] = entry
        return entry

    # AHB writes
    def writes(self):
        writes = []
        for word in range(model.CLASS_WORDS):
            value = 0
            for k in range(8):
                value |= self.class_map[8 * word + k] << (4 * k)
            writes.append((model.CLASS_BASE + 4 * word, value))

        for bank in range(model.BANKS):
            for address in sorted(self.bank_words[bank]):
                value = self.bank_words[bank][address]
                location = model.BANK_BASE + model.BANK_STRIDE * bank + 8 * address
                writes.append((location, value & 0xFFFFFFFF))
                writes.append((location + 4, value >> 32))

        for address in sorted(self.tag_words):
            value = self.tag_words[address]
            writes.append((model.TAG_BASE + 8 * address, value & 0xFFFFFFFF))
            writes.append((model.TAG_BASE + 8 * address + 4, value >> 32))

        for address in sorted(self.program):
            writes.append((model.PROGRAM_BASE + 4 * address, self.program[address]))

        for number in sorted(self.rules):
            entry = self.rules[number]
            low, high = entry.descriptor()
            writes.append((model.RULE_BASE + 8 * number, low))
            writes.append((model.RULE_BASE + 8 * number + 4, high))
        return writes
