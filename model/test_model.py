import contextlib
import io
import os
import random
import shutil
import sys
import tempfile
import unittest

from . import bist
from . import casefiles
from . import check_stream
from . import engine
from . import logtext
from . import lz4
from . import make_cases
from . import summary
from . import workload_record


class HashTest(unittest.TestCase):

    def test_rotate(self):
        self.assertEqual(summary.rotl8(0x81, 1), 0x03)
        self.assertEqual(summary.rotl8(0x63, 7), 0xB1)
        self.assertEqual(summary.rotl8(0x5A, 8), 0x5A)

    def test_abc_by_hand(self):
        # bank 0: 61 ^ c4 ^ 8d ^ 5a, bank 1: c2 ^ 26 ^ b1 ^ c3
        self.assertEqual(summary.bank_hash(0, b"abc"), 0x72)
        self.assertEqual(summary.bank_hash(1, b"abc"), 0x96)

    def test_constant_trigrams(self):
        for bank, constant in enumerate(summary.CONSTANTS):
            self.assertEqual(summary.bank_hash(bank, b"\x00\x00\x00"), constant)
            self.assertEqual(summary.bank_hash(bank, b"\xff\xff\xff"), constant ^ 0xFF)

    def test_short_blocks_have_empty_summary(self):
        self.assertEqual(summary.block_summary(b"ab"), [0] * 8)
        self.assertEqual(summary.block_summary(b""), [0] * 8)


class StorageTest(unittest.TestCase):

    def test_beat_layout(self):
        partitions = [0] * 8
        partitions[0] = 1 << 0x72
        partitions[4] = 1 << 3
        partitions[6] = 1 << 9
        summaries = [[0] * 8 for _ in range(64)]
        summaries[5] = partitions
        beats = summary.column_beats(summaries)
        self.assertEqual(len(beats), 512)
        expected = {2 * 0x72: 1 << 5, 2 * 3 + 1: 1 << 5, 2 * 9 + 1: 1 << (128 + 5)}
        for beat, value in enumerate(beats):
            self.assertEqual(value, expected.get(beat, 0), beat)

    def test_beats_round_trip(self):
        rng = random.Random(1)
        summaries = [[rng.getrandbits(256) for _ in range(8)] for _ in range(64)]
        banks = summary.column_banks(summaries)
        self.assertEqual(summary.beats_to_banks(summary.column_beats(summaries)), banks)

    def test_probe(self):
        data = [b"xxabcdefgh", b"abc", b"zzzzzzzz", b""] + [b"yyy"] * 60
        banks = summary.column_banks([summary.block_summary(d) for d in data])
        self.assertEqual(summary.probe(banks, [b"abcdefgh"]), 1)
        self.assertEqual(summary.probe(banks, [b"abc", b""]), 3)
        self.assertEqual(summary.probe(banks, [b"ab", b"g"]), (1 << 64) - 1)

    def test_trigram_order(self):
        self.assertEqual(summary.literal_trigrams([b"abcd", b"xy", b"", b"pqr"]), [b"abc", b"bcd", b"pqr"])


class DecodeTest(unittest.TestCase):

    def test_hand_blocks(self):
        self.assertEqual(lz4.decode(bytes([0x50]) + b"abcde"), (b"abcde", 0))
        self.assertEqual(lz4.decode(bytes([0x11, 0x61, 0x01, 0x00, 0x00])), (b"a" * 6, 0))
        self.assertEqual(lz4.decode(bytes([0x1F, 0x78, 0x01, 0x00, 0x05, 0x00])), (b"x" * 25, 0))
        self.assertEqual(lz4.decode(bytes([0x34]) + b"abc" + bytes([0x03, 0x00, 0x20]) + b"yz"),
                         (b"abcabcabcabyz", 0))
        literals = bytes(range(20))
        self.assertEqual(lz4.decode(bytes([0xF0, 0x05]) + literals), (literals, 0))
        self.assertEqual(lz4.decode(b""), (b"", 0))
        self.assertEqual(lz4.decode(bytes([0x00])), (b"", 0))

    def test_hand_errors(self):
        self.assertEqual(lz4.decode(bytes([0x10, 0x61, 0x00, 0x00])), (b"a", 1))
        self.assertEqual(lz4.decode(bytes([0x10, 0x61, 0x02, 0x00])), (b"a", 2))
        self.assertEqual(lz4.decode(bytes([0x00, 0x01, 0x00])), (b"", 2))
        self.assertEqual(lz4.decode(bytes([0x10, 0x61, 0x01])), (b"a", 4))
        self.assertEqual(lz4.decode(bytes([0x10, 0x61, 0x01, 0x00])), (b"aaaaa", 4))
        self.assertEqual(lz4.decode(bytes([0x20, 0x61])), (b"a", 4))
        self.assertEqual(lz4.decode(bytes([0xF0])), (b"", 4))
        self.assertEqual(lz4.decode(bytes([0xF0, 0xFF])), (b"", 4))
        self.assertEqual(lz4.decode(bytes([0x1F, 0x61, 0x01, 0x00])), (b"a", 4))
        self.assertEqual(lz4.decode(bytes([0x10])), (b"", 4))
        # offset checked before the truncated length extension
        self.assertEqual(lz4.decode(bytes([0x1F, 0x61, 0x00, 0x00])), (b"a", 1))

    def test_overflow(self):
        # 1 literal, then 15 + 255 * 16 + 10 + 4 copied bytes: 4110 in all
        block = bytes([0x1F, 0x61, 0x01, 0x00]) + bytes([0xFF] * 16 + [10]) + bytes([0x00])
        out, error = lz4.decode(block)
        self.assertEqual((len(out), error), (4096, 3))
        out, error = lz4.decode(block, limit=1 << 20)
        self.assertEqual((len(out), error), (4110, 0))
        exact = bytes([0x1F, 0x61, 0x01, 0x00]) + bytes([0xFF] * 15 + [0xFB]) + bytes([0x00])
        self.assertEqual(len(lz4.decode(exact)[0]), 4096)
        self.assertEqual(lz4.decode(exact)[1], 0)
        literal_run = lz4.encode_sequence(b"q" * 4100)
        self.assertEqual(lz4.decode(literal_run), (b"q" * 4096, 3))


