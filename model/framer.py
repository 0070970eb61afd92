import numpy as np

from . import odu

NONE = 0
DIRECT = 1
MEMBER = 2


class Odu2Source:
    """An ODU2 with eight nested ODU0s, as the testbench sends it."""

    def __init__(self, slice_index, number, slots, preroll, first_mfas, nested, fas_errors=(), fas_error_column=3):
        self.slice_index = slice_index
        self.number = number
        self.slots = sorted(slots)
        self.preroll = preroll
        self.first_mfas = first_mfas
        # nested[k][i] = (cm, cnd, cm_flip, cnd_flip) for OPU2 multiframe i
        self.nested = nested
        self.fas_errors = set(fas_errors)
        self.fas_error_column = fas_error_column
        self.frames = []
        self.nested_count = [0] * odu.OPU2_SLOTS

    def entry(self, k, index):
        table = self.nested[k]
        return table[min(index, len(table) - 1)]

    def code(self, k):
        return odu.nested_code(self.slice_index, self.number, k)

    def frame(self, number):
        while len(self.frames) <= number:
            self.frames.append(self._build(len(self.frames)))
        return self.frames[number]

    def multiframe_of(self, number):
        return (number + self.first_mfas % 8) // 8

    def _build(self, number):
        mfas = (self.first_mfas + number) % 256
        index = self.multiframe_of(number)
        data = np.zeros(odu.ODU2_FRAME_BYTES, dtype=np.uint8)
        data[0:6] = odu.FAS
        if number in self.fas_errors:
            data[self.fas_error_column - 1] = 0x00
        data[6] = mfas
        k = mfas % 8
        cm, cnd, cm_flip, cnd_flip = self.entry(k, index)
        next_cm = self.entry(k, index + 1)[0]
        jc = odu.jc_bytes(next_cm, cnd, cm_flip, cnd_flip)
        for row in range(3):
            data[row * odu.ODU2_COLUMNS + 15] = jc[row]
            data[row * odu.ODU2_COLUMNS + 14] = jc[3 + row]
        rounds = (mfas % 8) * odu.OPU2_ROUNDS_PER_FRAME + odu.LEVEL2_ROUND + 1
        for k in range(odu.OPU2_SLOTS):
            cm = self.entry(k, index)[0]
            where = odu.LEVEL2_TS == k
            is_data = (rounds[where] * cm) % odu.OPU2_ROUNDS < cm
            count = int(np.count_nonzero(is_data))
            values = np.zeros(is_data.size, dtype=np.uint8)
            values[is_data] = odu.pattern_array(self.code(k), np.arange(count) + self.nested_count[k])
            self.nested_count[k] += count
            data[np.nonzero(where)[0]] = values
        return data

    def stream(self, start, length):
        """ODU2 bytes start..start+length-1 of the stream (preroll zeros first)."""
        out = np.zeros(length, dtype=np.uint8)
        position = start
        filled = 0
        while filled < length:
            if position < self.preroll:
                take = min(self.preroll - position, length - filled)
                filled += take
                position += take
                continue
            offset = position - self.preroll
            number = offset // odu.ODU2_FRAME_BYTES
            inside = offset % odu.ODU2_FRAME_BYTES
            take = min(odu.ODU2_FRAME_BYTES - inside, length - filled)
            out[filled:filled + take] = self.frame(number)[inside:inside + take]
            filled += take
            position += take
        return out


