#!/usr/bin/env python3
# =============================================================================
# rex_model.py
# Reference model of rex_engine job records
# =============================================================================

import argparse
import pathlib
import sys

# -----------------------------------------------------------------------------
# Status codes and sizes
# -----------------------------------------------------------------------------

NO_MATCH = 0
MATCH = 1
BAD_LENGTH = 2
BAD_RULE = 3
SHORT = 4
LONG = 5
STACK_OVERFLOW = 6
STEP_LIMIT = 7

# Statuses that ERR_COUNT counts
ERROR_STATUSES = (BAD_LENGTH, BAD_RULE, SHORT, LONG, STACK_OVERFLOW, STEP_LIMIT)

STATUS_NAMES = {
    NO_MATCH: "NO_MATCH",
    MATCH: "MATCH",
    BAD_LENGTH: "BAD_LENGTH",
    BAD_RULE: "BAD_RULE",
    SHORT: "SHORT",
    LONG: "LONG",
    STACK_OVERFLOW: "STACK_OVERFLOW",
    STEP_LIMIT: "STEP_LIMIT",
}

MAX_LENGTH = 512
RULES = 64
BANKS = 8
BANK_WORDS = 256
TAG_WORDS = 256
PROGRAM_WORDS = 256
CLASS_WORDS = 32
TAGS = 16
CAPTURE_REGISTERS = 8
NO_TAG = 0x3FF
STACK_DEPTH = 256

STEP_LIMIT_RESET = 0x1000
AGE_LIMIT_RESET = 4
COUNT_MODULUS = 1 << 32

# Backtracking opcodes
OP_FAIL = 0
OP_CHAR = 1
OP_RANGE = 2
OP_SPLIT = 3
OP_JMP = 4
OP_SAVE = 5
OP_BACKREF = 6
OP_MATCH = 7

# Address map
REG_CTRL = 0x00
REG_STEP_LIMIT = 0x08
REG_AGE_LIMIT = 0x0C
REG_JOB_COUNT = 0x10
REG_SCAN_STEPS = 0x14
REG_ERR_COUNT = 0x1C
RULE_BASE = 0x0200
CLASS_BASE = 0x0400
PROGRAM_BASE = 0x0800
TAG_BASE = 0x1000
BANK_BASE = 0x4000
BANK_STRIDE = 0x0800


class ModelError(Exception):
    """Tables or a job stream for which the engine has no defined result."""


# -----------------------------------------------------------------------------
# Loaded tables
# -----------------------------------------------------------------------------

class Rule:
    def __init__(self, number, low, high):
        self.number = number
        self.fwd_start = low & 0x1FF
        self.rev_start = (low >> 9) & 0x1FF
        self.tag_start = (low >> 18) & 0x1FF
        self.span = ((low >> 27) & 0x7) + 1
        self.backtrack = (low >> 30) & 1
        self.enable = (low >> 31) & 1
        self.copies = high & 0xFF
        self.tags = (high >> 8) & 0x1F
        self.tag_base = (high >> 13) & 0xFF
        self.prog_start = (high >> 21) & 0xFF

    def bases(self):
        return [base for base in range(BANKS) if (self.copies >> base) & 1]


class Entry:
    def __init__(self, value):
        self.next = value & 0x1FF
        self.accept = (value >> 9) & 1
        self.stop = (value >> 10) & 1
        self.tagged = (value >> 11) & 1


