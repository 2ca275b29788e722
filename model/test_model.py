import contextlib
import io
import pathlib
import re
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import mfr_model as mfr

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def read_hex(name):
    path = CASES / name
    return [int(line, 16) for line in path.read_text().split()]


def package_parameters(path):
    text = (ROOT / path).read_text()
    return {name: int(value) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text)}


def tiny_case():
    # h = 2 has s(0) = 3 - 4j and s(1) = 2, every other coefficient is zero
    steering = [0] * mfr.STEER_WORDS
    steering[32] = 0x0002FC03

    # x(0) = 1 + 2j and x(1) = j, tag 0x5c
    snapshot = [0x5C000000] * mfr.CHANNELS
    snapshot[0] = 0x5C002001
    snapshot[1] = 0x5C001000
    return snapshot, steering


class Arithmetic(unittest.TestCase):
    def test_tiny_case_by_hand(self):
        # (1 + 2j)(3 + 4j) + j * 2 = -5 + 12j, P = 169 = 0xa9, a = 2, below 170
        snapshot, steering = tiny_case()
        result = mfr.score(snapshot, steering, threshold=170)
        self.assertEqual(result.beat(), 0x0404_0000_0000_00A9)
        self.assertEqual(result.tag, 0x5C)

    def test_wrong_expectation_is_reported(self):
        # 0x89 is the power without the conjugate, which the check must reject
        snapshot, steering = tiny_case()
        result = mfr.score(snapshot, steering, threshold=170)
        wrong = mfr.Result.from_beat(0x0404_0000_0000_0089, 0x5C)
        mismatches = mfr.compare_results([wrong], [result])
        self.assertEqual(len(mismatches), 1)
        self.assertEqual(mismatches[0][0], 0)
        self.assertEqual(mfr.compare_results([result], [result]), [])

    def test_extremes_reach_the_widths(self):
        samples = [(-2048, -2048)] * mfr.CHANNELS
        self.assertEqual(mfr.correlation(samples, [(-128, -128)] * mfr.CHANNELS), (1 << 24, 0))
        self.assertEqual(mfr.power(samples, [(-128, -128)] * mfr.CHANNELS), 1 << 48)
        self.assertEqual(mfr.correlation(samples, [(-128, 127)] * mfr.CHANNELS), (32 * 2048, 32 * 2048 * 255))
        self.assertEqual(mfr.correlation([(2047, 2047)] * mfr.CHANNELS, [(-128, -128)] * mfr.CHANNELS), (-32 * 2047 * 256, 0))

    def test_accumulator_overflow_is_caught(self):
        with self.assertRaises(ArithmeticError):
            mfr.correlation([(1 << 20, 1 << 20)] * mfr.CHANNELS, [(127, 127)] * mfr.CHANNELS)

    def test_lowest_hypothesis_wins_a_tie(self):
        self.assertEqual(mfr.argmax([3, 7, 1, 7]), (1, True))
        self.assertEqual(mfr.argmax([3, 7, 1, 6]), (1, False))
        self.assertEqual(mfr.argmax([0] * mfr.HYPOTHESES), (0, True))

    def test_threshold_is_strict(self):
        snapshot, steering = tiny_case()
        self.assertFalse(mfr.score(snapshot, steering, threshold=169).below_threshold)
        self.assertTrue(mfr.score(snapshot, steering, threshold=170).below_threshold)
        self.assertFalse(mfr.score(snapshot, steering, threshold=0).below_threshold)


