#!/usr/bin/env python3
"""Bit-exact reference model of the hdbtrx pixel path."""

import argparse
import sys

TYPE_VIDEO = 0x1
TYPE_TIMESTAMP = 0x2

FORMAT_RGB = 0
FORMAT_YCBCR444 = 1
FORMAT_YCBCR422 = 2
FORMAT_YCBCR420 = 3

IDLE_RUN = 16

# Horizontal filter sets by size; the registers reset to the 8-tap set
HF_TAPS = 8
HF_COEF_6 = (3, -25, 150, 150, -25, 3)
HF_COEF_8 = (-2, 12, -38, 156, 156, -38, 12, -2)
HF_COEF_RESET = HF_COEF_8
CSC_MATRIX_RESET = ((1192, 0, 1836), (1192, -218, -546), (1192, 2163, 0))
CSC_OFFSET_RESET = (-16, -128, -128)

# Line buffer depth in samples (512 words of four samples)
LINE_BUFFER_SAMPLES = 2048

EVENT_CRC_VIDEO = 0x001
EVENT_CRC_TIMESTAMP = 0x002
EVENT_FRAMING = 0x004
EVENT_OVERRUN = 0x008
EVENT_OVERFLOW = 0x010
EVENT_UNDERFLOW = 0x020
EVENT_LINE_CORRECTED = 0x040
EVENT_FRAME_MISSING = 0x080
EVENT_REACQUIRED = 0x100


# CRC-32/BZIP2

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
CRC_XOROUT = 0xFFFFFFFF
CRC_RESIDUE = 0xC704DD7B


def _crc_table():
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            if value & 0x80000000:
                value = ((value << 1) ^ CRC_POLY) & 0xFFFFFFFF
            else:
                value = (value << 1) & 0xFFFFFFFF
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc_byte(crc, byte):
    return ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]


def crc_word(crc, word):
    crc = crc_byte(crc, (word >> 8) & 0xFF)
    return crc_byte(crc, word & 0xFF)


def crc32_bzip2(data):
    crc = CRC_INIT
    for byte in data:
        crc = crc_byte(crc, byte)
    return crc ^ CRC_XOROUT


def crc_register(words, crc=CRC_INIT):
    for word in words:
        crc = crc_word(crc, word)
    return crc


def seal_packet(words):
    final = crc_register(words) ^ CRC_XOROUT
    return list(words) + [final >> 16, final & 0xFFFF]


# Packets and payload packing

def video_packet(payload, sof, field, chroma, line):
    header0 = (TYPE_VIDEO << 12) | len(payload)
    header1 = (sof << 15) | (field << 14) | (chroma << 13) | (line & 0x7FF)
    return seal_packet([header0, header1] + list(payload))


def timestamp_packet(count):
    count &= 0xFFFFFFFF
    return seal_packet([(TYPE_TIMESTAMP << 12) | 2, 0, count >> 16, count & 0xFFFF])


def bytes_to_words(stream):
    return [stream[i] | (stream[i + 1] << 8) for i in range(0, len(stream), 2)]


def pack_444(c0, c1, c2):
    stream = []
    for x in range(len(c0)):
        stream += [c0[x], c1[x], c2[x]]
    return bytes_to_words(stream)


def pack_422(luma, cb, cr):
    stream = []
    for m in range(len(cb)):
        stream += [cb[m], luma[2 * m], cr[m], luma[2 * m + 1]]
    return bytes_to_words(stream)


def pack_420_luma(luma):
    return bytes_to_words(luma)


# Link receiver

class VideoLine:
    def __init__(self, sof, field, chroma, number):
        self.sof = sof
        self.field = field
        self.chroma = chroma
        self.number = number
        self.words = []
        self.followed = []
        self.aborted = False
        self.crc_ok = False


