import sys

SEARCH_READS = 7 * 16 * 2
TURNAROUND = 11
MEDIAN = 24
BLEND_ROW = 20
BEATS_TILE = 512
BEATS_LINE = 16
STRIP_LINES = 48
WRITES_LINE = 3


# an upper bound for the block: every searched block costs all its reads and 11
# turnaround cycles, and every luma window double write that lands during search
# or blend costs a cycle. The fill takes a line's beats only once the line may be
# written.
class Schedule:
    def __init__(self, width, height, frames, pace=None):
        self.tiles_x = width // 32
        self.tiles_y = (height + 31) // 32
        self.blocks_y = height // 16
        self.tiles = self.tiles_x * self.tiles_y * frames
        self.strips = (self.tiles_x + 1) * self.tiles_y * frames
        self.pace = pace
        self.done = [None] * self.tiles
        self.isp_landed = [None] * self.tiles
        self.lines_landed = [0] * (self.strips + 1)
        self.waits = [dict(tile=0, row0=0, row1=0, lines=0, writes=0) for _ in range(self.tiles)]
        self.isp_holdoff = 0

    def base(self, tile):
        return tile + tile // self.tiles_x

    def blocks(self, tile):
        ty = (tile // self.tiles_x) % self.tiles_y
        return 4 if 2 * ty + 1 < self.blocks_y else 2

    def last_user(self, strip):
        """Latest tile whose window holds the slots that strip overwrites, or None."""
        if strip < 3:
            return None
        limit = strip - 3
        tile = limit - limit // (self.tiles_x + 1)
        while tile >= 0 and self.base(tile) > limit:
            tile -= 1
        while tile + 1 < self.tiles and self.base(tile + 1) <= limit:
            tile += 1
        return tile

    def run(self):
        tile = 0
        phase = "tile"
        progress = 0
        block = 0
        rows_blended = 0

        strip = 0
        line = 0
        beat = 0
        writes = []

        isp_tile = 0
        isp_beat = 0
        isp_waiting = 0

        cycle = 0
        while tile < self.tiles:
            # window writes landing this cycle
            write_now = bool(writes) and writes[0][0] == cycle
            if write_now:
                _, landed_strip, last = writes.pop(0)
                if last:
                    self.lines_landed[landed_strip] += 1

            # tile sequencer
            busy = True
            while busy:
                busy = False
                if phase == "tile":
                    landed = self.isp_landed[tile]
                    if landed is not None and landed <= cycle:
                        phase = "row0"
                        busy = True
                    else:
                        self.waits[tile]["tile"] += 1
                elif phase == "row0":
                    if self.lines_landed[self.base(tile) + 1] >= 32:
                        phase = "search"
                        block = 0
                        progress = 0
                        busy = True
                    else:
                        self.waits[tile]["row0"] += 1
                elif phase == "row1":
                    if self.lines_landed[self.base(tile) + 1] >= STRIP_LINES:
                        phase = "search"
                        progress = 0
                        busy = True
                    else:
                        self.waits[tile]["row1"] += 1
                elif phase == "search":
                    if write_now:
                        self.waits[tile]["writes"] += 1
                    else:
                        progress += 1
                    if progress == SEARCH_READS + TURNAROUND:
                        block += 1
                        progress = 0
                        if block == self.blocks(tile):
                            phase = "median"
                        elif block == 2:
                            phase = "row1"
                elif phase == "median":
                    progress += 1
                    if progress == MEDIAN:
                        phase = "blend"
                        progress = 0
                        rows_blended = 0
                elif phase == "blend":
                    # pixel row r reads window lines up to r + 15 of strip s + 1, which a
                    # padded tile's search has not waited for beyond line 31
                    row = progress // BLEND_ROW
                    if self.lines_landed[self.base(tile) + 1] < min(row + 16, STRIP_LINES):
                        self.waits[tile]["lines"] += 1
                    elif write_now:
                        self.waits[tile]["writes"] += 1
                    else:
                        progress += 1
                    rows_blended = progress // BLEND_ROW
                    if rows_blended == 32:
                        self.done[tile] = cycle
                        tile += 1
                        phase = "tile"
                        rows_blended = 0

            # window fill, one beat a cycle, each line gated by the overwrite rule
            if strip < self.strips:
                accept = True
                if beat == 0:
                    user = self.last_user(strip)
                    if user is not None:
                        if user > tile:
                            accept = False
                        elif user == tile:
                            accept = phase == "blend" and rows_blended >= min(line, 31) + 1
                if accept:
                    beat += 1
                    if beat == BEATS_LINE:
                        for index in range(WRITES_LINE):
                            writes.append((cycle + 1 + index, strip, index == WRITES_LINE - 1))
                        beat = 0
                        line += 1
                        if line == STRIP_LINES:
                            line = 0
                            strip += 1

            # current tile fill from the ISP
            if isp_tile < self.tiles:
                available = True
                if self.pace is not None:
                    beats, cycles = self.pace
                    index = isp_tile * BEATS_TILE + isp_beat
                    available = cycle >= (index * cycles) // beats
                free = isp_tile < 2 or (self.done[isp_tile - 2] is not None
                                        and self.done[isp_tile - 2] < cycle)
                if available and free:
                    isp_beat += 1
                    isp_waiting = 0
                    if isp_beat == BEATS_TILE:
                        self.isp_landed[isp_tile] = cycle + 2
                        isp_tile += 1
                        isp_beat = 0
                elif available:
                    isp_waiting += 1
                    self.isp_holdoff = max(self.isp_holdoff, isp_waiting)

            cycle += 1
        return self

    def counts(self):
        result = []
        previous = -1
        for end in self.done:
            result.append(end - previous)
            previous = end
        return result

    def mean(self, first_frame, last_frame, tiles_per_frame):
        start = self.done[first_frame * tiles_per_frame - 1]
        end = self.done[(last_frame + 1) * tiles_per_frame - 1]
        return (end - start) / ((last_frame - first_frame + 1) * tiles_per_frame)


def report(width, height, frames, pace=None, out=sys.stdout):
    schedule = Schedule(width, height, frames, pace).run()
    per_frame = schedule.tiles_x * schedule.tiles_y
    counts = schedule.counts()
    label = "paced" if pace else "ready"
    out.write("%dx%d, %d frames, %s\n" % (width, height, frames, label))
    for frame in range(frames):
        row = counts[frame * per_frame:(frame + 1) * per_frame]
        out.write("  frame %d: %s\n" % (frame + 1, " ".join(str(c) for c in row)))
    if frames >= 4:
        out.write("  mean over frames 2 to 4: %.1f\n" % schedule.mean(1, 3, per_frame))
    if pace:
        out.write("  longest ISP hold-off: %d\n" % schedule.isp_holdoff)
    return schedule


def main():
    for width in (32, 64, 128):
        report(width, 64, 4)
    report(128, 64, 4, pace=(512, 2000))
    report(1280, 32, 2)


if __name__ == "__main__":
    main()
