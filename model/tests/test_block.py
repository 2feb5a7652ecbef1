# Block model: burst control, registers and timing

import time

import pytest

from limpkin_model import Block, Tracker, frequency_from_estimate, pack_grant, pack_record, unpack_record
from limpkin_model import unpack_report
from limpkin_model.stimulus import add_burst, add_noise, burst_symbols, to_cycles
from scene import Scene, lane_samples

THRESHOLD = 0x0001
LOOP = 0x0002
PERM_LO = 0x0003
PERM_HI = 0x0004
PERM_APPLY = 0x0005
PERM_STATUS = 0x0006
TIMEBASE = 0x0007
DROPPED = 0x0008
QUEUE = 0x0009
REC_CMD = 0x0010
REC_STATUS = 0x0011
REC_DATA0 = 0x0012


def reports_of(block):
    return [unpack_report(word) for word in block.reports]


def test_register_reset_values_and_masks():
    block = Block(4)
    assert block.read_register(0x0000) == 0x4C4B4348
    assert block.read_register(THRESHOLD) == 10
    assert block.read_register(LOOP) == 0x27
    assert block.read_register(PERM_LO) == 0x76543210
    assert block.read_register(PERM_HI) == 0xFEDCBA98
    for address in (PERM_APPLY, PERM_STATUS, TIMEBASE, DROPPED, QUEUE, REC_CMD, REC_STATUS, 0x000A, 0x0016, 0xFFFF):
        assert block.read_register(address) == 0, hex(address)

    block.write_register(THRESHOLD, 0xFFFFFFFF)
    block.write_register(LOOP, 0x1234)
    block.write_register(0x0000, 0)
    block.write_register(REC_DATA0 + 3, 0xDEADBEEF)
    assert block.read_register(THRESHOLD) == 0x1F
    assert block.read_register(LOOP) == 0x34
    assert block.read_register(0x0000) == 0x4C4B4348
    assert block.read_register(REC_DATA0 + 3) == 0xDEADBEEF


def single_burst_scene(channel=6, onu=33, first=300, length=100, offset=0.004):
    scene = Scene(560)
    scene.burst(channel, first, length, offset=offset)
    scene.grant(pack_grant(channel, onu, first - 4, length), 100)
    scene.write(0, THRESHOLD, 12)
    return scene


# frame in which a write-back lands, after the last sample's frame
WRITEBACK_LANDS = {"1.0": 81, "1.1": 83}


@pytest.mark.parametrize("rules", ["1.0", "1.1"])
def test_single_burst_outputs_report_and_writeback(rules):
    channel, onu, first, length = 6, 33, 300, 100
    scene = single_burst_scene(channel, onu, first, length)
    block = Block(4, records=rules)
    block.preload_record(onu, pack_record(0, 0x123456, 512, 0))

    # 1.0 lands the write-back three frames after the last sample reaches the
    # tracker, 1.1 at the end of the frame of the release edge
    last = first + length - 1
    seen = {}

    def check(block, n):
        seen[n] = block.record(onu)

    scene.run(block, check=check)
    assert seen[last + WRITEBACK_LANDS[rules] - 1] == seen[0]
    assert seen[last + WRITEBACK_LANDS[rules]] != seen[0]

    reports = reports_of(block)
    assert len(reports) == 1
    report = reports[0]
    assert (report.channel, report.onu, report.status, report.frame) == (channel, onu, 0, first + 16)
    assert abs(report.freq - 0.004 * 65536) < 1400

    # one output per burst sample, slot 6 is lane 1 position 2
    outputs = block.eq_outputs
    assert [entry[0] for entry in outputs] == [4 * k + 2 + 320 for k in range(first, first + length)]
    assert all(entry[1] == 1 and entry[4] == channel and entry[6] == onu for entry in outputs)
    assert [entry[5] for entry in outputs] == [1] + [0] * (length - 1)

    # the same samples through a lone tracker
    samples = lane_samples(scene, channel)
    tracker = Tracker()
    expected = []
    for k in range(first, first + length):
        load = (0x123456, frequency_from_estimate(report.freq), 512) if k == first else None
        result = tracker.step(samples[k], True, k == first, load, 7, 2)
        expected.append((result.i, result.q))
    assert [(entry[2], entry[3]) for entry in outputs] == expected
    tracker.step((0, 0), False, False)

    record = unpack_record(block.record(onu))
    assert (record.freq, record.phase, record.gain, record.timing) == (tracker.freq, tracker.phase, 512, first + 16)


