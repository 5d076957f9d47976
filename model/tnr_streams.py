from tnr_model import clamp


# {tuser[2:0], tlast, tdata[39:0]}
def beat(y0, cb, y1, cr, last=False, first=False, number=0):
    data = y0 | (cb << 10) | (y1 << 20) | (cr << 30)
    user = (1 if first else 0) | ((number & 3) << 1)
    return (user << 41) | ((1 if last else 0) << 40) | data


def tile_beats(frame, geometry, number):
    beats = []
    for ty in range(geometry.tiles_y):
        for tx in range(geometry.tiles_x):
            for r in range(32):
                y = 32 * ty + r
                luma = frame.luma[y]
                chroma = frame.chroma[y]
                for b in range(16):
                    x = 32 * tx + 2 * b
                    beats.append(beat(luma[x], chroma[x], luma[x + 1], chroma[x + 1],
                                      last=(r == 31 and b == 15), first=not beats,
                                      number=number))
    return beats


def strip_beats(reference, geometry, number):
    width = geometry.width
    half = width // 2
    beats = []
    for ty in range(geometry.tiles_y):
        for j in range(geometry.tiles_x + 1):
            for line in range(48):
                y = clamp(32 * ty - 8 + line, 0, geometry.height - 1)
                luma = reference.luma[y]
                chroma = reference.chroma[y]
                for b in range(16):
                    x = 32 * j - 16 + 2 * b
                    xc = clamp(x >> 1, 0, half - 1)
                    beats.append(beat(luma[clamp(x, 0, width - 1)], chroma[2 * xc],
                                      luma[clamp(x + 1, 0, width - 1)], chroma[2 * xc + 1],
                                      last=(line == 47 and b == 15), first=not beats,
                                      number=number))
    return beats


# the frame buffer holds one beat per pixel pair, line by line, lines 0 to H-1
def buffer_beats(frame, geometry):
    beats = []
    for y in range(geometry.height):
        luma = frame.luma[y]
        chroma = frame.chroma[y]
        for x in range(0, geometry.width, 2):
            beats.append(beat(luma[x], chroma[x], luma[x + 1], chroma[x + 1]))
    return beats


def store_tiles(target, output, geometry, tiles):
    """The buffer after the first `tiles` output tiles of a frame have been written over it."""
    stored = target.copy()
    for tile in range(tiles):
        ty, tx = divmod(tile, geometry.tiles_x)
        for y in range(32 * ty, min(32 * ty + 32, geometry.height)):
            for x in range(32 * tx, 32 * tx + 32):
                stored.luma[y][x] = output.luma[y][x]
                stored.chroma[y][x] = output.chroma[y][x]
    return stored


def write_hex(path, values, digits, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        form = "%%0%dx\n" % digits
        for value in values:
            handle.write(form % value)


def write_registers(path, writes, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for address, data in writes:
            handle.write("%02x_%08x\n" % (address, data))
