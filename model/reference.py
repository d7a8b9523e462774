"""Transaction-level reference model of Yttrialite-TSO."""

# packet types
SEND = 1
SETUP = 2
TEMPLATE = 3
REGISTER = 4

# report codes
DONE = 0
BUSY = 1
BAD_MSS = 2
BAD_LENGTH = 3
NO_SETUP = 4
BAD_QUEUE = 5
BAD_TYPE = 6
RESET = 7

CODE_NAMES = ["DONE", "BUSY", "BAD_MSS", "BAD_LENGTH", "NO_SETUP", "BAD_QUEUE", "BAD_TYPE", "RESET"]

MSS_MIN = 64
SEGMENT_BYTES = 8192
LENGTH_MAX = 65536
TEMPLATE_BYTES = 128
TEMPLATE_BEATS = 8
NO_DROP = 0xFFF
BLOCK_BYTES = 64
PORTS = 4
PLL_CFG = 0x00
PLL_CFG_RESET = (2 << 8) | 15


# host memory
def host_byte(address):
    """Byte at a host address, a pure function so that the bench needs no memory image."""
    folded = (address ^ (address >> 32)) & 0xFFFFFFFF
    mixed = (folded * 0x9E3779B1) & 0xFFFFFFFF
    return ((mixed >> 24) ^ (mixed >> 8)) & 0xFF


def host_bytes(address, count, memory=host_byte):
    return bytes(memory(address + k) for k in range(count))


