import numpy as np

from . import odu

UNUSED = 0
DIRECT = 1
MEMBER = 2


class Registers:
    """Register values over time: key -> list of (word index, value)."""

    def __init__(self):
        self.events = {}

    def set(self, word, key, value):
        history = self.events.setdefault(key, [])
        if not history or history[-1][1] != value:
            history.append((word, value))

    def value(self, word, key, default=None, margin=64):
        value = default
        for when, new in self.events.get(key, []):
            if abs(when - word) <= margin:
                raise ValueError("register %s changes at word %d, too close to a read at %d" % (key, when, word))
            if when < word:
                value = new
        return value


class Odu2Receiver:
    """Frame search, OPU2 justification control and second-level GMP of one context."""

    def __init__(self, context, registers, emit):
        self.context = context
        self.registers = registers
        self.emit = emit
        self.in_frame = False
        self.window = []
        self.row = 0
        self.column = 0
        self.mismatches = 0
        self.fas_bytes = []
        self.mfas = 0
        self.loss_count = 0
        self.jc = [0] * 6
        self.next_cm = [0] * 8
        self.good = [False] * 8
        self.active_cm = [0] * 8
        self.cm_valid = [False] * 8

    def clear(self, k):
        self.good[k] = False
        self.cm_valid[k] = False

    def feed(self, data, words):
        for byte, word in zip(data.tolist(), words.tolist()):
            self.byte(byte, word)

    def byte(self, byte, word):
        if not self.in_frame:
            self.window = (self.window + [byte])[-6:]
            if tuple(self.window) == odu.FAS:
                self.in_frame = True
                self.mismatches = 0
                self.row = 0
                self.column = 6
                self.registers.set(word, ("in_frame", self.context), 1)
            return
        self.column += 1
        if self.column > odu.ODU2_COLUMNS:
            self.column = 1
            self.row = (self.row + 1) % odu.ROWS
        row = self.row
        column = self.column
        if row == 0 and column <= 6:
            self.fas_bytes.append(byte)
            if column == 6:
                if tuple(self.fas_bytes) == odu.FAS:
                    self.mismatches = 0
                else:
                    self.mismatches += 1
                    if self.mismatches == 2:
                        self.in_frame = False
                        self.window = []
                        self.loss_count = min(self.loss_count + 1, 255)
                        self.registers.set(word, ("in_frame", self.context), 0)
                        self.registers.set(word, ("loss_count", self.context), self.loss_count)
                self.fas_bytes = []
            return
        if row == 0 and column == 7:
            self.mfas = byte
            self.registers.set(word, ("mfas", self.context), byte)
            if byte % 8 == 0:
                for k in range(8):
                    self.active_cm[k] = self.next_cm[k]
                    self.cm_valid[k] = self.good[k]
                    self.registers.set(word, ("nested_status", self.context, k),
                                       (self.cm_valid[k], self.active_cm[k]))
            return
        if column in (15, 16) and row < 3:
            self.jc[row + (3 if column == 15 else 0)] = byte
            if row == 2 and column == 16:
                cm, crc8_ok, cnd, crc5_ok = odu.jc_decode(self.jc)
                k = self.mfas % 8
                if crc8_ok:
                    self.next_cm[k] = cm
                    self.good[k] = True
            return
        if column < 17:
            return
        k = (column - 17) % 8
        if not self.cm_valid[k]:
            return
        rounds = (self.mfas % 8) * odu.OPU2_ROUNDS_PER_FRAME + row * odu.OPU2_ROUNDS_PER_ROW + (column - 17) // 8 + 1
        cm = self.active_cm[k]
        if (rounds * cm) % odu.OPU2_ROUNDS < cm:
            self.emit(k, byte, word)


