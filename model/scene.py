# Scene files and stripe pixel streams

import dataclasses

import numpy as np

STRIPES = 4
STRIPE_COLUMNS = 480
FRAME_LINES = 1080
HBLANK_MAX = 4000

OP_END = 0x00
OP_FRAME = 0x01
OP_NOISE = 0x02
OP_RECT = 0x03
OP_POINT = 0x04
OP_EVENT = 0x05
OP_TABLE = 0x06
OP_RESET = 0x07
OP_READY = 0x08

FLAG_NO_LIST = 0x1
FLAG_CHECK_LATENCY = 0x2
FLAG_RANDOM_SKEW = 0x4

EVENT_NO_EOL = 1
EVENT_LONG_LINE = 2
EVENT_SHORT_LINE = 3
EVENT_NO_SOF = 4
EVENT_EARLY_SOF = 5
EVENT_DROP_PIXEL = 6
EVENT_STOP = 7
EVENT_NAMES = {
    EVENT_NO_EOL: "NO_EOL",
    EVENT_LONG_LINE: "LONG_LINE",
    EVENT_SHORT_LINE: "SHORT_LINE",
    EVENT_NO_SOF: "NO_SOF",
    EVENT_EARLY_SOF: "EARLY_SOF",
    EVENT_DROP_PIXEL: "DROP_PIXEL",
    EVENT_STOP: "STOP",
}

RESET_MID_LINE = 0
RESET_MID_READOUT = 1

READY_ALWAYS = 0
READY_RANDOM = 1
READY_AFTER_FIRST = 2
READY_ROW_END = 3

NOISE_SEED_STEP = 0x9E3779B9
MASK32 = 0xFFFFFFFF


class SceneError(Exception):
    pass


@dataclasses.dataclass
class Noise:
    seed: int
    density: int
    base: int
    range: int


@dataclasses.dataclass
class Rect:
    stripe_mask: int
    disparity: int
    x0: int
    x1: int
    y0: int
    y1: int


@dataclasses.dataclass
class Point:
    stripe: int
    x: int
    y: int
    disparity: int


@dataclasses.dataclass
class Event:
    stripe: int
    kind: int
    line: int
    param: int


@dataclasses.dataclass
class TableEntry:
    row: int
    ground: int
    threshold: int


@dataclasses.dataclass
class Reset:
    where: int
    line: int
    value: int


@dataclasses.dataclass
class Ready:
    mode: int
    b: int
    c: int


@dataclasses.dataclass
class Frame:
    flags: int
    hblank: int
    vblank: int
    noise: Noise = None
    rects: list = dataclasses.field(default_factory=list)
    points: list = dataclasses.field(default_factory=list)
    events: list = dataclasses.field(default_factory=list)
    tables: list = dataclasses.field(default_factory=list)
    reset: Reset = None
    ready: Ready = None

    @property
    def no_list(self):
        return bool(self.flags & FLAG_NO_LIST)

    @property
    def check_latency(self):
        return bool(self.flags & FLAG_CHECK_LATENCY)

    @property
    def random_skew(self):
        return bool(self.flags & FLAG_RANDOM_SKEW)


@dataclasses.dataclass
class Scene:
    tables: list = dataclasses.field(default_factory=list)
    frames: list = dataclasses.field(default_factory=list)


# Read hex words, one per line, with // comments
def read_words(path):
    words = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("//", 1)[0].strip()
            if not text:
                continue
            for item in text.split():
                try:
                    words.append(int(item, 16))
                except ValueError:
                    raise SceneError(f"{path}:{number}: not a hex word: {item!r}")
    return words


