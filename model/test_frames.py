# Frame rules self-test

import pytest

from frames import Beat, clean_frames, exact_frames, join_ports

FRAMES = 5


# Every single fault on one port in one frame: a beat lost, a beat added
# with each of the four flag values, tuser or tlast flipped, the first beat
# sent twice
def single_faults(width, height, fault_frame):
    groups = width * height
    start = fault_frame * groups
    for position in range(groups + 1):
        if position < groups:
            yield f"lost {position}", lambda beats, at=start + position: beats[:at] + beats[at + 1:]
            for flag in ("user", "last"):
                def flip(beats, at=start + position, flag=flag):
                    beat = beats[at]
                    changed = Beat(not beat.user, beat.last, beat.tag) if flag == "user" else Beat(beat.user, not beat.last, beat.tag)
                    return beats[:at] + [changed] + beats[at + 1:]
                yield f"{flag} flipped {position}", flip
        for user in (False, True):
            for last in (False, True):
                added = Beat(user, last, "added")
                yield f"added {position} user {user} last {last}", \
                    lambda beats, at=start + position, added=added: beats[:at] + [added] + beats[at:]
    yield "first twice", lambda beats: beats[:start] + [beats[start]] + beats[start:]


@pytest.mark.parametrize("width, height", [(16, 2), (18, 3)])
@pytest.mark.parametrize("fault_frame", [0, 1, 2])
@pytest.mark.parametrize("port", [0, 1])
def test_one_fault_costs_at_most_two_frames(width, height, fault_frame, port):
    for name, fault in single_faults(width, height, fault_frame):
        streams = [clean_frames(0, FRAMES, width, height), clean_frames(1, FRAMES, width, height)]
        streams[port] = fault(streams[port])
        frames, _, left = join_ports(*streams, width, height)
        exact = exact_frames(frames, width, height)
        assert all(number in exact for number in range(fault_frame + 2, FRAMES)), (name, exact)
        assert left == [0, 0], (name, left)


def test_frame_cut_short_after_the_first_stripe():
    width, height = 24, 6
    for cut in range(width, width * height):
        source = clean_frames(0, FRAMES, width, height)
        source = source[:width * height + cut] + source[2 * width * height:]
        frames, errors, left = join_ports(source, clean_frames(1, FRAMES, width, height), width, height)
        assert exact_frames(frames, width, height) == [0, 2, 3, 4], cut
        assert errors == width * height - cut
        assert left == [0, 0]


def test_lost_first_source_beat_of_32_by_16():
    width, height = 32, 16
    source = clean_frames(0, 4, width, height)[1:]
    frames, errors, left = join_ports(source, clean_frames(1, 4, width, height), width, height)
    assert exact_frames(frames, width, height) == [1, 2, 3]
    assert errors == 33
    assert left == [0, 0]


def test_stray_tuser_on_group_289_of_32_by_16():
    width, height = 32, 16
    source = clean_frames(0, 5, width, height)
    beat = source[289]
    source[289] = Beat(True, beat.last, beat.tag)
    frames, _, left = join_ports(source, clean_frames(1, 5, width, height), width, height)
    assert exact_frames(frames, width, height) == [2, 3, 4]
    assert left == [0, 0]


# Release 3.1's rules leave the ports a frame apart after the same faults
def test_release_3_1_rules_stay_apart():
    width, height = 32, 16
    source = clean_frames(0, 4, width, height)[1:]
    frames, _, left = join_ports(source, clean_frames(1, 4, width, height), width, height, rules="3.1")
    assert exact_frames(frames, width, height) == []
    assert left[1] > 0
    source = clean_frames(0, 5, width, height)
    beat = source[289]
    source[289] = Beat(True, beat.last, beat.tag)
    frames, _, left = join_ports(source, clean_frames(1, 5, width, height), width, height, rules="3.1")
    assert exact_frames(frames, width, height) == []
    assert left[0] > 0
