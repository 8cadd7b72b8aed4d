#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_ref_model.py  Unit tests of the Kiewa-MQD reference model
# ----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from kiewa_mqd_ref import (  # noqa: E402
    CNT_ENTRY_ACCEPTED, CNT_ENTRY_REJECTED, CNT_ENTRY_SERIES, CNT_MSG_ACCEPTED, CNT_MSG_CLOSED,
    CNT_MSG_DUPLICATE, CNT_MSG_GAP, CNT_MSG_MALFORMED, CNT_RESEND, DISP_ACCEPTED, DISP_CLOSED,
    DISP_GAP, DISP_MALFORMED, Entry, KiewaMqd, MASK64, REG_ID, REG_LIMIT, REG_SEQ,
    RESP_ERROR, RESP_OKAY, ST_ACCEPTED, ST_BAND, ST_CROSSED, ST_DISABLED, ST_NO_QUOTE, ST_RANGE,
    ST_SIZE, decode_expanded, limits_row, pack_message,
)


def feed(model, words, start=0):
    items = []
    requests = []
    for offset, (data, keep, last, user) in enumerate(words):
        for event in model.word(data, keep, last, user, start + offset):
            if event[0] == "rs":
                requests.append(event[1:4])
            else:
                items.append((event[1], event[2]))
    return items, requests


def disposition(item):
    kind, words = item
    assert kind == "descriptor"
    return (words[0] >> 96) & 7, (words[0] >> 128) & MASK64


def opened(model, session, value):
    model.ahb(True, REG_SEQ + 8 * session, value & 0xFFFFFFFF)
    model.ahb(True, REG_SEQ + 8 * session + 4, value >> 32)


def limited(model, klass, row):
    model.ahb(True, REG_LIMIT + 8 * klass, row & 0xFFFFFFFF)
    model.ahb(True, REG_LIMIT + 8 * klass + 4, row >> 32)


def entry(series, bid, ask, opening=False, bid_size=1, ask_size=1, delta_code=0, size_code=0):
    return Entry(series, bid, ask, bid_size, ask_size, opening=opening,
                 delta_code=delta_code, size_code=size_code)


class SequenceTests(unittest.TestCase):
    def test_gap_filled_by_resent_run(self):
        model = KiewaMqd()
        opened(model, 1, 5)
        dispositions = []
        requests = []
        for seq in (7, 5, 6, 7, 8):
            items, asked = feed(model, pack_message(1, seq, []))
            dispositions.append(disposition(items[0]))
            requests += asked
        self.assertEqual(dispositions, [(DISP_GAP, 5), (DISP_ACCEPTED, 5), (DISP_ACCEPTED, 6),
                                        (DISP_ACCEPTED, 7), (DISP_ACCEPTED, 8)])
        self.assertEqual(requests, [(1, 5, 7)])
        self.assertEqual(model.table[1], 9)
        self.assertEqual(model.counters[CNT_RESEND], 1)

    def test_every_message_past_a_gap_asks(self):
        model = KiewaMqd()
        opened(model, 2, 10)
        requests = []
        for seq in (12, 13, 3):
            requests += feed(model, pack_message(2, seq, [entry(0, 1, 2, True)]))[1]
        self.assertEqual(requests, [(2, 10, 12), (2, 10, 13)])
        self.assertEqual(model.counters[CNT_MSG_GAP], 2)
        self.assertEqual(model.counters[CNT_MSG_DUPLICATE], 1)

    def test_closed_session_and_wrap(self):
        model = KiewaMqd()
        items, _ = feed(model, pack_message(9, 1, []))
        self.assertEqual(disposition(items[0]), (DISP_CLOSED, 0))
        self.assertEqual(model.counters[CNT_MSG_CLOSED], 1)
        opened(model, 9, MASK64)
        feed(model, pack_message(9, MASK64, []))
        self.assertEqual(model.table[9], 1)
        items, requests = feed(model, pack_message(9, MASK64, []))
        self.assertEqual(disposition(items[0]), (DISP_GAP, 1))
        self.assertEqual(requests, [(9, 1, MASK64)])


