# Record hand-over between channels, release 1.1 rules

import pytest

from limpkin_model import Block, pack_grant, pack_record, unpack_record
from scene import Scene
from test_block import (PERM_APPLY, PERM_HI, PERM_LO, REC_CMD, REC_DATA0, REC_STATUS, THRESHOLD, outputs_of,
                        reports_of, takeover_scene, tracked_from)

PRELOAD = pack_record(0, 0x300000, 260, 0)
HOST = pack_record(0x1234, 0x6A0000, 280, 77)

# ONU 7 on channel 3 (lane 0, position 3) from frame 200 to 319
FIRST_A = 200
LENGTH_A = 120
LAST_A = FIRST_A + LENGTH_A - 1
RELEASE_FRAME_A = LAST_A + 83


def handover_scene(channel, gap, length=60, frames=600, channel_a=3):
    """ONU 7 on channel_a, then on channel with its first sample gap frames after the last."""
    scene = Scene(frames)
    scene.burst(channel_a, FIRST_A, LENGTH_A, offset=0.002)
    scene.burst(channel, LAST_A + gap, length, offset=-0.003)
    scene.grant(pack_grant(channel_a, 7, FIRST_A - 4, LENGTH_A), 20)
    scene.grant(pack_grant(channel, 7, LAST_A + gap - 4, length), 40)
    scene.write(0, THRESHOLD, 12)
    return scene


def command(scene, frame, onu, value=None):
    """A record command written before frame: a read, or a write of value."""
    if value is None:
        scene.write(frame, REC_CMD, onu)
        return
    for index in range(4):
        scene.write(frame, REC_DATA0 + index, (value >> (32 * index)) & 0xFFFFFFFF)
    scene.write(frame, REC_CMD, 0x100 | onu)


def run(scene, status=None):
    block = Block(4)
    block.preload_record(7, PRELOAD)

    def check(block, n):
        status[n] = block.read_register(REC_STATUS)

    scene.run(block, check=None if status is None else check)
    return block


def record_data(block):
    return sum(block.read_register(REC_DATA0 + index) << (32 * index) for index in range(4))


@pytest.mark.parametrize("channel", [8, 9, 10, 11, 0, 5])
@pytest.mark.parametrize("gap, status", [(12, 1), (15, 1), (16, 0), (20, 0)])
def test_gap_table(channel, gap, status):
    # channels 8 to 11 take every position, 0 and 5 share channel 3's lane
    # (positions 0 and 1); at gap 16 on position 0 the deadline is the
    # release edge itself, and the release comes first
    scene = handover_scene(channel, gap)
    block = run(scene)
    reports = reports_of(block)
    assert [(r.channel, r.status) for r in reports] == [(3, 0), (channel, status)]

    _, written = tracked_from(scene, 3, FIRST_A, LENGTH_A, PRELOAD, reports[0].freq)
    start = PRELOAD if status else written
    expected, after = tracked_from(scene, channel, LAST_A + gap, 60, start, reports[1].freq)
    assert outputs_of(block, 7)[LENGTH_A:] == expected
    assert block.record(7) == (written if status else after)


def test_gap_table_read_while_both_wait():
    # a read accepted while channel 3 holds the record: at gap 16 the burst on
    # channel 8 is detected before the release and holds the record next, so
    # the read returns its state; at gap 15 it is stale and the read returns
    # channel 3's state at its release
    for gap, status, busy_until in ((15, 1, RELEASE_FRAME_A), (16, 0, LAST_A + 16 + 59 + 83)):
        scene = handover_scene(8, gap)
        command(scene, 300, 7)
        status_seen = {}
        block = run(scene, status_seen)
        reports = reports_of(block)
        assert [r.status for r in reports] == [0, status], gap
        assert status_seen[busy_until - 1] & 3 == 1, gap
        assert status_seen[busy_until] & 3 == 2, gap
        _, written = tracked_from(scene, 3, FIRST_A, LENGTH_A, PRELOAD, reports[0].freq)
        assert record_data(block) == (written if status else block.record(7)), gap
        assert block.record(7) != PRELOAD


def test_read_after_release_returns_first_state():
    # channel 8's burst is detected after channel 3's release: the read claims
    # the ONU at the release, returns channel 3's state, and channel 8 starts
    # fresh from it
    gap = 60
    scene = handover_scene(8, gap)
    command(scene, 300, 7)
    status_seen = {}
    block = run(scene, status_seen)
    reports = reports_of(block)
    assert [r.status for r in reports] == [0, 0]

    # channel 8's window is armed, so the read runs once no earlier detection can come
    done = min(n for n, value in status_seen.items() if value & 3 == 2)
    assert RELEASE_FRAME_A <= done <= RELEASE_FRAME_A + 4
    _, written = tracked_from(scene, 3, FIRST_A, LENGTH_A, PRELOAD, reports[0].freq)
    assert record_data(block) == written
    expected, after = tracked_from(scene, 8, LAST_A + gap, 60, written, reports[1].freq)
    assert outputs_of(block, 7)[LENGTH_A:] == expected
    assert block.record(7) == after


