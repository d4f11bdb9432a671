#!/usr/bin/env python3

import random
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tfp_model as tfp

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
FIGURE_PAIR_WIDTH = 4
PAIR_WIDTHS = range(2, 9)
SEPARATION = 40


# protons

@dataclass
class Proton:
    clusters: list
    label: str = ""

    def runs(self):
        for station in range(4):
            for layer in range(3):
                yield 3 * station + layer, self.clusters[station][layer]


def centroid_run(value, wide=False):
    """A cluster of width 1 or 3 for an even centroid, width 2 for an odd one."""
    half = value // 2
    if value % 2:
        return (half, half + 1)
    if wide and 0 < half < tfp.STRIPS - 1:
        return (half - 1, half + 1)
    return (half, half)


def realize(x, d, config, rng=None, residuals=None):
    """x, u and v clusters of a point (x, d) that pass the stereo test of config."""
    window = config.stereo_window
    allowed = residuals if residuals is not None else range(-window, window + 1)
    options = [r for r in allowed if (x + config.stereo_offset + r + d) % 2 == 0]
    if rng:
        rng.shuffle(options)
    else:
        options.sort(key=abs)
    for r in options:
        total = x + config.stereo_offset + r
        u = (total + d) // 2
        v = (total - d) // 2
        if 0 <= x <= 1022 and 0 <= u <= 1022 and 0 <= v <= 1022:
            flags = [rng.random() < 0.4 if rng else False for _ in range(3)]
            return [centroid_run(value, flag) for value, flag in zip((x, u, v), flags)]
    raise ValueError(f"point ({x}, {d}) cannot be realized")


def strip_proton(a, b, e, label=""):
    """Straight proton at x strip a and u strip b in every station, v strip 255 + a - b + e."""
    c = 255 + a - b + e
    assert 0 <= a < 512 and 0 <= b < 512 and 0 <= c < 512
    station = [(a, a), (b, b), (c, c)]
    return Proton([list(station) for _ in range(4)], label)


def trajectory(x1, d1, entry_tx, entry_ty, exit_tx, exit_ty, rx, rd, gain):
    x0 = x1 - entry_tx
    d0 = d1 - entry_ty
    x2 = x1 + gain * entry_tx + rx
    d2 = d1 + gain * entry_ty + rd
    return [(x0, d0), (x1, d1), (x2, d2), (x2 + exit_tx, d2 + exit_ty)]


def points_proton(points, config, rng=None, residuals=None, label=""):
    return Proton([realize(x, d, config, rng, residuals) for x, d in points], label)


def in_range(points):
    for x, d in points:
        if not 0 <= x <= 1022:
            return False
        if not max(-x - 500, x - 1520) <= d <= min(1520 - x, x + 500):
            return False
    return True


def random_points(rng, config, angle=6, kink=3):
    while True:
        entry_tx = rng.randint(-angle, angle)
        entry_ty = rng.randint(-angle, angle)
        scatter_x = rng.randint(-kink, kink)
        scatter_y = rng.randint(-kink, kink)
        exit_tx = max(-config.gate_tx, min(config.gate_tx, entry_tx + scatter_x))
        exit_ty = max(-config.gate_ty, min(config.gate_ty, entry_ty + scatter_y))
        rx = config.proj_gain * (exit_tx - entry_tx) // 2
        rd = config.proj_gain * (exit_ty - entry_ty) // 2
        x1 = rng.randint(20, 1000)
        d1 = rng.randint(-900, 900)
        points = trajectory(x1, d1, entry_tx, entry_ty, exit_tx, exit_ty, rx, rd,
                            config.proj_gain)
        if in_range(points):
            return points


def separated(points, others):
    for other in others:
        for (x, d), (ox, od) in zip(points, other):
            if abs(x - ox) <= SEPARATION and abs(d - od) <= SEPARATION:
                return False
    return True


def proton_points(proton):
    return [(x[0] + x[1], (u[0] + u[1]) - (v[0] + v[1])) for x, u, v in proton.clusters]


def random_protons(rng, config, count, residuals=None, angle=6, kink=3, existing=()):
    protons = list(existing)
    while len(protons) < len(existing) + count:
        points = random_points(rng, config, angle, kink)
        if not separated(points, [proton_points(p) for p in protons]):
            continue
        try:
            proton = points_proton(points, config, rng, residuals, "random")
        except ValueError:
            continue
        if not fits(proton.runs(), [run for p in protons for run in p.runs()]):
            continue
        protons.append(proton)
    return protons[len(existing):]


def touches(run, other):
    return run[0] <= other[1] + 1 and other[0] <= run[1] + 1


def fits(new_runs, old_runs):
    old = list(old_runs)
    for layer, run in new_runs:
        for other_layer, other in old:
            if layer == other_layer and touches(run, other):
                return False
    return True


# truth

def surviving_run(layer, run, config):
    station, kind = divmod(layer, 3)
    alive = []
    for strip in range(run[0], run[1] + 1):
        count = 12 * station + 4 * kind + strip // tfp.QUARTER
        if not config.mask_bits(count) >> (strip % tfp.QUARTER) & 1:
            alive.append(strip)
    if not alive or alive[-1] - alive[0] + 1 != len(alive):
        return None
    if len(alive) > config.width_max:
        return None
    return (alive[0], alive[-1])


def proton_truth(proton, config):
    """Track fields that the proton alone would give, or None."""
    points = []
    for station in range(4):
        values = []
        for kind in range(3):
            run = surviving_run(3 * station + kind, proton.clusters[station][kind], config)
            if run is None:
                return None
            values.append(run[0] + run[1])
        x, u, v = values
        if abs(u + v - x - config.stereo_offset) > config.stereo_window:
            return None
        points.append((x, u - v))

    (x0, d0), (x1, d1), (x2, d2), (x3, d3) = points
    entry_tx, entry_ty = x1 - x0, d1 - d0
    exit_tx, exit_ty = x3 - x2, d3 - d2
    if abs(entry_tx) > config.gate_tx or abs(entry_ty) > config.gate_ty:
        return None
    if abs(exit_tx) > config.gate_tx or abs(exit_ty) > config.gate_ty:
        return None
    rx = x2 - (x1 + config.proj_gain * entry_tx)
    rd = d2 - (d1 + config.proj_gain * entry_ty)
    if abs(rx) > config.gate_pos or abs(rd) > config.gate_pos:
        return None
    if abs(exit_tx - entry_tx) > config.gate_scat or abs(exit_ty - entry_ty) > config.gate_scat:
        return None
    return tfp.TrackFields(x1, d1, entry_tx, entry_ty, exit_tx, exit_ty, rx, rd)


# frames and cases

