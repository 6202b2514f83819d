"""Reference model of the Dervock-NTW PDU stream, R2T acceptance and window accounting."""

from dataclasses import dataclass, field

# PDU types, header lengths and flags
CAPSULE_CMD = 0x04
H2C_DATA = 0x06
HLEN_CAPSULE = 72
HLEN_H2C = 24
FLAG_HDGSTF = 0x01
FLAG_DDGSTF = 0x02
FLAG_LAST_PDU = 0x04

# SGL descriptor types and the identifiers sent in the capsule
SGL_DATA_BLOCK = 0x0
SGL_SEGMENT = 0x2
SGL_LAST_SEGMENT = 0x3
SGL_ID_IN_CAPSULE = 0x01
SGL_ID_TRANSPORT = 0x5A
LIST_MAX_BYTES = 4096

# AXI responses
RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

BEAT_BYTES = 32
WINDOW_MAX = (1 << 24) - 1
CREDIT_MAX = (1 << 20) - 1

# slot states
FREE = "FREE"
CAPSULE = "CAPSULE"
WAIT = "WAIT"
ACTIVE = "ACTIVE"
FAILED = "FAILED"


def _crc32c_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
        table.append(value)
    return table


_CRC32C_TABLE = _crc32c_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC32C_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def round_up(value, multiple):
    return (value + multiple - 1) // multiple * multiple


def le(value, size):
    return value.to_bytes(size, "little")


@dataclass
class Connection:
    sq_base: int = 0
    sq_entries: int = 15
    max_h2c_data: int = 4096
    icd_size: int = 0
    header_digest: bool = True
    data_digest: bool = True
    cpda: int = 0

    @property
    def hd(self):
        return 4 if self.header_digest else 0

    @property
    def dd(self):
        return 4 if self.data_digest else 0

    @property
    def alignment(self):
        return 4 * (self.cpda + 1)

    def data_offset(self, hlen):
        return round_up(hlen + self.hd, self.alignment)

    def capsule_length(self, data_length):
        if data_length == 0:
            return HLEN_CAPSULE + self.hd
        return self.data_offset(HLEN_CAPSULE) + data_length + self.dd

    def h2c_length(self, data_length):
        return self.data_offset(HLEN_H2C) + data_length + self.dd

    def min_window(self):
        """Smallest window with which every PDU of the connection can be granted."""
        capsule = self.capsule_length(self.icd_size)
        return max(capsule, self.h2c_length(self.max_h2c_data))

    def context_word(self):
        word = self.sq_base & ((1 << 64) - 1)
        word |= (self.sq_entries & 0xFFFF) << 64
        word |= (self.max_h2c_data & 0xFFFFFF) << 96
        word |= (self.icd_size & 0xFFFFFF) << 128
        word |= int(self.header_digest) << 160
        word |= int(self.data_digest) << 161
        word |= (self.cpda & 0x1F) << 162
        return word


def pattern_byte(address):
    """Contents of host memory that the bench never wrote."""
    value = (address * 0x9E3779B1) & 0xFFFFFFFF
    return ((value >> 24) ^ (address >> 5)) & 0xFF


