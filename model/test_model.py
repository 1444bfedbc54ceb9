#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Hand-worked checks of the reference model
# =============================================================================

import itertools
import pathlib
import re
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rex_build as build  # noqa: E402
import rex_model as model  # noqa: E402

# -----------------------------------------------------------------------------
# Hand tables of abcd|bc
# -----------------------------------------------------------------------------

# Classes: a 1, b 2, c 3, d 4, every other byte 0
ABCD_CLASS_MAP = [0] * 256
for _letter, _number in zip(b"abcd", (1, 2, 3, 4)):
    ABCD_CLASS_MAP[_letter] = _number

# {state: {class: (next, accept, stop)}}; class 0 stands for every class not
# listed. Forward states 0 to 6 are thread lists (U unaccepted, A accepted,
# positions a1 b2 c3 d4 of abcd and b5 c6 of bc, q the thread about to start):
# 0 U[q]  1 U[a1,q]  2 U[b5,q]  3 U[b2,b5,q]  4 A[c6]  5 A[c3,c6]  6 A[d4]
ABCD_FORWARD = {
    0: {1: (1, 0, 0), 2: (2, 0, 0), 0: (0, 0, 0)},
    1: {1: (1, 0, 0), 2: (3, 0, 0), 0: (0, 0, 0)},
    2: {1: (1, 0, 0), 2: (2, 0, 0), 3: (4, 1, 0), 0: (0, 0, 0)},
    3: {1: (1, 0, 0), 2: (2, 0, 0), 3: (5, 1, 0), 0: (0, 0, 0)},
    4: {0: (0, 0, 1)},
    5: {4: (6, 1, 0), 0: (0, 0, 1)},
    6: {0: (0, 0, 1)},
}

# Reverse states 7 to 13 are position sets of the reversed rule:
# 7 {end}  8 {d4}  9 {c6}  10 {c3}  11 {b5}  12 {b2}  13 {a1}
ABCD_REVERSE = {
    7: {4: (8, 0, 0), 3: (9, 0, 0), 0: (7, 0, 1)},
    8: {3: (10, 0, 0), 0: (7, 0, 1)},
    9: {2: (11, 1, 0), 0: (7, 0, 1)},
    10: {2: (12, 0, 0), 0: (7, 0, 1)},
    11: {0: (7, 0, 1)},
    12: {1: (13, 1, 0), 0: (7, 0, 1)},
    13: {0: (7, 0, 1)},
}

# a+b with the same classes: forward 0 U[q], 1 U[a1,q], 2 A[b2];
# reverse 3 {end}, 4 {b2}, 5 {a1}
PLUS_FORWARD = {
    0: {1: (1, 0, 0), 0: (0, 0, 0)},
    1: {1: (1, 0, 0), 2: (2, 1, 0), 0: (0, 0, 0)},
    2: {0: (0, 0, 1)},
}
PLUS_REVERSE = {
    3: {2: (4, 0, 0), 0: (3, 0, 1)},
    4: {1: (5, 1, 0), 0: (3, 0, 1)},
    5: {1: (5, 1, 0), 0: (3, 0, 1)},
}

RULE = 5
PLUS_RULE = 6
FLOW_TAG = 0x12345678


def bank_writes(bank, states):
    """AHB writes of hand states into one bank, low half first."""
    writes = []
    for state, row in states.items():
        for word in range(4):
            value = 0
            for k in range(4):
                next_state, accept, stop, *tagged = row.get(4 * word + k, row[0])
                entry = next_state | accept << 9 | stop << 10 | sum(tagged) << 11
                value |= entry << (16 * k)
            address = model.BANK_BASE + model.BANK_STRIDE * bank + 8 * (4 * state + word)
            writes += [(address, value & 0xFFFFFFFF), (address + 4, value >> 32)]
    return writes


def class_writes(class_map):
    writes = []
    for word in range(32):
        value = sum(class_map[8 * word + k] << (4 * k) for k in range(8))
        writes.append((model.CLASS_BASE + 4 * word, value))
    return writes


def rule_writes(number, low, high):
    return [(model.RULE_BASE + 8 * number, low), (model.RULE_BASE + 8 * number + 4, high)]