def lone_burst_scene():
    # ONU 7 alone on channel 6 (position 2), first sample in frame 300,
    # detection frame 316: pending from edge 4 * 316 + 2 + 88, which is the
    # second edge of frame 337
    scene = Scene(560)
    scene.burst(6, 300, 100, offset=0.001)
    scene.grant(pack_grant(6, 7, 296, 100), 100)
    scene.write(0, THRESHOLD, 12)
    return scene


def test_write_claims_before_detection():
    # accepted before frame 337, the write claims the ONU at the frame's first
    # edge and the burst starts from the host's data
    scene = lone_burst_scene()
    command(scene, 337, 7, HOST)
    block = run(scene)
    report = reports_of(block)[0]
    assert report.status == 0
    expected, after = tracked_from(scene, 6, 300, 100, HOST, report.freq)
    assert outputs_of(block, 7) == expected
    assert block.record(7) == after


def test_write_after_detection_waits_for_release():
    # accepted one frame later the burst is pending: it starts from the
    # preload, and the write replaces its state at its release (frame 399 + 83)
    scene = lone_burst_scene()
    command(scene, 338, 7, HOST)
    status_seen = {}
    block = run(scene, status_seen)
    report = reports_of(block)[0]
    assert report.status == 0
    expected, _ = tracked_from(scene, 6, 300, 100, PRELOAD, report.freq)
    assert outputs_of(block, 7) == expected
    assert status_seen[481] & 3 == 1
    assert status_seen[482] & 3 == 2
    assert block.record(7) == HOST


def equal_deadline_scene(table=None):
    # ONU 9 on channels 2 and 10 with the same first frame: with the identity
    # table both are on position 2, channel 2 on lane 0 and channel 10 on lane 2
    scene = Scene(560)
    scene.burst(2, 300, 80, offset=0.002)
    scene.burst(10, 300, 80, offset=-0.002)
    scene.grant(pack_grant(2, 9, 296, 80), 100)
    scene.grant(pack_grant(10, 9, 296, 80), 101)
    scene.write(0, THRESHOLD, 12)
    if table is not None:
        low = sum(channel << (4 * slot) for slot, channel in enumerate(table[:8]))
        high = sum(channel << (4 * slot) for slot, channel in enumerate(table[8:]))
        scene.write(10, PERM_LO, low)
        scene.write(10, PERM_HI, high)
        scene.write(10, PERM_APPLY, 1)
    return scene


@pytest.mark.parametrize("swapped", [False, True])
def test_overlapping_bursts_start_fresh_at_most_once(swapped):
    # Which of two overlapping bursts starts fresh is not defined, so only one
    # fresh burst and no write-back of the stale one are checked. Swapping
    # slots 2 and 10 puts channel 10 on lane 0.
    table = list(range(16))
    if swapped:
        table[2], table[10] = 10, 2
    scene = equal_deadline_scene(table if swapped else None)
    block = Block(4)
    block.preload_record(9, PRELOAD)
    scene.run(block)
    statuses = {r.channel: r.status for r in reports_of(block)}
    assert sorted(statuses) == [2, 10]
    assert sorted(statuses.values()) == [0, 1]
    fresh = min(statuses, key=statuses.get)
    lanes = {entry[4]: entry[1] for entry in block.eq_outputs}
    assert {lanes[2], lanes[10]} == {0, 2}

    # the stale burst is never written back
    report = {r.channel: r for r in reports_of(block)}[fresh]
    _, written = tracked_from(scene, fresh, 300, 80, PRELOAD, report.freq)
    assert block.record(9) == written


def test_takeover_needs_the_release_frame_past():
    # ONU 5 on channel 8 ends in frame 319 and writes back in frame 402; the
    # next burst on channel 8 takes over in frame first + 78
    for gap, status in ((4, 2), (5, 0)):
        block = Block(4)
        block.preload_record(6, pack_record(1, 2, 3, 4))
        takeover_scene(gap).run(block)
        assert [(r.onu, r.status) for r in reports_of(block)] == [(5, 0), (6, status)], gap


