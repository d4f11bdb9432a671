import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tfp_model as tfp


def layer(*runs):
    bits = 0
    for first, last in runs:
        for strip in range(first, last + 1):
            bits |= 1 << strip
    return bits


def straight_frame(strips):
    """Twelve layers for straight protons given as (x strip, u strip, v strip)."""
    layers = [0] * tfp.LAYERS
    for station in range(4):
        for kind in range(3):
            layers[3 * station + kind] = layer(*[(s[kind], s[kind]) for s in strips])
    return layers


def good_segments(layers):
    return [(data, n == 47) for n, data in enumerate(tfp.frame_segments(layers))]


def points_of(strips, config=None):
    runs = [[(s[kind], s[kind]) for s in strips] for kind in range(3)]
    runs = [sorted(r, key=lambda run: run[1]) for r in runs]
    return tfp.station_points(*runs, config or tfp.Config())


# clusters

def test_cluster_across_quarter_boundary():
    found = tfp.find_layer(layer((126, 128)), 8)
    assert found.clusters == [(126, 128)]
    assert found.reported[1] == [(126, 128)]
    assert tfp.cluster_record((126, 128)) == 0x9FC3


@pytest.mark.parametrize("last, quarter", [
    (0, 0), (126, 0), (127, 1), (254, 1), (255, 2), (382, 2), (383, 3), (511, 3)])
def test_report_quarter(last, quarter):
    assert tfp.report_quarter(last) == quarter


def test_cluster_across_segments_in_model():
    layers = [0] * tfp.LAYERS
    layers[0] = layer((125, 129))
    model = tfp.Model().run(good_segments(layers))
    assert model.frames[0].layers[0].clusters == [(125, 129)]


def test_width_cut():
    bits = layer((10, 17), (30, 38), (50, 50))
    assert tfp.find_layer(bits, 8).clusters == [(10, 17), (50, 50)]
    assert tfp.find_layer(bits, 9).clusters == [(10, 17), (30, 38), (50, 50)]
    assert tfp.find_layer(layer((1, 3), (7, 8)), 2).clusters == [(7, 8)]
    assert not tfp.find_layer(bits, 8).overflow


def test_six_per_segment():
    found = tfp.find_layer(layer(*[(10 * n, 10 * n) for n in range(7)]), 8)
    assert found.clusters == [(10 * n, 10 * n) for n in range(6)]
    assert found.overflow


def test_runs_of_32_strips_or_more_are_cut_across_quarters():
    bits = layer((96, 130), (224, 255), (300, 300))
    found = tfp.find_layer(bits, 8)
    assert found.clusters == [(300, 300)]
    assert not found.overflow
    assert tfp.find_layer(layer((97, 127)), 31).clusters == [(97, 127)]
    assert not tfp.find_layer(layer((96, 127)), 31).clusters


def test_wide_clusters_do_not_count_toward_six():
    runs = [(10 * n, 10 * n) for n in range(6)] + [(70, 79), (90, 99)]
    found = tfp.find_layer(layer(*runs), 8)
    assert len(found.clusters) == 6
    assert not found.overflow


def test_eight_per_layer():
    runs = [(q * 128 + 10 * n, q * 128 + 10 * n) for q in range(3) for n in range(3)]
    found = tfp.find_layer(layer(*runs), 8)
    assert found.clusters == runs[:8]
    assert found.overflow
    assert not tfp.find_layer(layer(*runs[:8]), 8).overflow


def test_cluster_overflow_counts_once_per_layer():
    layers = [0] * tfp.LAYERS
    layers[8] = layer(*[(400 + 10 * n, 400 + 10 * n) for n in range(7)],
                      *[(20 + 10 * n, 20 + 10 * n) for n in range(3)])
    model = tfp.Model().run(good_segments(layers))
    assert model.counters["cluster_overflows"] == 1
    assert len(model.frames[0].layers[8].clusters) == 8


# space points

