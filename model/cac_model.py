from dataclasses import dataclass, field

TILE_WIDTH = 256
TILE_STEP = 240
HALO = 8
PAIRS = 128
FIRST_PAIR = 4
LAST_PAIR = 123
TABLE_SIZE = 33
WINDOW_COLS = 10
H = (WINDOW_COLS - 4) // 2

# RING BIT MAP
FIELDS = [
    ("frame_count", 0, 16),
    ("tuser_error", 16, 1),
    ("tlast_error", 17, 1),
    ("frame_dropped", 18, 1),
    ("tile_rows", 19, 12),
    ("frame_tiles", 31, 6),
    ("reach_y_m1", 37, 2),
    ("reach_x", 39, 3),
    ("centre_x", 42, 14),
    ("centre_y", 56, 12),
    ("rsq_shift", 68, 5),
    ("fringe_enable", 865, 1),
    ("grad_threshold", 866, 10),
    ("hue_threshold", 876, 10),
    ("fringe_strength", 886, 5),
]
TABLE_R_LSB = 73
TABLE_B_LSB = 469
STATUS_BITS = 19


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def gray(value):
    return value ^ (value >> 1)


@dataclass
class Settings:
    tile_rows: int = 0
    frame_tiles: int = 0
    reach_y_m1: int = 0
    reach_x: int = 0
    centre_x: int = 0
    centre_y: int = 0
    rsq_shift: int = 0
    table_r: list = field(default_factory=lambda: [0] * TABLE_SIZE)
    table_b: list = field(default_factory=lambda: [0] * TABLE_SIZE)
    fringe_enable: int = 0
    grad_threshold: int = 0
    hue_threshold: int = 0
    fringe_strength: int = 0

    @property
    def reach_y(self):
        return self.reach_y_m1 + 1

    def copy(self, **changes):
        values = dict(self.__dict__)
        values["table_r"] = list(self.table_r)
        values["table_b"] = list(self.table_b)
        values.update(changes)
        return Settings(**values)


def settings_from_image(image):
    values = {}
    for name, lsb, width in FIELDS[4:]:
        values[name] = (image >> lsb) & ((1 << width) - 1)
    values["table_r"] = [to_signed(image >> (TABLE_R_LSB + 12 * n), 12) for n in range(TABLE_SIZE)]
    values["table_b"] = [to_signed(image >> (TABLE_B_LSB + 12 * n), 12) for n in range(TABLE_SIZE)]
    return Settings(**values)


def image_from_settings(settings, status=0):
    image = status & ((1 << STATUS_BITS) - 1)
    for name, lsb, width in FIELDS[4:]:
        value = getattr(settings, name)
        assert 0 <= value < (1 << width), (name, value)
        image |= value << lsb
    for n in range(TABLE_SIZE):
        for lsb, table in ((TABLE_R_LSB, settings.table_r), (TABLE_B_LSB, settings.table_b)):
            assert -2048 <= table[n] <= 2047
            image |= (table[n] & 0xFFF) << (lsb + 12 * n)
    return image


def status_word(frame_count, tuser_error, tlast_error, frame_dropped):
    return (gray(frame_count & 0xFFFF) | (tuser_error << 16) | (tlast_error << 17)
            | (frame_dropped << 18))


# PIXELS AND BEATS
def pack_pixel(r, g, b):
    return r | (g << 10) | (b << 20)


def unpack_pixel(word):
    return word & 1023, (word >> 10) & 1023, (word >> 20) & 1023


def pack_beat(pixel0, pixel1):
    return pack_pixel(*pixel0) | (pack_pixel(*pixel1) << 30)


def unpack_beat(data):
    return unpack_pixel(data & 0x3FFFFFFF), unpack_pixel((data >> 30) & 0x3FFFFFFF)


