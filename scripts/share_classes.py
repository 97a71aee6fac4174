#!/usr/bin/env python3
"""Share class of each flip-flop, from the name and bit of its RTL register.

A byte is held as set A (a0, a1) and set B (b0, b1). The classes a0, a1, b0 and b1 name the share
that a register bit always holds. The check sides of the output buffer each combine one share of
both sets and have a class each. A register that holds different shares in different cycles, such
as a key store word or the output data register, has a class of its own, starting with "word:".
Registers that hold no share are in class none.

The scan multiplexer of a flip-flop sees its neighbour's output, which is the share class of the
neighbour, and the D cone of the flip-flop. A scan link from a neighbour to a flip-flop is allowed
when either of them is of class none or both are of one class, and otherwise joins two shares where
the two classes name different shares (each word register names its own). Two rules are added:

* The round key registers of the state (group key, as in a1/key) never follow a register of their
  own class. Their D is the key store word, which takes both shares of a round key in turn, while
  another key register of the same class can hold the other share of that round key.
* A flip-flop whose D cone holds more than one class (a mixed cone, given as a set of shares in the
  table) must not follow a neighbour of another class if that neighbour's shares and the cone
  together hold two shares of one set (a0 with a1, or b0 with b1). Such registers have a group of
  their own after the share (as in a1/p01.3), so their neighbour is class none or their group. This
  holds for a flip-flop of class none with a mixed cone too (none/compare).
  A word class counts as every share that the word can carry.

Where the cone of a group holds both shares of one set already, the table gives the reason, and a
neighbour of another class is never allowed.
"""

import argparse
import re
import sys
from pathlib import Path

NONE = "none"
WORD = "word:"
KEY = "key"
SHARES = ("a0", "a1", "b0", "b1")
SET_A = ("a0", "a1")
SET_B = ("b0", "b1")
SUFFIX = re.compile(r"\$_\w+$")
BIT = re.compile(r"(.*)\[(\d+)\]$")

# shares that each word register can carry
WORD_SHARES = {
    "write_key": SHARES,
    "access_data": SHARES,
    "bank_word": SHARES,
    "rd_data_a": SET_A,
    "rd_data_b": SET_B,
    "k0_data_a": SET_A,
    "k0_data_b": SET_B,
    "dout_data": SHARES,
}

def set_share(set_name, share):
    return f"{set_name}{share}"


def state_set(match):
    return "ab"[int(match["set"])]


def lane(match):
    return int(match["lane"])


def chain_share(match, bit):
    """Set B chain words: share 0 takes z0B ^ LB*d, share 1 takes z1A plus the refresh.

    The cone of share 0 holds b0 (z0B) and d = z1A ^ z1B (class b1), both of one value by design,
    and stays masked by z1A. Each of these registers in each lane is its own group."""
    name, share = match["name"], bit % 16 // 8
    if share == 0:
        return f"b0/{name}.{lane(match)}", ("b0", "b1", "a1")
    return "b1", ("a1", "b1")


def product(match, bit):
    letter = match["set"]
    return f"{letter}1/{match['term']}.{lane(match)}", (f"{letter}0", f"{letter}1")


LANE = r"u_lane\[(?P<lane>\d+)\]\.u_lane\."

