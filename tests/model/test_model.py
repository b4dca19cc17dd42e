"""Hand-worked checks of the reference model."""

import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import eoc_model as model  # noqa: E402
import gen_cases  # noqa: E402

Acceptance = model.Acceptance


class PhaseDecode(unittest.TestCase):
    def test_clean_codes(self):
        for code, phase in ((0x001FFFE0, 20), (0xFFF0000F, 3), (0x0000FFFF, 15),
                            (0xFFFF0000, 31), (0xFFFE0001, 0)):
            with self.subTest(code=f"{code:08x}"):
                self.assertEqual(model.decode_phase(code), phase)

    def test_phase_code(self):
        self.assertEqual(model.phase_code(20), 0x001FFFE0)
        self.assertEqual(model.phase_code(3), 0xFFF0000F)
        self.assertEqual(model.phase_code(0), 0xFFFE0001)

    def test_bubbles_inside_run(self):
        self.assertEqual(model.decode_phase(0x001FFBE0), 20)
        self.assertEqual(model.decode_phase(0xFFF0000E), 3)
        self.assertEqual(model.decode_phase(0xFFFF0100), 31)

    def test_bubble_next_to_edge_moves_phase(self):
        self.assertEqual(model.decode_phase(0x0002FFFC), 16)

    def test_no_edge(self):
        for code in (0x00000000, 0xFFFFFFFF, 0x00000001, 0xFFFFFFFE):
            with self.subTest(code=f"{code:08x}"):
                self.assertEqual(model.decode_phase(code), 0)

    def test_lowest_edge_wins(self):
        self.assertEqual(model.decode_phase(0x03F0003F), 5)
        self.assertEqual(model.decode_phase(0xF0007C07), 2)
        self.assertEqual(model.decode_phase(0x55555555), 1)


class Gray(unittest.TestCase):
    PAIRS = ((0, 0x000), (1, 0x001), (2, 0x003), (3, 0x002), (100, 0x056), (1024, 0x600),
             (0x5A5, 0x777), (4095, 0x800))

    def test_binary_to_gray(self):
        for value, gray in self.PAIRS:
            self.assertEqual(model.binary_to_gray(value), gray)

    def test_gray_to_binary(self):
        for value, gray in self.PAIRS:
            self.assertEqual(model.gray_to_binary(gray), value)


class CountChoice(unittest.TestCase):
    # Count A is 100 (Gray 056) and count B is 500 (Gray 10e).
    def test_default_split(self):
        for phase, count in ((0, 501), (16, 501), (17, 100), (31, 100)):
            self.assertEqual(model.choose_count(phase, 0x056, 0x10E), count)

    def test_other_split(self):
        for phase, count in ((0, 100), (19, 100), (20, 500), (31, 500)):
            self.assertEqual(model.choose_count(phase, 0x056, 0x10E, 0, 20), count)
        self.assertEqual(model.choose_count(31, 0x056, 0x10E, 32, 32), 501)

    def test_b_plus_one_wraps(self):
        self.assertEqual(model.choose_count(3, 0x000, 0x800), 0)

    def test_default_split_holds_with_margin(self):
        # The default taps keep 0.2 ns from every count change, so arrivals
        # 0.2 ns beyond either end of the window must still give the right count.
        for step in range(57):
            arrival = 0.4 + 0.05 * step
            for phase in range(32):
                for count in (100, 0):
                    gray_a, gray_b = model.latched_counts(count, phase, arrival)
                    with self.subTest(arrival=arrival, phase=phase, count=count):
                        self.assertEqual(model.choose_count(phase, gray_a, gray_b), count)

    def test_first_split_fails_late_counts(self):
        gray_a, gray_b = model.latched_counts(100, 12, 3.0)
        self.assertEqual(model.choose_count(12, gray_a, gray_b, 12, 28), 99)

    def test_edge_time(self):
        self.assertEqual(model.edge_time(0x001FFFE0, 0x056, 0x052), 3220)
        self.assertEqual(model.edge_time(0x0000FFFF, 0x056, 0x052), 3215)

    def test_latched_counts(self):
        self.assertEqual(model.latched_counts(100, 11, 0.6), (0x056, 0x052))
        self.assertEqual(model.latched_counts(100, 11, 3.0), (0x052, 0x052))
        self.assertEqual(model.latched_counts(100, 16, 3.0), (0x056, 0x052))
        self.assertEqual(model.latched_counts(100, 27, 0.6), (0x056, 0x056))
        self.assertEqual(model.latched_counts(100, 27, 3.0), (0x056, 0x052))
        self.assertEqual(model.latched_counts(100, 31, 3.0), (0x056, 0x056))
        self.assertEqual(model.latched_counts(0, 0, 0.6), (0x800, 0x800))


