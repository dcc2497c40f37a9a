TILE_SIZE = 8
SECTOR_BITS = 256
SECTOR_BYTES = 32
TILE_BYTES = 256

MODE_RAW = 0
MODE_PLANE = 1
MODE_DELTA = 2
MODE_RESERVED = 3

DELTA_MAX_SECTORS = 7
DELTA_HEADER_BITS = 48

BLEND_CTRL_RESET = 0x0F001001

OP_ADD = 0
OP_SUBTRACT = 1
OP_REVERSE_SUBTRACT = 2
OP_MIN = 3
OP_MAX = 4


# PIXELS

# A pixel holds channel c (0 red, 1 green, 2 blue, 3 alpha) in byte c. A row or
# sector on a 256-bit bus holds byte j at bits 8j+7:8j.

def channels(pixel):
    return [(pixel >> (8 * c)) & 0xFF for c in range(4)]


def pixel_from(chans):
    value = 0
    for c, v in enumerate(chans):
        value |= (v & 0xFF) << (8 * c)
    return value


# BLEND

def div255(x):
    """Divide by 255, rounded to nearest (255 is odd, so there is no tie)."""
    return (x + 127) // 255


class BlendState:
    """One blend state, as held by BLEND_CTRL(i) and BLEND_CONST(i)."""

    def __init__(self, ctrl=BLEND_CTRL_RESET, const=0):
        self.ctrl = ctrl & 0xFFFFFFFF
        self.const = const & 0xFFFFFFFF

    @property
    def color_src(self):
        return self.ctrl & 0xF

    @property
    def color_dst(self):
        return (self.ctrl >> 4) & 0xF

    @property
    def color_op(self):
        return (self.ctrl >> 8) & 0x7

    @property
    def alpha_src(self):
        return (self.ctrl >> 12) & 0xF

    @property
    def alpha_dst(self):
        return (self.ctrl >> 16) & 0xF

    @property
    def alpha_op(self):
        return (self.ctrl >> 20) & 0x7

    @property
    def write_mask(self):
        return (self.ctrl >> 24) & 0xF

    @property
    def surface(self):
        return (self.ctrl >> 28) & 0x3

    @staticmethod
    def make(color_src, color_dst, color_op, alpha_src, alpha_dst, alpha_op,
             write_mask=0xF, surface=0, const=0):
        ctrl = (color_src & 0xF) | (color_dst & 0xF) << 4 | (color_op & 0x7) << 8
        ctrl |= (alpha_src & 0xF) << 12 | (alpha_dst & 0xF) << 16 | (alpha_op & 0x7) << 20
        ctrl |= (write_mask & 0xF) << 24 | (surface & 0x3) << 28
        return BlendState(ctrl, const)


def blend_factor(code, c, src, dst, const):
    """Factor value 0 to 255 for channel c; src, dst and const are channel lists."""
    table = {
        0: 0,
        1: 255,
        2: src[c],
        3: 255 - src[c],
        4: dst[c],
        5: 255 - dst[c],
        6: src[3],
        7: 255 - src[3],
        8: dst[3],
        9: 255 - dst[3],
        10: const[c],
        11: 255 - const[c],
        12: const[3],
        13: 255 - const[3],
        14: min(src[3], 255 - dst[3]) if c < 3 else 255,
    }
    return table.get(code, 0)


def blend_channel(op, s, d, fs, fd):
    if op == OP_MIN:
        return min(s, d)
    if op == OP_MAX:
        return max(s, d)
    if op == OP_SUBTRACT:
        return div255(max(0, s * fs - d * fd))
    if op == OP_REVERSE_SUBTRACT:
        return div255(max(0, d * fd - s * fs))
    # add, and the reserved codes 5 to 7
    return min(255, div255(s * fs + d * fd))


def blend_pixel(state, src_pixel, dst_pixel, covered=True):
    """Stored value of one pixel after blending src_pixel over dst_pixel."""
    src = channels(src_pixel)
    dst = channels(dst_pixel)
    const = channels(state.const)
    if not covered:
        return dst_pixel & 0xFFFFFFFF
    out = list(dst)
    for c in range(4):
        if not (state.write_mask >> c) & 1:
            continue
        if c < 3:
            src_code, dst_code, op = state.color_src, state.color_dst, state.color_op
        else:
            src_code, dst_code, op = state.alpha_src, state.alpha_dst, state.alpha_op
        fs = blend_factor(src_code, c, src, dst, const)
        fd = blend_factor(dst_code, c, src, dst, const)
        out[c] = blend_channel(op, src[c], dst[c], fs, fd)
    return pixel_from(out)


