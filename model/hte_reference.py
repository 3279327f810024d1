"""Reference model of the Godwit-HTE table: H3 hash, bucket layout and the
three operations on one bucket, as the interface document gives them."""

KEY_BITS = 64
VALUE_BITS = 56
TAG_BITS = 8
INDEX_BITS = 24
SLOTS = 4
SLOT_BITS = 128
BUCKET_BITS = SLOTS * SLOT_BITS
ENGINES = 4

OP_SEARCH = 0
OP_INSERT = 1
OP_DELETE = 2

STATUS_OK = 0
STATUS_MISS = 1
STATUS_FULL = 2
STATUS_ERROR = 3

TAG_EMPTY = 0x00
TAG_NEW = 0x01

KEY_MASK = (1 << KEY_BITS) - 1
VALUE_MASK = (1 << VALUE_BITS) - 1
TAG_MASK = (1 << TAG_BITS) - 1
INDEX_MASK = (1 << INDEX_BITS) - 1
SLOT_MASK = (1 << SLOT_BITS) - 1
ADDR_MASK = (1 << 32) - 1


def h3_index(key, matrix):
    """XOR of the matrix rows selected by the key's set bits."""
    if len(matrix) != KEY_BITS:
        raise ValueError("the hash matrix has 64 rows")
    index = 0
    for bit in range(KEY_BITS):
        if (key >> bit) & 1:
            index ^= matrix[bit] & INDEX_MASK
    return index


def bucket_address(base, index):
    """AXI address of a bucket. BASE bits 5:0 are not stored."""
    return ((base & ~0x3F) + index * 64) & ADDR_MASK


def owner(index):
    return index & 0x3


def make_slot(tag, value, key):
    return ((tag & TAG_MASK) << 120) | ((value & VALUE_MASK) << 64) | (key & KEY_MASK)


def split_slot(slot):
    return (slot >> 120) & TAG_MASK, (slot >> 64) & VALUE_MASK, slot & KEY_MASK


def get_slot(bucket, number):
    return (bucket >> (SLOT_BITS * number)) & SLOT_MASK


def put_slot(bucket, number, slot):
    shift = SLOT_BITS * number
    return (bucket & ~(SLOT_MASK << shift)) | ((slot & SLOT_MASK) << shift)


def make_bucket(slots):
    bucket = 0
    for number, slot in enumerate(slots):
        bucket = put_slot(bucket, number, slot)
    return bucket


def find(bucket, key):
    """Lowest used slot holding the key, or None."""
    for number in range(SLOTS):
        tag, _, slot_key = split_slot(get_slot(bucket, number))
        if tag != TAG_EMPTY and slot_key == key:
            return number
    return None


def first_empty(bucket):
    for number in range(SLOTS):
        if split_slot(get_slot(bucket, number))[0] == TAG_EMPTY:
            return number
    return None


def apply(op, value, key, bucket):
    """One operation on one bucket.

    Returns (status, result_value, new_bucket, written). A reserved op is
    answered with ERROR and leaves the bucket alone.
    """
    match = find(bucket, key)
    if op == OP_SEARCH:
        if match is None:
            return STATUS_MISS, 0, bucket, False
        return STATUS_OK, split_slot(get_slot(bucket, match))[1], bucket, False
    if op == OP_INSERT:
        value &= VALUE_MASK
        if match is not None:
            # a replaced slot keeps its own tag
            tag = split_slot(get_slot(bucket, match))[0]
            new = put_slot(bucket, match, make_slot(tag, value, key))
            return STATUS_OK, value, new, True
        empty = first_empty(bucket)
        if empty is None:
            return STATUS_FULL, 0, bucket, False
        new = put_slot(bucket, empty, make_slot(TAG_NEW, value, key))
        return STATUS_OK, value, new, True
    if op == OP_DELETE:
        if match is None:
            return STATUS_MISS, 0, bucket, False
        old_value = split_slot(get_slot(bucket, match))[1]
        return STATUS_OK, old_value, put_slot(bucket, match, 0), True
    return STATUS_ERROR, 0, bucket, False


def query_word(op, tag, value, key):
    """The 131-bit query as it stands on qry<e>_data."""
    return ((op & 0x7) << 128) | ((tag & TAG_MASK) << 120) | ((value & VALUE_MASK) << 64) | (key & KEY_MASK)


def result_word(status, tag, value, key):
    """The 130-bit result as it stands on res<e>_data."""
    return ((status & 0x3) << 128) | ((tag & TAG_MASK) << 120) | ((value & VALUE_MASK) << 64) | (key & KEY_MASK)


class Table:
    """One replica, applied one query at a time. Buckets not yet written read as zero."""

    def __init__(self, matrix, base=0):
        self.matrix = list(matrix)
        self.base = base
        self.buckets = {}

    def address(self, key):
        return bucket_address(self.base, h3_index(key, self.matrix))

    def query(self, op, tag, value, key):
        address = self.address(key)
        bucket = self.buckets.get(address, 0)
        status, result_value, new, written = apply(op, value, key, bucket)
        if written:
            self.buckets[address] = new
        return result_word(status, tag, result_value, key)