CENTRE = (256, 256, 256)
CORNERS = {
    "C1": (0, 0, 255), "C2": (0, 255, 0), "C3": (256, 511, 0),
    "C4": (511, 511, 255), "C5": (511, 256, 510), "C6": (255, 0, 510),
}
CORNER_POINTS = {
    "C1": (0, -510), "C2": (0, 510), "C3": (512, 1022),
    "C4": (1022, 512), "C5": (1022, -508), "C6": (510, -1020),
}


def test_centre_gives_512():
    station = points_of([CENTRE])
    assert [(p.x, p.d, p.r) for p in station.points] == [(512, 0, 1)]


def test_centre_needs_the_offset():
    config = tfp.Config(stereo_offset=512, stereo_window=0)
    assert points_of([CENTRE], config).points
    config = tfp.Config(stereo_offset=0, stereo_window=15)
    assert not points_of([CENTRE], config).points


@pytest.mark.parametrize("name", sorted(CORNERS))
def test_corner_alone(name):
    station = points_of([CORNERS[name]])
    assert [(p.x, p.d, abs(p.r)) for p in station.points] == [CORNER_POINTS[name] + (1,)]


def test_three_corners_and_their_ghosts():
    # (x C1, u C5, v C3), (x C3, u C5, v C1) and (x C5, u C3, v C1) also pass
    station = points_of([CORNERS["C1"], CORNERS["C3"], CORNERS["C5"]])
    assert station.use_x == [2, 2, 2]
    assert station.use_u == [1, 3, 2]
    assert station.use_v == [2, 3, 1]
    assert len(station.candidates) == 6
    assert [(p.x, p.d) for p in station.points[:3]] == [(0, -510), (512, 1022), (1022, -508)]
    assert [p.sharing for p in station.points] == [6, 6, 6, 7]
    assert station.overflow


def test_centre_frame_gives_four_points():
    strips = [CENTRE, (50, 300, 5), (400, 150, 506), (150, 80, 325)]
    model = tfp.Model().run(good_segments(straight_frame(strips)))
    assert [len(s.points) for s in model.frames[0].stations] == [4, 4, 4, 4]
    assert len(model.records) == 4


def test_single_proton_records():
    segments = good_segments(straight_frame([CENTRE]))
    segments += good_segments(straight_frame([CORNERS["C1"]]))
    segments += good_segments(straight_frame([CORNERS["C3"]]))
    model = tfp.Model().run(segments)
    assert model.records == [0x8040000000000000, 0x8080180800000000, 0x81400FF800000000]


# ghost rejection

GHOST = {"A": (200, 400, 55), "B": (100, 150, 205), "C": (300, 250, 305), "D": (470, 490, 235)}


def test_ghost_triples_keep_real_points():
    station = points_of(list(GHOST.values()))
    assert station.use_x == [1, 3, 1, 1]
    assert station.use_u == [2, 2, 1, 1]
    assert station.use_v == [1, 2, 1, 2]
    ranked = [(p.i, p.j, p.k, p.sharing, p.r) for p in station.candidates]
    assert ranked == [(3, 3, 2, 3, -1), (0, 0, 1, 5, -1), (1, 2, 0, 5, -1),
                      (2, 1, 3, 5, -1), (1, 0, 3, 7, -1), (1, 1, 1, 7, -1)]
    assert [(p.x, p.d) for p in station.points] == [(940, 510), (200, -110), (400, 690),
                                                    (600, -110)]
    assert station.overflow


def test_ghost_frame_gives_four_tracks():
    model = tfp.Model().run(good_segments(straight_frame(list(GHOST.values()))))
    assert model.counters["point_overflows"] == 4
    x1 = [tfp.unpack_record(r)[2].x1 for r in model.records]
    assert x1 == [940, 200, 400, 600]
    assert [r >> 63 for r in model.records] == [0, 0, 0, 1]


def test_pair_candidate_prefers_less_used_v():
    config = tfp.Config(stereo_window=3)
    # v strip 156 passes with both x clusters, v strip 154 with the first only
    station = tfp.station_points([(100, 100), (102, 102)], [(200, 200)],
                                 [(154, 154), (156, 156)], config)
    assert station.use_v == [1, 2]
    assert {(p.i, p.j): (p.k, p.r) for p in station.candidates} == {(0, 0): (0, -3),
                                                                    (1, 0): (1, -3)}


