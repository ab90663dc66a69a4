from dataclasses import dataclass, field

# IMAGE AND GRID
WIDTH = 640
HEIGHT_MAX = 480
GRID_COLUMNS = 17
GRID_ROWS = 13
GRID_SPACING = 40
GRID_WORDS = 256
BEATS_PER_ROW = WIDTH // 4
EMPTY = 0xFFFF
ZC_MAX = 65534
DROPPED_MAX = 0xFFFF

# LANE REGISTERS
CONTROL = 0
FRAME_HEIGHT = 1
WINDOW = 2
COMMIT = 3
INTRINSICS = 4
DISTORTION = 5
TRANSLATION = 6
STATUS = 7

# TOP REGISTERS
MERGE_CONTROL = 0
TOP_STATUS = 1

# STATUS FLAGS, bits of STATUS[31:16]
FLAG_GRID_REJECTED = 1 << 0
FLAG_COMMIT_PENDING = 1 << 1
FLAG_BUSY = 1 << 2
FLAG_ROW_LENGTH_ERROR = 1 << 3
FLAG_SOF_ERROR = 1 << 4


class TimingDependent(Exception):
    """The outcome depends on cycle timing that a frame-level model does not see."""


# NUMBER FORMATS
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def field_of(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


# RAY GRID
def pack_ray(rx, ry, rz):
    for component in (rx, ry, rz):
        if not -(1 << 20) <= component < (1 << 20):
            raise ValueError(f"ray component {component} outside s2.18")
    mask = (1 << 21) - 1
    return (rx & mask) | ((ry & mask) << 21) | ((rz & mask) << 42)


def unpack_ray(word):
    return (signed(word, 21), signed(word >> 21, 21), signed(word >> 42, 21))


def grid_word(i, j):
    return GRID_COLUMNS * j + i


def interpolation_weight(fraction):
    return (fraction * 128) // 5


def lerp(start, end, weight):
    return start + (((end - start) * weight) >> 10)


def interpolate(rays, u, v):
    """Bilinear ray at depth pixel (u, v); rays maps grid word to (rx, ry, rz)."""
    i, fu = divmod(u, GRID_SPACING)
    j, fv = divmod(v, GRID_SPACING)
    wu = interpolation_weight(fu)
    wv = interpolation_weight(fv)
    a = rays[grid_word(i, j)]
    b = rays[grid_word(i + 1, j)]
    c = rays[grid_word(i, j + 1)]
    e = rays[grid_word(i + 1, j + 1)]
    result = []
    for axis in range(3):
        top = lerp(a[axis], b[axis], wu)
        bottom = lerp(c[axis], e[axis], wu)
        result.append(lerp(top, bottom, wv))
    return tuple(result)


# SCALE
def scale(ray, depth, translation):
    return tuple(((component * depth) >> 14) + offset for component, offset in zip(ray, translation))


# RECIPROCAL
RECIPROCAL_SEED = [(1 << 23) // (129 + 2 * k) for k in range(64)]


def reciprocal(z):
    """Return (y1, n) with y1 / 2^16 close to 2^n / z."""
    if z <= 0:
        raise ValueError("reciprocal needs Z > 0")
    n = z.bit_length() - 1
    if n > 22:
        raise ValueError("Z wider than s24")
    mantissa = (z << (23 - n)) >> 8
    k = (mantissa >> 9) & 63
    y0 = RECIPROCAL_SEED[k]
    product = (mantissa * y0) >> 15
    y1 = (y0 * ((1 << 17) - product)) >> 16
    return y1, n


# PROJECTION
@dataclass(frozen=True)
class Coefficients:
    fx: int = 0
    fy: int = 0
    cx: int = 0
    cy: int = 0
    k1: int = 0
    k2: int = 0
    p1: int = 0
    p2: int = 0
    tx: int = 0
    ty: int = 0
    tz: int = 0
    retire_lag: int = 2
    voff: int = 0

    @classmethod
    def from_registers(cls, registers):
        window = registers[WINDOW]
        intrinsics = registers[INTRINSICS]
        distortion = registers[DISTORTION]
        translation = registers[TRANSLATION]
        return cls(
            fx=field_of(intrinsics, 0, 16),
            fy=field_of(intrinsics, 16, 16),
            cx=field_of(intrinsics, 32, 16),
            cy=field_of(intrinsics, 48, 16),
            k1=signed(distortion, 16),
            k2=signed(distortion >> 16, 16),
            p1=signed(distortion >> 32, 16),
            p2=signed(distortion >> 48, 16),
            tx=signed(translation, 16),
            ty=signed(translation >> 16, 16),
            tz=signed(translation >> 32, 16),
            retire_lag=field_of(window, 0, 4),
            voff=signed(window >> 8, 8),
        )

    def registers(self):
        """Register values (WINDOW, INTRINSICS, DISTORTION, TRANSLATION) that hold this set."""
        def pack(values):
            word = 0
            for index, value in enumerate(values):
                word |= (value & 0xFFFF) << (16 * index)
            return word
        return {
            WINDOW: (self.retire_lag & 0xF) | ((self.voff & 0xFF) << 8),
            INTRINSICS: pack((self.fx, self.fy, self.cx, self.cy)),
            DISTORTION: pack((self.k1, self.k2, self.p1, self.p2)),
            TRANSLATION: pack((self.tx, self.ty, self.tz)),
        }


@dataclass(frozen=True)
class Projection:
    xn: int
    yn: int
    xd: int
    yd: int
    u: int
    v: int


def project(x, y, z, coefficients):
    y1, n = reciprocal(z)
    xn = clamp((x * y1) >> n, -(1 << 17), (1 << 17) - 1)
    yn = clamp((y * y1) >> n, -(1 << 17), (1 << 17) - 1)

    x2 = (xn * xn) >> 16
    y2 = (yn * yn) >> 16
    xy = (xn * yn) >> 16
    r2 = x2 + y2
    r4 = (r2 * r2) >> 16
    radial = (1 << 16) + ((coefficients.k1 * r2) >> 14) + ((coefficients.k2 * r4) >> 14)

    xd = ((xn * radial) >> 16) + ((coefficients.p1 * xy) >> 13) + ((coefficients.p2 * (r2 + 2 * x2)) >> 14)
    yd = ((yn * radial) >> 16) + ((coefficients.p1 * (r2 + 2 * y2)) >> 14) + ((coefficients.p2 * xy) >> 13)
    xd = clamp(xd, -(1 << 19), (1 << 19) - 1)
    yd = clamp(yd, -(1 << 19), (1 << 19) - 1)

    u = ((coefficients.fx * xd) >> 16) + coefficients.cx
    v = ((coefficients.fy * yd) >> 16) + coefficients.cy
    return Projection(xn, yn, xd, yd, u, v)


# FOOTPRINT
@dataclass(frozen=True)
class Footprint:
    row: int  # depth row d
    column: int  # depth column
    cu: int
    cv: int
    zc: int


def footprint(row, column, depth, rays, coefficients):
    """Footprint of one depth pixel, or None when it is behind the camera."""
    ray = interpolate(rays, column, row)
    x, y, z = scale(ray, depth, (coefficients.tx, coefficients.ty, coefficients.tz))
    if z <= 0:
        return None
    position = project(x, y, z, coefficients)
    cu = (position.u - 8) >> 4
    cv = ((position.v - 8) >> 4) + coefficients.voff
    return Footprint(row, column, cu, cv, min(z >> 4, ZC_MAX))


def frame_height(register):
    height = register & 0x1FF
    return height if 2 <= height <= HEIGHT_MAX else HEIGHT_MAX


def effective_lag(retire_lag, strip_rows):
    return min(retire_lag, strip_rows - 2)


def drop_reason(item, height, lag, strip_rows):
    """Reason a footprint is dropped ('image' or 'window'), or None when it is tested."""
    if not (0 <= item.cu <= WIDTH - 2 and 0 <= item.cv <= height - 2):
        return "image"
    first = item.row - lag
    last = first + strip_rows - 2
    if item.cv < first or item.cv + 1 > last:
        return "window"
    return None


# STRIP MEMORY
def strip_slot(row_number, strip_rows):
    return row_number % strip_rows


def strip_bank(column, slot):
    return 2 * (slot & 1) + (column & 1)


def strip_address(column, slot):
    return 80 * (slot >> 1) + (column >> 3)


def strip_pixel(column):
    return (column >> 1) & 3


def valid_index(column):
    return 80 * (column & 1) + (column >> 3)


class Strip:
    """Four banks and the valid bitmap, addressed by slot as the splat and retire units do."""

    def __init__(self, strip_rows):
        if strip_rows % 2 or not 8 <= strip_rows <= 12:
            raise ValueError("STRIP_ROWS must be even, 8 to 12")
        self.strip_rows = strip_rows
        depth = 80 * strip_rows // 2
        self.banks = [[[EMPTY] * 4 for _ in range(depth)] for _ in range(4)]
        self.valid = [[False] * BEATS_PER_ROW for _ in range(strip_rows)]
        self.owner = [None] * strip_rows
        self.read_out = [False] * strip_rows

    def claim(self, row_number):
        slot = strip_slot(row_number, self.strip_rows)
        if self.read_out[slot]:
            raise AssertionError(f"row {row_number} writes slot {slot} after row {self.owner[slot]} was read out")
        if self.owner[slot] is None:
            self.owner[slot] = row_number
        elif self.owner[slot] != row_number:
            raise AssertionError(f"row {row_number} writes slot {slot} still held by row {self.owner[slot]}")
        return slot

    def read(self, column, slot):
        address = strip_address(column, slot)
        if address > 479:
            raise AssertionError("strip address beyond 479")
        if not self.valid[slot][valid_index(column)]:
            return [EMPTY] * 4
        return list(self.banks[strip_bank(column, slot)][address])

    def splat(self, cu, row_number, zc):
        """Z-test one footprint whose top row has the global number row_number."""
        for row_offset in (0, 1):
            slot = self.claim(row_number + row_offset)
            for column in (cu, cu + 1):
                word = self.read(column, slot)
                pixel = strip_pixel(column)
                word[pixel] = min(word[pixel], zc)
                self.banks[strip_bank(column, slot)][strip_address(column, slot)] = word
                self.valid[slot][valid_index(column)] = True

    def retire(self, row_number):
        """Read out one row and clear its valid bits, returning its 640 stored depths.

        The slot stays held until release(), so a footprint that reaches a row
        still being retired is caught.
        """
        slot = strip_slot(row_number, self.strip_rows)
        if self.owner[slot] not in (None, row_number):
            raise AssertionError(f"retire of row {row_number} finds slot {slot} held by row {self.owner[slot]}")
        self.owner[slot] = row_number
        pixels = [EMPTY] * WIDTH
        for word_index in range(80):
            for parity in (0, 1):
                column = 8 * word_index + parity
                word = self.read(column, slot)
                for pixel in range(4):
                    pixels[8 * word_index + 2 * pixel + parity] = word[pixel]
        self.valid[slot] = [False] * BEATS_PER_ROW
        self.read_out[slot] = True
        return pixels

    def release(self, row_number):
        slot = strip_slot(row_number, self.strip_rows)
        if self.owner[slot] == row_number:
            self.owner[slot] = None
            self.read_out[slot] = False


# RETIRE
def hole_fill(stored):
    out = []
    for column, value in enumerate(stored):
        if value != EMPTY:
            out.append(value)
            continue
        if 0 < column < WIDTH - 1:
            left = stored[column - 1]
            right = stored[column + 1]
            if left != EMPTY and right != EMPTY:
                out.append(max(left, right))
                continue
        out.append(0)
    return out


def row_beats(pixels, first_row):
    beats = []
    for beat in range(BEATS_PER_ROW):
        data = 0
        for index in range(4):
            data |= pixels[4 * beat + index] << (16 * index)
        beats.append((int(first_row and beat == 0), int(beat == BEATS_PER_ROW - 1), data))
    return beats


# LANE
@dataclass
class FrameResult:
    height: int
    coefficients: Coefficients
    lag: int
    rows: list = field(default_factory=list)  # filled pixels per color row
    drops: dict = field(default_factory=dict)  # reason -> count
    footprints: int = 0  # tested footprints
    window_edges: dict = field(default_factory=lambda: {"first": 0, "last": 0})  # window drops by edge

    def beats(self):
        result = []
        for index, pixels in enumerate(self.rows):
            result.extend(row_beats(pixels, index == 0))
        return result


class Lane:
    """Frame-level model of d2c_lane as seen at its ports and registers."""

    def __init__(self, lane_id=0, strip_rows=12):
        self.lane_id = lane_id
        self.strip_rows = strip_rows
        self.strip = Strip(strip_rows)
        self.registers = {
            CONTROL: 0,
            FRAME_HEIGHT: HEIGHT_MAX,
            WINDOW: 2,
            INTRINSICS: 0,
            DISTORTION: 0,
            TRANSLATION: 0,
        }
        self.shadow = Coefficients.from_registers(self.registers)
        self.grid = [None] * GRID_WORDS
        self.commit_pending = False
        self.dropped = 0
        self.grid_rejected = False
        self.row_length_error = False
        self.sof_error = False
        self.in_frame = False
        self.flushing = False
        self.next_row_number = 0
        self.retiring = []
        self.frames = []
        self.frame = None

    # REGISTER WRITES
    @property
    def enabled(self):
        return bool(self.registers[CONTROL] & 1)

    @property
    def busy(self):
        return self.in_frame or self.flushing

    def write(self, register, data):
        data &= (1 << 64) - 1
        if register == COMMIT:
            self.commit_pending = True
        elif register == STATUS:
            if self.busy:
                raise TimingDependent("STATUS clear while a frame is under way")
            self.dropped = 0
            self.grid_rejected = False
            self.row_length_error = False
            self.sof_error = False
        elif register in self.registers:
            self.registers[register] = data
            if register in (WINDOW, INTRINSICS, DISTORTION, TRANSLATION):
                # A write to a shadowed register withdraws a pending commit.
                self.commit_pending = False

    def write_grid(self, word, data):
        # Inside a frame the lane is busy whatever the timing, but the end of a flush is not known here.
        if self.enabled or self.in_frame:
            self.grid_rejected = True
            return
        if self.flushing:
            raise TimingDependent("grid write while disabled but possibly still flushing")
        if word < GRID_WORDS:
            self.grid[word] = data & ((1 << 63) - 1)

    def settle(self):
        """Let the flush of the last frame finish (the source's blanking)."""
        self.flushing = False

    def status(self):
        flags = (
            (FLAG_GRID_REJECTED if self.grid_rejected else 0)
            | (FLAG_COMMIT_PENDING if self.commit_pending else 0)
            | (FLAG_BUSY if self.busy else 0)
            | (FLAG_ROW_LENGTH_ERROR if self.row_length_error else 0)
            | (FLAG_SOF_ERROR if self.sof_error else 0)
        )
        return self.dropped | (flags << 16)

    # INGRESS
    def push(self, depth, tuser=0, tlast=0):
        if not self.in_frame:
            if not tuser or not self.enabled:
                return
            self.start_frame()
        elif tuser:
            self.sof_error = True

        if bool(tlast) != (self.column == WIDTH - 1):
            self.row_length_error = True

        self.pixel(self.row, self.column, depth & 0xFFFF)

        self.column += 1
        if self.column == WIDTH:
            self.column = 0
            self.row += 1
            if self.row == self.frame.height:
                self.end_frame()

    def start_frame(self):
        self.flushing = False
        if self.commit_pending:
            self.shadow = Coefficients.from_registers(self.registers)
            self.commit_pending = False
        height = frame_height(self.registers[FRAME_HEIGHT])
        lag = effective_lag(self.shadow.retire_lag, self.strip_rows)
        self.frame = FrameResult(height, self.shadow, lag, drops={"behind": 0, "image": 0, "window": 0})
        self.rays = {}
        self.first_row_number = self.next_row_number
        self.next_row_number += height
        self.next_retire = 0
        self.in_frame = True
        self.row = 0
        self.column = 0

    def ray_table(self, row):
        j = row // GRID_SPACING
        words = range(grid_word(0, j), grid_word(0, j + 2))
        for word in words:
            if word not in self.rays:
                if self.grid[word] is None:
                    raise ValueError(f"grid word {word} used but never written")
                self.rays[word] = unpack_ray(self.grid[word])
        return self.rays

    def drop(self, reason):
        self.frame.drops[reason] += 1
        self.dropped = min(self.dropped + 1, DROPPED_MAX)

    def pixel(self, row, column, depth):
        # Rows are read out as early and released as late as the window rule allows.
        if column == 0:
            self.retire_until(row - self.frame.lag - 1)
            self.release_until(self.first_row_number + row - self.frame.lag - 2)
        if depth == 0:
            return
        item = footprint(row, column, depth, self.ray_table(row), self.frame.coefficients)
        if item is None:
            self.drop("behind")
            return
        reason = drop_reason(item, self.frame.height, self.frame.lag, self.strip_rows)
        if reason:
            if reason == "window":
                self.frame.window_edges["first" if item.cv < row - self.frame.lag else "last"] += 1
            self.drop(reason)
            return
        self.frame.footprints += 1
        self.strip.splat(item.cu, self.first_row_number + item.cv, item.zc)

    # RETIRE
    def retire_until(self, last_row):
        """Retire color rows up to last_row, in order."""
        while self.next_retire <= min(last_row, self.frame.height - 1):
            row_number = self.first_row_number + self.next_retire
            stored = self.strip.retire(row_number)
            self.retiring.append(row_number)
            self.frame.rows.append(hole_fill(stored))
            self.next_retire += 1

    def release_until(self, last_row_number):
        while self.retiring and self.retiring[0] <= last_row_number:
            self.strip.release(self.retiring.pop(0))

    def end_frame(self):
        # The next frame starts once the last row's retire has started, so that row alone stays held.
        self.retire_until(self.frame.height - 1)
        self.release_until(self.next_row_number - 2)
        self.frames.append(self.frame)
        self.in_frame = False
        self.flushing = True

    def beats(self):
        result = []
        for frame in self.frames:
            result.extend(frame.beats())
        return result


# TOP
def pack_beats(lane_beats):
    """Pack lane beats two by two into 128-bit beats (TUSER of the first, TLAST of the second)."""
    if len(lane_beats) % 2:
        raise ValueError("odd number of lane beats")
    packed = []
    for index in range(0, len(lane_beats), 2):
        first = lane_beats[index]
        second = lane_beats[index + 1]
        packed.append((first[0], second[1], first[2] | (second[2] << 64)))
    return packed


class Top:
    """Frame-level model of d2c_top: six lanes, the ring nodes and the packers."""

    LANES = 6

    def __init__(self, strip_rows=12):
        self.lanes = [Lane(lane_id, strip_rows) for lane_id in range(self.LANES)]
        self.lane_mask = 0x3F
        self.kept = [[] for _ in range(self.LANES)]
        self.taken = [0] * self.LANES

    def write(self, node, register, data, grid=False):
        if node == 0:
            if not grid and register == MERGE_CONTROL:
                if (data & 0x3F) != self.lane_mask and any(lane.busy for lane in self.lanes):
                    raise TimingDependent("lane_mask change while a lane is busy")
                self.lane_mask = data & 0x3F
            return
        lane = self.lanes[node - 1]
        if grid:
            lane.write_grid(register, data)
        else:
            lane.write(register, data)

    def push(self, lane_index, depth, tuser=0, tlast=0):
        lane = self.lanes[lane_index]
        lane.push(depth, tuser, tlast)
        self.collect(lane_index)

    def collect(self, lane_index):
        lane = self.lanes[lane_index]
        while self.taken[lane_index] < len(lane.frames):
            frame = lane.frames[self.taken[lane_index]]
            self.taken[lane_index] += 1
            if self.lane_mask >> lane_index & 1:
                self.kept[lane_index].extend(pack_beats(frame.beats()))

    def settle(self):
        for lane in self.lanes:
            lane.settle()

    def beats(self, lane_index):
        return self.kept[lane_index]


# RING
def ring_header(node, address, write=True, grid=False):
    limit = 0xFF if grid else 0x7
    if not 0 <= address <= limit:
        raise ValueError("ring address out of range")
    return (node << 13) | (int(write) << 12) | (int(grid) << 10) | address


def ring_frame(node, address, data, write=True, grid=False):
    words = [ring_header(node, address, write, grid)]
    words.extend((data >> (16 * index)) & 0xFFFF for index in range(4))
    return words


# TEST CASES
@dataclass(frozen=True)
class ConfigEntry:
    phase: int
    node: int
    grid: bool
    address: int
    data: int

    def encode(self):
        return (
            (self.phase << 80)
            | (self.node << 77)
            | (int(self.grid) << 76)
            | (self.address << 64)
            | (self.data & ((1 << 64) - 1))
        )

    @classmethod
    def decode(cls, word):
        return cls(
            phase=field_of(word, 80, 4),
            node=field_of(word, 77, 3),
            grid=bool(field_of(word, 76, 1)),
            address=field_of(word, 64, 12),
            data=field_of(word, 0, 64),
        )


def frame_pixels(depths):
    """Well-formed transfers (tuser, tlast, depth) for one frame given as rows of depths."""
    transfers = []
    for row, values in enumerate(depths):
        if len(values) != WIDTH:
            raise ValueError("a depth row must hold 640 pixels")
        for column, depth in enumerate(values):
            transfers.append((int(row == 0 and column == 0), int(column == WIDTH - 1), depth))
    return transfers


def apply_entries(target, entries, phase):
    for entry in entries:
        if entry.phase != phase:
            continue
        if isinstance(target, Top):
            target.write(entry.node, entry.address, entry.data, entry.grid)
        elif entry.node == target.lane_id + 1:
            if entry.grid:
                target.write_grid(entry.address, entry.data)
            else:
                target.write(entry.address, entry.data)


# Points of frame p - 1 at which the writes of phase p are applied
AFTER_START = 0  # after the frame's first pixel
MIDDLE = 1  # after the first half of the frame's pixels, and before its last
SETTLED = 2  # after the frame's last pixel, once busy has fallen


def run_case(target, entries, frames, points=None, observe=None):
    """Drive a Lane or Top through a case.

    frames[f] is the list of transfers of frame f (one list per lane for a Top).
    Phase 0 entries go before frame 0, phase p entries at points[p] of frame
    p - 1 (AFTER_START when not given, the only point a Top takes). observe(p)
    is called after the entries of phase p. Returns the dropped_footprints
    count after frame 0 (lane only).
    """
    points = points or {}
    if any(entry.phase > len(frames) for entry in entries):
        raise ValueError("an entry's phase has no frame to follow")
    if isinstance(target, Top) and any(point != AFTER_START for point in points.values()):
        raise ValueError("a top case applies its phases after the first pixel only")
    apply_entries(target, entries, 0)
    if observe:
        observe(0)
    dropped_first = None
    for index, frame in enumerate(frames):
        target.settle()
        if isinstance(target, Top):
            for lane_index, transfers in enumerate(frame):
                tuser, tlast, depth = transfers[0]
                target.push(lane_index, depth, tuser, tlast)
            apply_entries(target, entries, index + 1)
            if observe:
                observe(index + 1)
            for lane_index, transfers in enumerate(frame):
                for tuser, tlast, depth in transfers[1:]:
                    target.push(lane_index, depth, tuser, tlast)
        else:
            point = points.get(index + 1, AFTER_START)
            split = {AFTER_START: 1, MIDDLE: len(frame) // 2, SETTLED: len(frame)}[point]
            for tuser, tlast, depth in frame[:split]:
                target.push(depth, tuser, tlast)
            if point == SETTLED:
                target.settle()
            apply_entries(target, entries, index + 1)
            if observe:
                observe(index + 1)
            for tuser, tlast, depth in frame[split:]:
                target.push(depth, tuser, tlast)
            if index == 0:
                dropped_first = target.dropped
    target.settle()
    return dropped_first
