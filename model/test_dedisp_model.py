"""Checks of the tile reference model."""

import pathlib

import numpy as np
import pytest

import dedisp_model as model
import gen_vectors

SUBBANDS = model.PARTITIONS * model.SUBBANDS


def random_tables(rng):
    return [[model.pack_entry([(int(rng.integers(16)), int(rng.integers(121))) for _ in range(4)])
             for _ in range(model.TRIALS)]
            for _ in range(model.PARTITIONS)]


def random_spectra(rng, count):
    return [model.spectrum_beats(rng.integers(0, 16, model.CHANNELS)) for _ in range(count)]


def block_edge(first_edge, block, period=144):
    """Edge at which beat 31 of the block's fourth spectrum is sampled."""
    return first_edge + period * (model.BLOCK_SAMPLES * block + 3) + model.BEATS - 1


def summary(tile):
    frames = [(frame.block, len(frame.reads), frame.truncated) for frame in tile.frames]
    return frames, tile.frames_skipped, tile.frames_truncated


def assert_direct(tile):
    sums = np.array(tile.sums)
    for beat in tile.outputs:
        entries = [table[beat.trial] for table in tile.tables]
        assert model.unpack_sum(beat.sum) == model.direct_trial(sums, entries, beat.block)


# tree

def closed_form(powers, drift):
    spectra, _, channels = powers.shape
    sums = np.zeros((spectra, SUBBANDS), dtype=np.int64)
    for t in range(spectra):
        for c in range(channels):
            delay = 0 if drift == 0 else channels - 1 - c
            if t - delay >= 0:
                sums[t] += powers[t - delay, :, c]
    return sums


def wrong_closed_form(powers):
    # channel c delayed by c, the reverse of the tree's direction
    spectra, _, channels = powers.shape
    sums = np.zeros((spectra, SUBBANDS), dtype=np.int64)
    for t in range(spectra):
        for c in range(channels):
            if t - c >= 0:
                sums[t] += powers[t - c, :, c]
    return sums


def test_tree_against_closed_form():
    rng = np.random.default_rng(1)
    powers = rng.integers(0, 16, (48, SUBBANDS, 16))
    sums = model.tree_sums(powers)

    assert np.array_equal(sums[:, :, 0], closed_form(powers, 0))
    assert np.array_equal(sums[:, :, 15], closed_form(powers, 15))

    assert not np.array_equal(sums[:, :, 15], wrong_closed_form(powers))
    assert not np.array_equal(sums[:, :, 14], closed_form(powers, 15))


def test_tree_starts_from_zero():
    powers = np.zeros((20, SUBBANDS, 16), dtype=np.int64)
    powers[0, :, 0] = 9
    sums = model.tree_sums(powers)

    assert sums[15, 0, 15] == 9
    assert sums[:15, 0, 15].sum() == 0
    assert sums[0, 0, 0] == 9

    powers[0, :, 0] = 8
    assert model.tree_sums(powers)[15, 0, 15] != 9


# sum bounds

def test_sum_bounds_at_full_power():
    full = np.full((24, SUBBANDS, 16), 15)
    sums = model.tree_sums(full)
    assert sums.max() == model.TREE_MAX == 240
    assert np.all(sums[15:] == 240)

    # offsets up to 100 keep block 30 clear of the tree's first 15 spectra
    rng = np.random.default_rng(2)
    tables = [[model.pack_entry([(int(rng.integers(16)), int(rng.integers(101))) for _ in range(4)])
               for _ in range(model.TRIALS)]
              for _ in range(model.PARTITIONS)]
    spectra = [model.spectrum_beats(np.full(model.CHANNELS, 15))] * 128
    tile = model.Tile(tables)
    tile.configure(enable=True)
    model.run(tile, model.steady_stream(spectra, 16), block_edge(16, 31) + 600)

    assert len(tile.outputs) == 512
    assert all(model.unpack_sum(beat.sum) == [3840] * 4 for beat in tile.outputs)
    assert model.PARTIAL_MAX == 960 < 1 << 10
    assert model.TOTAL_MAX == 3840 < 1 << 12


