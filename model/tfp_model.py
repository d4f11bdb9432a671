from dataclasses import dataclass, field
from math import ceil

STRIPS = 512
QUARTER = 128
SEGMENTS = 48
LAYERS = 12
SLOTS = 64
SEGMENT_LIMIT = 6
LAYER_LIMIT = 8
POINT_LIMIT = 4
COUNTER_MAX = 0xFFFF

# address: (name, width, reset)
REGISTERS = {
    0x010: ("stereo_offset", 10, 511),
    0x014: ("stereo_window", 4, 2),
    0x018: ("width_max", 5, 8),
    0x020: ("gate_tx", 4, 8),
    0x024: ("gate_ty", 4, 8),
    0x028: ("gate_scat", 5, 8),
    0x02C: ("gate_pos", 6, 16),
    0x030: ("proj_gain", 3, 2),
}
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}
MASK_BASE = 0x400
MASK_END = 0x7FC

COUNTERS = ("lost_frames", "framing_errors", "cluster_overflows",
            "point_overflows", "tracks")
COUNTER_ADDRESS = {
    "lost_frames": 0x040,
    "framing_errors": 0x044,
    "cluster_overflows": 0x048,
    "point_overflows": 0x04C,
    "tracks": 0x050,
}


@dataclass
class Config:
    stereo_offset: int = 511
    stereo_window: int = 2
    width_max: int = 8
    gate_tx: int = 8
    gate_ty: int = 8
    gate_scat: int = 8
    gate_pos: int = 16
    proj_gain: int = 2
    mask: list = field(default_factory=lambda: [[0] * 4 for _ in range(64)])

    def write(self, address, data):
        """Apply one AXI write with every strobe set. Returns False for SLVERR."""
        if address in REGISTERS:
            name, width, _ = REGISTERS[address]
            setattr(self, name, data & ((1 << width) - 1))
            return True
        if MASK_BASE <= address <= MASK_END and address % 4 == 0:
            word = (address - MASK_BASE) // 4
            self.mask[word // 4][word % 4] = data & 0xFFFFFFFF
            return True
        return address in (0x000, 0x004, 0x008) or address in COUNTER_ADDRESS.values()

    def mask_bits(self, count):
        words = self.mask[count]
        return sum(words[k] << (32 * k) for k in range(4))


def mask_address(count, word):
    return MASK_BASE + 16 * count + 4 * word


def signed_field(value, width):
    return value & ((1 << width) - 1)


def from_field(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# clusters

def runs(bits):
    """Maximal runs of set bits in a 512-bit layer, as (first, last)."""
    found = []
    strip = 0
    while strip < STRIPS:
        if bits >> strip & 1:
            first = strip
            while strip + 1 < STRIPS and bits >> (strip + 1) & 1:
                strip += 1
            found.append((first, strip))
        strip += 1
    return found


def report_quarter(last):
    return min(3, (last + 1) // QUARTER)


@dataclass
class Layer:
    clusters: list
    overflow: bool
    reported: list


def find_layer(bits, width_max):
    """Kept clusters of one layer after the six-per-segment and eight-per-layer limits."""
    kept = [run for run in runs(bits) if run[1] - run[0] + 1 <= width_max]
    reported = [[] for _ in range(4)]
    for run in kept:
        reported[report_quarter(run[1])].append(run)

    passed = []
    overflow = False
    for quarter in range(4):
        group = sorted(reported[quarter], key=lambda run: run[1])
        if len(group) > SEGMENT_LIMIT:
            overflow = True
        passed.extend(group[:SEGMENT_LIMIT])
        reported[quarter] = group[:SEGMENT_LIMIT]

    if len(passed) > LAYER_LIMIT:
        overflow = True
    return Layer(passed[:LAYER_LIMIT], overflow, reported)


def centroid(run):
    return run[0] + run[1]


def cluster_record(run):
    width = run[1] - run[0] + 1
    return 1 << 15 | centroid(run) << 5 | width


# space points

@dataclass
class Point:
    x: int
    d: int
    i: int
    j: int
    k: int
    r: int
    sharing: int


@dataclass
class Station:
    points: list
    candidates: list
    use_x: list
    use_u: list
    use_v: list
    overflow: bool


def station_points(xs, us, vs, config):
    """Space points of one station from its stored x, u and v clusters."""
    X = [centroid(run) for run in xs]
    U = [centroid(run) for run in us]
    V = [centroid(run) for run in vs]

    passing = []
    for i in range(len(X)):
        for j in range(len(U)):
            for k in range(len(V)):
                r = U[j] + V[k] - X[i] - config.stereo_offset
                if abs(r) <= config.stereo_window:
                    passing.append((i, j, k, r))

    use_x = [0] * len(X)
    use_u = [0] * len(U)
    use_v = [0] * len(V)
    for i, j, k, _ in passing:
        use_x[i] += 1
        use_u[j] += 1
        use_v[k] += 1

    candidates = []
    for i in range(len(X)):
        for j in range(len(U)):
            options = [(use_v[k], abs(r), k, r) for (a, b, k, r) in passing if a == i and b == j]
            if not options:
                continue
            _, _, k, r = min(options)
            sharing = use_x[i] + use_u[j] + use_v[k]
            candidates.append(Point(X[i], U[j] - V[k], i, j, k, r, sharing))

    candidates.sort(key=lambda p: (p.sharing, abs(p.r), 8 * p.i + p.j))
    return Station(candidates[:POINT_LIMIT], candidates, use_x, use_u, use_v,
                   len(candidates) > POINT_LIMIT)


# tracks

@dataclass
class Track:
    a: int
    b: int
    tx: int
    ty: int
    score: int


def build_tracks(first, second, config):
    """Tracks from points of the nearer station to the farther one, resolved one to one."""
    candidates = []
    for a, p in enumerate(first):
        for b, q in enumerate(second):
            tx = q.x - p.x
            ty = q.d - p.d
            if abs(tx) <= config.gate_tx and abs(ty) <= config.gate_ty:
                candidates.append(Track(a, b, tx, ty, abs(tx) + abs(ty)))
    return resolve(candidates, lambda t: (t.score, 4 * t.a + t.b))


def resolve(candidates, key):
    taken = []
    left = sorted(candidates, key=key)
    while left:
        best = left[0]
        taken.append(best)
        left = [c for c in left if c.a != best.a and c.b != best.b]
    return taken


@dataclass
class Match:
    a: int
    b: int
    rx: int
    rd: int
    sx: int
    sy: int
    score: int


def match_tracks(entry, exits, points, config):
    """Entry-exit matches in the order taken. points holds the four stations' points."""
    candidates = []
    for e, te in enumerate(entry):
        p1 = points[1][te.b]
        for f, tf in enumerate(exits):
            p2 = points[2][tf.a]
            rx = p2.x - (p1.x + config.proj_gain * te.tx)
            rd = p2.d - (p1.d + config.proj_gain * te.ty)
            sx = tf.tx - te.tx
            sy = tf.ty - te.ty
            if (abs(rx) <= config.gate_pos and abs(rd) <= config.gate_pos
                    and abs(sx) <= config.gate_scat and abs(sy) <= config.gate_scat):
                score = abs(rx) + abs(rd) + abs(sx) + abs(sy)
                candidates.append(Match(e, f, rx, rd, sx, sy, score))
    return resolve(candidates, lambda m: (m.score, 4 * m.a + m.b))


@dataclass
class TrackFields:
    x1: int
    d1: int
    entry_tx: int
    entry_ty: int
    exit_tx: int
    exit_ty: int
    rx: int
    rd: int

    def key(self):
        return (self.x1, self.d1, self.entry_tx, self.entry_ty,
                self.exit_tx, self.exit_ty, self.rx, self.rd)


def pack_record(number, last, fields):
    return (int(last) << 63
            | (number & 0xFF) << 55
            | fields.x1 << 45
            | signed_field(fields.d1, 11) << 34
            | signed_field(fields.entry_tx, 5) << 29
            | signed_field(fields.entry_ty, 5) << 24
            | signed_field(fields.exit_tx, 5) << 19
            | signed_field(fields.exit_ty, 5) << 14
            | signed_field(fields.rx, 7) << 7
            | signed_field(fields.rd, 7))


def unpack_record(record):
    fields = TrackFields(
        record >> 45 & 0x3FF,
        from_field(record >> 34, 11),
        from_field(record >> 29, 5),
        from_field(record >> 24, 5),
        from_field(record >> 19, 5),
        from_field(record >> 14, 5),
        from_field(record >> 7, 7),
        from_field(record, 7))
    return record >> 63 & 1, record >> 55 & 0xFF, fields


def frame_tracks(stations, config):
    """Track fields of one frame, in output order, from its four stations' points."""
    points = [station.points for station in stations]
    entry = build_tracks(points[0], points[1], config)
    exits = build_tracks(points[2], points[3], config)
    found = []
    for m in match_tracks(entry, exits, points, config):
        te = entry[m.a]
        tf = exits[m.b]
        p1 = points[1][te.b]
        found.append(TrackFields(p1.x, p1.d, te.tx, te.ty, tf.tx, tf.ty, m.rx, m.rd))
    return found


# frames and framing

@dataclass
class Frame:
    number: int
    segments: int = 0
    status: str = "open"
    bits: list = field(default_factory=lambda: [0] * LAYERS)
    layers: list = field(default_factory=lambda: [None] * LAYERS)
    stations: list = field(default_factory=lambda: [None] * 4)
    tracks: list = field(default_factory=list)
    records: list = field(default_factory=list)
    cluster_overflows: int = 0
    point_overflows: int = 0

    def counts(self, station):
        layers = self.layers[3 * station:3 * station + 3]
        return [len(layer.clusters) if layer else 0 for layer in layers]


def segment_layer(count):
    return count // 4


class Model:
    """Whole block at frame level: a stream of accepted segments in, records and counters out.

    Frames whose numbers are in lost are treated as dropped for want of a slot.
    """

    def __init__(self, config=None, lost=()):
        self.config = config or Config()
        self.lost = set(lost)
        self.frame_number = 0
        self.count = 0
        self.frame = None
        self.frames = []
        self.records = []
        self.counters = dict.fromkeys(COUNTERS, 0)

    def bump(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def accept(self, data, last):
        if self.count == 0:
            self.frame = Frame(self.frame_number)
            self.frame_number = (self.frame_number + 1) & 0xFFFF
            self.frames.append(self.frame)
            if self.frame.number in self.lost:
                self.frame.status = "lost"
                self.bump("lost_frames")

        frame = self.frame
        count = self.count
        frame.segments += 1
        passing = data & ~self.config.mask_bits(count) & ((1 << QUARTER) - 1)
        index = segment_layer(count)
        frame.bits[index] |= passing << (QUARTER * (count % 4))

        if frame.status != "lost" and count % 4 == 3:
            layer = find_layer(frame.bits[index], self.config.width_max)
            frame.layers[index] = layer
            if layer.overflow:
                frame.cluster_overflows += 1
                self.bump("cluster_overflows")
            if index % 3 == 2:
                station = index // 3
                xs, us, vs = (frame.layers[3 * station + n].clusters for n in range(3))
                frame.stations[station] = station_points(xs, us, vs, self.config)
                if frame.stations[station].overflow:
                    frame.point_overflows += 1
                    self.bump("point_overflows")

        if last or count == SEGMENTS - 1:
            self.close(frame, last and count == SEGMENTS - 1)
            self.count = 0
        else:
            self.count += 1

    def close(self, frame, good):
        if not good:
            self.bump("framing_errors")
            if frame.status != "lost":
                frame.status = "aborted"
            return
        if frame.status == "lost":
            return
        frame.status = "good"
        frame.tracks = frame_tracks(frame.stations, self.config)
        for n, fields in enumerate(frame.tracks):
            record = pack_record(frame.number, n == len(frame.tracks) - 1, fields)
            frame.records.append(record)
            self.records.append(record)
            self.bump("tracks")

    def run(self, segments):
        for data, last in segments:
            self.accept(data, last)
        return self

    def counter_values(self):
        values = [self.counters[name] for name in COUNTERS]
        return values + [self.frame_number]


# segments

def layer_segments(bits):
    mask = (1 << QUARTER) - 1
    return [bits >> (QUARTER * q) & mask for q in range(4)]


def frame_segments(layer_bits):
    """48 segments of hit data from twelve 512-bit layers (station-major, x u v)."""
    segments = []
    for bits in layer_bits:
        segments.extend(layer_segments(bits))
    return segments


# cycle figures

STORE_READ_CYCLES = 3
LATENCY_BASE = 29
STATION_TURN = 3


def pass_length(nx, nu, pair_width):
    return nx * ceil(nu / pair_width)


def frame_latency(nx, nu, pair_width):
    """Edges from acceptance of segment 47 to the first record, empty store."""
    return LATENCY_BASE + 2 * pass_length(nx, nu, pair_width)


def station_cycles(nx, nu, pair_width):
    return 2 * pass_length(nx, nu, pair_width) + STATION_TURN


def frame_cycles(counts, pair_width):
    """Back-end cycles of one frame from its stations' (nx, nu) cluster counts.

    Exact for frames whose stations all have a pass length of at least 2; a
    station of pass length 0 or 1 takes up to 5 cycles (6 for station 0).
    """
    return sum(station_cycles(nx, nu, pair_width) for nx, nu in counts)


def frame_figures(frame, pair_width):
    counts = [frame.counts(s)[:2] for s in range(4)]
    nx, nu = counts[3]
    return frame_latency(nx, nu, pair_width), frame_cycles(counts, pair_width)


def slot_schedule(starts, cycles, latency, release=0):
    """Frame loss in the 64-slot store for frames starting at the given edges.

    starts[n] is the edge at which segment 0 of frame n passes the write stage,
    cycles[n] its back-end cycles and latency[n] its segment-47 latency. The back
    end serves frames in order and, with the output held, frees no slot before
    edge release. This is a queue at frame level, not a cycle-level schedule.
    Returns the lost flags and the free edge of every kept frame.
    """
    held = []
    lost = []
    frees = []
    previous = 0
    for start, work, delay in zip(starts, cycles, latency):
        held = [edge for edge in held if edge > start]
        if len(held) >= SLOTS:
            lost.append(True)
            frees.append(None)
            continue
        ready = start + SEGMENTS - 1 + delay - 13
        free = max(ready, previous + work, release + work)
        previous = free
        held.append(free)
        lost.append(False)
        frees.append(free)
    return lost, frees