def quad_pixel_xy(quad_pos, p):
    """Tile coordinates of pixel p (0 to 3) of a quad at quad_pos = {qy, qx}."""
    qx = quad_pos & 0x3
    qy = (quad_pos >> 2) & 0x3
    return 2 * qx + (p & 1), 2 * qy + ((p >> 1) & 1)


def blend_quad(state, tile, quad_pos, color, coverage):
    """Blend one quad into a tile in place; color is the lane's 128 bits."""
    for p in range(4):
        x, y = quad_pixel_xy(quad_pos, p)
        src = (color >> (32 * p)) & 0xFFFFFFFF
        tile[y][x] = blend_pixel(state, src, tile[y][x], (coverage >> p) & 1)
    return tile


# BLEND STATES IN FLIGHT

class StateHistory:
    """Which blend state a quad uses, by the cycle in which it is taken at the south port.

    A quad uses one state whole, surface and factors together. A register write
    applies to every quad taken after its write response and to none taken
    before the write was accepted; a quad taken in between uses either. A
    control reset writes the reset value to all eight states, accepted when the
    reset begins and answered when quad_ready rises after the resend.
    """

    def __init__(self):
        self.writes = []

    def write(self, accepted, answered, index, state):
        self.writes.append((accepted, answered, index, state))

    def control_reset(self, begins, ready):
        for index in range(8):
            self.write(begins, ready, index, BlendState())

    def states_for(self, taken, index):
        settled = BlendState()
        open_writes = []
        for accepted, answered, i, state in sorted(self.writes, key=lambda w: w[1]):
            if i != index or accepted >= taken:
                continue
            if answered < taken:
                settled = state
                open_writes = []
            else:
                open_writes.append(state)
        return [settled] + open_writes


def quad_outcomes(states, tiles, quad_pos, color, coverage):
    """Every legal result of one quad: (surface, tile after) for each state it may use.

    tiles maps a surface to the quad's tile on that surface, which is left as it is.
    """
    outcomes = []
    for state in states:
        tile = copy_tile(tiles[state.surface])
        blend_quad(state, tile, quad_pos, color, coverage)
        outcomes.append((state.surface, tile))
    return outcomes


# ROWS AND SECTORS

def row_to_bits(row):
    value = 0
    for x, pixel in enumerate(row):
        value |= (pixel & 0xFFFFFFFF) << (32 * x)
    return value


def bits_to_row(value):
    return [(value >> (32 * x)) & 0xFFFFFFFF for x in range(TILE_SIZE)]


def zero_tile():
    return [[0] * TILE_SIZE for _ in range(TILE_SIZE)]


def copy_tile(tile):
    return [list(row) for row in tile]


# CODEC

def plane_slopes(tile):
    base = channels(tile[0][0])
    right = channels(tile[0][1])
    down = channels(tile[1][0])
    dx = [(right[c] - base[c]) & 0xFF for c in range(4)]
    dy = [(down[c] - base[c]) & 0xFF for c in range(4)]
    return base, dx, dy


def plane_fits(tile):
    base, dx, dy = plane_slopes(tile)
    for y in range(TILE_SIZE):
        for x in range(TILE_SIZE):
            expect = [(base[c] + x * dx[c] + y * dy[c]) & 0xFF for c in range(4)]
            if channels(tile[y][x]) != expect:
                return False
    return True


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def delta_widths(tile):
    base = channels(tile[0][0])
    widths = []
    for c in range(4):
        deltas = [signed_byte(channels(tile[y][x])[c] - base[c])
                  for y in range(TILE_SIZE) for x in range(TILE_SIZE)]
        if all(d == 0 for d in deltas):
            widths.append(0)
            continue
        for w in range(1, 9):
            low = -(1 << (w - 1))
            high = (1 << (w - 1)) - 1
            if all(low <= d <= high for d in deltas):
                widths.append(w)
                break
    return widths


def delta_sectors(total_width):
    bits = DELTA_HEADER_BITS + TILE_SIZE * TILE_SIZE * total_width
    return (bits + SECTOR_BITS - 1) // SECTOR_BITS


def stream_to_sectors(stream, count):
    return [(stream >> (SECTOR_BITS * i)) & ((1 << SECTOR_BITS) - 1) for i in range(count)]


def sectors_to_stream(sectors):
    stream = 0
    for i, sector in enumerate(sectors):
        stream |= sector << (SECTOR_BITS * i)
    return stream