def test_sum_bounds_are_enforced():
    with pytest.raises(model.ModelError):
        model.tree_sums(np.full((2, SUBBANDS, 16), 16))
    with pytest.raises(model.ModelError):
        model.pack_sum([0, 0, 3841, 0])
    with pytest.raises(model.ModelError):
        model.SubbandMemory().write(0, 0, [241, 0, 0, 0])
    with pytest.raises(model.ModelError):
        model.spectrum_beats([16] + [0] * (model.CHANNELS - 1))


# table entries

def test_entry_layout():
    entry = model.pack_entry([(1, 2), (15, 120), (0, 0), (7, 99)])
    assert (entry >> 11) & 0x7FF == 120 << 4 | 15
    assert entry & 0x7FF == 2 << 4 | 1
    assert (entry >> 33) & 0x7FF == 99 << 4 | 7
    assert entry >> 44 == 0

    word0, word1 = model.entry_words(entry)
    assert word0 == entry & 0x3FFFFF
    assert word1 == (99 << 4 | 7) << 11
    assert model.words_entry(word0, word1) == entry
    assert model.unpack_entry(entry) == [(1, 2), (15, 120), (0, 0), (7, 99)]

    with pytest.raises(model.ModelError):
        model.pack_entry([(0, 121), (0, 0), (0, 0), (0, 0)])
    with pytest.raises(model.ModelError):
        model.unpack_entry(1 << 44)
    with pytest.raises(model.ModelError):
        model.words_entry(1 << 22, 0)


# ring

def filled_memory(last_block):
    memory = model.SubbandMemory()
    for block in range(last_block + 1):
        for drift in range(16):
            memory.write(drift, block, [sample_value(drift, 4 * block + j) for j in range(4)])
    return memory


def sample_value(drift, sample):
    return (sample * 7 + drift * 13) % 241


def test_ring_addressing():
    assert model.SubbandMemory.address(0, 0) == 0
    assert model.SubbandMemory.address(15, 33) == 15 * 32 + 1
    assert model.SubbandMemory.address(3, 31) == 3 * 32 + 31
    assert model.SubbandMemory.address(3, 32) == 3 * 32

    memory = filled_memory(41)
    word = memory.words[model.SubbandMemory.address(5, 40)]
    assert [(word >> 8 * j) & 0xFF for j in range(4)] == [sample_value(5, 160 + j) for j in range(4)]


@pytest.mark.parametrize("offset", [0, 1, 2, 3, 4, 117, 119, 120])
def test_ring_windows(offset):
    memory = filled_memory(41)
    for drift in (0, 7, 15):
        expected = [sample_value(drift, 4 * 40 + j - offset) for j in range(4)]
        assert memory.window(drift, 40, offset) == expected


def test_ring_window_wraps():
    # block 33 with offset 6 starts at sample 126 and ends in ring slot 0
    memory = filled_memory(34)
    assert memory.window(2, 33, 6) == [sample_value(2, 126 + j) for j in range(4)]


@pytest.mark.parametrize("offset", [121, 124])
def test_ring_rejects_overwritten_block(offset):
    # block 41 has taken the slot of block 9
    memory = filled_memory(41)
    with pytest.raises(model.ModelError):
        memory.window(0, 40, offset)


def test_ring_rejects_words_from_before_reset():
    memory = filled_memory(3)
    memory.forget()
    with pytest.raises(model.ModelError):
        memory.window(0, 3, 0)


# framing

def spectrum(tag):
    return [tag << 8 | k for k in range(32)]


def feed(framer, beats):
    accepted = []
    for sof, data in beats:
        closed = framer.beat(sof, data)
        if closed is not None:
            accepted.append(closed)
    return accepted


def stream_of(beats, sof_at=0):
    return [(k == sof_at, data) for k, data in enumerate(beats)]


def test_channel_order():
    channels = model.spectrum_channels([0x76543210] + [0xFEDCBA98] + [0] * 30)
    assert list(channels[:16]) == list(range(16))
    assert model.spectrum_beats(channels)[:2] == [0x76543210, 0xFEDCBA98]
    assert list(model.subband_powers(channels)[0]) == list(range(16))
    assert list(channels[:8]) != list(range(7, -1, -1))


