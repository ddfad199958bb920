#!/usr/bin/env python3
"""Writes the generated test cases of hdbtrx into tests/cases/."""

import os
import random
import sys
import zlib

import hdbtrx_model as model

LEAD_IDLE = 256
PACKET_GAP = 16
LINK_PERIOD_PS = 10000
PIXEL_PERIOD_PS = 13468

REG_CTRL = 0x01
REG_H_ACTIVE = 0x10
REG_SYNC_POL = 0x18
REG_START_FILL = 0x19


class Case:
    def __init__(self, name, fmt, interlaced, horizontal, vertical, fields,
                 first_field=0, faults=None, note="", fill=None, sync_pol=0,
                 link_reset=None, watches=()):
        self.name = name
        self.format = fmt
        self.interlaced = interlaced
        self.horizontal = horizontal
        self.vertical = vertical
        self.field_count = fields
        self.first_field = first_field
        self.faults = faults or {}
        self.note = note
        self.fill = fill
        self.sync_pol = sync_pol
        # (field index, cycles before its line 0, cycles after it)
        self.link_reset = link_reset
        # Pixels also compared on their own: (field index, line, first x, last x, label, and the
        # input line whose luma they must carry, if any)
        self.watches = watches

    @property
    def width(self):
        return self.horizontal[0]

    @property
    def height(self):
        return self.vertical[0]

    @property
    def line_period(self):
        total = sum(self.horizontal)
        return (total * PIXEL_PERIOD_PS + LINK_PERIOD_PS // 2) // LINK_PERIOD_PS

    def sequence(self):
        """(frame, field) of every field sent, in order."""
        if not self.interlaced:
            return [(frame, 0) for frame in range(self.field_count)]
        order = []
        slot = self.first_field
        for _ in range(self.field_count):
            order.append((slot // 2, slot % 2))
            slot += 1
        return order

    def lines_in_field(self, field):
        extra = 1 if self.interlaced and field == 1 else 0
        return sum(self.vertical) + extra

    def start_fill(self):
        # Half a line of words, so that the raster starts inside the first
        # field even when a whole field is smaller than the default 256 words
        if self.fill is not None:
            return self.fill
        return min(256, self.width // 8)

    def registers(self):
        writes = []
        for offset, value in enumerate(self.horizontal + self.vertical):
            writes.append((REG_H_ACTIVE + offset, value))
        writes.append((REG_START_FILL, self.start_fill()))
        if self.sync_pol:
            writes.append((REG_SYNC_POL, self.sync_pol))
        ctrl = 0x0006 | (self.format << 4) | ((1 if self.interlaced else 0) << 6)
        writes.append((REG_CTRL, ctrl))
        return writes


# Source pattern

def seed_of(*parts):
    return zlib.crc32(":".join(str(part) for part in parts).encode())


def pattern_row(rng, length, plane, line, frame):
    """Ramps with noise, hard black/white bars and pure noise blocks."""
    base = frame * 41 + line * (11 + 6 * plane) + plane * 85
    step = 1 + plane
    row = []
    for x in range(length):
        block = (x // 8 + frame) % 5
        if block == 0:
            value = 255 if (x + line + frame) % 2 else 0
        elif block == 3:
            value = rng.randrange(256)
        else:
            value = (base + x * step + rng.randrange(-12, 13)) & 0xFF
        row.append(value)
    return row


def source_field(case, frame, field):
    rng = random.Random(seed_of(case.name, frame, field))
    mixed = frame * 2 + field
    lines = []
    for line in range(case.height):
        planes = []
        if case.format in (model.FORMAT_RGB, model.FORMAT_YCBCR444):
            for plane in range(3):
                planes.append(pattern_row(rng, case.width, plane, line, mixed))
        else:
            planes.append(pattern_row(rng, case.width, 0, line, mixed))
            for plane in (1, 2):
                planes.append(pattern_row(rng, case.width // 2, plane, line, mixed))
        lines.append(planes)
    return lines


def carries_chroma(case, line):
    return case.format == model.FORMAT_YCBCR420 and line % 2 == 0


def line_payload(case, planes, line):
    if case.format in (model.FORMAT_RGB, model.FORMAT_YCBCR444):
        return model.pack_444(*planes)
    if case.format == model.FORMAT_YCBCR420 and not carries_chroma(case, line):
        return model.pack_420_luma(planes[0])
    return model.pack_422(*planes)


# Link traffic

class Traffic:
    def __init__(self, seed):
        self.cycles = []
        self.rng = random.Random(seed)

    def idle(self, count):
        self.cycles += [0] * count

    def idle_until(self, cycle):
        assert len(self.cycles) <= cycle, "line period overrun at cycle %d" % cycle
        self.idle(cycle - len(self.cycles))

    def send(self, words):
        self.cycles += [0x10000 | word for word in words]

    def send_paced(self, header, payload, trailer, overrun_word=None):
        self.send(header)
        for index, word in enumerate(payload):
            self.send([word])
            if index != overrun_word:
                self.idle(1)
        self.send(trailer)

    def garbage(self, gaps):
        for gap, count in gaps:
            self.idle(gap)
            self.send([self.rng.randrange(0x10000) for _ in range(count)])


def timestamp_at(start, cycle):
    # Source pixel count at 74.25 MHz, 0.7425 counts per 10 ns link cycle
    return (start + cycle * 7425 // 10000) & 0xFFFFFFFF


def build_traffic(case):
    traffic = Traffic(seed_of(case.name, "traffic"))
    count_start = random.Random(seed_of(case.name, "count")).randrange(1 << 32)
    period = case.line_period
    traffic.idle(LEAD_IDLE)
    next_line = LEAD_IDLE
    field_starts = []

    for index, (frame, field) in enumerate(case.sequence()):
        planes_of_line = source_field(case, frame, field)
        field_starts.append(next_line)
        for line in range(case.lines_in_field(field)):
            traffic.idle_until(next_line)
            next_line += period
            fault = case.faults.get((index, line), {})

            if line < case.height and not fault.get("lose"):
                planes = planes_of_line[line]
                chroma = carries_chroma(case, line)
                payload = line_payload(case, planes, line)
                if "short" in fault:
                    payload = payload[:fault["short"]]
                packet = model.video_packet(payload, int(line == 0), field, int(chroma), line)
                if "flip" in fault:
                    word, bit = fault["flip"]
                    packet[2 + word] ^= 1 << bit
                if "length_bit" in fault:
                    packet[0] ^= 1 << fault["length_bit"]
                if "truncate" in fault:
                    packet = packet[:2 + fault["truncate"]]
                header = packet[:2]
                body = packet[2:2 + len(payload)]
                trailer = packet[2 + len(payload):]
                if case.format == model.FORMAT_YCBCR420 and not chroma:
                    traffic.send_paced(header, body, trailer, fault.get("overrun"))
                else:
                    traffic.send(packet)
                traffic.garbage(fault.get("garbage_video", []))
                traffic.idle(PACKET_GAP)

            stamp = model.timestamp_packet(timestamp_at(count_start, len(traffic.cycles)))
            if fault.get("flip_timestamp"):
                stamp[3] ^= 1 << 3
            traffic.send(stamp)
            traffic.garbage(fault.get("garbage_timestamp", []))
            assert len(traffic.cycles) + PACKET_GAP <= next_line, "line period too short"

    traffic.idle_until(next_line)
    return traffic.cycles, count_start, field_starts


# Clean reference for the round-trip check

def direct_fields(case, config):
    """Fields computed from the source planes without packets or receiver."""
    resampler = model.ChromaResampler(case.height)
    fields = []
    for frame, field in case.sequence():
        lines = []
        for line, planes in enumerate(source_field(case, frame, field)):
            if case.format in (model.FORMAT_RGB, model.FORMAT_YCBCR444):
                pixels = list(zip(*planes))
            elif case.format == model.FORMAT_YCBCR420 and not carries_chroma(case, line):
                pixels = [(value, 0, 0) for value in planes[0]]
            else:
                chroma = []
                for m in range(case.width // 2):
                    chroma += [planes[1][m], planes[2][m]]
                pixels = [(planes[0][x], chroma[x], 0) for x in range(case.width)]
            stream_line = model.StreamLine(int(line == 0), field, pixels, int(carries_chroma(case, line)))
            if case.format == model.FORMAT_YCBCR420:
                outputs = resampler.feed(stream_line)
            else:
                outputs = [stream_line]
            for output in outputs:
                lines.append(model.process_line(output, config).pixels)
        fields.append(lines)
    return fields


# Cases

CASES = [
    # 1080p30 has 1080 active lines in 1125, which is 24 in 25, so a field of 24 active lines and
    # one vsync line keeps its share of active video. Field 0 starts the raster and locks the DPLL,
    # field 1 is the measured field, and field 2 keeps the link and the raster busy past its end.
    Case("workload_420", model.FORMAT_YCBCR420, False, (1920, 88, 44, 148), (24, 0, 1, 0), 3,
         note="sustained 1080p30 4:2:0, paced"),
    Case("p720_422", model.FORMAT_YCBCR422, False, (1280, 110, 40, 220), (8, 1, 1, 2), 3,
         note="720p60 4:2:2"),
    Case("i1080_rgb", model.FORMAT_RGB, True, (1920, 88, 44, 148), (4, 1, 1, 2), 4,
         note="1080i60 RGB, field 0 first"),
    Case("i1080_rgb_f2", model.FORMAT_RGB, True, (1920, 88, 44, 148), (4, 1, 1, 2), 4,
         first_field=1, note="1080i60 RGB, field 1 first"),
    Case("i1080_420", model.FORMAT_YCBCR420, True, (1920, 88, 44, 148), (4, 1, 1, 2), 4,
         note="1080i60 4:2:0, field 0 first"),
    Case("ycc444", model.FORMAT_YCBCR444, False, (64, 16, 8, 16), (6, 1, 1, 2), 4,
         note="YCbCr 4:4:4"),
    Case("errors_420", model.FORMAT_YCBCR420, False, (256, 16, 8, 24), (8, 1, 1, 2), 6,
         faults={
             (1, 2): {"flip": (37, 5)},
             (1, 4): {"flip_timestamp": True},
             (2, 5): {"truncate": 40},
             (3, 3): {"lose": True},
             (4, 5): {"overrun": 20},
         },
         note="CRC errors, truncated and lost line, overrun"),
    Case("framing_422", model.FORMAT_YCBCR422, False, (256, 16, 8, 24), (8, 1, 1, 2), 5,
         faults={
             (1, 3): {"length_bit": 10},
             (2, 1): {"garbage_video": [(3, 4), (5, 2)]},
             (2, 4): {"garbage_video": [(1, 1), (7, 3), (2, 2)]},
             (2, 6): {"garbage_timestamp": [(2, 3), (4, 1)]},
         },
         note="length field error, stray words"),
    Case("p1080_rgb", model.FORMAT_RGB, False, (1920, 88, 44, 148), (4, 1, 1, 2), 3,
         note="1080p RGB at 1.5 words per pixel"),
    Case("short_lines_420", model.FORMAT_YCBCR420, False, (32, 16, 8, 16), (8, 1, 1, 2), 4, fill=12,
         faults={
             (0, 3): {"short": 5},
             (1, 3): {"short": 5},
             (1, 6): {"short": 10},
             (2, 3): {"short": 5, "overrun": 2},
             (3, 3): {"short": 5},
         },
         watches=(
             (0, 3, 10, 11, "luma_after_short_line", 2),
             (1, 3, 10, 11, "luma_after_short_line", 2),
             (1, 6, 10, 11, "luma_after_short_chroma_line", 5),
             (1, 6, 3, 17, "chroma_after_short_chroma_line", None),
             (1, 7, 3, 17, "chroma_after_short_chroma_line", None),
             (2, 3, 9, 11, "luma_after_overrun_line", 2),
             (3, 3, 10, 11, "luma_after_short_line", 2),
         ),
         note="lines ending inside a line buffer word"),
    Case("link_reset_420", model.FORMAT_YCBCR420, False, (16, 40, 16, 40), (8, 1, 1, 2), 5, fill=6,
         link_reset=(2, 1200, 226),
         note="link soft reset across the sof of field 2"),
    Case("link_reset_420_sof", model.FORMAT_YCBCR420, False, (16, 40, 16, 40), (8, 1, 1, 2), 5, fill=6,
         link_reset=(2, -10, 377),
         note="link soft reset inside the sof packet of field 2"),
    Case("i_vsync0_rgb", model.FORMAT_RGB, True, (32, 16, 8, 16), (6, 0, 0, 2), 4,
         note="interlaced with V_SYNC 0"),
    Case("i_vsync0_rgb_inv", model.FORMAT_RGB, True, (32, 16, 8, 16), (6, 2, 0, 1), 4, sync_pol=3,
         note="interlaced with V_SYNC 0, SYNC_POL 3"),
]


def faulted_fields(case):
    return {index for index, _ in case.faults}


def split_by_reset(case, cycles, field_starts, config):
    """Runs the model on the traffic before and after a link soft reset.

    The datapath ignores the bus while it is in reset, so the two spans are
    separate runs. The field cut by the reset and every field whose sof came
    during it are optional and never compared. A cut field is no line-count
    correction, because the first sof after a reset has no field before it.
    """
    index, before, after = case.link_reset
    reset_set = field_starts[index] - before
    reset_clear = field_starts[index] + after
    next_sof = field_starts[index + 1]

    # The bench's SPI writes land within a few cycles of these points
    assert all(entry >> 16 for entry in cycles[reset_set - 6:reset_set + 7]), \
        "%s: the reset must start inside a packet" % case.name
    assert not any(entry >> 16 for entry in cycles[reset_clear - 24:reset_clear + 25]), \
        "%s: the reset must end between packets" % case.name

    early = model.run_path(cycles[:reset_set], config)
    late = model.run_path(cycles[reset_clear:], config)
    if early.fields and early.fields[-1].corrected:
        early.corrections -= 1
    lost = len(case.sequence()) - len(early.fields) - len(late.fields)
    assert lost >= 1 and late.fields, "%s: the reset must swallow a sof" % case.name

    result = model.PathResult()
    for name in ("crc_errors_video", "crc_errors_timestamp", "framing_errors", "overruns",
                 "packets", "corrections"):
        setattr(result, name, getattr(early, name) + getattr(late, name))
    required = [not (field.corrected or field.restarted) for field in early.fields[:-1]] + [False]
    black = [(0, 0, 0)] * case.width
    sequence = case.sequence()
    for offset in range(lost):
        placeholder = model.Field(sequence[len(early.fields) + offset][1])
        placeholder.lines = [list(black) for _ in range(case.height)]
        early.fields.append(placeholder)
        required.append(False)
    required += [not (field.corrected or field.restarted) for field in late.fields]
    result.fields = early.fields + late.fields
    return result, required, (reset_set, reset_clear, next_sof)


def resampled_luma(cycles, config):
    """Luma of every resampler output line, grouped into fields at each sof."""
    receiver = model.LinkReceiver()
    receiver.run(cycles)
    resampler = model.ChromaResampler(config.v_active)
    fields = []
    for line in receiver.lines:
        for output in resampler.feed(model.unpack(line, config.format)[0]):
            if output.sof:
                fields.append([])
            if fields:
                fields[-1].append([pixel[0] for pixel in output.pixels])
    return fields


def check_watches(case, cycles, config):
    """A short line leaves the older line's luma in the buffer from its end on."""
    luma = resampled_luma(cycles, config)
    for index, line, first, last, _, source_line in case.watches:
        if source_line is None:
            continue
        frame, field = case.sequence()[index]
        source = source_field(case, frame, field)[source_line][0]
        shown = luma[index][line]
        for x in range(first, last + 1):
            assert shown[x] == source[x], "%s: field %d output line %d pixel %d is not line %d's luma" % (
                case.name, index, line, x, source_line)


def write_case(case, directory):
    cycles, count_start, field_starts = build_traffic(case)
    config = model.PathConfig(case.format, case.width, case.height)
    sequence = case.sequence()

    reset_points = None
    if case.link_reset:
        result, required, reset_points = split_by_reset(case, cycles, field_starts, config)
        restarts = result.corrections + 3
    else:
        result = model.run_path(cycles, config)
        assert len(result.fields) == len(sequence), "%s: %d fields out of %d sent" % (
            case.name, len(result.fields), len(sequence))
        # A corrected field, and the one at whose sof the restart happens, can be lost
        required = [not (received.corrected or received.restarted) for received in result.fields]
        restarts = result.corrections + 2
    for received, (_, field) in zip(result.fields, sequence):
        assert received.field == field
    check_watches(case, cycles, config)

    reference = direct_fields(case, config)
    skip = faulted_fields(case)
    for index, received in enumerate(result.fields):
        if required[index] and index not in skip:
            assert received.lines == reference[index], "%s: field %d differs from the source" % (
                case.name, index)

    events = result.events() | model.EVENT_FRAME_MISSING
    # A lost line shows as an underflow when the raster reaches it before the next sof, else as a
    # corrected line count, so either bit may be set
    events_may = (model.EVENT_UNDERFLOW | model.EVENT_LINE_CORRECTED) if result.corrections else 0
    expects = [
        ("crc_errors", result.crc_errors),
        ("framing_errors", result.framing_errors),
        ("overruns", result.overruns),
        ("restarts_min", restarts),
        ("packets", result.packets & 0xFFFF),
        ("events", "%03x" % events),
        ("events_may", "%03x" % events_may),
    ]

    base = os.path.join(directory, case.name)
    with open(base + ".link.hex", "w") as handle:
        handle.write("".join("%05x\n" % entry for entry in cycles))
    with open(base + ".regs.hex", "w") as handle:
        handle.write("".join("%02x %04x\n" % write for write in case.registers()))
    with open(base + ".frames.hex", "w") as handle:
        for received in result.fields:
            for line in received.lines:
                handle.write("".join("%02x%02x%02x\n" % pixel for pixel in line))
    with open(base + ".frameinfo.txt", "w") as handle:
        for index, received in enumerate(result.fields):
            handle.write("%d %d %s\n" % (index, received.field, "required" if required[index] else "optional"))
        for name, value in expects:
            handle.write("expect %s %s\n" % (name, value))
        for index, line, first, last, label, _ in case.watches:
            assert required[index], "%s: a watched field must be required" % case.name
            handle.write("watch %d %d %d %d %s\n" % (index, line, first, last, label))
        if reset_points:
            handle.write("link_reset %d %d %d\n" % reset_points)

    sizes = {suffix: os.path.getsize(base + suffix)
             for suffix in (".link.hex", ".regs.hex", ".frames.hex", ".frameinfo.txt")}
    return {
        "cycles": len(cycles),
        "fields": len(result.fields),
        "required": sum(required),
        "count_start": count_start,
        "expects": dict(expects),
        "bytes": sum(sizes.values()),
    }


def describe_fault(fault):
    parts = []
    if "flip" in fault:
        parts.append("payload word %d bit %d flipped after the CRC" % fault["flip"])
    if fault.get("flip_timestamp"):
        parts.append("bit 3 of the timestamp's low count word flipped")
    if "truncate" in fault:
        parts.append("video packet stops after %d payload words" % fault["truncate"])
    if "short" in fault:
        parts.append("video packet of %d payload words with a good CRC" % fault["short"])
    if fault.get("lose"):
        parts.append("video packet not sent")
    if "overrun" in fault:
        parts.append("payload word %d followed directly by the next word" % fault["overrun"])
    if "length_bit" in fault:
        parts.append("bit %d of the length field flipped" % fault["length_bit"])
    if "garbage_video" in fault:
        parts.append("stray words after the video packet")
    if "garbage_timestamp" in fault:
        parts.append("stray words after the timestamp packet")
    return ", ".join(parts)


FORMAT_NAMES = {0: "RGB", 1: "YCbCr 4:4:4", 2: "YCbCr 4:2:2", 3: "YCbCr 4:2:0"}


def write_readme(directory, summary):
    rows = []
    for case, info in summary:
        scan = "i" if case.interlaced else "p"
        rows.append((case.name, FORMAT_NAMES[case.format],
                     "%dx%d%s" % (case.width, case.height, scan),
                     "%d/%d" % (info["required"], info["fields"]),
                     str(info["cycles"]), case.note))
    header = ("case", "format", "field", "required", "link cycles", "content")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def row_text(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [
        "Generated test cases",
        "====================",
        "",
        "Every file here is written by ``python3 model/gen_cases.py`` and must not be",
        "edited by hand. The generator is deterministic, so a second run reproduces",
        "the same files.",
        "",
        rule, row_text(header), rule,
    ]
    text += [row_text(row) for row in rows]
    text += [rule, ""]
    text += [
        "Each case NAME has four files. ``NAME.regs.hex`` holds the register",
        "writes (``AA DDDD``) to make while both reset bits of CTRL are set, and",
        "its last line is CTRL itself. ``NAME.link.hex`` holds one link cycle per",
        "line (bit 16 ``phy_rx_dv``, bits 15:0 ``phy_rx_data``), starting with",
        "%d idle cycles. ``NAME.frames.hex`` holds every field the source sends, in" % LEAD_IDLE,
        "order, as H_ACTIVE x V_ACTIVE pixels ``RRGGBB``.",
        "",
        "A line period is round(H_TOTAL * 13.468 / 10) link cycles. Each active",
        "line sends its video packet at the start of the period and a timestamp",
        "packet 16 idle cycles after it, and each blanking line sends the",
        "timestamp alone. A timestamp carries the source pixel count when its",
        "first header word is sent, counted at 74.25 MHz from a start value of",
        "its own for each case. START_FILL is set to half a line (H_ACTIVE / 8",
        "words), so that the raster starts inside the first field. A few cases",
        "set START_FILL or SYNC_POL themselves:",
        "",
    ]
    for case in CASES:
        if case.fill is not None:
            text.append("- %s: START_FILL %d" % (case.name, case.fill))
        if case.sync_pol:
            text.append("- %s: SYNC_POL %d" % (case.name, case.sync_pol))
    text += [
        "",
        "The faults are placed as follows (field and line counted from 0):",
        "",
    ]
    for case in CASES:
        for (index, line), fault in sorted(case.faults.items()):
            text.append("- %s, field %d, line %d: %s" % (case.name, index, line, describe_fault(fault)))
        if case.link_reset:
            index, before, after = case.link_reset
            if before > 0:
                start = "%d link cycles before line 0 of field %d" % (before, index)
            else:
                start = "%d link cycles into the packet of line 0 of field %d" % (-before, index)
            text.append("- %s: CTRL.link_reset set %s and cleared %d cycles after that line"
                        " began" % (case.name, start, after))
    text += [
        "",
        "``NAME.frameinfo.txt`` gives ``<index> <field> required|optional`` for",
        "each field. An optional field can be lost or shown damaged because of a",
        "restart, so it must not be compared. Its pixels are still written, with",
        "black for lines that never arrived. The ``expect`` lines give the",
        "counters and the EVENTS register after the case has been played.",
        "``events`` is the exact value with the bits of ``events_may`` masked off,",
        "because those bits depend on when a restart meets the raster.",
        "",
        "A ``watch <index> <line> <first x> <last x> <label>`` line names pixels",
        "of a required field where a short line must leave the older line's",
        "samples in a line buffer. The testbench compares them on their own as",
        "well and prints a line for each. A",
        "``link_reset <set> <clear> <next sof>`` line gives the link cycles (lines",
        "of ``NAME.link.hex``, counted from 0) at which the testbench's CTRL",
        "writes set and clear CTRL.link_reset, and the cycle at which the header",
        "of the next sof line is sent. Up to that cycle DE must stay low and",
        "STATUS.fifo_running must read 0. The model runs the traffic before and",
        "after the reset separately, because the datapath ignores the bus in",
        "between.",
        "",
        "The expected values include the restart that follows the release of the",
        "link soft reset and the restart that ends every case. When the traffic",
        "stops, the raster reaches its next field start without a new frame-start",
        "event and restarts with frame_missing. The counters must therefore be",
        "read no earlier than one field period after the last active pixel of the",
        "last field.",
        "",
    ]
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write("\n".join(text))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    directory = os.path.join(root, "tests", "cases")
    os.makedirs(directory, exist_ok=True)

    summary = []
    for case in CASES:
        info = write_case(case, directory)
        summary.append((case, info))
        print("%-14s %7d cycles  %d/%d fields required  %8d bytes  %s" % (
            case.name, info["cycles"], info["required"], info["fields"], info["bytes"],
            " ".join("%s=%s" % item for item in info["expects"].items())))
    write_readme(directory, summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
