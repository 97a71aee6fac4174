import shutil

import pytest

import chirk_model as model
import gen_cases

# FIPS-197, Appendix C.1 (AES-128) and Appendix B (cipher example)
C1_KEY = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
C1_PLAINTEXT = bytes.fromhex("00112233445566778899aabbccddeeff")
C1_CIPHERTEXT = bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a")
B_KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
B_PLAINTEXT = bytes.fromhex("3243f6a8885a308d313198a2e0370734")
B_CIPHERTEXT = bytes.fromhex("3925841d02dc09fbdc118597196a0b32")

# FIPS-197, Appendix A.1, words w40 to w43
B_ROUND_KEY_10 = bytes.fromhex("d014f9a8c9ee2589e13f0cc8b6630ca6")

F = model.GF256


def test_field_example():
    # FIPS-197, section 4.2
    assert F.mul(0x57, 0x83) == 0xC1
    assert F.mul(0x57, 0x13) == 0xFE


def test_sbox_examples():
    # FIPS-197, section 5.1.1 and Figure 7
    assert model.SBOX[0x53] == 0xED
    assert model.SBOX[0x00] == 0x63
    assert sorted(model.SBOX) == list(range(256))


def test_key_expansion():
    round_keys = model.expand_key(B_KEY)
    assert bytes(round_keys[0]) == B_KEY
    assert bytes(round_keys[10]) == B_ROUND_KEY_10


@pytest.mark.parametrize("key, plaintext, ciphertext", [
    (C1_KEY, C1_PLAINTEXT, C1_CIPHERTEXT),
    (B_KEY, B_PLAINTEXT, B_CIPHERTEXT),
])
def test_known_answers(key, plaintext, ciphertext):
    assert bytes(model.encrypt(plaintext, key)) == ciphertext


def test_codes():
    assert F.scale(model.CODE_A, F.inverse(model.CODE_A)) == 1
    assert F.scale(model.CODE_B, F.inverse(model.CODE_B)) == 1
    assert F.inverse(model.CODE_A) == 0x8D
    assert F.inverse(model.CODE_B) == 0xF6


def test_encoding_round_trip():
    draw = model.ByteSource(11)
    for value in range(256):
        shares = model.encode(value, draw)
        assert model.decode(shares) == value
        assert model.consistent(shares)


def test_consistency_test_catches_every_single_bit_flip():
    draw = model.ByteSource(12)
    for value in range(0, 256, 17):
        shares = list(model.encode(value, draw))
        for share in range(4):
            for bit in range(8):
                faulty = list(shares)
                faulty[share] ^= 1 << bit
                assert not model.consistent(tuple(faulty))


def chain_exponent_check(code, draw):
    for value in range(256):
        mask = draw()
        sharing = (value ^ F.scale(code, mask), mask)
        for k in (0, 1, 2, 4):
            share0, share1 = model.square_sharing(F, sharing, code, k)
            assert share0 ^ F.scale(code, share1) == F.frobenius(value, k)


def test_fused_squaring_keeps_code():
    draw = model.ByteSource(13)
    chain_exponent_check(model.CODE_A, draw)
    chain_exponent_check(model.CODE_B, draw)


def test_refresh_keeps_value():
    draw = model.ByteSource(14)
    for code in (model.CODE_A, model.CODE_B):
        for value in range(256):
            mask = draw()
            share0, share1 = model.refresh(F, (value ^ F.scale(code, mask), mask), code, draw())
            assert share0 ^ F.scale(code, share1) == value


@pytest.mark.parametrize("code", [model.CODE_A, model.CODE_B])
def test_masked_multiply(code):
    draw = model.ByteSource(15)
    for _ in range(2000):
        x, y = draw(), draw()
        x1, y1 = draw(), draw()
        f = (x ^ F.scale(code, x1), x1)
        g = (y ^ F.scale(code, y1), y1)
        product = model.multiply(F, f, g, code, draw())
        assert product["z0"] ^ F.scale(code, product["z1"]) == F.mul(x, y)


