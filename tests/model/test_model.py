"""Unit tests of the reference model."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from lme_model import crc, packets  # noqa: E402
from lme_model.commands import CLEAR, COPY, IDLE, MEASURE, Engine, start_check  # noqa: E402
from lme_model.front import Eye, FrontEnd, data_word, eye_errors, shadow_word  # noqa: E402
from lme_model.lanemap import LaneMap, bank_address, bank_images, bank_of, unpack_words  # noqa: E402
from lme_model.sweep import Descriptor, Update, dwell_sums, eye_sums, raster, updates, word_sums  # noqa: E402
from lme_model.walk import WalkDescriptor, limit_of, payload, row_entry, store_words, walk  # noqa: E402


def config(phase=(0, 1, 32), offset=(0, 1, 32), dwell=64, settle=0, ber=(1, 10, 1)):
    return [
        packets.range_register(*phase),
        packets.range_register(*offset),
        packets.timing_register(dwell, settle),
        packets.ber_register(*ber),
    ]


def map_words(errors, transitions=None):
    """256 map words from a {point: errors} dict; every other point is zero."""
    lane_map = LaneMap()
    for point, count in errors.items():
        lane_map.errors[point] = count
    for point, count in (transitions or {}).items():
        lane_map.transitions[point] = count
    return lane_map.words()


def row_errors(row, failing, limit=10):
    return {32 * row + step: limit + 1 for step in failing}


def ready_engine():
    engine = Engine()
    engine.finish_clears()
    return engine


def configure(engine, lane, words):
    for index, data in enumerate(words):
        response = packets.parse_response(engine.handle(packets.write_cfg(lane, index, data)))
        assert response.kind == packets.RESPONSE | packets.WRITE_CFG


def error_code(packet):
    response = packets.parse_response(packet)
    return response.code if response.kind == packets.ERROR else 0


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(crc.crc_bytes(b"123456789"), 0x29B1)

    def test_packet_crc_is_crc_of_big_endian_bytes(self):
        words = [0x01234567, 0x89ABCDEF]
        data = b"".join(word.to_bytes(4, "big") for word in words) + b"\x00\x00"
        self.assertEqual(crc.packet_crc(words), crc.crc_bytes(data))

    def test_good_packets_pass(self):
        samples = [
            packets.write_cfg(3, 2, 0xDEADBEEF, tag=7),
            packets.read_cfg(15, 3),
            packets.start(0, 0xFF),
            packets.stop(9),
            packets.clear(1),
            packets.read_status(4),
            packets.read_result(12),
            packets.ack(packets.START, 5, 0x42),
            packets.error(packets.ERR_LIMIT, 5, packets.START),
            packets.cfg_data(2, 0, 0x00123456),
            packets.status(6, 0, 0xFFFF0105),
            packets.result(7, 1, 0x00101011, 0x01E40033, list(range(16))),
            packets.notice(11, 0x3C),
        ]
        for packet in samples:
            self.assertTrue(crc.check(packet), [hex(word) for word in packet])
            self.assertEqual(packet[-1] >> 16, 0)

    def test_every_single_bit_flip_fails(self):
        for packet in (packets.write_cfg(3, 2, 0xDEADBEEF, tag=7), packets.result(7, 1, 5, 6, [0x8000] * 16)):
            flips = 0
            for word in range(len(packet)):
                for bit in range(32):
                    damaged = list(packet)
                    damaged[word] ^= 1 << bit
                    self.assertFalse(crc.check(damaged), (word, bit))
                    flips += 1
            self.assertEqual(flips, 32 * len(packet))

    def test_all_zero_packets_fail(self):
        self.assertFalse(crc.check([0]))
        self.assertFalse(crc.check([0, 0]))
        self.assertFalse(crc.check([0, 0, 0]))
        self.assertFalse(crc.check([]))


class PacketTest(unittest.TestCase):
    def test_bad_crc_answered_crc_with_zero_fields(self):
        packet = packets.start(9, 0x55)
        packet[0] ^= 1 << 3
        command, failure = packets.parse_command(packet)
        self.assertIsNone(command)
        self.assertEqual(failure, packets.error(packets.ERR_CRC, 0, 0))
        response = packets.parse_response(failure)
        self.assertEqual((response.kind, response.lane, response.opcode, response.code), (0xE0, 0, 0, 1))

    def test_all_zero_packet_answered_crc(self):
        command, failure = packets.parse_command([0])
        self.assertEqual(error_code(failure), packets.ERR_CRC)

    def test_malformed(self):
        cases = [
            crc.seal([packets.header(0x00, 4, 0, 0)]),
            crc.seal([packets.header(0x08, 4, 0, 0)]),
            crc.seal([packets.header(0x7F, 4, 0, 0)]),
            crc.seal([packets.header(packets.START, 4, 0, 0, reserved=1)]),
            crc.seal([packets.header(packets.READ_CFG, 4, 0, 4)]),
            crc.seal([packets.header(packets.WRITE_CFG, 4, 0, 1)]),
            crc.seal([packets.header(packets.WRITE_CFG, 4, 0, 1), 5, 6]),
            crc.seal([packets.header(packets.START, 4, 0, 0), 0]),
            crc.seal([]),
        ]
        for packet in cases:
            command, failure = packets.parse_command(packet)
            self.assertIsNone(command, [hex(word) for word in packet])
            response = packets.parse_response(failure)
            self.assertEqual(response.code, packets.ERR_MALFORMED)
            header = packets.split_header(packet[0])
            self.assertEqual((response.lane, response.opcode), (header.lane, header.kind))

    def test_command_fields(self):
        command, failure = packets.parse_command(packets.write_cfg(13, 3, 0x00FF1F01, tag=0x9A))
        self.assertIsNone(failure)
        self.assertEqual(command, packets.Command(packets.WRITE_CFG, 13, 0x9A, 3, 0x00FF1F01))
        self.assertEqual(packets.start(13, 0x9A)[0], 0x030D9A00)

    def test_response_layouts(self):
        self.assertEqual(packets.ack(packets.STOP, 2, 0x11)[0], 0x84021100)
        self.assertEqual(packets.error(packets.ERR_WINDOW, 14, packets.START)[0], 0xE00E0305)
        self.assertEqual(packets.notice(3, 0xC4)[0], 0xF003C400)
        self.assertEqual(len(packets.result(0, 0, 0, 0, [0] * 16)), 20)
        response = packets.parse_response(packets.result(8, 0x21, 1, 2, list(range(3, 19))))
        self.assertEqual(response.payload, list(range(1, 19)))
        with self.assertRaises(ValueError):
            packets.parse_response(crc.seal([0x87000000, 1, 2]))


class FrontEndTest(unittest.TestCase):
    def test_counts_by_hand(self):
        front = FrontEnd()
        self.assertEqual(front.count(0x80000000, 0x80000000, 1), (1, 0, 1))
        self.assertEqual(front.count(0x00000001, 0x000000F0, 1), (1, 5, 1))
        self.assertEqual(front.count(0xFFFFFFFF, 0x00000000, 1), (1, 32, 1))
        self.assertEqual(front.count(0x12345678, 0x12345678, 0), (0, 0, 0))
        self.assertEqual(front.count(0x00000000, 0x00000000, 1), (1, 0, 1))
        self.assertEqual(front.count(0x55555555, 0x55555555, 1), (1, 0, 32))

    def test_invalid_word_keeps_previous_bit(self):
        front = FrontEnd()
        front.count(0x80000000, 0, 1)
        front.count(0x00000000, 0, 0)
        self.assertEqual(front.count(0x00000000, 0, 1).transitions, 1)

    def test_eye_words(self):
        for transitions in range(0, 31, 2):
            word = data_word(transitions)
            self.assertEqual(word & 0x80000001, 0)
            for errors in range(33):
                front = FrontEnd()
                front.count(0xFFFFFFFF, 0, 1)
                front.count(word, 0, 1)
                self.assertEqual(front.count(word, shadow_word(word, errors), 1), (1, errors, transitions))

    def test_eye_errors(self):
        eye = Eye(32, 20, 4, 2)
        self.assertEqual(eye_errors(eye, 28, 22), 0)
        self.assertEqual(eye_errors(eye, 27, 22), 1)
        self.assertEqual(eye_errors(eye, 40, 10), 4 + 8)
        self.assertEqual(eye_errors(eye, 0, 63), 32)


class SweepTest(unittest.TestCase):
    def test_raster_order_and_codes(self):
        descriptor = Descriptor.from_config(config(phase=(5, 3, 3), offset=(60, 1, 2), ber=(1, 1, 2)))
        points = list(raster(descriptor))
        self.assertEqual(len(points), 12)
        self.assertEqual([(p.phase, p.offset) for p in points[:6]], [(5, 60), (8, 60), (11, 60), (5, 61), (8, 61), (11, 61)])
        self.assertEqual([p.index for p in points[:6]], [0, 1, 2, 32, 33, 34])
        self.assertEqual(points[6:], [p._replace(sweep=1) for p in points[:6]])

    def test_serpentine_three_rows(self):
        # the worked example of the specification's sweep sequencer section
        descriptor = Descriptor.from_config(config(phase=(10, 4, 3), offset=(40, 2, 3), ber=(1, 1, 2)))
        points = list(raster(descriptor, serpentine=True))
        self.assertEqual(len(points), 18)
        self.assertEqual(
            [(p.row, p.column, p.phase, p.offset, p.index) for p in points[:9]],
            [
                (0, 0, 10, 40, 0),
                (0, 1, 14, 40, 1),
                (0, 2, 18, 40, 2),
                (1, 2, 18, 42, 34),
                (1, 1, 14, 42, 33),
                (1, 0, 10, 42, 32),
                (2, 0, 10, 44, 64),
                (2, 1, 14, 44, 65),
                (2, 2, 18, 44, 66),
            ],
        )
        self.assertEqual(points[9:], [p._replace(sweep=1) for p in points[:9]])

        # the release order of the same window
        points = list(raster(descriptor))
        self.assertEqual([(p.row, p.column) for p in points[3:6]], [(1, 0), (1, 1), (1, 2)])

    def test_serpentine_even_rows(self):
        descriptor = Descriptor.from_config(config(phase=(0, 1, 4), offset=(0, 1, 2), ber=(1, 1, 2)))
        points = list(raster(descriptor, serpentine=True))
        self.assertEqual([p.sweep for p in points], [0] * 8 + [1] * 8)
        self.assertEqual([p.row for p in points], ([0] * 4 + [1] * 4) * 2)
        self.assertEqual([p.column for p in points], [0, 1, 2, 3, 3, 2, 1, 0] * 2)
        self.assertEqual([p.phase for p in points], [p.column for p in points])

    def test_single_column_and_single_row(self):
        one_column = Descriptor.from_config(config(phase=(7, 5, 1), offset=(3, 1, 3), ber=(1, 1, 2)))
        one_row = Descriptor.from_config(config(phase=(3, 2, 4), offset=(9, 1, 1), ber=(1, 1, 2)))
        for serpentine in (False, True):
            points = list(raster(one_column, serpentine))
            self.assertEqual([(p.sweep, p.row, p.column, p.phase, p.offset) for p in points[:3]], [(0, 0, 0, 7, 3), (0, 1, 0, 7, 4), (0, 2, 0, 7, 5)])
            self.assertEqual(points[3:], [p._replace(sweep=1) for p in points[:3]])
            points = list(raster(one_row, serpentine))
            self.assertEqual([(p.sweep, p.column, p.phase, p.index) for p in points], [(s, c, 3 + 2 * c, c) for s in (0, 1) for c in range(4)])

    def test_serpentine_moves_one_code_by_one_step(self):
        for phase_count in (1, 2, 3, 32):
            for offset_count in (1, 2, 3, 4, 32):
                descriptor = Descriptor.from_config(config(phase=(0, 1, phase_count), offset=(1, 2, offset_count), ber=(1, 1, 2)))
                points = list(raster(descriptor, serpentine=True))
                for sweep in (0, 1):
                    in_sweep = [p for p in points if p.sweep == sweep]
                    self.assertEqual((in_sweep[0].row, in_sweep[0].column), (0, 0))
                    self.assertEqual(sorted(p.index for p in in_sweep), [p.index for p in raster(descriptor) if p.sweep == sweep])
                    for before, after in zip(in_sweep, in_sweep[1:]):
                        move = (after.phase - before.phase, after.offset - before.offset)
                        self.assertIn(move, [(1, 0), (-1, 0), (0, 2)], (phase_count, offset_count, before, after))

    def test_orders_give_one_map(self):
        descriptor = Descriptor.from_config(config(phase=(0, 2, 32), offset=(0, 2, 8), dwell=61, ber=(1, 4, 3)))
        point_sums = eye_sums(Eye(30, 8, 6, 2), 10, 61)
        maps = []
        for serpentine in (False, True):
            lane_map = LaneMap()
            for update in updates(descriptor, point_sums, serpentine):
                lane_map.apply(update)
            maps.append(lane_map.words())
        self.assertEqual(maps[0], maps[1])
        self.assertNotEqual(maps[0], [0] * 256)

    def test_descriptor_fields(self):
        descriptor = Descriptor.from_config(config(phase=(1, 2, 3), offset=(4, 5, 6), dwell=0x1234, settle=0xABCD, ber=(0xFF, 31, 0x81)))
        value = descriptor.ctl_desc()
        self.assertEqual(value & 0x3F, 1)
        self.assertEqual((value >> 12) & 0x3F, 3)
        self.assertEqual((value >> 30) & 0x3F, 6)
        self.assertEqual((value >> 36) & 0xFFFF, 0xABCD)
        self.assertEqual((value >> 52) & 0xFFFF, 0x1234)
        self.assertEqual(value >> 68, 0x81)
        self.assertEqual(Descriptor.from_ctl_desc(value), descriptor)

    def test_dwell_sum_saturates(self):
        counts = [FrontEnd().count(0xFFFFFFFF, 0, 1)] * 3000
        self.assertEqual(dwell_sums(iter(counts), 2047), (32 * 2047, 2047))
        self.assertEqual(dwell_sums(iter(counts), 2048), (65535, 2048))
        with self.assertRaises(ValueError):
            dwell_sums(iter(counts[:10]), 11)

    def test_word_level_matches_closed_form(self):
        eye = Eye(10, 6, 2, 1)
        descriptor = Descriptor.from_config(config(phase=(2, 3, 6), offset=(3, 2, 4), dwell=7, settle=3, ber=(1, 4, 2)))
        word = data_word(6)

        def words_at(point):
            errors = eye_errors(eye, point.phase, point.offset)
            for cycle in range(40):
                # one idle cycle in every 17, as at the nominal word rate
                yield word, shadow_word(word, errors), cycle % 17 != 16

        for serpentine in (False, True):
            self.assertEqual(
                list(updates(descriptor, word_sums(descriptor, words_at), serpentine)),
                list(updates(descriptor, eye_sums(eye, 6, 7), serpentine)),
            )

    def test_settle_words_not_counted(self):
        descriptor = Descriptor.from_config(config(phase=(0, 1, 1), offset=(0, 1, 1), dwell=2, settle=2))

        def words_at(point):
            yield from [(0, 0xFFFFFFFF, 1), (0, 0xFFFFFFFF, 1), (0, 0x1, 1), (0, 0x3, 1), (0, 0xFFFFFFFF, 1)]

        self.assertEqual(list(updates(descriptor, word_sums(descriptor, words_at))), [Update(0, 3, 0)])


class MapTest(unittest.TestCase):
    def test_word_layout(self):
        lane_map = LaneMap()
        lane_map.apply(Update(5, 0x1234, 0xABCD))
        self.assertEqual(lane_map.word(1), 0xABCD1234 << 32)
        self.assertEqual(unpack_words(lane_map.words())[0][5], 0x1234)

    def test_bank_and_address(self):
        self.assertEqual([bank_of(point) for point in (0, 3, 4, 8, 12, 16, 1023)], [0, 0, 1, 2, 3, 0, 3])
        self.assertEqual(bank_address(0, 0), 0)
        self.assertEqual(bank_address(2, 16), 2 * 64 + 1)
        self.assertEqual(bank_address(3, 1023), 255)

    def test_bank_images(self):
        maps = [LaneMap() for _ in range(4)]
        maps[2].apply(Update(4 * 13 + 1, 7, 9))
        banks = bank_images(maps)
        self.assertEqual(banks[13 % 4][2 * 64 + 13 // 4], (7 | 9 << 16) << 32)
        self.assertEqual(sum(word != 0 for bank in banks for word in bank), 1)

    def test_accumulation_saturates(self):
        lane_map = LaneMap()
        lane_map.apply(Update(100, 40000, 10))
        lane_map.apply(Update(100, 40000, 20))
        self.assertEqual((lane_map.errors[100], lane_map.transitions[100]), (65535, 30))

    def test_copy_returns_words_and_clears(self):
        lane_map = LaneMap()
        lane_map.apply(Update(1023, 1, 2))
        words = lane_map.copy()
        self.assertEqual(len(words), 256)
        self.assertEqual(words[255], (1 | 2 << 16) << 96)
        self.assertEqual(lane_map.words(), [0] * 256)


class WalkTest(unittest.TestCase):
    def test_open_eye(self):
        failing = {}
        for row in range(8):
            failing.update(row_errors(row, [3, 28]))
        failing.update(row_errors(2, range(32)))
        result = walk(map_words(failing, {32 * 4 + 16: 777}), WalkDescriptor(0x5A, 10, 32, 8))
        self.assertEqual(result.rows[4], (True, 4, 27))
        self.assertEqual((result.height, result.width, result.area, result.centre_trans), (5, 24, 5 * 24, 777))
        self.assertEqual(result.rows[2], (False, 0, 0))
        self.assertEqual(result.rows[1], (True, 4, 27))

    def test_closed_centre_row(self):
        result = walk(map_words(row_errors(2, [2]), {66: 55}), WalkDescriptor(1, 10, 5, 5))
        self.assertFalse(result.rows[2].open)
        self.assertEqual((result.height, result.width, result.area, result.centre_trans), (0, 0, 0, 55))
        self.assertEqual(result.rows[0], (True, 0, 4))
        self.assertEqual(store_words(result)[:2], [0x84008400, 0x84000000])

    def test_run_touches_both_window_edges(self):
        result = walk(map_words({}), WalkDescriptor(1, 0, 20, 3))
        self.assertEqual(result.rows[1], (True, 0, 19))
        self.assertEqual((result.height, result.width, result.area), (3, 20, 60))
        self.assertEqual(result.rows[3], (False, 0, 0))
        self.assertEqual(row_entry(result.rows[1]), 0x9300)

    def test_holes_outside_centre_run(self):
        failing = row_errors(0, [5, 25])
        result = walk(map_words(failing), WalkDescriptor(1, 10, 32, 1))
        self.assertEqual(result.rows[0], (True, 6, 24))
        self.assertEqual(result.area, 19)

    def test_limit_is_inclusive_and_saturated_point_fails(self):
        descriptor = WalkDescriptor(1, 65534, 32, 1)
        self.assertEqual(walk(map_words({10: 65534}), descriptor).rows[0], (True, 0, 31))
        self.assertEqual(walk(map_words({10: 65535}), descriptor).rows[0], (True, 11, 31))
        self.assertFalse(walk(map_words({16: 65535}), descriptor).rows[0].open)

    def test_unmeasured_points_do_not_extend_runs(self):
        result = walk(map_words(row_errors(0, [3])), WalkDescriptor(1, 10, 16, 2))
        self.assertEqual(result.rows[0], (True, 4, 15))
        self.assertEqual(result.rows[1], (True, 0, 15))
        self.assertEqual([row.open for row in result.rows[2:]], [False] * 30)
        self.assertEqual((result.height, result.area), (2, 28))

    def test_single_point_window(self):
        result = walk(map_words({}, {0: 3}), WalkDescriptor(9, 0, 1, 1))
        self.assertEqual((result.height, result.width, result.area, result.centre_trans), (1, 1, 1, 3))
        self.assertEqual(payload(result)[:3], [0x010109, 0x00030001, 0x8000])

    def test_store_word_order(self):
        failing = {}
        for row in range(1, 32, 2):
            failing.update(row_errors(row, [16]))
        result = walk(map_words(failing), WalkDescriptor(1, 10, 32, 32))
        self.assertEqual(store_words(result), [0x00009F00] * 16)
        self.assertEqual(result.height, 1)


class StartCheckTest(unittest.TestCase):
    def test_limit_formula(self):
        self.assertEqual(limit_of(1, 4, 61, 1), 122)
        self.assertEqual(limit_of(1, 10, 64, 1), 2)
        self.assertEqual(limit_of(1, 10, 1024, 4), 128)

    def test_r4_refused_with_limit(self):
        self.assertEqual(limit_of(1, 8, 32768, 16), 65536)
        self.assertEqual(start_check(config(dwell=32768, ber=(1, 8, 16))), packets.ERR_LIMIT)

    def test_limit_boundary(self):
        self.assertEqual(start_check(config(dwell=257, ber=(255, 5, 1))), packets.ERR_LIMIT)
        self.assertEqual(start_check(config(dwell=32767, ber=(2, 5, 1))), 0)

    def test_window_at_code_limit(self):
        self.assertEqual(start_check(config(phase=(1, 2, 32))), 0)
        self.assertEqual(start_check(config(phase=(2, 2, 32))), packets.ERR_WINDOW)
        self.assertEqual(start_check(config(offset=(63, 0, 32))), 0)
        self.assertEqual(start_check(config(offset=(33, 1, 32))), packets.ERR_WINDOW)
        self.assertEqual(start_check(config(offset=(0, 63, 2))), 0)
        self.assertEqual(start_check(config(offset=(1, 63, 2))), packets.ERR_WINDOW)

    def test_param(self):
        for words in (
            config(phase=(0, 1, 0)),
            config(phase=(0, 1, 33)),
            config(offset=(0, 0, 0)),
            config(dwell=0),
            config(ber=(1, 10, 0)),
        ):
            self.assertEqual(start_check(words), packets.ERR_PARAM)

    def test_check_order(self):
        self.assertEqual(start_check(config(phase=(40, 1, 33), dwell=32768, ber=(1, 8, 16))), packets.ERR_PARAM)
        self.assertEqual(start_check(config(phase=(40, 1, 32), dwell=32768, ber=(1, 8, 16))), packets.ERR_WINDOW)

        engine = ready_engine()
        configure(engine, 0, config())
        self.assertEqual(error_code(engine.handle(packets.start(0, 1))), 0)
        configure(engine, 0, config(phase=(40, 1, 33)))
        self.assertEqual(error_code(engine.handle(packets.start(0, 2))), packets.ERR_BUSY)

    def test_every_lane_busy_after_reset(self):
        engine = Engine()
        configure(engine, 6, config())
        self.assertEqual(error_code(engine.handle(packets.start(6, 1))), packets.ERR_BUSY)
        self.assertEqual(engine.status_word(6) & 3, CLEAR)
        engine.finish_clears()
        self.assertEqual(error_code(engine.handle(packets.start(6, 1))), 0)

    def test_refused_start_changes_nothing(self):
        engine = ready_engine()
        configure(engine, 3, config(dwell=32768, ber=(1, 8, 16)))
        response = packets.parse_response(engine.handle(packets.start(3, 4)))
        self.assertEqual((response.kind, response.lane, response.opcode, response.code), (0xE0, 3, 3, packets.ERR_LIMIT))
        self.assertEqual(engine.status_word(3), IDLE)


class EngineTest(unittest.TestCase):
    def test_config_registers(self):
        engine = ready_engine()
        engine.handle(packets.write_cfg(2, packets.PHASE, 0xFFFFFFFF))
        engine.handle(packets.write_cfg(2, packets.BER, 0xFFFFFFFF))
        engine.handle(packets.write_cfg(2, packets.TIMING, 0x12345678))
        expected = {packets.PHASE: 0x003F3F3F, packets.OFFSET: 0, packets.TIMING: 0x12345678, packets.BER: 0x00FF1FFF}
        for index, value in expected.items():
            response = packets.parse_response(engine.handle(packets.read_cfg(2, index, tag=index)))
            self.assertEqual((response.opcode, response.tag, response.payload), (packets.READ_CFG, index, [value]))
        self.assertEqual(engine.lanes[3].config, [0, 0, 0, 0])

    def test_measurement_and_results(self):
        engine = ready_engine()
        configure(engine, 9, config(phase=(0, 2, 32), offset=(0, 2, 8), dwell=61, settle=4, ber=(1, 4, 1)))
        engine.handle(packets.start(9, 0x77))
        self.assertEqual(error_code(engine.handle(packets.read_result(9))), packets.ERR_NOTDONE)
        self.assertEqual(error_code(engine.handle(packets.clear(9))), packets.ERR_BUSY)

        engine.measure(9, eye_sums(Eye(30, 8, 6, 2), 10, 61))
        self.assertEqual(engine.status_word(9), COPY)
        pending = engine.grant(9)
        self.assertEqual(engine.lanes[9].map.words(), [0] * 256)
        engine.finish_walk(pending)

        # rows at offset codes 4 and 12 lose two phase codes on each side
        response = packets.parse_response(engine.handle(packets.read_result(9, tag=3)))
        self.assertEqual((response.opcode, response.lane, response.tag), (packets.READ_RESULT, 9, 3))
        self.assertEqual(response.payload[0], 0x77 | 5 << 8 | 9 << 16)
        self.assertEqual(response.payload[1], (7 + 9 + 9 + 9 + 7) | 610 << 16)
        self.assertEqual(response.payload[2:7], [0, 0x930B920C, 0x930B930B, 0x920C, 0])
        self.assertEqual(engine.status_word(9), 0x7704)
        self.assertEqual(engine.next_notice(), packets.notice(9, 0x77))
        self.assertIsNone(engine.next_notice())

    def test_point_order_of_each_release(self):
        for serpentine, second_row in ((False, [32, 33]), (True, [33, 32])):
            engine = Engine(serpentine)
            engine.finish_clears()
            configure(engine, 4, config(phase=(0, 1, 2), offset=(0, 1, 2), ber=(1, 4, 1)))
            engine.handle(packets.start(4, 0x21))
            visited = []

            def point_sums(point):
                visited.append(point.index)
                return 0, 0

            engine.measure(4, point_sums)
            self.assertEqual(visited, [0, 1] + second_row)

    def test_stop_discards_measurement(self):
        engine = ready_engine()
        configure(engine, 1, config())
        engine.handle(packets.start(1, 1))
        engine.lanes[1].map.apply(Update(0, 5, 5))
        self.assertEqual(error_code(engine.handle(packets.stop(1))), 0)
        self.assertEqual(engine.status_word(1) & 3, CLEAR)
        engine.finish_clears()
        self.assertEqual(engine.status_word(1), IDLE)
        self.assertEqual(engine.lanes[1].map.words(), [0] * 256)
        self.assertEqual(error_code(engine.handle(packets.read_result(1))), packets.ERR_NOTDONE)
        self.assertEqual(error_code(engine.handle(packets.stop(1))), 0)
        self.assertEqual(engine.status_word(1), IDLE)

    def test_notice_round_robin(self):
        engine = ready_engine()
        for lane in (12, 3, 7):
            configure(engine, lane, config(phase=(0, 1, 1), offset=(0, 1, 1)))
            engine.handle(packets.start(lane, lane + 0x40))
            engine.run(lane, eye_sums(Eye(0, 0, 0, 0), 2, 64))
        order = [packets.split_header(engine.next_notice()[0]).lane for _ in range(3)]
        self.assertEqual(order, [3, 7, 12])

    def test_r1_descriptor_latched_at_start(self):
        engine = ready_engine()
        eye = Eye(16, 16, 4, 4)

        # measurement A: dwell 64, one sweep, m 1, e 10, limit 2
        configure(engine, 5, config(dwell=64, ber=(1, 10, 1)))
        engine.handle(packets.start(5, 0xA0))
        engine.measure(5, eye_sums(eye, 4, 64))
        pending = engine.grant(5)

        # measurement B starts while A's copy is in flight
        configure(engine, 5, config(dwell=1024, ber=(1, 10, 4)))
        self.assertEqual(error_code(engine.handle(packets.start(5, 0xB0))), 0)
        self.assertEqual(engine.status_word(5) & 3, MEASURE)
        engine.finish_walk(pending)

        result = engine.lanes[5].result
        self.assertEqual((result.tag, result.width, result.height), (0xA0, 9, 9))
        wide = walk(pending.words, pending.descriptor._replace(limit=128))
        self.assertEqual((wide.width, wide.height), (13, 13))
        response = packets.parse_response(engine.handle(packets.read_result(5)))
        self.assertEqual(response.payload[0] & 0xFF, 0xA0)
        self.assertEqual(engine.next_notice(), packets.notice(5, 0xA0))


if __name__ == "__main__":
    unittest.main()
