#!/usr/bin/env python3
"""First-order probing check of the lane's operation sequence, the linear layer and the checker.

A probe is a set of values seen at once: one intermediate, the registered values that feed the
logic of one output (the glitch-extended probe), the old and new value of a chain register, or every
register that the operand select can pick for one partial product. The check fails when the joint
distribution of a probe, over all masks and random bytes, differs between two values of the secrets.

Each value is held as a sum of GF(2)-linear images of atoms, where an atom is a random byte, a power
of a secret or a product of two values. Two exact rules come first. A value that holds a random
byte, with a map onto the value's whole range, and in which that byte occurs nowhere else in the
probe, is uniform and independent of the rest, so it is set aside. A subterm of the form W ^ M*r,
with r found nowhere else and M invertible, is uniform and independent of everything but its own
uses, so it is replaced by a new random byte. What is left is enumerated exhaustively over the
secrets and every random byte that it reads, and its distribution is compared between secrets.

The enumeration runs in GF(2^8) when it takes at most 2^24 points for each secret value. A lane
probe that is larger is run with the same algebra in GF(2^4) (polynomial x^4 + x + 1, codes 2 and
3, the same operation sequence and fused squarings), exhaustively, and the summary counts it under
GF(2^4). Single intermediates are always checked in GF(2^8). The lane probes of the design and of
the two leaking sequences are also enumerated in GF(2^4) without the rules, where that takes at
most 2^28 points, and the verdicts must agree.

The chain state at the issue of a product is re-expressed with a new mask byte for the result of
the previous product, because the output refresh v makes that mask uniform and independent of
everything before it. The check confirms the conditions of that step for every product, and the
value of the result on 4096 random points. Registers that a product has not yet written in the
round hold values of the previous round, modelled as sharings of secrets of their own.

The keystream bytes are modelled as independent uniform bytes taken from registers. The pipeline
registers R1 to R3 are overwritten every cycle by products of other chains, whose values are
independent of this one, so only the chain registers are checked for transitions.
"""

import argparse
import itertools
import sys
import time

import numpy as np

import chirk_model as model
from chirk_model import CODE_A, CODE_B

POINTS_PER_SECRET = 1 << 24
CHUNK_POINTS = 1 << 24
TOTAL_POINTS = {8: 1 << 26, 4: 1 << 28}
RAW_POINTS = 1 << 28
RAW_KEY_BITS = 20


# linear maps as tables of their values

class Algebra:
    """Values over one field, as sums of linear images of atoms, with a constant."""

    def __init__(self, field):
        self.field = field
        self.size = field.size
        self.bits = field.bits
        self.tables = []
        self.table_ids = {}
        self.zero = self.table(tuple([0] * self.size))
        self.identity = self.table(tuple(range(self.size)))
        self.compose_cache = {}
        self.xor_cache = {}
        self.image_cache = {}
        self.expressions = {}
        self.products = {}
        self.fresh_count = 0
        self.numpy_tables = {}
        self.mul_numpy = np.array(field.mul_table, dtype=np.uint8)

    def table(self, values):
        values = tuple(values)
        if values not in self.table_ids:
            self.table_ids[values] = len(self.tables)
            self.tables.append(values)
        return self.table_ids[values]

    def compose(self, outer, inner):
        key = (outer, inner)
        if key not in self.compose_cache:
            outer_values = self.tables[outer]
            self.compose_cache[key] = self.table(outer_values[y] for y in self.tables[inner])
        return self.compose_cache[key]

    def xor(self, first, second):
        key = (min(first, second), max(first, second))
        if key not in self.xor_cache:
            self.xor_cache[key] = self.table(a ^ b for a, b in zip(self.tables[first], self.tables[second]))
        return self.xor_cache[key]

    def image(self, table_ids):
        """Basis of the sum of the images of the maps."""
        key = tuple(sorted(set(table_ids)))
        if key not in self.image_cache:
            basis = []
            for table_id in key:
                values = self.tables[table_id]
                for bit in range(self.bits):
                    vector = values[1 << bit]
                    for element in basis:
                        vector = min(vector, vector ^ element)
                    if vector:
                        basis.append(vector)
            self.image_cache[key] = len(basis)
        return self.image_cache[key]

    def numpy_table(self, table_id):
        if table_id not in self.numpy_tables:
            self.numpy_tables[table_id] = np.array(self.tables[table_id], dtype=np.uint8)
        return self.numpy_tables[table_id]

    # building values

    def make(self, terms, constant):
        terms = {atom: table_id for atom, table_id in terms.items() if table_id != self.zero}
        key = (frozenset(terms.items()), constant)
        expression = self.expressions.get(key)
        if expression is None:
            expression = Expression(self, len(self.expressions), terms, constant)
            self.expressions[key] = expression
        return expression

    def constant(self, value):
        return self.make({}, value)

    def random(self, name):
        return self.make({("random", name): self.identity}, 0)

    def fresh(self):
        self.fresh_count += 1
        return self.random(f"~{self.fresh_count}")

    def secret(self, name, exponent=1):
        return self.make({("secret", name, exponent): self.identity}, 0)

    def add(self, first, second):
        terms = dict(first.terms)
        for atom, table_id in second.terms.items():
            terms[atom] = self.xor(terms[atom], table_id) if atom in terms else table_id
        return self.make(terms, first.constant ^ second.constant)

    def linear(self, table_id, value):
        terms = {atom: self.compose(table_id, inner) for atom, inner in value.terms.items()}
        return self.make(terms, self.tables[table_id][value.constant])

    def scale(self, constant, value):
        return self.linear(self.table(self.field.mul(constant, y) for y in range(self.size)), value)

    def frobenius(self, value, k):
        return self.linear(self.table(self.field.frobenius(y, k) for y in range(self.size)), value)

    def mul(self, first, second):
        if not first.terms:
            return self.scale(first.constant, second)
        if not second.terms:
            return self.scale(second.constant, first)
        atom = ("product", min(first.ident, second.ident), max(first.ident, second.ident))
        self.products[atom] = (first, second)
        return self.make({atom: self.identity}, 0)

    def bit(self, value, index):
        return self.linear(self.table(y & (1 << index) for y in range(self.size)), value)


