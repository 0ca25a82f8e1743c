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
        frames, pad, _ = model.fragment(40, [packet], model.XGS_PON)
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


def test_records_carry_their_epoch():
    # The same grant after each of two main resets starts both bursts at one line time
    run = model.Model(model.Timing("fast"))
    run.add(model.STIM_MAIN_RESET, 0, 20)
    run.add(model.STIM_DS_RESET, 0, 15)
    for reset in (0, 2600):
        if reset:
            run.add(model.STIM_MAIN_RESET, reset, 20)
        run.add(model.STIM_FRAME_SYNC, reset + 122, 0)
        run.add(model.STIM_GRANT, model.ds_cycle_at(reset + 200), model.make_record(5, 0, 1000, 20))
    run.add(model.STIM_END, 5200)
    run.run(5201)
    outcome = run.outcome()
    assert outcome["hazards"] == []
    assert outcome["timeline"] == [(22, 0, model.XGS_PON), (2622, 0, model.XGS_PON)]

    # Both enable records begin at line time 1053, and only the epoch field tells them apart
    merged = model.merge_outcomes([outcome], ["fast"])
    records = model.expectation_records(merged)
    enables = [(time, payload >> 40 & 0xFFFF) for _, _, time, kind, _, payload in records if kind == model.EXPECT_ENABLE]
    assert enables == [(1053, 0), (1053, 1)]
    print("burst enables (first line time, epoch): %s" % enables)

    # The beats of both bursts have the same line times, one set in each epoch
    beats = [(time, payload >> 70 & 0xFFFF) for _, _, time, kind, _, payload in records if kind == model.EXPECT_BEAT]
    first = [time for time, epoch in beats if epoch == 0]
    second = [time for time, epoch in beats if epoch == 1]
    assert first and first == second and len(beats) == 2 * len(first)
    print("beats: %d in each epoch, line times %d to %d" % (len(first), first[0], first[-1]))

    # Both burst reports name the same first line time, each with its own epoch in word 3
    reports = [(payload & 0xFFFFFF, payload >> 70 & 0xFFFF) for _, order, _, kind, _, payload in records
               if kind == model.EXPECT_STATUS and order[1] == model.STATUS_REPORT and order[3] == 3]
    assert reports == [(first[0], 0), (first[0], 1)]
    print("burst reports (first line time, epoch): %s" % reports)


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


# Read debt of the fragmenter, worked by hand from the XGEM frames rule
def queue_of(sizes, consumed=0):
    packets = []
    for index, size in enumerate(sizes):
        packet = model.Packet(index, 0, 0x100 + index, bytes((index + byte) & 0xFF for byte in range(size)))
        packet.descriptor = 0
        packets.append(packet)
    packets[0].consumed = consumed
    return packets