def test_framing_whole_spectra():
    framer = model.Framer()
    accepted = feed(framer, stream_of(spectrum(1)) + stream_of(spectrum(2)))
    assert accepted == [spectrum(1), spectrum(2)]
    assert (framer.short_spectra, framer.stray_beats) == (0, 0)

    assert accepted != [spectrum(1), spectrum(3)]


def test_framing_short_spectrum():
    framer = model.Framer()
    short = stream_of(spectrum(1)[:10])
    accepted = feed(framer, short + stream_of(spectrum(2)))
    assert accepted == [spectrum(2)]
    assert framer.short_spectra == 1
    assert framer.stray_beats == 0

    # sof moved to beat 5: beats 0 to 4 are strays and the spectrum comes up short
    framer = model.Framer()
    accepted = feed(framer, stream_of(spectrum(3), sof_at=5) + stream_of(spectrum(4)))
    assert accepted == [spectrum(4)]
    assert (framer.short_spectra, framer.stray_beats) == (1, 5)
    assert accepted != [spectrum(3), spectrum(4)]


def test_framing_stray_beats():
    framer = model.Framer()
    extra = [(False, 0xAAAA), (False, 0xBBBB)]
    accepted = feed(framer, extra + stream_of(spectrum(1)) + extra + stream_of(spectrum(2)))
    assert accepted == [spectrum(1), spectrum(2)]
    assert (framer.short_spectra, framer.stray_beats) == (0, 4)


def test_framing_reset_and_saturation():
    framer = model.Framer()
    feed(framer, stream_of(spectrum(1)[:20]))
    framer.reset()
    accepted = feed(framer, [(False, data) for data in spectrum(1)[20:]] + stream_of(spectrum(2)))
    assert accepted == [spectrum(2)]
    assert (framer.short_spectra, framer.stray_beats) == (0, 12)

    feed(framer, [(False, 0)] * 0x10005)
    assert framer.stray_beats == 0xFFFF


def test_tile_drops_short_spectra_before_the_tree():
    rng = np.random.default_rng(3)
    spectra = random_spectra(rng, 8)

    tile = model.Tile()
    for n, beats in enumerate(spectra):
        if n == 2:
            for k, data in enumerate(spectra[7][:9]):
                tile.step((k == 0, data))
        for k, data in enumerate(beats):
            tile.step((k == 0, data))

    powers = np.array([model.subband_powers(model.spectrum_channels(s)) for s in spectra])
    assert tile.short_spectra == 1
    assert np.array_equal(np.array(tile.sums), model.tree_sums(powers))

    powers[2] = model.subband_powers(model.spectrum_channels(spectra[7][:9] + spectra[2][9:]))
    assert not np.array_equal(np.array(tile.sums), model.tree_sums(powers))


# sequencer

def run_steady(credits=8, blocks=32, seed=4):
    rng = np.random.default_rng(seed)
    tile = model.Tile(random_tables(rng))
    tile.configure(enable=True, credits=credits)
    spectra = random_spectra(rng, 4 * blocks)
    model.run(tile, model.steady_stream(spectra, 16), block_edge(16, blocks - 1) + 600)
    return tile


def test_steady_frames():
    tile = run_steady()
    assert summary(tile) == ([(30, 256, False), (31, 256, False)], 0, 0)
    assert tile.warm
    assert tile.blocks == 32

    for frame in tile.frames:
        first = block_edge(16, frame.block) + model.HOLE_LAST + 1
        assert frame.start == first
        assert frame.reads == [first + 2 * k for k in range(256)]
    assert [beat.edge for beat in tile.outputs[:3]] == [read + 9 for read in tile.frames[0].reads[:3]]
    assert [beat.trial for beat in tile.outputs] == list(range(256)) * 2
    assert_direct(tile)

    # completion is the first edge after the hole, one edge earlier reads in it
    assert model.BLOCK_COMPLETE == model.HOLE_LAST + 1
    early = block_edge(16, 30) + model.BLOCK_COMPLETE - 1
    assert tile.in_hole(early)
    assert not tile.in_hole(early + 1)


