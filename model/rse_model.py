"""Bit-exact transaction model of Naktong-RSE."""

SLOTS = 6
STARS = 64
TILE = 32
WINDOW = 44
BEATS_PER_ROW = 11
TILE_BEATS = WINDOW * BEATS_PER_ROW

ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_STATUS = 0x02
ADDR_IRQ_EN = 0x03
ADDR_FRAME_SIZE = 0x04
ADDR_BACKGROUND = 0x05
ADDR_CLIP_K2 = 0x06
ADDR_SKIP_COUNT = 0x07
ADDR_CLAMP_COUNT = 0x08
ADDR_COEF = 0x10
ADDR_WARP = 0x18
ADDR_SUM_N = 0x20
ADDR_SUM_FIRST = 0x21
ADDR_SUM_SECOND = 0x26
ADDR_STAR = 0x80

ID_VALUE = 0x52534531
COEF_ONE = 0x400000
IDENTITY = (COEF_ONE, 0, 0, 0, COEF_ONE, 0)
COEF_BITS = (24, 24, 30, 24, 24, 30)

CTRL_CENT_EN = 1
CTRL_WARP_EN = 2

STATUS_SOLVE_DONE = 1 << 0
STATUS_SOLVE_FEW = 1 << 1
STATUS_SOLVE_SINGULAR = 1 << 2
STATUS_SOLVE_RANGE = 1 << 3
STATUS_STAR_SKIP = 1 << 4
STATUS_WARP_CLAMP = 1 << 5
STATUS_WARP_FRAME = 1 << 6

HI_VALID = 1 << 24
HI_ACTIVE = 1 << 25
HI_READ_MASK = 0x03FFFFFF
# solve write-back mask: x0, y0 and ACTIVE, never VALID
WRITEBACK_MASK = 0x03FFFFFF & ~HI_VALID

RESET_FRAME_SIZE = 0x10001000
RESET_CLIP_K2 = 0x90


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_width_signed(value):
    """Smallest two's-complement width that holds value."""
    if value >= 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def star_hi(x0, y0, valid=True, active=True):
    return (x0 & 0xFFF) | (y0 & 0xFFF) << 12 | (HI_VALID if valid else 0) | (HI_ACTIVE if active else 0)


def star_lo(u, v):
    return (u & 0xFFFF) | (v & 0xFFFF) << 16


def coef_from_real(linear_a, linear_b, offset_c, linear_d, linear_e, offset_f):
    """Nearest register values for a transform given in pixels."""
    return (round(linear_a * 2**22), round(linear_b * 2**22), round(offset_c * 2**16),
            round(linear_d * 2**22), round(linear_e * 2**22), round(offset_f * 2**16))


def coef_to_registers(coef):
    return tuple(value & ((1 << bits) - 1) for value, bits in zip(coef, COEF_BITS))


def coef_from_registers(raw):
    return tuple(signed(value, bits) for value, bits in zip(raw, COEF_BITS))


# Solve

def solve_sums(centroids):
    sums = dict(n=0, u=0, v=0, x=0, y=0, uu=0, vv=0, uv=0, ux=0, vx=0, uy=0, vy=0)
    for u, v, x, y in centroids:
        sums["n"] += 1
        sums["u"] += u
        sums["v"] += v
        sums["x"] += x
        sums["y"] += y
        sums["uu"] += u * u
        sums["vv"] += v * v
        sums["uv"] += u * v
        sums["ux"] += u * x
        sums["vx"] += v * x
        sums["uy"] += u * y
        sums["vy"] += v * y
    return sums