def layout(frames):
    # Data frames as ("data", payload words), idle frames as ("idle", whole words)
    shapes = []
    for frame in frames:
        words = -(-frame.length // 4)
        shapes.append(("idle", words + 2) if frame.port == 0xFFFF else ("data", words))
    return shapes


def test_one_byte_packets_carry_twelve_idle_words():
    # f = 1 and k = 1: d = 27 + 3 - 6 = 24 lanes, so 12 words of fill follow every frame
    frames, pad, finished = model.fragment(60, queue_of([1, 1, 1, 1]), model.G50_PON)
    assert layout(frames) == [("data", 1), ("idle", 12), ("data", 1), ("idle", 12), ("data", 1),
                              ("idle", 12), ("data", 1), ("idle", 12)]
    assert [frame.length for frame in frames[1::2]] == [40, 40, 40, 40]
    assert all(frame.last == 1 for frame in frames)
    assert len(finished) == 4 and not pad
    print("50G-PON, 1-byte packets: 3-word frames, each followed by a 12-word idle frame")


def test_44_byte_packets_carry_four_idle_words():
    # f = 11 across two buffer reads: d = 27 + 6 - 26 = 7 lanes, an idle frame of 4 words
    frames, pad, finished = model.fragment(100, queue_of([44] * 5), model.G50_PON)
    assert layout(frames)[:4] == [("data", 11), ("idle", 4), ("data", 11), ("idle", 4)]

    # The last packet's debt is dropped, because no packet is left: step 2 fills the 19 words left
    assert layout(frames)[8:] == [("data", 11), ("idle", 19)]
    assert [frame.length for frame in frames[1:8:2]] == [8, 8, 8, 8]
    assert len(finished) == 5 and not pad
    print("50G-PON, 44-byte packets: 13-word frames, each followed by a 4-word idle frame")


def test_debt_below_two_words_carries_over():
    # f = 13: d = 27 + 6 - 30 = 3 lanes stays, the next frame adds 3 more, and 3 words go after it. The
    # fifth packet finds 14 words and goes as a fragment of 48 bytes.
    frames, _, _ = model.fragment(80, queue_of([52] * 5), model.G50_PON)
    assert layout(frames) == [("data", 13), ("data", 13), ("idle", 3), ("data", 13), ("data", 13),
                              ("idle", 3), ("data", 12)]
    assert frames[-1].last == 0
    print("50G-PON, 52-byte packets: 3 idle words after every second frame")


def test_resumed_fragment_counts_its_word_position():
    # 28 bytes consumed: p = 7, so two payload words take two reads, d = 27 + 6 - 8 = 25, 13 words of fill.
    # The same words from p = 0 take one read, d = 22, 11 words.
    frames, _, _ = model.fragment(40, queue_of([36, 60], consumed=28), model.G50_PON)
    assert layout(frames)[:3] == [("data", 2), ("idle", 13), ("data", 15)]
    assert frames[0].offset == 28 and frames[0].payload == bytes(range(28, 36))
    frames, _, _ = model.fragment(40, queue_of([8, 60]), model.G50_PON)
    assert layout(frames)[:3] == [("data", 2), ("idle", 11), ("data", 15)]

    # A resumed fragment that fills the grant: 32 bytes consumed puts it at p = 0 of the next buffer word
    frames, _, _ = model.fragment(12, queue_of([100], consumed=32), model.G50_PON)
    assert layout(frames) == [("data", 10)]
    assert frames[0].last == 0 and frames[0].offset == 32
    print("50G-PON, resumed fragment at word 7: 13 idle words, against 11 at word 0")


def test_xgs_pon_sends_no_fill():
    # 3 + 3 + 13 words leave one, the pad word, and the fourth packet waits
    frames, pad, finished = model.fragment(20, queue_of([1, 1, 44, 1]), model.XGS_PON)
    assert layout(frames) == [("data", 1), ("data", 1), ("data", 11)]
    assert pad and len(finished) == 3
    frames, pad, _ = model.fragment(24, queue_of([1, 1, 44]), model.XGS_PON)
    assert layout(frames) == [("data", 1), ("data", 1), ("data", 11), ("idle", 5)]
    print("XGS-PON, 1- and 44-byte packets: frames back to back, idle only at the end")


def test_idle_frame_is_clipped_by_the_space_left():
    # 3 words go to the packet and 5 are left, fewer than the 12 words of debt: an idle frame of 5 words
    # takes them, and the second packet waits for a later burst
    packets = queue_of([1, 1])
    frames, pad, finished = model.fragment(8, packets, model.G50_PON)
    assert layout(frames) == [("data", 1), ("idle", 5)]
    assert frames[1].length == 12 and not pad
    assert finished == [packets[0]] and packets[1].consumed == 0

    # 2 words left: step 1 stops before the debt, and step 2 sends a 2-word idle frame
    frames, pad, finished = model.fragment(5, queue_of([1, 1]), model.G50_PON)
    assert layout(frames) == [("data", 1), ("idle", 2)]
    print("50G-PON, 8-word space: the 12-word debt is clipped to a 5-word idle frame")


def test_debt_idle_frame_leaves_one_or_two_words():
    # X = 16: 3 words of data and 12 of fill leave one word, the pad, while the second packet waits
    packets = queue_of([1, 1])
    frames, pad, finished = model.fragment(16, packets, model.G50_PON)
    assert layout(frames) == [("data", 1), ("idle", 12)]
    assert frames[1].length == 40 and pad and finished == [packets[0]]

    # With one packet, step 2 sends the 13 words left in one idle frame
    frames, pad, _ = model.fragment(16, queue_of([1]), model.G50_PON)
    assert layout(frames) == [("data", 1), ("idle", 13)]
    assert frames[1].length == 44 and not pad

    # X = 17 leaves 2 words, an idle frame with PLI 0
    frames, pad, _ = model.fragment(17, queue_of([1, 1]), model.G50_PON)
    assert layout(frames) == [("data", 1), ("idle", 12), ("idle", 2)]
    assert frames[2].length == 0 and not pad
    print("50G-PON, X of 16 and 17: pad word, 13-word idle frame, or 2-word idle frame after the fill")


def test_largest_debt_after_three_53_byte_frames():
    # Each 53-byte frame leaves 1 lane, and a 1-byte frame then adds 24: 27 lanes, 14 words with PLI 48
    frames, _, _ = model.fragment(80, queue_of([53, 53, 53, 1, 1]), model.G50_PON)
    assert layout(frames)[:6] == [("data", 14), ("data", 14), ("data", 14), ("data", 1), ("idle", 14), ("data", 1)]
    assert frames[4].length == 48
    print("50G-PON, 53, 53, 53, 1 and 1 bytes: 27 lanes of debt go as one 14-word idle frame")


def test_32_and_36_byte_packets_carry_five_and_six_idle_words():
    # 32 bytes: one read, d = 27 + 3 - 20 = 10. 36 bytes: two reads, d = 27 + 6 - 22 = 11.
    frames, _, _ = model.fragment(200, queue_of([32, 32, 36, 36, 32, 32]), model.G50_PON)
    shapes = layout(frames)
    assert shapes[:11] == [("data", 8), ("idle", 5), ("data", 8), ("idle", 5), ("data", 9), ("idle", 6),
                           ("data", 9), ("idle", 6), ("data", 8), ("idle", 5), ("data", 8)]
    assert [frame.length for frame in frames[1:10:2]] == [12, 12, 16, 16, 12]
    print("50G-PON, 32- and 36-byte packets: idle frames of PLI 12 and 16 between them")


# Packets at the ingress limit
def test_longest_packets_count_4096_words():
    run = model.Model(model.Timing("fast"))
    counts = []
    for index, size in enumerate((16380, 16381, 16382, 16383)):
        before = run.written[7]
        run._descriptor(0, model.Packet(index, 7, 0x107, bytes(size)))
        counts.append(run.written[7] - before)
    assert counts == [4095, 4096, 4096, 4096]
    print("words written for 16,380 to 16,383 bytes: %s" % counts)


def test_bad_command_beat_waits_behind_a_reply():
    # Nine reads fill the stalled status queue and the ninth waits, so the bad beat behind it is taken only
    # once the stream moves again, and its event then finds room
    run = model.Model(model.Timing("slow"))
    run.add(model.STIM_MAIN_RESET, 0, 20)
    run.add(model.STIM_DS_RESET, 0, 15)
    run.add(model.STIM_STATUS_READY, 30, 0)
    for tag in range(9):
        command = model.make_command(0x01, tag, model.REG_ONU_ID)
        run.add(model.STIM_INGRESS, 40, model.make_beat(command, 0xFF, 1, 15, 0))
    bad = model.make_command(0x02, 0x40, model.REG_ONU_ID, 0x155)
    run.add(model.STIM_INGRESS, 100, model.make_beat(bad, 0x7F, 1, 15, 0))
    run.add(model.STIM_STATUS_READY, 300, 1)
    run.add(model.STIM_END, 600)
    run.run(601)
    assert run.outcome()["hazards"] == []
    replies = [record for record in run.status_records if record.kind == model.STATUS_REPLY]
    events = [record for record in run.status_records if record.kind == model.STATUS_ERROR]
    assert len(replies) == 9 and len(events) == 1 and run.status_drops == 0
    assert events[0].posted > replies[-1].posted > 300
    assert run.registers[model.REG_ONU_ID] == 0
    print("ninth reply posted in cycle %d, error event 6 in cycle %d" % (replies[-1].posted, events[0].posted))


# Release of grants too small for their bursts
def small_grant_run(records):
    run = model.Model(model.Timing("fast"))
    run.add(model.STIM_MAIN_RESET, 0, 20)
    run.add(model.STIM_DS_RESET, 0, 15)
    run.add(model.STIM_FRAME_SYNC, 122, 0)
    for record in records:
        run.add(model.STIM_GRANT, 150, record)
    run.add(model.STIM_END, 3000)
    run.run(3001)
    outcome = run.outcome()
    assert outcome["hazards"] == []
    return run, outcome


def test_too_small_grant_is_not_the_burst_before():
    # X = max(0, 10 - 8) - 3 = -1, and its would-be burst of 32 lanes covers the next start
    run, outcome = small_grant_run([model.make_record(1, 0, 1000, 10), model.make_record(2, 0, 1012, 40)])
    assert [record.fate for record in run.records] == ["error 5", "sent"]
    assert list(outcome["figures"]) == [1]
    errors = [item["words"][0] for item in outcome["status"][model.STATUS_ERROR]]
    assert errors == [0x35000001]
    print("error events %s, burst of record 1 at lane %d" % (errors, outcome["figures"][1]["start"]))


def test_too_small_grant_inside_the_burst_before_overlaps():
    run, outcome = small_grant_run([model.make_record(1, 0, 1000, 40), model.make_record(2, 0, 1030, 5)])
    assert [record.fate for record in run.records] == ["sent", "error 7"]
    errors = [item["words"][0] for item in outcome["status"][model.STATUS_ERROR]]
    assert errors == [0x37000002]
    print("error events %s" % errors)


# LINE_TIME writes against allocations in flight
def test_line_time_write_waits_for_an_empty_pipeline():
    run = model.Model(model.Timing("fast"))
    run.add(model.STIM_MAIN_RESET, 0, 20)
    run.add(model.STIM_DS_RESET, 0, 15)
    run.add(model.STIM_FRAME_SYNC, 122, 0)
    run.add(model.STIM_GRANT, 150, model.make_record(1, 0, 1000, 40))
    for tag, cycle in ((1, 400), (2, 2500)):
        command = model.make_command(0x02, tag, model.REG_LINE_TIME, 5000)
        run.add(model.STIM_INGRESS, cycle, model.make_beat(command, 0xFF, 1, 15, 0))
    run.add(model.STIM_FRAME_SYNC, 2822, 1)
    run.add(model.STIM_END, 3000)
    run.run(3001)
    outcome = run.outcome()
    assert outcome["hazards"] == []
    statuses = [item["words"][0] >> 24 & 0xF for item in outcome["status"][model.STATUS_REPLY]]
    assert statuses == [2, 0]
    assert run.records[0].fate == "sent"
    assert outcome["timeline"][-1] == (2822, 5000, model.XGS_PON)
    print("reply statuses %s, preset applied at cycle %d" % (statuses, outcome["timeline"][-1][0]))


def test_burst_holds_the_pipeline_until_its_enable_ends():
    # XGS-PON with the reset lag of two beats: the enable ends 10 cycles after the last beat at the port
    def run_with(write_cycle):
        run = model.Model(model.Timing("fast"))
        run.add(model.STIM_MAIN_RESET, 0, 20)
        run.add(model.STIM_DS_RESET, 0, 15)
        run.add(model.STIM_FRAME_SYNC, 122, 0)
        run.add(model.STIM_GRANT, 150, model.make_record(5, 0, 1000, 20))
        if write_cycle is not None:
            command = model.make_command(0x02, 1, model.REG_LINE_TIME, 5000)
            run.add(model.STIM_INGRESS, write_cycle, model.make_beat(command, 0xFF, 1, 15, 0))
        run.add(model.STIM_END, 2500)
        run.run(2501)
        return run

    burst = run_with(None).bursts[0]
    port_end = burst.last_beat_cycle + model.PHY_LATENCY
    assert burst.enable[-1][1] == port_end + 10
    statuses = []
    for write_cycle in (port_end + 2, port_end + 12):
        outcome = run_with(write_cycle).outcome()
        statuses.append(outcome["status"][model.STATUS_REPLY][0]["words"][0] >> 24 & 0xF)
    assert statuses == [2, 0]
    print("last beat at the port in cycle %d, LINE_TIME writes 2 and 12 cycles later: statuses %s" % (port_end, statuses))


def test_packets_wait_behind_a_reply():
    # A data packet and a packet to a bad queue behind a read that waits for room for its reply are taken
    # only once the read has replied, so an allocation released meanwhile counts nothing and the event is kept
    run = model.Model(model.Timing("slow"))
    run.add(model.STIM_MAIN_RESET, 0, 20)
    run.add(model.STIM_DS_RESET, 0, 15)
    run.add(model.STIM_FRAME_SYNC, 32, 0)
    run.add(model.STIM_STATUS_READY, 40, 0)
    for tag in range(9):
        command = model.make_command(0x01, tag, model.REG_ONU_ID)
        run.add(model.STIM_INGRESS, 50, model.make_beat(command, 0xFF, 1, 15, 0))
    for beat in model.packet_beats(bytes(range(40)), 0, 0x100) + model.packet_beats(bytes(8), 9, 0x100):
        run.add(model.STIM_INGRESS, 120, beat)
    record = model.make_record(1024, 0, 300, 40, dbru=1)
    run.add(model.STIM_GRANT, model.ds_cycle_at(60), record)
    run.add(model.STIM_STATUS_READY, 1200, 1)
    run.add(model.STIM_END, 1400)
    run.run(1401)
    assert run.outcome()["hazards"] == []
    replies = [record for record in run.status_records if record.kind == model.STATUS_REPLY]
    events = [record for record in run.status_records if record.kind == model.STATUS_ERROR]
    burst = run.bursts[0]
    assert burst.release_cycle < replies[-1].posted and burst.occupancy == 0
    assert len(events) == 1 and events[0].posted > replies[-1].posted and run.status_drops == 1
    assert run.packets[0].descriptor > replies[-1].posted and run.written[0] == 10
    print("release in cycle %d with DBRu 0, ninth reply in cycle %d, error event 1 in cycle %d"
          % (burst.release_cycle, replies[-1].posted, events[0].posted))