class ExpansionTests(unittest.TestCase):
    def setUp(self):
        self.model = KiewaMqd()
        opened(self.model, 1, 1)
        self.seq = 1

    def statuses(self, entries):
        items, _ = feed(self.model, pack_message(1, self.seq, entries))
        self.seq += 1
        return [decode_expanded(words[0]) for kind, words in items if kind == "entry"]

    def test_status_priority(self):
        limited(self.model, 0, limits_row(2, 10, 100, True))
        limited(self.model, 1, limits_row(2, 10, 100, False))
        results = self.statuses([
            entry(8, 1, 2, opening=True),
            entry(0, 11, 0),
            entry(0, 10, 20, opening=True),
            entry(0, 11, 0),
            entry(0, 1, 1, bid_size=101),
            entry(0, -10, 0),
            entry(0, 5, -5),
            entry(0, 3, 3),
        ])
        self.assertEqual([r["status"] for r in results],
                         [ST_DISABLED, ST_NO_QUOTE, ST_ACCEPTED, ST_BAND, ST_SIZE, ST_RANGE,
                          ST_CROSSED, ST_ACCEPTED])
        self.assertEqual((results[-1]["bid"], results[-1]["ask"]), (26, 46))
        self.assertEqual(results[-1]["last"], 1)
        self.assertEqual((results[6]["bid"], results[6]["ask"]), (20, 40))

    def test_products_beyond_32_bits_are_out_of_range(self):
        limited(self.model, 0, limits_row(0xFFFF, 0xFFFF, 0xFFFFFF, True))
        results = self.statuses([entry(0, 65538, 65540, opening=True, delta_code=2),
                                 entry(1, 1, 2, opening=True, bid_size=0x1000005, size_code=2)])
        self.assertEqual([r["status"] for r in results], [ST_RANGE, ST_SIZE])

    def test_every_length_straddles_correctly(self):
        limited(self.model, 0, limits_row(1, 1000, 100000, True))
        limited(self.model, 1, limits_row(1, 1000, 100000, True))
        entries = [entry(d * 3 + s, 10 + d, 100 + s, True, 7, 9, d, s)
                   for d in range(3) for s in range(3)]
        results = self.statuses(entries)
        self.assertEqual([r["series"] for r in results], [e.series for e in entries])
        self.assertTrue(all(r["status"] == ST_ACCEPTED for r in results))


class MalformedTests(unittest.TestCase):
    def setUp(self):
        self.model = KiewaMqd()
        opened(self.model, 1, 1)
        limited(self.model, 0, limits_row(1, 100, 100, True))

    def test_each_case_counts_once(self):
        good = entry(0, 1, 2, True)
        bad_format = Entry(1, 1, 2, 1, 1, format_byte=0x03).to_bytes()
        cases = [
            pack_message(1, 1, [good], mtype=0x50),
            pack_message(1, 1, [good, good, bad_format, good]),
            pack_message(1, 2, [good, Entry(2048, 1, 2, 1, 1, opening=True), good]),
            pack_message(1, 3, [good, good, good], cut=20),
            pack_message(1, 4, [good], extra=b"\x01"),
            [[0, 0xFFFF, True, False]],
        ]
        counts = []
        for words in cases:
            before = self.model.counters[CNT_MSG_MALFORMED]
            feed(self.model, words)
            counts.append(self.model.counters[CNT_MSG_MALFORMED] - before)
        self.assertEqual(counts, [1, 1, 1, 1, 1, 1])
        self.assertEqual(self.model.counters[CNT_ENTRY_SERIES], 1)
        self.assertEqual(self.model.counters[CNT_MSG_ACCEPTED], 4)
        self.assertEqual(self.model.table[1], 5)

    def test_header_type_leaves_table(self):
        items, _ = feed(self.model, pack_message(1, 1, [entry(0, 1, 2, True)], mtype=0x00))
        self.assertEqual(len(items), 1)
        self.assertEqual(disposition(items[0]), (DISP_MALFORMED, 1))
        self.assertEqual(self.model.table[1], 1)

    def test_word_of_no_bytes_ends_a_message(self):
        good = entry(0, 1, 2, True)
        counts = []
        for count in (2, 3, 0):
            words = pack_message(1, self.model.table[1], [good, good] if count else [], count=count)
            words[-1][2] = False
            words.append([0x51, 0x0000, True, False])
            before = self.model.counters[CNT_MSG_MALFORMED]
            feed(self.model, words)
            counts.append(self.model.counters[CNT_MSG_MALFORMED] - before)
        self.assertEqual(counts, [0, 1, 0])

    def test_bytes_past_keep_are_ignored(self):
        words = pack_message(1, 1, [entry(0, 1, 2, True)])
        words[-1][0] |= 0x03 << 64
        items, _ = feed(self.model, words)
        self.assertEqual(len(items), 2)
        self.assertEqual(self.model.counters[CNT_MSG_MALFORMED], 0)

    def test_new_header_cuts_message(self):
        # The third entry ends 12 bytes into the second word, so 4 bytes of
        # a fourth entry are pending when the next header arrives.
        words = pack_message(1, 1, [entry(0, 1, 2, True)] * 2 + [entry(1, 1, 2, True, delta_code=1)],
                             count=4)
        words[-1][2] = False
        words[-1][1] = 0xFFFF
        items, _ = feed(self.model, words + pack_message(1, 2, []))
        entries = [words for kind, words in items if kind == "entry"]
        self.assertEqual(len(entries), 3)
        self.assertEqual(self.model.counters[CNT_MSG_MALFORMED], 1)
        self.assertEqual(self.model.counters[CNT_ENTRY_ACCEPTED] + self.model.counters[CNT_ENTRY_REJECTED], 3)


