# ============================================================================
# records.py  Record, bank word, product and packet formats
# ============================================================================

TONE = 0
END = 1
CONFIG = 2
RESERVED = 3

MASK64 = (1 << 64) - 1


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Tone, end and configuration records
# ----------------------------------------------------------------------------

def record_type(record):
    return (record >> 62) & 3


def tone_record(channel, path, init_i, init_q, refl_i, refl_q, init_qi=3, refl_qi=3, spare=0):
    record = TONE << 62
    record |= (channel & 0x7F) << 55
    record |= (path & 3) << 53
    record |= to_unsigned(init_i, 12) << 41
    record |= to_unsigned(init_q, 12) << 29
    record |= to_unsigned(refl_i, 12) << 17
    record |= to_unsigned(refl_q, 12) << 5
    record |= (init_qi & 3) << 3
    record |= (refl_qi & 3) << 1
    record |= spare & 1
    return record


def decode_tone(record):
    return {
        "channel": (record >> 55) & 0x7F,
        "path": (record >> 53) & 3,
        "init_i": sign_extend(record >> 41, 12),
        "init_q": sign_extend(record >> 29, 12),
        "refl_i": sign_extend(record >> 17, 12),
        "refl_q": sign_extend(record >> 5, 12),
        "init_qi": (record >> 3) & 3,
        "refl_qi": (record >> 1) & 3,
    }


def end_record(filler=0):
    return (END << 62) | (filler & ((1 << 62) - 1))


def config_record(index, value, ignored=0):
    record = CONFIG << 62
    record |= (index & 0xF) << 58
    record |= (ignored & 0x3FF) << 48
    record |= value & ((1 << 48) - 1)
    return record


def reserved_record(filler=0):
    return (RESERVED << 62) | (filler & ((1 << 62) - 1))


# ----------------------------------------------------------------------------
# Bank word and forwarded product
# ----------------------------------------------------------------------------

def bank_word(prod_i, prod_q, quality):
    return ((quality & 3) << 30) | (to_unsigned(prod_i, 15) << 15) | to_unsigned(prod_q, 15)


def decode_bank_word(word):
    return sign_extend(word >> 15, 15), sign_extend(word, 15), (word >> 30) & 3


def forward_word(prod_i, prod_q, quality, channel, path):
    word = to_unsigned(prod_i, 15) << 26
    word |= to_unsigned(prod_q, 15) << 11
    word |= (quality & 3) << 9
    word |= (channel & 0x7F) << 2
    word |= path & 3
    return word


# ----------------------------------------------------------------------------
# Result packet
# ----------------------------------------------------------------------------

def packet(slots):
    value = 0
    for slot in slots:
        value = (value << 16) | (slot & 0xFFFF)
    return value


def decode_packet(value):
    return {
        "distance": (value >> 48) & 0xFFFF,
        "quality": (value >> 32) & 0xFFFF,
        "first_path_bin": (value >> 24) & 0xFF,
        "sequence": (value >> 16) & 0xFF,
        "path_used": (value >> 12) & 0xF,
        "path_present": (value >> 8) & 0xF,
        "missing_count": value & 0xFF,
    }