def test_use_count_beats_a_larger_residual():
    # a ghost x cluster 2 strips lower passes with v strips 158 and 160, not 162
    config = tfp.Config(stereo_window=15)
    station = tfp.station_points([(98, 98), (100, 100)], [(200, 200)],
                                 [(158, 158), (160, 160), (162, 162)], config)
    assert station.use_v == [2, 2, 1]
    chosen = {(p.i, p.j): (p.k, p.r) for p in station.candidates}
    assert chosen == {(1, 0): (2, 13), (0, 0): (0, 9)}


def test_equal_use_goes_to_the_smaller_residual():
    # ghost x clusters at strips 93 and 108 each miss one end, so both ends are used twice
    config = tfp.Config(stereo_window=15)
    station = tfp.station_points([(93, 93), (100, 100), (108, 108)], [(200, 200)],
                                 [(154, 154), (156, 156), (158, 158)], config)
    assert station.use_v == [2, 3, 2]
    chosen = {(p.i, p.j): (p.k, p.r) for p in station.candidates}
    assert chosen[(1, 0)] == (0, -3)


# gates

def point(x, d):
    return tfp.Point(x, d, 0, 0, 0, 0, 3)


@pytest.mark.parametrize("gate", [0, 8, 15])
def test_track_gates_at_both_limits(gate):
    config = tfp.Config(gate_tx=gate, gate_ty=gate)
    base = [point(500, 0)]
    for sign in (1, -1):
        assert tfp.build_tracks(base, [point(500 + sign * gate, 0)], config)
        assert not tfp.build_tracks(base, [point(500 + sign * (gate + 1), 0)], config)
        assert tfp.build_tracks(base, [point(500, sign * gate)], config)
        assert not tfp.build_tracks(base, [point(500, sign * (gate + 1))], config)


def match_one(config, entry_tx=0, entry_ty=0, exit_tx=0, exit_ty=0, rx=0, rd=0):
    x1, d1 = 300, 20
    x2 = x1 + config.proj_gain * entry_tx + rx
    d2 = d1 + config.proj_gain * entry_ty + rd
    points = [[point(x1 - entry_tx, d1 - entry_ty)], [point(x1, d1)], [point(x2, d2)],
              [point(x2 + exit_tx, d2 + exit_ty)]]
    stations = [tfp.Station(p, p, [], [], [], False) for p in points]
    return tfp.frame_tracks(stations, config)


@pytest.mark.parametrize("gate_pos, gate_scat", [(16, 8), (63, 29), (0, 0)])
def test_match_gates_at_both_limits(gate_pos, gate_scat):
    config = tfp.Config(gate_tx=15, gate_ty=15, gate_pos=gate_pos, gate_scat=gate_scat)
    for sign in (1, -1):
        for name in ("rx", "rd"):
            kept = match_one(config, **{name: sign * gate_pos})
            assert [getattr(t, name) for t in kept] == [sign * gate_pos]
            assert not match_one(config, **{name: sign * (gate_pos + 1)})
        for axis in ("tx", "ty"):
            for value, kept in ((sign * gate_scat, 1), (sign * (gate_scat + 1), 0)):
                exit_angle = sign * min(abs(value), 15)
                angles = {"exit_" + axis: exit_angle, "entry_" + axis: exit_angle - value}
                assert len(match_one(config, **angles)) == kept


def test_resolution_order():
    config = tfp.Config()
    first = [point(100, 0), point(104, 0)]
    second = [point(102, 0), point(106, 0)]
    taken = [(t.a, t.b, t.score) for t in tfp.build_tracks(first, second, config)]
    # (0, 0) and (1, 0) tie at score 2, the lower 4a + b wins
    assert taken == [(0, 0, 2), (1, 1, 2)]


