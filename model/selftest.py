#!/usr/bin/env python3
# ============================================================================
# selftest.py   Checks of the code tables and the reference model
# ============================================================================

import argparse
import json
import os
import random
import shutil
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel   # noqa: E402
import commands  # noqa: E402
import core      # noqa: E402
import efm       # noqa: E402
import framebuf  # noqa: E402
import gf256     # noqa: E402
import host      # noqa: E402
import tables    # noqa: E402

SEED = 7


def load_code(corrupt):
    with open(efm.CODE_PATH) as handle:
        data = json.load(handle)
    if corrupt:
        # byte 0x10 of state 1 takes the codeword of byte 0x11
        data["main"]["1"][0x10] = list(data["main"]["1"][0x11])
    return data


def table_code(data):
    return {"main": {s: [tuple(e) for e in data["main"][str(s)]] for s in tables.STATES},
            "sub": {s: [tuple(e) for e in data["substitute"][str(s)]] for s in tables.STATES}}


def sector_rows(rng, number):
    rows = []
    for sector_row in range(13):
        data = [rng.randrange(256) for _ in range(gf256.PI_DATA)]
        if sector_row == 0:
            id_bytes = [0, (number >> 16) & 0xFF, (number >> 8) & 0xFF, number & 0xFF]
            data[0:6] = id_bytes + gf256.ied(id_bytes)
        rows.append(gf256.pi_row(data))
    return rows


