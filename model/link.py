# ============================================================================
# link.py   link frame words and CRC-32
# ============================================================================

import numpy as np

WORDS = 32
SYNC = 0xBC
CRC_POLY = 0x04C11DB7
PPS_NONE = 0xFFFFFF

STATUS_REF_LOST = 1 << 0
STATUS_ADC0_LOST = 1 << 1
STATUS_ADC1_LOST = 1 << 2
STATUS_ALIGNED = 1 << 3
STATUS_FROZEN = 1 << 4


# ----------------------------------------------------------------------------
# CRC-32
# ----------------------------------------------------------------------------

def _crc_table():
    table = np.zeros(256, dtype=np.uint64)
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
        table[byte] = crc
    return table


CRC_TABLE = _crc_table()


def crc32_serial(words):
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(31, -1, -1):
            feedback = ((crc >> 31) ^ (int(word) >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= CRC_POLY
    return crc ^ 0xFFFFFFFF


def crc32_words(words):
    """CRC of every row of words (N, n) uint32, most significant bit first."""
    words = np.asarray(words, dtype=np.uint64)
    crc = np.full(words.shape[0], 0xFFFFFFFF, dtype=np.uint64)
    for column in range(words.shape[1]):
        for shift in (24, 16, 8, 0):
            byte = (words[:, column] >> np.uint64(shift)) & np.uint64(0xFF)
            index = ((crc >> np.uint64(24)) ^ byte) & np.uint64(0xFF)
            crc = ((crc << np.uint64(8)) & np.uint64(0xFFFFFFFF)) ^ CRC_TABLE[index]
    return (crc ^ np.uint64(0xFFFFFFFF)).astype(np.uint32)


def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ int(CRC_TABLE[(crc >> 24) ^ byte])
    return crc ^ 0xFFFFFFFF


# ----------------------------------------------------------------------------
# frame words
# ----------------------------------------------------------------------------

def status_word(frame, status):
    return (SYNC << 24) | ((np.asarray(frame, dtype=np.int64) & 0xFFFF) << 8) | (np.asarray(status) & 0x1F)


def flag_words(invalid):
    """invalid (N, 2L) bool -> words 1 and 2."""
    n, channels = invalid.shape
    padded = np.zeros((n, 64), dtype=np.uint64)
    padded[:, :channels] = invalid
    weights = np.left_shift(np.uint64(1), np.arange(32, dtype=np.uint64))
    low = (padded[:, :32] * weights).sum(axis=1)
    high = (padded[:, 32:] * weights).sum(axis=1)
    return low, high


def sample_words(sample_i, sample_q):
    """8-bit samples (N, 2L) -> words 3 .. L + 2."""
    half = ((sample_i & 0xFF) << 8) | (sample_q & 0xFF)
    return (half[:, 0::2] << 16) | half[:, 1::2]


def tag_word(pps_frames, epoch):
    return ((np.asarray(pps_frames, dtype=np.int64) & 0xFFFFFF) << 8) | (np.asarray(epoch) & 0xFF)


def build_frames(frame, status, invalid, sample_i, sample_q, pps_frames, epoch, lanes):
    n = len(frame)
    words = np.zeros((n, WORDS), dtype=np.uint64)
    words[:, 0] = status_word(frame, status)
    words[:, 1], words[:, 2] = flag_words(invalid)
    words[:, 3:3 + lanes] = sample_words(np.asarray(sample_i, dtype=np.int64), np.asarray(sample_q, dtype=np.int64))
    words[:, 3 + lanes] = tag_word(pps_frames, epoch)
    words[:, 31] = crc32_words(words[:, :31])
    return words.astype(np.uint32)


def check_crc(words):
    words = np.atleast_2d(words)
    return crc32_words(words[:, :31]) == words[:, 31].astype(np.uint32)


def dont_care_masks(words, lanes):
    """Per frame, a 32-bit mask for every word: bits set are compared."""
    words = np.atleast_2d(np.asarray(words, dtype=np.uint64))
    masks = np.full(words.shape, 0xFFFFFFFF, dtype=np.uint64)
    flags = words[:, 1] | (words[:, 2] << np.uint64(32))
    for channel in range(2 * lanes):
        invalid = (flags >> np.uint64(channel)) & np.uint64(1)
        bits = np.uint64(0xFFFF0000 if channel % 2 == 0 else 0x0000FFFF)
        masks[:, 3 + channel // 2] &= np.where(invalid == 1, ~bits & np.uint64(0xFFFFFFFF), np.uint64(0xFFFFFFFF))
    return masks.astype(np.uint32)


def compare_frames(expected, received, first_frame, skip, lanes):
    """Comparison rules of the test vectors; returns a list of mismatch strings.

    expected is (N, 32) for frames first_frame onwards, received a list of
    32-word frames in arrival order.
    """
    expected = np.asarray(expected, dtype=np.uint64)
    masks = dont_care_masks(expected, lanes).astype(np.uint64)
    masks[:, 31] = 0
    errors = []
    seen = set()
    for number, frame in enumerate(received):
        frame = np.asarray(frame, dtype=np.uint64)
        if not check_crc(frame)[0]:
            errors.append("received frame %d: bad CRC" % number)
            continue
        counter = int(frame[0] >> np.uint64(8)) & 0xFFFF
        for row in range(expected.shape[0]):
            m = first_frame + row
            if (m & 0xFFFF) != counter or m in seen:
                continue
            seen.add(m)
            if any(a <= m <= b for a, b in skip):
                break
            wrong = np.flatnonzero((frame ^ expected[row]) & masks[row])
            for word in wrong:
                errors.append("frame %d word %d: got %08x, expected %08x" % (
                    m, word, int(frame[word]), int(expected[row][word])))
            break
    for row in range(expected.shape[0]):
        m = first_frame + row
        if m not in seen and not any(a <= m <= b for a, b in skip):
            errors.append("frame %d not received" % m)
    return errors