def test_full_datapath_output_cycles():
    # a tone through filter and FFT, with a burst granted on its channel
    frames = 420
    signal = [0j] * (8 * frames)
    add_burst(signal, 3, 150, burst_symbols(120), 60.0)
    add_noise(signal, 0.7)
    block = Block(4)
    block.write_register(THRESHOLD, 5)
    block.grant(pack_grant(3, 1, 150, 120), 10)
    block.run(to_cycles(signal))
    reports = reports_of(block)
    assert len(reports) == 1 and reports[0].status == 0
    best = reports[0].frame
    cycles = [entry[0] for entry in block.eq_outputs]
    assert cycles == [4 * k + 3 + 320 for k in range(best - 16, best - 16 + 120)]
    assert block.complete_before == 4 * (frames - 78) + 320


def test_late_missed_and_not_detected():
    scene = Scene(400)
    scene.grant(pack_grant(2, 10, 150, 40), 60)
    scene.grant(pack_grant(4, 11, 300, 40), 100)
    block = scene.run()
    reports = reports_of(block)
    assert [(r.channel, r.onu, r.status, r.frame) for r in reports] == [(2, 10, 2, 150), (4, 11, 3, 300)]
    assert [event[0] for event in block.report_events] == [61, 300 + 45]


def test_busy_acquisition_stage_misses_next_grant():
    scene = Scene(420)
    scene.burst(3, 200, 60)
    scene.burst(3, 244, 60)
    scene.grant(pack_grant(3, 1, 196, 40), 20)
    scene.grant(pack_grant(3, 2, 240, 60), 30)
    scene.write(0, THRESHOLD, 12)
    block = scene.run()
    reports = reports_of(block)

    # the first burst's takeover (acquisition frame 264) comes after the second window opens (248)
    assert [(r.onu, r.status) for r in reports] == [(2, 2), (1, 0)]
    assert [event[0] for event in block.report_events] == [240 + 8 + 14, 216 + 62]


def test_back_to_back_bursts_keep_their_state_apart():
    scene = Scene(700)
    scene.burst(8, 200, 120, offset=0.003)
    scene.burst(8, 350, 120, offset=-0.002)
    scene.grant(pack_grant(8, 5, 196, 120), 20)
    scene.grant(pack_grant(8, 6, 346, 120), 40)
    scene.write(0, THRESHOLD, 12)
    block = Block(4)
    block.preload_record(5, pack_record(0, 0, 256, 0))
    block.preload_record(6, pack_record(0, 0x800000, 300, 0))
    scene.run(block)
    reports = reports_of(block)
    assert [(r.onu, r.status, r.frame) for r in reports] == [(5, 0, 216), (6, 0, 366)]
    onus = [entry[6] for entry in block.eq_outputs]
    assert onus == [5] * 120 + [6] * 120
    assert unpack_record(block.record(5)).timing == 216
    assert unpack_record(block.record(6)).timing == 366
    assert unpack_record(block.record(6)).gain == 300


def test_takeover_before_writeback_is_missed():
    # the first burst's write-back lands in frame 319 + 81, the second takes over in 321 + 78
    scene = Scene(600)
    scene.burst(8, 200, 120)
    scene.burst(8, 321, 100)
    scene.grant(pack_grant(8, 5, 196, 120), 20)
    scene.grant(pack_grant(8, 6, 318, 100), 40)
    scene.write(0, THRESHOLD, 12)
    block = Block(4)
    block.preload_record(6, pack_record(1, 2, 3, 4))
    scene.run(block)
    reports = reports_of(block)
    assert [(r.onu, r.status, r.frame) for r in reports] == [(5, 0, 216), (6, 2, 318)]
    assert [event[0] for event in block.report_events] == [216 + 62, 321 + 78]
    assert all(entry[6] == 5 for entry in block.eq_outputs)
    assert block.record(6) == pack_record(1, 2, 3, 4)