def parse_words(words):
    scene = Scene()
    frame = None
    if len(words) % 4:
        raise SceneError(f"scene holds {len(words)} words, not a multiple of 4")
    for index in range(0, len(words), 4):
        op, a, b, c = words[index:index + 4]
        if op == OP_END:
            if index + 4 != len(words):
                raise SceneError("words follow the END command")
            return scene
        if op == OP_FRAME:
            if a & ~0x7:
                raise SceneError(f"FRAME flags 0x{a:x} has unknown bits")
            if b > HBLANK_MAX:
                raise SceneError(f"FRAME hblank {b} is above {HBLANK_MAX}")
            frame = Frame(flags=a, hblank=b, vblank=c)
            scene.frames.append(frame)
            continue
        if op == OP_TABLE:
            if a > 127 or b > 0xFFFF or c > 0xFFFF:
                raise SceneError(f"TABLE row {a} ground {b} threshold {c} out of range")
            entry = TableEntry(row=a, ground=b, threshold=c)
            (frame.tables if frame else scene.tables).append(entry)
            continue
        if frame is None:
            raise SceneError(f"command 0x{op:02x} before the first FRAME")
        if op == OP_NOISE:
            noise = Noise(seed=a, density=b, base=c & 0xFF, range=(c >> 8) & 0xFF)
            if a == 0 or b > 256 or noise.range == 0 or noise.base + noise.range > 128:
                raise SceneError(f"NOISE {noise} out of range")
            if frame.noise is not None:
                raise SceneError("two NOISE commands in one frame")
            frame.noise = noise
        elif op == OP_RECT:
            rect = Rect(stripe_mask=(a >> 28) & 0xF, disparity=(a >> 16) & 0x7F,
                        x0=(b >> 16) & 0x3FF, x1=b & 0x3FF, y0=(c >> 16) & 0x7FF, y1=c & 0x7FF)
            if not (rect.x0 <= rect.x1 < STRIPE_COLUMNS and rect.y0 <= rect.y1 < FRAME_LINES):
                raise SceneError(f"RECT {rect} out of range")
            frame.rects.append(rect)
        elif op == OP_POINT:
            point = Point(stripe=a, x=b, y=(c >> 16) & 0x7FF, disparity=c & 0x7F)
            if a >= STRIPES or b >= STRIPE_COLUMNS or point.y >= FRAME_LINES:
                raise SceneError(f"POINT {point} out of range")
            frame.points.append(point)
        elif op == OP_EVENT:
            event = Event(stripe=(a >> 28) & 0xF, kind=a & 0xFF, line=b, param=c)
            if event.stripe >= STRIPES or event.kind not in EVENT_NAMES or b >= FRAME_LINES:
                raise SceneError(f"EVENT {event} out of range")
            frame.events.append(event)
        elif op == OP_RESET:
            if frame.reset is not None or a not in (RESET_MID_LINE, RESET_MID_READOUT):
                raise SceneError(f"RESET where={a} is unknown or repeated")
            frame.reset = Reset(where=a, line=b, value=c)
        elif op == OP_READY:
            if frame.ready is not None or a > READY_ROW_END:
                raise SceneError(f"READY mode={a} is unknown or repeated")
            frame.ready = Ready(mode=a, b=b, c=c)
        else:
            raise SceneError(f"unknown op 0x{op:02x}")
    raise SceneError("scene has no END command")


def read_scene(path):
    return parse_words(read_words(path))


# Encode commands as words with a comment each
def encode(scene):
    groups = []
    for entry in scene.tables:
        groups.append(_table_group(entry))
    for number, frame in enumerate(scene.frames, 1):
        names = [name for bit, name in ((FLAG_NO_LIST, "NO_LIST"), (FLAG_CHECK_LATENCY, "CHECK_LATENCY"),
                                        (FLAG_RANDOM_SKEW, "RANDOM_SKEW")) if frame.flags & bit]
        groups.append((f"FRAME {number}: {' '.join(names) or 'no flags'}, hblank {frame.hblank}, "
                       f"vblank {frame.vblank}", [OP_FRAME, frame.flags, frame.hblank, frame.vblank]))
        for entry in frame.tables:
            groups.append(_table_group(entry))
        if frame.noise:
            noise = frame.noise
            groups.append((f"NOISE seed 0x{noise.seed:08x} density {noise.density} disparity "
                           f"{noise.base}..{noise.base + noise.range - 1}",
                           [OP_NOISE, noise.seed, noise.density, (noise.range << 8) | noise.base]))
        for rect in frame.rects:
            groups.append((f"RECT stripes 0x{rect.stripe_mask:x} disparity {rect.disparity} "
                           f"x {rect.x0}..{rect.x1} y {rect.y0}..{rect.y1}",
                           [OP_RECT, (rect.stripe_mask << 28) | (rect.disparity << 16),
                            (rect.x0 << 16) | rect.x1, (rect.y0 << 16) | rect.y1]))
        for point in frame.points:
            groups.append((None, [OP_POINT, point.stripe, point.x, (point.y << 16) | point.disparity]))
        for event in frame.events:
            groups.append((f"EVENT {EVENT_NAMES[event.kind]} stripe {event.stripe} line {event.line} "
                           f"param {event.param}",
                           [OP_EVENT, (event.stripe << 28) | event.kind, event.line, event.param]))
        if frame.reset:
            reset = frame.reset
            where = "mid-line" if reset.where == RESET_MID_LINE else "mid-readout"
            groups.append((f"RESET {where} {reset.line} {reset.value}",
                           [OP_RESET, reset.where, reset.line, reset.value]))
        if frame.ready:
            ready = frame.ready
            groups.append((f"READY mode {ready.mode} b {ready.b} c {ready.c}",
                           [OP_READY, ready.mode, ready.b, ready.c]))
    groups.append(("END", [OP_END, 0, 0, 0]))
    return groups


def _table_group(entry):
    return (f"TABLE row {entry.row} ground {entry.ground} threshold {entry.threshold}",
            [OP_TABLE, entry.row, entry.ground, entry.threshold])


