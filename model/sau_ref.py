#!/usr/bin/env python3
# Merrick-SAU reference model

import argparse
import collections
import math
import pathlib
import struct
import sys

import numpy as np

WORDS = 1024
BEATS = 256
BANKS = 4
CANONICAL_NAN64 = 0x7FF8000000000000
CANONICAL_NAN32 = 0x7FC00000
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SELFTEST_LOG = CASES / "ref_selftest.txt"
SELFTEST_CTRL_LOG = CASES / "ref_selftest_ctrl.txt"
MODES = ("ACCUMULATE", "LOAD", "DRAIN")
RESERVED_MODE = 3

# Events of one cycle are applied in this order, updates lane 0 first.
# A CTRL write comes after the transfers accepted at its edge, because they
# still take the old fields.
ORDER_IN_CYCLE = {"RESET": 0, "MODE": 1, "FORMAT": 1, "LOAD": 2, "UPD": 2, "DRAIN": 3, "CTRL": 4, "SUM": 5}

Ctrl = collections.namedtuple("Ctrl", "mode clear formats")
CTRL_RESET = Ctrl(mode=0, clear=0, formats=(0, 0))


class LogError(Exception):
    pass


# Arithmetic

def to_double(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def from_double(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def to_single(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def from_single(value):
    return int(np.float32(value).view(np.uint32))


def add_binary64(a, b):
    x = to_double(a)
    y = to_double(b)
    total = x + y
    if math.isnan(total):
        return CANONICAL_NAN64, not (math.isnan(x) or math.isnan(y)), False
    overflow = math.isinf(total) and math.isfinite(x) and math.isfinite(y)
    return from_double(total), False, overflow


def add_binary32(a, b):
    x = to_single(a)
    y = to_single(b)

    # Add in binary64 and round once to binary32. The double rounding cannot
    # change the result because 53 >= 2 * 24 + 2 bits.
    with np.errstate(over="ignore"):
        total = np.float32(x + y)
    if np.isnan(total):
        return CANONICAL_NAN32, not (math.isnan(x) or math.isnan(y)), False
    overflow = bool(np.isinf(total)) and math.isfinite(x) and math.isfinite(y)
    return from_single(total), False, overflow


def add_packed(a, b):
    low, low_invalid, low_overflow = add_binary32(a & MASK32, b & MASK32)
    high, high_invalid, high_overflow = add_binary32(a >> 32, b >> 32)
    return (high << 32) | low, low_invalid or high_invalid, low_overflow or high_overflow


# Register writes

def write_ctrl(ctrl, data, strobe, eco, final):
    reserved = bool(strobe & 1) and (data & 3) == RESERVED_MODE

    # Keep every field on a reserved-mode write from ECO 1 on
    if reserved and eco >= 1:
        return ctrl, True

    mode, clear, formats = ctrl
    if strobe & 1:
        if not reserved:
            mode = data & 3
        clear = (data >> 4) & 1
    if strobe & 2 and final:
        formats = ((data >> 8) & 1, (data >> 9) & 1)
    return Ctrl(mode, clear, formats), reserved


# Log parsing

def parse_hex(token, digits, line_number):
    text = token[2:] if token.lower().startswith("0x") else token
    if len(text) != digits:
        raise LogError(f"line {line_number}: expected {digits} hex digits, got '{token}'")
    try:
        return int(text, 16)
    except ValueError:
        raise LogError(f"line {line_number}: bad hex value '{token}'") from None


def parse_int(token, low, high, line_number):
    try:
        value = int(token, 10)
    except ValueError:
        raise LogError(f"line {line_number}: bad number '{token}'") from None
    if not low <= value <= high:
        raise LogError(f"line {line_number}: {value} outside {low} to {high}")
    return value


def parse_event(fields, line_number):
    if len(fields) < 2:
        raise LogError(f"line {line_number}: too few fields")
    cycle = parse_int(fields[0], 0, 2**63, line_number)
    kind = fields[1]
    args = fields[2:]
    counts = {"RESET": [0], "MODE": [1, 2], "FORMAT": [2], "CTRL": [2], "UPD": [3], "LOAD": [1], "DRAIN": [3],
              "SUM": [2]}
    if kind not in counts:
        raise LogError(f"line {line_number}: unknown event '{kind}'")
    if len(args) not in counts[kind]:
        raise LogError(f"line {line_number}: wrong field count for {kind}")

    event = {"cycle": cycle, "kind": kind, "line": line_number, "lane": 0}
    if kind == "MODE":
        if args[0] not in ("ACCUMULATE", "LOAD", "DRAIN"):
            raise LogError(f"line {line_number}: unknown mode '{args[0]}'")
        if (args[0] == "DRAIN") != (len(args) == 2):
            raise LogError(f"line {line_number}: MODE DRAIN takes the clear setting, other modes nothing")
        event["mode"] = args[0]
        event["clear"] = parse_int(args[1], 0, 1, line_number) if len(args) == 2 else 0
    elif kind == "FORMAT":
        event["lane"] = parse_int(args[0], 0, 1, line_number)
        event["format"] = parse_int(args[1], 0, 1, line_number)
    elif kind == "CTRL":
        event["data"] = parse_hex(args[0], 8, line_number)
        event["strobe"] = parse_hex(args[1], 1, line_number)
    elif kind == "UPD":
        event["lane"] = parse_int(args[0], 0, 1, line_number)
        event["word"] = parse_int(args[1], 0, WORDS - 1, line_number)
        event["value"] = parse_hex(args[2], 16, line_number)
    elif kind == "LOAD":
        event["data"] = parse_hex(args[0], 64, line_number)
    elif kind == "DRAIN":
        event["beat"] = parse_int(args[0], 0, BEATS - 1, line_number)
        event["data"] = parse_hex(args[1], 64, line_number)
        event["last"] = parse_int(args[2], 0, 1, line_number)
    elif kind == "SUM":
        event["word"] = parse_int(args[0], 0, WORDS - 1, line_number)
        event["value"] = parse_hex(args[1], 16, line_number)
    return event


def read_events(path):
    events = []
    with open(path, encoding="ascii") as log:
        for line_number, line in enumerate(log, 1):
            text = line.strip()
            if not text.startswith("LOG "):
                continue
            events.append(parse_event(text.split()[1:], line_number))
    events.sort(key=lambda e: (e["cycle"], ORDER_IN_CYCLE[e["kind"]], e["lane"]))
    return events


# Unit state

def beat_hex(data):
    return f"{data:064x}"


class Unit:
    def __init__(self, check, eco=0, final=True):
        self.check = check
        self.eco = eco
        self.final = final
        self.words = [0] * WORDS
        self.ctrl = CTRL_RESET
        self.load_beat = None
        self.drain = None
        self.passes = []
        self.invalid = 0
        self.overflow = 0
        self.bad_mode = 0
        self.compared = 0
        self.mismatches = []
        self.mismatched_events = []

    def beat_data(self, beat):
        data = 0
        for bank in range(BANKS):
            data |= self.words[BANKS * beat + bank] << (64 * bank)
        return data

    def deliver(self, beat):
        data = self.beat_data(beat)
        if self.drain["clear"]:
            for bank in range(BANKS):
                self.words[BANKS * beat + bank] = 0
        return data

    def mismatch(self, event, text):
        self.mismatches.append(f"cycle {event['cycle']} (line {event['line']}): {text}")
        self.mismatched_events.append(event)

    def close_load(self):
        self.load_beat = None

    def close_drain(self):
        if self.drain is None:
            return
        beats = self.drain["beats"]
        if not beats and not self.check:
            for beat in range(BEATS):
                beats.append({"beat": beat, "expected": self.deliver(beat)})

        # Mark the final beat, which ends a full pass or one left early
        for beat in beats:
            beat["last"] = int(beat is beats[-1])
            if self.check and beat["observed_last"] != beat["last"]:
                self.mismatch(beat["event"], f"beat {beat['beat']} has sp_out_last {beat['observed_last']}")
        self.passes.append(self.drain)
        self.drain = None

    def apply(self, event):
        # A pass stays open after the mode is left, for the beats already taken or read,
        # until other traffic, a new pass or a reset
        kind = event["kind"]
        if kind == "CTRL":
            self.write(event)
            return
        if kind in ("RESET", "UPD", "DRAIN") or (kind == "MODE" and event["mode"] != "ACCUMULATE"):
            self.close_load()
        if kind in ("RESET", "UPD", "LOAD") or (kind == "MODE" and event["mode"] != "ACCUMULATE"):
            self.close_drain()

        if kind == "RESET":
            self.words = [0] * WORDS
            self.ctrl = CTRL_RESET
        elif kind == "MODE":
            self.ctrl = self.ctrl._replace(mode=MODES.index(event["mode"]))
            if event["mode"] == "LOAD":
                self.load_beat = 0
            elif event["mode"] == "DRAIN":
                self.ctrl = self.ctrl._replace(clear=event["clear"])
                self.drain = {"clear": event["clear"], "beats": []}
        elif kind == "FORMAT":
            formats = list(self.ctrl.formats)
            formats[event["lane"]] = event["format"]
            self.ctrl = self.ctrl._replace(formats=tuple(formats))
        elif kind == "UPD":
            self.update(event)
        elif kind == "LOAD":
            self.load(event)
        elif kind == "DRAIN":
            self.drain_beat(event)
        elif kind == "SUM":
            self.compared += 1
            if self.words[event["word"]] != event["value"]:
                self.mismatch(event, f"word {event['word']} expected {self.words[event['word']]:016x}, "
                              f"log has {event['value']:016x}")

    def write(self, event):
        ctrl, bad_mode = write_ctrl(self.ctrl, event["data"], event["strobe"], self.eco, self.final)
        self.bad_mode += bad_mode

        # Enter a new mode as a MODE line does
        if ctrl.mode != self.ctrl.mode:
            self.apply(dict(event, kind="MODE", mode=MODES[ctrl.mode], clear=ctrl.clear))
        self.ctrl = ctrl

    def update(self, event):
        word = event["word"]
        if self.ctrl.formats[event["lane"]]:
            result, invalid, overflow = add_packed(self.words[word], event["value"])
        else:
            result, invalid, overflow = add_binary64(self.words[word], event["value"])
        self.words[word] = result
        self.invalid += invalid
        self.overflow += overflow

    def load(self, event):
        if self.load_beat is None:
            raise LogError(f"line {event['line']}: LOAD outside a LOAD pass")
        if self.load_beat >= BEATS:
            raise LogError(f"line {event['line']}: more than {BEATS} load beats in one pass")
        for bank in range(BANKS):
            self.words[BANKS * self.load_beat + bank] = (event["data"] >> (64 * bank)) & MASK64
        self.load_beat += 1

    def drain_beat(self, event):
        if self.drain is None:
            raise LogError(f"line {event['line']}: DRAIN outside a DRAIN pass")
        beats = self.drain["beats"]
        beat = len(beats)
        if beat >= BEATS:
            raise LogError(f"line {event['line']}: more than {BEATS} drain beats in one pass")
        expected = self.deliver(beat)
        beats.append({"beat": beat, "expected": expected, "observed_last": event["last"], "event": event})
        if not self.check:
            return
        self.compared += 1
        if event["beat"] != beat:
            self.mismatch(event, f"beat {event['beat']} delivered where beat {beat} is due")
        if event["data"] != expected:
            self.mismatch(event, f"beat {beat} expected {beat_hex(expected)}, log has {beat_hex(event['data'])}")

    def run(self, events):
        for event in events:
            self.apply(event)
        self.close_load()
        self.close_drain()


# Commands

def print_expected(unit, sums):
    for number, drain in enumerate(unit.passes):
        print(f"PASS {number} clear {drain['clear']} beats {len(drain['beats'])}")
        for beat in drain["beats"]:
            print(f"DRAIN {beat['beat']} {beat_hex(beat['expected'])} {beat['last']}")
    if sums:
        for word, value in enumerate(unit.words):
            print(f"SUM {word} {value:016x}")
    print(f"FLAGS invalid {unit.invalid} overflow {unit.overflow} bad_mode {unit.bad_mode}")


def check_log(path, quiet=False, eco=0, final=True):
    unit = Unit(check=True, eco=eco, final=final)
    unit.run(read_events(path))
    for text in unit.mismatches[:20]:
        print(f"MISMATCH {text}")
    if len(unit.mismatches) > 20:
        print(f"... {len(unit.mismatches) - 20} more mismatches")
    if not quiet or unit.mismatches:
        print(f"ref: {path}: {unit.compared} compared, {len(unit.mismatches)} mismatched")
    if unit.compared == 0:
        print(f"ref: {path}: no DRAIN or SUM line to compare")
        return False
    return not unit.mismatches


def selftest():
    passed = 0
    failed = 0

    # Check that numpy keeps binary32 subnormals
    smallest = np.array([1], dtype=np.uint32).view(np.float32)[0]
    if from_single(smallest + smallest) == 2 and add_binary32(1, 1)[0] == 2:
        print("selftest: binary32 subnormals kept")
        passed += 1
    else:
        print("selftest: FAIL binary32 subnormals flushed")
        failed += 1

    # Compare rounded binary64 addition with numpy's own binary32 addition
    generator = np.random.default_rng(2024)
    pairs = 200000
    a = generator.integers(0, 2**32, size=pairs, dtype=np.uint64).astype(np.uint32)
    b = generator.integers(0, 2**32, size=pairs, dtype=np.uint64).astype(np.uint32)
    near = generator.integers(0, 2**25, size=pairs // 2, dtype=np.uint64).astype(np.uint32)
    b[: pairs // 2] = (a[: pairs // 2] ^ 0x80000000) + near - 2**24
    b[pairs // 2: pairs // 2 + 1000] &= 0x807FFFFF
    with np.errstate(over="ignore", invalid="ignore"):
        direct = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
    differ = 0
    for x, y, z in zip(a.tolist(), b.tolist(), direct.tolist()):
        if math.isnan(to_single(z)):
            z = CANONICAL_NAN32
        if add_binary32(x, y)[0] != z:
            differ += 1
    if differ == 0:
        print(f"selftest: binary32 rounding agrees with numpy on {pairs} pairs")
        passed += 1
    else:
        print(f"selftest: FAIL binary32 rounding differs from numpy on {differ} of {pairs} pairs")
        failed += 1

    # Check the hand-computed log
    if check_log(SELFTEST_LOG):
        passed += 1
    else:
        print("selftest: FAIL hand-computed log")
        failed += 1

    # Decode CTRL writes at both ECO levels, starting in DRAIN
    start = Ctrl(mode=2, clear=0, formats=(0, 0))
    writes = [
        # eco, final revision, data, strobe, CTRL after, BAD_MODE
        (0, True, 0x313, 0x3, Ctrl(2, 1, (1, 1)), True),
        (1, True, 0x313, 0x3, start, True),
        (0, False, 0x313, 0x3, Ctrl(2, 1, (0, 0)), True),
        (1, False, 0x313, 0x3, start, True),
        (0, True, 0x303, 0x2, Ctrl(2, 0, (1, 1)), False),
        (1, True, 0x303, 0x2, Ctrl(2, 0, (1, 1)), False),
        (1, False, 0x303, 0x2, start, False),
        (1, True, 0x211, 0x3, Ctrl(1, 1, (0, 1)), False),
    ]
    wrong = 0
    for eco, final, data, strobe, expected, bad_mode in writes:
        result = write_ctrl(start, data, strobe, eco, final)
        if result != (expected, bad_mode):
            print(f"selftest: FAIL ECO {eco} {'final' if final else 'base'} CTRL write {data:08x} strobe {strobe:x} "
                  f"gives {result}, expected {(expected, bad_mode)}")
            wrong += 1
    if wrong == 0:
        print(f"selftest: {len(writes)} CTRL writes decoded as release 1.0 and ECO 1")
        passed += 1
    else:
        failed += 1

    # Check the CTRL log as ECO 1, then as release 1.0, which must differ on exactly these lines
    if check_log(SELFTEST_CTRL_LOG, eco=1):
        passed += 1
    else:
        print("selftest: FAIL hand-computed CTRL log at ECO 1")
        failed += 1
    unit = Unit(check=True, eco=0)
    unit.run(read_events(SELFTEST_CTRL_LOG))
    differ = sorted((event["kind"], event.get("word", event.get("beat"))) for event in unit.mismatched_events)
    if differ == [("DRAIN", 0), ("SUM", 0), ("SUM", 1)]:
        print("selftest: release 1.0 differs from ECO 1 on words 0 and 1 and drain beat 0 only")
        passed += 1
    else:
        print(f"selftest: FAIL release 1.0 differs from ECO 1 on {differ}")
        failed += 1

    print(f"selftest: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Merrick-SAU reference model: expected sums and drain beats "
                                                 "from a log of accepted events")
    parser.add_argument("log", nargs="?", help="log file; only lines that begin with 'LOG ' are read")
    parser.add_argument("--check", action="store_true", help="compare the log's DRAIN and SUM lines")
    parser.add_argument("--sums", action="store_true", help="also print every word's final sum")
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks and the hand-computed logs")
    parser.add_argument("--eco", type=int, choices=(0, 1), default=0,
                        help="ECO level whose rule CTRL lines follow: 0 for release 1.0 (default), 1 for ECO 1")
    parser.add_argument("--revision", choices=("base", "final"), default="final",
                        help="revision whose rule CTRL lines follow; base ignores the format bits (default final)")
    options = parser.parse_args()
    final = options.revision == "final"

    try:
        if options.selftest:
            return 0 if selftest() else 1
        if options.log is None:
            parser.error("a log file is needed")
        if options.check:
            return 0 if check_log(options.log, eco=options.eco, final=final) else 1
        unit = Unit(check=False, eco=options.eco, final=final)
        unit.run(read_events(options.log))
        print_expected(unit, options.sums)
        return 0
    except (LogError, OSError) as error:
        print(f"ref: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
