"""Hand-worked frames for the reference model (python3 -m unittest discover tests)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import reference as ref  # noqa: E402


def ipv4_udp_template():
    """Ethernet, IPv4 at 14 and UDP at 34; length and checksum fields hold junk."""
    template = bytearray(128)
    template[0:6] = bytes.fromhex("0a0b0c0d0e0f")
    template[6:12] = bytes.fromhex("020000000000")
    template[12:14] = bytes.fromhex("0800")
    template[14:34] = bytes.fromhex("4500ffff00004000" "4011abcd" "c0a80001" "c0a800c7")
    template[34:42] = bytes.fromhex("12345678" "eeeeeeee")
    template[42:] = b"\x5a" * 86
    return bytes(template)


def ipv4_tcp_template(flags):
    template = bytearray(128)
    template[12:14] = bytes.fromhex("0800")
    template[14:34] = bytes.fromhex("45000000ffff4000" "40060000" "0a000001" "0a000002")
    template[34:54] = bytes.fromhex("0050c000" "ffffffc0" "00000000" "50" + "%02x" % flags + "1000" "00000000")
    return bytes(template)


class HostMemory(unittest.TestCase):
    def test_pattern_values(self):
        # x = 1: 0x9E3779B1, so 0x9E ^ 0x79 = 0xE7.
        self.assertEqual(ref.host_byte(0), 0)
        self.assertEqual(ref.host_byte(1), 0xE7)
        # x = 0x9abcdef0 ^ 0x12345678 = 0x88888888; times 0x9e3779b1 is 0x3426ae08 mod 2^32,
        # so 0x34 ^ 0xae = 0x9a.
        self.assertEqual(ref.host_byte(0x123456789ABCDEF0), 0x9A)


class Checksums(unittest.TestCase):
    def test_ipv4_header(self):
        # The usual worked example: 4500 0073 0000 4000 4011 [b861] c0a8 0001 c0a8 00c7.
        setup = ref.Setup(0, 42, 14, 34, ipv6=False, udp=True)
        descriptor = ref.Descriptor(0, 0, 87, 87, 0x1000, 0x0101)
        frames, report = ref.send_frames(setup, ipv4_udp_template(), descriptor, memory=lambda a: 0)
        self.assertEqual(len(frames), 1)
        ip = frames[0].data[14:34]
        self.assertEqual(ip.hex(), "450000730000400040 11b861c0a80001c0a800c7".replace(" ", ""))
        self.assertEqual(report.encode(), ref.Report(ref.DONE, 0, 0, 0x0101, 1).encode())

    def test_udp_with_pseudo_header(self):
        # c0a8 + 0001 + c0a8 + 00c7 + 0011 + 005f (pseudo-header) + 1234 + 5678 + 005f + 0000
        # = 0x1eb93, folded 0xeb94, complemented 0x146b. The zero payload adds nothing.
        setup = ref.Setup(0, 42, 14, 34, ipv6=False, udp=True)
        descriptor = ref.Descriptor(0, 0, 87, 87, 0x1000, 1)
        frames, _ = ref.send_frames(setup, ipv4_udp_template(), descriptor, memory=lambda a: 0)
        self.assertEqual(frames[0].data[34:42].hex(), "12345678005f146b")
        self.assertEqual(len(frames[0].data), 42 + 87)

    def test_udp_zero_result_sent_as_ffff(self):
        # Sum without payload is 0xeb94 (above); a payload word of 0x146b brings it to 0xffff.
        setup = ref.Setup(0, 42, 14, 34, ipv6=False, udp=True)
        descriptor = ref.Descriptor(0, 0, 64, 64, 0, 1)
        # L4 length grows from 0x5f to 0x48 twice (UDP length and pseudo-header), a change of -0x17 each,
        # so the payload word is 0x146b + 2 * 0x17 = 0x1499.
        payload = {0: 0x14, 1: 0x99}
        frames, _ = ref.send_frames(setup, ipv4_udp_template(), descriptor, memory=lambda a: payload.get(a, 0))
        self.assertEqual(frames[0].data[38:42].hex(), "0048ffff")

    def test_tcp_segments(self):
        # Two segments at mss 100 of a 165-byte send; payload bytes are all 0xab.
        setup = ref.Setup(0, 54, 14, 34)
        descriptor = ref.Descriptor(0, 0, 100, 165, 0, 7)
        frames, report = ref.send_frames(setup, ipv4_tcp_template(0x99), descriptor, memory=lambda a: 0xAB)
        first, last = frames
        # total length 40 + P, identification 0xffff then 0x0000
        self.assertEqual(first.data[16:20].hex(), "008cffff")
        self.assertEqual(last.data[16:20].hex(), "00690000")
        # sequence 0xffffffc0 then + 100, wrapping to 0x24
        self.assertEqual(first.data[38:42].hex(), "ffffffc0")
        self.assertEqual(last.data[38:42].hex(), "00000024")
        # flags: CWR only first, FIN and PSH only last, ACK in both
        self.assertEqual(first.data[47], 0x90)
        self.assertEqual(last.data[47], 0x19)
        # IPv4 checksum of segment 0: 4500+008c+ffff+4000+4006+0a00+0001+0a00+0002 = 0x1d994,
        # folded 0xd995, complemented 0x266a.
        self.assertEqual(first.data[24:26].hex(), "266a")
        # TCP checksum of the last segment: pseudo-header 0a00+0001+0a00+0002+0006+0055 = 0x145e;
        # header 0050+c000+0000+0024+0000+0000+5019+1000 = 0x1208d; payload 32 words of 0xabab and
        # 0xab00 = 0x162060. Total 0x17554b, folded 0x5562, complemented 0xaa9d.
        self.assertEqual(last.data[50:52].hex(), "aa9d")
        self.assertEqual(report.encode(), ref.Report(ref.DONE, 0, 0, 7, 2).encode())

    def test_ipv6_tcp(self):
        # Payload length 54 - 14 - 40 + 64 = 0x40. Pseudo-header: addresses 2001:db8::1 and ::2 sum to
        # 0x2001+0x0db8+0x0001+0x2001+0x0db8+0x0002 = 0x5b75; L4 length 0x54 and next header 6 give
        # 0x5bcf. Header 0001+0002+0000+0000+0000+0000+5010+0000 = 0x5013, so 0xabe2 with the zero
        # payload; complemented 0x541d.
        template = bytearray(128)
        template[12:14] = bytes.fromhex("86dd")
        template[14:54] = bytes.fromhex("60000000" "ffff0640" + "20010db8" + "00" * 11 + "01" + "20010db8" +
                                        "00" * 11 + "02")
        template[54:74] = bytes.fromhex("00010002" "00000000" "00000000" "5010" "0000" "ffff" "0000")
        setup = ref.Setup(0, 74, 14, 54, ipv6=True)
        descriptor = ref.Descriptor(0, 0, 64, 64, 0, 1)
        frames, _ = ref.send_frames(setup, bytes(template), descriptor, memory=lambda a: 0)
        self.assertEqual(frames[0].data[18:20].hex(), "0054")
        self.assertEqual(frames[0].data[70:72].hex(), "541d")


class Poison(unittest.TestCase):
    def test_shared_block_drops_both(self):
        # Segments at mss 64 from address 32 hold blocks (0, 1), (1, 2) and (2, 3).
        setup = ref.Setup(0, 54, 14, 34)
        descriptor = ref.Descriptor(1, 5, 64, 192, 32, 9)
        frames, report = ref.send_frames(setup, ipv4_tcp_template(0x10), descriptor, poisoned=[1])
        self.assertEqual([frame.segment for frame in frames], [2])
        # segment 2 keeps its own numbers: sequence 0xffffffc0 + 128 and identification 0xffff + 2
        self.assertEqual(frames[0].data[38:42].hex(), "00000040")
        self.assertEqual(frames[0].data[18:20].hex(), "0001")
        self.assertEqual(report.encode(), ref.Report(ref.DONE, 1, 5, 9, 1, 0, 2).encode())

    def test_counts_above_255(self):
        # 300 aligned segments at mss 64, one block each, with all but every tenth poisoned: 30 sent,
        # the first drop at 1 and 270 (0x10e) dropped, and the send ends on a dropped segment.
        setup = ref.Setup(0, 54, 14, 34)
        descriptor = ref.Descriptor(0, 5, 64, 64 * 300, 0x10000, 3)
        poisoned = [0x10000 // 64 + segment for segment in range(300) if segment % 10]
        frames, report = ref.send_frames(setup, ipv4_tcp_template(0x19), descriptor, poisoned)
        self.assertEqual([frame.segment for frame in frames], list(range(0, 300, 10)))
        self.assertEqual(report.encode(), 0x00501E00110E0003)
        # The last frame sent is segment 290, which is not the send's last, so FIN and PSH are cleared.
        self.assertEqual(frames[-1].data[47], 0x10)


class Intake(unittest.TestCase):
    def setUp(self):
        self.model = ref.Subsystem(num_queues=32)
        self.model.packet(ref.queue_setup(2, 3, ref.Setup(0, 54, 14, 34), 1))
        self.model.packet(ref.template_write(2, 3, ipv4_tcp_template(0x10), 2))

    def code(self, beats):
        reports, _, _ = self.model.packet(beats)
        return [report.code for report in reports]

    def test_order_of_checks(self):
        self.assertEqual(self.code(ref.send_descriptor(2, 3, 63, 0, 0, 3)), [ref.BAD_MSS])
        self.assertEqual(self.code(ref.send_descriptor(2, 3, 8139, 100, 0, 4)), [ref.BAD_MSS])
        self.assertEqual(self.code(ref.send_descriptor(2, 3, 64, 65537, 0, 5)), [ref.BAD_LENGTH])
        self.assertEqual(self.code(ref.send_descriptor(2, 4, 64, 100, 0, 6)), [ref.NO_SETUP])
        self.assertEqual(self.code(ref.queue_setup(2, 40, ref.Setup(0, 54, 14, 34), 7)), [ref.BAD_QUEUE])
        self.assertEqual(self.code([(9 << 124) | (2 << 122)]), [ref.BAD_TYPE])
        self.assertEqual(self.code(ref.send_descriptor(2, 3, 64, 100, 0, 8)), [ref.DONE])
        self.assertEqual(self.code(ref.send_descriptor(2, 3, 63, 0, 0, 9)), [ref.BUSY])
        self.assertEqual(self.code(ref.queue_setup(2, 3, ref.Setup(0, 54, 14, 34), 10)), [ref.BUSY])
        self.model.finish(2, 3)
        self.assertEqual(self.code(ref.send_descriptor(2, 3, 64, 1, 0, 11)), [ref.DONE])

    def test_core_reset_clears_setup(self):
        self.assertEqual(self.model.core_reset().encode() >> 60, ref.RESET)
        self.assertEqual(self.code(ref.send_descriptor(2, 3, 64, 100, 0, 12)), [ref.NO_SETUP])

    def test_half_a_setting_after_reset(self):
        # A setup alone or a template alone since the reset is refused; both together are accepted.
        self.model.core_reset()
        self.model.packet(ref.queue_setup(2, 3, ref.Setup(0, 54, 14, 34), 13))
        self.assertEqual(self.code(ref.send_descriptor(2, 3, 64, 100, 0, 14)), [ref.NO_SETUP])
        self.model.packet(ref.template_write(2, 17, ipv4_tcp_template(0x10), 15))
        self.assertEqual(self.code(ref.send_descriptor(2, 17, 64, 100, 0, 16)), [ref.NO_SETUP])
        self.model.packet(ref.template_write(2, 3, ipv4_tcp_template(0x10), 17))
        self.assertEqual(self.code(ref.send_descriptor(2, 3, 64, 100, 0, 18)), [ref.DONE])

    def test_busy_queue_keeps_its_setting(self):
        # A template and a setup refused BUSY change neither the running send nor the next one.
        _, before, _ = self.model.packet(ref.send_descriptor(2, 3, 64, 100, 0x4000, 19))
        self.assertEqual(self.code(ref.template_write(2, 3, ipv4_tcp_template(0x99), 20)), [ref.BUSY])
        self.assertEqual(self.code(ref.queue_setup(2, 3, ref.Setup(7, 74, 14, 54, ipv6=True), 21)), [ref.BUSY])
        self.model.finish(2, 3)
        _, after, _ = self.model.packet(ref.send_descriptor(2, 3, 64, 100, 0x4000, 22))
        self.assertEqual([frame.data for frame in after], [frame.data for frame in before])

    def test_report_layout(self):
        word = ref.Report(ref.DONE, 3, 63, 0xBEEF, 45, 2, 1).encode()
        self.assertEqual(word, 0x0FF02D002001BEEF)


class PllConfig(unittest.TestCase):
    SLOW = (2 << 8) | 12

    def write(self, model, value):
        """True when the write loads."""
        return model.packet(ref.register_write(ref.PLL_CFG, value)) is None

    def test_running_value_is_ignored(self):
        model = ref.Subsystem()
        self.assertFalse(self.write(model, ref.PLL_CFG_RESET))
        self.assertTrue(self.write(model, self.SLOW))
        self.assertFalse(self.write(model, self.SLOW))
        self.assertTrue(self.write(model, (3 << 8) | 12))
        self.assertTrue(self.write(model, (3 << 8) | 15))

    def test_fabric_reset_keeps_the_pll(self):
        model = ref.Subsystem()
        self.write(model, self.SLOW)
        model.fabric_reset()
        self.assertEqual((model.pll_cfg, model.pll_running), (ref.PLL_CFG_RESET, self.SLOW))
        self.assertFalse(self.write(model, self.SLOW))
        model.fabric_reset()
        self.assertTrue(self.write(model, ref.PLL_CFG_RESET))

    def test_reference_reset_fetches_the_register(self):
        model = ref.Subsystem()
        self.write(model, self.SLOW)
        model.reference_reset()
        self.assertEqual(model.pll_running, self.SLOW)
        model.fabric_reset()
        self.write(model, self.SLOW)
        model.reference_reset()
        self.assertEqual(model.pll_running, self.SLOW)
        model.fabric_reset()
        model.reference_reset()
        self.assertEqual(model.pll_running, ref.PLL_CFG_RESET)
        self.assertFalse(self.write(model, ref.PLL_CFG_RESET))

    def test_ignored_write_keeps_the_queues(self):
        model = ref.Subsystem()
        model.packet(ref.queue_setup(1, 2, ref.Setup(0, 54, 14, 34), 1))
        model.packet(ref.template_write(1, 2, ipv4_tcp_template(0x18), 2))
        self.write(model, ref.PLL_CFG_RESET)
        reports, frames, _ = model.packet(ref.send_descriptor(1, 2, 1448, 100, 0x4000, 3))
        self.assertEqual([report.code for report in reports], [ref.DONE])
        self.assertEqual(len(frames), 1)


class Cookies(unittest.TestCase):
    def test_every_bit_varies_on_every_port(self):
        # The generator spreads packets over the ports in turn; each port's cookies must still vary in
        # every bit, and no cookie may repeat or be 0, which the RESET report carries.
        import make_cases
        case = make_cases.Case("cookies", 1)
        cookies = [case.next_cookie() for _ in range(4096)]
        self.assertEqual(len(set(cookies)), len(cookies))
        self.assertNotIn(0, cookies)
        for port in range(ref.PORTS):
            own = cookies[port::ref.PORTS][:64]
            for bit in range(16):
                self.assertEqual({(cookie >> bit) & 1 for cookie in own}, {0, 1}, (port, bit))


if __name__ == "__main__":
    unittest.main()