def encode_sectors(code, sector_list):
    encoder = efm.Encoder(code)
    stream = bytearray()
    for rows in sector_list:
        for frame in range(26):
            first = (frame % 2) * 91
            stream += encoder.frame(frame, rows[frame // 2][first:first + 91])
    return stream


def decode_stream(code, stream, tolerance=1):
    search = channel.SyncSearch(code.sync, code.sync_tail_bits, tolerance)
    decoder = channel.EfmDecoder(code)
    words = []
    out = []
    for value in stream:
        search.step(value >> 4, words)
        search.step(value & 0xF, words)
        for word in words:
            decoder.word(*word, out)
        words.clear()
    return out, search


# ============================================================================
# Checks
# ============================================================================

def check_tables(data, code):
    tables.check_code(table_code(data))
    figures = tables.check_sync(code.sync)
    assert figures["distance"] >= tables.SYNC_MIN_DIST, "sync distance"
    single, paired = tables.decoder_cases(table_code(data))
    for codeword, value in single.items():
        assert code.decode(codeword, 0) == value and code.decode(codeword, 0x8000) == value
    for codeword, (after2, after3) in paired.items():
        assert code.decode(codeword, 0) == after2 and code.decode(codeword, 0x0008) == after3


def check_table_file(data):
    code = table_code(data)
    path = os.path.join(tempfile.mkdtemp(prefix="efmd_table_"), "code.txt")
    with open(path, "w") as handle:
        handle.write(tables.table_text(code, data["sync"]))
    read_code, read_sync = tables.read_table(path)
    assert read_code == code and read_sync == data["sync"], "table file does not read back"
    shutil.rmtree(os.path.dirname(path))


def check_generated_files(data):
    code = table_code(data)
    expected = {tables.PKG_PATH: tables.package_text(data["sync"]),
                tables.DECODER_PATH: tables.decoder_text(code)}
    for path, text in expected.items():
        with open(path) as handle:
            assert handle.read() == text, "%s is not what tables.py writes" % os.path.relpath(path)


def check_stream_rll(code, stream):
    """Runs of the encoded stream: (2,10) except one 14T run a sync."""
    bits = "".join(format(value, "08b") for value in stream)
    runs = [len(run) for run in bits.strip("0").split("1")[1:-1]]
    long_runs = sum(1 for run in runs if run == 13)
    assert long_runs == len(stream) // efm.FRAME_BYTES, "one 14T run a frame"
    assert all(2 <= run <= 10 for run in runs if run != 13), "run length outside (2,10)"


def check_round_trip(code, rng):
    sectors = [sector_rows(rng, 0x1000 + k) for k in range(3)]
    stream = encode_sectors(code, sectors)
    check_stream_rll(code, stream)
    expected = []
    for rows in sectors:
        for frame in range(26):
            expected += [(frame, index, rows[frame // 2][(frame % 2) * 91 + index], False) for index in range(91)]
    for tolerance in (0, 1, 3):
        out, search = decode_stream(code, stream, tolerance)
        assert search.locked, "no lock at tolerance %d" % tolerance
        # the last codeword waits for a successor that never comes
        assert out == expected[:-1], "decoded bytes differ at tolerance %d" % tolerance


def check_sync_search(code, rng):
    sectors = [sector_rows(rng, 0x2000 + k) for k in range(2)]
    stream = encode_sectors(code, sectors)

    # one bit off in a sync is still a hit at tolerance 1, not a flywheel step
    damaged = bytearray(stream)
    damaged[5 * efm.FRAME_BYTES + 1] ^= 0x10
    _, search = decode_stream(code, damaged, 1)
    assert search.locked and search.missed == 0 and search.known, "sync with one bit error"

    # three broken syncs in a row drop the lock, two are bridged
    for count, locked in ((2, True), (3, False)):
        damaged = bytearray(stream)
        for frame in range(30, 30 + count):
            damaged[frame * efm.FRAME_BYTES + 3] ^= 0x22
        cut = (30 + count) * efm.FRAME_BYTES + 2
        _, search = decode_stream(code, damaged[:cut], 1)
        assert search.locked == locked, "%d missing syncs" % count


def check_erasure(code, rng):
    rows = sector_rows(rng, 0x3000)
    stream = bytearray(encode_sectors(code, [rows]))
    offset = 4 * efm.FRAME_BYTES + 4 + 2 * 20
    original = int.from_bytes(stream[offset:offset + 2], "big")
    while True:
        word = rng.getrandbits(16)
        if not code.valid(word) and (word ^ original) & 0x8008 == 0:
            break
    stream[offset:offset + 2] = word.to_bytes(2, "big")
    out, _ = decode_stream(code, stream)
    erased = [(frame, index) for frame, index, _, erasure in out if erasure]
    assert erased == [(4, 20)], "erasure position %s" % erased


def check_ied(rng):
    for _ in range(200):
        id_bytes = [rng.randrange(256) for _ in range(4)]
        word = id_bytes + gf256.ied(id_bytes)
        assert gf256.ied_good(word), "IED of a clean ID"
        position = rng.randrange(6)
        word[position] ^= rng.randrange(1, 256)
        assert not gf256.ied_good(word), "IED missed a byte error"


def check_pi(rng):
    for _ in range(20):
        row = gf256.pi_row([rng.randrange(256) for _ in range(gf256.PI_DATA)])
        running = gf256.PiSyndromes()
        for value in row:
            running.update(value)
        assert not running.error() and not any(gf256.syndromes(row, 10)), "PI row of a clean row"
        row[rng.randrange(182)] ^= rng.randrange(1, 256)
        running.clear()
        for value in row:
            running.update(value)
        assert running.value == gf256.syndromes(row, 10) and running.error(), "PI syndromes of a bad row"


def check_crc4():
    for opcode in range(16):
        nibbles = commands.packet(opcode, 0x5, 0xA3C)
        assert (commands.decode(nibbles)[0] == "bad") == (opcode not in (1, 2, 3, 4)), "opcode %x" % opcode
        for i in range(5):
            for bit in range(4):
                damaged = list(nibbles)
                damaged[i] ^= 1 << bit
                assert commands.crc4(damaged[:5]) != damaged[5], "CRC-4 missed a bit error"


def check_sector_control():
    buffer = framebuf.FrameBuffer()

    def data_id(number, good=True, erased=False):
        id_bytes = [0, (number >> 16) & 0xFF, (number >> 8) & 0xFF, number & 0xFF]
        word = id_bytes + gf256.ied(id_bytes)
        if not good:
            word[4] ^= 0x40
        buffer.id_check(0, word, erased)
        return buffer.target

    assert data_id(0x105, good=False) is None and data_id(0x105) is None and buffer.open is None, "waits for s = 0"
    assert data_id(0x110) == (0, 0, False) and buffer.blocks[0].state == framebuf.FILLING, "opens at s = 0"
    assert data_id(0x111) == (0, 1, False), "next sector"
    assert data_id(0x999, good=False) == (0, 2, True), "bad IED counted on"
    assert data_id(0x000, erased=True) == (0, 3, True), "erased ID of zeros counted on, not taken as sector 0"
    assert data_id(0x200) == (0, 0, False) and buffer.discarded_blocks == 1, "jump discards, block A reopens"

    buffer.last_position = 15
    assert data_id(0x210) == (1, 0, False) and buffer.completed_blocks == 1, "close after s = 15, PO row lost"
    assert buffer.blocks[0].state == framebuf.FULL and buffer.blocks[0].sequence == 1, "block A full"
    assert data_id(0x215) is None and buffer.discarded_blocks == 2, "jump discards, s != 0 waits"
    assert buffer.dropped_sectors == 0 and data_id(0x220) == (1, 0, False), "opens the empty block"
    buffer.last_position = 15
    assert data_id(0x221) is None and buffer.completed_blocks == 2, "second block complete"
    assert data_id(0x230) is None and buffer.dropped_sectors == 1, "no empty block at s = 0"
    assert data_id(0x231) is None and buffer.dropped_sectors == 2, "following sectors are dropped too"
    buffer.drained(0, 0)
    assert data_id(0x232) is None and buffer.dropped_sectors == 3, "dropping lasts until s = 0"
    assert data_id(0x240) == (0, 0, False) and buffer.dropped_sectors == 3, "opens again at s = 0"


def check_host_reset():
    buffer = framebuf.FrameBuffer()
    link = host.HostLink(buffer)
    for block in buffer.blocks:
        block.state = framebuf.FULL
        buffer.ready.append(block.ident)

    # row number and block_id of the next row packet
    def next_row(now):
        link.tick(now, 0, lambda: [0] * 8)
        first = link.rows[-1][1][0]
        return first >> 8, (first >> 2) & 1

    link.reset(0)
    assert list(buffer.ready) == [0, 1], "a FULL block that has sent no row stays FULL"
    assert next_row(1) == (0, 0), "row 0 of block A first after the release"
    link.reset(2)
    assert buffer.blocks[0].state == framebuf.EMPTY and list(buffer.ready) == [1], "the draining block is given up"
    now = 3
    for row in range(framebuf.BLOCK_ROWS):
        assert next_row(now) == (row, 1), "block B row %d" % row
        now = link.busy_until
    buffer.blocks[0].state = framebuf.FULL
    buffer.ready.append(0)
    link.reset(now - 1)
    assert buffer.blocks[1].state == framebuf.EMPTY and list(buffer.ready) == [0], "cut in row 207"
    assert next_row(now) == (0, 0), "the FULL block drains from row 0 after a cut in row 207"


def check_core(code, rng):
    """One block through the whole model: every row comes out as written."""
    sectors = [sector_rows(rng, 0x4000 + k) for k in range(17)]
    stream = encode_sectors(code, sectors)
    result = core.CoreModel(code).run([value for value in stream], [])
    assert len(result.rows) == framebuf.BLOCK_ROWS, "%d row packets" % len(result.rows)
    for _, packet in result.rows:
        r = packet[0] >> 8
        position, sector_row = (r // 12, r % 12) if r < 192 else (r - 192, 12)
        data = [byte for word in packet[6:] for byte in (word >> 8, word & 0xFF)]
        assert packet[0] & 0x0F == 0 and packet[1] == 0, "row %d flags" % r
        assert data == sectors[position][sector_row], "row %d data" % r


def check_row_packets():
    block = framebuf.Block(1)
    block.sequence = 3
    packet = host.row_packet(17, block, None)
    assert len(packet) == host.ROW_TRANSFERS and packet[0] == 0x113C and packet[1] == 0xFF00
    row = framebuf.Row(list(range(182)), [4, 9], 1, 0)
    packet = host.row_packet(17, block, row)
    assert packet[0] == 0x1135 and packet[1] == 0x0200 and packet[2] == 0x0409 and packet[3] == 0xFFFF
    assert packet[6] == 0x0001 and packet[96] == 0xB4B5
    event = {"address": 0x123456, "aux": 0x78, "aflags": 0x09}
    assert host.address_packet(event) == [0xFA09, 0x1234, 0x5678], "address packet"
    assert len(host.status_packet([0] * 8)) == host.STATUS_TRANSFERS, "status packet"
    assert len(host.address_packet(event)) == host.ADDRESS_TRANSFERS, "address packet length"
    words = row.words()
    assert len(words) == framebuf.ROW_WORDS and words[0] & 0xFF == 0 and (words[22] >> 48) & 0xFF == 2


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the code tables and the reference model.")
    parser.add_argument("--corrupt", action="store_true",
                        help="copy one main table entry over another before checking (must fail)")
    args = parser.parse_args()
    corrupt = args.corrupt or os.environ.get("EFMD_CORRUPT_TABLE") == "1"

    data = load_code(corrupt)
    code = efm.Code(data=data)
    rng = random.Random(SEED)
    checks = [
        ("tables", lambda: check_tables(data, code)),
        ("generated files", lambda: check_generated_files(data)),
        ("table file", lambda: check_table_file(data)),
        ("round trip", lambda: check_round_trip(code, rng)),
        ("sync search", lambda: check_sync_search(code, rng)),
        ("erasure", lambda: check_erasure(code, rng)),
        ("IED", lambda: check_ied(rng)),
        ("PI syndromes", lambda: check_pi(rng)),
        ("CRC-4", check_crc4),
        ("sector control", check_sector_control),
        ("host reset", check_host_reset),
        ("core model", lambda: check_core(code, rng)),
        ("row packets", check_row_packets),
    ]
    passed = 0
    failed = 0
    for name, check in checks:
        try:
            check()
            passed += 1
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error or type(error).__name__))
            if not isinstance(error, (AssertionError, ValueError)):
                traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
