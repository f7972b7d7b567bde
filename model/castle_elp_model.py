#!/usr/bin/env python3
import argparse
import os
import random
import zlib

NUM_CLASSES = 4
PAYLOAD_BYTES = 112
PAYLOAD_WORDS = 14
DOWN_BYTES = 32
WINDOW = 64
LEAD = 32

TYPE_IDLE = 0
TYPE_ETHERNET = 1
TYPE_VIDEO = 2

MSG_ACK = 1
MSG_NACK = 2
MSG_CONFIG = 3
MSG_CONTAINER = 4


# CONTAINER FORMAT

def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def word_bytes(word):
    return [(word >> (8 * i)) & 0xFF for i in range(8)]


def bytes_word(data):
    word = 0
    for i, value in enumerate(data):
        word |= value << (8 * i)
    return word


def header_word(kind, replay=0, first=0, last=0, cls=0, count=0, rev_ack=0, rev_nack=0, rev_nack_seq=0):
    word = kind << 60
    word |= replay << 59
    word |= first << 58
    word |= last << 57
    word |= cls << 54
    word |= count << 47
    word |= rev_ack << 39
    word |= rev_nack << 38
    word |= (rev_nack_seq if rev_nack else 0) << 30
    return word


def decode_header(word):
    return {
        "type": (word >> 60) & 0xF,
        "replay": (word >> 59) & 1,
        "first": (word >> 58) & 1,
        "last": (word >> 57) & 1,
        "class": (word >> 54) & 7,
        "count": (word >> 47) & 0x7F,
        "rev_ack": (word >> 39) & 0xFF,
        "rev_nack": (word >> 38) & 1,
        "rev_nack_seq": (word >> 30) & 0xFF,
        "zero": word & 0x3FFFFFFF,
    }


def container_crc(words, seq):
    data = []
    for word in words[:15]:
        data += word_bytes(word)
    data += word_bytes(seq << 56)[4:8]
    return crc32(data)


def seal(words, seq):
    """Return the 16-word container with word 15 filled in."""
    body = list(words[:15])
    return body + [(seq << 56) | container_crc(body, seq)]


def check_container(words):
    seq = (words[15] >> 56) & 0xFF
    middle = (words[15] >> 32) & 0xFFFFFF
    return middle == 0 and container_crc(words, seq) == (words[15] & 0xFFFFFFFF)


# ETHERNET INGRESS

