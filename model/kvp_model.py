# ==================================================================
# kvp_model.py    Bit-exact reference model of the projector
# ==================================================================

import struct

# ------------------------------------------------------------------
# Sizes and encodings
# ------------------------------------------------------------------

HIDDEN         = 4096
LATENT         = 512
HEAD_WIDTH     = 128
SLICES         = 8
SLICE_COLUMNS  = 64
BLOCK_COLUMNS  = 32
BLOCKS         = LATENT // BLOCK_COLUMNS
GROUP_TOKENS   = 4
PAGE_TOKENS    = 16
LOGICAL_PAGES  = 64
PHYSICAL_PAGES = 8
HEADS          = 64
COLUMN_GROUPS  = HEAD_WIDTH // 4

QUIET_NAN      = 0x7FC00000
ELEMENT_LIMIT  = 127

HALF_AWAY      = "half_away"
HALF_EVEN      = "half_even"
ROUNDINGS      = (HALF_AWAY, HALF_EVEN)

STATUS_HEAD_MISMATCH  = 0
STATUS_REQ_UNMAPPED   = 1
STATUS_DRAIN_UNMAPPED = 2

MASK32 = 0xFFFFFFFF

# ------------------------------------------------------------------
# Test data
# ------------------------------------------------------------------

STREAM_DOWN       = 1
STREAM_UP_FIRST   = 16
STREAM_ACT_FIRST  = 1000


def test_hash(stream, index):
    value = (stream * 0x9E3779B1 + index * 0x85EBCA77 + 0x165667B1) & MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK32
    value ^= value >> 15
    return value


def test_value(stream, index):
    low = test_hash(stream, index) & 0xFF
    return low - 256 if low & 0x80 else low


def test_bytes(stream, count):
    # Inlined copy of test_hash for indices 0 to count-1, because the
    # down weights need two million values.
    result = bytearray(count)
    start = (stream * 0x9E3779B1 + 0x165667B1) & MASK32
    for index in range(count):
        value = start
        value ^= value >> 15
        value = (value * 0x2C1B3C6D) & MASK32
        value ^= value >> 12
        value = (value * 0x297A2D39) & MASK32
        value ^= value >> 15
        result[index] = value & 0xFF
        start = (start + 0x85EBCA77) & MASK32
    return bytes(result)


def signed_bytes(raw):
    return [byte - 256 if byte & 0x80 else byte for byte in raw]


def down_weight_bytes():
    return test_bytes(STREAM_DOWN, HIDDEN * LATENT)


def up_weights(head):
    values = signed_bytes(test_bytes(STREAM_UP_FIRST + head, LATENT * HEAD_WIDTH))
    return [values[row * HEAD_WIDTH:(row + 1) * HEAD_WIDTH] for row in range(LATENT)]


def activations(group):
    return [signed_bytes(test_bytes(STREAM_ACT_FIRST + GROUP_TOKENS * group + token, HIDDEN))
            for token in range(GROUP_TOKENS)]

# ------------------------------------------------------------------
# Packed integer rows
# ------------------------------------------------------------------

# A row of INT8 weights is held as one integer with a 32-bit field per
# column, so x * row adds x * w into every field at once.  A field never
# exceeds 2^26 in magnitude, so the fields cannot spill into each other
# and the signed sums come back exactly.

FIELD_BYTES  = 4
SIGN_FLIP    = bytes(byte ^ 0x80 for byte in range(256))
_bias_cache  = {}


def _bias(columns, value):
    key = (columns, value)
    if key not in _bias_cache:
        field = value.to_bytes(FIELD_BYTES, "little")
        _bias_cache[key] = int.from_bytes(field * columns, "little")
    return _bias_cache[key]


def pack_offset_row(offset_bytes):
    columns = len(offset_bytes)
    buffer = bytearray(FIELD_BYTES * columns)
    buffer[0::FIELD_BYTES] = offset_bytes
    return int.from_bytes(buffer, "little") - _bias(columns, 128)


def pack_row(values):
    return pack_offset_row(bytes(value + 128 for value in values))


def unpack_row(packed, columns):
    offset = packed + _bias(columns, 1 << 31)
    fields = struct.unpack("<%dI" % columns, offset.to_bytes(FIELD_BYTES * columns, "little"))
    return [field - (1 << 31) for field in fields]


def pack_down_weights(rows):
    return [pack_row(row) for row in rows]


def pack_generated_down_weights(raw=None):
    if raw is None:
        raw = down_weight_bytes()
    offset = raw.translate(SIGN_FLIP)
    return [pack_offset_row(offset[row * LATENT:(row + 1) * LATENT]) for row in range(HIDDEN)]

# ------------------------------------------------------------------
# Down-projection
# ------------------------------------------------------------------

def down_project(tokens, packed_weights):
    sums = []
    for hidden in tokens:
        total = 0
        for element, row in zip(hidden, packed_weights):
            if element:
                total += element * row
        token_sums = unpack_row(total, LATENT)
        assert all(abs(value) <= 1 << 26 for value in token_sums)
        sums.append(token_sums)
    return sums

# ------------------------------------------------------------------
# Quantization
# ------------------------------------------------------------------

def block_scale(block):
    largest = max(abs(value) for value in block)
    return max(0, largest.bit_length() - 7)