def solve_fit(sums):
    """Adjugate solve. Returns (status, coef or None, intermediates)."""
    n, su, sv = sums["n"], sums["u"], sums["v"]
    suu, svv, suv = sums["uu"], sums["vv"], sums["uv"]

    # cofactors
    c00 = svv * n - sv * sv
    c01 = -(suv * n - sv * su)
    c02 = suv * sv - svv * su
    c11 = suu * n - su * su
    c12 = -(suu * sv - suv * su)
    c22 = suu * svv - suv * suv
    det = su * c02 + sv * c12 + n * c22
    cofactors = (c00, c01, c02, c11, c12, c22)

    # numerators
    products = []
    numerators = []
    for first, second, zeroth in ((sums["ux"], sums["vx"], sums["x"]), (sums["uy"], sums["vy"], sums["y"])):
        for row in ((c00, c01, c02), (c01, c11, c12), (c02, c12, c22)):
            terms = (row[0] * first, row[1] * second, row[2] * zeroth)
            products.extend(terms)
            numerators.append(sum(terms))
    detail = dict(cofactors=cofactors, det=det, numerators=numerators, products=products)

    if n < 3:
        return STATUS_SOLVE_FEW, None, detail
    if det == 0:
        return STATUS_SOLVE_SINGULAR, None, detail

    # range check before dividing, numerators ordered a, b, c, d, e, f
    for index, numerator in enumerate(numerators):
        limit = 2**17 * det if index % 3 == 2 else 2 * det
        if abs(numerator) >= limit:
            return STATUS_SOLVE_RANGE, None, detail

    coef = []
    for index, numerator in enumerate(numerators):
        shift = 12 if index % 3 == 2 else 22
        quotient = (abs(numerator) << shift) // det
        coef.append(-quotient if numerator < 0 else quotient)
    return 0, tuple(coef), detail


def predict_window(coef, u, v, width, height):
    """Next window origin and ACTIVE bit for one star."""
    a, b, c, d, e, f = coef
    xp = a * u + b * v + c * 1024
    yp = d * u + e * v + f * 1024
    fx = xp >> 26
    fy = yp >> 26
    active = 0 <= fx < width and 0 <= fy < height
    x0 = min(max(fx - 8, 0), width - 16)
    y0 = min(max(fy - 8, 0), height - 16)
    return x0, y0, active


# Warp and clip-and-stack

def interpolate(p00, p10, p01, p11, fx, fy):
    w00 = (256 - fx) * (256 - fy)
    w10 = fx * (256 - fy)
    w01 = (256 - fx) * fy
    w11 = fx * fy
    return (p00 * w00 + p10 * w10 + p01 * w01 + p11 * w11 + 32768) >> 16


def record_pack(s, q, n, r):
    return (s & 0xFFFFFF) | (q & (2**40 - 1)) << 24 | (n & 0xFF) << 64 | (r & 0xFF) << 72


def record_unpack(record):
    return record & 0xFFFFFF, (record >> 24) & (2**40 - 1), (record >> 64) & 0xFF, (record >> 72) & 0xFF


def clip_keep(p, s, q, n, k2):
    return n < 3 or 16 * (n * p - s) ** 2 <= k2 * (n * q - s * s)


def stack(record, p, k2):
    s, q, n, r = record_unpack(record)
    if clip_keep(p, s, q, n, k2):
        if n == 255:
            return record
        return record_pack(s + p, q + p * p, n + 1, r)
    return record_pack(s, q, n, min(r + 1, 255))


def source_position(coef, x, y):
    a, b, c, d, e, f = coef
    return a * x + b * y + c * 64, d * x + e * y + f * 64


def window_sample(xs, origin):
    """Window-local integer position and weight for one axis, with the clamp flag."""
    index = (xs >> 22) - origin
    fraction = (xs >> 14) & 0xFF
    if index < 0:
        return 0, 0, True
    if index > WINDOW - 2:
        return WINDOW - 2, 255, True
    return index, fraction, False


def tile_pixels(width, tile):
    tiles_x = width // TILE
    tile_x, tile_y = tile % tiles_x, tile // tiles_x
    for j in range(TILE):
        for i in range(TILE):
            yield TILE * tile_x + i, TILE * tile_y + j


def header_beat(x0, y0, upper=0):
    return (x0 & 0xFFFF) | (y0 & 0xFFFF) << 16 | (upper & 0xFFFFFFFF) << 32