# Each row is a register pattern (fullmatch, after the bit index is taken off), the width of the
# register, its class, and the shares of its D cone where that cone is mixed. The class is a name
# or a function of the pattern's match and the bit, which may also return the cone.
RULES = [
    # lanes: chain registers are {share 1, share 0} in each 16-bit chain word
    (LANE + r"(x|xr|x3|xh)_a", 64, lambda match, bit: set_share("a", bit % 16 // 8)),
    (LANE + r"x_b", 64, lambda match, bit: set_share("b", bit % 16 // 8)),
    (LANE + r"(?P<name>xr|x3|xh)_b", 64, chain_share),
    (LANE + r"r1_p00_(?P<set>[ab])", 8, lambda match, bit: set_share(match["set"], 0)),
    (LANE + r"r2_z0_(?P<set>[ab])", 8, lambda match, bit: set_share(match["set"], 0)),
    (LANE + r"r3_z0_(?P<set>[ab])", 8, lambda match, bit: set_share(match["set"], 0)),
    # p01, p10 and p11 are the terms of z1 = p01 ^ p10 ^ p11. The cone of p01 holds share 0 of x
    # and share 1 of y (p10 the other way round), so two shares of one set of two different values.
    (LANE + r"r1_(?P<term>p01|p10)_(?P<set>[ab])", 8, product),
    (LANE + r"r1_p11_(?P<set>[ab])", 8, lambda match, bit: set_share(match["set"], 1)),
    (LANE + r"r2_(t|p11)_(?P<set>[ab])", 8, lambda match, bit: set_share(match["set"], 1)),
    (LANE + r"r3_z1_a", 8, "a1"),
    # d = z1B ^ z1A is made of share 1 terms of both sets only, and joins z0B after it
    (LANE + r"r3_d_b", 8, "b1", ("a1", "b1")),
    (LANE + r"(tag_[ab]|mismatch)", None, NONE),
    (LANE + r"u_keystream\.(state_q|keystream|count_q|seeded)", None, NONE),

    # state: bits 127 to 0 are share 0 of the set, 255 to 128 share 1
    (r"u_state\.u_set\[(?P<set>[01])\]\.u_slot\[[01]\]\.state_q", 256,
     lambda match, bit: set_share(state_set(match), bit // 128)),
    # round key words 0 and 1 of a set are its share 0, words 2 and 3 its share 1
    (r"u_state\.u_set\[(?P<set>[01])\]\.u_slot\[[01]\]\.u_word\[(?P<word>[0-3])\]\.key_q", 64,
     lambda match, bit: set_share(state_set(match), int(match["word"]) // 2) + "/" + KEY),

    # input buffer: beat k, bits 128k+127 to 128k, is share k. Its cone also holds the key store
    # word k0_data of the same set, which carries either key share, so the data share and the
    # other key share by design.
    (r"u_din\.beat_data", 512,
     lambda match, bit: (SHARES[bit // 128] + "/beat", (SHARES[bit // 128],) + (SET_A if bit < 256 else SET_B))),
    (r"u_din\.(?!beat_data$)\w+", None, NONE),

    # output buffer and check sides a0 ^ b0 and LA*a1 ^ LB*b1
    (r"u_dout\.buffer_(?P<set>[ab])", 256, lambda match, bit: set_share(match["set"], bit // 128)),
    (r"u_dout\.left_q", 128, "a0+b0", ("a0", "b0")),
    (r"u_dout\.right_q", 128, "a1+b1", ("a1", "b1")),
    (r"u_dout\.dout_data", 128, "word:dout_data", SHARES),
    # a copy's fault bit compares the check sides, so its cone holds every share
    (r"u_dout\.u_copy\[[01]\]\.fault", None, "none/compare", SHARES),
    (r"u_dout\.u_copy\[[01]\]\.(sending|valid|beat)", None, NONE),

    # key store: each word register holds one share at a time, of any set
    (r"u_keystore\.write_key", 128, "word:write_key"),
    (r"u_keystore\.u_bank\[(?P<bank>\d+)\]\.(?P<name>access_data|bank_word)", 64,
     lambda match, bit: f"word:{match['name']}.{match['bank']}"),
    # a read word takes the word of any bank, and the banks together hold every share
    (r"u_keystore\.(?P<name>rd_data_[ab])", 64, lambda match, bit: (f"word:{match['name']}", SHARES)),
    (r"u_keystore\.(?P<name>k0_data_[ab])", 64, lambda match, bit: f"word:{match['name']}"),
    (r"u_keystore\.u_bank\[\d+\]\.(access|access_addr|access_write|read_done)", None, NONE),
    (r"u_keystore\.(write_slot(_[ab])?|write_round|write_beat|write_full|write_upper|key_ready|keyseq_event|mismatch"
     r"|slot_valid_[ab]|slot_loading_[ab]|round_read_[ab]|key0_read_[ab]|round_bank_[ab])", None, NONE),

    # the alarm compares the check sides, so its cone holds every share, and it holds none itself
    (r"u_check\.(alarm|fault_event)", None, "none/compare", SHARES),

    # control, register port, entropy and reset units hold no share
    (r"u_(seq|regs|entropy|check|rst_sync)\..+", None, NONE),
]

COMPILED = [(re.compile(row[0]), row[1], row[2], row[3] if len(row) > 3 else None) for row in RULES]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def register_bit(instance):
    """RTL register and bit of a flip-flop instance name; the bit is None for a single-bit register."""
    name = SUFFIX.sub("", unescape(instance))
    match = BIT.fullmatch(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def describe(instance):
    """Share class of a flip-flop instance and the shares of its mixed D cone (None if not mixed).

    The class is None where no row of the table covers the flip-flop."""
    register, bit = register_bit(instance)
    for pattern, width, value, cone in COMPILED:
        match = pattern.fullmatch(register)
        if match is None:
            continue
        if width is not None and (bit is None or bit >= width):
            return None, None
        if callable(value):
            value = value(match, bit)
            if isinstance(value, tuple):
                value, cone = value
        return value, frozenset(cone) if cone else None
    return None, None


def classify(instance):
    return describe(instance)[0]


def share_of(name):
    """Class without its group."""
    return name.partition("/")[0]


def group_of(name):
    return name.partition("/")[2]


def shares(name):
    """Shares that a flip-flop of this class can carry at its output."""
    share = share_of(name)
    if share == NONE:
        return frozenset()
    if share.startswith(WORD):
        return frozenset(WORD_SHARES[share[len(WORD):].partition(".")[0]])
    return frozenset(share.split("+"))


def two_of_one_set(held):
    return set(SET_A) <= held or set(SET_B) <= held


def joins_shares(neighbour, flop, cone=None):
    """Whether a scan link from the neighbour to the flip-flop joins two shares.

    cone holds the shares of the flip-flop's D cone where it is mixed, and None otherwise."""
    if share_of(neighbour) == NONE:
        return False
    if neighbour == flop:
        return group_of(flop) == KEY
    if share_of(flop) != NONE and share_of(neighbour) != share_of(flop):
        return True
    return cone is not None and two_of_one_set(shares(neighbour) | cone)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--names", required=True, help="flip-flop instance names, one a line")
    parser.add_argument("--out", required=True, help="class and name of each flip-flop, one a line")
    parser.add_argument("--pairs", required=True,
                        help="each allowed scan link between two classes, neighbour first, one a line")
    args = parser.parse_args()
    lines = []
    missing = []
    cones = {}
    for name in Path(args.names).read_text().split("\n"):
        if not name.strip():
            continue
        share, cone = describe(name.strip())
        if share is None:
            missing.append(name.strip())
            continue
        lines.append(f"{share} {name.strip()}")
        cones.setdefault(share, None)
        if cone:
            cones[share] = (cones[share] or frozenset()) | cone
    if missing:
        for name in missing[:20]:
            print(f"share classes: no class for {name}")
        print(f"share classes: FAIL, {len(missing)} flip-flops unclassified")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")

    # a class with some mixed members takes the union of their cones
    allowed = [f"{neighbour} {flop}" for flop in sorted(cones) for neighbour in sorted(cones)
               if not joins_shares(neighbour, flop, cones[flop])]
    Path(args.pairs).write_text("\n".join(allowed) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