class Formats(unittest.TestCase):
    def test_steering_layout(self):
        self.assertEqual(mfr.steering_address(0, 0), 0)
        self.assertEqual(mfr.steering_address(33, 5), 512 + 16 + 2)
        self.assertEqual(mfr.steering_address(383, 31), 6143)
        self.assertEqual(mfr.pack_coefficient(-128, 127), 0x7F80)
        self.assertEqual(mfr.unpack_coefficient(0x7F80), (-128, 127))

        table = [[(h % 256 - 128, c - 16) for c in range(mfr.CHANNELS)] for h in range(mfr.HYPOTHESES)]
        image = mfr.steering_image(table)
        self.assertEqual(image[mfr.steering_address(200, 7)], mfr.pack_coefficient(72, -9) << 16 | mfr.pack_coefficient(72, -10))
        self.assertEqual(mfr.steering_coefficients(image), table)

    def test_snapshot_word(self):
        self.assertEqual(mfr.snapshot_word(-2048, 2047, 0xAB), 0xAB7FF800)
        self.assertEqual(mfr.snapshot_samples([0xAB7FF800] * mfr.CHANNELS), ([(-2048, 2047)] * mfr.CHANNELS, 0xAB))
        with self.assertRaises(ValueError):
            mfr.snapshot_word(2048, 0, 0)

    def test_result_beat_fields(self):
        result = mfr.Result(tag=0x3C, power=(1 << 49) - 1, hypothesis=383, tie=True, below_threshold=False,
                            not_loaded=True, ingress_error=True)
        self.assertEqual(result.beat(), 0x3BDF_FFFF_FFFF_FFFF)
        self.assertEqual(mfr.Result.from_beat(result.beat(), 0x3C), result)
        with self.assertRaises(ValueError):
            mfr.Result.from_beat(1 << 62, 0)

    def test_packets(self):
        samples = [(c - 16, -c) for c in range(mfr.CHANNELS)]
        beats = mfr.snapshot_packet(samples, 0xE7)
        self.assertEqual(len(beats), 33)
        self.assertEqual(beats[0], mfr.Beat(0x1A000000, 0xE7, False))
        self.assertEqual(beats[1].data, 0x0000FFF0)
        self.assertEqual(beats[32].data, 0xFFE1000F)
        self.assertEqual([beat.last for beat in beats].count(True), 1)
        self.assertTrue(beats[32].last)
        self.assertEqual(beats[0].word(), 0x0E71A000000)

        self.assertEqual(mfr.config_packet(2, []), [mfr.Beat(0x2A000002, 0, True)])
        beats = mfr.steering_packet(6000, [1, 2])
        self.assertEqual([beat.data for beat in beats], [0x3A001770, 1, 2])
        self.assertEqual([beat.last for beat in beats], [False, False, True])