def test_frame_active_until_edge_after_last_read():
    rng = np.random.default_rng(4)
    tile = model.Tile(random_tables(rng))
    tile.configure(enable=True)
    beats = model.steady_stream(random_spectra(rng, 4 * 31), 16)
    start = block_edge(16, 30) + model.HOLE_LAST + 1

    model.run(tile, beats, start - 1)
    assert not tile.frame_active
    model.run(tile, beats, start)
    assert tile.frame_active
    model.run(tile, beats, start + 510)
    assert tile.frame_active
    assert tile.frames[0].end == start + 510
    model.run(tile, beats, start + 511)
    assert not tile.frame_active


def test_credit_loop():
    assert [len(frame.reads) for frame in run_steady(credits=7).frames] == [256, 256]
    for frame in run_steady(credits=7).frames:
        assert frame.reads[-1] - frame.start == 510

    starved = run_steady(credits=6)
    assert starved.frames[0].reads[-1] - starved.frames[0].start > 510
    assert starved.frames_truncated == 0


def test_skip_when_configuration_arrives_late():
    rng = np.random.default_rng(5)
    tables = random_tables(rng)
    spectra = random_spectra(rng, 4 * 33)
    beats = model.steady_stream(spectra, 16)

    tile = model.Tile(tables)
    model.run(tile, beats, block_edge(16, 31) + model.BLOCK_COMPLETE)
    tile.configure(enable=True)
    model.run(tile, beats, block_edge(16, 32) + 600)

    expected = ([(31, 256, False), (32, 256, False)], 1, 0)
    assert summary(tile) == expected
    assert tile.frames[0].start == block_edge(16, 31) + model.BLOCK_COMPLETE + 1
    assert_direct(tile)

    on_time = model.Tile(tables)
    on_time.configure(enable=True)
    model.run(on_time, beats, block_edge(16, 32) + 600)
    assert summary(on_time) != expected


def test_enable_sampled_at_frame_start():
    rng = np.random.default_rng(6)
    spectra = random_spectra(rng, 4 * 32)
    beats = model.steady_stream(spectra, 16)

    tile = model.Tile(random_tables(rng))
    tile.configure(enable=False)
    model.run(tile, beats, block_edge(16, 30) + 100)
    tile.configure(enable=True)
    model.run(tile, beats, block_edge(16, 31) + 100)
    tile.configure(enable=False)
    model.run(tile, beats, block_edge(16, 31) + 600)

    assert summary(tile) == ([(31, 256, False)], 0, 0)
    assert not tile.frame_active
    assert_direct(tile)


def test_truncation_after_credit_stall():
    rng = np.random.default_rng(7)
    tables = random_tables(rng)
    spectra = random_spectra(rng, 4 * 33)
    beats = model.steady_stream(spectra, 16)
    hole = block_edge(16, 32) + model.HOLE_FIRST

    tile = model.Tile(tables)
    tile.configure(enable=True)
    engine = model.SearchEngine(hold_until=hole + 20)
    model.run(tile, beats, hole - 1, engine)
    assert tile.frame_active
    model.run(tile, beats, hole, engine)
    assert not tile.frame_active
    model.run(tile, beats, block_edge(16, 32) + 700, engine)
    assert tile.frames[0].end == hole

    # the truncated frame leaves block 31 pending until block 32 replaces it
    expected = ([(30, 8, True), (32, 256, False)], 1, 1)
    assert summary(tile) == expected
    assert [beat.trial for beat in tile.outputs] == list(range(8)) + list(range(256))
    assert_direct(tile)

    recovered = model.Tile(tables)
    recovered.configure(enable=True)
    engine = model.SearchEngine(hold_until=block_edge(16, 30) + 250)
    model.run(recovered, beats, block_edge(16, 32) + 700, engine)
    assert summary(recovered) != expected
    assert recovered.frames_truncated == 0


