import sys

import pytest

import chirk_model as model
import probing

SMALL_FIELD = model.Field(4, 0x13)


def lane_results(chain=model.INVERSION_CHAIN, regrouped=False, masks="independent", groups=None):
    results, problems = probing.run_lane(chain, regrouped, masks, groups or ("values", "cones", "transitions"))
    return {result.probe.name: result for result in results}, problems


def failing(results):
    return sorted(name for name, result in results.items() if result.status != "pass")


# the rules and the enumeration on small cases

@pytest.mark.parametrize("field", [model.GF256, SMALL_FIELD])
def test_full_sharing_depends_on_the_secret(field):
    algebra = probing.Algebra(field)
    secret = algebra.secret("x")
    mask = algebra.random("a")
    share0, share1 = probing.sharing(algebra, secret, mask, model.CODE_A)
    assert probing.check_probe(algebra, [share0])[0] == "pass"
    assert probing.check_probe(algebra, [share1])[0] == "pass"
    assert probing.check_probe(algebra, [share0, share1])[0] == "fail"
    assert probing.check_probe(algebra, [share0, share1], raw=True)[0] == "fail"


@pytest.mark.parametrize("field", [model.GF256, SMALL_FIELD])
def test_cross_term_of_one_sharing(field):
    algebra = probing.Algebra(field)
    secret = algebra.secret("x")
    mask = algebra.random("a")
    share0, share1 = probing.sharing(algebra, secret, mask, model.CODE_A)
    refreshed0, refreshed1 = model.refresh(algebra, (share0, share1), model.CODE_A, algebra.random("u"))
    assert probing.check_probe(algebra, [algebra.mul(share0, share1)])[0] == "fail"
    assert probing.check_probe(algebra, [algebra.mul(share0, refreshed1)])[0] == "pass"
    assert probing.check_probe(algebra, [share0, refreshed1])[0] == "pass"
    assert probing.check_probe(algebra, [share1, refreshed0])[0] == "pass"
    assert probing.check_probe(algebra, [share0, refreshed0])[0] == "pass"
    assert probing.check_probe(algebra, [share0, refreshed0, refreshed1])[0] == "fail"


def test_rules_agree_with_plain_enumeration():
    algebra = probing.Algebra(SMALL_FIELD)
    secret = algebra.secret("x")
    first = algebra.random("a")
    second = algebra.random("b")
    share0, share1 = probing.sharing(algebra, secret, first, model.CODE_B)
    cases = [
        [algebra.add(algebra.mul(share0, share1), second)],
        [algebra.mul(share0, share1), second],
        [algebra.add(share0, second), algebra.add(share1, second)],
        [algebra.add(share0, algebra.scale(model.CODE_B, second)), algebra.add(share1, second)],
        [algebra.frobenius(share0, 1), algebra.scale(3, algebra.frobenius(share1, 1))],
        [algebra.mul(algebra.add(share0, second), share1)],
    ]
    verdicts = []
    for members in cases:
        ruled = probing.check_probe(algebra, members)[0]
        raw = probing.check_probe(algebra, members, raw=True)[0]
        assert ruled == raw
        verdicts.append(ruled)
    assert verdicts == ["pass", "fail", "pass", "fail", "fail", "pass"]


def test_bit_probes():
    algebra = probing.Algebra(model.GF256)
    a0, a1, b0, b1 = probing.output_byte(algebra)
    assert probing.check_probe(algebra, [a0, b0])[0] == "fail"
    for bit in range(8):
        assert probing.check_probe(algebra, [algebra.bit(a0, bit), algebra.bit(b0, bit)])[0] == "pass"
    assert probing.check_probe(algebra, [algebra.add(a0, b0), a1])[0] == "pass"
    assert probing.check_probe(algebra, [algebra.add(a0, b0), a1, b1])[0] == "pass"
    assert probing.check_probe(algebra, [a0, a1])[0] == "fail"


def test_re_expression_check_sees_a_broken_refresh():
    algebra = probing.Algebra(model.GF256)
    _, facts = probing.lane_probes(algebra)
    assert probing.check_re_expression(algebra, facts) == []
    label, result, refresh_byte, exponent = facts[1]
    broken = dict(result)
    broken["b1"] = algebra.add(result["b1"], algebra.constant(1))
    assert probing.check_re_expression(algebra, [(label, broken, refresh_byte, exponent)])
    wrong_power = [(label, result, refresh_byte, exponent + 1)]
    assert probing.check_re_expression(algebra, wrong_power)


# the lane

@pytest.mark.parametrize("masks", probing.MASK_CASES)
def test_design_sequence_passes(masks):
    results, problems = lane_results(masks=masks)
    assert problems == []
    assert len(results) > 250
    assert failing(results) == []
    assert {result.field_bits for result in results.values()} == {8}


def test_unrefreshed_products_leak():
    results, _ = lane_results(model.UNREFRESHED_CHAIN)
    leaks = failing(results)
    for label in ("P1", "P2"):
        for half in ("A", "B"):
            assert f"{label} R1 p10{half}" in leaks
            assert f"{label} logic f0*g1{half}" in leaks
            assert f"{label} R2 t{half} {{p01{half}, p10{half}}}" in leaks
    assert not any(name.startswith(("P3", "P4")) for name in leaks)


def test_regrouped_homogenization_leaks():
    results, _ = lane_results(regrouped=True)
    leaks = failing(results)
    for label in ("P1", "P2", "P3", "P4"):
        assert f"{label} logic z0B^LB*z1B" in leaks
        assert f"{label} R4 b0 {{z0B, z1B, z1A, v}}" in leaks
    assert all("z1B" in name for name in leaks)


def test_design_operands_pass_the_select_probes():
    results, _ = lane_results(model.INVERSION_CHAIN, groups=("values", "cones", "transitions", "select"))
    assert len([name for name in results if "select" in name]) == 32
    assert failing(results) == []


def test_crossed_operands_fail_the_select_probes():
    results, _ = lane_results(model.CROSSED_SELECT_CHAIN, groups=("select",))
    assert len(failing(results)) == 16


def test_linear_layer_and_checker():
    algebra = probing.Algebra(model.GF256)
    results = probing.run_fixed(probing.linear_layer_probes(algebra) + probing.checker_probes(algebra), algebra)
    assert len(results) > 300
    assert [result.probe.name for result in results if result.status != "pass"] == []


@pytest.mark.parametrize("sequence, status", [("design", 0), ("unrefreshed", 1), ("regrouped", 1), ("crossed", 1)])
def test_command_exit_status(monkeypatch, capsys, sequence, status):
    monkeypatch.setattr(sys, "argv", ["probing.py", "--sequence", sequence])
    assert probing.main() == status
    output = capsys.readouterr().out
    assert ("FAIL" in output) == bool(status)