def encode_plane(tile):
    base, dx, dy = plane_slopes(tile)
    return [pixel_from(base) | pixel_from(dx) << 32 | pixel_from(dy) << 64]


def encode_delta(tile, widths):
    base = channels(tile[0][0])
    total = sum(widths)
    stream = pixel_from(base)
    for c, w in enumerate(widths):
        stream |= w << (32 + 4 * c)
    for y in range(TILE_SIZE):
        for x in range(TILE_SIZE):
            pix = channels(tile[y][x])
            offset = DELTA_HEADER_BITS + (TILE_SIZE * y + x) * total
            for c, w in enumerate(widths):
                d = (pix[c] - base[c]) & 0xFF
                stream |= (d & ((1 << w) - 1)) << offset
                offset += w
    return stream_to_sectors(stream, delta_sectors(total))


def encode_raw(tile):
    return [row_to_bits(row) for row in tile]


def meta_byte(mode, sector_count):
    return (mode & 0x3) | ((sector_count - 1) & 0x7) << 2


def meta_fields(byte):
    """Mode and the number of sectors that a fill reads for this byte."""
    mode = byte & 0x3
    if mode == MODE_RAW:
        return mode, 8
    if mode == MODE_DELTA:
        return mode, ((byte >> 2) & 0x7) + 1
    return mode, 1


def encode(tile):
    """Return (mode, sectors, metadata byte) as the encoder chooses them."""
    if plane_fits(tile):
        sectors = encode_plane(tile)
        mode = MODE_PLANE
    else:
        widths = delta_widths(tile)
        if delta_sectors(sum(widths)) <= DELTA_MAX_SECTORS:
            sectors = encode_delta(tile, widths)
            mode = MODE_DELTA
        else:
            sectors = encode_raw(tile)
            mode = MODE_RAW
    return mode, sectors, meta_byte(mode, len(sectors))


def sign_extend(value, width):
    if width == 0:
        return 0
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def decode(byte, sectors):
    """Tile that the decoder writes for a metadata byte and the sectors read."""
    mode, count = meta_fields(byte)
    sectors = list(sectors[:count]) + [0] * (count - len(sectors[:count]))
    if mode == MODE_RESERVED:
        return zero_tile()
    if mode == MODE_RAW:
        return [bits_to_row(sectors[y]) for y in range(TILE_SIZE)]
    if mode == MODE_PLANE:
        base = channels(sectors[0])
        dx = channels(sectors[0] >> 32)
        dy = channels(sectors[0] >> 64)
        return [[pixel_from([(base[c] + x * dx[c] + y * dy[c]) & 0xFF for c in range(4)])
                 for x in range(TILE_SIZE)] for y in range(TILE_SIZE)]
    stream = sectors_to_stream(sectors)
    base = channels(stream)
    # a width above 8 acts as 8
    widths = [min(8, (stream >> (32 + 4 * c)) & 0xF) for c in range(4)]
    total = sum(widths)
    tile = zero_tile()
    for y in range(TILE_SIZE):
        for x in range(TILE_SIZE):
            offset = DELTA_HEADER_BITS + (TILE_SIZE * y + x) * total
            pix = []
            for c, w in enumerate(widths):
                d = sign_extend(stream >> offset, w)
                pix.append((base[c] + d) & 0xFF)
                offset += w
            tile[y][x] = pixel_from(pix)
    return tile


# MEMORY IMAGE

def tile_address(surface_base, tile_index):
    """Byte address of a tile's first sector; SURF_BASE bits 7:0 read as 0."""
    return ((surface_base & ~0xFF) + TILE_BYTES * tile_index) & 0xFFFFFFFF


def sector_address(surface_base, tile_index, sector):
    return (tile_address(surface_base, tile_index) + SECTOR_BYTES * sector) & 0xFFFFFFFF


def meta_address(meta_base, tile_index):
    """Byte address of a tile's metadata byte; META_BASE bits 4:0 read as 0."""
    return ((meta_base & ~0x1F) + tile_index) & 0xFFFFFFFF


def meta_sector_address(meta_base, tile_index):
    return meta_address(meta_base, tile_index) & ~0x1F


def meta_byte_position(meta_base, tile_index):
    """Byte lane of the metadata byte within its 32-byte sector."""
    return meta_address(meta_base, tile_index) & 0x1F


def meta_word_mask(meta_base, tile_index):
    """Byte enables of a metadata write-back of the four-tile word that holds the tile."""
    first = meta_byte_position(meta_base, tile_index) & ~0x3
    return 0xF << first


def slice_of(tile_index):
    return tile_index & 0x3