# COORDINATE GENERATION
def displacement(settings, table, x, y):
    dxr = x - settings.centre_x
    dyr = y - settings.centre_y
    rsq = dxr * dxr + dyr * dyr
    u = min(rsq >> settings.rsq_shift, 8192)
    i = u >> 8
    f = u & 255
    entries = list(table) + [table[32]]
    scale = entries[i] + (((entries[i + 1] - entries[i]) * f + 128) >> 8)
    scale = clamp(scale, -2048, 2047)
    rx = min(settings.reach_x, H)
    ry = settings.reach_y
    ddx = clamp((dxr * scale + 512) >> 10, -64 * rx, 64 * rx)
    ddy = clamp((dyr * scale + 512) >> 10, -64 * ry, 64 * ry)
    return ddx, ddy


# BILINEAR INTERPOLATION
def interpolate(plane, c, y, ddx, ddy, top_row):
    ix = c + (ddx >> 6)
    fx = ddx & 63
    iy = y + (ddy >> 6)
    fy = ddy & 63
    ya = clamp(iy, 0, top_row)
    yb = clamp(iy + 1, 0, top_row)
    h_top = min((plane[ya][ix] * (64 - fx) + plane[ya][ix + 1] * fx + 8) >> 4, 4095)
    h_bot = min((plane[yb][ix] * (64 - fx) + plane[yb][ix + 1] * fx + 8) >> 4, 4095)
    return min((h_top * (64 - fy) + h_bot * fy + 128) >> 8, 1023)


# FRINGE SUPPRESSION
def fringe(settings, green, c, y, top_row, r_interp, b_interp):
    def g(j, k):
        return green[clamp(y + j, 0, top_row)][c + k]

    gx = g(-1, 1) + 2 * g(0, 1) + g(1, 1) - g(-1, -1) - 2 * g(0, -1) - g(1, -1)
    gy = g(1, -1) + 2 * g(1, 0) + g(1, 1) - g(-1, -1) - 2 * g(-1, 0) - g(-1, 1)
    grad = min((abs(gx) + abs(gy) + 4) >> 3, 1023)
    centre = g(0, 0)
    dr = r_interp - centre
    db = b_interp - centre
    fire = (settings.fringe_enable and grad > settings.grad_threshold
            and dr > settings.hue_threshold and db > settings.hue_threshold)
    if not fire:
        return r_interp, b_interp
    k = min(settings.fringe_strength, 16)
    r_out = clamp(r_interp - ((dr * k + 8) >> 4), 0, 1023)
    b_out = clamp(b_interp - ((db * k + 8) >> 4), 0, 1023)
    return r_out, b_out


def correct_pixel(settings, planes, tile, c, y, top_row):
    red, green, blue = planes
    x = TILE_STEP * tile + c - HALO
    ddx, ddy = displacement(settings, settings.table_r, x, y)
    r_interp = interpolate(red, c, y, ddx, ddy, top_row)
    ddx, ddy = displacement(settings, settings.table_b, x, y)
    b_interp = interpolate(blue, c, y, ddx, ddy, top_row)
    r_out, b_out = fringe(settings, green, c, y, top_row, r_interp, b_interp)
    return r_out, green[y][c], b_out


def tile_planes(rows):
    """R, G and B planes, indexed [row][column], of rows of 128 beats."""
    planes = ([], [], [])
    for beats in rows:
        for plane in planes:
            plane.append([0] * TILE_WIDTH)
        for p, data in enumerate(beats):
            for half, pixel in enumerate(unpack_beat(data)):
                for channel in range(3):
                    planes[channel][-1][2 * p + half] = pixel[channel]
    return planes


def correct_tile(settings, rows, tile, top_row):
    """Output rows 0..top_row of a tile given as rows of 128 beats."""
    planes = tile_planes(rows[:top_row + 1])
    output = []
    for y in range(top_row + 1):
        row = []
        for q in range(FIRST_PAIR, LAST_PAIR + 1):
            pixels = [correct_pixel(settings, planes, tile, 2 * q + half, y, top_row)
                      for half in range(2)]
            row.append(pack_beat(*pixels))
        output.append(row)
    return output


# STREAM BEHAVIOUR
@dataclass
class OutBeat:
    data: int
    tuser: int
    tlast: int


@dataclass
class TileOutput:
    """One tile's output rows with what the testbench needs for latency."""
    frame: int
    tile: int
    reach_y: int
    ordinals: list
    beats: list
    early: bool