class Tables:
    """Memories and registers as the AHB writes leave them after a reset.

    A word never written reads as None, and the model refuses to use it,
    so a case file that leaves a table hole the engine would read fails here
    rather than in simulation."""

    def __init__(self):
        self.rule_low = [None] * RULES
        self.rule_high = [None] * RULES
        self.class_words = [None] * CLASS_WORDS
        self.program = [None] * PROGRAM_WORDS
        self.tag_words = [None] * TAG_WORDS
        self.banks = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.step_limit = STEP_LIMIT_RESET
        self.age_limit = AGE_LIMIT_RESET
        self.staging = 0

    # AHB writes
    def write(self, address, data):
        if address % 4 or not 0 <= address <= 0xFFFF:
            raise ModelError(f"write to unaligned address {address:#06x}")
        data &= 0xFFFFFFFF

        if address < 0x100:
            if address == REG_STEP_LIMIT:
                self.step_limit = data & 0xFFFF
            elif address == REG_AGE_LIMIT:
                self.age_limit = data & 0xF
            elif address == REG_CTRL:
                raise ModelError("CTRL is written by the testbench, not the tables")
            else:
                raise ModelError(f"write to a read-only or unused register {address:#06x}")
        elif RULE_BASE <= address < RULE_BASE + 8 * RULES:
            rule = (address - RULE_BASE) // 8
            if address & 4:
                self.rule_high[rule] = data
            else:
                self.rule_low[rule] = data
        elif CLASS_BASE <= address < CLASS_BASE + 4 * CLASS_WORDS:
            self.class_words[(address - CLASS_BASE) // 4] = data
        elif PROGRAM_BASE <= address < PROGRAM_BASE + 4 * PROGRAM_WORDS:
            self.program[(address - PROGRAM_BASE) // 4] = data
        elif TAG_BASE <= address < TAG_BASE + 8 * TAG_WORDS:
            word = (address - TAG_BASE) // 8
            if address & 4:
                self.tag_words[word] = (data << 32) | self.staging
            else:
                self.staging = data
        elif BANK_BASE <= address < BANK_BASE + BANK_STRIDE * BANKS:
            bank = (address - BANK_BASE) // BANK_STRIDE
            word = (address % BANK_STRIDE) // 8
            if address & 4:
                self.banks[bank][word] = (data << 32) | self.staging
            else:
                self.staging = data
        else:
            raise ModelError(f"write outside the writable map at {address:#06x}")

    @classmethod
    def load(cls, writes, step_limit=STEP_LIMIT_RESET, age_limit=AGE_LIMIT_RESET):
        tables = cls()
        for address, data in writes:
            tables.write(address, data)
        tables.step_limit = step_limit & 0xFFFF
        tables.age_limit = age_limit & 0xF
        return tables

    # Reads
    def rule(self, number):
        low = self.rule_low[number]
        if low is None or not (low >> 31) & 1:
            return Rule(number, 0, 0)
        high = self.rule_high[number]
        if high is None:
            raise ModelError(f"rule {number} is enabled without its high word")
        return Rule(number, low, high)

    def byte_class(self, byte):
        word = self.class_words[byte // 8]
        if word is None:
            raise ModelError(f"class map word {byte // 8} is not loaded")
        return (word >> (4 * (byte % 8))) & 0xF

    def entry(self, base, state, byte_class):
        bank = (base + (state >> 6)) % BANKS
        address = ((state & 0x3F) << 2) | (byte_class >> 2)
        word = self.banks[bank][address]
        if word is None:
            raise ModelError(f"bank {bank} word {address} is read but not loaded")
        return Entry((word >> (16 * (byte_class & 3))) & 0xFFFF)

    def tag_word(self, address):
        word = self.tag_words[address]
        if word is None:
            raise ModelError(f"tag table word {address} is read but not loaded")
        return word

    def instruction(self, pc):
        word = self.program[pc]
        if word is None:
            raise ModelError(f"program word {pc} is read but not loaded")
        return word


# -----------------------------------------------------------------------------
# DFA passes
# -----------------------------------------------------------------------------

def forward_pass(tables, rule, base, classes):
    state = rule.fwd_start
    end = None
    steps = 0
    for p, byte_class in enumerate(classes):
        entry = tables.entry(base, state, byte_class)
        steps += 1
        state = entry.next
        if entry.accept:
            end = p + 1
        if entry.stop:
            break
    return end, steps


def reverse_pass(tables, rule, base, classes, end):
    state = rule.rev_start
    start = end
    steps = 0
    for p in range(end - 1, -1, -1):
        entry = tables.entry(base, state, classes[p])
        steps += 1
        state = entry.next
        if entry.accept:
            start = p
        if entry.stop:
            break
    return start, steps


# -----------------------------------------------------------------------------
# Capture
# -----------------------------------------------------------------------------

def apply_tag_operation(operation, tags, p, applied=None):
    if not (operation >> 15) & 1:
        return
    dest = (operation >> 11) & 0xF
    source = (operation >> 6) & 0x1F
    after = (operation >> 5) & 1

    if source < TAGS:
        value = tags[source]
    elif source == TAGS:
        value = p + after
    else:
        value = NO_TAG
    tags[dest] = value

    if applied is not None:
        applied.add((source, after) if source == TAGS else (source, 0))


def capture(tables, rule, base, classes, start, end, applied=None):
    tags = [NO_TAG] * TAGS
    state = rule.tag_start
    for p in range(start, end):
        entry = tables.entry(base, state, classes[p])
        state = entry.next
        if entry.tagged:
            word = tables.tag_word((rule.tag_base + entry.next) % TAG_WORDS)
            for k in range(4):
                apply_tag_operation((word >> (16 * k)) & 0xFFFF, tags, p, applied)
    return tags


# -----------------------------------------------------------------------------
# Backtracking
# -----------------------------------------------------------------------------

class BacktrackResult:
    def __init__(self, status, start=0, end=0, captures=None, steps=0):
        self.status = status
        self.start = start
        self.end = end
        self.captures = captures or [NO_TAG] * CAPTURE_REGISTERS
        self.steps = steps


def backtrack(tables, rule, window, step_limit):
    length = len(window)
    steps = 0

    for s in range(length):
        pc = rule.prog_start
        pos = s
        captures = [NO_TAG] * CAPTURE_REGISTERS
        stack = []

        while True:
            # The budget is checked before each fetch, so a MATCH fetched
            # as the last allowed step still ends the job with MATCH.
            if steps >= step_limit:
                return BacktrackResult(STEP_LIMIT, steps=steps)
            instruction = tables.instruction(pc)
            steps += 1
            opcode = (instruction >> 28) & 0xF
            failed = False

            if opcode == OP_CHAR:
                if pos < length and window[pos] == instruction & 0xFF:
                    pos += 1
                    pc += 1
                else:
                    failed = True
            elif opcode == OP_RANGE:
                low = instruction & 0xFF
                high = (instruction >> 8) & 0xFF
                negate = (instruction >> 16) & 1
                if pos < length and (low <= window[pos] <= high) != bool(negate):
                    pos += 1
                    pc += 1
                else:
                    failed = True
            elif opcode == OP_SPLIT:
                if len(stack) == STACK_DEPTH:
                    return BacktrackResult(STACK_OVERFLOW, steps=steps)
                stack.append(("alt", (instruction >> 8) & 0xFF, pos))
                pc = instruction & 0xFF
            elif opcode == OP_JMP:
                pc = instruction & 0xFF
            elif opcode == OP_SAVE:
                k = instruction & 0x7
                if len(stack) == STACK_DEPTH:
                    return BacktrackResult(STACK_OVERFLOW, steps=steps)
                stack.append(("restore", k, captures[k]))
                captures[k] = pos
                pc += 1
            elif opcode == OP_BACKREF:
                g = instruction & 0x3
                a = captures[2 * g]
                b = captures[2 * g + 1]
                if a == NO_TAG or b == NO_TAG or b < a:
                    pc += 1
                elif pos + (b - a) <= length and window[a:b] == window[pos:pos + b - a]:
                    pos += b - a
                    pc += 1
                else:
                    failed = True
            elif opcode == OP_MATCH:
                return BacktrackResult(MATCH, s, pos, captures, steps)
            else:
                failed = True

            if failed:
                while stack and stack[-1][0] == "restore":
                    _, k, old = stack.pop()
                    captures[k] = old
                if not stack:
                    break
                _, pc, pos = stack.pop()
            pc &= 0xFF

    return BacktrackResult(NO_MATCH, steps=steps)


# -----------------------------------------------------------------------------
# Job scan
# -----------------------------------------------------------------------------

class ScanResult:
    def __init__(self, status, start=0, end=0, tags=None, dfa_steps=0,
                 backtrack_steps=0):
        self.status = status
        self.start = start
        self.end = end
        self.tags = tags or [NO_TAG] * TAGS
        self.dfa_steps = dfa_steps
        self.backtrack_steps = backtrack_steps

    def key(self):
        return (self.status, self.start, self.end, tuple(self.tags), self.dfa_steps)


def scan_dfa(tables, rule, base, window, applied=None):
    classes = [tables.byte_class(byte) for byte in window]
    end, forward_steps = forward_pass(tables, rule, base, classes)
    if end is None:
        return ScanResult(NO_MATCH, dfa_steps=forward_steps)

    start, reverse_steps = reverse_pass(tables, rule, base, classes, end)
    tags = None
    if rule.tags > 0:
        tags = capture(tables, rule, base, classes, start, end, applied)
    return ScanResult(MATCH, start, end, tags, forward_steps + reverse_steps)


def scan(tables, rule, window, applied=None):
    """Scan result of an accepted job over its window, before SHORT and LONG."""
    if rule.tags > TAGS:
        raise ModelError(f"rule {rule.number} has a tag count above {TAGS}")

    if rule.backtrack:
        result = backtrack(tables, rule, window, tables.step_limit)
        tags = list(result.captures) + [NO_TAG] * (TAGS - CAPTURE_REGISTERS)
        return ScanResult(result.status, result.start, result.end, tags, 0,
                          result.steps)

    bases = rule.bases()
    if not bases:
        raise ModelError(f"rule {rule.number} is enabled with no copy")

    # Dispatch may pick any copy, so every copy must give the same result.
    results = [scan_dfa(tables, rule, base, window, applied) for base in bases]
    for base, result in zip(bases[1:], results[1:]):
        if result.key() != results[0].key():
            raise ModelError(f"copy at base {base} of rule {rule.number} "
                             f"disagrees with the copy at base {bases[0]}")
    return results[0]


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

def record_beats(job, flow_tag, rule_number, status, start=0, end=0, tags=None,
                 tag_count=0):
    first = (1 << 63) | (status << 54) | (rule_number << 48) | (flow_tag << 16) | job
    beats = [first]
    if status == MATCH:
        beats.append((end << 16) | start)
    else:
        beats.append(0)

    if status == MATCH and tag_count > 0:
        for j in range((tag_count + 3) // 4):
            word = 0
            for k in range(4):
                index = 4 * j + k
                if index < tag_count:
                    word |= (tags[index] & 0x3FF) << (16 * k)
            beats.append(word)
    return beats


# -----------------------------------------------------------------------------
# Job stream
# -----------------------------------------------------------------------------

class Header:
    def __init__(self, data):
        self.rule = data & 0x3F
        self.length = (data >> 6) & 0x3FF
        self.flow_tag = (data >> 16) & 0xFFFFFFFF
        self.job = (data >> 48) & 0xFFFF


class JobOutcome:
    def __init__(self, header, status, scan_result, beats, window_length=0):
        self.header = header
        self.status = status
        self.scan = scan_result
        self.beats = beats
        self.window_length = window_length

    @property
    def dfa_steps(self):
        return self.scan.dfa_steps if self.scan else 0


def finish_job(tables, header, check_status, window, length_status, applied=None):
    """Record of one job; check_status is the header check result or None."""
    if check_status is not None:
        beats = record_beats(header.job, header.flow_tag, header.rule, check_status)
        return JobOutcome(header, check_status, None, beats)

    rule = tables.rule(header.rule)

    # SHORT and LONG jobs are scanned like any other, over the bytes that
    # intake holds, and only the record is replaced. Backtracking of such a
    # job cannot change its record and is not run.
    if length_status is not None and rule.backtrack:
        result = ScanResult(length_status)
    else:
        result = scan(tables, rule, window, applied)

    if length_status is not None:
        beats = record_beats(header.job, header.flow_tag, header.rule, length_status)
        return JobOutcome(header, length_status, result, beats, len(window))

    beats = record_beats(header.job, header.flow_tag, header.rule, result.status,
                         result.start, result.end, result.tags, rule.tags)
    return JobOutcome(header, result.status, result, beats, len(window))


def header_check(tables, header):
    if header.length == 0 or header.length > MAX_LENGTH:
        return BAD_LENGTH
    if not tables.rule(header.rule).enable:
        return BAD_RULE
    return None


def run_stream(tables, beats, applied=None):
    """Outcomes in header order for a list of (first, last, data) beats."""
    outcomes = []
    mode = "header"
    header = None
    check_status = None
    length_status = None
    payload = bytearray()

    for first, last, data in beats:
        if mode == "header":
            if not first:
                continue
            header = Header(data)
            check_status = header_check(tables, header)
            length_status = None
            payload = bytearray()
            if check_status is not None:
                mode = "drop"
            elif last:
                length_status = SHORT
                mode = "drop"
            else:
                mode = "payload"

        elif mode == "payload":
            payload += data.to_bytes(8, "little")
            if len(payload) >= header.length:
                del payload[header.length:]
                if not last:
                    length_status = LONG
                    mode = "drop"
            elif last:
                length_status = SHORT

        if mode != "header" and last:
            outcomes.append(finish_job(tables, header, check_status, bytes(payload),
                                       length_status, applied))
            mode = "header"

    if mode != "header":
        raise ModelError("job stream ends inside a job")
    return outcomes


# -----------------------------------------------------------------------------
# Counting registers
# -----------------------------------------------------------------------------

def total_steps(outcomes):
    return sum(outcome.dfa_steps for outcome in outcomes) % COUNT_MODULUS


def job_count(outcomes):
    return len(outcomes) % COUNT_MODULUS


def error_count(outcomes):
    return sum(outcome.status in ERROR_STATUSES for outcome in outcomes) % COUNT_MODULUS


def counters(outcomes):
    """Counting registers once every record of the outcomes has been sent."""
    return {
        REG_JOB_COUNT: job_count(outcomes),
        REG_SCAN_STEPS: total_steps(outcomes),
        REG_ERR_COUNT: error_count(outcomes),
    }


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        values.append(int(line, 16))
    return values


def read_case(folder):
    folder = pathlib.Path(folder)
    writes = []
    for value in read_hex(folder / "tables.hex"):
        if value == 0xFFFFFFFFFFFF:
            break
        writes.append((value >> 32, value & 0xFFFFFFFF))
    config = read_hex(folder / "config.hex")
    if len(config) != 2:
        raise ModelError("config.hex must hold exactly two values")
    tables = Tables.load(writes, config[0], config[1])

    beats = []
    for value in read_hex(folder / "jobs.hex"):
        if value == 0xC0000000000000000:
            break
        beats.append(((value >> 65) & 1, (value >> 64) & 1, value & ((1 << 64) - 1)))
    return tables, beats


def expected_lines(outcomes):
    lines = []
    for outcome in outcomes:
        for index, beat in enumerate(outcome.beats):
            last = int(index == len(outcome.beats) - 1)
            lines.append(f"{(last << 64) | beat:017x}")
    lines.append("c0000000000000000")
    return lines


def check_case(folder):
    """Recompute a case folder and compare with its expect.hex and steps.hex."""
    folder = pathlib.Path(folder)
    tables, beats = read_case(folder)
    outcomes = run_stream(tables, beats)
    computed = [int(line, 16) for line in expected_lines(outcomes)]
    stored = read_hex(folder / "expect.hex")
    steps = read_hex(folder / "steps.hex")
    problems = []
    if computed != stored:
        problems.append("expect.hex differs from the model")
    if steps != [total_steps(outcomes)]:
        problems.append("steps.hex differs from the model")
    return outcomes, problems


def main():
    parser = argparse.ArgumentParser(description="Check case folders against the model.")
    parser.add_argument("cases", nargs="+", help="case folders")
    arguments = parser.parse_args()

    failures = 0
    for folder in arguments.cases:
        try:
            outcomes, problems = check_case(folder)
        except (ModelError, OSError, ValueError) as error:
            outcomes, problems = [], [str(error)]
        state = "FAIL" if problems else "ok"
        print(f"{state:4} {folder}: {job_count(outcomes)} records, {error_count(outcomes)} errors, "
              f"steps {total_steps(outcomes)}")
        for problem in problems:
            print(f"     {problem}")
        failures += bool(problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
