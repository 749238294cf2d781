from collections import deque
from dataclasses import dataclass, field

CLIENTS = 8
MIN_LENGTH = 64
MAX_LENGTH = 1600
BUFFER_WORDS = 128
BLOCK_ID = 0x4746504D
CORE_HEADER_MASK = bytes.fromhex("b6ab31e0")
TYPE_HEADER = bytes((0x01, 0x01))                  # PTI 000, PFI 0, EXI 0001, UPI 0x01
IDLE_WORD = int.from_bytes(CORE_HEADER_MASK * 4, "big")
IDLE = None                                          # idle frame entry in an explicit order


# CRC-16 AND HEADERS

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = (crc << 1) ^ (0x1021 if crc & 0x8000 else 0)
        table.append(crc & 0xFFFF)
    return table


CRC_TABLE = _crc_table()


def crc16(data):
    crc = 0
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def with_hec(field_bytes):
    return bytes(field_bytes) + crc16(field_bytes).to_bytes(2, "big")


def core_header(pli):
    """PLI and cHEC as sent, XORed with B6AB31E0."""
    plain = with_hec(pli.to_bytes(2, "big"))
    return bytes(a ^ b for a, b in zip(plain, CORE_HEADER_MASK))


def payload_headers(channel_id):
    """Type header and linear extension header with their HECs, before scrambling."""
    return with_hec(TYPE_HEADER) + with_hec(bytes((channel_id, 0x00)))


# SCRAMBLER

class Scrambler:
    """Self-synchronous x^43 + 1 over payload-area bytes, zero history after reset."""

    MASK = (1 << 43) - 1

    def __init__(self):
        self.history = 0                             # last 43 line bits, newest in bit 0

    # Every tap of a byte lies at least 36 bits back, so each byte is done in one step
    # with the history bits 42 down to 35.
    def scramble(self, data):
        out = bytearray()
        for byte in data:
            line = byte ^ ((self.history >> 35) & 0xFF)
            self.history = ((self.history << 8) | line) & self.MASK
            out.append(line)
        return bytes(out)

    def descramble(self, data):
        out = bytearray()
        for line in data:
            out.append(line ^ ((self.history >> 35) & 0xFF))
            self.history = ((self.history << 8) | line) & self.MASK
        return bytes(out)


# CLIENT WORDS AND INGRESS

@dataclass(frozen=True)
class Word:
    data: bytes                                      # eight bytes, byte 0 first
    sop: bool = False
    eop: bool = False
    size: int = 8                                    # client_bytes, bits 2:0 used, 0 means 8
    bad: bool = False