class HostMemory:
    """Sparse host memory with per-word read responses."""

    def __init__(self):
        self.written = {}
        self.errors = {}

    def write(self, address, data):
        for index, byte in enumerate(data):
            self.written[address + index] = byte

    def read(self, address, length):
        return bytes(self.written.get(a, pattern_byte(a)) for a in range(address, address + length))

    def set_error(self, address, response):
        self.errors[address // BEAT_BYTES] = response

    def read_data(self, address, length):
        """Bytes as the assembler sees them: a word that fails comes back as zeros."""
        data = bytearray(self.read(address, length))
        error = False
        for position in range(length):
            if (address + position) // BEAT_BYTES in self.errors:
                data[position] = 0
                error = True
        return bytes(data), error


@dataclass
class Descriptor:
    address: int
    length: int
    identifier: int

    @property
    def kind(self):
        return self.identifier >> 4

    def pack(self):
        return le(self.address, 8) + le(self.length, 4) + bytes(3) + bytes([self.identifier])

    @classmethod
    def unpack(cls, data):
        return cls(int.from_bytes(data[0:8], "little"), int.from_bytes(data[8:12], "little"), data[15])


class SglError(Exception):
    pass


def _check_list(descriptor):
    if descriptor.length == 0 or descriptor.length % 16 or descriptor.length > LIST_MAX_BYTES:
        raise SglError(f"list length {descriptor.length}")
    if descriptor.address % 16:
        raise SglError(f"list address {descriptor.address:#x}")


def data_blocks(sgl1, memory, data_length):
    """Data blocks of a command in list order, up to the block that reaches DATA_LENGTH."""
    blocks = []
    total = 0
    pending = [sgl1]
    last_list = False
    while total < data_length:
        if not pending:
            raise SglError("data blocks end before DATA_LENGTH")
        descriptor = pending.pop(0)
        if descriptor.kind == SGL_DATA_BLOCK:
            if descriptor.length == 0:
                raise SglError("data block of length 0")
            blocks.append((descriptor.address, descriptor.length))
            total += descriptor.length
        elif descriptor.kind in (SGL_SEGMENT, SGL_LAST_SEGMENT):
            if pending:
                raise SglError("segment descriptor not last in its list")
            if last_list:
                raise SglError("segment descriptor in a last segment list")
            _check_list(descriptor)
            raw = memory.read(descriptor.address, descriptor.length)
            pending = [Descriptor.unpack(raw[i:i + 16]) for i in range(0, len(raw), 16)]
            last_list = descriptor.kind == SGL_LAST_SEGMENT
        else:
            raise SglError(f"descriptor type {descriptor.kind}")
    return blocks


def goes_in_capsule(sgl1, data_length, connection):
    if data_length < 1 or data_length > connection.icd_size:
        return False
    if sgl1.kind == SGL_DATA_BLOCK:
        return True
    return sgl1.kind == SGL_LAST_SEGMENT and sgl1.length in (16, 32)


@dataclass
class Sqe:
    cid: int
    data_length: int
    sgl1: Descriptor
    opcode: int = 0x01
    flags: int = 0x40
    nsid: int = 1
    dwords: bytes = bytes(24)

    def pack(self):
        data = bytes([self.opcode, self.flags]) + le(self.cid, 2) + le(self.nsid, 4) + bytes(8)
        data += le(self.data_length, 4) + bytes(4) + self.sgl1.pack() + self.dwords
        assert len(data) == 64
        return data

    @classmethod
    def unpack(cls, data):
        return cls(
            cid=int.from_bytes(data[2:4], "little"),
            data_length=int.from_bytes(data[16:20], "little"),
            sgl1=Descriptor.unpack(data[24:40]),
            opcode=data[0],
            flags=data[1],
            nsid=int.from_bytes(data[4:8], "little"),
            dwords=bytes(data[40:64]),
        )


@dataclass
class Pdu:
    connection: int
    data: bytes
    error: bool = False

    @property
    def kind(self):
        return self.data[0]

    @property
    def cid(self):
        position = 10 if self.kind == CAPSULE_CMD else 8
        return int.from_bytes(self.data[position:position + 2], "little")


def _finish(header, connection, data, error):
    """Header digest, pad to PDO and data with its digest."""
    pdu = bytearray(header)
    if connection.header_digest:
        pdu += le(crc32c(header), 4)
    if data is None:
        return bytes(pdu)
    pdu += bytes(header[3] - len(pdu))
    pdu += data
    if connection.data_digest:
        digest = crc32c(data)
        if error:
            digest ^= 0xFFFFFFFF
        pdu += le(digest, 4)
    return bytes(pdu)


def _common_header(kind, flags, hlen, pdo, plen):
    return bytes([kind, flags, hlen, pdo]) + le(plen, 4)


@dataclass
class Command:
    connection: int
    sqe: Sqe
    blocks: list
    in_capsule: bool

    @property
    def cid(self):
        return self.sqe.cid

    @property
    def data_length(self):
        return self.sqe.data_length


def parse_command(connection_index, sqe_bytes, connection, memory):
    sqe = Sqe.unpack(sqe_bytes)
    in_capsule = goes_in_capsule(sqe.sgl1, sqe.data_length, connection)
    blocks = data_blocks(sqe.sgl1, memory, sqe.data_length)
    return Command(connection_index, sqe, blocks, in_capsule)


def command_data(command, memory, offset, length):
    """The command's data bytes [offset, offset + length) as read from its blocks."""
    data = b""
    error = False
    start = 0
    for address, size in command.blocks:
        low = max(offset, start)
        high = min(offset + length, start + size)
        if low < high:
            piece, piece_error = memory.read_data(address + low - start, high - low)
            data += piece
            error |= piece_error
        start += size
    assert len(data) == length
    return data, error


def capsule_pdu(command, connection, memory):
    sqe = bytearray(command.sqe.pack())
    sqe[16:24] = bytes(8)
    identifier = SGL_ID_IN_CAPSULE if command.in_capsule else SGL_ID_TRANSPORT
    sqe[24:40] = Descriptor(0, command.data_length, identifier).pack()
    if command.in_capsule:
        data, error = command_data(command, memory, 0, command.data_length)
        pdo = connection.data_offset(HLEN_CAPSULE)
        plen = pdo + len(data) + connection.dd
        flags = (FLAG_HDGSTF if connection.header_digest else 0) | (FLAG_DDGSTF if connection.data_digest else 0)
    else:
        data, error = None, False
        pdo = 0
        plen = HLEN_CAPSULE + connection.hd
        flags = FLAG_HDGSTF if connection.header_digest else 0
    header = _common_header(CAPSULE_CMD, flags, HLEN_CAPSULE, pdo, plen) + bytes(sqe)
    pdu = _finish(header, connection, data, error)
    assert len(pdu) == plen
    return Pdu(command.connection, pdu, error)


def block_index(blocks, offset):
    """Index and start offset of the block that holds data offset."""
    start = 0
    for index, (_, size) in enumerate(blocks):
        if offset < start + size:
            return index, start
        start += size
    raise ValueError(f"offset {offset} beyond the data blocks")


def h2c_lengths(blocks, offset, r2t_end, max_h2c_data):
    """Data lengths that the plan rule allows for an H2CData PDU starting at offset.

    The plan is made as soon as its first byte lies in a known block, so the PDU ends at MAXH2CDATA,
    at the end of the R2T, or at the end of the known blocks: the block that holds its first byte,
    or the one after it when the walker has already filled it.
    """
    index, start = block_index(blocks, offset)
    current_end = start + blocks[index][1]
    ends = [current_end]
    if index + 1 < len(blocks):
        ends.append(current_end + blocks[index + 1][1])
    return sorted({min(offset + max_h2c_data, r2t_end, end) - offset for end in ends})


def plan_h2c(blocks, r2to, r2tl, max_h2c_data):
    """(offset, length, last) of each H2CData PDU that answers one R2T, when the next block is
    always known by the time a plan is made (the longest split the rule allows)."""
    plan = []
    offset = r2to
    end = r2to + r2tl
    while offset < end:
        length = h2c_lengths(blocks, offset, end, max_h2c_data)[-1]
        plan.append((offset, length, offset + length == end))
        offset += length
    return plan


def h2c_pdu(command, ttag, offset, length, last, connection, memory):
    data, error = command_data(command, memory, offset, length)
    pdo = connection.data_offset(HLEN_H2C)
    plen = pdo + length + connection.dd
    flags = (FLAG_HDGSTF if connection.header_digest else 0) | (FLAG_DDGSTF if connection.data_digest else 0)
    flags |= FLAG_LAST_PDU if last else 0
    header = _common_header(H2C_DATA, flags, HLEN_H2C, pdo, plen)
    header += le(command.cid, 2) + le(ttag, 2) + le(offset, 4) + le(length, 4) + bytes(4)
    pdu = _finish(header, connection, data, error)
    assert len(pdu) == plen
    return Pdu(command.connection, pdu, error)


def h2c_pdus(command, ttag, r2to, r2tl, connection, memory):
    return [h2c_pdu(command, ttag, offset, length, last, connection, memory)
            for offset, length, last in plan_h2c(command.blocks, r2to, r2tl, connection.max_h2c_data)]


@dataclass
class R2t:
    cccid: int
    ttag: int
    r2to: int
    r2tl: int

    def header(self):
        return self.cccid | self.ttag << 16 | self.r2to << 32 | self.r2tl << 64


@dataclass
class Slot:
    state: str = FREE
    connection: int = 0
    cid_high: int = 0
    data_length: int = 0
    current_offset: int = 0


def r2t_accepted(slot, connection, r2t):
    return (slot.state == WAIT
            and connection == slot.connection
            and r2t.cccid >> 8 == slot.cid_high
            and r2t.r2tl >= 1
            and r2t.r2to + r2t.r2tl <= slot.data_length
            and r2t.r2to >= slot.current_offset)


def current_offset_after(blocks, offset):
    """Data offset of the current block once the data before offset has been sent."""
    start = 0
    for _, size in blocks:
        if offset < start + size:
            return start
        start += size
    return start


class Window:
    """Per-connection window: credits add and saturate, a grant takes its whole PLEN."""

    def __init__(self):
        self.bytes = 0

    def covers(self, plen):
        return self.bytes >= plen

    def step(self, credit=0, grant=0):
        """One core cycle: a credit and a grant on the same connection both count."""
        if grant:
            assert self.covers(grant)
        self.bytes = min(self.bytes + credit, WINDOW_MAX) - grant
        return self.bytes


def aborted_pdu(expected, cut, connection):
    """A PDU abandoned after its first cut bytes: zeros to PLEN and an inverted data digest."""
    pdo = expected[3]
    plen = int.from_bytes(expected[4:8], "little")
    has_data = pdo != 0
    end = plen - connection.dd if has_data else plen
    pdu = bytearray(expected[:cut]) + bytes(end - min(cut, end))
    if has_data and connection.data_digest:
        pdu += le(crc32c(bytes(pdu[pdo:end])) ^ 0xFFFFFFFF, 4)
    return bytes(pdu)
