"""Checks of the reference model against examples typed from the interface
document, and of the vector files that the testbench reads."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import hte_reference as ref  # noqa: E402

CASES = os.path.join(HERE, "cases")
SPEC_MATRIX = [k + 1 for k in range(64)]


def slot(tag, value, key):
    return ref.make_slot(tag, value, key)


def vector_lines(name):
    with open(os.path.join(CASES, name)) as vectors:
        return [line.strip() for line in vectors if line.strip() and not line.startswith("//")]


def check_hash_lines(lines):
    """Raise AssertionError at the first hash vector the model disagrees with."""
    assert int(lines[-1], 16) == len(lines) - 1, "hash vector count"
    body = lines[:-1]
    assert len(body) % 96 == 0, "hash vector sets"
    for start in range(0, len(body), 96):
        matrix = [int(line, 16) for line in body[start:start + 64]]
        for line in body[start + 64:start + 96]:
            word = int(line, 16)
            key, index = word >> 24, word & ref.INDEX_MASK
            assert ref.h3_index(key, matrix) == index, f"hash of {key:#x}"


def check_bucket_line(line):
    """Raise AssertionError when the model disagrees with one bucket vector."""
    word = int(line, 16)
    fields = []
    for width in (512, 4, 56, 4, 512, 56, 64, 4):
        fields.append(word & ((1 << width) - 1))
        word >>= width
    new, written, result_value, status, bucket, value, key, op = fields
    assert ref.apply(op, value, key, bucket) == (status, result_value, new, bool(written)), f"op {op} on key {key:#x}"


def test_hash_example_from_interface():
    assert ref.h3_index(0x5, SPEC_MATRIX) == 0x000002


def test_hash_is_xor_of_selected_rows():
    matrix = [(0x9E3779 * (k + 3)) & ref.INDEX_MASK for k in range(64)]
    assert ref.h3_index(0, matrix) == 0
    assert ref.h3_index(1 << 63, matrix) == matrix[63]
    assert ref.h3_index((1 << 7) | (1 << 40), matrix) == matrix[7] ^ matrix[40]
    assert ref.h3_index(ref.KEY_MASK, SPEC_MATRIX) == 0x40


def test_address_and_owner():
    assert ref.bucket_address(0x1000_0000, 0x000002) == 0x1000_0080
    assert ref.bucket_address(0x1000_003F, 1) == 0x1000_0040
    assert ref.bucket_address(0xFFFF_FFC0, 1) == 0x0000_0000
    assert ref.owner(0x000002) == 2
    assert ref.owner(0xABCDEF) == 3


def test_slot_layout():
    bucket = ref.make_bucket([0, slot(0x01, 0x22, 0x33), 0, 0])
    assert (bucket >> 128) & 0xFF == 0x33
    assert (bucket >> (128 + 64)) & ref.VALUE_MASK == 0x22
    assert (bucket >> (128 + 120)) & 0xFF == 0x01
    assert ref.query_word(1, 0xAB, 0x5, 0x6) == (1 << 128) | (0xAB << 120) | (0x5 << 64) | 0x6
    assert ref.result_word(3, 0xAB, 0, 0x6) == (3 << 128) | (0xAB << 120) | 0x6


def test_search():
    bucket = ref.make_bucket([slot(0, 0x11, 0x7), slot(0x5A, 0x22, 0x7), slot(1, 0x33, 0x7), 0])
    assert ref.apply(ref.OP_SEARCH, 0, 0x7, bucket)[:2] == (ref.STATUS_OK, 0x22)
    assert ref.apply(ref.OP_SEARCH, 0, 0x8, bucket)[:2] == (ref.STATUS_MISS, 0)
    assert ref.apply(ref.OP_SEARCH, 0, 0x0, 0)[:2] == (ref.STATUS_MISS, 0)


def test_insert_new_replace_and_full():
    status, value, new, written = ref.apply(ref.OP_INSERT, 0x44, 0x9, ref.make_bucket([slot(1, 1, 1), slot(0, 5, 9), 0, 0]))
    assert (status, value, written) == (ref.STATUS_OK, 0x44, True)
    assert ref.get_slot(new, 1) == slot(1, 0x44, 0x9)
    full = ref.make_bucket([slot(1, n, n + 10) for n in range(4)])
    assert ref.apply(ref.OP_INSERT, 0x44, 0x9, full) == (ref.STATUS_FULL, 0, full, False)
    status, value, new, written = ref.apply(ref.OP_INSERT, 0x44, 12, full)
    assert (status, value, written) == (ref.STATUS_OK, 0x44, True)
    assert ref.get_slot(new, 2) == slot(1, 0x44, 12)
    tagged = ref.make_bucket([slot(0x80, 1, 12), 0, 0, 0])
    assert ref.get_slot(ref.apply(ref.OP_INSERT, 0x45, 12, tagged)[2], 0) == slot(0x80, 0x45, 12)


def test_delete():
    bucket = ref.make_bucket([slot(1, 0x11, 0x3), slot(1, 0x22, 0x4), slot(1, 0x33, 0x4), 0])
    status, value, new, written = ref.apply(ref.OP_DELETE, 0x99, 0x4, bucket)
    assert (status, value, written) == (ref.STATUS_OK, 0x22, True)
    assert ref.get_slot(new, 1) == 0 and ref.get_slot(new, 2) == slot(1, 0x33, 0x4)
    assert ref.apply(ref.OP_DELETE, 0x99, 0x5, bucket) == (ref.STATUS_MISS, 0, bucket, False)


def test_reserved_ops():
    bucket = ref.make_bucket([slot(1, 0x11, 0x3), 0, 0, 0])
    for op in range(3, 8):
        assert ref.apply(op, 0x1, 0x3, bucket) == (ref.STATUS_ERROR, 0, bucket, False)


def test_table_sequence():
    table = ref.Table(SPEC_MATRIX, base=0x4000_0000)
    assert table.address(0x5) == 0x4000_0080
    assert table.query(ref.OP_SEARCH, 1, 0, 0x5) == ref.result_word(ref.STATUS_MISS, 1, 0, 0x5)
    assert table.query(ref.OP_INSERT, 2, 0x77, 0x5) == ref.result_word(ref.STATUS_OK, 2, 0x77, 0x5)
    assert table.query(ref.OP_SEARCH, 3, 0, 0x5) == ref.result_word(ref.STATUS_OK, 3, 0x77, 0x5)
    assert table.query(ref.OP_DELETE, 4, 0, 0x5) == ref.result_word(ref.STATUS_OK, 4, 0x77, 0x5)
    assert table.query(ref.OP_DELETE, 5, 0, 0x5) == ref.result_word(ref.STATUS_MISS, 5, 0, 0x5)


def test_vector_files_agree_with_model():
    check_hash_lines(vector_lines("hash_vectors.hex"))
    for line in vector_lines("bucket_vectors.hex")[:-1]:
        check_bucket_line(line)


def test_vector_check_fails_on_bad_input():
    good = vector_lines("bucket_vectors.hex")[0]
    bad = good[:-1] + format(int(good[-1], 16) ^ 1, "x")
    try:
        check_bucket_line(bad)
    except AssertionError:
        pass
    else:
        raise AssertionError("a corrupted bucket vector passed")
    hashes = vector_lines("hash_vectors.hex")
    hashes[64] = hashes[64][:-1] + format(int(hashes[64][-1], 16) ^ 1, "x")
    try:
        check_hash_lines(hashes)
    except AssertionError:
        pass
    else:
        raise AssertionError("a corrupted hash vector passed")


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAILED {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