def abcd_tables():
    # fwd_start 0, rev_start 7, one bank, enabled, one copy at base 3
    low = 0 | 7 << 9 | 1 << 31
    high = 1 << 3
    writes = class_writes(ABCD_CLASS_MAP) + bank_writes(3, ABCD_FORWARD)
    writes += bank_writes(3, ABCD_REVERSE) + rule_writes(RULE, low, high)

    # a+b at base 4
    writes += bank_writes(4, PLUS_FORWARD) + bank_writes(4, PLUS_REVERSE)
    writes += rule_writes(PLUS_RULE, 0 | 3 << 9 | 1 << 31, 1 << 4)
    return model.Tables.load(writes)


def header(rule, length, job, flow_tag=FLOW_TAG):
    return rule | length << 6 | flow_tag << 16 | job << 48


def job_beats(rule, window, job, length=None):
    length = len(window) if length is None else length
    beats = [(1, 0, header(rule, length, job))]
    padded = bytes(window) + bytes(-len(window) % 8)
    words = [int.from_bytes(padded[k:k + 8], "little") for k in range(0, len(padded), 8)]
    for index, word in enumerate(words):
        beats.append((0, int(index == len(words) - 1), word))
    return beats


# -----------------------------------------------------------------------------
# DFA passes and records
# -----------------------------------------------------------------------------

class DfaPasses(unittest.TestCase):

    def scan(self, window):
        tables = abcd_tables()
        return model.scan(tables, tables.rule(RULE), window)

    def test_leftmost_longest_abcd(self):
        # Forward: F0 a F1 b F3 c F5 (accept, end 3) d F6 (accept, end 4).
        # Reverse from 4: d c b a to state 13, accept at byte 0.
        tables = abcd_tables()
        outcomes = model.run_stream(tables, job_beats(RULE, b"abcd", 0x0042))
        self.assertEqual(len(outcomes), 1)
        first = 1 << 63 | model.MATCH << 54 | RULE << 48 | FLOW_TAG << 16 | 0x0042
        self.assertEqual(outcomes[0].beats, [first, 4 << 16 | 0])
        self.assertEqual(model.total_steps(outcomes), 8)

    def test_shorter_match_and_stop(self):
        # bc accepts at byte 2, then state 4 stops on d: four forward steps,
        # and the reverse pass stops on x after three.
        result = self.scan(b"xbcd")
        self.assertEqual((result.status, result.start, result.end), (model.MATCH, 1, 3))
        self.assertEqual(result.dfa_steps, 7)

    def test_forward_stop_after_match(self):
        result = self.scan(b"abcdabcd")
        self.assertEqual((result.status, result.start, result.end), (model.MATCH, 0, 4))
        self.assertEqual(result.dfa_steps, 5 + 4)

    def test_reverse_takes_lowest_start(self):
        # Forward x a a a b ends at 5. Reverse b, then a three times, each
        # an accept (starts 3, 2, 1), then x stops: start 1 after five steps.
        tables = abcd_tables()
        result = model.scan(tables, tables.rule(PLUS_RULE), b"xaaabx")
        self.assertEqual((result.status, result.start, result.end), (model.MATCH, 1, 5))
        self.assertEqual(result.dfa_steps, 6 + 5)

    def test_no_match_scans_window(self):
        result = self.scan(b"xyzab")
        self.assertEqual(result.status, model.NO_MATCH)
        self.assertEqual(result.dfa_steps, 5)

    def test_built_tables_agree_with_hand_tables(self):
        tableset = build.TableSet(ABCD_CLASS_MAP)
        image = build.regex_image("abcd", r"abcd|bc", tableset.members)
        image.assign(list(range(64)))
        tableset.add_dfa_rule(RULE, image, [6])
        built = model.Tables.load(tableset.writes())
        hand = abcd_tables()
        for length in range(1, 7):
            for window in itertools.product(b"abcdx", repeat=length):
                window = bytes(window)
                one = model.scan(hand, hand.rule(RULE), window)
                two = model.scan(built, built.rule(RULE), window)
                self.assertEqual(one.key(), two.key(), window)