def test_report_queue_drops_when_full():
    scene = Scene(200)
    for index in range(20):
        scene.grant(pack_grant(index % 16, index, 100 + index, 40), 50)
    block = Block(4)
    block.set_report_drain(0)
    scene.run(block)
    assert len(block.reports) == 16
    assert block.read_register(DROPPED) == 4
    assert [unpack_report(word).onu for word in block.reports] == list(range(16))


def test_queue_register_counts_waiting_grants():
    scene = Scene(60)
    scene.grant(pack_grant(1, 1, 1000, 40), 5)
    scene.grant(pack_grant(1, 2, 1100, 40), 5)
    scene.grant(pack_grant(1, 3, 1200, 40), 5)
    block = scene.run(until=5)
    assert block.read_register(QUEUE) == 0
    block.frame_bins(scene.frame_bins(5))
    assert block.read_register(QUEUE) == 3
    block.frame_bins(scene.frame_bins(6))
    assert block.read_register(QUEUE) == 2


def test_permutation_apply_moves_channel_to_new_slot():
    scene = Scene(560)
    table = list(range(16))
    table[0], table[5] = 5, 0
    low = sum(channel << (4 * i) for i, channel in enumerate(table[:8]))
    scene.write(10, PERM_LO, low)
    scene.write(10, PERM_APPLY, 1)
    scene.burst(5, 300, 50)
    scene.grant(pack_grant(5, 9, 296, 50), 120)
    scene.write(0, THRESHOLD, 12)
    statuses = {}

    def check(block, n):
        statuses[n] = block.read_register(PERM_STATUS)

    block = scene.run(check=check)

    # applied at frame 10 for data frame -1, tracker side from frame 77 on
    assert statuses[10] == 0b101
    assert statuses[76] == 0b101
    assert statuses[77] == 0b100
    outputs = block.eq_outputs
    assert len(outputs) == 50
    assert all(entry[1] == 0 and entry[4] == 5 for entry in outputs)
    assert outputs[0][0] == 4 * 300 + 0 + 320


def test_permutation_refusals():
    scene = Scene(400)
    scene.burst(2, 200, 80)
    scene.grant(pack_grant(2, 4, 196, 80), 20)
    scene.write(0, THRESHOLD, 12)

    # repeated channel
    scene.write(30, PERM_LO, 0x76543211)
    scene.write(30, PERM_APPLY, 1)

    # channel 2 busy with its grant
    scene.write(60, PERM_LO, 0x76543012)
    scene.write(60, PERM_APPLY, 1)
    statuses = {}

    def check(block, n):
        statuses[n] = block.read_register(PERM_STATUS)

    block = scene.run(check=check)
    assert statuses[30] == 0b010
    assert statuses[60] == 0b010
    assert len(block.eq_outputs) == 80
    assert all(entry[4] == 2 and entry[1] == 0 and (entry[0] - 320) % 4 == 2 for entry in block.eq_outputs)

    # idle again after the write-back, and a second apply waits for the tracker side
    block.write_register(PERM_LO, 0x76543012)
    block.write_register(PERM_APPLY, 1)
    assert block.read_register(PERM_STATUS) == 0b001
    block.frame_bins([(0, 0)] * 16)
    assert block.read_register(PERM_STATUS) == 0b101
    block.write_register(PERM_LO, 0x76543210)
    block.write_register(PERM_APPLY, 1)
    block.frame_bins([(0, 0)] * 16)
    assert block.read_register(PERM_STATUS) == 0b011


def test_record_commands_through_registers():
    block = Block(4)
    for index, word in enumerate((0x11111111, 0x22222222, 0x33333333, 0x44444444)):
        block.write_register(REC_DATA0 + index, word)
    block.write_register(REC_CMD, 0x100 | 77)
    assert block.read_register(REC_STATUS) == 0x01 | 0x04 | (77 << 8)
    block.frame_bins([(0, 0)] * 16)
    assert block.read_register(REC_STATUS) == 0x02 | 0x04 | (77 << 8)
    assert block.record(77) == 0x44444444333333332222222211111111

    for index in range(4):
        block.write_register(REC_DATA0 + index, 0)
    block.write_register(REC_CMD, 77)
    block.write_register(REC_CMD, 0x100 | 78)
    block.frame_bins([(0, 0)] * 16)
    assert block.read_register(REC_STATUS) == 0x02 | (77 << 8)
    assert [block.read_register(REC_DATA0 + index) for index in range(4)] == [
        0x11111111, 0x22222222, 0x33333333, 0x44444444]
    assert block.record(78) == 0