class Expression:
    __slots__ = ("algebra", "ident", "terms", "constant", "randoms", "secrets")

    def __init__(self, algebra, ident, terms, constant):
        self.algebra = algebra
        self.ident = ident
        self.terms = terms
        self.constant = constant
        randoms = set()
        secrets = set()
        for atom in terms:
            if atom[0] == "random":
                randoms.add(atom[1])
            elif atom[0] == "secret":
                secrets.add(atom[1])
            else:
                first, second = algebra.products[atom]
                randoms |= first.randoms | second.randoms
                secrets |= first.secrets | second.secrets
        self.randoms = frozenset(randoms)
        self.secrets = frozenset(secrets)

    def operands(self):
        for atom in self.terms:
            if atom[0] == "product":
                yield from self.algebra.products[atom]


# the two exact rules

def nodes_of(members):
    seen = {}
    stack = list(members)
    while stack:
        node = stack.pop()
        if node.ident in seen:
            continue
        seen[node.ident] = node
        stack.extend(node.operands())
    return seen.values()


def set_aside_uniform(algebra, members):
    for index, member in enumerate(members):
        for atom, table_id in member.terms.items():
            if atom[0] != "random":
                continue
            name = atom[1]
            if any(name in other.randoms for other in members[:index] + members[index + 1:]):
                continue
            if any(name in operand.randoms for operand in member.operands()):
                continue
            if algebra.image([table_id]) == algebra.image(member.terms.values()):
                return members[:index] + members[index + 1:]
    return None


def substitute(algebra, value, target, replacement, memo):
    if value.ident == target.ident:
        return replacement
    if value.ident in memo:
        return memo[value.ident]
    result = algebra.constant(value.constant)
    for atom, table_id in value.terms.items():
        if atom[0] == "product":
            first, second = algebra.products[atom]
            part = algebra.mul(substitute(algebra, first, target, replacement, memo),
                               substitute(algebra, second, target, replacement, memo))
        else:
            part = algebra.make({atom: algebra.identity}, 0)
        result = algebra.add(result, algebra.linear(table_id, part))
    memo[value.ident] = result
    return result


def resample_subterm(algebra, members):
    holders = {}
    for node in nodes_of(members):
        for atom in node.terms:
            if atom[0] == "random":
                holders.setdefault(atom[1], []).append(node)
    for name, nodes in sorted(holders.items()):
        if len(nodes) != 1:
            continue
        node = nodes[0]
        if len(node.terms) == 1 and node.constant == 0 and node.terms[("random", name)] == algebra.identity:
            continue
        if any(name in operand.randoms for operand in node.operands()):
            continue
        if algebra.image([node.terms[("random", name)]]) != algebra.bits:
            continue
        replacement = algebra.fresh()
        memo = {}
        return [substitute(algebra, member, node, replacement, memo) for member in members]
    return None


def simplify(algebra, members):
    members = list(members)
    while members:
        reduced = set_aside_uniform(algebra, members)
        if reduced is None:
            reduced = resample_subterm(algebra, members)
        if reduced is None:
            break
        members = reduced
    return members


# exhaustive enumeration

