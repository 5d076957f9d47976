WIDTH_MIN = 128
WIDTH_MAX = 1280
HEIGHT_MAX = 720
FIELD_STRIDE = 80
FIELD_ENTRIES = 3600
VX_MIN, VX_MAX = -16, 15
VY_MIN, VY_MAX = -8, 7
SAMPLE_MAX = 1023

RESET_UPDATES = [(1, 0), (0, 1), (3, 0), (0, 2), (-1, 0), (0, -1), (-3, 0), (0, -2)]
RESET_STRENGTHS = [4, 6, 8, 12, 16, 20, 24, 28, 32, 36, 40, 44, 48, 52, 56, 63]

SPATIAL, TEMPORAL, UPDATE, ZERO = range(4)
RANK_PENALTY = [SPATIAL, SPATIAL, TEMPORAL, TEMPORAL, UPDATE, UPDATE, ZERO]

ADDR_SIZE = 0x01
ADDR_PEN_ST = 0x02
ADDR_PEN_UZ = 0x03
ADDR_FLOOR = 0x04
ADDR_UPD = 0x08
ADDR_KTAB = 0x10
ADDR_COMMIT = 0x20


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def clamp_vector(vector):
    return (clamp(vector[0], VX_MIN, VX_MAX), clamp(vector[1], VY_MIN, VY_MAX))


def twos(value, bits):
    return value & ((1 << bits) - 1)