@pytest.mark.parametrize("regrouped", [False, True])
def test_lane_product_homogenizes_and_refreshes(regrouped):
    draw = model.ByteSource(16)
    for _ in range(2000):
        x, y = draw(), draw()
        f_a = model.encode(x, draw)
        g_a = model.encode(y, draw)
        stages = model.lane_product(F, f_a[:2], g_a[:2], f_a[2:], g_a[2:], draw(), draw(), draw(), regrouped)
        result = stages["R4"]
        shares = (result["a0"], result["a1"], result["b0"], result["b1"])
        assert result["a1"] == result["b1"]
        assert model.consistent(shares)
        assert model.decode(shares) == F.mul(x, y)


def test_chain_exponents():
    value = 0x35
    exponents = []
    registers = {"X": value, "XR": value}
    for f_name, f_power, g_name, g_power, destination in model.INVERSION_CHAIN:
        product = F.mul(F.frobenius(registers[f_name], f_power), F.frobenius(registers[g_name], g_power))
        registers[destination] = product
        if destination == "X3":
            registers["XR"] = product
        exponents.append(product)
    assert exponents == [F.power(value, e) for e in model.CHAIN_EXPONENTS]


@pytest.mark.parametrize("chain", [model.INVERSION_CHAIN, model.UNREFRESHED_CHAIN, model.CROSSED_SELECT_CHAIN])
def test_masked_inverse_every_input(chain):
    draw = model.ByteSource(17)
    for value in range(256):
        shares = model.encode(value, draw)
        out_a, out_b = model.masked_inverse(F, shares[:2], shares[2:], draw, chain)
        result = out_a + out_b
        assert model.consistent(result)
        assert model.decode(result) == F.inverse(value)


def test_affine_on_shares():
    draw = model.ByteSource(18)
    for value in range(256):
        shares = model.encode(value, draw)
        mapped = (model.affine_share0(shares[0]), model.affine_mask(shares[1], model.CODE_A),
                  model.affine_share0(shares[2]), model.affine_mask(shares[3], model.CODE_B))
        assert model.consistent(mapped)
        assert model.decode(mapped) == model.affine(value) ^ 0x63


def test_masked_sbox_every_input():
    draw = model.ByteSource(19)
    for value in range(256):
        result = model.masked_sbox(model.encode(value, draw), draw)
        assert model.consistent(result)
        assert model.decode(result) == model.SBOX[value]


@pytest.mark.parametrize("key, plaintext, ciphertext", [
    (C1_KEY, C1_PLAINTEXT, C1_CIPHERTEXT),
    (B_KEY, B_PLAINTEXT, B_CIPHERTEXT),
])
def test_masked_known_answers(key, plaintext, ciphertext):
    draw = model.ByteSource(20)
    result = model.encrypt_masked(model.encode_block(list(plaintext), draw),
                                  model.encode_round_keys(key, draw), draw)
    assert model.block_consistent(result)
    assert bytes(model.decode_block(result)) == ciphertext


def test_masked_against_plain_on_random_data():
    draw = model.ByteSource(21)
    for _ in range(24):
        key = [draw() for _ in range(16)]
        plaintext = [draw() for _ in range(16)]
        result = model.encrypt_masked(model.encode_block(plaintext, draw), model.encode_round_keys(key, draw), draw)
        assert model.block_consistent(result)
        assert model.decode_block(result) == model.encrypt(plaintext, key)


def test_masked_output_shares_are_fresh():
    key = list(C1_KEY)
    plaintext = list(C1_PLAINTEXT)
    draw = model.ByteSource(22)
    key_beats = model.encode_round_keys(key, draw)
    block_beats = model.encode_block(plaintext, draw)
    first = model.encrypt_masked(block_beats, key_beats, model.ByteSource(23))
    second = model.encrypt_masked(block_beats, key_beats, model.ByteSource(24))
    assert model.decode_block(first) == model.decode_block(second)
    assert first[1] != second[1]