class SliceReceiver:
    """The slice from its ingress port to its FIFOs, with its status registers."""

    def __init__(self, slice_index, slot_entries, nested_entries, slot_writes=()):
        # slot_entries[t] = (kind, context, rank, fifo); nested_entries[(c, k)] = (enable, fifo)
        # slot_writes: (word, t, entry) of entries written again while the traffic runs
        self.slice_index = slice_index
        self.slots = list(slot_entries)
        self.nested = nested_entries
        self.slot_writes = sorted(slot_writes)
        self.registers = Registers()
        self.fifos = {n: ([], []) for n in range(odu.SLOTS)}
        # pieces[n]: (data, words, ts of the write that cleared the FIFO after them) of every FIFO clear
        self.pieces = {n: [] for n in range(odu.SLOTS)}
        self.contexts = {}
        for t, (kind, context, rank, fifo) in enumerate(slot_entries):
            if kind == MEMBER:
                self.contexts.setdefault(context, []).append((rank, t))
        self.receivers = {c: Odu2Receiver(c, self.registers, self._nested_emitter(c)) for c in self.contexts}

    def _nested_emitter(self, context):
        def emit(k, byte, word):
            enable, fifo = self.nested.get((context, k), (0, 0))
            if enable:
                self.fifos[fifo][0].append(byte)
                self.fifos[fifo][1].append(word)
        return emit

    def owner(self, t):
        """TS whose JC frame carries the tributary of TS t."""
        kind, context, rank, fifo = self.slots[t]
        if kind == MEMBER:
            return max(ts for r, ts in self.contexts[context])
        return t

    def clear_fifo(self, fifo, t):
        """A FIFO clear by the write of TS t's entry: the bytes so far end a piece of the FIFO's stream."""
        data, words = self.fifos[fifo]
        self.pieces[fifo].append((np.array(data, dtype=np.uint8), np.array(words, dtype=np.int64), t))
        self.fifos[fifo] = ([], [])

    def run(self, words, multiframe_start):
        starts = np.nonzero(multiframe_start)[0]
        flat = words.reshape(-1)
        next_cm = [0] * odu.SLOTS
        good = [False] * odu.SLOTS
        active_cm = [0] * odu.SLOTS
        cm_valid = [False] * odu.SLOTS
        crc8_count = [0] * odu.SLOTS
        rounds = np.arange(1, odu.ROUNDS + 1)
        writes = list(self.slot_writes)

        def apply_write(word, t, entry):
            kind, context, rank, fifo = entry
            if kind == MEMBER or self.slots[t][0] == MEMBER:
                raise ValueError("slice %d TS %d: only direct entries are written in mid-traffic" % (self.slice_index, t))
            self.slots[t] = entry
            good[t] = False
            cm_valid[t] = False
            if kind == DIRECT and fifo < odu.SLOTS:
                self.clear_fifo(fifo, t)

        for start in starts:
            if start + odu.WORDS_PER_MULTIFRAME > words.shape[0]:
                break
            for t in range(odu.SLOTS):
                active_cm[t] = next_cm[t]
                cm_valid[t] = good[t]
                self.registers.set(start, ("ts_status", t), (cm_valid[t], active_cm[t]))

            # data of this multiframe, up to a write of the entry
            end = start + odu.WORDS_PER_MULTIFRAME
            cutoff = {}
            for word, t, entry in writes:
                if start <= word < end:
                    cutoff.setdefault(t, word)
            for t in range(odu.SLOTS):
                kind, context, rank, fifo = self.slots[t]
                if kind != DIRECT or not cm_valid[t] or fifo >= odu.SLOTS:
                    continue
                is_data = odu.gmp_data(rounds, active_cm[t], odu.ROUNDS)
                positions = odu.LEVEL1_POSITION[:, t] + start * odu.WORD_BYTES
                kept = is_data & (positions // odu.WORD_BYTES < cutoff.get(t, end))
                self.fifos[fifo][0].extend(flat[positions[kept]].tolist())
                self.fifos[fifo][1].extend((positions[kept] // odu.WORD_BYTES).tolist())
            for context, members in self.contexts.items():
                members = sorted(members)
                highest = max(ts for r, ts in members)
                if not cm_valid[highest]:
                    continue
                is_data = odu.gmp_data(rounds, active_cm[highest], odu.ROUNDS)
                columns = [odu.LEVEL1_POSITION[is_data, ts] + start * odu.WORD_BYTES for r, ts in members]
                positions = np.stack(columns, axis=1).reshape(-1)
                self.receivers[context].feed(flat[positions], positions // odu.WORD_BYTES)

            # justification control of each frame, and the entries written before it
            for frame in range(odu.FRAMES_PER_MULTIFRAME):
                word = start + frame * odu.WORDS_PER_FRAME
                jc = [int(words[word + row * odu.WORDS_PER_ROW, 15]) for row in range(3)]
                jc += [int(words[word + row * odu.WORDS_PER_ROW, 14]) for row in range(3)]
                cm, crc8_ok, cnd, crc5_ok = odu.jc_decode(jc)
                t = frame
                when = word + 2 * odu.WORDS_PER_ROW
                while writes and writes[0][0] < when:
                    apply_write(*writes.pop(0))
                self.registers.set(when, ("last_jc", t), (not crc8_ok, cnd, not crc5_ok))
                if not crc8_ok:
                    crc8_count[t] = min(crc8_count[t] + 1, 255)
                self.registers.set(when, ("crc8_count", t), crc8_count[t])
                kind, context, rank, fifo = self.slots[t]
                if kind == UNUSED or self.owner(t) != t:
                    continue
                if crc8_ok:
                    next_cm[t] = cm
                    good[t] = True
            while writes and writes[0][0] < end:
                apply_write(*writes.pop(0))
        return self

    def fifo_stream(self, fifo):
        data, words = self.fifos[fifo]
        return np.array(data, dtype=np.uint8), np.array(words, dtype=np.int64)


class SliceConfig:
    """Slot table, calendars, nested table and status bits behind the slice's configuration port."""

    def __init__(self, contexts=4):
        self.contexts = contexts
        self.slot = [0] * odu.SLOTS
        self.shadow = [0] * odu.CALENDAR_SLOTS
        self.active = [0] * odu.CALENDAR_SLOTS
        self.nested = [0] * (8 * contexts)
        self.status = 0
        self.cleared = []

    def reset(self):
        self.slot = [value & ~0x3 for value in self.slot]
        self.shadow = [0] * odu.CALENDAR_SLOTS
        self.active = [value & 0x7F for value in self.active]
        self.nested = [value & 0x7F for value in self.nested]
        self.status = 0

    def write(self, address, data):
        if address < odu.SLOTS:
            self.slot[address] = data & 0xFFFF
            self.cleared.append(("slot", address))
        elif 0x100 <= address < 0x100 + odu.CALENDAR_SLOTS:
            slot = address - 0x100
            enable = (data >> 7) & 1
            fifo = data & 0x7F
            if enable and (fifo % 4 != slot % 4 or fifo >= odu.SLOTS):
                self.status |= 1
            else:
                self.shadow[slot] = data & 0xFF
        elif 0x200 <= address < 0x200 + 8 * self.contexts:
            self.nested[address - 0x200] = data & 0xFF
            self.cleared.append(("nested", address - 0x200))
        else:
            self.status |= 2

    def commit(self):
        self.active = list(self.shadow)

    def table_read(self, address):
        """(error, data) of a table or status address, None where the receiver decides."""
        if address < odu.SLOTS:
            return 0, self.slot[address]
        if 0x100 <= address < 0x100 + odu.CALENDAR_SLOTS:
            return 0, self.shadow[address - 0x100]
        if 0x180 <= address < 0x180 + odu.CALENDAR_SLOTS:
            return 0, self.active[address - 0x180]
        if 0x200 <= address < 0x200 + 8 * self.contexts:
            return 0, self.nested[address - 0x200]
        if address in (0x700, 0x701, 0x702):
            return 0, 0
        if address == 0x800:
            value = self.status
            self.status = 0
            return 0, value
        if (0x300 <= address < 0x300 + odu.SLOTS or 0x400 <= address < 0x400 + odu.SLOTS
                or 0x500 <= address < 0x500 + odu.SLOTS or 0x600 <= address < 0x600 + self.contexts
                or 0x640 <= address < 0x640 + 8 * self.contexts):
            return None
        return 1, 0

    def slot_entry(self, t):
        value = self.slot[t]
        return value & 3, (value >> 2) & 0xF, (value >> 6) & 7, (value >> 9) & 0x7F

    def nested_entry(self, c, k):
        value = self.nested[8 * c + k]
        return (value >> 7) & 1, value & 0x7F

    def calendar(self, slot):
        value = self.active[slot]
        return (value >> 7) & 1, value & 0x7F