class Registers:

    def __init__(self, width=WIDTH_MAX, height=HEIGHT_MAX, penalties=(0, 16, 64, 32),
                 floor_shift=8, updates=None, strengths=None):
        self.width = width
        self.height = height
        self.penalties = list(penalties)
        self.floor_shift = floor_shift
        self.updates = list(updates if updates is not None else RESET_UPDATES)
        self.strengths = list(strengths if strengths is not None else RESET_STRENGTHS)

    def writes(self):
        spatial, temporal, update, zero = self.penalties
        words = [(ADDR_SIZE, ((self.width // 32) << 5) | ((self.height // 16) << 20)),
                 (ADDR_PEN_ST, spatial | (temporal << 16)),
                 (ADDR_PEN_UZ, update | (zero << 16)),
                 (ADDR_FLOOR, self.floor_shift)]
        for index, (vx, vy) in enumerate(self.updates):
            words.append((ADDR_UPD + index, twos(vx, 5) | (twos(vy, 4) << 8)))
        for index in range(4):
            value = 0
            for lane in range(4):
                value |= self.strengths[4 * index + lane] << (8 * lane)
            words.append((ADDR_KTAB + index, value))
        return words


class Frame:

    def __init__(self, width, lines, fill=0):
        self.width = width
        self.lines = lines
        self.luma = [[fill] * width for _ in range(lines)]
        self.chroma = [[fill] * width for _ in range(lines)]

    def copy(self):
        other = Frame(self.width, 0)
        other.lines = self.lines
        other.luma = [list(row) for row in self.luma]
        other.chroma = [list(row) for row in self.chroma]
        return other


class Geometry:
    def __init__(self, width, height):
        assert width % 32 == 0 and 32 <= width <= WIDTH_MAX
        assert height % 16 == 0 and 16 <= height <= HEIGHT_MAX
        self.width = width
        self.height = height
        self.tiles_x = width // 32
        self.tiles_y = (height + 31) // 32
        self.blocks_x = width // 16
        self.blocks_y = height // 16
        self.lines = 32 * self.tiles_y

    def block_clamp(self, bx, by):
        return (clamp(bx, 0, self.blocks_x - 1), clamp(by, 0, self.blocks_y - 1))

    def entry(self, bx, by):
        bx, by = self.block_clamp(bx, by)
        return by * FIELD_STRIDE + bx

    def tile_blocks(self, tx, ty):
        return [(2 * tx, 2 * ty), (2 * tx + 1, 2 * ty), (2 * tx, 2 * ty + 1), (2 * tx + 1, 2 * ty + 1)]


def new_field():
    return [(0, 0)] * FIELD_ENTRIES


MARGIN_X = 40
MARGIN_Y = 24


class ExtendedReference:
    # the frame's edge samples replicated into a margin that covers every vector

    def __init__(self, frame, geometry):
        width = geometry.width
        half = width // 2
        self.luma = []
        self.chroma = []
        for y in range(-MARGIN_Y, geometry.lines + MARGIN_Y):
            source = clamp(y, 0, geometry.height - 1)
            luma = frame.luma[source]
            chroma = frame.chroma[source]
            self.luma.append([luma[clamp(x, 0, width - 1)]
                              for x in range(-MARGIN_X, width + MARGIN_X)])
            row = []
            for column in range(-MARGIN_X, width + MARGIN_X):
                xc = clamp(column >> 1, 0, half - 1)
                row.append(chroma[2 * xc + (column & 1)])
            self.chroma.append(row)

    def luma_at(self, x, y):
        return self.luma[y + MARGIN_Y][x + MARGIN_X]

    def chroma_at(self, xc, y, q):
        return self.chroma[y + MARGIN_Y][2 * xc + q + MARGIN_X]


class SearchRecord:

    def __init__(self, frame_index, tile, position, block, vectors, sads, scores, winner):
        self.frame_index = frame_index
        self.tile = tile
        self.position = position
        self.block = block
        self.vectors = vectors
        self.sads = sads
        self.scores = scores
        self.winner = winner


def block_sad(current, reference, bx, by, vector):
    vx, vy = vector
    x0 = 16 * bx
    total = 0
    for j in range(16):
        y = 16 * by + j
        cur_row = current.luma[y]
        ref_row = reference.luma[y + vy + MARGIN_Y]
        start = x0 + vx + MARGIN_X
        for i in range(16):
            difference = cur_row[x0 + i] - ref_row[start + i]
            total += difference if difference >= 0 else -difference
    return total


def search_tile(current, reference, geometry, regs, field, tx, ty, searched, records, frame_index):
    sads_won = [0, 0, 0, 0]
    for position, (bx, by) in enumerate(geometry.tile_blocks(tx, ty)):
        if by >= geometry.blocks_y:
            continue
        left = field[geometry.entry(bx - 1, by)]
        above_right = field[geometry.entry(bx + 1, by - 1)]
        below = field[geometry.entry(bx, by + 1)]
        below_right = field[geometry.entry(bx + 1, by + 1)]
        first = regs.updates[searched % 8]
        second = regs.updates[(searched + 4) % 8]
        vectors = [left, above_right, below, below_right,
                   clamp_vector((left[0] + first[0], left[1] + first[1])),
                   clamp_vector((above_right[0] + second[0], above_right[1] + second[1])),
                   (0, 0)]
        sads = [block_sad(current, reference, bx, by, vector) for vector in vectors]
        scores = [sad + regs.penalties[RANK_PENALTY[rank]] for rank, sad in enumerate(sads)]
        winner = 0
        for rank in range(1, 7):
            if scores[rank] < scores[winner]:
                winner = rank
        field[by * FIELD_STRIDE + bx] = vectors[winner]
        sads_won[position] = sads[winner]
        if records is not None:
            records.append(SearchRecord(frame_index, (tx, ty), position, (bx, by),
                                        vectors, sads, scores, winner))
        searched += 1
    return sads_won, searched


def median5(values):
    return sorted(values)[2]


def tile_medians(geometry, field, tx, ty):
    medians = {}
    for j in range(2 * ty - 1, 2 * ty + 3):
        for i in range(2 * tx - 1, 2 * tx + 3):
            a, b = geometry.block_clamp(i, j)
            taps = [field[geometry.entry(a, b)], field[geometry.entry(a - 1, b)],
                    field[geometry.entry(a + 1, b)], field[geometry.entry(a, b - 1)],
                    field[geometry.entry(a, b + 1)]]
            medians[(i, j)] = (median5([v[0] for v in taps]), median5([v[1] for v in taps]))
    return medians


def mix(current, prediction, floor, strengths):
    difference = current - prediction
    magnitude = difference if difference >= 0 else -difference
    strength = strengths[min(magnitude >> 2, 15)]
    if floor > strength:
        strength = floor
    return clamp(prediction + ((strength * difference + 32) >> 6), 0, SAMPLE_MAX)


def blend_tile(current, reference, geometry, regs, medians, sads_won, tx, ty, output):
    blocks_y = geometry.blocks_y
    floors = {}
    for position, (bx, by) in enumerate(geometry.tile_blocks(tx, ty)):
        floors[(bx, by)] = min(63, sads_won[position] >> regs.floor_shift)
    for r in range(32):
        y = 32 * ty + r
        j0 = (y - 8) >> 4
        fy = (y - 8) - 16 * j0
        block_y = min(y >> 4, blocks_y - 1)
        for column in range(32):
            x = 32 * tx + column

            # luma
            i0 = (x - 8) >> 4
            fx = (x - 8) - 16 * i0
            v00 = medians[(i0, j0)]
            v10 = medians[(i0 + 1, j0)]
            v01 = medians[(i0, j0 + 1)]
            v11 = medians[(i0 + 1, j0 + 1)]
            total = ((16 - fx) * (16 - fy) * reference.luma_at(x + v00[0], y + v00[1])
                     + fx * (16 - fy) * reference.luma_at(x + v10[0], y + v10[1])
                     + (16 - fx) * fy * reference.luma_at(x + v01[0], y + v01[1])
                     + fx * fy * reference.luma_at(x + v11[0], y + v11[1]) + 128)
            prediction = total >> 8
            floor = floors[(x >> 4, block_y)]
            output.luma[y][x] = mix(current.luma[y][x], prediction, floor, regs.strengths)

            # chroma at interleaved column x
            xc = x >> 1
            q = x & 1
            xl = 2 * xc
            i0 = (xl - 8) >> 4
            fx = (xl - 8) - 16 * i0
            v00 = medians[(i0, j0)]
            v10 = medians[(i0 + 1, j0)]
            v01 = medians[(i0, j0 + 1)]
            v11 = medians[(i0 + 1, j0 + 1)]
            total = ((16 - fx) * (16 - fy) * reference.chroma_at(xc + (v00[0] >> 1), y + v00[1], q)
                     + fx * (16 - fy) * reference.chroma_at(xc + (v10[0] >> 1), y + v10[1], q)
                     + (16 - fx) * fy * reference.chroma_at(xc + (v01[0] >> 1), y + v01[1], q)
                     + fx * fy * reference.chroma_at(xc + (v11[0] >> 1), y + v11[1], q) + 128)
            prediction = total >> 8
            floor = floors[(xl >> 4, block_y)]
            output.chroma[y][x] = mix(current.chroma[y][x], prediction, floor, regs.strengths)


def process_frame(current, reference, regs, field, records=None, frame_index=0):
    """Denoises one frame, updating the field in place. The output includes the padded lines,
    and its frame_sad is the sum of the winning SADs of the searched blocks (register FSAD)."""
    geometry = Geometry(regs.width, regs.height)
    assert current.width == geometry.width and current.lines >= geometry.lines
    assert reference.width == geometry.width and reference.lines >= geometry.height
    extended = ExtendedReference(reference, geometry)
    output = Frame(geometry.width, geometry.lines)
    searched = 0
    frame_sad = 0
    for ty in range(geometry.tiles_y):
        for tx in range(geometry.tiles_x):
            sads_won, searched = search_tile(current, extended, geometry, regs, field,
                                             tx, ty, searched, records, frame_index)
            frame_sad += sum(sads_won)
            medians = tile_medians(geometry, field, tx, ty)
            blend_tile(current, extended, geometry, regs, medians, sads_won, tx, ty, output)
    output.frame_sad = frame_sad
    return output