class RegisterTests(unittest.TestCase):
    def test_map(self):
        model = KiewaMqd()
        self.assertEqual(model.ahb(False, REG_ID), (RESP_OKAY, 0x4B4D5144))
        self.assertEqual(model.ahb(False, 0x0002)[0], RESP_ERROR)
        self.assertEqual(model.ahb(False, REG_ID, size=1)[0], RESP_ERROR)
        self.assertEqual(model.ahb(False, 0x0130)[0], RESP_ERROR)
        model.ahb(True, REG_LIMIT + 8, 0x1234)
        self.assertEqual(model.ahb(False, REG_LIMIT + 8), (RESP_OKAY, 0))
        model.ahb(True, REG_LIMIT + 12, 0x80000001)
        self.assertEqual(model.limits[1], 0x80000001_00001234)
        model.sweeping = True
        self.assertEqual(model.ahb(False, REG_LIMIT + 8)[0], RESP_ERROR)


# ----------------------------------------------------------------------------
# Comparisons against expected files
# ----------------------------------------------------------------------------

def mismatches(first, second):
    """Names of the generated case files that differ between two directories."""
    names = ["%s.%s.hex" % (run, kind) for run in sorted(gen_cases.RUNS) for kind in ("cmd", "in", "out", "rs")]
    differ = []
    for name in names:
        paths = (os.path.join(first, name), os.path.join(second, name))
        if not all(os.path.exists(path) for path in paths):
            differ.append(name)
            continue
        with open(paths[0]) as one, open(paths[1]) as other:
            if one.read() != other.read():
                differ.append(name)
    return differ


def corrupt(path):
    """Flips one bit of the first expected entry in a case file."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("//"):
            continue
        value = int(line, 16)
        if (value >> 256) & 1:
            lines[number] = "%0*x" % (len(line), value ^ (1 << 40))
            break
    else:
        raise AssertionError("no entry in %s" % path)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


class GeneratorTests(unittest.TestCase):
    def test_boundary_words(self):
        run = gen_cases.Run("probe", 1)
        stream = gen_cases.Boundaries(run, 1)
        body = stream.entry(10) + stream.entry(20)
        words = stream.words(body, 2, 5)
        self.assertEqual(len(words), 3)
        self.assertEqual(words[-1][1], 0x3FFF)
        self.assertTrue(words[-1][2] and not words[1][2])
        words = stream.words(body[:16], 2, 5, empty_last=True)
        self.assertEqual(words[-1][1:], [0, True, False])
        self.assertEqual(words[-2][2], False)
        self.assertEqual(len(stream.words(b"", 0, 5)), 1)

    def test_cut_reads_use_their_own_bit(self):
        self.assertEqual(gen_cases.read_expect(gen_cases.EXPECT_OKAY_OR_CUT), 0x10)
        self.assertEqual(gen_cases.read_expect(gen_cases.EXPECT_ERROR), gen_cases.EXPECT_ERROR)


class CaseFileTests(unittest.TestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            for name, build in gen_cases.RUNS.items():
                build().write(directory)
            self.assertEqual(mismatches(directory, gen_cases.CASES), [])
            corrupt(os.path.join(directory, "review.out.hex"))
            self.assertEqual(mismatches(directory, gen_cases.CASES), ["review.out.hex"])


def bench_binary():
    """Builds the testbench against the RTL named in design.json."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    build = os.path.join(ROOT, "build", "ref_model", "bench")
    os.makedirs(build, exist_ok=True)
    files = [os.path.join(ROOT, name) for name in design["files"]]
    files += [os.path.join(ROOT, "tests", "models", "ICGx1_ASAP7_75t_L.sv")]
    files += [os.path.join(ROOT, "rtl", "models", name) for name in sorted(os.listdir(os.path.join(ROOT, "rtl", "models")))]
    files += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    includes = ["-I" + os.path.join(ROOT, name) for name in design.get("inc") or []]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "-Mdir", build, "-o", "bench", "-j", "3",
               "--threads", "1"] + includes + files
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE)
    return os.path.join(build, "bench")


class BenchComparisonTests(unittest.TestCase):
    def test_bench_fails_on_a_wrong_expected_file(self):
        binary = bench_binary()
        with tempfile.TemporaryDirectory() as directory:
            for name in os.listdir(gen_cases.CASES):
                if name.startswith("review."):
                    shutil.copy(os.path.join(gen_cases.CASES, name), directory)
            good = subprocess.run([binary, "+test=review", "+cases=" + directory, "+period_ns=1.2412"],
                                  cwd=ROOT, capture_output=True, text=True, timeout=120)
            self.assertIn("BENCH PASS", good.stdout)
            corrupt(os.path.join(directory, "review.out.hex"))
            bad = subprocess.run([binary, "+test=review", "+cases=" + directory, "+period_ns=1.2412"],
                                 cwd=ROOT, capture_output=True, text=True, timeout=120)
            self.assertIn("BENCH FAIL", bad.stdout)
            self.assertNotIn("BENCH PASS", bad.stdout)


if __name__ == "__main__":
    unittest.main()
