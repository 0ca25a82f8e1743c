# Reference model arithmetic

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import redshank_model as model  # noqa: E402


# Plain GF(2^8) product, without the model's tables
def field_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left <<= 1
        if left & 0x100:
            left ^= 0x11D
        right >>= 1
    return product


def syndromes(codeword):
    values = []
    root = 1
    for _ in range(32):
        value = 0
        for symbol in codeword:
            value = field_multiply(value, root) ^ symbol
        values.append(value)
        root = field_multiply(root, 2)
    return values


def polynomial_remainder(value, divisor):
    while value.bit_length() >= divisor.bit_length():
        value ^= divisor << (value.bit_length() - divisor.bit_length())
    return value


def test_rs_codeword_has_zero_syndromes():
    generator = random.Random(1)
    for length in (216, 100, 12):
        data = [generator.randrange(256) for _ in range(length)]
        codeword = data + model.rs_parity(data)
        assert syndromes(codeword) == [0] * 32, "length %d" % length
    print("RS(248,216): full and shortened codewords have zero syndromes")


def test_rs_corrupted_codeword_is_detected():
    data = list(range(216))
    codeword = data + model.rs_parity(data)
    codeword[17] ^= 0x40
    assert syndromes(codeword) != [0] * 32


def test_hec_syndrome_is_zero():
    generator = random.Random(2)
    assert polynomial_remainder((1 << 63) | 1, 0x1539) == 0, "g(x) must divide x^63 + 1"
    for _ in range(200):
        word = model.with_hec(generator.getrandbits(64))
        assert polynomial_remainder(word >> 1, 0x1539) == 0
        assert bin(word).count("1") % 2 == 0
    print("HEC: 200 headers with zero syndrome and even parity")


def test_crc8_check_value():
    # Catalogue check value of CRC-8 (x^8 + x^2 + x + 1, initial 0, no reflection)
    assert model.crc8(int.from_bytes(b"123456789", "big"), 72) == 0xF4
    assert model.crc8(0, 24) == 0


def serial_scrambler(seed, length):
    state = [(seed >> bit) & 1 for bit in range(58)]
    bits = []
    for _ in range(length):
        output = state[57] ^ state[38]
        bits.append(output)
        state = [output] + state[:57]
    return bits


def test_scrambler_matches_serial_form():
    generator = random.Random(3)
    for seed in (0x3FFFFFF00000001, generator.getrandbits(58), 1):
        length = 777
        sequence = model.scrambler_sequence(seed, length)
        parallel = [(sequence >> (length - 1 - index)) & 1 for index in range(length)]
        assert parallel == serial_scrambler(seed, length), hex(seed)
    print("scrambler: 39-bit steps equal the bit-serial register")


def test_trailer_closes_the_data_part():
    generator = random.Random(4)
    for size in (37, 64, 5, 101):
        packet = model.Packet(0, 0, 0x123, bytes(generator.getrandbits(8) for _ in range(size)))
        packet.descriptor = 0
        frames, pad, _ = model.fragment(40, [packet])
        words = model.burst_data_words(5, 0, 1, [0] * 12, size, frames, pad)
        assert len(words) == 2 + 1 + 40 + 1
        expected = 0
        for word in words[:-1]:
            expected ^= word
        assert words[-1] == expected, "packet of %d bytes" % size


def test_burst_lands_at_its_start():
    run = model.Model(model.Timing("fast"))
    run.add(model.STIM_MAIN_RESET, 0, 20)
    run.add(model.STIM_DS_RESET, 0, 15)
    run.add(model.STIM_FRAME_SYNC, 122, 0)
    run.add(model.STIM_GRANT, 150, model.make_record(5, 0, 1000, 20))
    run.add(model.STIM_END, 2500)
    run.run(2501)
    outcome = run.outcome()
    assert outcome["hazards"] == []
    assert outcome["timeline"] == [(22, 0, model.XGS_PON)]

    # Reset ends at edge 22, so the sync at 122 is beat 20 and the frame's time is lane 60.
    # S = 60 + 1000 is lane 1 of the beat at 1059, whose beat cycle is 22 + 5 x 353.
    first = outcome["beats"][(0, 1059)]
    assert first["cycle"] == 22 + 5 * 353 + 8
    assert first["data"] == 0x0000AAAAAAAA
    assert outcome["figures"][0]["start"] == 1060

    # The coded region starts 12 lanes after S, at lane 1 of the beat at 1071.
    assert outcome["beats"][(0, 1071)]["first"] == 1
    assert outcome["enables"][0]["from"] == 1059 - 6
    print("burst at lane 1060 leaves the PHY port in cycle %d" % first["cycle"])


def test_optional_reports_keep_burst_order():
    # Corner "late" posts both reports, the second long after its burst. Corner "early" loses the first
    # burst to a reset and posts the second at once, which alone would rank it ahead of the first.
    def outcome(reports):
        status = {model.STATUS_REPLY: [], model.STATUS_REPORT: [], model.STATUS_ERROR: []}
        for number, release, cycle in reports:
            status[model.STATUS_REPORT].append({
                "key": ("report", number), "words": [model.STATUS_REPORT << 28 | number, release],
                "no_compare": set(), "bounds": set(), "cycle": cycle, "optional": False, "event": release,
            })
        return {"beats": {}, "enables": {}, "figures": {}, "status": status, "credits": {},
                "credit_list": [], "timeline": [], "hazards": [], "end": 5000}

    late = outcome([(1, 1000, 1900), (2, 1200, 2100)])
    early = outcome([(2, 1200, 1201)])
    merged = model.merge_outcomes([late, early], ["late", "early"])
    reports = merged["status"][model.STATUS_REPORT]
    assert [item["key"][1] for item in reports] == [1, 2]
    assert [item["optional"] for item in reports] == [True, False]

    # The file is sorted by cycle, so the cycles must keep that order too
    assert reports[0]["cycle"] <= reports[1]["cycle"]
    print("reports ranked by release: %s" % [item["key"][1] for item in reports])
