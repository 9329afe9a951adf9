# ============================================================================
# phasor.py  Phasor product, rounding and saturation
# ============================================================================

from records import bank_word, decode_tone, forward_word

PRODUCT_MIN = -16384
PRODUCT_MAX = 16383


def round_saturate(value):
    rounded = (value + 256) >> 9
    return max(PRODUCT_MIN, min(PRODUCT_MAX, rounded))


def phasor_product(init_i, init_q, refl_i, refl_q):
    real = init_i * refl_i - init_q * refl_q
    imag = init_i * refl_q + init_q * refl_i
    return round_saturate(real), round_saturate(imag)


def tone_product(record):
    """Return (prod_i, prod_q, quality, channel, path) of a tone record."""
    fields = decode_tone(record)
    prod_i, prod_q = phasor_product(fields["init_i"], fields["init_q"], fields["refl_i"], fields["refl_q"])
    quality = min(fields["init_qi"], fields["refl_qi"])
    return prod_i, prod_q, quality, fields["channel"], fields["path"]


def tone_words(record):
    """Return (bank word, forwarded product) of a tone record."""
    prod_i, prod_q, quality, channel, path = tone_product(record)
    return bank_word(prod_i, prod_q, quality), forward_word(prod_i, prod_q, quality, channel, path)