def test_reset_clears_history():
    rng = np.random.default_rng(8)
    tables = random_tables(rng)
    before = random_spectra(rng, 20)
    spectra = random_spectra(rng, 128)

    fresh = model.Tile(tables)
    fresh.configure(enable=True)
    model.run(fresh, model.steady_stream(spectra, 16), block_edge(16, 31) + 600)

    tile = model.Tile(tables)
    tile.configure(enable=True)
    stream = model.steady_stream(before, 16)
    model.run(tile, stream, 16 + 144 * 19 + 12)
    tile.reset()
    tile.configure(enable=True)
    start = tile.edge + 10
    model.run(tile, model.steady_stream(spectra, start), block_edge(start, 31) + 600)

    assert tile.short_spectra == 0
    assert [beat.sum for beat in tile.outputs] == [beat.sum for beat in fresh.outputs]

    kept = model.Tile(tables)
    kept.configure(enable=True)
    model.run(kept, stream, 16 + 144 * 20)
    model.run(kept, model.steady_stream(spectra, kept.edge + 10), kept.edge + 10 + 144 * 132)
    assert [beat.sum for beat in kept.outputs] != [beat.sum for beat in fresh.outputs]


# credit check

class Pulses:
    """so_credit high at the given edges, with no engine behind it."""

    def __init__(self, edges):
        self.edges = set(edges)

    def pulse(self, edge):
        return edge in self.edges

    def beat(self, edge, output):
        pass


CREDIT_RNG = np.random.default_rng(12)
CREDIT_TABLES = random_tables(CREDIT_RNG)
CREDIT_BEATS = model.steady_stream(random_spectra(CREDIT_RNG, 4 * 31), 16)
CREDIT_START = block_edge(16, 30) + model.BLOCK_COMPLETE


def credit_frame(pulses, depth=4, configured_at=None, written=None):
    """Reads of the first frame and the tile, with edges counted from the frame's start.

    configured_at is the edge c, before the frame, and written a later CREDITS value that
    reaches the core 50 edges before the frame.
    """
    tile = model.Tile(CREDIT_TABLES)
    engine = Pulses(CREDIT_START + edge for edge in pulses)
    if configured_at is None:
        tile.configure(enable=True, credits=depth)
    else:
        model.run(tile, CREDIT_BEATS, CREDIT_START + configured_at - 1, engine)
        tile.configure(enable=True, credits=depth)
    if written is not None:
        model.run(tile, CREDIT_BEATS, CREDIT_START - 51, engine)
        tile.configure(enable=True, credits=written)
    model.run(tile, CREDIT_BEATS, CREDIT_START + 100, engine)
    assert tile.frames[0].start == CREDIT_START
    return [read - CREDIT_START for read in tile.frames[0].reads], tile


# one extra pulse in each case of the interface, at a depth of 4 unless given
CREDIT_CASES = {
    "below the depth, no read at e+2": (dict(pulses=[-1, 30]), [0, 2, 4, 6, 8, 33], False),
    "below the depth, read at e+2": (dict(pulses=[0]), [0, 2, 4, 6, 8], False),
    "at the depth, no read at e+2": (dict(pulses=[-3]), [0, 2, 4, 6], True),
    "at the depth, read at e+2": (dict(pulses=[-2]), [0, 2, 4, 6], True),
    "before the configuration": (dict(pulses=[-101], configured_at=-100), [0, 2, 4, 6], False),
    "first edge after it": (dict(pulses=[-100], configured_at=-100), [0, 2, 4, 6], True),
    "first edge after it, read at c+2": (dict(pulses=[-2], configured_at=-2), [0, 2, 4, 6], True),
    "after a CREDITS write above the depth": (dict(pulses=[-3], written=9), [0, 2, 4, 6], True),
    "depth 0": (dict(pulses=[-100, -3, 0, 1, 10], depth=0), [], True),
}


@pytest.mark.parametrize("case", CREDIT_CASES)
def test_credit_cases(case):
    settings, expected, error = CREDIT_CASES[case]
    reads, tile = credit_frame(**settings)
    assert reads == expected
    assert tile.credit_error == error
    assert tile.status >> 2 == error
    assert tile.depth == settings.get("depth", 4)


def test_credit_count_never_exceeds_depth():
    reads, tile = credit_frame(pulses=range(-1000, -2))
    assert reads == [0, 2, 4, 6]
    assert tile.credit_error

    reads, tile = credit_frame(pulses=range(-1000, -2), depth=8)
    assert reads == list(range(0, 16, 2))


def test_credit_error_set_at_edge_after_pulse():
    tile = model.Tile(CREDIT_TABLES)
    tile.configure(enable=True, credits=4)
    engine = Pulses([CREDIT_START - 2])
    model.run(tile, CREDIT_BEATS, CREDIT_START - 2, engine)
    assert not tile.credit_error
    model.run(tile, CREDIT_BEATS, CREDIT_START - 1, engine)
    assert tile.credit_error
    assert tile.status == 0b100