def test_stale_burst_holds_nothing():
    # channel 9 at gap 10 is stale; a read accepted during it claims the ONU
    # at channel 3's release, not at channel 9's
    scene = handover_scene(9, 10)
    command(scene, 300, 7)
    status_seen = {}
    block = run(scene, status_seen)
    assert [r.status for r in reports_of(block)] == [0, 1]
    assert status_seen[RELEASE_FRAME_A - 1] & 3 == 1
    assert status_seen[RELEASE_FRAME_A] & 3 == 2
    assert unpack_record(block.record(7)).timing == FIRST_A + 16


@pytest.mark.parametrize("channel, gap", [(8, 45), (8, 46), (8, 47), (9, 46), (10, 46), (11, 45), (11, 46)])
def test_read_follows_detection_against_release(channel, gap):
    # A read accepted while channel 3 holds the record returns the state of
    # the burst on channel (position k) if its detection edge
    # 4 (first + 16) + k + 88 is no later than the release edge 4 last + 337,
    # that is 4 gap + k <= 185, and channel 3's state otherwise
    position = channel % 4
    scene = handover_scene(channel, gap, frames=680)
    command(scene, 300, 7)
    block = run(scene)
    reports = reports_of(block)
    assert [r.status for r in reports] == [0, 0]
    _, written = tracked_from(scene, 3, FIRST_A, LENGTH_A, PRELOAD, reports[0].freq)
    _, after = tracked_from(scene, channel, LAST_A + gap, 60, written, reports[1].freq)
    assert block.record(7) == after
    expected = after if 4 * gap + position <= 185 else written
    assert record_data(block) == expected


@pytest.mark.parametrize("gap, status", [(5, 2), (10, 1), (12, 1), (15, 1), (16, 0)])
def test_one_channel_guard_error(gap, status):
    # ONU 7 twice on channel 3: within 15 frames the later burst reports 1 and
    # starts from the earlier burst's state, which the slot writes back before
    # it reads; at 5 frames the write-back is not done at the takeover
    scene = handover_scene(3, gap)
    block = run(scene)
    reports = reports_of(block)
    assert [(r.channel, r.status) for r in reports] == [(3, 0), (3, status)]
    _, written = tracked_from(scene, 3, FIRST_A, LENGTH_A, PRELOAD, reports[0].freq)
    if status == 2:
        assert len(outputs_of(block, 7)) == LENGTH_A
        assert block.record(7) == written
        return
    expected, after = tracked_from(scene, 3, LAST_A + gap, 60, written, reports[1].freq)
    assert outputs_of(block, 7)[LENGTH_A:] == expected
    assert block.record(7) == (written if status else after)


def test_command_waits_through_a_chain():
    # ONU 7 on channels 3, 8 and 13, each burst detected before the release of
    # the one before (gaps 20 and 30): a read accepted while channel 3 holds
    # the record is served after the last release and returns its state
    scene = Scene(720)
    chain = [(3, FIRST_A, LENGTH_A), (8, LAST_A + 20, 60), (13, LAST_A + 20 + 59 + 30, 60)]
    for index, (channel, first, length) in enumerate(chain):
        scene.burst(channel, first, length, offset=0.001 * (index - 1))
        scene.grant(pack_grant(channel, 7, first - 4, length), 20 + index)
    scene.write(0, THRESHOLD, 12)
    command(scene, 300, 7)
    status_seen = {}
    block = run(scene, status_seen)
    reports = reports_of(block)
    assert [(r.channel, r.status) for r in reports] == [(3, 0), (8, 0), (13, 0)]
    state = PRELOAD
    for (channel, first, length), report in zip(chain, reports):
        _, state = tracked_from(scene, channel, first, length, state, report.freq)
    last_release = chain[-1][1] + chain[-1][2] - 1 + 83
    assert status_seen[last_release - 1] & 3 == 1
    assert status_seen[last_release] & 3 == 2
    assert record_data(block) == state == block.record(7)


def test_missed_takeover_holds_until_takeover():
    # ONU 6 on channel 8 at gap 4 is decided fresh and missed at its takeover
    # (edge 4 * 324 + 314, the second edge of frame 401). A read accepted after
    # its deadline claims the ONU at that edge and returns the record, which
    # the missed burst never writes.
    status_seen = {}
    block = Block(4)
    block.preload_record(6, PRELOAD)

    def check(block, n):
        status_seen[n] = block.read_register(REC_STATUS)

    takeover_scene(4, read_at=395).run(block, check=check)
    assert [(r.onu, r.status) for r in reports_of(block)] == [(5, 0), (6, 2)]
    assert status_seen[400] & 3 == 1
    assert status_seen[401] & 3 == 2
    assert record_data(block) == PRELOAD == block.record(6)
