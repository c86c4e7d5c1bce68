"""Bit-exact reference model of the Wexford-DEDISP tile, stepped one core clock edge at a time."""

import collections
import dataclasses

import numpy as np

PARTITIONS = 4
SUBBANDS = 4
SUBBAND_CHANNELS = 16
CHANNELS = PARTITIONS * SUBBANDS * SUBBAND_CHANNELS
DRIFTS = 16
BEATS = 32
CHANNELS_PER_BEAT = 8
TRIALS = 256
BLOCK_SAMPLES = 4
RING_BLOCKS = 32
RING_SAMPLES = RING_BLOCKS * BLOCK_SAMPLES
MAX_POWER = 15
MAX_OFFSET = 120
WARMUP_BLOCKS = 30
COUNTER_MAX = 0xFFFF
CREDIT_MAX = 255
DEFAULT_CREDITS = 8

TREE_MAX = SUBBAND_CHANNELS * MAX_POWER
PARTIAL_MAX = SUBBANDS * TREE_MAX
TOTAL_MAX = PARTITIONS * PARTIAL_MAX

# edges after beat 31 of a block's fourth spectrum is sampled
HOLE_FIRST = 11
HOLE_LAST = 30
WRITE_FIRST = 18
BLOCK_COMPLETE = 31

# edges after a table read, or after a credit pulse
READ_SPACING = 2
CREDIT_DELAY = 3
SRAM_DELAY = 4
OUTPUT_DELAY = 9


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def increment(count, limit=COUNTER_MAX):
    return min(count + 1, limit)


# stream beats and channels

def spectrum_channels(beats):
    check(len(beats) == BEATS, f"a spectrum has {BEATS} beats, not {len(beats)}")
    channels = np.zeros(CHANNELS, dtype=np.int64)
    for k, beat in enumerate(beats):
        for i in range(CHANNELS_PER_BEAT):
            channels[CHANNELS_PER_BEAT * k + i] = (beat >> 4 * i) & 0xF
    return channels


def spectrum_beats(channels):
    beats = []
    for k in range(BEATS):
        beat = 0
        for i in range(CHANNELS_PER_BEAT):
            power = int(channels[CHANNELS_PER_BEAT * k + i])
            check(0 <= power <= MAX_POWER, f"channel power {power} does not fit 4 bits")
            beat |= power << 4 * i
        beats.append(beat)
    return beats


def subband_powers(channels):
    # row 4p+s holds local channels 0 to 15 of subband s in partition p
    return np.asarray(channels, dtype=np.int64).reshape(PARTITIONS * SUBBANDS, SUBBAND_CHANNELS)


# table entries

def check_field(drift, offset):
    check(0 <= drift < DRIFTS, f"drift {drift} out of range")
    check(0 <= offset <= MAX_OFFSET, f"offset {offset} above {MAX_OFFSET}")


def pack_entry(fields):
    check(len(fields) == SUBBANDS, "an entry has one field per subband")
    entry = 0
    for s, (drift, offset) in enumerate(fields):
        check_field(drift, offset)
        entry |= (offset << 4 | drift) << 11 * s
    return entry


def unpack_entry(entry):
    check(entry >> 11 * SUBBANDS == 0, f"entry {entry:012x} has bits set above bit {11 * SUBBANDS - 1}")
    fields = []
    for s in range(SUBBANDS):
        field = (entry >> 11 * s) & 0x7FF
        drift = field & 0xF
        offset = field >> 4
        check_field(drift, offset)
        fields.append((drift, offset))
    return fields


def entry_words(entry):
    return entry & 0x3FFFFF, (entry >> 22) & 0x3FFFFF


def words_entry(word0, word1):
    check(word0 >> 22 == 0 and word1 >> 22 == 0, "bits 31:22 of an entry word must be 0")
    return word0 | word1 << 22


# output beats

def pack_sum(samples):
    word = 0
    for j, value in enumerate(samples):
        check(0 <= value <= TOTAL_MAX, f"sum {value} above {TOTAL_MAX}")
        word |= value << 12 * j
    return word


def unpack_sum(word):
    return [(word >> 12 * j) & 0xFFF for j in range(BLOCK_SAMPLES)]


# framer

