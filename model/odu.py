import numpy as np

WORD_BYTES = 16
WORDS_PER_ROW = 239
ROWS = 4
WORDS_PER_FRAME = WORDS_PER_ROW * ROWS
FRAMES_PER_MULTIFRAME = 80
WORDS_PER_MULTIFRAME = WORDS_PER_FRAME * FRAMES_PER_MULTIFRAME
PAYLOAD_BYTES_PER_ROW = 3800
SLOTS = 80
ROUNDS = 15200
ODU0_NOMINAL_CM = 14528
ODU2_NOMINAL_CM = 14650

ODU2_COLUMNS = 3824
ODU2_FRAME_BYTES = ODU2_COLUMNS * ROWS
OPU2_SLOTS = 8
OPU2_ROUNDS_PER_ROW = 476
OPU2_ROUNDS_PER_FRAME = OPU2_ROUNDS_PER_ROW * ROWS
OPU2_FRAMES_PER_MULTIFRAME = 8
OPU2_ROUNDS = OPU2_ROUNDS_PER_FRAME * OPU2_FRAMES_PER_MULTIFRAME
NESTED_NOMINAL_CM = 15168

FAS = (0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28)

CALENDAR_SLOTS = 80

# demux_slice default, the number of ODU2s a slice demultiplexes again
NESTED_CONTEXTS = 2


# tributary codes used by the pattern function
def direct_code(slice_index, ts):
    return slice_index * 256 + ts


def nested_code(slice_index, odu2_index, opu2_ts):
    return slice_index * 256 + 128 + 8 * odu2_index + opu2_ts


def describe_code(code):
    slice_index = code >> 8
    low = code & 0xFF
    if low < 128:
        return "slice %d TS %d" % (slice_index, low + 1)
    return "slice %d ODU2 %d OPU2 TS %d" % (slice_index, (low - 128) >> 3, (low & 7) + 1)


# payload pattern, identical in tb/dmx_top_tb.sv
def pattern(code, index):
    x = ((code & 0x3FF) << 22) | (index & 0x3FFFFF)
    y = (x * 0x9E3779B1) & 0xFFFFFFFF
    return ((y >> 24) ^ (y >> 8)) & 0xFF


def pattern_array(code, indices):
    x = (np.uint64(code & 0x3FF) << np.uint64(22)) | (np.asarray(indices, dtype=np.uint64) & np.uint64(0x3FFFFF))
    y = (x * np.uint64(0x9E3779B1)) & np.uint64(0xFFFFFFFF)
    return (((y >> np.uint64(24)) ^ (y >> np.uint64(8))) & np.uint64(0xFF)).astype(np.uint8)


# justification control
def crc8(value16):
    crc = 0
    for bit in range(15, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value16 >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x0D
    return crc


def crc5(value10):
    crc = 0
    for bit in range(9, -1, -1):
        feedback = ((crc >> 4) & 1) ^ ((value10 >> bit) & 1)
        crc = (crc << 1) & 0x1F
        if feedback:
            crc ^= 0x03
    return crc


def jc_bytes(cm, cnd, cm_flip=0, cnd_flip=0):
    """JC1..JC6; a flip mask corrupts the field after its CRC is formed."""
    word = (cm & 0x3FFF) << 2
    check8 = crc8(word)
    word ^= (cm_flip & 0x3FFF) << 2
    check5 = crc5(cnd & 0x3FF)
    sent_cnd = (cnd ^ cnd_flip) & 0x3FF
    return (word >> 8, word & 0xFF, check8,
            (sent_cnd >> 5) << 3, (sent_cnd & 0x1F) << 3, check5 << 3)


def jc_decode(jc):
    """(cm, crc8_ok, cnd, crc5_ok) from JC1..JC6."""
    word = (jc[0] << 8) | jc[1]
    cm = word >> 2
    crc8_ok = crc8(word) == jc[2]
    cnd = ((jc[3] >> 3) << 5) | (jc[4] >> 3)
    crc5_ok = crc5(cnd) == (jc[5] >> 3)
    return cm, crc8_ok, cnd, crc5_ok


def gmp_data(rounds, cm, period):
    """True where round j (1-based) carries data."""
    j = np.asarray(rounds, dtype=np.int64)
    return (j * cm) % period < cm


# level 1 layout: flat byte position in a multiframe for (round, TS)
def _level1_layout():
    rounds = np.arange(ROUNDS, dtype=np.int64)[:, None]
    slots = np.arange(SLOTS, dtype=np.int64)[None, :]
    q = rounds * SLOTS + slots
    row = q // PAYLOAD_BYTES_PER_ROW
    p = q % PAYLOAD_BYTES_PER_ROW
    word = row * WORDS_PER_ROW + 1 + p // WORD_BYTES
    lane = p % WORD_BYTES
    return word * WORD_BYTES + lane


LEVEL1_POSITION = _level1_layout()
LEVEL1_WORD = LEVEL1_POSITION // WORD_BYTES


# level 2 frame: what each byte position of an ODU2 frame holds
def _level2_layout():
    column = np.tile(np.arange(1, ODU2_COLUMNS + 1), ROWS)
    row = np.repeat(np.arange(ROWS), ODU2_COLUMNS)
    payload = column >= 17
    opu2_ts = np.where(payload, (column - 17) % 8, -1)
    round_in_frame = np.where(payload, row * OPU2_ROUNDS_PER_ROW + (column - 17) // 8, -1)
    return opu2_ts, round_in_frame


LEVEL2_TS, LEVEL2_ROUND = _level2_layout()
