"""Reference model of Chirk-AES: AES-128 and the masked datapath of the lanes and the state."""

import random

CODE_A = 0x02
CODE_B = 0x03
AES_POLYNOMIAL = 0x11B


class Field:
    """GF(2^n) with table multiplication, for the AES field and the small field of the probing check."""

    def __init__(self, bits, polynomial):
        self.bits = bits
        self.size = 1 << bits
        self.polynomial = polynomial
        self.mul_table = [[self._slow_mul(a, b) for b in range(self.size)] for a in range(self.size)]
        self.inverse_table = [0] * self.size
        for a in range(1, self.size):
            for b in range(1, self.size):
                if self.mul_table[a][b] == 1:
                    self.inverse_table[a] = b
                    break

    def _slow_mul(self, a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a & self.size:
                a ^= self.polynomial
        return product

    @property
    def field(self):
        return self

    def add(self, a, b):
        return a ^ b

    def mul(self, a, b):
        return self.mul_table[a][b]

    def scale(self, constant, a):
        return self.mul_table[constant][a]

    def power(self, a, exponent):
        result = 1
        for _ in range(exponent):
            result = self.mul_table[result][a]
        return result

    def frobenius(self, a, k):
        for _ in range(k):
            a = self.mul_table[a][a]
        return a

    def inverse(self, a):
        return self.inverse_table[a]


GF256 = Field(8, AES_POLYNOMIAL)


# plain AES-128

def affine(value):
    result = 0
    for bit in range(8):
        taps = (bit, (bit + 4) % 8, (bit + 5) % 8, (bit + 6) % 8, (bit + 7) % 8)
        parity = 0
        for tap in taps:
            parity ^= (value >> tap) & 1
        result |= parity << bit
    return result


SBOX = [affine(GF256.inverse(value)) ^ 0x63 for value in range(256)]
ROUND_CONSTANTS = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]