def test_credit_error_kept_by_fabric_reset():
    reads, tile = credit_frame(pulses=[-3])
    assert tile.credit_error
    count = tile.credits

    # a fabric reset sends ENABLE 0 and CREDITS 8, which the core takes as ENABLE only
    tile.configure(enable=False, credits=8)
    model.run(tile, CREDIT_BEATS, tile.edge + 10)
    assert tile.credit_error
    assert (tile.depth, tile.credits, tile.enable) == (4, count, False)

    tile.reset()
    assert not tile.credit_error
    assert tile.status == 0
    assert (tile.depth, tile.credits) == (0, 0)
    tile.configure(enable=True, credits=6)
    assert (tile.depth, tile.credits, tile.credit_error) == (6, 6, False)


def test_credit_error_cleared_by_status_write():
    reads, tile = credit_frame(pulses=[-3])
    assert tile.credit_error
    count = tile.credits

    for data in (0, 0xFFFF_FFFB):
        tile.write_status(data)
        model.run(tile, CREDIT_BEATS, tile.edge)
        assert tile.credit_error

    tile.write_status(0b100)
    model.run(tile, CREDIT_BEATS, tile.edge)
    assert not tile.credit_error
    assert tile.status >> 2 == 0
    assert (tile.depth, tile.credits) == (4, count)


# The clear takes effect at edge 40. A pulse sampled at edge e sets the bit at e+1, and
# wins over the clear at the same edge.
@pytest.mark.parametrize("pulse, at_clear, after", [(38, False, False), (39, True, True), (40, False, True)])
def test_credit_error_clear_against_excess(pulse, at_clear, after):
    tile = model.Tile(CREDIT_TABLES)
    tile.configure(enable=False, credits=4)
    engine = Pulses([10, pulse])
    model.run(tile, {}, 39, engine)
    assert tile.credit_error
    tile.write_status(0b100)
    model.run(tile, {}, 40, engine)
    assert tile.credit_error == at_clear
    model.run(tile, {}, 41, engine)
    assert tile.credit_error == after


# vectors

# A copy of the model outside the repository, such as the ECO's, reads the committed vectors
# from the project's root, where the tests run.
def vector_folder():
    if gen_vectors.OUTPUT.is_dir():
        return gen_vectors.OUTPUT
    return pathlib.Path.cwd() / gen_vectors.OUTPUT.relative_to(gen_vectors.REPOSITORY)


def test_vectors_are_current():
    for name, text in gen_vectors.generate().items():
        path = vector_folder() / name
        assert path.read_text() == text, f"{name} is stale, run model/gen_vectors.py"


def test_vector_format():
    files = gen_vectors.generate()
    lines = {name: text.splitlines() for name, text in files.items()}
    for name, text in lines.items():
        assert text[0] == f"// generated by model/gen_vectors.py (seed {gen_vectors.SEED}); do not edit"
    assert [len(lines[name]) - 1 for name in ("tables.hex", "spectra.hex", "expected.hex")] == [1024, 4096, 512]
    assert {len(line) for line in lines["tables.hex"][1:]} == {12}
    assert {len(line) for line in lines["spectra.hex"][1:]} == {8}
    assert {len(line) for line in lines["expected.hex"][1:]} == {14}
    assert sum(len(text) for text in files.values()) < 1 << 20

    fields = [model.unpack_entry(int(line, 16)) for line in lines["tables.hex"][1:]]
    flat = [field for entry in fields for field in entry]
    assert sum(drift == 15 for drift, _ in flat) > 16
    assert sum(offset == 0 for _, offset in flat) > 16
    assert sum(offset == 120 for _, offset in flat) > 16

    assert [int(line[:2], 16) for line in lines["expected.hex"][1:]] == list(range(256)) * 2

    with pytest.raises(model.ModelError):
        gen_vectors.simulate([[model.pack_entry([(0, 0)] * 4)] * 256] * 4,
                             random_spectra(np.random.default_rng(9), 4 * 31))