def client_words(frame, bad=False):
    """A whole frame as client words, unused end-word bytes zero."""
    frame = bytes(frame)
    count = max(1, -(-len(frame) // 8))
    words = []
    for index in range(count):
        chunk = frame[8 * index:8 * index + 8]
        last = index == count - 1
        words.append(Word(chunk.ljust(8, b"\0"), sop=index == 0, eop=last,
                          size=len(chunk) if last else 8, bad=bad and last))
    return words


def short_tail_bytes(length):
    return length % 16 if length % 16 in (1, 2, 3) else 0


@dataclass(frozen=True)
class Descriptor:
    start: int                                       # buffer word of the first word
    length: int
    tail: int                                        # short tail, first byte in bits 23:16


class Ingress:
    def __init__(self):
        self.write_pointer = 0
        self.frame = None                            # bytes of the open frame
        self.queue = deque()                         # (descriptor, buffer words)
        self.accepted = 0
        self.dropped_bad = 0
        self.dropped_length = 0

    def push(self, word):
        """Take one transferred word and return what became of it."""
        if word.sop:
            if self.frame is not None:
                self.dropped_length += 1
            self.frame = bytearray()
        elif self.frame is None:
            return "discarded"

        self.frame += word.data[:(word.size & 7 or 8) if word.eop else 8]
        if len(self.frame) > MAX_LENGTH:
            self.frame = None
            self.dropped_length += 1
            return "dropped_length"
        if not word.eop:
            return "open"

        frame, self.frame = bytes(self.frame), None
        if word.bad:
            self.dropped_bad += 1
            return "dropped_bad"
        if len(frame) < MIN_LENGTH:
            self.dropped_length += 1
            return "dropped_length"
        self.store(frame)
        self.accepted += 1
        return "accepted"

    def store(self, frame):
        body = frame[:len(frame) - short_tail_bytes(len(frame))]
        tail = frame[len(body):].ljust(3, b"\0")
        words = [body[at:at + 16].ljust(16, b"\0") for at in range(0, len(body), 16)]
        self.queue.append((Descriptor(self.write_pointer, len(frame), int.from_bytes(tail, "big")), words))
        self.write_pointer = (self.write_pointer + len(words)) % BUFFER_WORDS


def read_frame(descriptor, words):
    """Client frame from its buffer words and descriptor, as the reader and header unit see it."""
    tail = short_tail_bytes(descriptor.length)
    body = b"".join(words)[:descriptor.length - tail]
    return body + descriptor.tail.to_bytes(3, "big")[:tail]


# SCHEDULER

def drr_order(lengths, quanta):
    """Client of each frame in deficit round-robin order, every frame queued before the first pick.

    A deficit returns to zero when its queue empties. That cannot change this order, because
    no frame arrives later, so it is left out.
    """
    queues = [deque(client_lengths) for client_lengths in lengths]
    deficit = [0] * len(queues)
    order = []
    count = len(queues)
    client = count - 1
    while any(queues):
        client = next(c % count for c in range(client + 1, client + 1 + count) if queues[c % count])
        deficit[client] += quanta[client]
        while queues[client] and deficit[client] >= queues[client][0]:
            deficit[client] -= queues[client].popleft()
            order.append(client)
    return order


# SLICE

class Gfpm:
    def __init__(self, quantum=MAX_LENGTH, channel_id=None, enable=0xFF):
        """A slice after a core reset and the given register writes."""
        self.core_reset()
        self.configure(quantum, channel_id, enable)

    def core_reset(self):
        self.quantum = [MAX_LENGTH] * CLIENTS
        self.channel_id = list(range(CLIENTS))
        self.enable = 0
        self.ingress = [Ingress() for _ in range(CLIENTS)]
        self.sent = [0] * CLIENTS
        self.bytes_sent = [0] * CLIENTS
        self.idle_frames = 0

    def configure(self, quantum=None, channel_id=None, enable=None):
        """Register writes. A single quantum or channel ID applies to every client."""
        if quantum is not None:
            values = [quantum] * CLIENTS if isinstance(quantum, int) else quantum
            self.quantum = [max(MAX_LENGTH, value & 0xFFFF) for value in values]
        if channel_id is not None:
            values = [channel_id] * CLIENTS if isinstance(channel_id, int) else channel_id
            self.channel_id = [value & 0xFF for value in values]
        if enable is not None:
            self.enable = enable & 0xFF

    def receive(self, client, words):
        """Words offered by one client, transferred until a disabled client has no frame open."""
        ingress = self.ingress[client]
        outcomes = []
        for word in words:
            if not (self.enable >> client) & 1 and ingress.frame is None:
                break
            outcomes.append(ingress.push(word))
        return outcomes

    def drr_order(self):
        lengths = [[descriptor.length for descriptor, _ in ingress.queue] for ingress in self.ingress]
        return drr_order(lengths, self.quantum)

    def transmit(self, enable, leading_idle, order=None):
        """East stream words, one per enabled cycle of the pattern, from a core reset onwards.

        Leading idle frames come first, then the queued frames back to back in deficit
        round-robin order or in the given order (clients, with IDLE for an idle frame),
        then idle frames. Frames that do not start inside the window stay queued.
        """
        items = iter([IDLE] * leading_idle + (self.drr_order() if order is None else list(order)))
        size = 16 * sum(1 for on in enable if on)
        scrambler = Scrambler()
        stream = bytearray()
        while len(stream) < size:
            client = next(items, IDLE)
            if client is IDLE:
                stream += core_header(0)
                self.idle_frames += 1
                continue

            frame = read_frame(*self.ingress[client].queue.popleft())
            self.sent[client] += 1
            self.bytes_sent[client] += len(frame)
            stream += core_header(len(frame) + 8)
            stream += scrambler.scramble(payload_headers(self.channel_id[client]) + frame)
        return [int.from_bytes(stream[at:at + 16], "big") for at in range(0, size, 16)]

    def register(self, offset):
        """Value read at an AHB-Lite offset. BIST registers are not modelled."""
        if offset < 0x100:
            values = {0x000: BLOCK_ID, 0x004: self.enable, 0x018: self.idle_frames}
            return values[offset] & 0xFFFFFFFF
        client, field_offset = divmod(offset - 0x100, 0x20)
        ingress = self.ingress[client]
        values = {
            0x00: self.quantum[client],
            0x04: self.channel_id[client],
            0x08: ingress.accepted,
            0x0C: ingress.dropped_bad,
            0x10: ingress.dropped_length,
            0x14: self.sent[client],
            0x18: self.bytes_sent[client],
        }
        return values[field_offset] & 0xFFFFFFFF


# DELINEATION

@dataclass
class Delineation:
    frames: list = field(default_factory=list)       # (channel ID, client frame)
    idle_frames: int = 0
    errors: list = field(default_factory=list)       # (byte offset, field)
    partial: bool = False                            # the words end inside a frame


def delineate(words):
    """Descramble and split east stream words that start at byte 0 after a core reset.

    A cHEC error or an impossible PLI ends delineation, since there is no hunt state.
    A tHEC, eHEC, type or spare byte error is reported and the frame is still taken.
    """
    stream = b"".join(word.to_bytes(16, "big") for word in words)
    descrambler = Scrambler()
    result = Delineation()
    position = 0
    while position + 4 <= len(stream):
        header = bytes(a ^ b for a, b in zip(stream[position:position + 4], CORE_HEADER_MASK))
        pli = int.from_bytes(header[:2], "big")
        if crc16(header[:2]) != int.from_bytes(header[2:], "big"):
            result.errors.append((position, "cHEC"))
            return result
        if pli == 0:
            result.idle_frames += 1
            position += 4
            continue
        if pli < 8:
            result.errors.append((position, "PLI"))
            return result

        area = descrambler.descramble(stream[position + 4:position + 4 + pli])
        if len(area) < pli:
            result.partial = True
            return result
        checks = [
            (crc16(area[0:2]) == int.from_bytes(area[2:4], "big"), "tHEC"),
            (area[0:2] == TYPE_HEADER, "type"),
            (crc16(area[4:6]) == int.from_bytes(area[6:8], "big"), "eHEC"),
            (area[5] == 0x00, "spare"),
        ]
        result.errors += [(position, name) for passed, name in checks if not passed]
        result.frames.append((area[4], area[8:]))
        position += 4 + pli
    result.partial = position < len(stream)
    return result