class CompressTest(unittest.TestCase):

    def samples(self):
        rng = random.Random(5)
        yield b""
        yield b"a"
        yield b"abcdefghijkl"
        yield b"a" * 13
        yield b"a" * 4096
        yield bytes(rng.getrandbits(8) for _ in range(4096))
        yield bytes(rng.choice(b"ab") for _ in range(3000))
        yield b"".join(logtext.log_blocks(9, 3))[:4096]
        for size in (14, 15, 16, 270, 271, 1000):
            yield bytes(rng.choice(b"xyz ") for _ in range(size))

    def test_round_trip(self):
        for data in self.samples():
            block = lz4.compress(data)
            self.assertEqual(lz4.decode(block), (data, 0))

    def test_block_format_rules(self):
        for data in self.samples():
            runs, lengths, offsets = lz4.sequence_stats(lz4.compress(data))
            if not data:
                continue
            self.assertEqual(len(runs), len(lengths) + 1)
            self.assertTrue(all(x >= 4 for x in lengths))
            self.assertTrue(all(0 < x <= 65535 for x in offsets))
            if lengths:
                last_match_start = len(data) - runs[-1] - lengths[-1]
                self.assertGreaterEqual(runs[-1], 5)
                self.assertLessEqual(last_match_start, len(data) - 12)

    def test_copy_heavy_logs_compress(self):
        text = logtext.log_blocks(11, 1)[0]
        self.assertLess(len(lz4.compress(text)), len(text) // 2)

    def test_sequence_encoder(self):
        block = lz4.encode_sequences([(b"ab", 2, 19), (b"", 1, 4)], b"hello")
        self.assertEqual(block[0], 0x2F)
        self.assertEqual(lz4.decode(block), (b"ab" * 10 + b"a" * 5 + b"hello", 0))


class MatchTest(unittest.TestCase):

    def test_overlapping_literals(self):
        data = b"zzzzzzzabcdefghabcd"
        literals = [b"abcdefgh", b"abc", b"bcd", b""]
        self.assertEqual(engine.match_hits(data, literals), [(7, 0), (7, 1), (8, 2), (15, 1), (16, 2)])

    def test_repeats_and_edges(self):
        self.assertEqual(engine.match_hits(b"aaaa", [b"aa"]), [(0, 0), (1, 0), (2, 0)])
        self.assertEqual(engine.match_hits(b"abc", [b"abcd"]), [])

    def test_records(self):
        self.assertEqual(engine.hit_record(1, 2, 3, 1), 0x0000420034000000)
        self.assertEqual(engine.error_record(0xFFFF, 63, 100, 4), 0x7FFFFF0640000004)
        self.assertEqual(engine.error_record(0, 0, 4096, 3), 0x4000000000000003)
        self.assertEqual(engine.end_record(7, True, True), 0x8000000300000007)

    def test_error_block_records(self):
        block = bytes([0x70]) + b"abcabca" + bytes([0x00, 0x00])
        records, decoded, error = engine.block_records(9, 4, block, [b"abc", b"ca"])
        self.assertEqual(error, 1)
        self.assertEqual(records, [
            engine.hit_record(9, 4, 0, 0), engine.hit_record(9, 4, 2, 1), engine.hit_record(9, 4, 3, 0),
            engine.hit_record(9, 4, 5, 1), engine.error_record(9, 4, 7, 1)])

    def test_config_registers(self):
        config = engine.Config(5, 2, [b"status=", b"", b"abcdefgh", b"x"])
        self.assertEqual(config.lit_len(), 0x1807)
        words = config.lit_words()
        self.assertEqual(words[0:2], [0x74617473, 0x003D7375])
        again = engine.Config.from_registers(5, 2, config.lit_len() | 0xF << 4, words)
        self.assertEqual(again.literals[2], b"abcdefgh")
        self.assertEqual(again.literals[1], bytes(8))


class BistTest(unittest.TestCase):

    def test_misr_by_hand(self):
        value = bist.misr_step(0xFFFFFFFF, 0)
        self.assertEqual(value, 0xFFBFFFF9)
        self.assertEqual(bist.misr_step(value, 0xFFFFFFFF), 0x00C0000A)
        self.assertEqual(bist.misr_step(0x00000001, 0x80000000), 0x80000002)

    def test_march_reads(self):
        reads = bist.march_reads(64)
        ones = (1 << 64) - 1
        self.assertEqual(len(reads), 5 * 256)
        self.assertEqual(reads[0], 0)
        self.assertEqual(reads[256], ones)
        self.assertEqual(reads[-1], 0)
        self.assertEqual([reads[256 * i] for i in range(5)], [0, ones, 0, ones, 0])

    def test_signatures_differ(self):
        values = {bist.signature(lanes) for lanes in (3, 4, 5)}
        self.assertEqual(len(values), 3)

    def test_slice_order_matters(self):
        low_first = bist.fold(bist.SEED, [0x00000000FFFFFFFF], 64)
        high_first = bist.fold(bist.SEED, [0xFFFFFFFF00000000], 64)
        self.assertNotEqual(low_first, high_first)
        self.assertEqual(low_first, bist.misr_step(bist.misr_step(bist.SEED, 0xFFFFFFFF), 0))


class CaseFileTest(unittest.TestCase):

    def test_write_and_read_back(self):
        texts = [b"status=ok abc", b"", b"nothing here", b"abc status=1"] + [b"x" * 20] * 60
        blocks = [lz4.compress(t) for t in texts]
        blocks[2] = bytes([0x10, 0x61, 0x00, 0x00])
        case = casefiles.Case(engine.Config(0xFFFF, 1, [b"status=", b"abc"]))
        case.add_column([summary.block_summary(t) for t in texts], blocks)
        with tempfile.TemporaryDirectory() as folder:
            records, _, decoded = casefiles.write_case(folder, case)
            again, recomputed, survivors, total = casefiles.recompute(folder)
            self.assertEqual(recomputed, records)
            self.assertEqual(again["expected"], records)
            self.assertEqual(survivors, [0b1001])
            self.assertEqual(total, decoded)
            with open(os.path.join(folder, "config.hex")) as handle:
                lines = handle.read().split()
            self.assertEqual(len(lines), 17)
            self.assertTrue(all(len(x) == 8 for x in lines))
            self.assertEqual(int(lines[16], 16), 2)
        self.assertEqual(records[-1], engine.end_record(4))


class CheckStreamTest(unittest.TestCase):

    def test_reports_first_difference(self):
        expected = [engine.hit_record(0, 1, 5, 0), engine.hit_record(0, 1, 5, 1), engine.end_record(2)]
        swapped = [expected[1], expected[0], expected[2]]
        self.assertEqual(check_stream.first_difference(swapped, expected), 0)
        self.assertEqual(check_stream.first_difference(expected[:2], expected), 2)
        self.assertIsNone(check_stream.first_difference(expected, expected))

    def test_command_fails_on_bad_stream(self):
        with tempfile.TemporaryDirectory() as folder:
            good = os.path.join(folder, "expected.hex")
            bad = os.path.join(folder, "actual.hex")
            with open(good, "w") as handle:
                handle.write("0000420034000000\n8000000000000001\n")
            with open(bad, "w") as handle:
                handle.write("0000420038000000\n8000000000000001\n")
            argv = sys.argv
            try:
                sys.argv = ["check_stream", bad, good]
                with contextlib.redirect_stdout(io.StringIO()):
                    self.assertEqual(check_stream.main(), 1)
                sys.argv = ["check_stream", good, good]
                with contextlib.redirect_stdout(io.StringIO()):
                    self.assertEqual(check_stream.main(), 0)
            finally:
                sys.argv = argv


class CommittedCasesTest(unittest.TestCase):
    # committed files against the model and a fresh run of the generator

    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = ("workload", "basic", "malformed", "offsets", "small", "banks")

    def test_cases_consistent(self):
        for name in self.names:
            case, records, survivors, decoded = casefiles.recompute(os.path.join(self.root, name))
            self.assertEqual(records, case["expected"], name)
            self.assertEqual(decoded, case["words"][15], name)
            self.assertEqual(engine.blocks_fetched(survivors), case["words"][16], name)

    def test_generator_reproduces_files(self):
        with tempfile.TemporaryDirectory() as folder:
            argv = sys.argv
            try:
                sys.argv = ["make_cases", "--out", folder]
                with contextlib.redirect_stdout(io.StringIO()):
                    make_cases.main()
            finally:
                sys.argv = argv
            for name in self.names + ("bist",):
                for file_name in sorted(os.listdir(os.path.join(self.root, name))):
                    with open(os.path.join(self.root, name, file_name)) as committed, \
                            open(os.path.join(folder, name, file_name)) as fresh:
                        self.assertTrue(committed.read() == fresh.read(), "%s/%s" % (name, file_name))

    def test_small_fetches_its_survivors(self):
        _, _, survivors, _ = casefiles.recompute(os.path.join(self.root, "small"))
        self.assertEqual(engine.blocks_fetched(survivors), len(make_cases.SMALL_SURVIVORS))

    def test_each_bank_alone_prunes_a_block(self):
        case = casefiles.read_case(os.path.join(self.root, "banks"))
        literals = case["config"].literals
        for beats in case["beats"]:
            banks = summary.beats_to_banks(beats)
            mask = summary.probe(banks, literals)
            for bank, block in enumerate(make_cases.BANK_PRUNED):
                self.assertFalse((mask >> block) & 1, (bank, block))
                self.assertEqual(summary.probe(banks, literals, left_out=bank), mask | (1 << block), bank)

    def test_many_fetches_every_block(self):
        _, survivors, _ = make_cases.many_case().run()
        self.assertEqual(engine.blocks_fetched(survivors), make_cases.MANY_COLUMNS * make_cases.BLOCKS)

    def test_altered_case_is_caught(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "small")
            shutil.copytree(os.path.join(self.root, "small"), copy)
            with open(os.path.join(copy, "summary.hex")) as handle:
                lines = handle.read().split()
            with open(os.path.join(copy, "summary.hex"), "w") as handle:
                handle.write("".join("0" * len(x) + "\n" for x in lines))
            case, records, _, _ = casefiles.recompute(copy)
            self.assertNotEqual(records, case["expected"])

    def test_signatures(self):
        with open(os.path.join(self.root, "bist", "signature.hex")) as handle:
            values = [int(x, 16) for x in handle.read().split()]
        self.assertEqual(values, [bist.signature(lanes) for lanes in (3, 4, 5)])


class WorkloadRecordTest(unittest.TestCase):

    def test_chunks_and_port_cycles(self):
        # 200 literals from byte 2 on, then a match of 20 at offset 100 and 5 literals
        data = lz4.encode_sequences([(bytes(range(32, 232)), 100, 20)], b"tail!")
        sequences, decoded = workload_record.walk_sequences(data)
        block = workload_record.Block(0, 0, data, decoded, sequences)
        self.assertEqual((len(data), decoded), (211, 225))
        self.assertEqual(workload_record.chunk_decoded(block), [126, 99])
        self.assertEqual(workload_record.port_cycles(block, 128), [(13, 0, False), (1, 0, False)])
        self.assertEqual(workload_record.port_cycles(block, 64), [(13, 2, True), (1, 0, False)])

    def test_truncated_case_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            shutil.copytree(os.path.join(CommittedCasesTest.root, "workload"), folder, dirs_exist_ok=True)
            with open(os.path.join(folder, "blocks.hex"), "r+") as handle:
                handle.truncate(3010)
            with self.assertRaisesRegex(workload_record.CaseError, "blocks.hex line 121"):
                workload_record.load_case(folder)

    def test_bench_log_without_figure_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "bench.log")
            with open(path, "w") as handle:
                handle.write("FIGURE peak_start_ns 5587\n")
            with self.assertRaises(workload_record.CaseError):
                workload_record.read_bench_figure(path)
            with open(path, "a") as handle:
                handle.write("FIGURE lane_bytes_per_cycle 6.099\n")
            self.assertEqual(workload_record.read_bench_figure(path), 6.099)


if __name__ == "__main__":
    # the closing line names the tests that failed
    result = unittest.main(exit=False).result
    failed = [test.id().split(".", 1)[-1] for test, _ in result.failures + result.errors]
    failed += [test.id().split(".", 1)[-1] for test in result.unexpectedSuccesses]
    if failed or not result.testsRun:
        print("model: FAIL, %d of %d tests failed: %s" % (len(failed), result.testsRun, ", ".join(failed) or "no test ran"),
              file=sys.stderr)
        sys.exit(1)