@dataclass
class FrameSpec:
    protons: list
    noise: list = field(default_factory=list)
    expect: object = "all"
    send: tuple = ("good",)

    def bits(self):
        layers = [0] * tfp.LAYERS
        runs = [run for p in self.protons for run in p.runs()] + list(self.noise)
        for index, (layer, run) in enumerate(runs):
            assert fits([(layer, run)], runs[index + 1:]), f"clusters touch in layer {layer}: {run}"
            for strip in range(run[0], run[1] + 1):
                layers[layer] |= 1 << strip
        return layers

    def segments(self):
        data = tfp.frame_segments(self.bits())
        kind = self.send[0]
        if kind == "good":
            return [(word, n == 47) for n, word in enumerate(data)]
        if kind == "early":
            end = self.send[1]
            return [(word, n == end) for n, word in enumerate(data[:end + 1])]
        if kind == "drop":
            return [(word, False) for word in data]
        raise ValueError(kind)


@dataclass
class Case:
    name: str
    writes: list
    frames: list

    def config(self):
        config = tfp.Config()
        for address, data in self.writes:
            assert config.write(address, data), hex(address)
        return config


def config_writes(**values):
    return [(tfp.ADDRESS[name], value) for name, value in values.items()]


def reset_writes():
    return [(address, reset) for address, (_, _, reset) in tfp.REGISTERS.items()]


def keys(tracks):
    return Counter(t.key() for t in tracks)


def check_frame(spec, frame, config):
    """Compare the model's tracks for one frame with the protons' own tracks."""
    truth = [proton_truth(p, config) for p in spec.protons]
    if spec.send[0] != "good":
        assert frame.status == "aborted" and not frame.records
        assert frame.cluster_overflows == 0 and frame.point_overflows == 0
        return True
    got = keys(frame.tracks)
    if spec.expect == "all":
        return got == keys([t for t in truth if t is not None])
    if spec.expect == "subset":
        return not (got - keys([t for t in truth if t is not None]))
    wanted = [truth[n] for n in spec.expect]
    assert all(t is not None for t in wanted)
    return got == keys(wanted)


def run_case(case):
    config = case.config()
    segments = [s for spec in case.frames for s in spec.segments()]
    model = tfp.Model(config).run(segments)
    assert len(model.frames) == len(case.frames)
    return config, segments, model


def verify(case):
    config, segments, model = run_case(case)
    failed = [n for n, (spec, frame) in enumerate(zip(case.frames, model.frames))
              if not check_frame(spec, frame, config)]
    return config, segments, model, failed


# case builders

def settle(config, build, tries=200, clean=False):
    """Draw a frame until the model returns exactly the protons' tracks."""
    for _ in range(tries):
        spec = build()
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        if clean and (frame.cluster_overflows or frame.point_overflows):
            continue
        if check_frame(spec, frame, config):
            return spec
    raise RuntimeError("no clean frame found")


def four_protons(rng, config, count=4, clean=False, **options):
    build = lambda: FrameSpec(random_protons(rng, config, count, **options))
    return settle(config, build, clean=clean)


def corner_frames():
    """The centre and the six corners of the strip area, in every station."""
    centre = lambda e: strip_proton(256, 256, e, "centre")
    corners = [(0, 0), (0, 255), (256, 511), (511, 511), (511, 256), (255, 0)]
    corner = [lambda e, a=a, b=b: strip_proton(a, b, e, f"corner ({a}, {b})") for a, b in corners]
    return [
        FrameSpec([centre(1), strip_proton(100, 350, 0), strip_proton(400, 150, 1),
                   strip_proton(150, 80, 0)]),
        FrameSpec([corner[0](0), corner[2](0), corner[4](0), strip_proton(128, 300, 1)]),
        FrameSpec([corner[1](0), corner[3](0), corner[5](0), strip_proton(300, 150, 0)]),
        FrameSpec([centre(0), strip_proton(60, 300, 1), strip_proton(450, 200, 0),
                   strip_proton(380, 420, 1)]),
        FrameSpec([corner[0](1), corner[2](1), corner[4](1), strip_proton(140, 320, 0)]),
        FrameSpec([corner[1](1), corner[3](1), corner[5](1), strip_proton(330, 140, 1)]),
    ]


def normal_case():
    rng = random.Random(101)
    config = tfp.Config()
    frames = corner_frames()
    while len(frames) < 40:
        frames.append(four_protons(rng, config))
    return Case("normal", [], frames)


def ghost_frame(rng, config):
    """Protons A to D where (x_A, u_B, v_C) and (x_A, u_C, v_B) also pass."""
    while True:
        a_b = rng.randint(20, 240)
        a_c = a_b + 2 * rng.randint(40, 120)
        a_a = (a_b + a_c) // 2
        b_c = rng.randint(40, 470)
        b_b = b_c + (a_b - a_c) // 2
        b_a = rng.randint(0, 511)
        a_d, b_d = rng.randint(0, 511), rng.randint(0, 511)
        strips = [(a_a, b_a), (a_b, b_b), (a_c, b_c), (a_d, b_d)]
        e = [rng.randint(0, 1) for _ in range(4)]
        if not all(0 <= a < 512 and 0 <= b < 512 and 0 <= 255 + a - b + f < 512
                   for (a, b), f in zip(strips, e)):
            continue
        protons = []
        try:
            for label, (a, b), f in zip("ABCD", strips, e):
                proton = strip_proton(a, b, f, label)
                if not fits(proton.runs(), [r for p in protons for r in p.runs()]):
                    raise ValueError
                protons.append(proton)
        except ValueError:
            continue
        spec = FrameSpec(protons)
        model = tfp.Model(config).run(spec.segments())
        frame = model.frames[0]
        if all(len(s.candidates) == 6 for s in frame.stations) and check_frame(spec, frame, config):
            return spec


def pair_options(station_layers, config):
    """Passing v clusters of every x-u pair of one station, as {(i, j): [(k, r)]}."""
    xs, us, vs = ([tfp.centroid(run) for run in layer.clusters] for layer in station_layers)
    options = {}
    for i, x in enumerate(xs):
        for j, u in enumerate(us):
            for k, v in enumerate(vs):
                r = u + v - x - config.stereo_offset
                if abs(r) <= config.stereo_window:
                    options.setdefault((i, j), []).append((k, r))
    return options


def point_choices(frame, station, config):
    """For each point of the station with two or more passing v clusters, the chosen k and the others."""
    result = frame.stations[station]
    options = pair_options(frame.layers[3 * station:3 * station + 3], config)
    found = []
    for point in result.points:
        passing = options[(point.i, point.j)]
        if len(passing) > 1:
            others = [(k, r, result.use_v[k]) for k, r in passing if k != point.k]
            found.append((point.k, abs(point.r), result.use_v[point.k], others))
    return found


def straight_point(x, d, config, residual):
    """Proton crossing every station at (x, d) with single-strip or two-strip clusters."""
    return points_proton([(x, d)] * 4, config, None, [residual])


def v_run(proton, station):
    return proton.clusters[station][2]