@pytest.mark.parametrize("rules", ["1.0", "1.1"])
def test_record_command_waits_for_live_onu(rules):
    scene = single_burst_scene(channel=6, onu=33, first=300, length=100)
    scene.write(370, REC_CMD, 33)
    status = {}

    def check(block, n):
        status[n] = block.read_register(REC_STATUS)

    block = Block(4, records=rules)
    block.preload_record(33, pack_record(0, 0, 256, 0))
    scene.run(block, check=check)

    # the burst holds its ONU until the write-back lands (1.0) or its release (1.1)
    landing = 399 + WRITEBACK_LANDS[rules]
    assert status[landing - 1] & 1 == 1
    assert status[landing] & 3 == 2
    words = [block.read_register(REC_DATA0 + index) for index in range(4)]
    assert sum(word << (32 * index) for index, word in enumerate(words)) == block.record(33)
    assert unpack_record(block.record(33)).timing == 316


def tracked_from(scene, channel, first, length, record, freq, kp=7, ki=2):
    """Outputs of a lone tracker that takes a burst over from a record."""
    samples = lane_samples(scene, channel)
    fields = unpack_record(record)
    tracker = Tracker()
    outputs = []
    for k in range(first, first + length):
        load = (fields.phase, frequency_from_estimate(freq), fields.gain) if k == first else None
        result = tracker.step(samples[k], True, k == first, load, kp, ki)
        outputs.append((result.i, result.q))
    tracker.step((0, 0), False, False)
    return outputs, pack_record(tracker.freq, tracker.phase, fields.gain, first + 16)


def outputs_of(block, onu):
    return [(entry[2], entry[3]) for entry in block.eq_outputs if entry[6] == onu]


def test_reload_waits_only_for_the_onu():
    # 1.0: ONU 6 follows ONU 5 on channel 8 and reloads at its detection event
    # (frame 388), before channel 8 has written ONU 5 back (frame 400)
    host = pack_record(0x1234, 0x6A0000, 280, 77)

    def scene_with(write):
        scene = Scene(640)
        scene.burst(8, 200, 120, offset=0.002)
        scene.burst(8, 352, 100, offset=-0.001)
        scene.grant(pack_grant(8, 5, 196, 120), 20)
        scene.grant(pack_grant(8, 6, 348, 100), 40)
        scene.write(0, THRESHOLD, 12)
        if write:
            for index in range(4):
                scene.write(392, REC_DATA0 + index, (host >> (32 * index)) & 0xFFFFFFFF)
            scene.write(392, REC_CMD, 0x100 | 6)
        return scene

    status = {}

    def check(block, n):
        status[n] = block.read_register(REC_STATUS)

    preload = pack_record(0, 0x200000, 300, 0)
    reference = Block(4, records="1.0")
    reference.preload_record(6, preload)
    scene_with(False).run(reference)
    block = Block(4, records="1.0")
    block.preload_record(6, preload)
    scene_with(True).run(block, check=check)

    # the burst keeps the record it reloaded, and the host write lands after its write-back
    assert [(r.onu, r.status) for r in reports_of(block)] == [(5, 0), (6, 0)]
    assert outputs_of(block, 6) == outputs_of(reference, 6)
    assert status[531] & 1 == 1
    assert status[532] & 3 == 2
    assert block.record(6) == host
    assert unpack_record(reference.record(6)).timing == 368