def test_fault_in_a_key_share_is_detected():
    draw = model.ByteSource(25)
    key_beats = model.encode_round_keys(list(B_KEY), draw)
    key_beats[4 * 5 + 2][7] ^= 0x10
    result = model.encrypt_masked(model.encode_block(list(B_PLAINTEXT), draw), key_beats, draw)
    assert not model.block_consistent(result)


def test_fault_in_an_input_share_is_detected():
    draw = model.ByteSource(26)
    block_beats = model.encode_block(list(B_PLAINTEXT), draw)
    block_beats[3][0] ^= 0x01
    result = model.encrypt_masked(block_beats, model.encode_round_keys(list(B_KEY), draw), draw)
    assert not model.block_consistent(result)


# generated cases

def read_words(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by python3 model/gen_cases.py")
    return lines[1:]


def test_cases_are_up_to_date():
    assert gen_cases.check(gen_cases.build_cases(), gen_cases.DEFAULT_CASES) == 0


def test_case_check_fails_on_a_changed_file(tmp_path):
    for path in gen_cases.DEFAULT_CASES.glob("*.hex"):
        shutil.copy(path, tmp_path / path.name)
    target = tmp_path / "kat_expect.hex"
    lines = target.read_text().splitlines(keepends=True)
    lines[5] = lines[5][:-2] + ("0" if lines[5][-2] != "0" else "1") + "\n"
    target.write_text("".join(lines))
    assert gen_cases.check(gen_cases.build_cases(), tmp_path) == 1


def test_case_check_fails_on_a_missing_file(tmp_path):
    for path in gen_cases.DEFAULT_CASES.glob("*.hex"):
        if path.name != "kat_keyidx.hex":
            shutil.copy(path, tmp_path / path.name)
    assert gen_cases.check(gen_cases.build_cases(), tmp_path) == 1


def test_case_files_decode_to_the_expected_ciphertexts():
    cases = gen_cases.DEFAULT_CASES
    keys = [int(word, 16) for word in read_words(cases / "kat_keys.hex")]
    blocks = [int(word, 16) for word in read_words(cases / "kat_blocks.hex")]
    expected = read_words(cases / "kat_expect.hex")
    indices = read_words(cases / "kat_keyidx.hex")
    assert (len(keys), len(blocks), len(expected), len(indices)) == (176, 256, 64, 64)
    assert all(len(word) == 32 for word in expected)
    assert all(len(word) == 2 for word in indices)
    assert set(int(index, 16) for index in indices) == {0, 1, 2, 3}

    key_beats = [[model.int_to_beat(keys[44 * i + j]) for j in range(44)] for i in range(4)]
    assert key_beats[0][0:4] != key_beats[1][0:4]
    assert bytes(model.decode_block(key_beats[0][0:4])) == C1_KEY
    assert bytes(model.decode_block(key_beats[1][0:4])) == B_KEY
    assert bytes(model.int_to_beat(int(expected[0], 16))) == C1_CIPHERTEXT
    assert bytes(model.int_to_beat(int(expected[1], 16))) == B_CIPHERTEXT
    assert expected[0].endswith("69") and expected[1].endswith("39")

    draw = model.ByteSource(27)
    for number in range(64):
        key_index = int(indices[number], 16)
        records = key_beats[key_index]
        for r in range(11):
            assert model.block_consistent(records[4 * r:4 * r + 4])
        round_keys = [model.decode_block(records[4 * r:4 * r + 4]) for r in range(11)]
        assert round_keys == model.expand_key(round_keys[0])
        beats = [model.int_to_beat(blocks[4 * number + k]) for k in range(4)]
        assert model.block_consistent(beats)
        plaintext = model.decode_block(beats)
        ciphertext = model.int_to_beat(int(expected[number], 16))
        assert model.encrypt(plaintext, round_keys[0]) == ciphertext
        if number < 8:
            result = model.encrypt_masked(beats, records, draw)
            assert model.decode_block(result) == ciphertext