class Organizations(unittest.TestCase):
    def test_release_figures(self):
        organization = mfr.RELEASE
        self.assertEqual((organization.steer_banks, organization.hyp_per_bank, organization.bank_words), (12, 32, 512))
        self.assertEqual((organization.macros, organization.status_bits, organization.address_bits), (14, 15, 9))
        self.assertEqual(organization.steer_words, mfr.STEER_WORDS)
        self.assertEqual(mfr.mbist_cycles(organization), 20480)

    def test_deep_figures(self):
        organization = mfr.DEEP
        self.assertEqual((organization.steer_banks, organization.hyp_per_bank, organization.bank_words), (6, 64, 1024))
        self.assertEqual((organization.macros, organization.status_bits, organization.address_bits), (8, 9, 10))
        self.assertEqual(organization.steer_words, 6144)
        self.assertEqual(organization.legal_lanes, (4, 6))
        self.assertEqual([mfr.mbist_group_words(group, organization) for group in range(4)], [512, 512, 1024, 1024])
        self.assertEqual(mfr.mbist_cycles(organization), 30720)
        accesses = [mfr.MARCH_ACCESSES * organization.macro_words(macro) for macro in range(organization.macros)]
        self.assertEqual(accesses, [5120] * 2 + [10240] * 6)

    def test_packages_agree(self):
        for path, organization in (("rtl/mfr_pkg.sv", mfr.RELEASE), ("deep/mfr_pkg.sv", mfr.DEEP)):
            with self.subTest(package=path):
                package = package_parameters(path)
                self.assertEqual((package["STEER_BANKS"], package["HYP_PER_BANK"], package["BANK_WORDS"]),
                                 (organization.steer_banks, organization.hyp_per_bank, organization.bank_words))

    def test_inconsistent_organization_is_rejected(self):
        groups = ((0,), (1,), (2, 4, 6), (3, 5, 7))
        with self.assertRaises(ValueError):
            mfr.Organization("bad", 6, 32, 1024, (4, 6), groups)
        with self.assertRaises(ValueError):
            mfr.Organization("bad", 6, 64, 512, (4, 6), groups)
        with self.assertRaises(ValueError):
            mfr.Organization("bad", 6, 64, 1024, (4, 6), groups[:3])
        mixed = mfr.Organization("mixed", 6, 64, 1024, (4, 6), ((0, 2), (1,), (4, 6), (3, 5, 7)))
        with self.assertRaises(ValueError):
            mfr.mbist_group_words(0, mixed)

    def test_stream_address_is_the_same_in_both(self):
        for organization in mfr.ORGANIZATIONS.values():
            with self.subTest(organization=organization.name):
                for h in range(mfr.HYPOTHESES):
                    for c in range(mfr.CHANNELS):
                        self.assertEqual(mfr.steering_address(h, c, organization), 16 * h + c // 2)

    def test_bank_and_word(self):
        self.assertEqual(mfr.bank_word(mfr.steering_address(33, 5), mfr.RELEASE), (1, 18))
        self.assertEqual(mfr.bank_word(mfr.steering_address(33, 5), mfr.DEEP), (0, 530))
        self.assertEqual(mfr.bank_word(mfr.steering_address(64, 0), mfr.DEEP), (1, 0))
        self.assertEqual(mfr.bank_word(mfr.steering_address(100, 7), mfr.DEEP), (1, 579))
        self.assertEqual(mfr.bank_word(6143, mfr.DEEP), (5, 1023))
        with self.assertRaises(ValueError):
            mfr.bank_word(6144, mfr.DEEP)

    def test_bank_images(self):
        table = [[(h % 256 - 128, c - 16) for c in range(mfr.CHANNELS)] for h in range(mfr.HYPOTHESES)]
        image = mfr.steering_image(table)
        for organization in mfr.ORGANIZATIONS.values():
            with self.subTest(organization=organization.name):
                banks = mfr.bank_images(image, organization)
                self.assertEqual([len(bank) for bank in banks], [organization.bank_words] * organization.steer_banks)
                self.assertEqual(sum(banks, []), image)
                for h in range(mfr.HYPOTHESES):
                    bank, offset = divmod(h, organization.hyp_per_bank)
                    for k in range(mfr.CHANNELS // 2):
                        low = mfr.pack_coefficient(*table[h][2 * k])
                        high = mfr.pack_coefficient(*table[h][2 * k + 1])
                        self.assertEqual(banks[bank][offset * 16 + k], high << 16 | low)

        # the last stream address lands in the last word of the last deep bank
        ingress = mfr.Ingress()
        ingress.run(mfr.steering_packet(6143, [0x12345678]))
        self.assertEqual(ingress.errors, [])
        self.assertEqual(mfr.bank_images(ingress.table, mfr.DEEP)[5][-1], 0x12345678)
        self.assertEqual(mfr.bank_word(6143, mfr.DEEP), (5, 1023))


class Stream(unittest.TestCase):
    def load(self):
        steering = [0] * mfr.STEER_WORDS
        steering[32] = 0x0002FC03
        return mfr.threshold_packet(170) + mfr.steering_packet(0, steering)

    def tiny_packet(self, tag=0x5C):
        samples = [(0, 0)] * mfr.CHANNELS
        samples[0] = (1, 2)
        samples[1] = (0, 1)
        return mfr.snapshot_packet(samples, tag)

    def test_loaded_stream_scores_like_the_images(self):
        snapshot, steering = tiny_case()
        ingress = mfr.Ingress()
        results = ingress.run(self.load() + self.tiny_packet())
        self.assertEqual(results, [mfr.score(snapshot, steering, threshold=170)])
        self.assertEqual(ingress.errors, [])

    def test_table_not_loaded(self):
        ingress = mfr.Ingress()
        stream = mfr.steering_packet(0, [0] * 100) + mfr.steering_packet(101, [0] * 6043) + self.tiny_packet()
        results = ingress.run(stream)
        self.assertFalse(ingress.table_loaded)
        self.assertTrue(results[0].beat() >> mfr.FLAG_NOT_LOADED & 1)

        results = ingress.run(mfr.steering_packet(100, [0] * 6044) + self.tiny_packet())
        self.assertTrue(ingress.table_loaded)
        self.assertFalse(results[1].not_loaded)

    def test_errors_skip_to_tlast(self):
        ingress = mfr.Ingress()
        stream = [mfr.Beat(0x2B000000), mfr.Beat(0x2A000000), mfr.Beat(5, 0, True)]
        stream += mfr.threshold_packet(170)
        stream += self.tiny_packet()[:20] + [mfr.Beat(0, 0, True)]
        stream += mfr.config_packet(2, [0, 7]) + mfr.steering_packet(6143, [1, 2, 3])
        stream += self.load() + self.tiny_packet(0x01) + self.tiny_packet(0x02)
        results = ingress.run(stream)
        self.assertEqual(ingress.errors, ["bad header", "short snapshot", "address out of range", "address out of range"])
        self.assertEqual(ingress.threshold, 170)
        self.assertEqual([result.tag for result in results], [0x01, 0x02])
        self.assertEqual([result.ingress_error for result in results], [True, False])

    def test_error_flag_follows_stream_order(self):
        ingress = mfr.Ingress()
        stream = self.load()
        for tag in range(1, 11):
            stream += self.tiny_packet(tag)
        stream += self.tiny_packet(11)[:12] + [mfr.Beat(0, 0, True)]
        stream += self.tiny_packet(12)
        results = ingress.run(stream)
        self.assertEqual([result.tag for result in results], list(range(1, 11)) + [12])
        self.assertEqual([result.tag for result in results if result.ingress_error], [12])


class Schedule(unittest.TestCase):
    def test_legal_lane_counts_have_no_bank_conflict(self):
        for lanes in mfr.LEGAL_LANES:
            with self.subTest(lanes=lanes):
                self.assertEqual(mfr.bank_conflicts(lanes), [])
                text, clean = mfr.bank_table_text(lanes)
                self.assertTrue(clean)

    def test_conflict_check_can_fail(self):
        self.assertNotEqual(mfr.bank_conflicts(16), [])
        self.assertFalse(mfr.bank_table_text(16)[1])

    def test_shared_banks(self):
        self.assertEqual(mfr.bank_readers(8)[1], [(0, 32, 47), (1, 0, 15)])
        self.assertEqual(mfr.bank_readers(4)[2], [(0, 64, 95)])
        self.assertEqual(mfr.bank_readers(6)[11], [(5, 32, 63)])

    def test_legal_lane_counts_per_organization(self):
        for organization in mfr.ORGANIZATIONS.values():
            for lanes in mfr.LANE_COUNTS:
                with self.subTest(organization=organization.name, lanes=lanes):
                    clean = not mfr.bank_conflicts(lanes, organization=organization)
                    self.assertEqual(clean, lanes in organization.legal_lanes)
                    self.assertEqual(clean, mfr.hypotheses_per_lane(lanes) >= organization.hyp_per_bank)
                    self.assertEqual(mfr.bank_table_text(lanes, organization=organization)[1], clean)

    def test_deep_schedule(self):
        self.assertEqual(mfr.bank_readers(6, mfr.DEEP), {bank: [(bank, 0, 63)] for bank in range(6)})
        self.assertEqual(mfr.bank_readers(4, mfr.DEEP)[1], [(0, 64, 95), (1, 0, 31)])
        self.assertEqual(mfr.bank_readers(4, mfr.DEEP)[5], [(3, 32, 95)])
        self.assertEqual(mfr.bank_readers(8, mfr.DEEP)[0], [(0, 0, 47), (1, 0, 15)])

    def test_deep_rejects_eight_lanes(self):
        conflicts = mfr.bank_conflicts(8, organization=mfr.DEEP)
        self.assertEqual(conflicts[:1], [(1, 0, 0, 1)])
        self.assertEqual({bank for _, bank, _, _ in conflicts}, {0, 1, 2, 3, 4, 5})
        text, clean = mfr.bank_table_text(8, organization=mfr.DEEP)
        self.assertFalse(clean)
        self.assertIn("first at cycle 1 on bank 0 (lanes 0 and 1)", text)

    def test_command_line(self):
        def run(*argv):
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                status = mfr.main(["--bank-table", *argv])
            return status, output.getvalue()

        status, text = run()
        self.assertEqual(status, 0)
        self.assertEqual([line for line in text.splitlines() if line.startswith("LANES")],
                         ["LANES = 4, 96 rounds of 32 cycles per snapshot",
                          "LANES = 6, 64 rounds of 32 cycles per snapshot",
                          "LANES = 8, 48 rounds of 32 cycles per snapshot"])
        self.assertEqual(run("--organization", "release"), (status, text))

        status, text = run("--organization", "deep")
        self.assertEqual(status, 0)
        self.assertEqual(text.count("LANES = "), 2)
        self.assertIn("LANES = 6, 64 rounds of 32 cycles per snapshot, 6 banks of 1024 words (deep)", text)
        self.assertEqual(run("--organization", "deep", "--lanes", "8")[0], 1)

    def test_arrival_order_gives_the_same_winner(self):
        # the lanes deliver round by round, so a higher h can reach the argmax before a lower one
        steering = read_hex("steering.hex")
        snapshots = read_hex("snapshots.hex")
        table = mfr.steering_coefficients(steering)
        for index in range(0, len(snapshots), mfr.CHANNELS):
            samples, _ = mfr.snapshot_samples(snapshots[index:index + mfr.CHANNELS])
            values = mfr.powers(samples, table)
            expected = mfr.argmax(values)
            for lanes in mfr.LEGAL_LANES:
                rounds = mfr.hypotheses_per_lane(lanes)
                best = None
                tie = False
                for round_index in range(rounds):
                    for lane in range(lanes):
                        h = lane * rounds + round_index
                        if best is None or values[h] > values[best]:
                            best, tie = h, False
                        elif values[h] == values[best]:
                            best, tie = min(best, h), True
                self.assertEqual((best, tie), expected, f"snapshot {index // mfr.CHANNELS}, {lanes} lanes")


class CaseFiles(unittest.TestCase):
    def test_counts(self):
        cases, beats = read_hex("counts.hex")
        self.assertEqual(len(read_hex("snapshots.hex")), cases * mfr.CHANNELS)
        self.assertEqual(len(read_hex("results.hex")), cases)
        self.assertEqual(len(read_hex("tags.hex")), cases)
        self.assertEqual(len(read_hex("stream.hex")), beats)
        self.assertEqual(len(read_hex("steering.hex")), mfr.STEER_WORDS)

    def test_results_match_the_images(self):
        steering = read_hex("steering.hex")
        snapshots = read_hex("snapshots.hex")
        (threshold,) = read_hex("threshold.hex")
        expected = [mfr.Result.from_beat(beat, tag) for beat, tag in zip(read_hex("results.hex"), read_hex("tags.hex"))]
        actual = [mfr.score(snapshots[index:index + mfr.CHANNELS], steering, threshold)
                  for index in range(0, len(snapshots), mfr.CHANNELS)]
        self.assertEqual(mfr.compare_results(expected, actual), [])

    def test_stream_replays_to_the_results(self):
        beats = [mfr.Beat(word & 0xFFFFFFFF, word >> 32 & 0xFF, bool(word >> 40)) for word in read_hex("stream.hex")]
        ingress = mfr.Ingress()
        actual = ingress.run(beats)
        expected = [mfr.Result.from_beat(beat, tag) for beat, tag in zip(read_hex("results.hex"), read_hex("tags.hex"))]
        self.assertEqual(ingress.errors, [])
        self.assertTrue(ingress.table_loaded)
        self.assertEqual(ingress.table, read_hex("steering.hex"))
        self.assertEqual(mfr.compare_results(expected, actual), [])

    def test_cases_cover_the_edges(self):
        results = [mfr.Result.from_beat(beat, tag) for beat, tag in zip(read_hex("results.hex"), read_hex("tags.hex"))]
        (threshold,) = read_hex("threshold.hex")
        hypotheses = {result.hypothesis for result in results}
        self.assertIn(1 << 48, [result.power for result in results])
        self.assertIn(threshold, [result.power for result in results])
        self.assertEqual({result.velocity for result in results}, set(range(mfr.VELOCITIES)))
        self.assertTrue({0, 383} <= hypotheses)
        self.assertTrue(any(result.tie for result in results))
        self.assertTrue(any(result.below_threshold for result in results))
        self.assertTrue(any(not result.below_threshold for result in results))
        self.assertGreater(threshold, 0xFFFFFFFF)

    def test_generation_is_repeatable(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.generate(pathlib.Path(folder))
            for path in sorted(pathlib.Path(folder).iterdir()):
                with self.subTest(file=path.name):
                    self.assertEqual(path.read_bytes(), (CASES / path.name).read_bytes())


if __name__ == "__main__":
    unittest.main()