def test_record_data_held_while_command_busy():
    scene = single_burst_scene(channel=6, onu=33, first=300, length=100)
    first = pack_record(0x11, 0x222222, 333, 0x44)
    second = pack_record(0x55, 0x666666, 777, 0x88)
    for index in range(4):
        scene.write(350, REC_DATA0 + index, (first >> (32 * index)) & 0xFFFFFFFF)
    scene.write(350, REC_CMD, 0x100 | 33)
    for index in range(4):
        scene.write(360, REC_DATA0 + index, (second >> (32 * index)) & 0xFFFFFFFF)
    words = {}

    def check(block, n):
        words[n] = [block.read_register(REC_DATA0 + index) for index in range(4)]

    block = Block(4)
    block.preload_record(33, pack_record(0, 0, 256, 0))
    scene.run(block, check=check)
    assert sum(word << (32 * index) for index, word in enumerate(words[400])) == first
    assert block.read_register(REC_STATUS) == 0x06 | (33 << 8)
    assert block.record(33) == first


def test_stale_burst_is_never_written_back():
    # ONU 7 on channel 2 and, overlapping it, channel 9; channel 9 ends last
    scene = Scene(640)
    scene.burst(2, 200, 200, offset=0.003)
    scene.burst(9, 300, 150, offset=-0.002)
    scene.grant(pack_grant(2, 7, 196, 200), 20)
    scene.grant(pack_grant(9, 7, 296, 150), 40)
    scene.write(0, THRESHOLD, 12)

    # a record read once channel 2 has written back, while channel 9 still tracks
    scene.write(490, REC_CMD, 7)
    status = {}

    def check(block, n):
        status[n] = block.read_register(REC_STATUS)

    block = Block(4)
    preload = pack_record(0, 0x400000, 256, 0)
    block.preload_record(7, preload)
    scene.run(block, check=check)
    reports = reports_of(block)
    assert [(r.channel, r.status) for r in reports] == [(2, 0), (9, 1)]

    # channel 9 read the record at its deadline, before channel 2's write-back
    expected, _ = tracked_from(scene, 9, 300, 150, preload, reports[1].freq)
    assert [(entry[2], entry[3]) for entry in block.eq_outputs if entry[4] == 9] == expected

    # the final record is channel 2's, and the stale burst owns nothing
    _, written = tracked_from(scene, 2, 200, 200, preload, reports[0].freq)
    assert block.record(7) == written
    assert status[490] & 3 == 2
    words = [block.read_register(REC_DATA0 + index) for index in range(4)]
    assert sum(word << (32 * index) for index, word in enumerate(words)) == written


def takeover_scene(gap, read_at=None):
    # ONU 5 on channel 8 ends in tracker frame 319 and writes back in frame 400
    scene = Scene(600)
    scene.burst(8, 200, 120)
    scene.burst(8, 320 + gap, 100)
    scene.grant(pack_grant(8, 5, 196, 120), 20)
    scene.grant(pack_grant(8, 6, 316 + gap, 100), 40)
    scene.write(0, THRESHOLD, 12)
    if read_at is not None:
        scene.write(read_at, REC_CMD, 6)
    return scene


def test_takeover_needs_the_write_back_landed():
    status = {}

    def check(block, n):
        status[n] = block.read_register(REC_STATUS)

    # 1.0, gap of 2: takeover in frame 400, the frame of the write-back
    block = Block(4, records="1.0")
    block.preload_record(6, pack_record(1, 2, 3, 4))
    takeover_scene(2, read_at=380).run(block, check=check)
    reports = reports_of(block)
    assert [(r.onu, r.status, r.frame) for r in reports] == [(5, 0, 216), (6, 2, 318)]
    assert [event[0] for event in block.report_events] == [216 + 62, 400]
    assert all(entry[6] == 5 for entry in block.eq_outputs)
    assert block.record(6) == pack_record(1, 2, 3, 4)

    # ONU 6 reloaded at its detection (frame 359) and is released by the missed takeover
    assert status[400] & 1 == 1
    assert status[401] & 3 == 2

    # gap of 3: takeover in frame 401
    block = Block(4, records="1.0")
    block.preload_record(6, pack_record(1, 2, 3, 4))
    takeover_scene(3).run(block)
    assert [(r.onu, r.status) for r in reports_of(block)] == [(5, 0), (6, 0)]
    assert sum(1 for entry in block.eq_outputs if entry[6] == 6) == 100


