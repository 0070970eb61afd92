import random
import sys
from pathlib import Path

import numpy as np

from . import odu
from .banks import WAIT_BOUND
from .framer import Odu2Source, SliceSource
from .slice import SliceConfig, SliceReceiver, MEMBER, DIRECT
from .switch import SwitchModel
from .top import ConfigDecoder, header

MAGIC = 0x0D4DCA5E
SLICES = 4
LANES = 4
SWITCH = 4
TOP = 5

WRITE = 0x01
READ = 0x02
COMMIT = 0x03
SEND = 0x04
EXPECT = 0x05
OFFER = 0x06
WAIT_WORDS = 0x07
WAIT_CYCLES = 0x08
WAIT_PHASE = 0x09
RESET = 0x0A
WINDOW = 0x0B
GUARD = 0x0C
HOLD_OUTPUT = 0x0D
PULSE = 0x0E
END = 0x0F

# bounds in cycles, from the interface document
READ_BOUND = 32
ACTIVE_MAP_BOUND = 128
INIT_MIN = 160
INIT_MAX = 170
HOLD_MIN = 160
HOLD_MAX = 290
RESET_SETTLE = 16

# egress timing of a direct ODU0 word, counted from the cycle in which its last byte is on the ingress
# pins to the egress calendar_start after its read, plus its slot. the byte reaches the slice port a
# station later and its FIFO 4 cycles after that, and the piece is written 1 to WAIT_BOUND cycles after
# it arrives. slot s is looked up in cycle 1 + s after the sync at the slice, and the next egress
# calendar_start at the top comes in cycle 92
INGRESS_STATION = 1
FIFO_ARRIVAL = 4
LOOKUP = 1
EGRESS_START = 92
EGRESS_EARLIEST = EGRESS_START - LOOKUP + INGRESS_STATION + FIFO_ARRIVAL + 1
EGRESS_CERTAIN = EGRESS_EARLIEST + WAIT_BOUND - 1
FULL_MASK = 0xFFFFFFFF

COMMAND = "python3 -m model.cases"
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


class Unsynchronised(Exception):
    """A status read needs the bench and the model at the same ingress word."""


class SlicePort:
    def __init__(self, builder, index):
        self.builder = builder
        self.index = index

    def write(self, address, data):
        self.builder.configs[self.index].write(address, data)

    def read(self, address):
        return self.builder.slice_read(self.index, address)

    def commit(self):
        self.builder.configs[self.index].commit()


class SwitchPort:
    def __init__(self, builder):
        self.builder = builder

    def write(self, address, data):
        self.builder.switch.write(address, data)

    def read(self, address):
        return self.builder.switch.table_read(address)

    def commit(self):
        self.builder.switch.commit()
        self.builder.commit_epoch()