def window_from_beats(beats):
    """Direct 44x44 window P[row][col] from the pixel beats (no bank layout)."""
    window = [[0] * WINDOW for _ in range(WINDOW)]
    for index, beat in enumerate(beats):
        row, k = divmod(index, BEATS_PER_ROW)
        for lane in range(4):
            window[row][4 * k + lane] = (beat >> (16 * lane)) & 0xFFFF
    return window


class Banks:
    """Four 512x32 banks split by row and column parity, two halves."""

    def __init__(self):
        self.words = [[[0] * 512 for _ in range(2)] for _ in range(2)]

    def load(self, half, beats):
        for index, beat in enumerate(beats):
            row, k = divmod(index, BEATS_PER_ROW)
            address = half * 256 + (row // 2) * BEATS_PER_ROW + k
            lanes = [(beat >> (16 * lane)) & 0xFFFF for lane in range(4)]
            self.words[row % 2][0][address] = lanes[0] | lanes[2] << 16
            self.words[row % 2][1][address] = lanes[1] | lanes[3] << 16

    def pixel(self, half, col, row):
        word = self.words[row % 2][col % 2][half * 256 + (row // 2) * BEATS_PER_ROW + col // 4]
        return (word >> (16 * ((col // 2) % 2))) & 0xFFFF

    def gather(self, half, ix, iy):
        return (self.pixel(half, ix, iy), self.pixel(half, ix + 1, iy),
                self.pixel(half, ix, iy + 1), self.pixel(half, ix + 1, iy + 1))


def warp_samples(coef, width, tile, x0, y0, window):
    """Interpolated pixel and clamp flag of every output pixel of one tile."""
    samples = []
    for x, y in tile_pixels(width, tile):
        xs, ys = source_position(coef, x, y)
        ix, fx, clamp_x = window_sample(xs, x0)
        iy, fy, clamp_y = window_sample(ys, y0)
        p = interpolate(window[iy][ix], window[iy][ix + 1], window[iy + 1][ix], window[iy + 1][ix + 1], fx, fy)
        samples.append((p, clamp_x or clamp_y))
    return samples


class FrameStore:
    """Plays the frame-store controller: window origins, tile beats and records."""

    def __init__(self, image):
        self.image = image

    @staticmethod
    def origin(coef, width, tile):
        xs_min = None
        ys_min = None
        for x, y in tile_pixels(width, tile):
            xs, ys = source_position(coef, x, y)
            xs_min = xs >> 22 if xs_min is None else min(xs_min, xs >> 22)
            ys_min = ys >> 22 if ys_min is None else min(ys_min, ys >> 22)
        return xs_min, ys_min

    def beats(self, x0, y0, upper=0):
        beats = [header_beat(x0, y0, upper)]
        for row in range(WINDOW):
            for k in range(BEATS_PER_ROW):
                beat = 0
                for lane in range(4):
                    beat |= self.image(x0 + 4 * k + lane, y0 + row) << (16 * lane)
                beats.append(beat)
        return beats


# Block

class Rse:
    """Register file, star table, centroid, solve, warp and stack at transaction level."""

    def __init__(self):
        self.star_lo = [None] * STARS
        self.star_hi = [None] * STARS
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.status = 0
        self.irq_en = 0
        self.frame_size = RESET_FRAME_SIZE
        self.background = 0
        self.clip_k2 = RESET_CLIP_K2
        self.skip_count = 0
        self.clamp_count = 0
        self.coef = IDENTITY
        self.warp_set = IDENTITY
        self.sums = solve_sums([])
        self.staged_row0 = []
        self.next_tile = 0
        self.half = 0
        self.banks = Banks()
        self.last_fit = None

    @property
    def width(self):
        return self.frame_size & 0x1FFF

    @property
    def height(self):
        return (self.frame_size >> 16) & 0x1FFF

    # register port

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            rising_cent = data & CTRL_CENT_EN and not self.ctrl & CTRL_CENT_EN
            rising_warp = data & CTRL_WARP_EN and not self.ctrl & CTRL_WARP_EN
            self.ctrl = data & 3
            if rising_cent:
                self.row0_scan()
            if rising_warp:
                self.next_tile = 0
        elif address == ADDR_STATUS:
            self.status &= ~data & 0x7F
        elif address == ADDR_IRQ_EN:
            self.irq_en = data & 0x7F
        elif address == ADDR_FRAME_SIZE:
            self.frame_size = data & 0x1FFF1FFF
        elif address == ADDR_BACKGROUND:
            self.background = data & 0xFFFF
        elif address == ADDR_CLIP_K2:
            self.clip_k2 = data & 0xFF
        elif address == ADDR_SKIP_COUNT:
            self.skip_count = 0
        elif address == ADDR_CLAMP_COUNT:
            self.clamp_count = 0
        elif ADDR_COEF <= address < ADDR_COEF + 6:
            raw = list(coef_to_registers(self.coef))
            index = address - ADDR_COEF
            raw[index] = data & ((1 << COEF_BITS[index]) - 1)
            self.coef = coef_from_registers(raw)
        elif address >= ADDR_STAR:
            index = (address - ADDR_STAR) // 2
            if address % 2:
                self.star_hi[index] = data
            else:
                self.star_lo[index] = data

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_IRQ_EN:
            return self.irq_en
        if address == ADDR_FRAME_SIZE:
            return self.frame_size
        if address == ADDR_BACKGROUND:
            return self.background
        if address == ADDR_CLIP_K2:
            return self.clip_k2
        if address == ADDR_SKIP_COUNT:
            return self.skip_count
        if address == ADDR_CLAMP_COUNT:
            return self.clamp_count
        if ADDR_COEF <= address < ADDR_COEF + 6:
            return self.coef[address - ADDR_COEF] & 0xFFFFFFFF
        if ADDR_WARP <= address < ADDR_WARP + 6:
            return self.warp_set[address - ADDR_WARP] & 0xFFFFFFFF
        if address == ADDR_SUM_N:
            return self.sums["n"]
        if ADDR_SUM_FIRST <= address < ADDR_SUM_FIRST + 4:
            return self.sums["uvxy"[address - ADDR_SUM_FIRST]]
        if ADDR_SUM_SECOND <= address < ADDR_SUM_SECOND + 14:
            name = ("uu", "vv", "uv", "ux", "vx", "uy", "vy")[(address - ADDR_SUM_SECOND) // 2]
            value = self.sums[name]
            return value >> 32 if (address - ADDR_SUM_SECOND) % 2 else value & 0xFFFFFFFF
        if address >= ADDR_STAR:
            index = (address - ADDR_STAR) // 2
            value = self.star_hi[index] if address % 2 else self.star_lo[index]
            if value is None:
                raise ValueError("star entry %d read before it was written" % index)
            return value & HI_READ_MASK if address % 2 else value
        return 0

    def irq(self):
        return bool(self.status & self.irq_en)

    # centroid unit

    def entry_window(self, index):
        hi = self.star_hi[index]
        if hi is None or not hi & HI_VALID or not hi & HI_ACTIVE:
            return None
        lo = self.star_lo[index]
        return dict(index=index, u=lo & 0xFFFF, v=lo >> 16, x0=hi & 0xFFF, y0=(hi >> 12) & 0xFFF)

    def skip(self):
        self.skip_count = min(self.skip_count + 1, 0xFFFF)
        self.status |= STATUS_STAR_SKIP

    def row0_scan(self):
        self.staged_row0 = []
        for index in range(STARS):
            window = self.entry_window(index)
            if window is None or window["y0"] != 0:
                continue
            if len(self.staged_row0) < SLOTS:
                self.staged_row0.append((len(self.staged_row0), window))
            else:
                self.skip()

    def line_scan(self, slots, row):
        """Scan at the first pixel of row R for windows starting on R+1."""
        staged = {}
        for index in range(STARS):
            window = self.entry_window(index)
            if window is None or window["y0"] != row + 1:
                continue
            for slot in range(SLOTS):
                if slot in staged:
                    continue
                current = slots[slot]
                if current is None or current["y0"] + 15 == row:
                    staged[slot] = window
                    break
            else:
                self.skip()
        return staged

    def centroid_frame(self, lines):
        """One sensor frame, lines being lists of pixel values. Returns the centroids."""
        slots = [None] * SLOTS
        for slot, window in self.staged_row0:
            slots[slot] = dict(window, s0=0, sx=0, sy=0)
        self.staged_row0 = []
        holding = []

        for row, line in enumerate(lines):
            if row > 0:
                for slot, window in staged.items():
                    slots[slot] = dict(window, s0=0, sx=0, sy=0)
            staged = self.line_scan(slots, row)

            for slot in range(SLOTS):
                window = slots[slot]
                if window is None:
                    continue
                ly = row - window["y0"]
                if not 0 <= ly <= 15:
                    continue
                for lx in range(16):
                    col = window["x0"] + lx
                    if col >= len(line):
                        break
                    w = max(line[col] - self.background, 0)
                    window["s0"] += w
                    window["sx"] += lx * w
                    window["sy"] += ly * w
                if ly == 15 and window["x0"] + 15 < len(line):
                    holding.append(window)
                    slots[slot] = None

        centroids = []
        for window in holding:
            if window["s0"] == 0:
                continue
            x = 16 * window["x0"] + (16 * window["sx"]) // window["s0"]
            y = 16 * window["y0"] + (16 * window["sy"]) // window["s0"]
            centroids.append((window["u"], window["v"], x & 0xFFFF, y & 0xFFFF))
        return centroids

    def frame(self, lines):
        """Sensor frame followed by the solve, write-back and row-0 scan."""
        if not self.ctrl & CTRL_CENT_EN:
            return None
        centroids = self.centroid_frame(lines)
        self.solve(centroids)
        return centroids

    # solve unit

    def solve(self, centroids):
        self.sums = solve_sums(centroids)
        status, coef, detail = solve_fit(self.sums)
        self.last_fit = (status, coef, detail)
        self.status |= status
        if coef is not None:
            self.coef = coef
        self.writeback()
        self.row0_scan()
        self.status |= STATUS_SOLVE_DONE

    def writeback(self):
        for index in range(STARS):
            hi = self.star_hi[index]
            if hi is None or not hi & HI_VALID:
                continue
            lo = self.star_lo[index]
            x0, y0, active = predict_window(self.coef, lo & 0xFFFF, lo >> 16, self.width, self.height)
            value = star_hi(x0, y0, valid=False, active=active)
            self.star_hi[index] = (hi & ~WRITEBACK_MASK) | (value & WRITEBACK_MASK)

    # warp and stack

    def warp_coef(self):
        """Transform that the next tile will be walked with."""
        return self.coef if self.next_tile == 0 else self.warp_set

    def warp_tile(self, beats, records):
        """One tile: header and 484 beats in, 1,024 records in, 1,024 records out."""
        if self.next_tile == 0:
            self.warp_set = self.coef
        tile = self.next_tile
        header = beats[0]
        x0 = signed(header, 16)
        y0 = signed(header >> 16, 16)
        half = self.half
        self.banks.load(half, beats[1:])
        self.half ^= 1

        out = []
        for (x, y), record in zip(tile_pixels(self.width, tile), records):
            xs, ys = source_position(self.warp_set, x, y)
            ix, fx, clamp_x = window_sample(xs, x0)
            iy, fy, clamp_y = window_sample(ys, y0)
            if clamp_x or clamp_y:
                self.clamp_count = min(self.clamp_count + 1, 0xFFFF)
                self.status |= STATUS_WARP_CLAMP
            p = interpolate(*self.banks.gather(half, ix, iy), fx, fy)
            out.append(stack(record, p, self.clip_k2))

        tiles = (self.width // TILE) * (self.height // TILE)
        self.next_tile = tile + 1
        if self.next_tile == tiles:
            self.next_tile = 0
            self.status |= STATUS_WARP_FRAME
        return out