class CacModel:
    def __init__(self):
        self.frames_started = 0
        self.tiles = []
        self.reset()

    def reset(self):
        self.pending = Settings()
        self.active = Settings()
        self.frame_count = 0
        self.tuser_error = 0
        self.tlast_error = 0
        self.frame_dropped = 0
        self.state = "frame"
        self.tile = 0
        self.rows = []
        self.row_ordinals = []
        self.tile_ended = 0

    def load(self, image):
        self.pending = settings_from_image(image)

    def status(self):
        return status_word(self.frame_count, self.tuser_error, self.tlast_error,
                           self.frame_dropped)

    # frame and tile starts
    def _start_frame(self):
        self.frame_count += 1
        self.frames_started += 1
        self.active = self.pending.copy()
        if self.active.tile_rows == 0 or self.active.frame_tiles == 0:
            self.frame_dropped = 1
            self.state = "discard"
            return False
        self.tile = 0
        return True

    def _start_tile(self):
        self.state = "row"
        self.rows = [[]]
        self.row_ordinals = [[]]

    def _take(self, data, tlast, ordinal):
        column = len(self.rows[-1])
        if bool(tlast) != (column == PAIRS - 1):
            self.tlast_error = 1
        self.rows[-1].append(data & ((1 << 60) - 1))
        self.row_ordinals[-1].append(ordinal)
        if column + 1 < PAIRS:
            return
        if len(self.rows) == self.active.tile_rows:
            self._finish_tile(len(self.rows) - 1)
            self._next_tile()
            self.tile_ended = self.active.reach_y
        else:
            self.rows.append([])
            self.row_ordinals.append([])

    def _next_tile(self):
        if self.tile + 1 < self.active.frame_tiles:
            self.tile += 1
            self.state = "tile"
        else:
            self.state = "frame"

    def _finish_tile(self, top_row, early=False):
        rows = [list(r) for r in self.rows[:top_row + 1]]
        ordinals = [list(o) for o in self.row_ordinals[:top_row + 1]]
        for beats, marks in zip(rows, ordinals):
            while len(beats) < PAIRS:
                beats.append(0)
                marks.append(None)
        pixels = correct_tile(self.active, rows, self.tile, top_row)
        beats = []
        for y, row in enumerate(pixels):
            for n, data in enumerate(row):
                tuser = 0
                if y == 0 and n == 0:
                    tuser = 2 | (1 if self.tile == 0 else 0)
                beats.append(OutBeat(data, tuser, int(n == len(row) - 1)))
        self.tiles.append(TileOutput(self.frames_started, self.tile, self.active.reach_y,
                                     ordinals, beats, early))
        self.rows = []
        self.row_ordinals = []

    def beat(self, data, tuser, tlast, ordinal=None):
        tuser &= 3
        self.tile_ended = 0
        if self.state in ("frame", "discard"):
            if tuser & 1:
                if self._start_frame():
                    self._start_tile()
                    self._take(data, tlast, ordinal)
            elif self.state == "frame":
                self.tuser_error = 1
            return
        if self.state == "tile":
            if tuser & 1:
                self.tuser_error = 1
                self.state = "frame"
                self.beat(data, tuser, tlast, ordinal)
            elif tuser == 2:
                self._start_tile()
                self._take(data, tlast, ordinal)
            else:
                self.tuser_error = 1
            return

        # a start marker inside a tile ends it early
        if tuser:
            self.tuser_error = 1
            if len(self.rows[-1]) > 0:
                top_row = len(self.rows) - 1
            else:
                top_row = len(self.rows) - 2
            self._finish_tile(top_row, early=True)
            if tuser & 1:
                self.state = "frame"
            else:
                self._next_tile()
            self.beat(data, tuser, tlast, ordinal)
            return
        self._take(data, tlast, ordinal)

    def take_tiles(self):
        tiles, self.tiles = self.tiles, []
        return tiles


def run(image, beats):
    """Output beats for a ring image and input beats given as (data, tuser, tlast)."""
    model = CacModel()
    model.load(image)
    for data, tuser, tlast in beats:
        model.beat(data, tuser, tlast)
    return [(b.data, b.tuser, b.tlast) for tile in model.take_tiles() for b in tile.beats]