def test_record_fields_at_their_ends():
    fields = tfp.TrackFields(1022, -1022, -15, 15, 15, -15, -63, 63)
    layout = ("1" + "11111111" + "1111111110" + "10000000010" + "10001" + "01111"
              + "01111" + "10001" + "1000001" + "0111111")
    assert len(layout) == 64
    record = tfp.pack_record(0x1FF, True, fields)
    assert record == int(layout, 2)
    assert tfp.unpack_record(record) == (1, 0xFF, fields)


# masking

def test_cleared_mask_passes_every_strip():
    strips = [CENTRE, (50, 300, 5), (400, 150, 506), (150, 80, 325)]
    model = tfp.Model().run(good_segments(straight_frame(strips)))
    assert len(model.records) == 4


def test_masked_strip_removes_its_cluster():
    config = tfp.Config()
    assert config.write(tfp.mask_address(0, 50 // 32), 1 << (50 % 32))
    strips = [CENTRE, (50, 300, 5), (400, 150, 506), (150, 80, 325)]
    model = tfp.Model(config).run(good_segments(straight_frame(strips)))
    assert [run[0] for run in model.frames[0].layers[0].clusters] == [150, 256, 400]
    assert [run[0] for run in model.frames[0].layers[3].clusters] == [50, 150, 256, 400]
    assert len(model.records) == 3


def test_register_writes():
    config = tfp.Config()
    assert config.write(0x020, 0xFFFF)
    assert config.gate_tx == 15
    assert config.write(0x7FC, 0x12345678)
    assert config.mask[63][3] == 0x12345678
    assert not config.write(0x034, 1)
    assert config.write(0x000, 1)


# framing

def test_framing_errors_and_numbers():
    good = good_segments(straight_frame([CENTRE]))
    early = [(data, n == 5) for n, (data, _) in enumerate(good[:6])]
    missing = [(data, False) for data, _ in good]
    first_only = [(good[0][0], True)]
    model = tfp.Model().run(good + early + good + missing + good + first_only + good)
    assert [f.status for f in model.frames] == ["good", "aborted", "good", "aborted", "good",
                                                "aborted", "good"]
    assert [tfp.unpack_record(r)[1] for r in model.records] == [0, 2, 4, 6]
    assert model.counter_values() == [0, 3, 0, 0, 4, 7]


def test_lost_frame_takes_a_number():
    good = good_segments(straight_frame([CENTRE]))
    model = tfp.Model(lost={1}).run(good * 3)
    assert [tfp.unpack_record(r)[1] for r in model.records] == [0, 2]
    assert model.counter_values() == [1, 0, 0, 0, 2, 3]


def test_counters_saturate():
    model = tfp.Model()
    model.bump("tracks", 70000)
    assert model.counters["tracks"] == 0xFFFF


# cycle figures

@pytest.mark.parametrize("width, latency, cycles", [
    (2, 45, 76), (3, 45, 76), (4, 37, 44), (5, 37, 44), (8, 37, 44)])
def test_four_proton_figures(width, latency, cycles):
    assert tfp.frame_latency(4, 4, width) == latency
    assert tfp.frame_cycles([(4, 4)] * 4, width) == cycles


def test_pass_length():
    assert tfp.STORE_READ_CYCLES == 3
    assert tfp.pass_length(3, 5, 4) == 6
    assert tfp.frame_latency(3, 5, 4) == 41
    assert tfp.frame_latency(0, 0, 4) == 29
    assert tfp.station_cycles(8, 8, 2) == 67


def test_store_fills_while_output_is_held():
    starts = [48 * n for n in range(80)]
    lost, _ = tfp.slot_schedule(starts, [44] * 80, [37] * 80, release=48 * 80)
    assert lost == [False] * 64 + [True] * 16
    lost, _ = tfp.slot_schedule(starts, [44] * 80, [37] * 80)
    assert not any(lost)


def test_narrow_pair_width_loses_frames_in_a_stream():
    starts = [48 * n for n in range(400)]
    lost, _ = tfp.slot_schedule(starts, [76] * 400, [44] * 400)
    assert not any(lost[:100])
    assert any(lost)