def round_element(value, scale, rounding):
    magnitude = abs(value)
    if scale:
        quotient = magnitude >> scale
        remainder = magnitude & ((1 << scale) - 1)
        half = 1 << (scale - 1)
        if rounding == HALF_AWAY:
            quotient += remainder >= half
        elif rounding == HALF_EVEN:
            quotient += remainder > half or (remainder == half and quotient & 1)
        else:
            raise ValueError("unknown rounding %r" % rounding)
    else:
        quotient = magnitude
    quotient = min(quotient, ELEMENT_LIMIT)
    return -quotient if value < 0 else quotient


def quantize(sums, rounding=HALF_AWAY):
    elements = []
    scales = []
    for block in range(len(sums) // BLOCK_COLUMNS):
        values = sums[block * BLOCK_COLUMNS:(block + 1) * BLOCK_COLUMNS]
        scale = block_scale(values)
        scales.append(scale)
        elements.extend(round_element(value, scale, rounding) for value in values)
    return elements, scales

# ------------------------------------------------------------------
# Up-projection and reduction
# ------------------------------------------------------------------

def slice_partial_sums(latent, weights, slice_index):
    elements, scales = latent
    partial = [0] * HEAD_WIDTH
    for local_block in range(2):
        block = 2 * slice_index + local_block
        block_sums = [0] * HEAD_WIDTH
        for column in range(block * BLOCK_COLUMNS, (block + 1) * BLOCK_COLUMNS):
            element = elements[column]
            if element:
                row = weights[column]
                block_sums = [total + element * weight for total, weight in zip(block_sums, row)]
        assert all(abs(value) < 1 << 19 for value in block_sums)
        partial = [total + (value << scales[block]) for total, value in zip(partial, block_sums)]
    assert all(-(1 << 41) <= value < 1 << 41 for value in partial)
    return partial


def up_project(latent, weights):
    reduced = [0] * HEAD_WIDTH
    for slice_index in range(SLICES):
        partial = slice_partial_sums(latent, weights, slice_index)
        reduced = [total + value for total, value in zip(reduced, partial)]
    assert all(-(1 << 44) <= value < 1 << 44 for value in reduced)
    return reduced

# ------------------------------------------------------------------
# Binary32 conversion
# ------------------------------------------------------------------

def to_binary32(value):
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.bit_length() - 1
    if exponent > 23:
        shift = exponent - 23
        mantissa = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
            if mantissa == 1 << 24:
                mantissa >>= 1
                exponent += 1
    else:
        mantissa = magnitude << (23 - exponent)
    return sign | ((exponent + 127) << 23) | (mantissa & 0x7FFFFF)

# ------------------------------------------------------------------
# Result beats
# ------------------------------------------------------------------

def result_beats(vectors):
    beats = []
    for column_group in range(COLUMN_GROUPS):
        last = column_group == COLUMN_GROUPS - 1
        for vector in vectors:
            data = 0
            for lane in range(4):
                data |= vector[4 * column_group + lane] << (32 * lane)
            beats.append((last, data))
    return beats


def beat_hex(beat):
    last, data = beat
    return "%033x" % ((int(last) << 128) | data)


def latent_hex(latent):
    elements, scales = latent
    value = 0
    for element in reversed(elements):
        value = (value << 8) | (element & 0xFF)
    for scale in reversed(scales):
        value = (value << 8) | scale
    return "%0*x" % (2 * (LATENT + BLOCKS), value)

# ------------------------------------------------------------------
# Block state
# ------------------------------------------------------------------

class Projector:

    def __init__(self, rounding=HALF_AWAY):
        if rounding not in ROUNDINGS:
            raise ValueError("unknown rounding %r" % rounding)
        self.rounding = rounding
        self.reset()

    def reset(self):
        self.page_map = [None] * LOGICAL_PAGES
        self.banks = {}
        self.status = 0

    def write_page_map(self, index, word):
        self.page_map[index] = word & (PHYSICAL_PAGES - 1) if word >> 31 & 1 else None

    def read_page_map(self, index):
        physical = self.page_map[index]
        return 0 if physical is None else 0x80000000 | physical

    def physical_token(self, token):
        physical = self.page_map[token // PAGE_TOKENS]
        if physical is None:
            return None
        return physical * PAGE_TOKENS + token % PAGE_TOKENS

    def down_group(self, base, tokens, packed_weights):
        if base % GROUP_TOKENS:
            raise ValueError("token base %d is not a multiple of 4" % base)
        sums = down_project(tokens, packed_weights)
        latents = [quantize(token_sums, self.rounding) for token_sums in sums]

        # Page lookup at drain start
        physical = self.physical_token(base)
        if physical is None:
            self.status |= 1 << STATUS_DRAIN_UNMAPPED
        else:
            for offset, latent in enumerate(latents):
                self.banks[physical + offset] = latent
        return latents

    def request_vector(self, token, request_head, block_head, weights):
        physical = self.physical_token(token)
        failed = False
        if request_head != block_head:
            self.status |= 1 << STATUS_HEAD_MISMATCH
            failed = True
        if physical is None:
            self.status |= 1 << STATUS_REQ_UNMAPPED
            failed = True
        if failed:
            return [QUIET_NAN] * HEAD_WIDTH
        if physical not in self.banks:
            raise LookupError("token %d has no latent since reset, so its result is undefined" % token)
        return [to_binary32(value) for value in up_project(self.banks[physical], weights)]

    def up_block(self, head, requests, weights):
        if not 1 <= len(requests) <= 4:
            raise ValueError("an up block serves 1 to 4 requests")
        vectors = [self.request_vector(token, request_head, head, weights)
                   for token, request_head in requests]
        return result_beats(vectors)