class LinkReceiver:
    """Framing, CRC and packet split, one link cycle per entry."""

    def __init__(self):
        self.lines = []
        self.timestamps = []
        self.crc_errors_video = 0
        self.crc_errors_timestamp = 0
        self.framing_errors = 0
        self.packets = 0

    def run(self, cycles):
        idle = 0
        in_packet = False
        counted = False
        total = len(cycles)
        for index in range(total):
            entry = cycles[index]
            valid = (entry >> 16) & 1
            data = entry & 0xFFFF

            if not valid:
                idle += 1
                if idle == IDLE_RUN:
                    if in_packet:
                        self._abort()
                        in_packet = False
                    counted = False
                continue

            if in_packet:
                idle = 0
                next_valid = index + 1 < total and (cycles[index + 1] >> 16) & 1
                if self._word(data, next_valid):
                    in_packet = False
                    counted = False
                continue

            if idle >= IDLE_RUN:
                idle = 0
                self._start(data)
                in_packet = True
                continue

            # Stray words between packets count once per run
            idle = 0
            if not counted:
                self.framing_errors += 1
                counted = True

    def _start(self, header0):
        self.kind = header0 >> 12
        self.length = header0 & 0xFFF
        self.position = 1
        self.crc = crc_word(CRC_INIT, header0)
        self.payload = []
        self.line = None

    def _word(self, data, next_valid):
        self.crc = crc_word(self.crc, data)
        position = self.position
        self.position += 1
        if position == 1:
            if self.kind == TYPE_VIDEO:
                self.line = VideoLine((data >> 15) & 1, (data >> 14) & 1, (data >> 13) & 1, data & 0x7FF)
                self.lines.append(self.line)
            return False
        if position < 2 + self.length:
            if self.line is not None:
                self.line.words.append(data)
                # Only a payload word right behind can collide, because CRC words carry no pixel
                last_payload = position == 1 + self.length
                self.line.followed.append(bool(next_valid) and not last_payload)
            else:
                self.payload.append(data)
            return False
        if position == 2 + self.length:
            return False

        good = self.crc == CRC_RESIDUE
        if good:
            self.packets += 1
        if self.kind == TYPE_VIDEO:
            self.line.crc_ok = good
            if not good:
                self.crc_errors_video += 1
        elif self.kind == TYPE_TIMESTAMP:
            if good:
                self.timestamps.append((self.payload[0] << 16) | self.payload[1])
            else:
                self.crc_errors_timestamp += 1
        return True

    def _abort(self):
        self.framing_errors += 1
        if self.line is not None:
            self.line.aborted = True


# Unpacker

class StreamLine:
    """One line of the internal pixel stream; pixels are (c0, c1, c2)."""

    def __init__(self, sof, field, pixels, chroma=0):
        self.sof = sof
        self.field = field
        self.pixels = pixels
        self.chroma = chroma


def unpack(line, fmt):
    """Returns the stream line and the number of overruns it caused."""
    pixels = []
    overruns = 0
    data = line.words

    if fmt in (FORMAT_RGB, FORMAT_YCBCR444):
        stream = []
        for word in data:
            stream += [word & 0xFF, word >> 8]
        # A pixel leaves only once its third byte has arrived
        for start in range(0, len(stream) - 2, 3):
            pixels.append((stream[start], stream[start + 1], stream[start + 2]))
        return StreamLine(line.sof, line.field, pixels), 0

    if fmt == FORMAT_YCBCR422 or line.chroma:
        for word in data:
            pixels.append((word >> 8, word & 0xFF, 0))
        return StreamLine(line.sof, line.field, pixels, line.chroma), 0

    # A payload word right after a two-pixel word is an overrun
    for word, followed in zip(data, line.followed):
        pixels.append((word & 0xFF, 0, 0))
        if followed:
            overruns += 1
        else:
            pixels.append((word >> 8, 0, 0))
    return StreamLine(line.sof, line.field, pixels, 0), overruns


# Chroma resampler

def clamp8(value):
    return 0 if value < 0 else 255 if value > 255 else value


def vertical_phase_a(oldest, older, current, incoming):
    return clamp8((oldest - 4 * older + 30 * current + 5 * incoming + 16) >> 5)


def vertical_phase_b(older, current, newest):
    return clamp8((-3 * older + 14 * current + 21 * newest + 16) >> 5)