class Times(unittest.TestCase):
    def test_tot(self):
        for lead, trail, tot in ((3220, 3220, 0), (3220, 3251, 0), (3220, 3252, 1),
                                 (320, 8479, 254), (320, 8480, 255), (320, 8512, 255),
                                 (3220, 3219, 255), (131060, 67, 2)):
            with self.subTest(lead=lead, trail=trail):
                self.assertEqual(model.time_over_threshold(lead, trail), tot)

    def test_walk(self):
        self.assertEqual(model.walk_corrected(3, 0xFFFF), 65540)
        self.assertEqual(model.walk_corrected(100000, 0x8000), 67232)
        self.assertEqual(model.walk_corrected(0, 1), 131071)
        self.assertEqual(model.walk_corrected(131071, 0), 131071)
        self.assertEqual(model.walk_corrected(4096, 0x1000), 0)


class Registers(unittest.TestCase):
    def test_mask(self):
        mask = model.write_mask(0, 2, 0x8001)
        self.assertEqual(mask, 0x0000800100000000)
        self.assertTrue(model.is_masked(mask, 32))
        self.assertTrue(model.is_masked(mask, 47))
        self.assertFalse(model.is_masked(mask, 33))
        self.assertFalse(model.is_masked(mask, 0))
        self.assertEqual(model.write_mask(0xFFFFFFFFFFFFFFFF, 1, 0), 0xFFFFFFFF0000FFFF)

    def test_split_register(self):
        for data, value in ((17, 17), (0, 0), (32, 32), (33, 32), (0x3F, 32), (0x45, 5)):
            self.assertEqual(model.split_register(data), value)

    def test_age_limit_register(self):
        for data, value in ((2047, 2047), (0x800, 2048), (0x801, 2048), (0xFFF, 2048), (0x1005, 5)):
            self.assertEqual(model.age_limit_register(data), value)


class Words(unittest.TestCase):
    def test_fifo_word(self):
        self.assertEqual(model.fifo_word(1, 63, 255, 0x1FFFF), 0xFFFFFFFF)
        self.assertEqual(model.fifo_word(0, 5, 2, 0xC94), 0x0A040C94)
        self.assertEqual(model.unpack_fifo_word(0x0A040C94), (0, 5, 2, 0xC94))

    def test_rd_and_lane_word(self):
        self.assertEqual(model.rd_word(9, 0x2A, 0, 0x81, 0x10005), 0x1351030005)
        self.assertEqual(model.lane_word(3, 0x1351030005), 0x7351030005)
        self.assertEqual(model.lane_word(0, 0x0000000001), 0x8000000001)
        self.assertEqual(model.lane_fields(0xF351030005),
                         {"parity": 1, "partition": 3, "column": 9, "pixel": 0x2A,
                          "quarter": 0, "tot": 0x81, "time": 0x10005})

    def test_field_range(self):
        with self.assertRaises(ValueError):
            model.rd_word(9, 64, 0, 0, 0)
        with self.assertRaises(ValueError):
            model.fifo_word(0, 0, 0, 1 << 17)

    def test_read_side_word(self):
        walk = [0] * 256
        walk[0x81] = 0x10
        fifo = model.fifo_word(1, 0x2A, 0x81, 0x10015)
        self.assertEqual(model.read_side_word(4, fifo, walk, 130), 0x1355030005)

    def test_occupancy(self):
        for occupancy, quarter in ((1, 0), (63, 0), (64, 1), (191, 2), (192, 3), (256, 3)):
            self.assertEqual(model.occupancy_quarter(occupancy), quarter)
        for occupancy, level in ((15, 0), (16, 1), (239, 14), (240, 15), (256, 15)):
            self.assertEqual(model.read_level(occupancy), level)