def expand_key(key):
    """Round keys 0 to 10 as lists of 16 bytes in FIPS-197 byte order."""
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 44):
        word = list(words[i - 1])
        if i % 4 == 0:
            word = word[1:] + word[:1]
            word = [SBOX[byte] for byte in word]
            word[0] ^= ROUND_CONSTANTS[i // 4 - 1]
        words.append([a ^ b for a, b in zip(words[i - 4], word)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def shift_rows(state):
    return [state[row + 4 * ((column + row) % 4)] for column in range(4) for row in range(4)]


def mix_column(column, field=GF256):
    a0, a1, a2, a3 = column
    two, three = 0x02, 0x03
    return [
        field.scale(two, a0) ^ field.scale(three, a1) ^ a2 ^ a3,
        a0 ^ field.scale(two, a1) ^ field.scale(three, a2) ^ a3,
        a0 ^ a1 ^ field.scale(two, a2) ^ field.scale(three, a3),
        field.scale(three, a0) ^ a1 ^ a2 ^ field.scale(two, a3),
    ]


def mix_columns(state):
    result = []
    for column in range(4):
        result += mix_column(state[4 * column:4 * column + 4])
    return result


def add_round_key(state, round_key):
    return [a ^ b for a, b in zip(state, round_key)]


def encrypt(block, key):
    round_keys = expand_key(key)
    state = add_round_key(list(block), round_keys[0])
    for round_index in range(1, 11):
        state = [SBOX[byte] for byte in state]
        state = shift_rows(state)
        if round_index < 10:
            state = mix_columns(state)
        state = add_round_key(state, round_keys[round_index])
    return state


# encoding

class ByteSource:
    """Seeded random bytes for masks and lane randomness."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def __call__(self):
        return self.generator.getrandbits(8)


def encode(value, draw, field=GF256):
    """One byte as (a0, a1, b0, b1) with random mask shares."""
    mask_a = draw()
    mask_b = draw()
    return (value ^ field.scale(CODE_A, mask_a), mask_a, value ^ field.scale(CODE_B, mask_b), mask_b)


def decode(shares, field=GF256):
    a0, a1, _, _ = shares
    return a0 ^ field.scale(CODE_A, a1)


def consistent(shares, field=GF256):
    a0, a1, b0, b1 = shares
    return a0 ^ b0 == field.scale(CODE_A, a1) ^ field.scale(CODE_B, b1)


def encode_block(block, draw):
    """Sixteen bytes as four beats, beat k holding share k of every byte."""
    encoded = [encode(byte, draw) for byte in block]
    return [[shares[k] for shares in encoded] for k in range(4)]


def decode_block(beats):
    return [decode(tuple(beats[k][i] for k in range(4))) for i in range(16)]


def block_consistent(beats):
    return all(consistent(tuple(beats[k][i] for k in range(4))) for i in range(16))


def encode_round_keys(key, draw):
    """The 44 key beats of a slot, round r beat k at index 4r + k."""
    beats = []
    for round_key in expand_key(key):
        beats += encode_block(round_key, draw)
    return beats


def beat_to_int(beat):
    return int.from_bytes(bytes(beat), "little")


def int_to_beat(value):
    return list(value.to_bytes(16, "little"))


# masked operations on one set (share0, share1) under its code

def square_sharing(alg, sharing, code, k):
    share0, share1 = sharing
    factor = alg.field.power(code, (1 << k) - 1)
    return (alg.frobenius(share0, k), alg.scale(factor, alg.frobenius(share1, k)))


def refresh(alg, sharing, code, random_byte):
    share0, share1 = sharing
    return (alg.add(share0, alg.scale(code, random_byte)), alg.add(share1, random_byte))


def multiply(alg, f, g, code, random_byte):
    f0, f1 = f
    g0, g1 = g
    partial = {"f0*g0": alg.mul(f0, g0), "f0*g1": alg.mul(f0, g1), "f1*g0": alg.mul(f1, g0), "f1*g1": alg.mul(f1, g1)}
    p00 = alg.add(partial["f0*g0"], alg.scale(code, random_byte))
    p01 = alg.add(partial["f0*g1"], random_byte)
    p10 = partial["f1*g0"]
    p11 = alg.scale(code, partial["f1*g1"])
    t = alg.add(p01, p10)
    return {"p00": p00, "p01": p01, "p10": p10, "p11": p11, "t": t, "z0": p00, "z1": alg.add(t, p11),
            "partial": partial}


def lane_product(alg, f_a, g_a, f_b, g_b, random_a, random_b, refresh_byte, regrouped=False):
    """One issue of the lane on both sets, register by register.

    With regrouped set, b0 is formed as (z0B ^ LB*z1B) ^ LB*z1A, the grouping that the lane must avoid.
    """
    set_a = multiply(alg, f_a, g_a, CODE_A, random_a)
    set_b = multiply(alg, f_b, g_b, CODE_B, random_b)
    stages = {
        "R1": {},
        "R2": {},
        "R3": {},
        "R4": {},
        "logic": {},
    }
    for name, values in (("A", set_a), ("B", set_b)):
        for product, value in values["partial"].items():
            stages["logic"][product + name] = value
        for product in ("p00", "p01", "p10", "p11"):
            stages["R1"][product + name] = values[product]
        stages["R2"]["z0" + name] = values["z0"]
        stages["R2"]["t" + name] = values["t"]
        stages["R2"]["p11" + name] = values["p11"]

    z1_a = alg.add(set_a["t"], set_a["p11"])
    stages["R3"]["z0A"] = set_a["z0"]
    stages["R3"]["z0B"] = set_b["z0"]
    stages["R3"]["z1A"] = z1_a

    if regrouped:
        z1_b = alg.add(set_b["t"], set_b["p11"])
        stages["R3"]["z1B"] = z1_b
        unmasked = alg.add(set_b["z0"], alg.scale(CODE_B, z1_b))
        stages["logic"]["z0B^LB*z1B"] = unmasked
        homogenized_b0 = alg.add(unmasked, alg.scale(CODE_B, z1_a))
    else:
        stages["logic"]["tA^tB"] = alg.add(set_a["t"], set_b["t"])
        stages["logic"]["p11A^p11B"] = alg.add(set_a["p11"], set_b["p11"])
        d = alg.add(z1_a, alg.add(set_b["t"], set_b["p11"]))
        stages["R3"]["d"] = d
        homogenized_b0 = alg.add(set_b["z0"], alg.scale(CODE_B, d))
    stages["logic"]["b0 before refresh"] = homogenized_b0

    stages["R4"]["a0"] = alg.add(set_a["z0"], alg.scale(CODE_A, refresh_byte))
    stages["R4"]["a1"] = alg.add(z1_a, refresh_byte)
    stages["R4"]["b0"] = alg.add(homogenized_b0, alg.scale(CODE_B, refresh_byte))
    stages["R4"]["b1"] = alg.add(z1_a, refresh_byte)
    return stages


# inversion chain: f register and squarings, g register and squarings, destination
# f only ever comes from X or X3 and g from XR or XH, so that a glitch in the operand select
# never shows both shares of one sharing to one partial product
INVERSION_CHAIN = (
    ("X", 1, "XR", 0, "X3"),
    ("X3", 2, "XR", 0, "XH"),
    ("X3", 2, "XH", 4, "XH"),
    ("X", 1, "XH", 0, "XH"),
)

# products 1 and 2 without the operand refresh, the sequence that leaks at first order
UNREFRESHED_CHAIN = (
    ("X", 1, "X", 0, "X3"),
    ("X3", 2, "X3", 0, "XH"),
    ("X3", 2, "XH", 4, "XH"),
    ("X", 1, "XH", 0, "XH"),
)

# P3 and P4 in the order x^240*x^12 and x^252*x^2, which leaks through the operand select
CROSSED_SELECT_CHAIN = (
    ("X", 1, "XR", 0, "X3"),
    ("X3", 2, "XR", 0, "XH"),
    ("XH", 4, "X3", 2, "XH"),
    ("XH", 0, "X", 1, "XH"),
)

CHAIN_EXPONENTS = (3, 15, 252, 254)


def load_chain(alg, x_a, x_b, refresh_byte):
    """Chain registers after a load: X and the refreshed copy XR, for both sets."""
    return {
        "X": {"A": x_a, "B": x_b},
        "XR": {"A": refresh(alg, x_a, CODE_A, refresh_byte), "B": refresh(alg, x_b, CODE_B, refresh_byte)},
    }


def chain_operands(alg, registers, step):
    f_name, f_power, g_name, g_power, _ = step
    operands = {}
    for name, code in (("A", CODE_A), ("B", CODE_B)):
        operands["f" + name] = square_sharing(alg, registers[f_name][name], code, f_power)
        operands["g" + name] = square_sharing(alg, registers[g_name][name], code, g_power)
    return operands


def write_result(alg, registers, step, stages, index, second_refresh=None):
    destination = step[4]
    result = stages["R4"]
    registers[destination] = {"A": (result["a0"], result["a1"]), "B": (result["b0"], result["b1"])}
    if index == 0 and second_refresh is not None:
        registers["XR"] = {
            "A": refresh(alg, registers[destination]["A"], CODE_A, second_refresh),
            "B": refresh(alg, registers[destination]["B"], CODE_B, second_refresh),
        }


def masked_inverse(alg, x_a, x_b, draw, chain=INVERSION_CHAIN, regrouped=False):
    """x^254 on both sets through the four products of the chain."""
    registers = load_chain(alg, x_a, x_b, draw())
    for index, step in enumerate(chain):
        operands = chain_operands(alg, registers, step)
        random_a, random_b, refresh_byte = draw(), draw(), draw()
        stages = lane_product(alg, operands["fA"], operands["gA"], operands["fB"], operands["gB"],
                              random_a, random_b, refresh_byte, regrouped)
        second_refresh = draw() if index == 0 else None
        write_result(alg, registers, step, stages, index, second_refresh)
    return registers["XH"]["A"], registers["XH"]["B"]


# linear layer on shares

def affine_share0(value):
    return affine(value) ^ 0x63


def affine_mask(value, code):
    return GF256.scale(GF256.inverse(code), affine(GF256.scale(code, value)))


def masked_sbox(shares, draw, chain=INVERSION_CHAIN, regrouped=False):
    a0, a1, b0, b1 = shares
    (a0, a1), (b0, b1) = masked_inverse(GF256, (a0, a1), (b0, b1), draw, chain, regrouped)
    return (affine_share0(a0), affine_mask(a1, CODE_A), affine_share0(b0), affine_mask(b1, CODE_B))


def encrypt_masked(block_beats, key_beats, draw, chain=INVERSION_CHAIN, regrouped=False):
    """Masked encryption: four input beats and 44 key beats in, four output beats out."""
    state = [[a ^ b for a, b in zip(block_beats[k], key_beats[k])] for k in range(4)]
    for round_index in range(1, 11):
        for i in range(16):
            shares = masked_sbox(tuple(state[k][i] for k in range(4)), draw, chain, regrouped)
            for k in range(4):
                state[k][i] = shares[k]
        state = [shift_rows(share) for share in state]
        if round_index < 10:
            state = [mix_columns(share) for share in state]
        state = [add_round_key(state[k], key_beats[4 * round_index + k]) for k in range(4)]
    return state
