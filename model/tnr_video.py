from tnr_model import Frame, SAMPLE_MAX, clamp

MASK64 = (1 << 64) - 1


def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def lattice(seed, i, j):
    return mix64((seed << 40) ^ ((i & 0xFFFFF) << 20) ^ (j & 0xFFFFF))


class Random:
    # counter-based, so that the cases do not depend on the Python version

    def __init__(self, seed):
        self.state = mix64(seed)

    def next(self):
        self.state = (self.state + 1) & MASK64
        return mix64(self.state)

    def below(self, limit):
        return self.next() % limit

    def noise(self, amplitude):
        if amplitude == 0:
            return 0
        total = 0
        for _ in range(4):
            total += self.below(2 * amplitude + 1) - amplitude
        return total // 2


class Texture:
    # value noise in two octaves, plus a few hard-edged bars

    def __init__(self, seed, base=512, coarse=300, fine=120, coarse_step=16, fine_step=4):
        self.seed = seed
        self.base = base
        self.coarse = coarse
        self.fine = fine
        self.coarse_step = coarse_step
        self.fine_step = fine_step

    def octave(self, salt, step, x, y):
        i = x // step
        j = y // step
        fx = x - i * step
        fy = y - j * step
        v00 = lattice(self.seed + salt, i, j) & 1023
        v10 = lattice(self.seed + salt, i + 1, j) & 1023
        v01 = lattice(self.seed + salt, i, j + 1) & 1023
        v11 = lattice(self.seed + salt, i + 1, j + 1) & 1023
        top = v00 * (step - fx) + v10 * fx
        bottom = v01 * (step - fx) + v11 * fx
        return (top * (step - fy) + bottom * fy) // (step * step) - 512

    def __call__(self, x, y):
        value = self.base
        value += self.octave(1, self.coarse_step, x, y) * self.coarse // 512
        value += self.octave(2, self.fine_step, x, y) * self.fine // 512
        if (lattice(self.seed + 3, x // 24, y // 40) & 7) == 0:
            value += 160
        return clamp(value, 0, SAMPLE_MAX)


class Scene:

    def __init__(self, background, chroma_blue, chroma_red):
        self.layers = [(None, background, chroma_blue, chroma_red)]

    def add_patch(self, box, luma, chroma_blue, chroma_red):
        self.layers.append((box, luma, chroma_blue, chroma_red))

    def render(self, width, lines, offsets, noise=0, seed=0):
        """offsets[i] displaces layer i, and a patch box (x, y, w, h) moves with it."""
        frame = Frame(width, lines)
        generator = Random(seed)
        for y in range(lines):
            luma_row = frame.luma[y]
            chroma_row = frame.chroma[y]
            for x in range(width):
                chosen = self.layers[0]
                dx, dy = offsets[0]
                for index in range(len(self.layers) - 1, 0, -1):
                    box = self.layers[index][0]
                    ox, oy = offsets[index]
                    if box[0] + ox <= x < box[0] + ox + box[2] and box[1] + oy <= y < box[1] + oy + box[3]:
                        chosen = self.layers[index]
                        dx, dy = ox, oy
                        break
                _, luma, blue, red = chosen
                luma_row[x] = clamp(luma(x - dx, y - dy) + generator.noise(noise), 0, SAMPLE_MAX)
                source = (x & ~1) - dx
                plane = red if x & 1 else blue
                chroma_row[x] = clamp(plane(source, y - dy) + generator.noise(noise // 2), 0, SAMPLE_MAX)
        return frame