class Records(unittest.TestCase):

    def test_bad_length_record_beats(self):
        tables = abcd_tables()
        beats = [(1, 1, header(RULE, 0, 0x00AB))]
        outcomes = model.run_stream(tables, beats)
        self.assertEqual(model.expected_lines(outcomes),
                         ["080851234567800ab", "10000000000000000", "c0000000000000000"])

    def test_bad_length_before_bad_rule(self):
        tables = abcd_tables()
        beats = job_beats(40, bytes(600), 0x0001)
        outcomes = model.run_stream(tables, beats)
        self.assertEqual(outcomes[0].status, model.BAD_LENGTH)
        beats = job_beats(40, bytes(20), 0x0002)
        self.assertEqual(model.run_stream(tables, beats)[0].status, model.BAD_RULE)

    def test_capture_beats_of_five_tags(self):
        tags = [0x001, 0x002, 0x003, 0x3FF, 0x005] + [0x3FF] * 11
        beats = model.record_beats(7, 0, 1, model.MATCH, 2, 9, tags, 5)
        self.assertEqual(beats[1], 9 << 16 | 2)
        self.assertEqual(beats[2], 0x3FF << 48 | 0x003 << 32 | 0x002 << 16 | 0x001)
        self.assertEqual(beats[3], 0x005)
        self.assertEqual(len(beats), 4)


# -----------------------------------------------------------------------------
# Capture
# -----------------------------------------------------------------------------

def operation(dest, source, after=0, valid=1):
    return valid << 15 | dest << 11 | source << 6 | after << 5


class Capture(unittest.TestCase):

    # tag 3 = p, tag 5 = tag 3, tag 3 = p + 1, tag 7 = source 20
    WORD = 0xBD00_9C20_A8C0_9C00

    def test_operation_encoding(self):
        self.assertEqual(operation(3, 16), 0x9C00)
        self.assertEqual(operation(5, 3), 0xA8C0)
        self.assertEqual(operation(3, 16, 1), 0x9C20)
        self.assertEqual(operation(7, 20), 0xBD00)

    def test_operations_in_order(self):
        tags = [model.NO_TAG] * 16
        for k in range(4):
            model.apply_tag_operation((self.WORD >> (16 * k)) & 0xFFFF, tags, 10)
        self.assertEqual((tags[3], tags[5], tags[7]), (11, 10, 0x3FF))
        self.assertEqual(tags.count(model.NO_TAG), 14)

    def test_invalid_operation_ignored(self):
        tags = [model.NO_TAG] * 16
        model.apply_tag_operation(operation(3, 16, valid=0), tags, 10)
        self.assertEqual(tags, [model.NO_TAG] * 16)

    def test_capture_over_span(self):
        # One tagged state 20 looping on every class; its word at 100 + 20.
        # Byte 4 leaves tag 3 = 5; at byte 5 tag 5 copies 5, then tag 3 = 6.
        writes = bank_writes(0, {20: {0: (20, 0, 0, 1)}})
        address = model.TAG_BASE + 8 * 120
        writes += [(address, self.WORD & 0xFFFFFFFF), (address + 4, self.WORD >> 32)]
        tables = model.Tables.load(writes)
        rule = model.Rule(0, 20 << 18 | 1 << 31, 1 | 16 << 8 | 100 << 13)
        tags = model.capture(tables, rule, 0, [0] * 8, 4, 6)
        self.assertEqual((tags[3], tags[5], tags[7]), (6, 5, 0x3FF))


# -----------------------------------------------------------------------------
# Backtracking
# -----------------------------------------------------------------------------

def program_writes(words, base=0):
    return [(model.PROGRAM_BASE + 4 * (base + k), word) for k, word in enumerate(words)]


# (a+)b\1 by hand
REPEAT_PROGRAM = [
    build.instruction(model.OP_SAVE, 0),
    build.instruction(model.OP_CHAR, ord("a")),
    build.instruction(model.OP_SPLIT, 1 | 3 << 8),
    build.instruction(model.OP_SAVE, 1),
    build.instruction(model.OP_CHAR, ord("b")),
    build.instruction(model.OP_BACKREF, 0),
    build.instruction(model.OP_MATCH),
]