class ChromaResampler:
    """Line-level model of the 4:2:0 to 4:2:2 resampler.

    The luma delay and the three chroma buffers are kept as arrays and written
    in place, pixel by pixel, as the SRAMs are. An output line runs in lockstep
    with the input line that arrives while it is produced, so it has exactly
    as many pixels as that input line. After an input line that ended early at
    pixel x (x a multiple of 4), the next output line therefore carries the
    luma of the line before from x on, because only the first x samples of the
    buffer were rewritten.
    """

    def __init__(self, v_active):
        self.v_active = v_active
        self.luma = [0] * LINE_BUFFER_SAMPLES
        self.chroma_buffers = [[0] * LINE_BUFFER_SAMPLES for _ in range(3)]
        self.next_buffer = 0
        self.stored = []
        self.count = 0
        self.pending = None

    def _stored_tap(self, back):
        index = max(0, len(self.stored) - back)
        return self.chroma_buffers[self.stored[index]]

    def feed(self, line):
        output = []

        # A sof restarts the count and drops a line still waiting for its partner
        if line.sof:
            self.count = 0
            self.stored = []
            self.pending = None
        else:
            self.count += 1

        if line.chroma:
            target = self.next_buffer
            self.next_buffer = (self.next_buffer + 1) % 3
        else:
            target = None

        out_pixels = []
        producing = self.pending is not None and len(self.stored) > 0
        if producing:
            if line.chroma:
                oldest = self._stored_tap(3)
                older = self._stored_tap(2)
                current = self._stored_tap(1)
            else:
                older = self._stored_tap(3)
                current = self._stored_tap(2)
                newest = self._stored_tap(1)

        for x, (luma, chroma, _) in enumerate(line.pixels[:LINE_BUFFER_SAMPLES]):
            if producing:
                if line.chroma:
                    value = vertical_phase_a(oldest[x], older[x], current[x], chroma)
                else:
                    value = vertical_phase_b(older[x], current[x], newest[x])
                out_pixels.append((self.luma[x], value, 0))
            self.luma[x] = luma
            if target is not None:
                self.chroma_buffers[target][x] = chroma

        if producing:
            sof, field = self.pending
            output.append(StreamLine(sof, field, out_pixels))

        if target is not None:
            self.stored.append(target)
        self.pending = (line.sof, line.field)

        # Drain the last line of the field from the luma buffer. Its length is
        # that of the last input line, which is what the luma buffer holds.
        if self.count == self.v_active - 1 and self.stored:
            oldest = self._stored_tap(3)
            older = self._stored_tap(2)
            current = self._stored_tap(1)
            drained = []
            for x in range(min(len(line.pixels), LINE_BUFFER_SAMPLES)):
                value = vertical_phase_a(oldest[x], older[x], current[x], current[x])
                drained.append((self.luma[x], value, 0))
            output.append(StreamLine(0, line.field, drained))
            self.pending = None

        return output


# Horizontal filter

def horizontal_filter(pixels, coef=HF_COEF_RESET, taps=HF_TAPS):
    """4:2:2 to 4:4:4 on one line; the edges follow the line's own length.

    On a line of odd length the last pixel has no Cr partner, so Cr repeats
    its own last sample there, in the same way as at the right edge.
    """
    length = len(pixels)
    cb = [pixels[x][1] for x in range(0, length, 2)]
    cr = [pixels[x][1] for x in range(1, length, 2)]
    if not cr:
        cr = [0]
    half = taps // 2
    result = []
    for x in range(length):
        m = x >> 1
        if x & 1 == 0:
            result.append((pixels[x][0], cb[min(m, len(cb) - 1)], cr[min(m, len(cr) - 1)]))
            continue
        values = []
        for samples in (cb, cr):
            last = len(samples) - 1
            total = 128
            for i in range(taps):
                j = min(max(m - half + 1 + i, 0), last)
                total += coef[i] * samples[j]
            values.append(clamp8(total >> 8))
        result.append((pixels[x][0], values[0], values[1]))
    return result


# Color converter

def color_convert(pixels, matrix=CSC_MATRIX_RESET, offset=CSC_OFFSET_RESET):
    result = []
    for pixel in pixels:
        shifted = [pixel[j] + offset[j] for j in range(3)]
        rgb = []
        for row in matrix:
            total = row[0] * shifted[0] + row[1] * shifted[1] + row[2] * shifted[2] + 512
            rgb.append(clamp8(total >> 10))
        result.append(tuple(rgb))
    return result


# FIFO write side

def normalise_line(pixels, width):
    """Pads a short line with its last pixel and cuts a long one."""
    if len(pixels) >= width:
        return list(pixels[:width])
    return list(pixels) + [pixels[-1]] * (width - len(pixels))


class Field:
    def __init__(self, field):
        self.field = field
        self.lines = []
        self.lines_in = 0
        self.restarted = False
        self.corrected = False