class Framer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.beats = None
        self.short_spectra = 0
        self.stray_beats = 0

    def beat(self, sof, data):
        """Take one valid beat and return the spectrum that it completes, if any."""
        if sof:
            if self.beats:
                self.short_spectra = increment(self.short_spectra)
            self.beats = [data]
        elif self.beats is None:
            self.stray_beats = increment(self.stray_beats)
            return None
        else:
            self.beats.append(data)

        if len(self.beats) < BEATS:
            return None
        spectrum = self.beats
        self.beats = None
        return spectrum


# tree

class Tree:
    """Drift sums of every subband of the tile, one accepted spectrum at a time."""

    def __init__(self, subbands=PARTITIONS * SUBBANDS):
        self.subbands = subbands
        self.history = []
        for level in range(4):
            zero = np.zeros((subbands, SUBBAND_CHANNELS >> level, 1 << level), dtype=np.int64)
            depth = (1 << level) + 1
            self.history.append(collections.deque([zero] * depth, maxlen=depth))

    def push(self, powers):
        powers = np.asarray(powers, dtype=np.int64)
        check(powers.shape == (self.subbands, SUBBAND_CHANNELS), f"powers of shape {powers.shape}")
        check(powers.min() >= 0 and powers.max() <= MAX_POWER, "channel power does not fit 4 bits")

        level = powers.reshape(self.subbands, SUBBAND_CHANNELS, 1)
        for k in range(1, 5):
            history = self.history[k - 1]
            history.appendleft(level)
            drifts = 1 << k
            groups = SUBBAND_CHANNELS >> k
            sums = np.zeros((self.subbands, groups, drifts), dtype=np.int64)
            for d in range(drifts):
                delayed = history[(d + 1) // 2]
                sums[:, :, d] = delayed[:, 0::2, d // 2] + level[:, 1::2, d // 2]
            level = sums

        sums = level[:, 0, :]
        check(sums.max() <= TREE_MAX, f"tree sum {sums.max()} above {TREE_MAX}")
        return sums


def tree_sums(spectra_powers):
    """Tree output for a sequence of subband powers, shape (spectra, subbands, drifts)."""
    spectra_powers = np.asarray(spectra_powers, dtype=np.int64)
    tree = Tree(spectra_powers.shape[1])
    return np.array([tree.push(powers) for powers in spectra_powers])


def direct_trial(sums, entries, block):
    """Trial sums taken straight from the tree output, without the ring."""
    samples = []
    for j in range(BLOCK_SAMPLES):
        total = 0
        for p, entry in enumerate(entries):
            for s, (drift, offset) in enumerate(unpack_entry(entry)):
                t = BLOCK_SAMPLES * block + j - offset
                check(t < len(sums), f"sample {t} not yet formed")
                if t >= 0:
                    total += int(sums[t][SUBBANDS * p + s][drift])
        samples.append(total)
    return samples


# partition SRAM

class SubbandMemory:
    """One subband SRAM, a ring of 32 blocks for each of the 16 drifts."""

    def __init__(self):
        self.words = [0] * (DRIFTS * RING_BLOCKS)
        self.blocks = [None] * (DRIFTS * RING_BLOCKS)

    @staticmethod
    def address(drift, block):
        return drift << 5 | block % RING_BLOCKS

    def forget(self):
        # The core reset leaves the words in place. Tags are dropped so that a
        # read of anything written before the reset is caught.
        self.blocks = [None] * len(self.blocks)

    def write(self, drift, block, samples):
        word = 0
        for j, value in enumerate(samples):
            check(0 <= value <= TREE_MAX, f"tree sum {value} above {TREE_MAX}")
            word |= int(value) << 8 * j
        address = self.address(drift, block)
        self.words[address] = word
        self.blocks[address] = block

    def fetch(self, address, block):
        check(self.blocks[address] == block,
              f"word {address:03x} holds block {self.blocks[address]}, the read wants block {block}")
        return self.words[address]

    def window(self, drift, block, offset):
        start = (BLOCK_SAMPLES * block - offset) % RING_SAMPLES
        first = drift << 5 | start >> 2
        second = drift << 5 | ((start >> 2) + 1) % RING_BLOCKS
        first_block = (BLOCK_SAMPLES * block - offset) // BLOCK_SAMPLES

        words = self.fetch(first, first_block)
        if start & 3:
            words |= self.fetch(second, first_block + 1) << 32
        return [(words >> 8 * ((start & 3) + j)) & 0xFF for j in range(BLOCK_SAMPLES)]


# sequencer and tile

@dataclasses.dataclass
class Frame:
    block: int
    start: int
    reads: list = dataclasses.field(default_factory=list)
    truncated: bool = False
    end: int = None


@dataclasses.dataclass
class Beat:
    edge: int
    trial: int
    sum: int
    block: int


class Tile:
    """The tile at its ports, one call of step() for every rising edge of clk."""

    def __init__(self, tables=None):
        if tables is None:
            tables = [[0] * TRIALS for _ in range(PARTITIONS)]
        self.tables = [list(table) for table in tables]
        for table in self.tables:
            check(len(table) == TRIALS, "a table has 256 entries")
            for entry in table:
                unpack_entry(entry)
        self.memories = [[SubbandMemory() for _ in range(SUBBANDS)] for _ in range(PARTITIONS)]
        self.edge = 0
        self.reset()

    def reset(self):
        """Core reset, taking effect before the next edge."""
        self.framer = Framer()
        self.tree = Tree()
        self.sums = []
        self.buffer = np.zeros((PARTITIONS * SUBBANDS, DRIFTS, BLOCK_SAMPLES), dtype=np.int64)
        self.events = collections.defaultdict(list)
        self.holes = {}
        self.windows = {}
        self.completion_edges = {}

        self.blocks = 0
        self.warm = False
        self.frames_skipped = 0
        self.frames_truncated = 0

        self.configured = False
        self.enable = False
        self.credits = 0
        self.depth = 0
        self.credit_error = False
        self.clearing = False
        self.maturing = collections.deque()
        self.returned = None

        self.pending = None
        self.frame = None
        self.last_read = None
        self.frame_active = False
        self.frames = []
        self.outputs = []

        for row in self.memories:
            for memory in row:
                memory.forget()

    @property
    def short_spectra(self):
        return self.framer.short_spectra

    @property
    def stray_beats(self):
        return self.framer.stray_beats

    @property
    def status(self):
        return int(self.frame_active) | int(self.warm) << 1 | int(self.credit_error) << 2

    def configure(self, enable, credits=DEFAULT_CREDITS):
        """CTRL and CREDITS as the core receives them, in use from the next edge.

        Only the first configuration after a core reset sets the count and the depth.
        """
        if not self.configured:
            self.credits = min(credits, CREDIT_MAX)
            self.depth = self.credits
            self.configured = True
        self.enable = bool(enable)

    def write_status(self, data):
        """A STATUS write as the core carries it out, at the next edge.

        Bit 2 clears CREDIT_ERROR unless an excess sets it at the same edge. Other bits are ignored.
        """
        self.clearing = bool(data & 0b100)

    def write_table(self, partition, index, entry):
        unpack_entry(entry)
        self.tables[partition][index] = entry

    def in_hole(self, edge):
        return any(first <= edge <= last for first, last in self.holes.values())

    def in_window(self, edge):
        return any(first <= edge <= last for first, last in self.windows.values())

    def step(self, beat=None, credit=False):
        """Advance one edge. beat is (sof, data) for a valid beat sampled at this edge."""
        edge = self.edge
        output = None

        # stream input
        if beat is not None:
            sof, data = beat
            spectrum = self.framer.beat(sof, data)
            if spectrum is not None:
                self.accept(edge, spectrum)

        # credits
        while self.maturing and self.maturing[0] <= edge:
            self.maturing.popleft()
            self.credits += 1

        # scheduled work in the partitions and the output stage
        for kind, payload in self.events.pop(edge, []):
            if kind == "write":
                self.write_block(*payload)
            elif kind == "complete":
                self.complete(payload)
            elif kind == "gather":
                self.gather(edge, payload)
            elif kind == "output":
                self.outputs.append(payload)
                output = (payload.trial, payload.sum)

        # truncation
        frame = self.frame
        if frame is not None and frame.block + 2 in self.holes:
            if edge == self.holes[frame.block + 2][0]:
                frame.truncated = True
                frame.end = edge
                self.frame = None
                self.frames_truncated = increment(self.frames_truncated)

        # frame start
        if self.frame is None and self.pending is not None and self.configured and not self.in_hole(edge):
            block = self.pending
            self.pending = None
            if self.enable:
                self.frame = Frame(block, edge)
                self.frames.append(self.frame)

        # trial read
        finished = False
        frame = self.frame
        spaced = self.last_read is None or edge - self.last_read >= READ_SPACING
        if frame is not None and spaced and self.credits > 0 and not self.in_hole(edge):
            trial = len(frame.reads)
            entries = [table[trial] for table in self.tables]
            frame.reads.append(edge)
            self.credits -= 1
            self.last_read = edge
            self.events[edge + SRAM_DELAY].append(("gather", (frame.block, trial, entries, edge)))
            if trial == TRIALS - 1:
                frame.end = edge
                self.frame = None
                finished = True

        if self.clearing:
            self.credit_error = False
            self.clearing = False

        # A pulse meets the count after the edge that sampled it, which already holds the
        # read of this edge, so it is checked one edge late.
        if self.returned is not None:
            if self.credits + len(self.maturing) >= self.depth:
                self.credit_error = True
            else:
                self.maturing.append(self.returned + CREDIT_DELAY)
            self.returned = None
        if credit and self.configured:
            self.returned = edge

        self.frame_active = self.frame is not None or finished
        self.edge += 1
        return output

    def accept(self, edge, spectrum):
        sums = self.tree.push(subband_powers(spectrum_channels(spectrum)))
        self.sums.append(sums)
        block, sample = divmod(len(self.sums) - 1, BLOCK_SAMPLES)
        self.buffer[:, :, sample] = sums
        if sample < BLOCK_SAMPLES - 1:
            return

        words = self.buffer.copy()
        for drift in range(DRIFTS):
            self.events[edge + WRITE_FIRST + drift].append(("write", (block, drift, words[:, drift, :])))
        self.events[edge + BLOCK_COMPLETE].append(("complete", block))
        self.holes[block] = (edge + HOLE_FIRST, edge + HOLE_LAST)
        self.windows[block] = (edge + WRITE_FIRST, edge + WRITE_FIRST + DRIFTS - 1)
        self.completion_edges[block] = edge + BLOCK_COMPLETE

    def write_block(self, block, drift, words):
        for p in range(PARTITIONS):
            for s in range(SUBBANDS):
                self.memories[p][s].write(drift, block, words[SUBBANDS * p + s])

    def complete(self, block):
        self.blocks = increment(self.blocks)
        if block < WARMUP_BLOCKS:
            return
        self.warm = True
        if self.pending is not None:
            self.frames_skipped = increment(self.frames_skipped)
        self.pending = block

    def gather(self, edge, payload):
        block, trial, entries, read_edge = payload
        check(not self.in_window(edge) and not self.in_window(edge + 1),
              f"trial {trial} read at edge {read_edge} meets a write window")

        totals = [0] * BLOCK_SAMPLES
        for p, entry in enumerate(entries):
            partials = [0] * BLOCK_SAMPLES
            for s, (drift, offset) in enumerate(unpack_entry(entry)):
                window = self.memories[p][s].window(drift, block, offset)
                partials = [a + b for a, b in zip(partials, window)]
            check(max(partials) <= PARTIAL_MAX, f"partial sum {max(partials)} above {PARTIAL_MAX}")
            totals = [a + b for a, b in zip(totals, partials)]

        beat = Beat(read_edge + OUTPUT_DELAY, trial, pack_sum(totals), block)
        self.events[beat.edge].append(("output", beat))


# search engine and stream drivers

class SearchEngine:
    """Returns one credit for every beat, delay edges after the beat is loaded, one pulse an edge."""

    def __init__(self, delay=2, hold_until=0):
        self.delay = delay
        self.hold_until = hold_until
        self.owed = collections.deque()

    def pulse(self, edge):
        if self.owed and self.owed[0] <= edge and edge >= self.hold_until:
            self.owed.popleft()
            return True
        return False

    def beat(self, edge, output):
        if output is not None:
            self.owed.append(edge + self.delay)


def steady_stream(spectra, first_edge, period=144):
    """Beats of back-to-back spectra, one spectrum every period edges, keyed by edge."""
    beats = {}
    for n, spectrum in enumerate(spectra):
        for k, data in enumerate(spectrum):
            beats[first_edge + period * n + k] = (k == 0, data)
    return beats


def run(tile, beats, last_edge, engine=None):
    """Step the tile up to and including last_edge, with the engine's credit pulses."""
    if engine is None:
        engine = SearchEngine()
    while tile.edge <= last_edge:
        edge = tile.edge
        output = tile.step(beats.get(edge), engine.pulse(edge))
        engine.beat(edge, output)
    return tile.outputs