class Backtracking(unittest.TestCase):

    def run_program(self, words, window, step_limit=0x1000, tag_count=2):
        writes = program_writes(words) + rule_writes(9, 1 << 30 | 1 << 31, tag_count << 8)
        tables = model.Tables.load(writes, step_limit)
        return model.scan(tables, tables.rule(9), window)

    def test_repeat_hand_worked(self):
        # Start 0: SAVE, CHAR fails (2 steps). Start 1: SAVE, a, SPLIT, a,
        # SPLIT, CHAR fails on b, back to SAVE 1, b, BACKREF aa, MATCH (10).
        result = self.run_program(REPEAT_PROGRAM, b"xaabaa")
        self.assertEqual((result.status, result.start, result.end), (model.MATCH, 1, 6))
        self.assertEqual(result.tags[:2], [1, 3])
        self.assertEqual(result.tags[8:], [model.NO_TAG] * 8)
        self.assertEqual(result.backtrack_steps, 12)

    def test_step_limit_edges(self):
        self.assertEqual(self.run_program(REPEAT_PROGRAM, b"xaabaa", 12).status, model.MATCH)
        self.assertEqual(self.run_program(REPEAT_PROGRAM, b"xaabaa", 11).status,
                         model.STEP_LIMIT)

    def test_stack_overflow(self):
        # SPLIT 0, 1 pushes on every step; the 257th push finds the stack full.
        program = [build.instruction(model.OP_SPLIT, 0 | 1 << 8)]
        result = self.run_program(program, b"q")
        self.assertEqual(result.status, model.STACK_OVERFLOW)
        self.assertEqual(result.backtrack_steps, 257)

    def test_backref_skipped(self):
        # Group 0 saved end first gives b < a, group 1 is unset: both skip.
        program = [
            build.instruction(model.OP_SAVE, 1),
            build.instruction(model.OP_CHAR, ord("q")),
            build.instruction(model.OP_SAVE, 0),
            build.instruction(model.OP_BACKREF, 0),
            build.instruction(model.OP_BACKREF, 1),
            build.instruction(model.OP_MATCH),
        ]
        result = self.run_program(program, b"qq", tag_count=4)
        self.assertEqual((result.status, result.start, result.end), (model.MATCH, 0, 1))
        self.assertEqual(result.tags[:4], [1, 0, model.NO_TAG, model.NO_TAG])

    def test_range_fails_at_window_end(self):
        program = [build.instruction(model.OP_CHAR, ord("q")),
                   build.instruction(model.OP_RANGE, 0 | 0 << 8 | 1 << 16),
                   build.instruction(model.OP_MATCH)]
        self.assertEqual(self.run_program(program, b"xq").status, model.NO_MATCH)
        self.assertEqual(self.run_program(program, b"qx").status, model.MATCH)

    def test_compiled_program_agrees_with_re(self):
        code, _ = build.compile_program(r"(\w+) \1", 0)
        pattern = re.compile(rb"(\w+) \1")
        for window in (b"ab ab", b"xy yz", b"abc abd", b"one two", b"__ _", b"a1 a1b"):
            result = self.run_program(code, window)
            found = pattern.search(window)
            got = (result.start, result.end) if result.status == model.MATCH else None
            self.assertEqual(got, found.span() if found else None, window)


# -----------------------------------------------------------------------------
# Job stream and tables
# -----------------------------------------------------------------------------