def deadline_scene(gap):
    # ONU 7 on channel 3 ends in tracker frame 319, its write-back lands in frame 400
    scene = Scene(560)
    scene.burst(3, 200, 120, offset=0.002)
    scene.burst(9, 319 + gap, 60, offset=-0.003)
    scene.grant(pack_grant(3, 7, 196, 120), 20)
    scene.grant(pack_grant(9, 7, 315 + gap, 60), 40)
    scene.write(0, THRESHOLD, 12)
    return scene


def test_reload_deadline():
    # 1.0 rules; the 1.1 gap table is in test_records
    preload = pack_record(0, 0x300000, 260, 0)
    for gap, status in ((10, 1), (14, 1), (15, 0)):
        scene = deadline_scene(gap)
        block = Block(4, records="1.0")
        block.preload_record(7, preload)
        scene.run(block)
        reports = reports_of(block)
        assert [(r.channel, r.status) for r in reports] == [(3, 0), (9, status)], gap

        # the deadline is frame first + 67, checked before that frame's write-backs land
        _, written = tracked_from(scene, 3, 200, 120, preload, reports[0].freq)
        start = preload if status else written
        expected, after = tracked_from(scene, 9, 319 + gap, 60, start, reports[1].freq)
        assert [(entry[2], entry[3]) for entry in block.eq_outputs if entry[4] == 9] == expected, gap
        assert block.record(7) == (written if status else after), gap


@pytest.mark.parametrize("rules", ["1.0", "1.1"])
def test_reset_writes_records_whole_or_not_at_all(rules):
    preload = pack_record(0, 0, 256, 0)
    records = []
    landing = 399 + WRITEBACK_LANDS[rules]
    for frames in (landing, landing + 1):
        block = Block(4, records=rules)
        block.preload_record(33, preload)
        single_burst_scene().run(block, until=frames)
        block.reset()
        records.append(block.record(33))

    # the write-back lands whole in its frame
    assert records[0] == preload
    assert unpack_record(records[1]).timing == 316 and unpack_record(records[1]).gain == 256

    # a reload before the reset owns nothing after it
    block = Block(4, records=rules)
    block.preload_record(33, preload)
    single_burst_scene().run(block, until=360)
    block.reset()
    block.write_register(REC_CMD, 33)
    block.frame_bins([(0, 0)] * 16)
    assert block.read_register(REC_STATUS) == 0x02 | (33 << 8)


def test_reset_keeps_records_only():
    scene = single_burst_scene()
    block = Block(4)
    block.preload_record(33, pack_record(0, 0, 256, 0))
    scene.run(block)
    record = block.record(33)
    block.write_register(THRESHOLD, 3)
    block.grant(pack_grant(1, 1, 2000, 40), block.frame_number)
    block.reset()
    assert block.record(33) == record
    assert block.read_register(THRESHOLD) == 10
    assert block.read_register(TIMEBASE) == 0
    assert block.eq_outputs == [] and block.reports == []
    assert len(block.epochs) == 1 and len(block.epochs[0]["eq_outputs"]) == 100


def test_twenty_thousand_cycles_run_quickly():
    frames = 5000
    signal = [0j] * (8 * frames)
    block = Block(4)
    block.write_register(THRESHOLD, 5)
    grants = []
    for channel in range(16):
        block.preload_record(channel, pack_record(0, 0, 256, 0))
        start = 200 + 3 * channel
        while start + 250 < frames:
            add_burst(signal, channel, start, burst_symbols(150, seed=start), 20.0, offset=0.001 * channel)
            grants.append((start - 150, pack_grant(channel, channel, start, 150)))
            start += 150 + 48
    add_noise(signal, 1.0)
    cycles = to_cycles(signal)
    for arrival, word in sorted(grants):
        block.grant(word, arrival)
    began = time.time()
    block.run(cycles)
    elapsed = time.time() - began
    statuses = [unpack_report(word).status for word in block.reports]
    print(f"20000 cycles in {elapsed:.2f} s, {len(block.eq_outputs)} outputs, {len(block.reports)} reports, "
          f"{statuses.count(0)} detected")
    assert block.frame_number == frames
    assert len(block.reports) == len(grants)
    assert statuses.count(0) > len(grants) // 2
    assert len(block.eq_outputs) == 150 * statuses.count(0)
    assert elapsed < 30.0