# checksums
def ones_sum(data, total=0):
    """Ones' complement sum of big-endian 16-bit words; an odd last byte is the high byte of a word."""
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    for k in range(0, len(data), 2):
        total += (data[k] << 8) | data[k + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def checksum(data):
    return ~ones_sum(data) & 0xFFFF


def get16(buffer, offset):
    return (buffer[offset] << 8) | buffer[offset + 1]


def put16(buffer, offset, value):
    buffer[offset] = (value >> 8) & 0xFF
    buffer[offset + 1] = value & 0xFF


def get32(buffer, offset):
    return (get16(buffer, offset) << 16) | get16(buffer, offset + 2)


def put32(buffer, offset, value):
    put16(buffer, offset, (value >> 16) & 0xFFFF)
    put16(buffer, offset + 2, value & 0xFFFF)


# packets
def command_beat(kind, port, queue, cookie, fields=0):
    return (kind << 124) | (port << 122) | (queue << 116) | ((cookie & 0xFFFF) << 64) | fields


def send_descriptor(port, queue, mss, length, address, cookie):
    fields = ((mss & 0x3FFF) << 102) | ((length & 0x1FFFF) << 85) | (address & ((1 << 64) - 1))
    return [command_beat(SEND, port, queue, cookie, fields)]


def queue_setup(port, queue, setup, cookie):
    fields = ((setup.weight & 0xF) << 112) | ((setup.header_length & 0xFF) << 104)
    fields |= ((setup.l3_offset & 0x7F) << 97) | ((setup.l4_offset & 0x7F) << 90)
    fields |= (int(setup.ipv6) << 89) | (int(setup.udp) << 88)
    return [command_beat(SETUP, port, queue, cookie, fields)]


def template_write(port, queue, template, cookie):
    assert len(template) == TEMPLATE_BYTES
    beats = [command_beat(TEMPLATE, port, queue, cookie)]
    for index in range(TEMPLATE_BEATS):
        beats.append(int.from_bytes(template[16 * index:16 * index + 16], "little"))
    return beats


def register_write(address, value, cookie=0):
    return [(REGISTER << 124) | ((cookie & 0xFFFF) << 64) | ((address & 0xFF) << 108) | (value & 0xFFFFFFFF)]


def packet_beats(beat):
    """Beats in the packet that starts with this command beat."""
    return 1 + TEMPLATE_BEATS if (beat >> 124) == TEMPLATE else 1


class Setup:
    def __init__(self, weight, header_length, l3_offset, l4_offset, ipv6=False, udp=False):
        self.weight = weight
        self.header_length = header_length
        self.l3_offset = l3_offset
        self.l4_offset = l4_offset
        self.ipv6 = bool(ipv6)
        self.udp = bool(udp)

    @classmethod
    def decode(cls, beat):
        return cls((beat >> 112) & 0xF, (beat >> 104) & 0xFF, (beat >> 97) & 0x7F, (beat >> 90) & 0x7F,
                   (beat >> 89) & 1, (beat >> 88) & 1)


class Descriptor:
    def __init__(self, port, queue, mss, length, address, cookie):
        self.port = port
        self.queue = queue
        self.mss = mss
        self.length = length
        self.address = address
        self.cookie = cookie

    @classmethod
    def decode(cls, beat):
        return cls((beat >> 122) & 3, (beat >> 116) & 0x3F, (beat >> 102) & 0x3FFF, (beat >> 85) & 0x1FFFF,
                   beat & ((1 << 64) - 1), (beat >> 64) & 0xFFFF)

    def segments(self):
        return -(-self.length // self.mss)

    def segment_span(self, index):
        """Host address and payload length of one segment."""
        start = index * self.mss
        return self.address + start, min(self.mss, self.length - start)

    def blocks(self):
        return range(self.address // BLOCK_BYTES, (self.address + self.length - 1) // BLOCK_BYTES + 1)


class Report:
    def __init__(self, code, port, queue, cookie, sent=0, first_dropped=NO_DROP, dropped=0):
        self.code = code
        self.port = port
        self.queue = queue
        self.cookie = cookie
        self.sent = sent
        self.first_dropped = first_dropped
        self.dropped = dropped

    def encode(self):
        word = (self.code << 60) | (self.port << 58) | (self.queue << 52) | (self.sent << 40)
        return word | (self.first_dropped << 28) | (self.dropped << 16) | self.cookie

    @classmethod
    def decode(cls, word):
        return cls((word >> 60) & 0xF, (word >> 58) & 3, (word >> 52) & 0x3F, word & 0xFFFF,
                   (word >> 40) & 0xFFF, (word >> 28) & 0xFFF, (word >> 16) & 0xFFF)

    def __eq__(self, other):
        return self.encode() == other.encode()

    def __repr__(self):
        return "Report(%s port %d queue %d cookie 0x%04x sent %d first %d dropped %d)" % (
            CODE_NAMES[self.code], self.port, self.queue, self.cookie, self.sent, self.first_dropped,
            self.dropped)


class Frame:
    def __init__(self, descriptor, segment, header, payload_address, payload_length, payload):
        self.port = descriptor.port
        self.queue = descriptor.queue
        self.cookie = descriptor.cookie
        self.segment = segment
        self.header = bytes(header)
        self.payload_address = payload_address
        self.payload_length = payload_length
        self.data = self.header + payload


# frame rewrite
def segment_header(setup, template, segment, count, mss, payload):
    """Header of segment `segment` of `count`, rewritten for this payload."""
    length = setup.header_length
    l3 = setup.l3_offset
    l4 = setup.l4_offset
    header = bytearray(template[:length])
    l4_length = length - l4 + len(payload)
    protocol = 17 if setup.udp else 6

    if setup.ipv6:
        put16(header, l3 + 4, (length - l3 - 40 + len(payload)) & 0xFFFF)
    else:
        put16(header, l3 + 2, (length - l3 + len(payload)) & 0xFFFF)
        put16(header, l3 + 4, (get16(header, l3 + 4) + segment) & 0xFFFF)
        put16(header, l3 + 10, 0)
        put16(header, l3 + 10, checksum(header[l3:l4]))

    if setup.udp:
        put16(header, l4 + 4, l4_length & 0xFFFF)
        put16(header, l4 + 6, 0)
    else:
        put32(header, l4 + 4, (get32(header, l4 + 4) + segment * mss) & 0xFFFFFFFF)
        flags = header[l4 + 13]
        if segment != count - 1:
            flags &= ~0x09
        if segment != 0:
            flags &= ~0x80
        header[l4 + 13] = flags
        put16(header, l4 + 16, 0)

    if setup.ipv6:
        pseudo = bytes(header[l3 + 8:l3 + 40]) + l4_length.to_bytes(4, "big") + protocol.to_bytes(4, "big")
    else:
        pseudo = bytes(header[l3 + 12:l3 + 20]) + bytes([0, protocol]) + l4_length.to_bytes(2, "big")
    total = ones_sum(pseudo)
    total = ones_sum(bytes(header[l4:length]) + bytes(payload), total)
    value = ~total & 0xFFFF
    if setup.udp:
        # UDP sends an all-zero result as 0xFFFF, since 0 means no checksum.
        put16(header, l4 + 6, value if value else 0xFFFF)
    else:
        put16(header, l4 + 16, value)
    return bytes(header)


def send_frames(setup, template, descriptor, poisoned=(), memory=host_byte):
    """Frames and DONE report of one send; poisoned holds block numbers."""
    poisoned = set(poisoned)
    count = descriptor.segments()
    frames = []
    first_dropped = NO_DROP
    dropped = 0
    for segment in range(count):
        address, length = descriptor.segment_span(segment)
        blocks = range(address // BLOCK_BYTES, (address + length - 1) // BLOCK_BYTES + 1)
        if any(block in poisoned for block in blocks):
            dropped += 1
            if first_dropped == NO_DROP:
                first_dropped = segment
            continue
        payload = host_bytes(address, length, memory)
        header = segment_header(setup, template, segment, count, descriptor.mss, payload)
        frames.append(Frame(descriptor, segment, header, address, length, payload))
    report = Report(DONE, descriptor.port, descriptor.queue, descriptor.cookie, count - dropped, first_dropped,
                    dropped)
    return frames, report


# queue state
class Queue:
    def __init__(self):
        self.setup = None
        self.template = None
        self.busy = None


class Partition:
    """One port: intake checks in code order, then the send.

    The model has no time, so a queue stays busy from its descriptor until finish() or a core reset.
    """

    def __init__(self, port, num_queues=64):
        self.port = port
        self.num_queues = num_queues
        self.queues = [Queue() for _ in range(64)]

    def reset(self):
        self.queues = [Queue() for _ in range(64)]

    def packet(self, beats, poisoned=(), memory=host_byte):
        """Returns (reports, frames, descriptor) for a packet of this port."""
        beat = beats[0]
        kind = beat >> 124
        queue_number = (beat >> 116) & 0x3F
        cookie = (beat >> 64) & 0xFFFF
        queue = self.queues[queue_number]

        def error(code):
            return [Report(code, self.port, queue_number, cookie)], [], None

        if kind in (SEND, SETUP, TEMPLATE) and queue.busy is not None:
            return error(BUSY)
        if kind == SEND:
            descriptor = Descriptor.decode(beat)
            header_length = queue.setup.header_length if queue.setup else 0
            if descriptor.mss < MSS_MIN or descriptor.mss + header_length > SEGMENT_BYTES:
                return error(BAD_MSS)
            if descriptor.length == 0 or descriptor.length > LENGTH_MAX:
                return error(BAD_LENGTH)
            if queue.setup is None or queue.template is None:
                return error(NO_SETUP)
            if queue_number >= self.num_queues:
                return error(BAD_QUEUE)
            frames, report = send_frames(queue.setup, queue.template, descriptor, poisoned, memory)
            queue.busy = descriptor
            return [report], frames, descriptor
        if kind in (SETUP, TEMPLATE):
            if queue_number >= self.num_queues:
                return error(BAD_QUEUE)
            if kind == SETUP:
                queue.setup = Setup.decode(beat)
            else:
                queue.template = b"".join(data.to_bytes(16, "little") for data in beats[1:])
            return [], [], None
        if queue_number >= self.num_queues:
            return error(BAD_QUEUE)
        return error(BAD_TYPE)

    def finish(self, queue_number):
        self.queues[queue_number].busy = None


class Subsystem:
    """Four partitions behind the top's packet steering and its one register.

    pll_cfg is the register as the fabric holds it. pll_running is what the PLL runs, or will run once a
    load under way completes: a load or a reference reset sets it, a fabric reset leaves it alone.
    """

    def __init__(self, num_queues=64):
        self.ports = [Partition(port, num_queues) for port in range(PORTS)]
        self.pll_cfg = PLL_CFG_RESET
        self.pll_running = PLL_CFG_RESET

    def core_reset(self):
        """Clears every queue and returns the report that the top offers when the reset ends."""
        for partition in self.ports:
            partition.reset()
        return Report(RESET, 0, 0, 0)

    def fabric_reset(self):
        self.pll_cfg = PLL_CFG_RESET
        return self.core_reset()

    def reference_reset(self):
        """The PLL fetches PLL_CFG again, so a fabric reset that comes with this one is applied first."""
        self.pll_running = self.pll_cfg
        return self.core_reset()

    def packet(self, beats, poisoned=(), memory=host_byte):
        """Returns (reports, frames, descriptor).

        A PLL_CFG write always sets the register. It returns None, a load that needs a core reset, unless
        its dividers are those that the PLL runs, which ignores it.
        """
        beat = beats[0]
        if beat >> 124 == REGISTER:
            if (beat >> 108) & 0xFF == PLL_CFG:
                self.pll_cfg = beat & 0xFFF
                if self.pll_cfg == self.pll_running:
                    return [], [], None
                self.pll_running = self.pll_cfg
                return None
            return [], [], None
        return self.ports[(beat >> 122) & 3].packet(beats, poisoned, memory)

    def finish(self, port, queue_number):
        self.ports[port].finish(queue_number)