def choice_tie_frame(rng, config, low):
    """A proton with a second v cluster 4 half-strips above its own, at the same use count.

    Both give |r| = 2, so the lower k decides for the proton's own v cluster,
    which is v cluster low of its layer in at least two stations.
    """
    while True:
        x = rng.randint(100, 900)
        d = rng.randint(-300, 300)
        if (x + config.stereo_offset - 2 + d) % 2 or (x + config.stereo_offset - 2 - d) // 2 % 2:
            continue
        tied = straight_point(x, d, config, -2)
        noise = []
        for station in range(4):
            first, last = v_run(tied, station)
            if first != last:
                break
            noise.append((3 * station + 2, (last + 2, last + 2)))
        if len(noise) < 4:
            continue
        try:
            others = random_protons(rng, config, 3, residuals=[-1, 0, 1], existing=[tied])
        except ValueError:
            continue
        protons = [tied] + others
        if not fits(noise, [run for p in protons for run in p.runs()]):
            continue
        spec = FrameSpec(protons, noise)
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        if not check_frame(spec, frame, config):
            continue
        ties = [choice for s in range(4) for choice in point_choices(frame, s, config)
                if choice[0] == low and any(k == low + 1 and use == choice[2] and abs(r) == choice[1]
                                            for k, r, use in choice[3])]
        if len(ties) >= 2:
            return spec


def choice_use_frame(rng, config):
    """A proton whose own v cluster has a higher k and a lower use count than a second passing one.

    The second v cluster lies 4 half-strips below the proton's, and a ghost pair
    (x of B, u of C) also passes with it, so it is used twice.
    """
    offset = config.stereo_offset
    while True:
        x = rng.randint(100, 900)
        d = rng.randint(-300, 300)
        if (x + offset + 2 + d) % 2 or (x + offset + 2 - d) // 2 % 2:
            continue
        used = straight_point(x, d, config, 2)
        c = v_run(used, 0)[0]
        if v_run(used, 0) != (c, c) or c < 3:
            continue
        a_c, b_c = rng.randint(0, 511), rng.randint(0, 511)
        ghost_r = rng.choice((-1, 1))
        twice_a_b = 2 * b_c + 2 * (c - 2) - offset - ghost_r
        a_b = twice_a_b // 2
        b_b = rng.randint(0, 511)
        e_b, e_c = rng.randint(0, 1), rng.randint(0, 1)
        if twice_a_b % 2 or not 0 <= a_b < 512:
            continue
        if not all(0 <= 255 + a - b + e < 512 for a, b, e in ((a_b, b_b, e_b), (a_c, b_c, e_c))):
            continue
        proton_b = strip_proton(a_b, b_b, e_b, "B")
        proton_c = strip_proton(a_c, b_c, e_c, "C")
        protons = [used, proton_b, proton_c]
        noise = [(3 * station + 2, (c - 2, c - 2)) for station in range(4)]
        runs = noise[:]
        if not all(fits(p.runs(), runs + [r for q in protons[:n] for r in q.runs()])
                   for n, p in enumerate(protons)):
            continue
        try:
            protons += random_protons(rng, config, 1, residuals=[-1, 0, 1], existing=protons)
        except ValueError:
            continue
        if not fits(noise, [run for p in protons for run in p.runs()]):
            continue
        spec = FrameSpec(protons, noise)
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        if not check_frame(spec, frame, config):
            continue
        less = [choice for s in range(4) for choice in point_choices(frame, s, config)
                if any(k < choice[0] and use > choice[2] for k, r, use in choice[3])]
        if len(less) >= 4:
            return spec


def block_end_frame(rng, config, quarter):
    """A proton whose x clusters cover strips 59 and 60 of a segment, with strip 56 also hit.

    Block 14 of the segment then reads 1001 with the next strip set. Its top
    strip continues into the next block and must not end a one-strip cluster,
    which would pass the stereo test with r = 0 and replace the proton's own
    x cluster (r = -1) as its point.
    """
    base = tfp.QUARTER * quarter
    x = 2 * (base + 59) + 1
    while True:
        d = rng.randrange(-301, 300, 2)
        edge = straight_point(x, d, config, -1)
        if any(edge.clusters[s][0] != (base + 59, base + 60) for s in range(4)):
            continue
        noise = [(3 * station, (base + 56, base + 56)) for station in range(4)]
        try:
            others = random_protons(rng, config, 3, residuals=[-1, 0, 1], existing=[edge])
        except ValueError:
            continue
        protons = [edge] + others
        if not fits(noise, [run for p in protons for run in p.runs()]):
            continue
        spec = FrameSpec(protons, noise)
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        if frame.point_overflows or not check_frame(spec, frame, config):
            continue
        return spec


def match_candidates(frame, config):
    """Every entry-exit match of a frame as (score, 4e + f), before resolution."""
    points = [station.points for station in frame.stations]
    entry = tfp.build_tracks(points[0], points[1], config)
    exits = tfp.build_tracks(points[2], points[3], config)
    found = []
    for e, te in enumerate(entry):
        p1 = points[1][te.b]
        for f, tf in enumerate(exits):
            p2 = points[2][tf.a]
            quantities = (p2.x - (p1.x + config.proj_gain * te.tx),
                          p2.d - (p1.d + config.proj_gain * te.ty),
                          tf.tx - te.tx, tf.ty - te.ty)
            gates = (config.gate_pos, config.gate_pos, config.gate_scat, config.gate_scat)
            if all(abs(q) <= g for q, g in zip(quantities, gates)):
                found.append((sum(abs(q) for q in quantities), 4 * e + f))
    return sorted(found)


def near_tie(matches, low_index, high_index):
    """The first match has index low_index, and high_index follows at a score equal or one
    higher with bit 1 set, so that a score two lower would put it first."""
    if not matches or matches[0][1] != low_index:
        return False
    low_score = matches[0][0]
    for score, index in matches:
        if index == high_index and score - low_score in (0, 1) and score & 2:
            return all((score - 2, index) < other for other in matches if other[1] != index)
    return False


def near_match_frame(rng, config):
    """Entry track 0 meets exit track 2 at a score one above its own match with exit track 0.

    Proton B passes 5 strips beside proton A, so A's entry track (0, score 0)
    also meets B's exit track (2, score 1) at 11 against its own 10. Proton C's
    exit track scores 0, and every other match scores 12 or more.
    """
    gain = config.proj_gain
    while True:
        x, d = rng.randint(100, 900), rng.randint(-300, 300)
        first = trajectory(x, d, 0, 0, 0, 0, -5, 5, gain)
        second = [(x + 10, d), (x + 10, d), (x + 5, d + 5), (x + 6, d + 5)]
        third = trajectory(rng.randint(40, 980), rng.randint(-400, 400), 3, 0, 0, 0, 6, 6, gain)
        fourth = trajectory(rng.randint(40, 980), rng.randint(-400, 400), 2, 2, 2, 2, 6, 6, gain)
        tracks = [first, second, third, fourth]
        if not all(in_range(points) for points in tracks):
            continue
        if not separated(third, [first, second]) or not separated(fourth, [first, second, third]):
            continue
        try:
            protons = [points_proton(points, config) for points in tracks]
        except ValueError:
            continue
        if not all(fits(p.runs(), [r for q in protons[:n] for r in q.runs()])
                   for n, p in enumerate(protons)):
            continue
        spec = FrameSpec(protons)
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        if check_frame(spec, frame, config) and near_tie(match_candidates(frame, config), 0, 2):
            return spec