class Builder:
    """Writes one test case while keeping the reference model in step with it."""

    def __init__(self, name, seed, leads, gaps=(0, 0, 0, 0)):
        self.name = name
        self.rng = random.Random(seed)
        self.leads = leads
        self.gaps = gaps
        self.commands = []
        self.epoch_records = []
        self.epoch_maps = [{}]
        self.epoch_slots = [{}]
        self.configs = [SliceConfig(odu.NESTED_CONTEXTS) for _ in range(SLICES)]
        self.switch = SwitchModel()
        ports = [SlicePort(self, i) for i in range(SLICES)] + [SwitchPort(self)]
        self.decoder = ConfigDecoder(ports)
        self.sources = [SliceSource(i, leads[i]) for i in range(SLICES)]
        self.odu2_count = 0
        self.context_odu2 = [dict() for _ in range(SLICES)]
        self.era = 0
        self.resets = 0
        self.now = 0
        self.sure_now = 0
        self.receivers = None
        self.fifo_info = {}
        self.tributary_records = []
        self.window_rates = {}
        self.crc8_read = {}
        self.watchdog = 0
        self.multiframes = 2
        self.valid_ppm = 0
        self.valid_tolerance_ppm = 0
        self.reads = 0
        self.cycle_base = 0
        self.data_end = None
        self.planned_writes = [[] for _ in range(SLICES)]
        self.restart_records = {}

    # timing of the ingress streams
    def valid_cycle(self, slice_index, cycle):
        gap = self.gaps[slice_index]
        return gap == 0 or (cycle + 3 * slice_index) % gap != 0

    def cycle_of_word(self, slice_index, word):
        """Stream cycle in which the given word (counted from the stream start) is sent."""
        gap = self.gaps[slice_index]
        if gap == 0:
            return word
        cycle = word + word // (gap - 1)
        while True:
            count = cycle + 1 - self.invalid_before(slice_index, cycle + 1)
            if count == word + 1 and self.valid_cycle(slice_index, cycle):
                return cycle
            cycle += 1 if count <= word else -1

    def invalid_before(self, slice_index, cycle):
        gap = self.gaps[slice_index]
        if gap == 0:
            return 0
        offset = (3 * slice_index) % gap
        first = (gap - offset) % gap
        if cycle <= first:
            return 0
        return (cycle - 1 - first) // gap + 1

    def word_at_cycle(self, slice_index, cycle):
        return cycle - self.invalid_before(slice_index, cycle)

    def multiframe_word(self, slice_index, multiframe):
        return self.leads[slice_index] + multiframe * odu.WORDS_PER_MULTIFRAME

    # command stream
    def emit(self, value):
        self.commands.append(value & 0xFFFFFFFFFFFFFFFF)

    def words_elapse(self, count):
        self.now += count

    def write(self, target, address, data):
        self.emit((WRITE << 56) | (target << 48) | (address << 32) | (data & 0x7FFFFFFF))
        self.decoder.word(header(0, target, address))
        self.decoder.word(data & 0x7FFFFFFF)
        self.words_elapse(2)

    def read(self, target, address, mask=None, bound=None):
        try:
            responses = self.decoder.word(header(1, target, address))
        except Unsynchronised:
            self.wait_words(self.now)
            responses = self.decoder.word(header(1, target, address))
        assert len(responses) == 1
        error, data, response_mask = responses[0]
        value = (error << 31) | data
        mask_value = ((1 << 31) | response_mask) if mask is None else mask
        if bound is None:
            bound = ACTIVE_MAP_BOUND if target == SWITCH and 0x100 <= address < 0x200 else READ_BOUND
        self.emit((READ << 56) | (target << 48) | (address << 32) | bound)
        self.emit((mask_value << 32) | value)
        self.reads += 1
        self.words_elapse(bound // 2 + 2)
        return value

    def read_expected(self, target, address, value, mask):
        """A read whose answer the case states, outside the reference model."""
        self.emit((READ << 56) | (target << 48) | (address << 32) | READ_BOUND)
        self.emit((mask << 32) | value)
        self.reads += 1
        self.words_elapse(READ_BOUND // 2 + 2)

    def send(self, word, expect_bound=None):
        """A raw word; a read header among them gets its expected response."""
        self.emit((SEND << 56) | word)
        responses = self.decoder.word(word)
        self.words_elapse(1)
        for error, data, mask in responses:
            self.emit((EXPECT << 56) | (expect_bound or READ_BOUND))
            self.emit((((1 << 31) | mask) << 32) | (error << 31) | data)
            self.reads += 1
            self.words_elapse(READ_BOUND)

    def offer(self, word):
        self.emit((OFFER << 56) | word)

    def commit(self):
        self.emit(COMMIT << 56)
        self.decoder.word(header(2, 0, 0))
        self.words_elapse(260)

    def wait_words(self, words):
        self.emit((WAIT_WORDS << 56) | words)
        self.now = max(self.now, words)
        self.sure_now = max(self.sure_now, words)

    def wait_cycles(self, cycles):
        self.emit((WAIT_CYCLES << 56) | cycles)
        self.now += cycles

    def wait_phase(self, phase):
        self.emit((WAIT_PHASE << 56) | phase)
        self.now += 80

    def reset(self, cycles, aligned_count=None):
        """With aligned_count, every stream restarts with multiframe_start in that count of the top's
        calendar."""
        aligned = 0 if aligned_count is None else (1 << 16) | (aligned_count << 17)
        self.emit((RESET << 56) | aligned | cycles)
        self.reset_state(cycles)

    def pulse(self, width_ps, high_phase):
        self.emit((PULSE << 56) | (int(high_phase) << 16) | width_ps)
        self.reset_state(0)

    def reset_state(self, cycles):
        if self.resets > 0:
            self.finish_era()
            self.era += 1
        self.cycle_base += self.cycle_of_word(0, self.now) + cycles
        self.resets += 1
        self.decoder.reset()
        for config in self.configs:
            config.reset()
        self.switch.reset()
        self.epoch_records.append(0x03 << 56)
        self.epoch_maps.append({})
        self.epoch_slots.append({})
        self.receivers = None
        self.fifo_info = {}
        self.crc8_read = {}
        self.now = INIT_MAX
        self.sure_now = 0

    def window(self, start):
        self.emit((WINDOW << 56) | (1 if start else 0))
        self.now += 80

    def guard(self):
        self.emit(GUARD << 56)
        for i in range(SLICES):
            if self.cycle_of_word(0, self.now) >= self.cycle_of_word(i, self.multiframe_word(i, 0)) - 200:
                raise ValueError("%s: configuration may not finish before multiframe 0 of slice %d" % (self.name, i))

    def hold_output(self, cycles):
        self.emit((HOLD_OUTPUT << 56) | cycles)

    # configuration helpers
    def provision_direct(self, slice_index, ts, fifo):
        self.write(slice_index, ts, (fifo << 9) | DIRECT)

    def provision_member(self, slice_index, ts, context, rank):
        self.write(slice_index, ts, (rank << 6) | (context << 2) | MEMBER)

    def provision_nested(self, slice_index, context, k, fifo):
        self.write(slice_index, 0x200 + 8 * context + k, 0x80 | fifo)

    def calendar(self, slice_index, slot, fifo, enable=1):
        self.write(slice_index, 0x100 + slot, (enable << 7) | fifo)

    def map_row(self, row, fields):
        self.write(SWITCH, 2 * row, fields[0] | (fields[1] << 10))
        self.write(SWITCH, 2 * row + 1, fields[2] | (fields[3] << 10))

    def shadow_map(self):
        return [list(row) for row in self.switch.shadow]

    def full_map(self):
        """Every output slot of every lane mapped: a lane permutation per slot and a row permutation per lane."""
        rows = [self.rng.sample(range(odu.CALENDAR_SLOTS), odu.CALENDAR_SLOTS) for _ in range(LANES)]
        table = []
        for slot in range(odu.CALENDAR_SLOTS):
            sources = self.rng.sample(range(SLICES), SLICES)
            table.append([(1 << 9) | (sources[lane] << 7) | rows[lane][slot] for lane in range(LANES)])
        return table

    def fifo_slots(self):
        """A calendar slot for every FIFO, of the same residue."""
        slots = {}
        for residue in range(4):
            fifos = list(range(residue, odu.SLOTS, 4))
            places = list(range(residue, odu.CALENDAR_SLOTS, 4))
            self.rng.shuffle(places)
            slots.update(dict(zip(fifos, places)))
        return slots

    # reference model hooks
    def owners(self):
        """FIFO -> tributary code of every slice, from the slot and nested tables."""
        result = []
        for i, config in enumerate(self.configs):
            owner = {}
            for t in range(odu.SLOTS):
                kind, context, rank, fifo = config.slot_entry(t)
                if kind == DIRECT:
                    owner[fifo] = odu.direct_code(i, t) if fifo not in owner else None
            for context, number in self.context_odu2[i].items():
                for k in range(8):
                    enable, fifo = config.nested_entry(context, k)
                    if enable:
                        owner[fifo] = odu.nested_code(i, number, k) if fifo not in owner else None
            result.append(owner)
        return result

    def commit_epoch(self):
        calendars = [[config.calendar(s) for s in range(odu.CALENDAR_SLOTS)] for config in self.configs]
        routes = self.switch.routes(calendars, self.owners())
        slots = self.switch.route_slots()
        previous = self.epoch_maps[-1]
        previous_slots = self.epoch_slots[-1]
        self.epoch_records.append(0x01 << 56)
        for lane in range(LANES):
            for row in range(odu.CALENDAR_SLOTS):
                old = (previous.get((lane, row)), previous_slots.get((lane, row)))
                new = (routes.get((lane, row)), slots.get((lane, row)))
                if old != new:
                    record = (0x02 << 56) | (lane << 16) | (row << 8)
                    record |= (1 << 42) if new[0] is None else (new[0] << 32) | (new[1] << 48)
                    self.epoch_records.append(record)
        self.epoch_maps.append(routes)
        self.epoch_slots.append(slots)

    def slice_read(self, slice_index, address):
        config = self.configs[slice_index]
        if address == 0x800 and self.receivers is not None and self.unread_fifos(slice_index):
            if self.sure_now < self.now:
                raise Unsynchronised()
            if self.overflowed(slice_index):
                config.status |= 4
        known = config.table_read(address)
        if known is not None:
            return known[0], known[1], 0x7FFFFFFF
        if self.receivers is None:
            raise ValueError("status read before the traffic is defined")
        if self.sure_now < self.now:
            raise Unsynchronised()
        receiver = self.receivers[slice_index]
        cycle = self.cycle_of_word(0, self.now)
        word = self.word_at_cycle(slice_index, cycle)
        registers = receiver.registers
        if 0x300 <= address < 0x350:
            t = address - 0x300
            valid, cm = registers.value(word, ("ts_status", t), (False, 0), margin=300)
            return 0, (int(valid) << 14) | cm, 0x7FFF if valid else 0x4000
        if 0x400 <= address < 0x450:
            t = address - 0x400
            crc8_error, cnd, crc5_error = registers.value(word, ("last_jc", t), (False, 0, False), margin=300)
            mask = (1 << 16) | (1 << 5) | (0 if crc5_error else 0x3FF << 6)
            return 0, (int(crc8_error) << 16) | (cnd << 6) | (int(crc5_error) << 5), mask
        if 0x500 <= address < 0x550:
            t = address - 0x500
            count = registers.value(word, ("crc8_count", t), 0, margin=300)
            value = count - self.crc8_read.get((slice_index, t), 0)
            self.crc8_read[(slice_index, t)] = count
            return 0, min(value, 255), 0xFF
        if 0x600 <= address < 0x640:
            context = address - 0x600
            in_frame = registers.value(word, ("in_frame", context), 0, margin=300)
            mfas = registers.value(word, ("mfas", context), 0, margin=300)
            loss = registers.value(word, ("loss_count", context), 0, margin=300)
            return 0, (in_frame << 16) | (mfas << 8) | loss, 0x1FFFF if in_frame else 0x100FF
        if 0x640 <= address < 0x6A0:
            context, k = divmod(address - 0x640, 8)
            valid, cm = registers.value(word, ("nested_status", context, k), (False, 0), margin=300)
            return 0, (int(valid) << 14) | cm, 0x7FFF if valid else 0x4000
        raise ValueError("no model for slice address %04x" % address)

    def plan_slot_write(self, slice_index, t, entry, word):
        """A slot-table entry written again while the traffic runs, at a slice-0 word fixed beforehand."""
        if self.receivers is not None:
            raise ValueError("a write in mid-traffic is planned before the traffic is defined")
        self.planned_writes[slice_index].append((word, slice_index, t, entry))

    def planned_write(self, slice_index, t):
        """Issues a planned write at its word."""
        for word, i, ts, entry in self.planned_writes[slice_index]:
            if ts == t:
                if self.now > word + 40:
                    raise ValueError("slice %d TS %d: the write planned at word %d comes at %d" % (slice_index, t, word, self.now))
                self.wait_words(word)
                self.write(slice_index, t, entry)
                return
        raise ValueError("no write planned for slice %d TS %d" % (slice_index, t))

    def unread_fifos(self, slice_index):
        """Byte arrival words of every FIFO with data that no enabled calendar slot reads."""
        config = self.configs[slice_index]
        read = {config.calendar(s)[1] for s in range(odu.CALENDAR_SLOTS) if config.calendar(s)[0]}
        return [words for code, (i, fifo, first, words) in self.fifo_info.items()
                if i == slice_index and fifo not in read and words.size > 48]

    def overflowed(self, slice_index, margin=300):
        """Whether a FIFO that no enabled calendar slot reads has taken more than three words."""
        word = self.word_at_cycle(slice_index, self.cycle_of_word(0, self.now))
        result = False
        for words in self.unread_fifos(slice_index):
            if abs(int(words[48]) - word) <= margin:
                raise ValueError("an unread FIFO overflows too close to a status read")
            result = result or int(words[48]) < word
        return result

    # traffic
    def direct_traffic(self, slice_index, ts, entries):
        self.sources[slice_index].direct(ts, entries)

    def odu2_traffic(self, slice_index, slots, entries, nested, lock_residue, lead_bytes=900, fas_error_frames=(),
                     fas_error_column=3):
        """An ODU2 whose first whole frame after level-1 activation has MFAS = lock_residue (mod 8).

        lead_bytes mod 8 is the byte of the 8-byte entity on which every ODU2 frame starts, so an odd
        value gives an odd pair alignment. fas_error_frames counts frames from that first whole frame,
        and fas_error_column is the FAS column that they clear.
        """
        number = self.odu2_count
        self.odu2_count += 1
        first_cm = entries[0][0]
        lock_byte = 8 * first_cm + lead_bytes
        frames = lock_byte // odu.ODU2_FRAME_BYTES
        preroll = lock_byte - frames * odu.ODU2_FRAME_BYTES
        first_mfas = (lock_residue - frames) % 8 + 8 * self.rng.randrange(24)
        errors = [frames + offset for offset in fas_error_frames]
        source = Odu2Source(slice_index, number, slots, preroll, first_mfas, nested, errors, fas_error_column)
        self.sources[slice_index].odu2(source, entries)
        return number

    def sweep(self, addresses):
        """Reads in the given order, each one put back to the end while its register is about to change."""
        waiting = list(addresses)
        for _ in range(8):
            deferred = []
            for target, address in waiting:
                saved = (dict(self.crc8_read), self.now)
                try:
                    self.read(target, address)
                except ValueError:
                    self.crc8_read, self.now = saved
                    deferred.append((target, address))
            if not deferred:
                return
            waiting = deferred
            self.wait_words(self.now + 400)
        raise ValueError("no settled time for %d status reads" % len(waiting))

    def read_settled(self, target, address, step=400, tries=40):
        """A status read placed where the register is not about to change."""
        for _ in range(tries):
            try:
                saved = (dict(self.crc8_read), self.now)
                return self.read(target, address)
            except ValueError:
                self.crc8_read, self.now = saved
                self.wait_words(self.now + step)
        raise ValueError("no settled time for reading %d:%04x" % (target, address))

    def data_until(self, least_words):
        """Slice-0 word by which every FIFO with data holds least_words whole words."""
        latest = 0
        for code, (i, fifo, first, words) in self.fifo_info.items():
            if first is None or words.size < 16 * least_words:
                continue
            cycle = self.cycle_of_word(i, int(words[16 * least_words - 1]))
            latest = max(latest, self.word_at_cycle(0, cycle))
        return latest

    def start_data(self, multiframes):
        """Runs the reference slices over the traffic defined so far."""
        self.multiframes = multiframes
        self.receivers = []
        for i, source in enumerate(self.sources):
            words, frame_start, multiframe_start = source.build(multiframes)
            config = self.configs[i]
            slots = [config.slot_entry(t) for t in range(odu.SLOTS)]
            nested = {}
            for context in self.context_odu2[i]:
                for k in range(8):
                    nested[(context, k)] = config.nested_entry(context, k)
            writes = []
            for word, _, t, entry in self.planned_writes[i]:
                when = self.word_at_cycle(i, self.cycle_of_word(0, word))
                writes.append((when, t, (entry & 3, (entry >> 2) & 0xF, (entry >> 6) & 7, (entry >> 9) & 0x7F)))
            receiver = SliceReceiver(i, slots, nested, writes).run(words, multiframe_start)
            self.receivers.append(receiver)
        self.identify_streams()

    def identify_streams(self):
        """First byte of every FIFO's tributary, checked against the reference slice's output.

        A write of a direct entry in mid-traffic clears the FIFO it names, and the tributary of that entry
        starts again there from the first byte after the clear.
        """
        owners = self.owners()
        self.fifo_info = {}
        self.restart_records = {}
        for i, receiver in enumerate(self.receivers):
            pieces = []
            for fifo in range(odu.SLOTS):
                code = owners[i].get(fifo)
                for data, words, t in receiver.pieces[fifo]:
                    pieces.append((fifo, code, data, words, False))
                    code = odu.direct_code(i, t)
                data, words = receiver.fifo_stream(fifo)
                pieces.append((fifo, code, data, words, bool(receiver.pieces[fifo])))
            for fifo, code, data, words, restarted in sorted(pieces, key=lambda piece: piece[4]):
                if code is None:
                    if data.size:
                        raise ValueError("slice %d FIFO %d has data but no tributary" % (i, fifo))
                    continue
                # a clear before the tributary's first data is no restart
                restarted = restarted and code in self.fifo_info and self.fifo_info[code][2] is not None
                if not restarted:
                    first = self.find_first(code, data) if data.size else None
                    self.fifo_info[code] = (i, fifo, first, words)
                    continue
                if (self.era, code) in self.restart_records:
                    raise ValueError("%s: two restarts, which no test case has" % odu.describe_code(code))
                first = self.fifo_info[code][2] if code in self.fifo_info else None
                if data.size:
                    self.restart_records[(self.era, code)] = self.find_first(code, data)
                self.fifo_info[code] = (i, fifo, first, words)

    def find_first(self, code, data):
        limit = 400_000
        candidates = np.nonzero(odu.pattern_array(code, np.arange(limit)) == data[0])[0]
        probe = min(data.size, 64)
        for candidate in candidates:
            if np.array_equal(odu.pattern_array(code, np.arange(probe) + candidate), data[:probe]):
                if not np.array_equal(odu.pattern_array(code, np.arange(data.size) + candidate), data):
                    raise ValueError("%s: FIFO stream departs from the pattern" % odu.describe_code(code))
                return int(candidate)
        raise ValueError("%s: FIFO stream not found in the pattern" % odu.describe_code(code))

    def finish_era(self):
        """Records the first byte and the least word count of every tributary seen at the end."""
        if self.receivers is None:
            return
        end_word, final = (self.sure_now, self.epoch_maps[-1]) if self.data_end is None else self.data_end
        end_cycle = self.cycle_of_word(0, end_word)
        seen = set(code for code in final.values() if code is not None)
        for code, (i, fifo, first, words) in sorted(self.fifo_info.items()):
            if first is None:
                continue
            last_word = self.word_at_cycle(i, max(0, end_cycle - 300))
            complete = int(np.count_nonzero(words[15::16] <= last_word))
            least = max(0, complete - 2) if code in seen else 0
            record = (0x01 << 56) | (least << 40) | (first << 16) | (self.era << 12) | code
            self.tributary_records.append(record)
            if (self.era, code) in self.restart_records:
                record = (0x05 << 56) | (self.restart_records[(self.era, code)] << 16) | (self.era << 12) | code
                self.tributary_records.append(record)

    def close_data(self):
        """Ends the part of the era that the progress checks count, before connections are removed."""
        self.data_end = (self.now, self.epoch_maps[-1])

    def end(self, margin=300):
        self.emit(END << 56)
        self.now += margin
        self.finish_era()
        self.watchdog = self.cycle_of_word(0, self.now) + 20_000 + self.cycle_base

    # output
    def hex_text(self):
        params = [
            self.watchdog,
            self.table_last(),
            sum(lead << (16 * i) for i, lead in enumerate(self.leads)),
            sum(gap << (16 * i) for i, gap in enumerate(self.gaps)),
            self.odu2_total(),
            self.nested_last(),
            (self.valid_tolerance_ppm << 32) | self.valid_ppm,
            (INIT_MAX << 32) | INIT_MIN,
            (HOLD_MAX << 32) | HOLD_MIN,
            RESET_SETTLE,
            (EGRESS_CERTAIN << 32) | EGRESS_EARLIEST,
        ]
        slots = []
        table = []
        last = self.table_last()
        for source in self.sources:
            for t in range(odu.SLOTS):
                odu2 = source.odu2_of[t]
                slots.append(source.kind[t] | ((odu2.number if odu2 else 0) << 4) | (source.rank[t] << 8)
                             | (int(source.highest[t]) << 12) | (int(source.decoy[t]) << 13))
                for m in range(last + 1):
                    cm, cnd, cm_flip, cnd_flip = source.entry(t, m)
                    table.append(cm | (cnd << 16) | (cm_flip << 32) | (cnd_flip << 48))
        odu2s = sorted((o for s in self.sources for o in s.odu2s), key=lambda o: o.number)
        odu2_words = []
        nested_words = []
        nested_last = self.nested_last()
        for source in odu2s:
            error_frame = min(source.fas_errors) if source.fas_errors else 0xFF
            odu2_words.append(source.slice_index | (source.preroll << 16) | (source.first_mfas << 32)
                              | (error_frame << 40) | (len(source.fas_errors) << 48)
                              | (source.fas_error_column << 56))
            for k in range(8):
                for index in range(nested_last + 1):
                    cm, cnd, cm_flip, cnd_flip = source.entry(k, index)
                    nested_words.append(cm | (cnd << 16) | (cm_flip << 32) | (cnd_flip << 48))
        epochs = self.epoch_records + [0xFF << 56]
        tributaries = self.tributary_records + [(0x02 << 56) | (rate << 16) | code
                                                for code, rate in sorted(self.window_rates.items())]
        tributaries.append(0xFF << 56)
        sections = [params, slots, table, odu2_words, nested_words, self.commands, epochs, tributaries]
        base = 16
        offsets = []
        for section in sections:
            offsets.append(base)
            base += len(section)
        words = [MAGIC] + offsets + [0] * (16 - 1 - len(offsets))
        for section in sections:
            words.extend(section)
        if len(words) > 32768:
            raise ValueError("%s: case file too long" % self.name)
        lines = ["// generated by %s %s; do not edit" % (COMMAND, self.name)]
        lines += ["%016x" % word for word in words]
        return "\n".join(lines) + "\n"

    def table_last(self):
        return max(len(source.table[t]) for source in self.sources for t in range(odu.SLOTS)) - 1

    def nested_last(self):
        lengths = [len(o.nested[k]) for s in self.sources for o in s.odu2s for k in range(8)]
        return max(lengths) - 1 if lengths else 0

    def odu2_total(self):
        return sum(len(s.odu2s) for s in self.sources)


def nominal_entries(multiframes, cm=odu.ODU0_NOMINAL_CM, cnd_seed=0):
    return [(cm, (cnd_seed * 37 + m * 11) & 0x3FF, 0, 0) for m in range(multiframes + 1)]


def provision_all_direct(builder, slice_index):
    fifos = list(range(odu.SLOTS))
    builder.rng.shuffle(fifos)
    for ts in range(odu.SLOTS):
        builder.provision_direct(slice_index, ts, fifos[ts])
    return fifos


def program_calendars(builder, slice_index):
    slots = builder.fifo_slots()
    for fifo, slot in sorted(slots.items(), key=lambda item: item[1]):
        builder.calendar(slice_index, slot, fifo)
    return slots


def program_map(builder, table, skip=()):
    for row, fields in enumerate(table):
        if row not in skip:
            builder.map_row(row, fields)


def opening(builder):
    """The first reset, with a header already offered and the ingress running from the first cycle after it."""
    word = header(1, TOP, 0)
    builder.offer(word)
    builder.reset(12)
    error, data, mask = builder.decoder.word(word)[0]
    builder.emit((EXPECT << 56) | READ_BOUND)
    builder.emit((FULL_MASK << 32) | (error << 31) | data)
    builder.reads += 1
    builder.now = INIT_MAX + READ_BOUND


def workload():
    b = Builder("workload", seed=11, leads=(1100, 1117, 1141, 1173))
    opening(b)
    for i in range(SLICES):
        for ts in range(odu.SLOTS):
            b.direct_traffic(i, ts, nominal_entries(2, cnd_seed=ts + 80 * i))

    # only the slot tables must be written before the first JC, the rest follows in multiframe 0
    fifos = []
    for i in range(SLICES):
        fifos.append(provision_all_direct(b, i))
    b.guard()
    clears = plan_fifo_clears(b, fifos[0])
    b.start_data(3)
    for i in range(SLICES):
        program_calendars(b, i)
    program_map(b, b.full_map())
    b.commit()

    # table read-back
    for i in range(SLICES):
        for address in (0x0000, 0x004F, 0x0100, 0x0103, 0x0180, 0x01CF, 0x0700, 0x0701, 0x0702):
            b.read(i, address)
    for address in (0x0000, 0x0001, 0x009E, 0x009F, 0x0100, 0x0101, 0x019E, 0x019F, 0x0200):
        b.read(SWITCH, address)

    # window of sustained traffic
    start = b.multiframe_word(0, 1)
    b.wait_words(start + 800)
    for i in range(SLICES):
        b.read(i, 0x0300 + 5)
    b.window(True)
    periods = 60
    b.wait_words(start + 900 + periods * 80)
    b.window(False)
    rate = odu.ODU0_NOMINAL_CM * odu.CALENDAR_SLOTS / (16 * odu.WORDS_PER_MULTIFRAME)
    for i in range(SLICES):
        for ts in range(odu.SLOTS):
            b.window_rates[odu.direct_code(i, ts)] = int(round(rate * (1 << 20)))
    b.valid_ppm = int(round(rate * 320 / 80 * 1e6))
    b.valid_tolerance_ppm = 40_000

    fifo_clears(b, clears)
    configuration_cases(b)
    b.wait_words(b.multiframe_word(0, 2) + 1600)
    for i in range(SLICES):
        b.read(i, 0x0800)
    b.read(SWITCH, 0x0200)
    reset_in_traffic(b)
    b.end()
    return b


# fifo clears by slot-table writes in mid-traffic, in multiframe 1 of slice 0 after the window and before
# the JCs of the TS written. TS 10, 26, 42, 58 and 74 (one in each word of a round, in either row
# alignment) are written again with their own entries two cycles apart, so that one write meets a byte
# of its TS in the ingress word at the slice port whatever the latency of the configuration path, and TS
# 12, 28, 44, 60 and 76 move in the same way to FIFOs of another residue, which five other TS give up.
CLEAR_WRITES = 6300
MOVE_WRITES = 6700
RELEASE_WRITES = 5900


def plan_fifo_clears(b, fifos):
    start = b.multiframe_word(0, 1)
    same = [9 + 16 * j for j in range(5)]
    moved = [11 + 16 * j for j in range(5)]
    released = []
    for t in moved:
        u = next(u for u in range(odu.SLOTS) if u not in same + moved + released and fifos[u] % 4 != fifos[t] % 4)
        released.append(u)
    for u in released:
        b.plan_slot_write(0, u, 0, start + RELEASE_WRITES)
    for t in same:
        b.plan_slot_write(0, t, (fifos[t] << 9) | DIRECT, start + CLEAR_WRITES)
    for t, u in zip(moved, released):
        b.plan_slot_write(0, t, (fifos[u] << 9) | DIRECT, start + MOVE_WRITES)
    return same, moved, released


def fifo_clears(b, clears):
    """The writes planned by plan_fifo_clears; the tributaries start again in multiframe 2, from their
    first byte on a word boundary, and each moved one in the slot of its new FIFO after a commit."""
    same, moved, released = clears
    for t in released + same + moved:
        b.planned_write(0, t)
    b.commit()

    # clears that name FIFOs 80 to 127, which hold no FIFO, by writes of a TS that no longer carries
    # data, two cycles apart with the group of each clear in turn, so that some clear of every group is
    # held while the reader looks up each FIFO of that group. Every word must still leave on time.
    for wait in (1, 2, 3):
        b.wait_cycles(wait)
        for offset in range(4):
            for k in range(40):
                fifo = odu.SLOTS + 4 * (k % 12) + (offset + 2 * k) % 4
                b.write(0, released[0], (fifo << 9) | DIRECT)
    b.write(0, released[0], 0)


def configuration_cases(b):
    """Review cases R2 to R5 and the second review's cases 2 to 4, while every connection carries data."""
    table = b.shadow_map()

    # every shadow entry of slice 2 disabled and moved to another fifo of its residue, the active
    # calendar read, and the shadow put back, so that an active entry that loads without a commit shows
    saved = list(b.configs[2].shadow)
    for slot, entry in enumerate(saved):
        b.calendar(2, slot, ((entry & 0x7F) + 4) % odu.SLOTS, enable=0)
    for slot in range(odu.CALENDAR_SLOTS):
        b.read(2, 0x0180 + slot)
    for slot, entry in enumerate(saved):
        b.calendar(2, slot, entry & 0x7F, entry >> 7)

    # R5: reads at the end of the map and outside it
    for address in (0x0100 + 2 * 79, 0x0100 + 2 * 79 + 1, 0x0100 + 2 * 80, 0x0100 + 2 * 127, 0x0100 + 2 * 127 + 1):
        b.read(SWITCH, address)
    b.write(SWITCH, 2 * 100, 0x2A5A5)
    b.read(SWITCH, 2 * 100)
    b.read(SWITCH, 2 * 127 + 1)
    for address in (0x0300 + 0x40, 0x0201, 0x0FFF):
        b.read(SWITCH, address)
    for address in (0x0050, 0x0900, 0x0FFF):
        b.read(1, address)
    b.read(TOP, 0x0002)
    b.send(header(1, 6, 0))
    b.send(header(1, 7, 0x0123))
    b.hold_output(60)
    for address in (0x0000, 0x0001, 0x0001):
        b.read(TOP, address)
    b.read(2, 0x0800)
    b.read(SWITCH, 0x0200)

    # malformed packets and the error counter
    b.send(header(0, 1, 0x0005))
    b.send(header(1, TOP, 0x0000))
    b.send(header(3, 0, 0x0000))
    b.send(header(0, 6, 0x0010))
    b.send(0x00000055)
    b.read(TOP, 0x0001)
    b.send(0x00000066)
    b.send(0x00000077)
    b.read(TOP, 0x0001)
    b.write(TOP, 0x0001, 0x1234)
    b.write(0, 0x0300, 0x1234)
    b.write(SWITCH, 0x0100, 0x1234)
    b.read(TOP, 0x0001)
    b.read(0, 0x0800)
    b.read(SWITCH, 0x0200)

    # the count saturates at 255 and a read clears it
    for number in range(257):
        b.send(0x00000100 + number)
    b.read(TOP, 0x0001)
    b.read(TOP, 0x0001)

    # rows that the calendar never visits, filled in both maps so that the reset must clear them
    write_unvisited_rows(b, 0)

    # R2: one changed entry, then a second commit with one more, and a shadow write right behind it
    moved = list(table[17])
    moved[2] = (moved[2] & ~(3 << 7)) | (moved[0] & (3 << 7))
    b.map_row(17, moved)
    b.commit()
    write_unvisited_rows(b, 1)
    second = list(table[45])
    second[1] = 0
    b.map_row(45, second)
    b.commit()
    swapped = swap_sources(table[60], 0, 1)
    b.write(SWITCH, 2 * 60, swapped[0] | (swapped[1] << 10))
    b.read(SWITCH, 2 * 60)
    b.read(SWITCH, 0x0100 + 2 * 60)
    b.wait_cycles(300)
    b.commit()
    b.read(SWITCH, 0x0100 + 2 * 60)

    # R3: slots 0, 1 and 79 change, each a swap of two lanes' sources
    current = b.shadow_map()
    for slot in (0, 1, 79):
        b.map_row(slot, swap_sources(current[slot], 0, 3))
    b.commit()

    # R4: two live tributaries trade slots of one residue with their map entries, and rejected entries
    slice_index = 1
    current = b.shadow_map()
    slot_from = 22
    lane = lane_of_source(current[slot_from], slice_index)
    slot_to = next(slot for slot in range(slot_from % 4, odu.CALENDAR_SLOTS, 4)
                   if slot not in (slot_from, 70, 17, 45, 60) and lane_of_source(current[slot], slice_index) == lane)
    trade_slots(b, slice_index, slot_from, slot_to, current)
    b.calendar(slice_index, 30, 5)
    b.calendar(slice_index, 31, 95)
    b.read(slice_index, 0x0100 + 30)
    b.read(slice_index, 0x0100 + 31)
    b.read(slice_index, 0x0800)
    b.read(slice_index, 0x0800)
    b.commit()
    b.read(slice_index, 0x0180 + slot_from)
    b.read(slice_index, 0x0180 + slot_to)

    # R4 at the start of a period: live tributaries of slice 3 move into slots 0 and 1, whose entries the
    # reader takes from the calendar registers and the shadow in the cycle of the commit. the partners
    # move later by at most 56 slots
    slice_index = 3
    current = b.shadow_map()
    for slot in (0, 1):
        lane = lane_of_source(current[slot], slice_index)
        partner = next(other for other in range(slot + 4, 57, 4)
                       if other not in (70, 17, 45, 60) and lane_of_source(current[other], slice_index) == lane)
        trade_slots(b, slice_index, partner, slot, current)
    b.commit()
    for slot in (0, 1):
        b.read(slice_index, 0x0180 + slot)

    # case 3: commits at many phases of the calendar, each trading the sources of two lanes in slot 70
    base = b.shadow_map()
    for number, phase in enumerate((0, 1, 2, 3, 38, 39, 40, 41, 77, 78, 79)):
        row = swap_sources(base[70], 0, 1) if number % 2 == 0 else list(base[70])
        b.map_row(70, row)
        b.wait_phase(phase)
        b.commit()

    # case 4: a commit right behind another
    b.map_row(70, swap_sources(base[70], 2, 3))
    b.commit()
    b.commit()
    b.read(SWITCH, 0x0200)


# rows that an initialization walk with one wrong counter bit leaves out
UNVISITED_CHECKS = (80, 81, 97, 113, 121, 125, 126, 127)


def write_unvisited_rows(b, variant):
    for number, row in enumerate(UNVISITED_CHECKS):
        for half in range(2):
            b.write(SWITCH, 2 * row + half, 0xFFFFF ^ (0x1111 * (number + 1)) ^ (0x5A5A5 * variant) ^ half)


def read_unvisited_rows(b, half):
    for number, row in enumerate(UNVISITED_CHECKS):
        b.read(SWITCH, 2 * row + (number + half) % 2)


def trade_slots(b, slice_index, first, second, current):
    """Two connections of one slice trade calendar slots of one residue, and the lane that takes the slice in
    both map rows trades its fields, so that each keeps its FIFO and output row."""
    lane = lane_of_source(current[first], slice_index)
    config = b.configs[slice_index]
    entry_first = config.shadow[first]
    entry_second = config.shadow[second]
    b.calendar(slice_index, first, entry_second & 0x7F, entry_second >> 7)
    b.calendar(slice_index, second, entry_first & 0x7F, entry_first >> 7)
    row_first = list(current[first])
    row_second = list(current[second])
    row_first[lane], row_second[lane] = current[second][lane], current[first][lane]
    b.map_row(first, row_first)
    b.map_row(second, row_second)


def swap_sources(row, first, second):
    """Two lanes of a map row trade their input lanes and keep their page rows."""
    row = list(row)
    source_first = row[first] & (3 << 7)
    source_second = row[second] & (3 << 7)
    row[first] = (row[first] & ~(3 << 7)) | source_second
    row[second] = (row[second] & ~(3 << 7)) | source_first
    return row


def lane_of_source(row, source):
    return next(lane for lane in range(LANES) if (row[lane] >> 9) & 1 and (row[lane] >> 7) & 3 == source)


def reset_in_traffic(b):
    """Reset while every connection carries data and a write packet is half sent (case 5)."""
    b.send(header(0, 0, 0x0100 + 3))
    payload = header(1, TOP, 1) & 0x7FFFFFFF
    b.offer(payload)
    b.reset(40)
    b.decoder.word(payload)
    b.read(TOP, 0x0000)
    b.read(TOP, 0x0001)
    for address in (0x0000, 0x0010, 0x0100, 0x0105, 0x0180):
        b.read(0, address)
    for address in (0x0000, 0x0001, 0x0100, 0x009F):
        b.read(SWITCH, address)
    read_unvisited_rows(b, 0)

    # every table entry that reset loads, read back in slice 0. this case never writes the nested
    # table, whose fifo fields reset keeps, so only the error and enable bits of its entries are judged
    for t in range(odu.SLOTS):
        b.read(0, t)
    for slot in range(odu.CALENDAR_SLOTS):
        b.read(0, 0x0100 + slot)
        b.read(0, 0x0180 + slot)
    for entry in range(8 * odu.NESTED_CONTEXTS):
        b.read(0, 0x0200 + entry, mask=(1 << 31) | 0x80)

    # the first commit after reset: a few connections, every other output idle
    for slot in (0, 1, 2):
        b.calendar(0, slot, slot)
    b.map_row(0, [(1 << 9) | 5, 0, 0, 0])
    b.commit()
    read_unvisited_rows(b, 1)
    b.wait_cycles(200)


def odu2_errors():
    b = Builder("odu2_errors", seed=23, leads=(2000, 2017, 2041, 2073), gaps=(61, 71, 79, 64))
    opening(b)
    multiframes = 2

    # traffic: ODU2s with nested ODU0s beside direct ODU0s
    nominal_nested = [(odu.NESTED_NOMINAL_CM, 0x155, 0, 0)] * 3
    def nested_set(special):
        table = [list(nominal_nested) for _ in range(8)]
        for k, entries in special.items():
            table[k] = entries
        return table

    # the lead byte places each ODU2 frame within the 8-byte entities, so that the first pair after
    # an entity gap carries OPU2 TS 7 and 8 in some contexts, and both context numbers meet an odd alignment
    # rank 3 of slice 0 context 1 carries OPU2 TS 7 at index 36, eight lanes from a direct TS in both row
    # alignments, so a lane that takes its context from the wrong half of the word loses checked data
    plans = [
        (0, list(range(0, 8)), 0, odu.ODU2_NOMINAL_CM, 898, {6: [(15050, 8, 0, 0)] * 3}),
        (0, [9, 19, 29, 36, 49, 59, 69, 79], 1, 15200, 901,
         {6: [(odu.OPU2_ROUNDS, 1, 0, 0)] * 3, 7: [(odu.OPU2_ROUNDS - 1, 2, 0, 0)] * 3}),
        (1, list(range(72, 80)), 0, odu.ODU2_NOMINAL_CM, 900, {7: [(14900, 9, 0, 0)] * 3}),
        (1, list(range(40, 48)), 1, 14600, 903, {6: [(0, 3, 0, 0)] * 3, 7: [(14000, 4, 0, 0)] * 3}),
        (2, [8, 10, 12, 14, 32, 34, 35, 38], 0, 14700, 906,
         {7: [(odu.NESTED_NOMINAL_CM, 5, 0x0040, 0)] * 3, 6: [(15000, 6, 0, 0x011)] * 3}),
        (2, list(range(1, 80, 10)), 1, 15000, 900, {6: [(15100, 7, 0, 0)] * 3}),
        (3, list(range(16, 24)), 0, odu.ODU2_NOMINAL_CM, 900, {}),
        (3, list(range(56, 64)), 1, odu.ODU2_NOMINAL_CM, 899, {}),
    ]
    fas_errors = {(3, 0): ((1, 2), 5), (3, 1): ((1,), 3)}
    contexts = []
    for slice_index, slots, context, cm, lead_bytes, special in plans:
        entries = [(cm, 0x2A0 + slots[-1], 0, 0)] * (multiframes + 1)
        frames, column = fas_errors.get((slice_index, context), ((), 3))
        number = b.odu2_traffic(slice_index, slots, entries, nested_set(special), lock_residue=6,
                                lead_bytes=lead_bytes, fas_error_frames=frames, fas_error_column=column)
        b.context_odu2[slice_index][context] = number
        contexts.append((slice_index, slots, context, number))
    members = {(i, t) for i, slots, c, n in contexts for t in slots}

    def entries_for(i, t):
        cnd = (37 * t + 101 * i) & 0x3FF
        if i == 1:
            special = {
                4: [(14528, cnd, 0x0100, 0), (14528, cnd, 0, 0), (14528, cnd, 0, 0)],
                5: [(14528, cnd, 0, 0), (14528, cnd, 0x0001, 0), (14528, cnd, 0, 0)],
                6: [(14528, cnd, 0, 0x004), (14528, cnd, 0, 0x200), (14528, cnd, 0, 0)],
                7: [(14528, cnd, 0x2000, 0x001), (14528, cnd, 0, 0), (14528, cnd, 0, 0)],
                8: [(14528, cnd, 0, 0), (14528, cnd, 0, 0), (15000, cnd, 0, 0)],
            }
            if t in special:
                return special[t]
            if 10 <= t < 14:
                return [(0, cnd, 0, 0)] * 3
            if 14 <= t < 18:
                return [(15200, cnd, 0, 0)] * 3
            if 18 <= t < 22:
                return [(15199, cnd, 0, 0)] * 3
            if 22 <= t < 24:
                return [(1, cnd, 0, 0)] * 3
            if 24 <= t < 26:
                return [(7600, cnd, 0, 0)] * 3
            if t == 26:
                return [(16383, cnd, 0, 0)] * 3
            if t == 27:
                return [(15201, cnd, 0, 0)] * 3
            if 28 <= t < 32:
                return [(15190, cnd, 0, 0), (14400, cnd, 0, 0), (15100, cnd, 0, 0)]
            return nominal_entries(2, cnd_seed=t)
        if i == 2:
            return [(13000 + 25 * t, cnd, 0, 0)] * 3
        if i == 3:
            return [(b.rng.randrange(14000, 15201), cnd, 0, 0) for _ in range(3)]
        return nominal_entries(2, cnd_seed=t)

    for i in range(SLICES):
        for t in range(odu.SLOTS):
            if (i, t) not in members:
                b.direct_traffic(i, t, entries_for(i, t))

    # a full map before the reset, so that a stale row after it would carry data
    program_map(b, b.full_map())
    b.commit()

    # case 5: reset while a write packet is half sent, the ring holding its payload
    b.provision_direct(0, 20, 3)
    b.wait_cycles(20)
    b.send(header(0, 0, 0x0100 + 3))
    payload = 0x80 | 3
    b.offer(payload)
    b.reset(30)
    b.decoder.word(payload)
    b.read(TOP, 0x0001)
    b.read(0, 0x0014)
    b.read(0, 0x0103)
    b.read(TOP, 0x0000)

    # provisioning: slot and nested tables before multiframe 0, one unread FIFO in slices 1 and 2
    unread_ts = {1: 50, 2: 3}
    unread_fifo = {1: 76}
    for i in range(SLICES):
        fifos = [n for n in range(odu.SLOTS) if n != unread_fifo.get(i)]
        b.rng.shuffle(fifos)
        own = [c for c in contexts if c[0] == i]
        for slice_index, slots, context, number in own:
            for rank, t in enumerate(slots):
                b.provision_member(i, t, context, rank)
            for k in range(8):
                b.provision_nested(i, context, k, fifos.pop())
        for t in range(odu.SLOTS):
            if (i, t) not in members:
                fifo = unread_fifo[i] if i in unread_fifo and t == unread_ts[i] else fifos.pop()
                b.provision_direct(i, t, fifo)
    b.guard()
    b.start_data(multiframes)

    nested_fifos = set()
    for slice_index, slots, context, number in contexts:
        for k in (6, 7):
            nested_fifos.add((slice_index, b.configs[slice_index].nested_entry(context, k)[1]))
    calendar_slots = []
    for i in range(SLICES):
        slots = program_calendars(b, i)
        calendar_slots.append(slots)
        if i in unread_ts:
            unread = b.configs[i].slot_entry(unread_ts[i])[3]
            b.calendar(i, slots[unread], unread, enable=0)
    for row in (0, 1, 2, 78, 79):
        b.read(SWITCH, 2 * row + 1)

    # four unmapped rows, none of them carrying checked nested data
    table = b.full_map()
    carries_nested = {slot for i in range(SLICES) for fifo, slot in calendar_slots[i].items()
                      if (i, fifo) in nested_fifos}
    skipped = [row for row in (5, 6, 7, 9, 11, 13, 70, 77, 78) if row not in carries_nested][:4]
    program_map(b, table, skip=skipped)
    b.commit()

    # last JC and CRC-8 count of every TS, while the ODU2s find their frames
    start = b.multiframe_word(0, 1)
    b.wait_words(start + 500)
    b.sweep([(i, base + t) for base in (0x0400, 0x0500) for i in range(SLICES) for t in range(odu.SLOTS)])

    # a TS without data written again in mid-traffic, so only its own FIFO is cleared
    b.provision_direct(1, 11, b.configs[1].slot_entry(11)[3])

    # multiframe 1: direct data, JC status and Cm held for the whole multiframe
    b.wait_words(start + 20 * 956 + 700)
    for t in (4, 5, 6, 7, 8, 10, 14, 18, 22, 28, 30):
        b.read_settled(1, 0x0300 + t)
    for t in (4, 6, 7):
        b.read_settled(1, 0x0400 + t)
    for t in (4, 5, 6, 7):
        b.read_settled(1, 0x0500 + t)
    b.read_settled(1, 0x0500 + 4)
    for t in (0, 40, 79):
        b.read_settled(2, 0x0300 + t)

    # after nested activation
    b.wait_words(b.data_until(6) + 200)
    for i, slots, context, number in contexts:
        b.read_settled(i, 0x0600 + context)
        b.read_settled(i, 0x0300 + slots[-1])
        for k in (0, 5, 6, 7):
            b.read_settled(i, 0x0640 + 8 * context + k)
    b.read_settled(1, 0x0400 + 5)
    b.read_settled(1, 0x0500 + 5)
    for i in range(SLICES):
        b.read_settled(i, 0x0800)
    b.read(SWITCH, 0x0200)
    b.read(TOP, 0x0001)
    b.wait_words(b.data_until(10) + 200)

    # every connection removed at once, after which no row of the pages may still be read out
    b.close_data()
    program_map(b, [[0] * LANES for _ in range(odu.CALENDAR_SLOTS)])
    b.commit()
    b.wait_cycles(240)
    b.end()
    return b


def connect_all(b):
    """Every TS of every slice direct, every FIFO in the calendar and every output slot mapped."""
    for i in range(SLICES):
        provision_all_direct(b, i)
    b.guard()
    b.start_data(2)
    for i in range(SLICES):
        program_calendars(b, i)
    program_map(b, b.full_map())
    b.commit()


def resets():
    """Short resets and the first cycles after a reset.

    TS 0 to 3 of slice 0 carry a CRC-8 error in multiframe 0, so their counts show whether a slice
    processed that multiframe after a reset, whatever the registers held before it.
    """
    b = Builder("resets", seed=37, leads=(1100, 1117, 1141, 1173))
    opening(b)
    for i in range(SLICES):
        for ts in range(odu.SLOTS):
            entries = nominal_entries(2, cnd_seed=ts + 80 * i)
            if i == 0 and ts < 4:
                entries[0] = (entries[0][0], entries[0][1], 0x0100, 0)
            b.direct_traffic(i, ts, entries)

    # a 60 ps pulse in the high phase of clk and one in the low phase, each while the connections
    # carry data and three cycles before an egress calendar_start
    for high_phase in (True, False):
        connect_all(b)
        b.wait_words(b.multiframe_word(0, 1) + 1500)
        b.wait_phase(75 if high_phase else 76)
        b.pulse(60, high_phase)

    # a one-cycle reset four cycles after a read header is taken, so the read is in flight at the slice
    b.read(0, 0x0180)
    b.wait_cycles(3)
    b.reset(1)
    b.read(TOP, 0x0000)

    # a long reset with multiframe_start in count 0 of the top's first calendar, then in count 1
    for count in (0, 1):
        b.reset(20, aligned_count=count)
        b.wait_cycles(3600)
        for ts in range(4):
            b.read_expected(0, 0x0500 + ts, 1, (1 << 31) | 0xFF)
    b.end()
    return b


BUILDERS = {"workload": workload, "odu2_errors": odu2_errors, "resets": resets}


def main(names):
    for name in names or BUILDERS:
        builder = BUILDERS[name]()
        path = CASES / ("%s.hex" % name)
        path.write_text(builder.hex_text())
        print("%s: %d commands, %d reads, %d epochs, watchdog %d cycles" %
              (name, len(builder.commands), builder.reads, len(builder.epoch_maps), builder.watchdog))


if __name__ == "__main__":
    main(sys.argv[1:])
