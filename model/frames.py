# Pixel port frame rules

from dataclasses import dataclass


@dataclass(frozen=True)
class Beat:
    user: bool
    last: bool
    tag: object = None


# Join two beat streams into frames of width x height groups by the rules
# of the specification (Frames), with both heads always present, as when
# both ports hold a beat. RULES is "3.2" for releases 3.2 and 4.1, or "3.1"
# for releases 1.0 to 4.0. Returns the frames as lists of tag pairs, the
# error count and the beats left in each stream.
def join_ports(source, prefiltered, width, height, rules="3.2"):
    streams = (source, prefiltered)
    heads = [0, 0]
    frames = []
    errors = 0
    behind = [False, False]
    held_last = [False, False]
    groups = width * height
    in_frame = False
    index = 0

    while heads[0] < len(source) and heads[1] < len(prefiltered):
        beats = [streams[port][heads[port]] for port in range(2)]
        user = [beat.user for beat in beats]
        last = [beat.last for beat in beats]

        # Rule 1, waiting for a start
        if not in_frame:
            drop = [False, False]
            for port in range(2):
                other = 1 - port
                if rules == "3.1":
                    drop[port] = not user[port]
                else:
                    drop[port] = not user[port] and (not user[other] or last[port] or behind[port])
            if any(drop):
                for port in range(2):
                    if drop[port]:
                        heads[port] += 1
                        errors += 1
                continue
            in_frame = True
            index = 0
            behind = [False, False]
            frames.append([])

        # Rule 2, the pair and its flags
        column = index % width
        stripe = index // width
        if (user[0] != (index == 0) or user[1] != (index == 0)
                or last[0] != (column == width - 1) or last[1] != (column == width - 1)):
            errors += 1
        frames[-1].append((beats[0].tag, beats[1].tag))

        # Rule 3, a lone tuser inside the frame
        hold = [False, False]
        for port in range(2):
            if index == 0 or not user[port] or user[1 - port]:
                continue
            if rules == "3.1":
                hold[port] = True
                continue
            window = stripe == height - 1 and column >= 2
            if stripe == 0 or (held_last[port] and not window):
                behind[port] = True
            else:
                hold[port] = True
        for port in range(2):
            if not hold[port]:
                heads[port] += 1

        # Rule 4, the frame's end
        if index == groups - 1:
            for port in range(2):
                behind[port] = behind[port] or (not last[port] and not hold[port])
            held_last = hold
            in_frame = False
        index += 1

    return frames, errors, [len(source) - heads[0], len(prefiltered) - heads[1]]


# Frames of one port, back to back, each beat tagged (port, frame, group)
def clean_frames(port, count, width, height):
    return [Beat(group == 0, group % width == width - 1, (port, frame, group))
            for frame in range(count) for group in range(width * height)]


# Source frame numbers of the frames that joined the matching groups of one
# source and one prefiltered frame, whole
def exact_frames(frames, width, height):
    exact = []
    for frame in frames:
        first = frame[0][0]
        if not isinstance(first, tuple) or len(frame) != width * height:
            continue
        number = first[1]
        if all(pair == ((0, number, group), (1, number, group)) for group, pair in enumerate(frame)):
            exact.append(number)
    return exact