class SliceSource:
    """The ODU4 stream of one slice, as the testbench sends it."""

    def __init__(self, slice_index, lead):
        self.slice_index = slice_index
        self.lead = lead
        self.kind = [NONE] * odu.SLOTS
        self.odu2_of = [None] * odu.SLOTS
        self.rank = [0] * odu.SLOTS
        self.highest = [False] * odu.SLOTS
        self.decoy = [False] * odu.SLOTS
        # table[t][m] = (cm, cnd, cm_flip, cnd_flip): mapping in multiframe m uses cm, its JC announces m+1
        self.table = [[(0, 0, 0, 0)] for _ in range(odu.SLOTS)]
        self.odu2s = []

    def direct(self, ts, entries):
        self.kind[ts] = DIRECT
        self.table[ts] = list(entries)

    def odu2(self, source, entries):
        self.odu2s.append(source)
        for rank, ts in enumerate(source.slots):
            self.kind[ts] = MEMBER
            self.odu2_of[ts] = source
            self.rank[ts] = rank
            self.highest[ts] = ts == source.slots[-1]
            self.decoy[ts] = not self.highest[ts]
            self.table[ts] = list(entries)

    def entry(self, ts, multiframe):
        table = self.table[ts]
        return table[min(multiframe, len(table) - 1)]

    def jc(self, ts, multiframe):
        if multiframe < 0:
            return odu.jc_bytes(self.entry(ts, 0)[0], 0)
        cm, cnd, cm_flip, cnd_flip = self.entry(ts, multiframe)
        next_cm = self.entry(ts, multiframe + 1)[0]
        if self.decoy[ts]:
            return odu.jc_bytes(next_cm ^ 0x0A5, cnd)
        return odu.jc_bytes(next_cm, cnd, cm_flip, cnd_flip)

    def build(self, multiframes):
        """Words of the lead-in and multiframes 0..multiframes-1, with the frame markers."""
        total = (multiframes + 1) * odu.WORDS_PER_MULTIFRAME
        words = np.zeros((total, odu.WORD_BYTES), dtype=np.uint8)
        flat = words.reshape(-1)
        for index in range(multiframes + 1):
            multiframe = index - 1
            base = index * odu.WORDS_PER_MULTIFRAME
            for frame in range(odu.FRAMES_PER_MULTIFRAME):
                word = base + frame * odu.WORDS_PER_FRAME
                words[word, 0:6] = odu.FAS
                words[word, 6] = (multiframe * 80 + frame) % 256
                words[word + 3 * odu.WORDS_PER_ROW, 15] = frame
                jc = self.jc(frame, multiframe)
                for row in range(3):
                    words[word + row * odu.WORDS_PER_ROW, 15] = jc[row]
                    words[word + row * odu.WORDS_PER_ROW, 14] = jc[3 + row]
            if multiframe < 0:
                continue
            rounds = np.arange(1, odu.ROUNDS + 1)
            for ts in range(odu.SLOTS):
                if self.kind[ts] != DIRECT:
                    continue
                cm = self.entry(ts, multiframe)[0]
                is_data = odu.gmp_data(rounds, cm, odu.ROUNDS)
                start = sum(min(self.entry(ts, m)[0], odu.ROUNDS) for m in range(multiframe))
                positions = odu.LEVEL1_POSITION[is_data, ts] + base * odu.WORD_BYTES
                flat[positions] = odu.pattern_array(odu.direct_code(self.slice_index, ts),
                                                    np.arange(positions.size) + start)
            for source in self.odu2s:
                highest = source.slots[-1]
                cm = self.entry(highest, multiframe)[0]
                is_data = odu.gmp_data(rounds, cm, odu.ROUNDS)
                start = 8 * sum(min(self.entry(highest, m)[0], odu.ROUNDS) for m in range(multiframe))
                entities = int(np.count_nonzero(is_data))
                stream = source.stream(start, 8 * entities).reshape(entities, 8)
                for rank, ts in enumerate(source.slots):
                    positions = odu.LEVEL1_POSITION[is_data, ts] + base * odu.WORD_BYTES
                    flat[positions] = stream[:, rank]
        first = odu.WORDS_PER_MULTIFRAME - self.lead
        words = words[first:]
        position = np.arange(words.shape[0]) + first
        frame_start = position % odu.WORDS_PER_FRAME == 0
        multiframe_start = (position % odu.WORDS_PER_MULTIFRAME == 0) & (position >= odu.WORDS_PER_MULTIFRAME)
        return words, frame_start, multiframe_start