class ColumnBehaviour(unittest.TestCase):
    def test_post_reset_window(self):
        self.assertTrue(model.in_post_reset_window(0))
        self.assertTrue(model.in_post_reset_window(1023))
        self.assertFalse(model.in_post_reset_window(1024))

    def test_hit_buffer(self):
        buffer = model.HitBuffer()
        self.assertEqual([buffer.offer(word) for word in (1, 2, 3, 4, 5)],
                         [True, True, True, True, False])
        self.assertEqual(buffer.take(), 1)
        self.assertTrue(buffer.offer(6))
        self.assertEqual(list(buffer.words), [2, 3, 4, 6])

    def test_hit_buffer_marks(self):
        buffer = model.HitBuffer()
        buffer.offer(1)
        buffer.mark()
        buffer.offer(2)
        buffer.mark()
        buffer.mark()
        buffer.offer(3)
        self.assertEqual(list(buffer.marks), [2, 2, 0])
        self.assertEqual(buffer.take(), 1)
        self.assertEqual(buffer.head_marks(), 2)
        buffer.take()
        self.assertEqual(buffer.head_marks(), 0)

    def test_marks(self):
        self.assertTrue(model.is_mark(0))
        self.assertTrue(model.is_mark(3072))
        self.assertFalse(model.is_mark(1023))

    def test_front_end_outcome(self):
        self.assertIs(model.front_end_outcome(True, True, True), Acceptance.MASKED)
        self.assertIs(model.front_end_outcome(False, False, True), Acceptance.WINDOW)
        self.assertIs(model.front_end_outcome(False, True, False), Acceptance.FULL)
        self.assertIs(model.front_end_outcome(False, False, False), Acceptance.KEPT)

    def test_place_freed_on_the_same_edge(self):
        self.assertIs(model.front_end_outcome(False, True, False, head_leaving=True), Acceptance.KEPT)
        self.assertIs(model.front_end_outcome(True, True, False, head_leaving=True), Acceptance.MASKED)
        self.assertIs(model.front_end_outcome(False, False, True, head_leaving=True), Acceptance.WINDOW)
        buffer = model.HitBuffer()
        for word in (1, 2, 3, 4):
            buffer.offer(word)
        leaving = buffer.full
        outcome = model.front_end_outcome(False, buffer.full, False, head_leaving=leaving)
        buffer.take()
        self.assertIs(outcome, Acceptance.KEPT)
        self.assertTrue(buffer.offer(5))
        self.assertEqual(list(buffer.words), [2, 3, 4, 5])

    def test_age(self):
        self.assertEqual(model.word_age(4000, 100), 196)
        self.assertEqual(model.word_age(100, 100), 0)
        self.assertEqual(model.word_age(101, 100), 4095)

    def test_stale(self):
        self.assertFalse(model.is_stale(196, 2048))
        self.assertFalse(model.is_stale(2047, 2048))
        self.assertTrue(model.is_stale(2048, 2048))
        self.assertFalse(model.is_stale(10, 2048, 2))
        self.assertTrue(model.is_stale(10, 2048, 3))
        self.assertTrue(model.is_stale(0, 0))

    def test_write_bound(self):
        self.assertEqual(model.FIFO_STAY_MAX, 3076)
        self.assertEqual(model.STALE_WRITE_AGE, 1016)
        self.assertEqual(model.LATEST_FREE_WRITE, 1007)
        self.assertLess(model.LATEST_FREE_WRITE, model.STALE_WRITE_AGE)
        self.assertLess(model.STALE_WRITE_AGE - 1 + model.FIFO_STAY_MAX, model.COUNT_MODULO)

    def test_stale_at_write(self):
        self.assertFalse(model.stale_at_write(100, 100 + 1007, 0))
        self.assertFalse(model.stale_at_write(100, 100 + 1015, 1))
        self.assertTrue(model.stale_at_write(100, 100 + 1016, 0))
        self.assertTrue(model.stale_at_write(4000, 920, 0))
        self.assertFalse(model.stale_at_write(4000, 919, 0))
        self.assertTrue(model.stale_at_write(100, 110, 2))
        # An entry that waited 4200 periods shows an age of 104, and only its marks tell
        self.assertFalse(model.stale_at_write(100, (100 + 4200) % 4096, 0))
        self.assertTrue(model.stale_at_write(100, (100 + 4200) % 4096, 2))

    def test_age_verdict(self):
        for age, limit, verdict in ((2039, 2048, "fresh"), (2040, 2048, "either"),
                                    (2056, 2048, "either"), (2057, 2048, "stale"),
                                    (5, 100, "fresh"), (0, 0, "stale")):
            self.assertEqual(model.age_verdict(age, limit), verdict)