class FifoWriteSide:
    """Line and field normalisation ahead of the FIFO.

    Every line is written as exactly H_ACTIVE pixels, and an aborted line with
    no pixel is lost. A field that ends with fewer than V_ACTIVE lines, or in
    which lines beyond V_ACTIVE were cut, is corrected at the next sof, which
    restarts both sides. The first sof after reset has no field before it and
    is never a correction.
    """

    def __init__(self, width, v_active):
        self.width = width
        self.v_active = v_active
        self.fields = []
        self.corrections = 0

    def _close(self):
        if not self.fields:
            return False
        last = self.fields[-1]
        if last.lines_in != self.v_active:
            last.corrected = True
            self.corrections += 1
            return True
        return False

    def write(self, line):
        if line.sof:
            restart = self._close()
            self.fields.append(Field(line.field))
            self.fields[-1].restarted = restart
        if not self.fields or not line.pixels:
            return
        current = self.fields[-1]
        current.lines_in += 1
        if len(current.lines) < self.v_active:
            current.lines.append(normalise_line(line.pixels, self.width))

    def finish(self):
        self._close()
        black = [(0, 0, 0)] * self.width
        for field in self.fields:
            while len(field.lines) < self.v_active:
                field.lines.append(list(black))


# Whole path

class PathConfig:
    def __init__(self, fmt, h_active, v_active, taps=HF_TAPS, coef=HF_COEF_RESET,
                 matrix=CSC_MATRIX_RESET, offset=CSC_OFFSET_RESET):
        self.format = fmt
        self.h_active = h_active
        self.v_active = v_active
        self.taps = taps
        self.coef = coef
        self.matrix = matrix
        self.offset = offset


class PathResult:
    def __init__(self):
        self.fields = []
        self.crc_errors_video = 0
        self.crc_errors_timestamp = 0
        self.framing_errors = 0
        self.overruns = 0
        self.packets = 0
        self.corrections = 0
        self.timestamps = []

    @property
    def crc_errors(self):
        return self.crc_errors_video + self.crc_errors_timestamp

    def events(self):
        value = 0
        if self.crc_errors_video:
            value |= EVENT_CRC_VIDEO
        if self.crc_errors_timestamp:
            value |= EVENT_CRC_TIMESTAMP
        if self.framing_errors:
            value |= EVENT_FRAMING
        if self.overruns:
            value |= EVENT_OVERRUN
        if self.corrections:
            value |= EVENT_LINE_CORRECTED
        return value


def process_line(stream_line, config):
    pixels = stream_line.pixels
    if config.format in (FORMAT_YCBCR422, FORMAT_YCBCR420):
        pixels = horizontal_filter(pixels, config.coef, config.taps)
    if config.format != FORMAT_RGB:
        pixels = color_convert(pixels, config.matrix, config.offset)
    return StreamLine(stream_line.sof, stream_line.field, pixels)


def run_path(cycles, config):
    receiver = LinkReceiver()
    receiver.run(cycles)

    result = PathResult()
    result.crc_errors_video = receiver.crc_errors_video
    result.crc_errors_timestamp = receiver.crc_errors_timestamp
    result.framing_errors = receiver.framing_errors
    result.packets = receiver.packets
    result.timestamps = receiver.timestamps

    resampler = ChromaResampler(config.v_active)
    write_side = FifoWriteSide(config.h_active, config.v_active)
    for line in receiver.lines:
        stream_line, overruns = unpack(line, config.format)
        result.overruns += overruns
        if config.format == FORMAT_YCBCR420:
            resampled = resampler.feed(stream_line)
        else:
            resampled = [stream_line]
        for output in resampled:
            write_side.write(process_line(output, config))
    write_side.finish()

    result.fields = write_side.fields
    result.corrections = write_side.corrections
    return result


# Self-test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def equal(self, name, got, expected):
        self.checks += 1
        if got != expected:
            self.failures += 1
            print("FAIL %s: got %r, expected %r" % (name, got, expected))