def ghost_case():
    rng = random.Random(202)
    config = tfp.Config()
    frames = [FrameSpec([strip_proton(200, 400, 0, "A"), strip_proton(100, 150, 0, "B"),
                         strip_proton(300, 250, 0, "C"), strip_proton(450, 480, 0, "D")])]
    while len(frames) < 12:
        frames.append(ghost_frame(rng, config))
    frames += [choice_tie_frame(rng, config, low) for low in range(4)]
    frames += [choice_use_frame(rng, config), choice_use_frame(rng, config)]
    frames += [block_end_frame(rng, config, quarter) for quarter in (1, 2)]
    frames += [near_match_frame(rng, config) for _ in range(2)]
    return Case("ghost", [], frames)


CHOICE_WINDOW = 15


def choice_residuals(chosen, other, tie):
    """Residuals of the proton's own v cluster and of the v cluster at the other end.

    By use count, the proton's own cluster sits at r = 13 when it has the higher
    index and at -15 when it has the lower. On a tie of use counts, the two ends
    lie 4 half-strips apart per index step, and the proton's own is the one with
    the smaller |r|.
    """
    steps = abs(chosen - other)
    if not tie:
        own = 13 if chosen > other else -15
        return own, own - 4 * steps if chosen > other else own + 4 * steps
    if chosen < other:
        return 1 - 2 * steps, 1 + 2 * steps
    return 2 * steps - 1, -2 * steps - 1