class EventLevel(unittest.TestCase):
    # Leading edge at count 10 phase 15 (B + 1), trailing at count 12 phase 20 (A),
    # so ToT is 2 and the time 335 - 0x10 = 0x13f in partition 1.
    EDGES = dict(lead_phase=0x0000FFFF, lead_gray_a=0x00F, lead_gray_b=0x00D,
                 trail_phase=0x001FFFE0, trail_gray_a=0x00A, trail_gray_b=0x00A)
    FIRST = 0x263804013F
    SECOND = 0xA66004013F

    def setUp(self):
        self.settings = model.default_settings()
        self.settings[1].walk[2] = 0x10
        self.settings[1].masks[3] = 1 << 9
        self.hits = [
            model.Hit(1, 3, 7, **self.EDGES),
            model.Hit(1, 3, 8, **self.EDGES, acceptance=Acceptance.FULL),
            model.Hit(1, 3, 9, **self.EDGES, acceptance=Acceptance.WINDOW),
            model.Hit(1, 3, 10, **self.EDGES, acceptance=Acceptance.STALE),
            model.Hit(1, 3, 11, **self.EDGES, acceptance=Acceptance.FLUSHED),
            model.Hit(1, 3, 12, **self.EDGES),
            model.Hit(0, 0, 1, **self.EDGES, acceptance=Acceptance.WINDOW),
        ]
        self.readout = model.expected_readout(self.hits, self.settings)

    def test_words_and_counts(self):
        self.assertEqual(self.readout.words, {13: [self.FIRST, self.SECOND]})
        self.assertEqual(self.readout.hits[13], 4)
        self.assertEqual(self.readout.drops[13], 2)
        self.assertEqual(self.readout.drops[0], 1)
        self.assertEqual(sum(self.readout.hits) + sum(self.readout.drops), 7)

    def test_masked_given_as_masked_on_open_pixel(self):
        with self.assertRaises(ValueError):
            model.expected_readout([model.Hit(1, 3, 8, **self.EDGES, acceptance=Acceptance.MASKED)],
                                   self.settings)

    def test_check_lane_words(self):
        quarter_three = 0x263E04013F
        self.assertEqual(model.check_lane_words(self.readout, [quarter_three, self.SECOND]), [])
        self.assertEqual(len(model.check_lane_words(self.readout, [self.SECOND, self.FIRST])), 1)
        self.assertEqual(len(model.check_lane_words(self.readout, [self.FIRST ^ 1 << 39, self.SECOND])), 1)
        self.assertEqual(len(model.check_lane_words(self.readout, [self.FIRST])), 1)
        self.assertEqual(len(model.check_lane_words(self.readout, [self.FIRST, self.SECOND, self.FIRST])), 1)


class DirectedCases(unittest.TestCase):
    def rows(self):
        lines = gen_cases.HITS_FILE.read_text().splitlines()
        return {line.split()[0]: line.split() for line in lines if not line.startswith("#")}

    def test_files_are_current(self):
        groups = gen_cases.build_cases()
        self.assertEqual(gen_cases.coverage_problems([hit for _, rows in groups for _, hit in rows],
                                                     gen_cases.WALK), [])
        self.assertEqual(gen_cases.HITS_FILE.read_text(), gen_cases.render_hits(groups))
        self.assertEqual(gen_cases.WALK_FILE.read_text(), gen_cases.render_walk())

    def test_hand_worked_rows(self):
        # Case 01 is tap 0 at count 40 and tap 15 at count 43, ToT 3, walk 7fff.
        # Case 23 is a double bubble that moves phase 25 to 14, so B + 1 gives count 333.
        rows = self.rows()
        self.assertEqual(rows["01"][1:], "0 0 0b fffe0001 034 034 0000ffff 03e 03f 0058078501".split())
        self.assertEqual(rows["23"][1:], "2 8 35 03fe7c00 1ea 1ea 1fffe000 1ce 1ce 51a84e29ae".split())


if __name__ == "__main__":
    unittest.main()