class Evaluator:
    def __init__(self, algebra, secret_arrays, random_names, shape):
        self.algebra = algebra
        self.arrays = dict(secret_arrays)
        self.shape = shape
        size = algebra.size
        for axis, name in enumerate(random_names):
            view = [1] * len(shape)
            view[axis + 1] = size
            self.arrays[name] = np.arange(size, dtype=np.uint8).reshape(view)
        self.cache = {}
        self.powers = {}

    def power_table(self, exponent):
        if exponent not in self.powers:
            field = self.algebra.field
            self.powers[exponent] = np.array([field.power(y, exponent) for y in range(field.size)], dtype=np.uint8)
        return self.powers[exponent]

    def atom(self, atom):
        if atom[0] == "random":
            return self.arrays[atom[1]]
        if atom[0] == "secret":
            return self.power_table(atom[2])[self.arrays[atom[1]]]
        first, second = self.algebra.products[atom]
        return self.algebra.mul_numpy[self.value(first), self.value(second)]

    def value(self, expression):
        if expression.ident not in self.cache:
            result = np.uint8(expression.constant)
            for atom, table_id in expression.terms.items():
                result = result ^ self.algebra.numpy_table(table_id)[self.atom(atom)]
            self.cache[expression.ident] = result
        return self.cache[expression.ident]


