"""Checks of the reference model against the specification's figures."""

import pytest

import ntw_model as m


def connection(**settings):
    return m.Connection(**settings)


def test_crc32c_check_value():
    assert m.crc32c(b"123456789") == 0xE3069283


def test_crc32c_empty_and_zeros():
    assert m.crc32c(b"") == 0
    # iSCSI test vector: 32 bytes of zeros
    assert m.crc32c(bytes(32)) == 0x8A9136AA


@pytest.mark.parametrize("cpda, plen, beats", [(0, 4128, 129), (23, 4196, 132), (31, 4228, 133)])
def test_h2c_lengths(cpda, plen, beats):
    c = connection(cpda=cpda)
    assert c.h2c_length(4096) == plen
    assert -(-plen // 32) == beats


def test_capsule_lengths():
    c = connection(icd_size=4096)
    assert c.data_offset(m.HLEN_CAPSULE) == 76
    assert c.capsule_length(4096) == 4176
    assert c.capsule_length(0) == 76
    assert connection(header_digest=False).capsule_length(0) == 72


def test_pdo_alignment_without_digests():
    c = connection(header_digest=False, data_digest=False, cpda=1)
    assert c.data_offset(m.HLEN_H2C) == 24
    assert c.data_offset(m.HLEN_CAPSULE) == 72
    assert connection(header_digest=False, cpda=3).data_offset(m.HLEN_H2C) == 32


def test_min_window():
    assert connection(icd_size=4096).min_window() == 4176
    assert connection(max_h2c_data=131072, cpda=31).min_window() == 131204
    assert connection(max_h2c_data=131072).min_window() == 131104


def single_block_command(memory, cid=0x1234, length=4096, address=0x10000, conn=None):
    sqe = m.Sqe(cid, length, m.Descriptor(address, length, 0x00))
    return m.parse_command(0, sqe.pack(), conn or connection(), memory)


def test_h2c_pdu_layout():
    memory = m.HostMemory()
    command = single_block_command(memory)
    (pdu,) = m.h2c_pdus(command, 0x77, 0, 4096, connection(), memory)
    data = pdu.data
    assert len(data) == 4128
    assert data[0:4] == bytes([0x06, 0x07, 24, 28])
    assert int.from_bytes(data[4:8], "little") == 4128
    assert int.from_bytes(data[8:10], "little") == 0x1234
    assert int.from_bytes(data[10:12], "little") == 0x77
    assert int.from_bytes(data[16:20], "little") == 4096
    assert int.from_bytes(data[24:28], "little") == m.crc32c(data[0:24])
    assert data[28:4124] == memory.read(0x10000, 4096)
    assert int.from_bytes(data[4124:4128], "little") == m.crc32c(data[28:4124])
    assert not pdu.error


def test_capsule_in_capsule_and_sgl_rewrite():
    memory = m.HostMemory()
    conn = connection(icd_size=4096)
    command = single_block_command(memory, conn=conn)
    assert command.in_capsule
    pdu = m.capsule_pdu(command, conn, memory).data
    assert len(pdu) == 4176
    assert pdu[0:4] == bytes([0x04, 0x03, 72, 76])
    sqe = pdu[8:72]
    assert sqe[16:24] == bytes(8)
    assert m.Descriptor.unpack(sqe[24:40]) == m.Descriptor(0, 4096, 0x01)
    assert int.from_bytes(pdu[72:76], "little") == m.crc32c(pdu[0:72])


def test_capsule_without_data():
    memory = m.HostMemory()
    sqe = m.Sqe(0x0005, 0, m.Descriptor(0, 0, 0x00))
    command = m.parse_command(0, sqe.pack(), connection(icd_size=8192), memory)
    pdu = m.capsule_pdu(command, connection(icd_size=8192), memory).data
    assert len(pdu) == 76
    assert pdu[0:4] == bytes([0x04, 0x01, 72, 0])
    assert pdu[8 + 39] == 0x5A


def list_command(memory, count, cid=0x0100, block=1024, base=0x40000, list_address=0x8000, icd=4096, offset=0):
    for index in range(count):
        memory.write(list_address + 16 * index, m.Descriptor(base + index * 0x1000 + offset, block, 0x00).pack())
    sqe = m.Sqe(cid, count * block, m.Descriptor(list_address, 16 * count, 0x30))
    conn = connection(icd_size=icd)
    return m.parse_command(0, sqe.pack(), conn, memory), conn


def test_listed_write_of_three_blocks_goes_by_r2t():
    memory = m.HostMemory()
    command, conn = list_command(memory, 3)
    assert not command.in_capsule
    pdu = m.capsule_pdu(command, conn, memory).data
    assert len(pdu) == 76
    assert m.Descriptor.unpack(pdu[8 + 24:8 + 40]) == m.Descriptor(0, 3072, 0x5A)


def test_two_listed_blocks_go_in_capsule():
    memory = m.HostMemory()
    command, conn = list_command(memory, 2)
    assert command.in_capsule
    pdu = m.capsule_pdu(command, conn, memory).data
    assert len(pdu) == 76 + 2048 + 4
    assert pdu[76:76 + 1024] == memory.read(0x40000, 1024)
    assert pdu[76 + 1024:76 + 2048] == memory.read(0x41000, 1024)


def test_split_at_next_block_end():
    memory = m.HostMemory()
    command, conn = list_command(memory, 4, icd=0)
    plan = m.plan_h2c(command.blocks, 0, 4096, 8192)
    assert plan == [(0, 2048, False), (2048, 2048, True)]


def test_split_at_max_h2c_data():
    memory = m.HostMemory()
    command = single_block_command(memory, length=16384)
    assert m.plan_h2c(command.blocks, 0, 16384, 4096) == [(o, 4096, o == 12288) for o in range(0, 16384, 4096)]


def test_split_in_pieces_mid_block():
    memory = m.HostMemory()
    command, conn = list_command(memory, 8, icd=0)
    # an R2T from the middle of block 1 may reach the end of block 2
    assert m.plan_h2c(command.blocks, 1536, 3000, 8192) == [(1536, 1536, False), (3072, 1464, True)]


def test_allowed_lengths():
    blocks = [(0, 1024)] * 4
    # first byte in block 0: the PDU ends at the end of block 0 or, with block 1 known, of block 1
    assert m.h2c_lengths(blocks, 0, 4096, 8192) == [1024, 2048]
    assert m.h2c_lengths(blocks, 1536, 4096, 8192) == [512, 1536]
    # MAXH2CDATA or the R2T end inside the current block leaves one choice
    assert m.h2c_lengths(blocks, 0, 4096, 512) == [512]
    assert m.h2c_lengths(blocks, 1536, 1800, 8192) == [264]
    # the last block has no successor
    assert m.h2c_lengths(blocks, 3072, 4096, 8192) == [1024]


def test_split_over_unaligned_blocks():
    memory = m.HostMemory()
    command, conn = list_command(memory, 3, icd=0, offset=0x210)
    pdus = m.h2c_pdus(command, 1, 0, 3072, conn, memory)
    assert [len(p.data) for p in pdus] == [28 + 2048 + 4, 28 + 1024 + 4]
    assert int.from_bytes(pdus[1].data[12:16], "little") == 2048
    assert pdus[1].data[1] & m.FLAG_LAST_PDU


def test_segment_chain():
    memory = m.HostMemory()
    memory.write(0x9000, m.Descriptor(0x50000, 1024, 0x00).pack() + m.Descriptor(0x9100, 32, 0x30).pack())
    memory.write(0x9100, m.Descriptor(0x51000, 1024, 0x00).pack() + m.Descriptor(0x52000, 1024, 0x00).pack())
    sqe = m.Sqe(0x22, 3072, m.Descriptor(0x9000, 32, 0x20))
    command = m.parse_command(0, sqe.pack(), connection(icd_size=8192), memory)
    assert not command.in_capsule
    assert command.blocks == [(0x50000, 1024), (0x51000, 1024), (0x52000, 1024)]


@pytest.mark.parametrize("descriptors, length", [
    ([m.Descriptor(0x50000, 0, 0x00)], 1024),
    ([m.Descriptor(0x50000, 512, 0x00)], 1024),
    ([m.Descriptor(0x9004, 32, 0x30)], 1024),
    ([m.Descriptor(0x9000, 24, 0x30)], 1024),
    ([m.Descriptor(0x50000, 1024, 0x10)], 1024),
])
def test_sgl_errors(descriptors, length):
    memory = m.HostMemory()
    with pytest.raises(m.SglError):
        m.data_blocks(descriptors[0], memory, length)


def test_segment_inside_last_segment_is_an_error():
    memory = m.HostMemory()
    memory.write(0x9000, m.Descriptor(0x50000, 512, 0x00).pack() + m.Descriptor(0x9100, 16, 0x20).pack())
    with pytest.raises(m.SglError):
        m.data_blocks(m.Descriptor(0x9000, 32, 0x30), memory, 1024)


def test_data_read_error_zeroes_the_word_and_inverts_the_digest():
    memory = m.HostMemory()
    command = single_block_command(memory, length=2048, address=0x20010)
    memory.set_error(0x20400, m.RESP_SLVERR)
    (pdu,) = m.h2c_pdus(command, 3, 0, 2048, connection(), memory)
    assert pdu.error
    data = pdu.data[28:28 + 2048]
    assert data[0x3F0:0x410] == bytes(32)
    assert int.from_bytes(pdu.data[-4:], "little") == m.crc32c(data) ^ 0xFFFFFFFF


def test_r2t_acceptance():
    slot = m.Slot(m.WAIT, connection=3, cid_high=0x12, data_length=8192, current_offset=1024)
    good = m.R2t(0x1234, 1, 1024, 1024)
    assert m.r2t_accepted(slot, 3, good)
    assert not m.r2t_accepted(slot, 4, good)
    assert not m.r2t_accepted(slot, 3, m.R2t(0x1334, 1, 1024, 1024))
    assert not m.r2t_accepted(slot, 3, m.R2t(0x1234, 1, 4096, 4097))
    assert not m.r2t_accepted(slot, 3, m.R2t(0x1234, 1, 2048, 0))
    assert not m.r2t_accepted(slot, 3, m.R2t(0x1234, 1, 512, 512))
    for state in (m.FREE, m.CAPSULE, m.ACTIVE, m.FAILED):
        assert not m.r2t_accepted(m.Slot(state, 3, 0x12, 8192, 0), 3, good)


def test_current_offset_after():
    blocks = [(0, 1024)] * 4
    assert m.current_offset_after(blocks, 1536) == 1024
    assert m.current_offset_after(blocks, 2048) == 2048


def test_window_credit_and_grant_in_one_cycle():
    window = m.Window()
    window.step(credit=228)
    assert [window.covers(76) and window.step(grant=76) for _ in range(3)] == [152, 76, 0]
    assert not window.covers(76)
    assert window.step(credit=100, grant=0) == 100
    assert window.step(credit=50, grant=76) == 74
    window.step(credit=m.WINDOW_MAX)
    assert window.bytes == m.WINDOW_MAX


def test_aborted_pdu():
    memory = m.HostMemory()
    conn = connection()
    command = single_block_command(memory)
    (pdu,) = m.h2c_pdus(command, 1, 0, 4096, conn, memory)
    cut = m.aborted_pdu(pdu.data, 50 * 32, conn)
    assert len(cut) == 4128
    assert cut[:1600] == pdu.data[:1600]
    assert cut[1600:4124] == bytes(4124 - 1600)
    assert int.from_bytes(cut[4124:], "little") == m.crc32c(cut[28:4124]) ^ 0xFFFFFFFF