def reset_class_map():
    value = 0
    for pcp in range(8):
        value |= (pcp * NUM_CLASSES // 8) << (3 * pcp)
    return value


def frame_pcp(frame, untagged_pcp=0):
    if len(frame) >= 15 and frame[12] == 0x81 and frame[13] == 0x00:
        return frame[14] >> 5
    return untagged_pcp


def frame_class(frame, class_map=None, untagged_pcp=0):
    if class_map is None:
        class_map = reset_class_map()
    pcp = frame_pcp(frame, untagged_pcp)
    return ((class_map >> (3 * pcp)) & 7) & (NUM_CLASSES - 1)


def frame_containers(length):
    return (length + PAYLOAD_BYTES - 1) // PAYLOAD_BYTES


def replay_allowance(n):
    return (5 * n + 10) >> 1


def need(n):
    return (n + replay_allowance(n)) * 16 + LEAD


def ethernet_containers(frame, cls, first_seq, rev_ack=0, rev_nack=0, rev_nack_seq=0):
    """Cut a frame into sealed containers as the scheduler sends them the first time."""
    containers = []
    count_total = frame_containers(len(frame))
    for j in range(count_total):
        chunk = list(frame[PAYLOAD_BYTES * j:PAYLOAD_BYTES * (j + 1)])
        count = len(chunk)
        chunk += [0] * (PAYLOAD_BYTES - count)
        words = [header_word(TYPE_ETHERNET, 0, int(j == 0), int(j == count_total - 1), cls, count,
                             rev_ack, rev_nack, rev_nack_seq)]
        words += [bytes_word(chunk[8 * i:8 * i + 8]) for i in range(PAYLOAD_WORDS)]
        containers.append(seal(words, (first_seq + j) & 0xFF))
    return containers


def replay_of(container, rev_ack=0, rev_nack=0, rev_nack_seq=0):
    """The same container sent again: stored fields and payload, live ACK fields, new CRC."""
    fields = decode_header(container[0])
    seq = (container[15] >> 56) & 0xFF
    words = [header_word(TYPE_ETHERNET, 1, fields["first"], fields["last"], fields["class"], fields["count"],
                         rev_ack, rev_nack, rev_nack_seq)]
    return seal(words + list(container[1:15]), seq)


def video_container(words, rev_ack=0, rev_nack=0, rev_nack_seq=0):
    head = header_word(TYPE_VIDEO, 0, 0, 0, 0, PAYLOAD_BYTES, rev_ack, rev_nack, rev_nack_seq)
    return seal([head] + list(words[:PAYLOAD_WORDS]), 0)


def frame_axi_words(frame):
    """AXI4-Stream beats {tlast, tkeep, tdata} of one frame."""
    beats = []
    for start in range(0, len(frame), 4):
        chunk = frame[start:start + 4]
        last = int(start + 4 >= len(frame))
        keep = (1 << len(chunk)) - 1
        data = 0
        for i, value in enumerate(chunk):
            data |= value << (8 * i)
        beats.append((last, keep, data))
    return beats


# REVERSE CHANNEL MESSAGES

def ack_message(seq):
    return [(MSG_ACK << 12) | (seq & 0xFF)]


def nack_message(seq):
    first = (MSG_NACK << 12) | (seq & 0xFF)
    return [first, ~first & 0xFFFF]


def config_message(addr, data):
    return [(MSG_CONFIG << 12) | (addr & 0xFFF), (data >> 16) & 0xFFFF, data & 0xFFFF]


def container_message(seq, first, last, payload, corrupt=False):
    count = len(payload)
    padded = list(payload) + [0] * (DOWN_BYTES - count)
    words = [(MSG_CONTAINER << 12) | (first << 11) | (last << 10) | (seq & 0xFF), count]
    words += [padded[2 * i] | (padded[2 * i + 1] << 8) for i in range(DOWN_BYTES // 2)]
    data = []
    for word in words:
        data += [word & 0xFF, word >> 8]
    crc = crc32(data)
    if corrupt:
        crc ^= 1 << 7
    return words + [crc & 0xFFFF, crc >> 16]


def downstream_pieces(frame):
    """Split a downstream frame into (first, last, payload) pieces of up to 32 bytes."""
    pieces = []
    total = (len(frame) + DOWN_BYTES - 1) // DOWN_BYTES
    for j in range(total):
        pieces.append((int(j == 0), int(j == total - 1), frame[DOWN_BYTES * j:DOWN_BYTES * (j + 1)]))
    return pieces


# REORDER WINDOW

class ReorderWindow:
    """Downstream reorder window on the link side, one call per decoded message."""

    def __init__(self):
        self.expected = 0
        self.slots = {}
        self.open_frame = []
        self.delivered = []
        self.crc_errors = 0
        self.dropped = 0
        self.frames = 0
        self.config_writes = 0

    def config(self):
        self.config_writes += 1

    def container(self, seq, first, last, payload, crc_ok):
        if not crc_ok:
            self.crc_errors += 1
            return
        offset = (seq - self.expected) & 0xFF
        count = len(payload)
        bad_count = count == 0 or count > DOWN_BYTES or (not last and count != DOWN_BYTES)
        if offset >= WINDOW or seq in self.slots or bad_count:
            self.dropped += 1
            return
        self.slots[seq] = (first, last, list(payload))
        self.release()

    def drop_head(self, count):
        for _ in range(count):
            del self.slots[self.expected]
            self.expected = (self.expected + 1) & 0xFF
            self.dropped += 1

    def release(self):
        while True:
            head = self.slots.get(self.expected)
            if head is None:
                return
            if not head[0]:
                self.drop_head(1)
                continue
            span = [self.expected]
            outcome = "wait"
            while not self.slots[span[-1]][1]:
                if len(span) == 48:
                    outcome = "too long"
                    break
                seq = (span[-1] + 1) & 0xFF
                if seq not in self.slots:
                    break
                if self.slots[seq][0]:
                    outcome = "abandoned"
                    break
                span.append(seq)
            else:
                outcome = "whole"
            if outcome == "wait":
                return
            if outcome != "whole":
                self.drop_head(len(span))
                continue
            frame = []
            for seq in span:
                frame += self.slots.pop(seq)[2]
            self.delivered.append(frame)
            self.frames += 1
            self.expected = (self.expected + len(span)) & 0xFF

    def hole(self):
        """First sequence number at or after expected whose slot is not held (rev_ack)."""
        for k in range(WINDOW):
            if (self.expected + k) & 0xFF not in self.slots:
                return (self.expected + k) & 0xFF
        return (self.expected + WINDOW) & 0xFF

    def nack(self):
        hole = self.hole()
        for k in range((hole - self.expected) & 0xFF, WINDOW):
            if (self.expected + k) & 0xFF in self.slots:
                return 1, hole
        return 0, 0


# VECTOR FILES

def random_frame(rng, length, pcp=None):
    frame = [rng.randrange(256) for _ in range(length)]
    if pcp is not None and length >= 15:
        frame[12] = 0x81
        frame[13] = 0x00
        frame[14] = (pcp << 5) | (frame[14] & 0x1F)
    elif length >= 14 and frame[12] == 0x81 and frame[13] == 0x00:
        frame[13] = 0x01
    return frame


def write_lines(path, generator, lines):
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % generator)
        for line in lines:
            handle.write(line + "\n")


def forward_cases(rng):
    """Sealed containers that the CRC and framing of the testbench must reproduce."""
    lines = ["%016x" % word for word in ethernet_containers(list(range(60)), 3, 0x21, 0x07)[0]]
    cases = [(1, None), (15, 3), (112, 7), (113, 1), (224, 5), (300, None)]
    seq = 250
    for length, pcp in cases:
        frame = random_frame(rng, length, pcp)
        cls = frame_class(frame)
        ack = rng.randrange(256)
        nack = rng.randrange(2)
        for container in ethernet_containers(frame, cls, seq, ack, nack, ack):
            assert check_container(container)
            lines += ["%016x" % word for word in container]
        seq = (seq + frame_containers(length)) & 0xFF
    video = [rng.getrandbits(64) for _ in range(PAYLOAD_WORDS)]
    lines += ["%016x" % word for word in video_container(video, 17, 1, 17)]
    idle = [header_word(TYPE_IDLE, rev_ack=9)] + [0] * 14
    idle[4] = 0x0123_4567_4000_0000
    lines += ["%016x" % word for word in seal(idle, 0)]
    return lines


def reverse_stream(rng):
    """Downstream containers out of order, lost and sent again, duplicated and corrupted, with
    config writes, and the frames the MAC must see.

    Stream entries are {message_start, ack_after[7:0], word[15:0]}, ack_after being the model's
    rev_ack once the word has been taken."""
    window = ReorderWindow()
    lengths = [1, 32, 33, 64, 100, 200, 31, 65, 4, 1536, 96, 7]
    frames = [random_frame(rng, length) for length in lengths]
    orphan = (0, 0, 1, random_frame(rng, 20))
    abandoned = [(1, 1, 0, random_frame(rng, 32)), (2, 0, 0, random_frame(rng, 32))]
    pieces = []
    seq = 3
    for frame in frames:
        for first, last, payload in downstream_pieces(frame):
            pieces.append((seq, first, last, payload))
            seq = (seq + 1) & 0xFF

    order = [("good", orphan)] + [("good", piece) for piece in abandoned]
    lost = []
    index = 0
    while index < len(pieces):
        group = pieces[index:index + rng.randint(1, 5)]
        index += len(group)
        rng.shuffle(group)
        held = []
        for piece in group:
            action = rng.random()
            if action < 0.1:
                order.append(("corrupt", piece))
                order.append(("good", piece))
            elif action < 0.2:
                order.append(("good", piece))
                order.append(("good", piece))
            elif action < 0.28:
                held.append(piece)
            else:
                order.append(("good", piece))
        order += [("good", piece) for piece in lost]
        lost = held
    order += [("good", piece) for piece in lost]

    messages = []
    for number, (action, piece) in enumerate(order):
        messages.append((action, piece))
        if number % 7 == 3:
            messages.append(("config", (0x7F0, rng.getrandbits(32))))
        if number % 11 == 5:
            messages.append(("junk", None))
        if number in (20, 40):
            ahead = pieces[min(len(pieces) - 1, number + 6)]
            short = ahead[3][:20] if number == 20 else []
            messages.append(("good", (ahead[0], ahead[1], int(number == 40), short)))
    messages.append(("config", (0x002, 0)))
    old = pieces[-1]
    messages.append(("good", old))

    stream = []
    for action, item in messages:
        if action == "config":
            words = config_message(*item)
            window.config()
        elif action == "junk":
            words = [0xF00D]
        else:
            seq, first, last, payload = item
            words = container_message(seq, first, last, payload, corrupt=(action == "corrupt"))
            window.container(seq, first, last, payload, crc_ok=(action != "corrupt"))
        for index, word in enumerate(words):
            stream.append("%07x" % ((int(index == 0) << 24) | (window.hole() << 16) | word))

    assert window.delivered == frames
    beats = []
    for frame in window.delivered:
        beats += ["%010x" % ((last << 36) | (keep << 32) | data) for last, keep, data in frame_axi_words(frame)]
    counts = ["%04x" % value for value in (window.crc_errors, window.dropped, window.frames, window.config_writes,
                                           window.expected, len(stream), len(beats))]
    return stream, beats, counts


def write_cases(directory, seed):
    rng = random.Random(seed)
    generator = "model/castle_elp_model.py --cases (seed %d)" % seed
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "forward_containers.hex"), generator, forward_cases(rng))
    stream, beats, counts = reverse_stream(rng)
    write_lines(os.path.join(directory, "reverse_stream.hex"), generator, stream)
    write_lines(os.path.join(directory, "reverse_beats.hex"), generator, beats)
    write_lines(os.path.join(directory, "reverse_counts.hex"), generator, counts)