def scene_text(scene, header):
    lines = [f"// {text}" for text in header]
    points = 0
    for comment, words in encode(scene):
        if comment is None:
            if points == 0:
                lines.append("// POINT commands")
            points += 1
        else:
            points = 0
            lines.append(f"// {comment}")
        lines.extend(f"{word & MASK32:08x}" for word in words)
    return "\n".join(lines) + "\n"


# Step the noise generator
def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def stripe_seed(seed, stripe):
    return (seed ^ (NOISE_SEED_STEP * (stripe + 1))) & MASK32


# Generate the xorshift32 outputs r1..rN for one stripe
def noise_sequence(state, count, block=720):
    if state == 0:
        raise SceneError("noise state is zero for a stripe; choose another seed")

    # Build the jump of one block as a GF(2) matrix, one column per state bit
    columns = []
    for bit in range(32):
        value = 1 << bit
        for _ in range(block):
            value = xorshift32(value)
        columns.append(value)

    # Find the state at each block start
    blocks = -(-count // block)
    starts = np.empty(blocks, dtype=np.uint32)
    value = state
    for index in range(blocks):
        starts[index] = value
        jumped = 0
        bit = 0
        while value:
            if value & 1:
                jumped ^= columns[bit]
            value >>= 1
            bit += 1
        value = jumped

    # Step every block in parallel
    values = np.empty((blocks, block), dtype=np.uint32)
    lanes = starts.copy()
    for step in range(block):
        lanes ^= lanes << np.uint32(13)
        lanes ^= lanes >> np.uint32(17)
        lanes ^= lanes << np.uint32(5)
        values[:, step] = lanes
    return values.reshape(-1)[:count]


# Disparity of every pixel position of one stripe
def stripe_image(frame, stripe):
    image = np.zeros((FRAME_LINES, STRIPE_COLUMNS), dtype=np.uint8)
    noise = frame.noise
    if noise is not None:
        values = noise_sequence(stripe_seed(noise.seed, stripe), FRAME_LINES * STRIPE_COLUMNS)
        disparity = noise.base + (values >> np.uint32(8)) % np.uint32(noise.range)
        disparity[(values & np.uint32(255)) >= noise.density] = 0
        image[:, :] = disparity.reshape(FRAME_LINES, STRIPE_COLUMNS)
    for rect in frame.rects:
        if rect.stripe_mask >> stripe & 1:
            image[rect.y0:rect.y1 + 1, rect.x0:rect.x1 + 1] = rect.disparity
    for point in frame.points:
        if point.stripe == stripe:
            image[point.y, point.x] = point.disparity
    return image


@dataclasses.dataclass
class Burst:
    slots: int
    pixels: list
    plain: bool


PLAIN_BURST = Burst(slots=STRIPE_COLUMNS, pixels=None, plain=True)


# Pixels of one line burst as (offset, disparity, sof, eol)
def line_burst(frame_events, stripe, line, image_row):
    events = frame_events.get((stripe, line), [])
    sof_first = line == 0 and not frame_events.get((stripe, "no_sof"))
    if line == frame_events.get((stripe, "early_sof")):
        sof_first = True
    if not events and not sof_first:
        return PLAIN_BURST

    # Line length and the source column of each slot
    length = STRIPE_COLUMNS
    for event in events:
        if event.kind == EVENT_LONG_LINE:
            length += event.param
        elif event.kind == EVENT_SHORT_LINE:
            length -= event.param
    if not 0 < length <= 2 * STRIPE_COLUMNS:
        raise SceneError(f"stripe {stripe} line {line} has {length} pixels")
    sources = [slot if slot < STRIPE_COLUMNS else slot - STRIPE_COLUMNS for slot in range(length)]
    eol = [False] * length
    eol[-1] = True
    sent = [True] * length
    for event in events:
        if event.kind == EVENT_NO_EOL:
            eol[-1] = False
        elif event.kind == EVENT_DROP_PIXEL:
            if event.param >= length:
                raise SceneError(f"DROP_PIXEL column {event.param} is past the line")
            sent[event.param] = False

    pixels = []
    for slot in range(length):
        if sent[slot]:
            pixels.append([slot, int(image_row[sources[slot]]), False, eol[slot]])
    if sof_first and pixels:
        pixels[0][2] = True
    return Burst(slots=length, pixels=[tuple(pixel) for pixel in pixels], plain=False)


# Index a frame's events by stripe and line
def event_index(frame):
    index = {}
    for event in frame.events:
        if event.kind == EVENT_NO_SOF:
            index[(event.stripe, "no_sof")] = True
        elif event.kind == EVENT_EARLY_SOF:
            index[(event.stripe, "early_sof")] = event.line
        elif event.kind == EVENT_STOP:
            index["stop"] = min(index.get("stop", FRAME_LINES - 1), event.line)
        else:
            index.setdefault((event.stripe, event.line), []).append(event)
    return index
