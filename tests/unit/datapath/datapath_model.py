#!/usr/bin/env python3
"""Reference model, stimulus and checker for the PDU assembler unit bench."""

import argparse
import random
import sys
from dataclasses import dataclass, field

POLYNOMIAL = 0x82F63B78
KIND_CAPSULE = 0
KIND_H2C = 1

# field order and widths of ntw_pkg::pdu_job_t, most significant first
JOB_FIELDS = [
    ("kind", 1), ("connection", 6), ("header_digest", 1), ("data_digest", 1), ("data_offset", 8),
    ("pdu_length", 24), ("data_length", 24), ("has_reads", 1), ("command_id", 16), ("in_capsule", 1),
    ("command_length", 24), ("transfer_tag", 16), ("transfer_offset", 24), ("last_pdu", 1),
]


def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (POLYNOMIAL if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


def le(value, size):
    return value.to_bytes(size, "little")


@dataclass
class Job:
    kind: int
    connection: int
    header_digest: int
    data_digest: int
    data_offset: int
    pdu_length: int
    data_length: int
    has_reads: int = 1
    command_id: int = 0
    in_capsule: int = 0
    command_length: int = 0
    transfer_tag: int = 0
    transfer_offset: int = 0
    last_pdu: int = 0
    sqe: bytes = b""
    data: bytes = b""
    beats: list = field(default_factory=list)

    def packed(self):
        value = 0
        for name, width in JOB_FIELDS:
            value = (value << width) | (getattr(self, name) & ((1 << width) - 1))
        return value


@dataclass
class Beat:
    job: int
    first_byte: int
    valid_bytes: int
    read_last: int
    pdu_last: int
    error: int
    data: bytes


def pdu_layout(kind, header_digest, data_digest, cpda, data_length):
    """PDO and PLEN as the scheduler computes them."""
    hd = 4 if header_digest else 0
    dd = 4 if data_digest and data_length else 0
    hlen = 72 if kind == KIND_CAPSULE else 24
    if data_length == 0:
        return 0, hlen + hd
    align = 4 * (cpda + 1)
    pdo = -(-(hlen + hd) // align) * align
    return pdo, pdo + data_length + dd


def sqe_as_sent(job, sqe):
    sent = bytearray(sqe)
    sent[16:24] = bytes(8)
    sent[24:32] = bytes(8)
    sent[32:36] = le(job.command_length, 4)
    sent[36:39] = bytes(3)
    sent[39] = 0x01 if job.in_capsule else 0x5A
    return bytes(sent)


def build_pdu(job, sqe, data, error):
    """Bytes of the PDU as sent, for SQE and data bytes as taken (zeros where a beat failed)."""
    hd = 4 if job.header_digest else 0
    has_data = job.data_length > 0
    dd = 4 if job.data_digest and has_data else 0
    flags = (1 if hd else 0) | (2 if dd else 0)
    if job.kind == KIND_CAPSULE:
        header = bytes([0x04, flags, 72, job.data_offset]) + le(job.pdu_length, 4) + sqe_as_sent(job, sqe)
    else:
        flags |= 4 if job.last_pdu else 0
        header = (bytes([0x06, flags, 24, job.data_offset]) + le(job.pdu_length, 4) + le(job.command_id, 2)
                  + le(job.transfer_tag, 2) + le(job.transfer_offset, 4) + le(job.data_length, 4) + bytes(4))
    pdu = bytearray(header)
    if hd:
        pdu += le(crc32c(header), 4)
    if has_data:
        pdu += bytes(job.data_offset - len(pdu))
        pdu += data
        if dd:
            digest = crc32c(data)
            if error:
                digest ^= 0xFFFFFFFF
            pdu += le(digest, 4)
    assert len(pdu) == job.pdu_length, (len(pdu), job)
    return bytes(pdu)


# ---------------------------------------------------------------------------------------------
# stimulus

def host_beats(rng, job_index, data, mode, alignment=None):
    """Data beats as the read tracker delivers them for one PDU's data."""
    beats = []
    if mode == "random":
        position = 0
        while position < len(data):
            size = min(rng.randint(1, 32), len(data) - position)
            first = rng.randint(0, 32 - size)
            word = bytearray(rng.randbytes(32))
            word[first:first + size] = data[position:position + size]
            beats.append(Beat(job_index, first, size, 1, 0, 0, bytes(word)))
            position += size
        beats[-1].pdu_last = 1
        return beats
    # data blocks at random host addresses, read as the sequencer does: at most 1 KiB a read,
    # ending at a 1 KiB boundary or at the end of a block
    position = 0
    while position < len(data):
        if mode == "aligned":
            block = len(data)
            address = 0x10000 + alignment
        else:
            block = min(len(data) - position, rng.choice([rng.randint(1, 64), rng.randint(1, 1500), 1024, 4096]))
            address = rng.randrange(0, 1 << 20)
            if rng.random() < 0.3:
                address &= ~0x1F
        block_end = address + block
        while address < block_end:
            read_end = min(block_end, (address // 1024 + 1) * 1024)
            word_address = address & ~0x1F
            while word_address < read_end:
                first = max(address, word_address) - word_address
                end = min(read_end, word_address + 32) - word_address
                word = bytearray(rng.randbytes(32))
                word[first:end] = data[position:position + end - first]
                position += end - first
                last_word = word_address + 32 >= read_end
                beats.append(Beat(job_index, first, end - first, int(last_word), 0, 0, bytes(word)))
                word_address += 32
            address = read_end
    beats[-1].pdu_last = 1
    return beats


def random_job(rng, index, options):
    kind = rng.choice([KIND_CAPSULE, KIND_H2C]) if options.kind == "mixed" else options.kind_value
    header_digest = rng.randint(0, 1) if options.digests == "random" else int(options.digests == "on")
    data_digest = rng.randint(0, 1) if options.digests == "random" else int(options.digests == "on")
    cpda = rng.choice(options.cpda)
    if options.length:
        data_length = options.length
    else:
        data_length = rng.choice([rng.randint(1, 8), rng.randint(1, 100), rng.randint(1, 3000), 4096,
                                  rng.randint(4000, 9000)])
    job = Job(kind=kind, connection=rng.randrange(64), header_digest=header_digest, data_digest=0,
              data_offset=0, pdu_length=0, data_length=0)
    if kind == KIND_CAPSULE:
        job.in_capsule = int(options.length > 0 or rng.random() < 0.6)
        job.command_length = data_length
        if not job.in_capsule:
            data_length = 0
        job.sqe = rng.randbytes(64)
    else:
        job.command_id = rng.randrange(1 << 16)
        job.transfer_tag = rng.randrange(1 << 16)
        job.transfer_offset = rng.randrange(1 << 24)
        job.last_pdu = rng.randint(0, 1)
    job.data_length = data_length
    job.data_digest = data_digest
    job.data_offset, job.pdu_length = pdu_layout(kind, header_digest, data_digest, cpda, data_length)
    job.data = rng.randbytes(data_length)
    beats = []
    if kind == KIND_CAPSULE:
        for half in range(2):
            beats.append(Beat(index, 0, 32, half, int(half == 1 and data_length == 0), 0,
                              job.sqe[32 * half:32 * half + 32]))
    if data_length:
        mode = options.beats if options.beats != "mixed" else rng.choice(["blocks", "random"])
        beats += host_beats(rng, index, job.data, mode, options.alignment)
    for beat in beats:
        if rng.random() < options.error_rate:
            beat.error = 1
    job.beats = beats
    return job


def write_stimulus(options):
    rng = random.Random(options.seed)
    jobs = [random_job(rng, index, options) for index in range(options.jobs)]
    with open(options.prefix + "jobs.hex", "w") as handle:
        for job in jobs:
            handle.write(f"{job.packed():037x}\n")
    with open(options.prefix + "beats.hex", "w") as handle:
        for job in jobs:
            for beat in job.beats:
                data = int.from_bytes(beat.data, "little")
                handle.write(f"{beat.job} {beat.first_byte} {beat.valid_bytes} {beat.read_last} "
                             f"{beat.pdu_last} {beat.error} {data:064x}\n")
    return jobs


# ---------------------------------------------------------------------------------------------
# checker

def read_log(path):
    events = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            events.append(parts)
    return events


def check(options):
    rng = random.Random(options.seed)
    jobs = [random_job(rng, index, options) for index in range(options.jobs)]
    events = read_log(options.prefix + "log.txt")
    failures = []

    accepted = []
    consumed = {}
    output = []
    aborts_host = []
    cut_points = []
    pulses = {"S": [], "C": 0, "H": 0, "E": 0}
    finished = False
    for event in events:
        tag = event[0]
        if tag == "J":
            accepted.append((int(event[2]), int(event[1])))
        elif tag == "B":
            job_index, beat_index = int(event[2]), int(event[3])
            consumed.setdefault(job_index, []).append(beat_index)
        elif tag == "O":
            output.append((int(event[1]), int(event[2]), int(event[3]), int(event[4]), int(event[5]),
                           bytes.fromhex(event[6])[::-1]))
        elif tag == "A":
            aborts_host.append((int(event[1]), int(event[2])))
        elif tag == "N":
            cut_points.append((int(event[1]), len(output), len(accepted)))
        elif tag == "S":
            pulses["S"].append(int(event[2]))
        elif tag in ("C", "H", "E"):
            pulses[tag] += 1
        elif tag == "END":
            finished = True
        elif tag == "FIGURE":
            pass
        else:
            failures.append(f"unparsed log line: {' '.join(event)}")
    if not finished:
        failures.append("log has no END line")

    # expected PDU of every accepted job, from what it consumed
    expected = []
    for job_index, cycle in accepted:
        job = jobs[job_index]
        taken = consumed.get(job_index, [])
        if taken != list(range(len(taken))):
            failures.append(f"job {job_index}: beats consumed out of order {taken[:8]}")
        starved = len(taken) < len(job.beats)
        unexplained = starved and not any(cycle < end for _, end in aborts_host)
        sqe = bytearray(64)
        data = bytearray()
        read_error = False
        for number, beat in enumerate(job.beats):
            present = number < len(taken)
            if beat.error and present:
                read_error = True
            if job.kind == KIND_CAPSULE and number < 2:
                if present and not beat.error:
                    sqe[32 * number:32 * number + 32] = beat.data
                continue
            chunk = beat.data[beat.first_byte:beat.first_byte + beat.valid_bytes]
            data += chunk if present and not beat.error else bytes(beat.valid_bytes)
        error = read_error or starved
        expected.append((job_index, build_pdu(job, bytes(sqe), bytes(data), error), error, read_error, unexplained,
                         starved))

    # split the output into PDUs, allowing a cut at each net abort
    cut_outputs = sorted(set(point for _, point, _ in cut_points))
    position = 0
    expected_position = 0
    pdu_count = 0
    capsules = 0
    h2cs = 0
    read_errors = 0
    error_count = 0
    starved_count = 0
    sqe_connections = []
    segment_ends = cut_outputs + [len(output)]
    segment_jobs = [jobs_before for _, _, jobs_before in cut_points] + [len(accepted)]
    for segment, (segment_end, jobs_limit) in enumerate(zip(segment_ends, segment_jobs)):
        final = segment == len(segment_ends) - 1
        while position < segment_end:
            if expected_position >= len(expected):
                failures.append(f"output beat {position} has no job")
                break
            job_index, pdu, error, read_error, unexplained, starved = expected[expected_position]
            job = jobs[job_index]
            beats_needed = -(-len(pdu) // 32)
            got = output[position:min(position + beats_needed, segment_end)]
            complete = len(got) == beats_needed
            for number, (cycle, size, last, connection, beat_error, data) in enumerate(got):
                want = pdu[32 * number:32 * number + 32]
                want_last = int(number == beats_needed - 1)
                if size != len(want) or last != want_last or connection != job.connection:
                    failures.append(f"job {job_index} beat {number}: bytes {size} last {last} conn {connection}, "
                                    f"expected {len(want)} {want_last} {job.connection}")
                if data[:len(want)] != want:
                    first = next(i for i in range(len(want)) if data[i] != want[i])
                    failures.append(f"job {job_index} beat {number} byte {first}: {data[:len(want)].hex()} "
                                    f"expected {want.hex()}")
                if beat_error != (int(error) if want_last else 0):
                    failures.append(f"job {job_index} beat {number}: error {beat_error}")
                if len(failures) > 20:
                    break
            position += len(got)
            expected_position += 1
            if final and not complete:
                failures.append(f"job {job_index}: PDU cut short after {len(got)} beats")
            if complete:
                if unexplained:
                    failures.append(f"job {job_index}: sent without all its beats and without an abort")
                pdu_count += 1
                error_count += error
                starved_count += starved
                capsules += job.kind == KIND_CAPSULE
                h2cs += job.kind == KIND_H2C
                read_errors += read_error
            if len(failures) > 20:
                break
        if final:
            if expected_position != len(expected):
                failures.append(f"{len(expected) - expected_position} accepted jobs produced no PDU")
        else:
            # jobs accepted before a net abort and not yet written are dropped
            expected_position = max(expected_position, jobs_limit)
    for job_index, pdu, error, read_error, unexplained, starved in expected:
        if jobs[job_index].kind == KIND_CAPSULE:
            sqe_connections.append(jobs[job_index].connection)
    # completion pulses are only counted on runs without a net abort
    if not cut_points:
        if pulses["S"] != sqe_connections:
            failures.append(f"sqe_taken connections {pulses['S'][:8]} expected {sqe_connections[:8]}")
        if pulses["C"] != capsules or pulses["H"] != h2cs:
            failures.append(f"sent pulses {pulses['C']} capsules {pulses['H']} H2C, expected {capsules} {h2cs}")
        if pulses["E"] != read_errors:
            failures.append(f"data_read_error pulses {pulses['E']}, expected {read_errors}")
    if options.min_pdus and pdu_count < options.min_pdus:
        failures.append(f"only {pdu_count} PDUs checked, expected at least {options.min_pdus}")

    # cycles per PDU when the bench asked for back-to-back PDUs
    if options.measure:
        starts = []
        ends = []
        position = 0
        for job_index, pdu, error, read_error, unexplained, starved in expected:
            beats_needed = -(-len(pdu) // 32)
            starts.append(output[position][0])
            ends.append(output[position + beats_needed - 1][0])
            position += beats_needed
        spans = [ends[i] - starts[i] + 1 for i in range(len(starts))]
        periods = [starts[i + 1] - starts[i] for i in range(len(starts) - 1)]
        # the first PDU fills the pipeline, the others show the sustained rate
        worst_period = max(periods[1:]) if len(periods) > 1 else 0
        print(f"FIGURE pdu_cycles_alignment_{options.alignment} {worst_period}")
        print(f"FIGURE pdu_span_alignment_{options.alignment} {max(spans)}")
        if worst_period > 131:
            failures.append(f"a PDU took {worst_period} cycles, limit 131")

    print(f"checked {pdu_count} PDUs ({error_count} with error, {starved_count} cut by a host abort), "
          f"{len(output)} beats, {len(accepted)} jobs, {len(aborts_host)} host and {len(cut_points)} net aborts")
    for failure in failures[:20]:
        print("FAIL", failure)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["stimulus", "check"])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=200)
    parser.add_argument("--kind", default="mixed", choices=["mixed", "capsule", "h2c"])
    parser.add_argument("--digests", default="random", choices=["random", "on", "off"])
    parser.add_argument("--cpda", default="0,6,23,31,0,3")
    parser.add_argument("--length", type=int, default=0)
    parser.add_argument("--beats", default="mixed", choices=["mixed", "blocks", "random", "aligned"])
    parser.add_argument("--alignment", type=int, default=0)
    parser.add_argument("--error-rate", type=float, default=0.0)
    parser.add_argument("--measure", action="store_true")
    parser.add_argument("--min-pdus", type=int, default=0)
    options = parser.parse_args()
    options.cpda = [int(value) for value in options.cpda.split(",")]
    options.kind_value = {"capsule": KIND_CAPSULE, "h2c": KIND_H2C}.get(options.kind)
    if options.action == "stimulus":
        write_stimulus(options)
        return 0
    return 0 if check(options) else 1


if __name__ == "__main__":
    sys.exit(main())