def self_test():
    test = SelfTest()

    # CRC check value and residue
    test.equal("crc check value", crc32_bzip2(b"123456789"), 0xFC891918)
    words = bytes_to_words(list(b"123456789") + [0])
    packet = seal_packet(words)
    test.equal("crc residue", crc_register(packet), CRC_RESIDUE)
    packet[3] ^= 0x0010
    test.equal("crc residue, flipped bit", crc_register(packet) == CRC_RESIDUE, False)
    test.equal("timestamp packet", timestamp_packet(0x12345678)[:4], [0x2002, 0x0000, 0x1234, 0x5678])

    # Receiver framing: a good line, stray words, an aborted line, two timestamps
    cycles = [0] * 20
    cycles += [0x10000 | word for word in video_packet([0x1122, 0x3344, 0x5566, 0x7788], 1, 0, 0, 0)]
    cycles += [0] * 3 + [0x1ABCD] + [0] * 5 + [0x10123, 0x10456]
    cycles += [0] * 16
    cycles += [0x10000 | word for word in video_packet([0x0102] * 8, 0, 0, 0, 1)[:4]]
    cycles += [0] * 16
    cycles += [0x10000 | word for word in timestamp_packet(0xCAFE0042)]
    cycles += [0] * 16
    stamp = timestamp_packet(0x00010000)
    stamp[2] ^= 0x8000
    cycles += [0x10000 | word for word in stamp] + [0] * 16
    receiver = LinkReceiver()
    receiver.run(cycles)
    test.equal("receiver lines", [(line.sof, line.number, len(line.words), line.aborted, line.crc_ok)
                                  for line in receiver.lines],
               [(1, 0, 4, False, True), (0, 1, 2, True, False)])
    test.equal("receiver framing errors", receiver.framing_errors, 2)
    test.equal("receiver crc errors", (receiver.crc_errors_video, receiver.crc_errors_timestamp), (0, 1))
    test.equal("receiver packets", receiver.packets, 2)
    test.equal("receiver timestamps", receiver.timestamps, [0xCAFE0042])

    # Unpacker: byte order and the overrun on a two-pixel word
    line = VideoLine(1, 0, 0, 1)
    line.words = [0x2010, 0x4030, 0x6050]
    line.followed = [False, True, False]
    unpacked, overruns = unpack(line, FORMAT_YCBCR420)
    test.equal("unpack 4:2:0 luma", [pixel[0] for pixel in unpacked.pixels], [0x10, 0x20, 0x30, 0x50, 0x60])
    test.equal("unpack overrun", overruns, 1)
    line.followed = [False] * 3
    test.equal("unpack 4:4:4", unpack(line, FORMAT_RGB)[0].pixels, [(0x10, 0x20, 0x30), (0x40, 0x50, 0x60)])
    test.equal("unpack 4:2:2", unpack(line, FORMAT_YCBCR422)[0].pixels[1], (0x40, 0x30, 0))

    # Vertical filter, worked by hand
    # A: (10 - 80 + 3000 + 1000 + 16) >> 5 = 3946 >> 5 = 123
    # B: (-60 + 1400 + 4200 + 16) >> 5 = 5556 >> 5 = 173
    # A below zero: (255 - 1020 + 16) >> 5 = -24, clamped to 0
    test.equal("phase A", vertical_phase_a(10, 20, 100, 200), 123)
    test.equal("phase B", vertical_phase_b(20, 100, 200), 173)
    test.equal("phase A clamp", vertical_phase_a(255, 255, 0, 0), 0)

    # Four-line 4:2:0 field, chroma 10 on line 0 and 200 on line 2:
    # line 0 B(10,10,10) = 336 >> 5 = 10
    # line 1 A(10,10,10,200) = 1286 >> 5 = 40
    # line 2 B(10,10,200) = 4326 >> 5 = 135
    # line 3 drained, A(10,10,200,200) = 6986 >> 5 = 218
    resampler = ChromaResampler(4)
    field = [
        StreamLine(1, 0, [(50, 10, 0)] * 4, 1),
        StreamLine(0, 0, [(60, 0, 0)] * 4, 0),
        StreamLine(0, 0, [(70, 200, 0)] * 4, 1),
        StreamLine(0, 0, [(80, 0, 0)] * 4, 0),
    ]
    output = []
    for line in field:
        output += resampler.feed(line)
    test.equal("resampler line count", len(output), 4)
    test.equal("resampler chroma", [line.pixels[0][1] for line in output], [10, 40, 135, 218])
    test.equal("resampler luma delay", [line.pixels[0][0] for line in output], [50, 60, 70, 80])
    test.equal("resampler sof", [line.sof for line in output], [1, 0, 0, 0])

    # Horizontal filter, 6 taps, worked by hand on Cb = 0 0 100 200 200 200, Cr = 40 each:
    # pixel 5 (m = 2) takes Cb(0..5): 15000 + 30000 - 5000 + 600 + 128 = 40728 >> 8 = 159
    # pixel 9 (m = 4) takes Cb(2..5), then Cb(5) twice for the edge:
    # 300 - 5000 + 30000 + 30000 - 5000 + 600 + 128 = 51028 >> 8 = 199
    # pixel 1 (m = 0) repeats Cb(0) on the left: (-2500 + 600 + 128) >> 8 = -7, clamped to 0
    cb = [0, 0, 100, 200, 200, 200]
    line = []
    for m in range(6):
        line += [(m, cb[m], 0), (m, 40, 0)]
    filtered = horizontal_filter(line, HF_COEF_6, 6)
    test.equal("hfilter even", filtered[4], (2, 100, 40))
    test.equal("hfilter odd", filtered[5], (2, 159, 40))
    test.equal("hfilter right edge", filtered[9], (4, 199, 40))
    test.equal("hfilter left edge", filtered[1], (0, 0, 40))
    test.equal("hfilter odd length", horizontal_filter(line[:11], HF_COEF_6, 6)[10], (5, 200, 40))

    # The same line with the 8 reset taps:
    # pixel 5 (m = 2) takes Cb(-1..6), so Cb(0) 3 times, 100, then Cb(5) 4 times:
    # 15600 + 31200 - 7600 + 2400 - 400 + 128 = 41328 >> 8 = 161
    # pixel 11 (m = 5) takes Cb(2), then Cb(5) 7 times: -200 + 200 * 258 + 128 = 51528 >> 8 = 201
    # Cr is flat, so 40 * 256 + 128 = 10368 >> 8 = 40
    filtered = horizontal_filter(line)
    test.equal("hfilter 8 taps odd", filtered[5], (2, 161, 40))
    test.equal("hfilter 8 taps right edge", filtered[11], (5, 201, 40))

    # Color converter, worked by hand:
    # Y 100, Cb 90, Cr 200: R = (1192*84 + 1836*72 + 512) >> 10 = 227
    # G = (100128 + 8284 - 39312 + 512) >> 10 = 67, B = (100128 - 82194 + 512) >> 10 = 18
    # Y 255, Cb 255, Cr 255: G = (284888 - 27686 - 69342 + 512) >> 10 = 183, R and B clamp high
    # Y 0, Cb 0, Cr 0: G = (-19072 + 27904 + 69888 + 512) >> 10 = 77, R and B clamp low
    test.equal("csc black", color_convert([(16, 128, 128)]), [(0, 0, 0)])
    test.equal("csc white", color_convert([(235, 128, 128)]), [(255, 255, 255)])
    test.equal("csc colour", color_convert([(100, 90, 200)]), [(227, 67, 18)])
    test.equal("csc clamp high", color_convert([(255, 255, 255)]), [(255, 183, 255)])
    test.equal("csc clamp low", color_convert([(0, 0, 0)]), [(0, 77, 0)])

    # Line and field normalisation
    a, b, c = (1, 1, 1), (2, 2, 2), (3, 3, 3)
    test.equal("pad short line", normalise_line([a, b, c], 5), [a, b, c, c, c])
    test.equal("cut long line", normalise_line([a, b, c, a, b, c], 4), [a, b, c, a])
    write_side = FifoWriteSide(4, 2)
    write_side.write(StreamLine(1, 0, [a, b]))
    write_side.write(StreamLine(0, 0, [c] * 6))
    write_side.write(StreamLine(1, 1, [a] * 4))
    write_side.write(StreamLine(0, 1, []))
    write_side.write(StreamLine(1, 0, [b] * 4))
    write_side.write(StreamLine(0, 0, [b] * 4))
    write_side.write(StreamLine(0, 0, [c] * 4))
    write_side.write(StreamLine(1, 1, [c] * 4))
    write_side.write(StreamLine(0, 1, [c] * 4))
    write_side.finish()
    fields = write_side.fields
    test.equal("field count", len(fields), 4)
    test.equal("clean field", fields[0].lines, [[a, b, b, b], [c, c, c, c]])
    test.equal("clean field kept", (fields[0].corrected, fields[1].restarted), (False, False))
    test.equal("lost line corrected", (fields[1].corrected, fields[2].restarted), (True, True))
    test.equal("extra line corrected", (fields[2].corrected, fields[3].restarted), (True, True))
    test.equal("extra line cut", len(fields[2].lines), 2)
    test.equal("corrections", write_side.corrections, 2)

    print("self-test: %d checks, %d failed" % (test.checks, test.failures))
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="hdbtrx pixel path reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