class Stream(unittest.TestCase):

    def test_framing(self):
        tables = abcd_tables()
        beats = [(0, 0, 1), (0, 1, 2)]                            # dropped, no record
        beats += [(1, 1, header(RULE, 64, 0x0010))]               # SHORT, no bytes
        beats += job_beats(RULE, b"abcd" + bytes(4), 0x0011, 20)  # job_last early
        long_job = job_beats(RULE, b"xxabcd", 0x0012)
        long_job[-1] = (0, 0, long_job[-1][2])
        beats += long_job + [(1, 0, 7), (0, 1, 8)]                # job_last late
        middle = job_beats(RULE, bytes(8) + b"abcd", 0x0013)
        middle[1] = (1, 0, middle[1][2])                          # first ignored
        beats += middle

        outcomes = model.run_stream(tables, beats)
        statuses = [(outcome.header.job, outcome.status) for outcome in outcomes]
        self.assertEqual(statuses, [(0x0010, model.SHORT), (0x0011, model.SHORT),
                                    (0x0012, model.LONG), (0x0013, model.MATCH)])
        for outcome in outcomes[:3]:
            self.assertEqual(outcome.beats[1], 0)
        self.assertEqual(outcomes[3].beats[1], 12 << 16 | 8)

        # SHORT is scanned over the eight bytes received: five forward steps
        # to the stop after d, four back. LONG: six forward, five back to the
        # stop on x. The last job: twelve forward, five back.
        self.assertEqual([outcome.dfa_steps for outcome in outcomes], [0, 9, 11, 17])

    def test_staging_register_is_shared(self):
        bank_word = model.BANK_BASE + model.BANK_STRIDE * 2 + 8 * 5
        tables = model.Tables.load([(model.TAG_BASE, 0x1111_2222), (bank_word + 4, 0x3333_4444)])
        self.assertEqual(tables.banks[2][5], 0x3333_4444_1111_2222)
        self.assertIsNone(tables.tag_words[0])

    def test_unloaded_word_refused(self):
        tables = model.Tables.load(class_writes(ABCD_CLASS_MAP) + rule_writes(
            RULE, 1 << 31, 1))
        with self.assertRaises(model.ModelError):
            model.scan(tables, tables.rule(RULE), b"a")

    def test_copies_must_agree(self):
        writes = class_writes(ABCD_CLASS_MAP) + bank_writes(0, {0: {0: (0, 0, 0)}})
        writes += bank_writes(1, {0: {0: (0, 1, 0)}})
        writes += rule_writes(RULE, 1 << 31, 0b11)
        tables = model.Tables.load(writes)
        with self.assertRaises(model.ModelError):
            model.scan(tables, tables.rule(RULE), b"a")


# -----------------------------------------------------------------------------
# Counting registers
# -----------------------------------------------------------------------------

class Counters(unittest.TestCase):

    def test_error_statuses(self):
        for status in model.STATUS_NAMES:
            outcome = model.JobOutcome(model.Header(0), status, None, [])
            self.assertEqual(model.error_count([outcome]), int(status >= model.BAD_LENGTH),
                             model.STATUS_NAMES[status])

    def test_every_status_in_one_stream(self):
        # Rule 9 pushes on every step and overflows after 257; rule 10 loops
        # on a JMP until the budget of 300 steps is spent.
        tables = abcd_tables()
        writes = program_writes([build.instruction(model.OP_SPLIT, 32 | 33 << 8)], 32)
        writes += program_writes([build.instruction(model.OP_JMP, 40)], 40)
        writes += rule_writes(9, 1 << 30 | 1 << 31, 32 << 21)
        writes += rule_writes(10, 1 << 30 | 1 << 31, 40 << 21)
        for address, data in writes:
            tables.write(address, data)
        tables.step_limit = 300

        beats = job_beats(RULE, b"abcd", 1)
        beats += job_beats(RULE, b"xyz", 2)
        beats += [(1, 1, header(RULE, 0, 3))]
        beats += job_beats(40, bytes(8), 4)
        beats += job_beats(RULE, b"abcd", 5, 20)
        beats += job_beats(RULE, bytes(16), 6, 8)
        beats += job_beats(9, b"q", 7)
        beats += job_beats(10, b"qq", 8)
        outcomes = model.run_stream(tables, beats)
        self.assertEqual([outcome.status for outcome in outcomes],
                         [model.MATCH, model.NO_MATCH, model.BAD_LENGTH, model.BAD_RULE,
                          model.SHORT, model.LONG, model.STACK_OVERFLOW, model.STEP_LIMIT])
        self.assertEqual(model.counters(outcomes)[model.REG_JOB_COUNT], 8)
        self.assertEqual(model.counters(outcomes)[model.REG_ERR_COUNT], 6)

        # Errors never outnumber records, at any point of the stream
        for sent in range(len(outcomes) + 1):
            self.assertLessEqual(model.error_count(outcomes[:sent]), model.job_count(outcomes[:sent]))
        self.assertEqual([model.error_count(outcomes[:sent]) for sent in range(9)],
                         [0, 0, 0, 1, 2, 3, 4, 5, 6])


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    return 1 if failed or not result.testsRun else 0


if __name__ == "__main__":
    sys.exit(main())