def self_test():
    assert crc32(b"123456789") == 0xCBF43926
    assert reset_class_map() == 0x006D2240
    example = ethernet_containers(list(range(60)), 3, 0x21, 0x07)[0]
    assert example[0] == 0x16DE038000000000 and example[15] == 0x21000000FE7F4476
    assert [need(n) for n in (1, 2, 14)] == [(1 + 7) * 16 + 32, (2 + 10) * 16 + 32, (14 + 40) * 16 + 32]
    frame = random_frame(random.Random(1), 113, 5)
    assert frame_class(frame) == 5 * NUM_CLASSES // 8
    containers = ethernet_containers(frame, 5, 255)
    assert len(containers) == 2 and (containers[1][15] >> 56) == 0
    assert decode_header(containers[1][0])["count"] == 1
    assert check_container(replay_of(containers[0], 3, 1, 3))
    assert ack_message(7) == [0x1007] and nack_message(5) == [0x2005, 0xDFFA]
    assert len(container_message(3, 1, 1, [9] * 32)) == 20
    window = ReorderWindow()
    window.container(1, 0, 1, [2], True)
    assert window.nack() == (1, 0) and window.hole() == 0
    window.container(0, 1, 0, [1] * 32, True)
    assert window.delivered == [[1] * 32 + [2]] and window.expected == 2
    window.container(4, 1, 0, [5] * 32, True)
    window.container(5, 0, 0, [6] * 32, True)
    window.container(6, 1, 1, [7], True)
    assert window.hole() == 2 and window.nack() == (1, 2)
    window.container(2, 1, 1, [3], True)
    window.container(3, 1, 1, [4], True)
    assert window.delivered[-1] == [7] and window.dropped == 2 and window.expected == 7


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=None, help="write the bench vectors into this directory")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    self_test()
    if args.cases:
        write_cases(args.cases, args.seed)