def enumerate_members(algebra, members, budget_total):
    """Exhaustive comparison of the joint distribution between every pair of secret values."""
    secrets = sorted(set().union(*(member.secrets for member in members)))
    randoms = sorted(set().union(*(member.randoms for member in members)))
    size = algebra.size
    per_secret = size ** len(randoms)
    secret_count = size ** len(secrets)
    if not secrets:
        return "pass", "no secret left", 0
    if per_secret > POINTS_PER_SECRET:
        return "undecided", f"{len(randoms)} random bytes", 0
    key_bits = algebra.bits * len(members)
    key_type = np.uint32 if key_bits <= 32 else np.uint64
    rows_per_chunk = max(1, CHUNK_POINTS // per_secret)
    reference = None
    points = 0
    # two secret values first, so that a dependence is found at the cost of two rows
    starts = [0, 2] + list(range(2, secret_count, rows_per_chunk))[1:] if secret_count > 2 else [0]
    ends = starts[1:] + [secret_count]
    use_counts = max(end - start for start, end in zip(starts, ends)) << key_bits <= 1 << 26
    for start, end in zip(starts, ends):
        if points >= budget_total:
            return "undecided", f"{points} points without a difference", points
        rows = np.arange(start, end)
        shape = (len(rows),) + (size,) * len(randoms)
        secret_arrays = {}
        remainder = rows
        for name in reversed(secrets):
            view = [1] * len(shape)
            view[0] = len(rows)
            secret_arrays[name] = (remainder % size).astype(np.uint8).reshape(view)
            remainder = remainder // size
        evaluator = Evaluator(algebra, secret_arrays, randoms, shape)
        key = np.zeros(shape, dtype=key_type)
        for position, member in enumerate(members):
            key |= np.broadcast_to(evaluator.value(member), shape).astype(key_type) << key_type(algebra.bits * position)
        key = key.reshape(len(rows), per_secret)
        if use_counts:
            offsets = (np.arange(len(rows), dtype=np.int64) << key_bits)[:, None]
            key = np.bincount((key + offsets).ravel(), minlength=len(rows) << key_bits).reshape(len(rows), -1)
        else:
            key = np.sort(key, axis=1)
        points += per_secret * len(rows)
        if reference is None:
            reference = key[0]
        differing = np.nonzero(np.any(key != reference, axis=1))[0]
        if differing.size:
            row = int(rows[differing[0]])
            assignment = {}
            for name in reversed(secrets):
                assignment[name] = row % size
                row //= size
            shown = ", ".join(f"{name}={value:#x}" for name, value in sorted(assignment.items()))
            return "fail", f"differs at {shown}", points
    return "pass", f"{secret_count} secret values x {per_secret} points", points


def check_probe(algebra, members, raw=False):
    members = list(members)
    if not raw:
        members = simplify(algebra, members)
        if not members:
            return "pass", "uniform", 0
    return enumerate_members(algebra, members, TOTAL_POINTS[algebra.bits])


# probes of the lane

class Probe:
    def __init__(self, group, name, members):
        self.group = group
        self.name = name
        self.members = tuple(members)


def sharing(algebra, secret, mask, code):
    return (algebra.add(secret, algebra.scale(code, mask)), mask)


def load_masks(algebra, case):
    """Mask shares (a1, b1) of a loaded byte."""
    if case == "independent":
        return algebra.random("a1"), algebra.random("b1")
    if case == "equal":
        mask = algebra.random("a1")
        return mask, mask
    # rounds 2 to 10: uniform over the subspace that one row of MixColumns gives, spanned from two bytes
    basis = load_mask_basis(int(case[-1]))
    low = algebra.random("p")
    high = algebra.random("q")

    def span(vectors, shift):
        values = []
        for y in range(256):
            total = 0
            for bit, vector in enumerate(vectors):
                if y >> bit & 1:
                    total ^= vector
            values.append(total >> shift & 0xFF)
        return algebra.table(values)

    mask_a = algebra.add(algebra.linear(span(basis[:8], 0), low), algebra.linear(span(basis[8:], 0), high))
    mask_b = algebra.add(algebra.linear(span(basis[:8], 8), low), algebra.linear(span(basis[8:], 8), high))
    return mask_a, mask_b


def old_register(algebra, name):
    secret = algebra.secret(f"{name}_old")
    mask = algebra.random(f"m{name}_old")
    return {"A": sharing(algebra, secret, mask, CODE_A), "B": sharing(algebra, secret, mask, CODE_B)}


def lane_probes(algebra, chain=model.INVERSION_CHAIN, regrouped=False, masks="independent"):
    """Probes of one chain through its load and four products, and the facts of each re-expression."""
    probes = []
    facts = []
    secret = algebra.secret("x")
    mask_a, mask_b = load_masks(algebra, masks)
    x_a = sharing(algebra, secret, mask_a, CODE_A)
    x_b = sharing(algebra, secret, mask_b, CODE_B)
    load_refresh = algebra.random("u")

    old = {name: old_register(algebra, name) for name in ("X", "XR", "X3", "XH")}
    registers = dict(old)
    registers.update(model.load_chain(algebra, x_a, x_b, load_refresh))
    f_sources = sorted({step[0] for step in chain})
    g_sources = sorted({step[2] for step in chain})

    def add(group, name, members):
        probes.append(Probe(group, name, members))

    def chain_values(label, names):
        for name in names:
            for half in ("A", "B"):
                for share in (0, 1):
                    add("values", f"{label} {name}{half}{share}", [registers[name][half][share]])

    def transitions(label, before, names):
        for name in names:
            for half in ("A", "B"):
                for share in (0, 1):
                    add("transitions", f"{label} {name}{half}{share} old/new",
                        [before[name][half][share], registers[name][half][share]])

    chain_values("load", ("X", "XR"))
    for half in ("A", "B"):
        add("cones", f"load XR{half}0 {{x{half}0, u}}", [registers["X"][half][0], load_refresh])
        add("cones", f"load XR{half}1 {{x{half}1, u}}", [registers["X"][half][1], load_refresh])
    transitions("load", old, ("X", "XR"))

    for index, step in enumerate(chain):
        label = f"P{index + 1}"
        f_name, _, g_name, _, destination = step
        operands = model.chain_operands(algebra, registers, step)
        random_a = algebra.random(f"rA{index + 1}")
        random_b = algebra.random(f"rB{index + 1}")
        refresh_byte = algebra.random(f"v{index + 1}")
        stages = model.lane_product(algebra, operands["fA"], operands["gA"], operands["fB"], operands["gB"],
                                    random_a, random_b, refresh_byte, regrouped)

        # single intermediates
        for half in ("A", "B"):
            for operand in ("f", "g"):
                for share in (0, 1):
                    add("values", f"{label} operand {operand}{half}{share}", [operands[operand + half][share]])
        for stage in ("logic", "R1", "R2", "R3", "R4"):
            for name, value in stages[stage].items():
                add("values", f"{label} {stage} {name}", [value])

        # glitch-extended probes, one for each output of each stage
        for half, random_byte in (("A", random_a), ("B", random_b)):
            f_register = registers[f_name][half]
            g_register = registers[g_name][half]
            add("cones", f"{label} R1 p00{half} {{f{half}0, g{half}0, r{half}}}",
                [f_register[0], g_register[0], random_byte])
            add("cones", f"{label} R1 p01{half} {{f{half}0, g{half}1, r{half}}}",
                [f_register[0], g_register[1], random_byte])
            add("cones", f"{label} R1 p10{half} {{f{half}1, g{half}0}}", [f_register[1], g_register[0]])
            add("cones", f"{label} R1 p11{half} {{f{half}1, g{half}1}}", [f_register[1], g_register[1]])
            r1 = stages["R1"]
            add("cones", f"{label} R2 t{half} {{p01{half}, p10{half}}}", [r1["p01" + half], r1["p10" + half]])
        r2 = stages["R2"]
        r3 = stages["R3"]
        add("cones", f"{label} R3 z1A {{tA, p11A}}", [r2["tA"], r2["p11A"]])
        if regrouped:
            add("cones", f"{label} R3 z1B {{tB, p11B}}", [r2["tB"], r2["p11B"]])
            add("cones", f"{label} R4 b0 {{z0B, z1B, z1A, v}}", [r3["z0B"], r3["z1B"], r3["z1A"], refresh_byte])
        else:
            add("cones", f"{label} R3 d {{tA, p11A, tB, p11B}}", [r2["tA"], r2["p11A"], r2["tB"], r2["p11B"]])
            add("cones", f"{label} R4 b0 {{z0B, d, v}}", [r3["z0B"], r3["d"], refresh_byte])
        add("cones", f"{label} R4 a0 {{z0A, v}}", [r3["z0A"], refresh_byte])
        add("cones", f"{label} R4 a1 b1 {{z1A, v}}", [r3["z1A"], refresh_byte])

        # glitches through the operand select reach every register that the select can pick
        for half, random_byte in (("A", random_a), ("B", random_b)):
            f0 = [registers[name][half][0] for name in f_sources]
            f1 = [registers[name][half][1] for name in f_sources]
            g0 = [registers[name][half][0] for name in g_sources]
            g1 = [registers[name][half][1] for name in g_sources]
            f_list = ", ".join(f"{name}{half}" for name in f_sources)
            g_list = ", ".join(f"{name}{half}" for name in g_sources)
            add("select", f"{label} R1 p00{half} select {{{f_list} share 0, {g_list} share 0, r}}",
                f0 + g0 + [random_byte])
            add("select", f"{label} R1 p01{half} select {{{f_list} share 0, {g_list} share 1, r}}",
                f0 + g1 + [random_byte])
            add("select", f"{label} R1 p10{half} select {{{f_list} share 1, {g_list} share 0}}", f1 + g0)
            add("select", f"{label} R1 p11{half} select {{{f_list} share 1, {g_list} share 1}}", f1 + g1)

        before = {name: dict(value) for name, value in registers.items()}
        result = stages["R4"]
        written = [destination]
        second_refresh = None
        if index == 0:
            second_refresh = algebra.random("w")
            written.append("XR")
            for half, code in (("A", CODE_A), ("B", CODE_B)):
                share0 = result["a0"] if half == "A" else result["b0"]
                share1 = result["a1"] if half == "A" else result["b1"]
                refreshed = model.refresh(algebra, (share0, share1), code, second_refresh)
                add("values", f"{label} R4 XR{half}0", [refreshed[0]])
                add("values", f"{label} R4 XR{half}1", [refreshed[1]])
            add("cones", f"{label} R4 XRA0 {{z0A, v, w}}", [r3["z0A"], refresh_byte, second_refresh])
            add("cones", f"{label} R4 XRA1 XRB1 {{z1A, v, w}}", [r3["z1A"], refresh_byte, second_refresh])
            if regrouped:
                add("cones", f"{label} R4 XRB0 {{z0B, z1B, z1A, v, w}}",
                    [r3["z0B"], r3["z1B"], r3["z1A"], refresh_byte, second_refresh])
            else:
                add("cones", f"{label} R4 XRB0 {{z0B, d, v, w}}", [r3["z0B"], r3["d"], refresh_byte, second_refresh])

        # re-express the result with a new mask byte; the check below confirms that this is exact
        facts.append((label, result, refresh_byte, model.CHAIN_EXPONENTS[index]))
        new_mask = algebra.random(f"mask{index + 1}")
        power = algebra.secret("x", model.CHAIN_EXPONENTS[index])
        registers[destination] = {"A": sharing(algebra, power, new_mask, CODE_A),
                                  "B": sharing(algebra, power, new_mask, CODE_B)}
        if second_refresh is not None:
            registers["XR"] = {
                "A": model.refresh(algebra, registers[destination]["A"], CODE_A, second_refresh),
                "B": model.refresh(algebra, registers[destination]["B"], CODE_B, second_refresh),
            }
        transitions(label, before, written)
    return probes, facts


def check_re_expression(algebra, facts, seed=7, count=4096):
    """Every product's result is a correct sharing with a1 = b1 = W ^ v, v fresh, so its mask is new and uniform."""
    problems = []
    generator = np.random.default_rng(seed)
    for label, result, refresh_byte, exponent in facts:
        name = next(iter(refresh_byte.randoms))
        mask = result["a1"]
        if result["b1"].ident != mask.ident:
            problems.append(f"{label}: a1 and b1 differ")
        if mask.terms.get(("random", name)) != algebra.identity:
            problems.append(f"{label}: v is not added to the mask share")
        if any(name in operand.randoms for operand in mask.operands()):
            problems.append(f"{label}: v occurs inside a product")
        values = [algebra.add(result["a0"], algebra.scale(CODE_A, result["a1"])),
                  algebra.add(result["b0"], algebra.scale(CODE_B, result["b1"]))]
        names = sorted(set().union(*(value.randoms | value.secrets for value in values)))
        arrays = {name: generator.integers(0, algebra.size, count, dtype=np.uint8) for name in names}
        evaluator = Evaluator(algebra, {}, [], (count,))
        evaluator.arrays.update(arrays)
        expected = np.array([algebra.field.power(int(y), exponent) for y in arrays["x"]], dtype=np.uint8)
        for value in values:
            if not np.array_equal(np.broadcast_to(evaluator.value(value), (count,)), expected):
                problems.append(f"{label}: result is not x^{exponent}")
    return problems


# probes of the linear layer, the checker and the output port

def linear_layer_probes(algebra):
    probes = []
    share0_map = algebra.table(model.affine(y) for y in range(256))
    mask_maps = {code: algebra.table(model.affine_mask(y, code) for y in range(256)) for code in (CODE_A, CODE_B)}
    key_draw = model.ByteSource(3)

    # S-box results of one column, homogenized, then the affine map on every share
    columns = {share: [] for share in range(4)}
    for index in range(4):
        value = algebra.secret(f"s{index}")
        mask = algebra.random(f"m{index}")
        for half, code, first in (("A", CODE_A, 0), ("B", CODE_B, 2)):
            share0, share1 = sharing(algebra, value, mask, code)
            mapped0 = algebra.add(algebra.linear(share0_map, share0), algebra.constant(0x63))
            mapped1 = algebra.linear(mask_maps[code], share1)
            columns[first].append(mapped0)
            columns[first + 1].append(mapped1)
            probes.append(Probe("values", f"affine byte {index} {half}0", [mapped0]))
            probes.append(Probe("values", f"affine byte {index} {half}1", [mapped1]))

    # MixColumns and key addition on each share alone, every partial sum of every row
    for share in range(4):
        inputs = columns[share]
        probes.append(Probe("cones", f"column share {share}", inputs))
        for row in range(4):
            coefficients = [model.mix_column([1 if i == j else 0 for i in range(4)])[row] for j in range(4)]
            terms = [algebra.scale(coefficient, inputs[j]) for j, coefficient in enumerate(coefficients)]
            for size in range(1, 5):
                for subset in itertools.combinations(range(4), size):
                    partial = algebra.constant(0)
                    for j in subset:
                        partial = algebra.add(partial, terms[j])
                    probes.append(Probe("values", f"MixColumns share {share} row {row} terms {subset}", [partial]))
            row_sum = algebra.constant(0)
            for term in terms:
                row_sum = algebra.add(row_sum, term)
            keyed = algebra.add(row_sum, algebra.constant(key_draw()))
            probes.append(Probe("values", f"key addition share {share} row {row}", [keyed]))
    return probes


def output_byte(algebra):
    """One result byte in the output buffer: round 10 has no MixColumns, so both mask shares come from one mask."""
    value = algebra.secret("y")
    mask = algebra.random("m")
    key_draw = model.ByteSource(4)
    key = [algebra.constant(key_draw()) for _ in range(4)]
    share0_map = algebra.table(model.affine(y) for y in range(256))
    shares = []
    for code, first in ((CODE_A, 0), (CODE_B, 2)):
        share0, share1 = sharing(algebra, value, mask, code)
        mask_map = algebra.table(model.affine_mask(y, code) for y in range(256))
        shares.append(algebra.add(algebra.add(algebra.linear(share0_map, share0), algebra.constant(0x63)), key[first]))
        shares.append(algebra.add(algebra.linear(mask_map, share1), key[first + 1]))
    return shares


def checker_probes(algebra):
    probes = []
    a0, a1, b0, b1 = output_byte(algebra)
    for name, value in (("a0", a0), ("a1", a1), ("b0", b0), ("b1", b1)):
        probes.append(Probe("values", f"output buffer {name}", [value]))
    side_shares0 = algebra.add(a0, b0)
    side_codes = algebra.add(algebra.scale(CODE_A, a1), algebra.scale(CODE_B, b1))
    probes.append(Probe("values", "checker side a0 ^ b0", [side_shares0]))
    probes.append(Probe("values", "checker side LA*a1 ^ LB*b1", [side_codes]))
    probes.append(Probe("values", "checker LA*a1", [algebra.scale(CODE_A, a1)]))
    probes.append(Probe("values", "checker LB*b1", [algebra.scale(CODE_B, b1)]))
    for bit in range(8):
        probes.append(Probe("cones", f"checker side a0 ^ b0 bit {bit} {{a0[{bit}], b0[{bit}]}}",
                            [algebra.bit(a0, bit), algebra.bit(b0, bit)]))
    probes.append(Probe("cones", "checker side LA*a1 ^ LB*b1 {a1, b1}", [a1, b1]))
    probes.append(Probe("cones", "checker compare {side a0 ^ b0, side LA*a1 ^ LB*b1}", [side_shares0, side_codes]))

    # output port: the beat select and the transitions of the data register between beats
    shares = (a0, a1, b0, b1)
    for bit in range(8):
        probes.append(Probe("port", f"output beat select bit {bit}", [algebra.bit(share, bit) for share in shares]))
        for beat in range(3):
            probes.append(Probe("port", f"output beat {beat} to {beat + 1} bit {bit}",
                                [algebra.bit(shares[beat], bit), algebra.bit(shares[beat + 1], bit)]))
        probes.append(Probe("port", f"output beat 1 to 2 distance bit {bit}",
                            [algebra.bit(algebra.add(a1, b0), bit)]))
    return probes


def load_mask_basis(row):
    """Basis of the (a1 | b1 << 8) values that one row of MixColumns gives from the four masks of a column."""
    field = model.GF256
    basis = []
    reduced = []
    for index in range(4):
        coefficient = model.mix_column([1 if i == index else 0 for i in range(4)])[row]
        for bit in range(8):
            vector = field.scale(coefficient, model.affine_mask(1 << bit, CODE_A))
            vector |= field.scale(coefficient, model.affine_mask(1 << bit, CODE_B)) << 8
            remainder = vector
            for element in reduced:
                remainder = min(remainder, remainder ^ element)
            if remainder:
                reduced.append(remainder)
                basis.append(vector)
    return basis


# running

LANE_GROUPS = ("values", "cones", "transitions", "select")
MASK_CASES = ("independent", "equal", "mixed0", "mixed1", "mixed2", "mixed3")


class Result:
    def __init__(self, probe, field_bits, status, detail):
        self.probe = probe
        self.field_bits = field_bits
        self.status = status
        self.detail = detail


def run_lane(chain, regrouped, masks, groups=LANE_GROUPS, small_fallback=True, verbose=False):
    large = Algebra(model.GF256)
    probes, facts = lane_probes(large, chain, regrouped, masks)
    problems = check_re_expression(large, facts)
    small_probes = None
    results = []
    for index, probe in enumerate(probes):
        if probe.group not in groups:
            continue
        status, detail, _ = check_probe(large, probe.members)
        bits = 8
        if status == "undecided" and probe.group != "values" and small_fallback and masks in ("independent", "equal"):
            if small_probes is None:
                small = Algebra(model.Field(4, 0x13))
                small_probes, small_facts = lane_probes(small, chain, regrouped, masks)
                problems += check_re_expression(small, small_facts)
            status, detail, _ = check_probe(small, small_probes[index].members)
            bits = 4
        results.append(Result(probe, bits, status, detail))
        if verbose:
            print(f"  {status:9s} GF(2^{bits}) {probe.group:11s} {probe.name}: {detail}")
    return results, problems


def run_raw_small(chain, regrouped, masks):
    """The lane probes in GF(2^4), enumerated without the two rules, against the result with them."""
    small = Algebra(model.Field(4, 0x13))
    probes, _ = lane_probes(small, chain, regrouped, masks)
    verdicts = {"pass": 0, "fail": 0}
    skipped = 0
    disagreements = []
    for probe in probes:
        names = set().union(*(member.randoms | member.secrets for member in probe.members))
        if small.size ** len(names) > RAW_POINTS or small.bits * len(probe.members) > RAW_KEY_BITS:
            skipped += 1
            continue
        raw_status, _, _ = check_probe(small, probe.members, raw=True)
        ruled_status, _, _ = check_probe(small, probe.members)
        verdicts[raw_status] = verdicts.get(raw_status, 0) + 1
        if raw_status != ruled_status:
            disagreements.append(f"{probe.name}: {ruled_status} with the rules, {raw_status} without")
    return verdicts, skipped, disagreements


def run_fixed(probes, algebra, verbose=False):
    results = []
    for probe in probes:
        status, detail, _ = check_probe(algebra, probe.members)
        results.append(Result(probe, 8, status, detail))
        if verbose:
            print(f"  {status:9s} GF(2^8) {probe.group:11s} {probe.name}: {detail}")
    return results


def summarize(label, results, groups):
    selected = [result for result in results if result.probe.group in groups]
    failed = [result for result in selected if result.status != "pass"]
    fields = sorted({result.field_bits for result in selected}, reverse=True)
    field_counts = ", ".join(
        f"{sum(1 for result in selected if result.field_bits == bits)} in GF(2^{bits})" for bits in fields)
    line = f"{label}: {len(selected)} probes ({field_counts}), {len(failed)} depend on the secret or are undecided"
    return selected, failed, line


def main():
    parser = argparse.ArgumentParser(description="First-order probing check of the lane, linear layer and checker.")
    parser.add_argument("--sequence", choices=("design", "unrefreshed", "regrouped", "crossed"), default=None,
                        help="check one sequence alone and exit 1 when it leaks")
    parser.add_argument("--verbose", action="store_true", help="print every probe")
    arguments = parser.parse_args()
    sequences = {
        "design": (model.INVERSION_CHAIN, False),
        "unrefreshed": (model.UNREFRESHED_CHAIN, False),
        "regrouped": (model.INVERSION_CHAIN, True),
        "crossed": (model.CROSSED_SELECT_CHAIN, False),
    }
    started = time.time()
    failures = 0

    if arguments.sequence:
        chain, regrouped = sequences[arguments.sequence]
        results, problems = run_lane(chain, regrouped, "independent", verbose=arguments.verbose)
        for groups, label in ((("values",), "values"), (("cones",), "stage cones"), (("select",), "operand select"),
                              (("transitions",), "register transitions")):
            _, failed, line = summarize(f"{arguments.sequence} {label}", results, groups)
            print(("PASS  " if not failed else "FAIL  ") + line)
            for result in failed[:12]:
                print(f"      {result.probe.name}: {result.detail} (GF(2^{result.field_bits}))")
            failures += bool(failed)
        failures += len(problems)
        print(f"time {time.time() - started:.1f} s")
        return 1 if failures else 0

    def report(ok, line, details=()):
        nonlocal failures
        print(("PASS  " if ok else "FAIL  ") + line)
        for detail in details:
            print("      " + detail)
        if not ok:
            failures += 1

    # the design's sequence under every kind of load masks
    for masks in MASK_CASES:
        results, problems = run_lane(model.INVERSION_CHAIN, False, masks, ("values", "cones", "transitions"),
                                     verbose=arguments.verbose)
        report(not problems, f"lane re-expression, {masks} load masks: {len(problems)} problems", problems)
        for group, label in (("values", "lane values"), ("cones", "lane stage cones"),
                             ("transitions", "lane register transitions")):
            _, failed, line = summarize(f"{label}, {masks} load masks", results, (group,))
            report(not failed, line, [f"{result.probe.name}: {result.detail} (GF(2^{result.field_bits}))"
                                      for result in failed[:8]])

    # glitches through the operand select
    for chain, order, cases in ((model.INVERSION_CHAIN, "design", MASK_CASES),):
        for masks in cases:
            results, _ = run_lane(chain, False, masks, ("select",), verbose=arguments.verbose)
            _, failed, line = summarize(f"lane operand select, {order} operand order, {masks} load masks",
                                        results, ("select",))
            report(not failed, line, [f"{result.probe.name}: {result.detail} (GF(2^{result.field_bits}))"
                                      for result in failed[:4]])

    for row in range(4):
        rank = len(load_mask_basis(row))
        print(f"NOTE  load masks (a1, b1) after MixColumns row {row}: GF(2) rank {rank} of 16, modelled as mixed{row}")

    for sequence in ("design", "unrefreshed", "regrouped"):
        chain, regrouped = sequences[sequence]
        verdicts, skipped, disagreements = run_raw_small(chain, regrouped, "independent")
        report(not disagreements, f"rules against plain enumeration, {sequence} sequence in GF(2^4): "
               f"{verdicts['pass']} pass and {verdicts['fail']} fail in both, {len(disagreements)} disagree, "
               f"{skipped} too large to enumerate plainly", disagreements)

    large = Algebra(model.GF256)
    results = run_fixed(linear_layer_probes(large), large, arguments.verbose)
    for groups, label in ((("values",), "linear layer values"), (("cones",), "linear layer cones")):
        _, failed, line = summarize(label, results, groups)
        report(not failed, line, [f"{result.probe.name}: {result.detail}" for result in failed[:8]])

    results = run_fixed(checker_probes(large), large, arguments.verbose)
    for groups, label in ((("values",), "checker values"), (("cones",), "checker cones"),
                          (("port",), "output port bits")):
        _, failed, line = summarize(label, results, groups)
        report(not failed, line, [f"{result.probe.name}: {result.detail}" for result in failed[:8]])
    a0, _, b0, _ = output_byte(large)
    status, detail, _ = check_probe(large, [a0, b0])
    consequence = ", so the side must be formed bit by bit" if status == "fail" else ""
    print(f"NOTE  checker side a0 ^ b0 as one byte-wide cone {{a0, b0}}: {status} ({detail}){consequence}")

    # the two sequences that must fail
    for sequence, label in (("unrefreshed", "products 1 and 2 without the operand refresh"),
                            ("regrouped", "homogenization regrouped as (z0B ^ LB*z1B) ^ LB*z1A")):
        chain, regrouped = sequences[sequence]
        results, _ = run_lane(chain, regrouped, "independent", ("values", "cones", "transitions"))
        leaks = [result for result in results if result.status == "fail"]
        values = [result for result in leaks if result.probe.group == "values"]
        report(bool(values), f"{label}: fails as it must, {len(values)} single intermediates and "
               f"{len(leaks) - len(values)} other probes depend on the secret",
               [f"{result.probe.name}: {result.detail} (GF(2^{result.field_bits}))" for result in leaks[:6]])

    print(f"time {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