def choice_station(x, d, config, chosen, other, tie, u_below):
    """Clusters of one station where v cluster chosen beats v cluster other for a proton's pair.

    Every v cluster from other to chosen lies 4 half-strips from the next, so all
    pass with the proton's pair. Ghost x clusters beside the proton's pass with
    some of them and so raise their use counts. Without a tie, one ghost misses
    only the proton's own cluster, which is then the least used and wins although
    its |r| is the largest. With a tie, one ghost misses each end, so both ends
    are used twice, the clusters between them three times, and |r| decides
    between the ends. Clusters below other, and u_below u clusters, lie far lower,
    pass with nothing and only move the proton's clusters up in index. The other
    end's centroid has a bit that the proton's lacks, so that a choice of both
    ends at once, which ORs their centroids, cannot pass for the right one.
    """
    own_r, other_r = choice_residuals(chosen, other, tie)
    total = x + config.stereo_offset + own_r
    u, v = (total + d) // 2, (total - d) // 2
    if x % 2 or v % 2 or (total + d) % 2 or not (v + other_r - own_r) & ~v:
        return None
    low_r, high_r = min(own_r, other_r), max(own_r, other_r)
    rows = [v + r - own_r for r in range(low_r, high_r + 1, 4) if r != own_r]
    if tie:
        ghosts = [x + high_r - 19, x + low_r + 19]
    else:
        ghosts = [x - 4 if chosen > other else x + 4]
    lowest = min([v] + rows) // 2
    below = min(chosen, other)
    floor = [(lowest - 40) * n // below for n in range(below)]
    own = [centroid_run(x), centroid_run(u), centroid_run(v)]
    u_floor = [own[1][0] - 40 - 3 * n for n in range(u_below)]
    strips = rows + ghosts + [2 * s for s in floor + u_floor] + [x, u, v]
    if min(strips) < 0 or max(strips) > 1022:
        return None
    noise = [(2, centroid_run(value)) for value in rows]
    noise += [(2, (s, s)) for s in floor] + [(1, (s, s)) for s in u_floor]
    noise += [(0, centroid_run(ghost)) for ghost in ghosts]
    return own, noise


def choice_frame(rng, config, tests):
    """Four tests of the order of v clusters, one per station, on one straight proton.

    A test is (chosen, other, tie, lane), where lane is the number of u clusters
    below the proton's, which sets the lane of its pair. The proton's x and d
    move by up to 4 half-strips from station to station, which moves the low bits
    of its v centroids. Ghost points of neighbouring stations can form a track of
    their own for some orders of the tests, so the order is drawn again now and
    then.
    """
    tests = list(tests)
    for attempt in range(5000):
        if attempt % 50 == 49:
            rng.shuffle(tests)
        x = 2 * rng.randint(60, 450)
        d = 2 * rng.randint(-150, 150)
        stations = []
        for chosen, other, tie, lane in tests:
            shift_x, shift_d = 4 * rng.randint(-1, 1), 4 * rng.randint(-1, 1)
            made = choice_station(x + shift_x, d + shift_d, config, chosen, other, tie, lane)
            if made is None:
                break
            stations.append(made)
        if len(stations) < 4:
            continue
        proton = Proton([own for own, _ in stations], f"chosen {tests}")
        noise = [(3 * s + layer, run) for s, (_, runs) in enumerate(stations)
                 for layer, run in runs]
        if not fits(proton.runs(), noise) or proton_truth(proton, config) is None:
            continue
        try:
            spec = FrameSpec([proton], noise, expect=[0])
            frame = tfp.Model(config).run(spec.segments()).frames[0]
        except AssertionError:
            continue
        if not check_frame(spec, frame, config):
            continue
        if all(chosen_over(frame, s, config, *tests[s][:3]) for s in range(4)):
            return spec
    raise RuntimeError(f"no choice frame for {tests}")


def chosen_over(frame, station, config, chosen, other, tie):
    """The proton's point takes v cluster chosen over v cluster other.

    other passes too, with a higher use count, or with the same one and a larger |r|.
    """
    for k, residual, use, others in point_choices(frame, station, config):
        if k != chosen:
            continue
        for o, o_residual, o_use in others:
            if o == other and (o_use == use and abs(o_residual) > residual if tie else o_use > use):
                return True
    return False


def choice_case():
    """Every pair of v cluster indices, each way round, by use count and by |r|, in every lane.

    Tests go four to a frame. The parity of the residual must agree within a frame,
    so the tests are grouped by it. Seven or eight v clusters within 15 strips
    must straddle a quarter boundary to pass the six-per-segment limit, so the
    widest tests are dealt to different frames.
    """
    rng = random.Random(808)
    case = Case("choice", config_writes(stereo_window=CHOICE_WINDOW), [])
    config = case.config()
    pairs = [(high, low) for low in range(8) for high in range(low + 1, 8)]
    pairs += [(low, high) for high, low in pairs]
    tests = [(chosen, other, tie, lane) for tie in (False, True) for chosen, other in pairs
             for lane in range(4)]
    groups = {}
    for test in tests:
        groups.setdefault(choice_residuals(*test[:3])[0] % 4, []).append(test)
    case.frames = []
    for _, group in sorted(groups.items()):
        rng.shuffle(group)
        group.sort(key=lambda test: -abs(test[0] - test[1]))
        count = len(group) // 4
        case.frames += [choice_frame(rng, config, group[n::count]) for n in range(count)]
    return case


LIMIT_QUANTITIES = ("entry_tx", "entry_ty", "exit_tx", "exit_ty", "rx", "rd", "sx", "sy")


def limit_points(config, quantity, value, x1, d1):
    """Points of a proton whose named quantity equals value and the rest stay near zero."""
    q = dict.fromkeys(("entry_tx", "entry_ty", "exit_tx", "exit_ty", "rx", "rd"), 0)
    sign = 1 if value > 0 else -1
    if quantity in ("entry_tx", "entry_ty", "exit_tx", "exit_ty"):
        q[quantity] = value
        partner = {"entry_tx": "exit_tx", "exit_tx": "entry_tx",
                   "entry_ty": "exit_ty", "exit_ty": "entry_ty"}[quantity]
        gate = config.gate_tx if quantity.endswith("tx") else config.gate_ty
        q[partner] = sign * min(gate, abs(value))
    elif quantity in ("rx", "rd"):
        q[quantity] = value
    else:
        axis = "tx" if quantity == "sx" else "ty"
        gate = config.gate_tx if axis == "tx" else config.gate_ty
        q["exit_" + axis] = sign * min(gate, abs(value))
        q["entry_" + axis] = q["exit_" + axis] - value
    return trajectory(x1, d1, q["entry_tx"], q["entry_ty"], q["exit_tx"], q["exit_ty"],
                      q["rx"], q["rd"], config.proj_gain)


def gate_of(config, quantity):
    return {"entry_tx": config.gate_tx, "exit_tx": config.gate_tx,
            "entry_ty": config.gate_ty, "exit_ty": config.gate_ty,
            "rx": config.gate_pos, "rd": config.gate_pos,
            "sx": config.gate_scat, "sy": config.gate_scat}[quantity]


def limit_frames(config, residuals=None):
    """For every gate and sign, one proton at the gate (kept) and one just beyond (rejected)."""
    frames = []
    for quantity in LIMIT_QUANTITIES:
        gate = gate_of(config, quantity)
        for sign in (1, -1):
            inside = limit_points(config, quantity, sign * gate, 250, 40)
            outside = limit_points(config, quantity, sign * (gate + 1), 760, -40)
            assert in_range(inside) and in_range(outside)
            protons = [points_proton(inside, config, None, residuals, f"{quantity} {sign * gate}"),
                       points_proton(outside, config, None, residuals,
                                     f"{quantity} {sign * (gate + 1)}")]
            frames.append(FrameSpec(protons, expect=[0]))
    return frames


def field_frames(config, residuals=None):
    """Record fields at their ends: x1 at 0 and 1022, d1 at +1022 and -1022."""
    frames = []
    x_end = [points_proton([(0, 0)] * 4, config, None, residuals, "x1 0"),
             points_proton([(1022, 0)] * 4, config, None, residuals, "x1 1022")]
    frames.append(FrameSpec(x_end))
    offset = config.stereo_offset
    for d in (1022, -1022):
        x = 1022 - offset
        for r in range(-config.stereo_window, config.stereo_window + 1):
            if (residuals is None or r in residuals) and 0 <= 1022 - offset - r <= 1022:
                x = 1022 - offset - r
                break
        frames.append(FrameSpec([points_proton([(x, d)] * 4, config, None, [r], f"d1 {d}")]))
    return frames


def corner_limit_frame(config):
    """Every quantity at a gate at once."""
    gtx, gty = config.gate_tx, config.gate_ty
    sx = min(config.gate_scat, 2 * gtx)
    sy = min(config.gate_scat, 2 * gty)
    points = trajectory(400, 100, gtx - sx, -(gty - sy), gtx, -gty,
                        config.gate_pos, -config.gate_pos, config.proj_gain)
    return FrameSpec([points_proton(points, config, None, None, "all limits")])


def residual_frame(rng, config, quantity, sign, shift):
    """Entry track e against exit track (e + shift) mod 4 with rx or rd just beyond the 7-bit field.

    Every other entry-exit combination misses by far in the other coordinate,
    and the track scores put entry and exit tracks in index order, so the frame
    has no match and tests the position gate at four index pairs.
    """
    gain = config.proj_gain
    for _ in range(500):
        bands = [-600, -200, 200, 600] if quantity == "x" else [100, 350, 600, 850]
        rng.shuffle(bands)
        protons = []
        for e in range(4):
            f = (e + shift) % 4
            beyond = sign * rng.randint(config.gate_pos + 2, 2 * config.gate_pos + 60)
            if quantity == "x":
                x1 = rng.randint(150, 870)
                d1 = bands[e] + rng.randint(-20, 20)
                x2 = x1 + gain * e + beyond
                d2 = d1
            else:
                x1 = bands[e] + rng.randint(-20, 20)
                d1 = rng.randint(-450, 450)
                x2 = x1 + gain * e
                d2 = d1 + beyond
            points = [(x1 - e, d1), (x1, d1), (x2, d2), (x2 + f, d2)]
            protons.append(points)
        # exit f is built from entry e, so reorder the halves by exit index
        halves = [None] * 4
        for e in range(4):
            halves[(e + shift) % 4] = protons[e][2:]
        joined = [protons[n][:2] + halves[n] for n in range(4)]
        if not all(in_range(points) for points in joined):
            continue
        try:
            made = [points_proton(points, config, None, None, f"{quantity} beyond field")
                    for points in joined]
        except ValueError:
            continue
        if not all(fits(p.runs(), [r for q in made[:n] for r in q.runs()]) for n, p in enumerate(made)):
            continue
        spec = FrameSpec(made, expect=[])
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        if any(len(station.candidates) != 4 for station in frame.stations):
            continue
        points = [station.points for station in frame.stations]
        entry = tfp.build_tracks(points[0], points[1], config)
        exits = tfp.build_tracks(points[2], points[3], config)
        if len(entry) != 4 or len(exits) != 4 or frame.records:
            continue
        if [t.score for t in entry] != [0, 1, 2, 3] or [t.score for t in exits] != [0, 1, 2, 3]:
            continue
        return spec
    raise RuntimeError("no residual frame found")


def residual_frames(config, rng):
    return [residual_frame(rng, config, quantity, sign, shift)
            for quantity in ("x", "d") for sign in (1, -1) for shift in range(4)]


def gates_case():
    writes = config_writes(gate_tx=15, gate_ty=15, gate_scat=29, gate_pos=63)
    case = Case("gates", writes, [])
    config = case.config()
    case.frames = limit_frames(config) + field_frames(config) + [corner_limit_frame(config)]
    case.frames += residual_frames(config, random.Random(303))
    return case


def noise_runs(rng, protons, count):
    taken = [run for p in protons for run in p.runs()]
    noise = []
    while len(noise) < count:
        layer = rng.randrange(tfp.LAYERS)
        first = rng.randrange(tfp.STRIPS)
        run = (first, min(tfp.STRIPS - 1, first + rng.choice((0, 0, 0, 1, 2))))
        if fits([(layer, run)], taken + noise):
            noise.append((layer, run))
    return noise


def block_contexts(layer, run):
    """Noise runs that give the 4-strip block holding the run's last strip each pattern.

    Yields (key, noise) with key = (block, pattern, next strip, place of the last
    strip in the block), for every choice of the strips around the run.
    """
    first, last = run
    base = last - last % 4
    block = (last % tfp.QUARTER) // 4
    window = list(range(base, min(base + 5, tfp.STRIPS)))
    forced = {strip: int(first <= strip <= last) for strip in window}
    for strip in (first - 1, last + 1):
        if strip in forced:
            forced[strip] = 0
    free = [strip for strip in window if strip not in forced or (strip not in range(first - 1, last + 2))]
    free = [strip for strip in free if strip < first - 1 or strip > last + 1]
    for choice in range(1 << len(free)):
        bits = dict(forced)
        for n, strip in enumerate(free):
            bits[strip] = choice >> n & 1
        noise = []
        strip = base
        while strip < window[-1] + 1:
            if bits.get(strip) and strip in free:
                start = strip
                while strip + 1 in free and bits.get(strip + 1):
                    strip += 1
                noise.append((layer, (start, strip)))
            strip += 1
        pattern = sum(bits[base + n] << n for n in range(4))
        following = bits.get(base + 4, 0)
        yield (block, pattern, following, last % 4), noise


def layer_load(runs, layer):
    quarters = [0] * 4
    total = 0
    for other_layer, run in runs:
        if other_layer == layer:
            quarters[tfp.report_quarter(run[1])] += 1
            total += 1
    return total, max(quarters)


def pattern_frames(rng, config, count):
    """Frames whose clusters meet every 4-strip pattern of the finder's blocks, at every block.

    Each proton cluster gets neighbouring noise strips chosen so that the block of
    its last strip shows a pattern not yet covered, so a wrong lookup changes a
    proton's centroid and shows in its track record.
    """
    covered = set()
    frames = []
    while len(frames) < count:
        protons = random_protons(rng, config, 4, residuals=[0], angle=6, kink=3)
        runs = [run for p in protons for run in p.runs()]
        noise = []
        keys = []
        for layer, run in runs:
            options = []
            for key, extra in block_contexts(layer, run):
                if key in covered or len(extra) > 2:
                    continue
                if not fits(extra, runs + noise):
                    continue
                total, widest = layer_load(runs + noise + extra, layer)
                if total > tfp.LAYER_LIMIT or widest > tfp.SEGMENT_LIMIT:
                    continue
                options.append((key, extra))
            if options:
                key, extra = rng.choice(options)
                noise += extra
                keys.append(key)
        spec = FrameSpec(protons, noise)
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        if frame.cluster_overflows or not check_frame(spec, frame, config):
            continue
        covered.update(keys)
        frames.append(spec)
    return frames, covered


def widened(rng, proton, config):
    """The proton with each cluster grown by up to three strips each side, about its centroid."""
    clusters = []
    for station in proton.clusters:
        layers = []
        for first, last in station:
            grow = rng.randint(0, 3)
            while grow and (last - first + 1 + 2 * grow > config.width_max or first - grow < 0
                            or last + grow >= tfp.STRIPS):
                grow -= 1
            layers.append((first - grow, last + grow))
        clusters.append(layers)
    return Proton(clusters, proton.label)


def reporting_range(last):
    """Last strips reported with the same segment as a cluster ending on strip last."""
    quarter = tfp.report_quarter(last)
    first = max(0, tfp.QUARTER * quarter - 1)
    return first, min(tfp.STRIPS - 1, tfp.QUARTER * quarter + tfp.QUARTER - 2)


def rank_frames(rng, config, count):
    """Frames whose proton clusters stand at every rank of their segment and of its 16-strip groups.

    Up to three noise clusters reported with the same segment and lying below a
    proton cluster, half the time inside its 16-strip group, set how many clusters
    come before it in the finder's merge tree and in the six passed on, and proton
    clusters are widened to as many as eight strips. A quarter of them also have
    a run of 9 to 41 strips ending 1 to 3 strips below them, which is cut, so that
    long run lengths carried from block to block reach them. A wrong rank,
    position or width then moves a proton's centroid and shows in its track
    record.
    """
    frames = []
    while len(frames) < count:
        protons = [widened(rng, p, config)
                   for p in random_protons(rng, config, 4, residuals=[0], angle=6, kink=3)]
        runs = [run for p in protons for run in p.runs()]
        if not all(fits([run], runs[n + 1:]) for n, run in enumerate(runs)):
            continue
        noise = []
        for layer, run in rng.sample(runs, len(runs)):
            low, _ = reporting_range(run[1])
            if rng.random() < 0.5:
                low = max(low, run[1] - run[1] % 16)
            for _ in range(rng.randint(0, 3)):
                last = rng.randint(low, run[0] - 2) if run[0] - 2 >= low else None
                if last is None:
                    break
                extra = (layer, (max(0, last - rng.choice((0, 0, 1, 2))), last))
                if not fits([extra], runs + noise):
                    continue
                total, widest = layer_load(runs + noise + [extra], layer)
                if total <= tfp.LAYER_LIMIT and widest <= tfp.SEGMENT_LIMIT:
                    noise.append(extra)
        for layer, run in runs:
            last = run[0] - rng.randint(2, 4)
            wide = (layer, (last - rng.randint(config.width_max, 40), last))
            if rng.random() < 0.25 and wide[1][0] >= 0 and fits([wide], runs + noise):
                noise.append(wide)
        spec = FrameSpec(protons, noise)
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        if frame.cluster_overflows or not check_frame(spec, frame, config):
            continue
        frames.append(spec)
    return frames


def random_case():
    config = tfp.Config()
    frames = []
    for seed in (11, 12, 13, 14):
        rng = random.Random(seed)
        for _ in range(40):
            protons = random_protons(rng, config, rng.randint(0, 6), angle=9, kink=4)
            noise = noise_runs(rng, protons, rng.randint(0, 10))
            frames.append(FrameSpec(protons, noise, "subset"))
    frames += pattern_frames(random.Random(15), config, 60)[0]
    frames += rank_frames(random.Random(16), config, 60)
    return Case("random", [], frames)


def framing_case():
    rng = random.Random(303)
    config = tfp.Config()
    good = lambda: four_protons(rng, config)

    def bad(send, count=4):
        spec = four_protons(rng, config, count, clean=True)
        spec.send = send
        spec.expect = []
        return spec

    frames = [good(), bad(("early", 5)), good(), bad(("early", 30)), good(),
              bad(("early", 46)), good()]
    for _ in range(70):
        frames.append(bad(("early", rng.randint(0, 46)), rng.randint(0, 4)))
    frames += [good(), good(), bad(("drop",)), good(), good()]
    return Case("framing", [], frames)


def passing_count(runs, station, config):
    """Passing x-u-v combinations of one station among the given (layer, run) pairs."""
    found = [[centroid_of(run) for layer, run in runs if layer == 3 * station + kind]
             for kind in range(3)]
    return sum(1 for x in found[0] for u in found[1] for v in found[2]
               if abs(u + v - x - config.stereo_offset) <= config.stereo_window)


def centroid_of(run):
    return run[0] + run[1]


def heavy_frame(rng, config):
    """Four protons with eight x and eight u clusters in every station, and no ghost combination.

    Every station then has a pass length of 16 at PAIR_WIDTH 4, so the back end
    spends 35 cycles on each.
    """
    while True:
        protons = four_protons(rng, config, clean=True)
        runs = [run for p in protons.protons for run in p.runs()]
        noise = []
        for station in range(4):
            for kind in (0, 1):
                layer = 3 * station + kind
                placed = 0
                for _ in range(400):
                    strip = rng.randrange(tfp.STRIPS)
                    run = (layer, (strip, strip))
                    if not fits([run], runs + noise):
                        continue
                    total, widest = layer_load(runs + noise + [run], layer)
                    if total > tfp.LAYER_LIMIT or widest > tfp.SEGMENT_LIMIT:
                        continue
                    if passing_count(runs + noise + [run], station, config) != 4:
                        continue
                    noise.append(run)
                    placed += 1
                    if placed == 4:
                        break
        spec = FrameSpec(protons.protons, noise)
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        full = all(frame.counts(s)[:2] == [8, 8] for s in range(4))
        if full and not frame.point_overflows and check_frame(spec, frame, config):
            return spec


def back_end_case():
    """Frames that the testbench recombines to meet a busy or held back end with aborts.

    Frame 0 fills the matcher, frames 1 to 3 are ordinary, and frame 4 has no hit
    and no hit_last, so it is aborted at count 47 after the back end has passed
    its first three stations.
    """
    rng = random.Random(909)
    config = tfp.Config()
    frames = [heavy_frame(rng, config)]
    frames += [four_protons(rng, config, clean=True) for _ in range(3)]
    frames.append(FrameSpec([], send=("drop",), expect=[]))
    return Case("back_end", [], frames)


def overflow_case():
    rng = random.Random(404)
    config = tfp.Config()
    frames = []

    # seven clusters reported with one segment: the proton's cluster has the highest last strip
    noise = [(0, (130 + 10 * n, 130 + 10 * n)) for n in range(5)]
    frames.append(FrameSpec([strip_proton(200, 150, 1, "dropped"), strip_proton(185, 420, 0),
                             strip_proton(40, 100, 0), strip_proton(450, 300, 1)],
                            noise, expect=[1, 2, 3]))

    # twelve clusters in one layer, at most six in a segment: the last four are dropped
    noise = [(4, (20 + 10 * n, 20 + 10 * n)) for n in range(3)]
    noise += [(4, (140 + 10 * n, 140 + 10 * n)) for n in range(3)]
    noise += [(4, (260 + 10 * n, 260 + 10 * n)) for n in range(2)]
    frames.append(FrameSpec([strip_proton(100, 300, 0, "dropped"),
                             strip_proton(420, 400, 1, "dropped"),
                             strip_proton(50, 10, 0), strip_proton(300, 100, 1)],
                            noise, expect=[2, 3]))

    # clusters wider than WIDTH_MAX are cut before the limits, one of WIDTH_MAX is kept
    noise = [(6, (170 + 10 * n, 170 + 10 * n)) for n in range(4)]
    noise += [(6, (205 + 10 * n, 213 + 10 * n)) for n in range(3)]
    noise += [(7, (450, 457))]
    frames.append(FrameSpec([strip_proton(150, 100, 0), strip_proton(240, 400, 1),
                             strip_proton(60, 20, 0), strip_proton(420, 300, 1)], noise))

    # seven in one segment and ten in the layer: one count for the layer
    noise = [(8, (400 + 10 * n, 400 + 10 * n)) for n in range(7)]
    noise += [(8, (20 + 10 * n, 20 + 10 * n)) for n in range(3)]
    frames.append(FrameSpec([strip_proton(100, 200, 0), strip_proton(180, 300, 1),
                             strip_proton(250, 240, 0), strip_proton(350, 320, 1)], noise))

    # six protons: the four with zero residual are kept in every station
    def six():
        kept = random_protons(rng, config, 4, residuals=[0], angle=4, kink=2)
        extra = random_protons(rng, config, 2, residuals=[-1, 1], angle=4, kink=2,
                               existing=kept)
        return FrameSpec(kept + extra, expect=[0, 1, 2, 3])
    frames.append(settle(config, six))

    # a fifth point in station 2 only, with the largest residual
    def fifth():
        extra = realize(512, 101, config, None, [2])
        noise = [(6 + kind, run) for kind, run in enumerate(extra)]
        while True:
            protons = random_protons(rng, config, 4, residuals=[-1, 0, 1])
            if fits(noise, [run for p in protons for run in p.runs()]):
                return FrameSpec(protons, noise)
    frames.append(settle(config, fifth))

    while len(frames) < 16:
        frames.append(four_protons(rng, config))
    return Case("overflow", [], frames + dense_frames())


def dense_frames():
    """Segments with more clusters than the finder's counts hold, and runs too wide to carry.

    In station 1 x, eight single strips fill one 16-strip group of quarter 1 and
    a run ending on strip 127 is carried into it, so the six lowest of ten pass
    on and the proton at strip 168 is dropped. In station 2 x, runs of 35 and 32
    strips reach the top of a quarter and are cut whole. The layer holds exactly
    eight clusters besides, so a stray piece of either run would push out the
    proton at strip 470.
    """
    group = [(3, (126, 127))] + [(3, (144 + 2 * n, 144 + 2 * n)) for n in range(8)]
    dense = FrameSpec([strip_proton(168, 300, 0, "dropped"), strip_proton(40, 100, 1),
                       strip_proton(300, 420, 0)], group, expect=[1, 2])
    wide = [(6, (96, 130)), (6, (224, 255))]
    wide += [(6, (strip, strip)) for strip in (140, 200, 300, 400)]
    cut = FrameSpec([strip_proton(20, 60, 0), strip_proton(180, 300, 1),
                     strip_proton(330, 150, 0), strip_proton(470, 400, 1, "eighth")], wide)
    return [dense, cut] + block_start_frames(random.Random(405))


def block_start_frames(rng):
    """Proton clusters that start a 4-strip block, behind a run that fills the seven blocks before.

    Each cluster has a run of 30 or 31 strips ending one or two strips below it,
    which is cut, so the block before the cluster is not full and the seven below
    it are. A finder that took those eight blocks for one long run would drop the
    cluster. The frames go on until a cluster has started at each of the 32 block
    places of a segment.
    """
    covered = set()
    frames = []
    config = tfp.Config()
    while len(covered) < tfp.QUARTER // 4:
        protons = []
        while len(protons) < 4:
            a, b = 4 * rng.randrange(8, 128), 4 * rng.randrange(8, 128)
            if not 32 <= 256 + a - b < tfp.STRIPS:
                continue
            proton = strip_proton(a, b, 1)
            if fits(proton.runs(), [run for p in protons for run in p.runs()]):
                protons.append(proton)
        noise = []
        for p in protons:
            for layer, run in p.runs():
                last = run[0] - rng.choice((2, 3))
                noise.append((layer, (run[0] - 32, last)))
        runs = [run for p in protons for run in p.runs()] + noise
        if not all(fits([run], runs[n + 1:]) for n, run in enumerate(runs)):
            continue
        spec = FrameSpec(protons, noise)
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        places = {run[0] % tfp.QUARTER // 4 for p in protons for _, run in p.runs()}
        if frame.point_overflows or not check_frame(spec, frame, config) or places <= covered:
            continue
        covered |= places
        frames.append(spec)
    return frames


def mask_case():
    rng = random.Random(505)
    dead = [(0, 40), (40, 100), (47, 127), (20, 5), (13, 64)]
    writes = []
    for count, strip in dead:
        writes.append((tfp.mask_address(count, strip // 32), 1 << (strip % 32)))
    writes.append((tfp.mask_address(63, 0), 0xFFFFFFFF))
    writes.append((tfp.mask_address(33, 3), 0x80000001))
    case = Case("mask", writes, [])
    config = case.config()

    # x strip 40 of station 0 is dead: no point there, no track
    first = FrameSpec([strip_proton(40, 100, 0, "dead x"), strip_proton(300, 260, 1),
                       strip_proton(450, 480, 0), strip_proton(150, 400, 1)])
    # u strips 100 and 101 in station 3: the dead strip shortens a two-strip cluster
    shortened = Proton([[(350, 350), (100, 101), (505, 505)] for _ in range(4)], "short u")
    second = FrameSpec([shortened, strip_proton(100, 300, 0), strip_proton(480, 450, 1),
                        strip_proton(220, 250, 0)])
    # v strip 511 of station 3 is dead
    third = FrameSpec([strip_proton(400, 144, 0, "dead v"), strip_proton(100, 300, 0),
                       strip_proton(220, 200, 1), strip_proton(30, 20, 1)])
    # a dead strip beside a cluster changes nothing
    fourth = FrameSpec([strip_proton(193, 180, 0, "beside"), strip_proton(300, 400, 0),
                        strip_proton(440, 300, 1), strip_proton(200, 210, 1)])
    case.frames = [first, second, third, fourth]
    while len(case.frames) < 16:
        case.frames.append(four_protons(rng, config))
    return case


def workload_case():
    rng = random.Random(606)
    config = tfp.Config()
    return Case("workload", [], [four_protons(rng, config) for _ in range(80)])


def wide_frames(rng, config, count):
    """Frames whose proton clusters are grown about their centroids to 9 strips or more.

    Growth stops at WIDTH_MAX, so under a WIDTH_MAX of 31 the clusters cross
    blocks and quarters with run lengths that the finder carries in full.
    """
    frames = []
    while len(frames) < count:
        protons = []
        for proton in random_protons(rng, config, 4, residuals=[0], angle=4, kink=2):
            clusters = []
            for station in proton.clusters:
                layers = []
                for first, last in station:
                    grow = rng.randint(4, 15)
                    while grow and (last - first + 1 + 2 * grow > config.width_max or first - grow < 0
                                    or last + grow >= tfp.STRIPS):
                        grow -= 1
                    layers.append((first - grow, last + grow))
                clusters.append(layers)
            protons.append(Proton(clusters, "wide"))
        runs = [run for p in protons for run in p.runs()]
        if not all(fits([run], runs[n + 1:]) for n, run in enumerate(runs)):
            continue
        spec = FrameSpec(protons)
        frame = tfp.Model(config).run(spec.segments()).frames[0]
        if check_frame(spec, frame, config):
            frames.append(spec)
    return frames


def config_cases():
    rng = random.Random(707)
    case_a = Case("config_a", reset_writes(), [])
    config_a = case_a.config()
    residuals_a = [-2, -1, 0, 1]
    case_a.frames = limit_frames(config_a, residuals_a) + field_frames(config_a, residuals_a)
    case_a.frames.append(corner_limit_frame(config_a))
    while len(case_a.frames) < 24:
        case_a.frames.append(four_protons(rng, config_a, residuals=residuals_a))

    writes_b = config_writes(stereo_offset=516, stereo_window=3, width_max=31, gate_tx=12,
                             gate_ty=11, gate_scat=14, gate_pos=40, proj_gain=3)
    case_b = Case("config_b", writes_b, [])
    config_b = case_b.config()
    residuals_b = [-2, -1, 0, 1, 2, 3]
    case_b.frames = limit_frames(config_b, residuals_b) + field_frames(config_b, residuals_b)
    case_b.frames.append(corner_limit_frame(config_b))
    while len(case_b.frames) < 24:
        case_b.frames.append(four_protons(rng, config_b, residuals=residuals_b))
    case_b.frames += wide_frames(random.Random(708), config_b, 12)
    return [case_a, case_b]


# files

def write_lines(path, count_digits, lines):
    with open(path, "w") as out:
        out.write("// generated by model/gen_cases.py, do not edit\n")
        out.write(f"{len(lines):0{count_digits}x}\n")
        for line in lines:
            out.write(line + "\n")


def write_case(case, config, segments, model):
    base = CASES / case.name
    write_lines(f"{base}.cfg.hex", 8, [f"{a:04x}{d:08x}" for a, d in case.writes])
    write_lines(f"{base}.seg.hex", 33, [f"{int(last) << 128 | data:033x}" for data, last in segments])
    write_lines(f"{base}.trk.hex", 16, [f"{r:016x}" for r in model.records])
    write_lines(f"{base}.cnt.hex", 8, [f"{v:08x}" for v in model.counter_values()])
    latency, cycles = tfp.frame_figures(model.frames[0], FIGURE_PAIR_WIDTH)
    write_lines(f"{base}.fig.hex", 8, [f"{latency:08x}", f"{cycles:08x}"])


def write_figures():
    lines = []
    for width in PAIR_WIDTHS:
        lines.append(f"{tfp.frame_latency(4, 4, width):08x}")
        lines.append(f"{tfp.frame_cycles([(4, 4)] * 4, width):08x}")
    write_lines(CASES / "figures.hex", 8, lines)


def build_cases():
    return [normal_case(), ghost_case(), gates_case(), random_case(), framing_case(),
            overflow_case(), mask_case(), workload_case(), *config_cases(), choice_case(),
            back_end_case()]


def swapped_records(first, second):
    """Records that the frames of one case give under the other case's configuration."""
    segments = [s for spec in first.frames for s in spec.segments()]
    return tfp.Model(second.config()).run(segments).records


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    status = 0
    cases = build_cases()
    for case in cases:
        config, segments, model, failed = verify(case)
        kept = sum(1 for f in model.frames if f.status == "good")
        print(f"{case.name:10s} frames {len(model.frames):4d} good {kept:4d} "
              f"segments {len(segments):5d} records {len(model.records):4d} "
              f"counters {model.counter_values()}")
        if failed:
            print(f"{case.name}: model differs from the protons in frames {failed}")
            status = 1
        write_case(case, config, segments, model)
    write_figures()

    # frames of one configuration must give nothing under the other
    named = {case.name: case for case in cases}
    for first, second in (("config_a", "config_b"), ("config_b", "config_a")):
        records = swapped_records(named[first], named[second])
        if records:
            print(f"{first} frames give {len(records)} records under {second}")
            status = 1

    files = sorted(CASES.glob("*.hex"))
    size = sum(path.stat().st_size for path in files)
    print(f"{len(files)} files, {size} bytes in {CASES}")
    return status


if __name__ == "__main__":
    sys.exit(main())
