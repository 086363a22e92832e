"""Checks of the cluster model's fixed orders and rules, and of the committed testbench cases."""

import random
import sys
from pathlib import Path

import cluster
from cluster import (KIND_ALPHA, KIND_BETA, KIND_BREAKDOWN, KIND_CONFIRM, KIND_DONE, KIND_ERROR, KIND_OMEGA,
                     KIND_ZERO, POINTS, TILES, Problem, ScalarSide, dot, solve)
from fp32 import QUIET_NAN, add32, fma32, from_float

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "cases"))

import gen_cases  # noqa: E402

ONE = from_float(1.0)
TWO = from_float(2.0)
BIG = from_float(2.0 ** 24)


def test_neighbours():
    sides = cluster.neighbour_tiles()
    assert sides[0] == [7, None, 1, None]
    assert sides[3] == [4, None, None, 2]
    assert sides[4] == [None, 3, None, 5]
    assert sides[5] == [None, 2, 4, 6]
    assert sides[7] == [None, 0, 6, None]
    wrapped = cluster.neighbour_tiles(True, True)
    assert wrapped[0] == [7, 7, 1, 3]
    assert wrapped[4] == [3, 3, 7, 5]
    assert wrapped[7] == [0, 0, 6, 4]


def test_edge_missing():
    assert cluster.edge_missing() == 0x9115622A


def test_standard_program():
    assert list(cluster.STANDARD_PROGRAM) == [
        0x10000000, 0x20000001, 0x20000000, 0x300001C4, 0x10000001, 0x20000000, 0x30000000, 0x10000002,
        0x20000000, 0x20000001, 0x30000000, 0x10000003, 0x20000000, 0x300001C4, 0x10000004, 0x20000000,
        0x300001C4, 0x00000000]


def _one_hot_cluster(heads):
    problem = Problem(coefficients=[[[0] * POINTS] * 7] * TILES, rhs=[[0] * POINTS] * TILES,
                      x0=[[0] * POINTS] * TILES, heads=heads)
    return cluster.Cluster(problem)


def test_allreduce_order():
    # Values whose sum depends on the order: 2^24 + 1 - 2^24 is 0 or 1.
    local = [ONE, BIG, BIG ^ 0x80000000, ONE, TWO, BIG, ONE, BIG ^ 0x80000000]
    machine = _one_hot_cluster(cluster.HEADS_RESET)
    machine.banks = [[value, value] for value in local]
    record = machine.allreduce(0)
    row0 = add32(add32(add32(local[0], local[1]), local[2]), local[3])
    row1 = add32(add32(add32(local[7], local[6]), local[5]), local[4])
    assert record.row_total == [row0] * 4 + [row1] * 4
    assert record.total == add32(row1, row0)

    moved = _one_hot_cluster(0x5524)
    moved.banks = [[value, value] for value in local]
    record = moved.allreduce(0)
    assert record.row_total[0] == add32(add32(add32(local[2], local[3]), local[0]), local[1])
    assert record.row_total[7] == add32(add32(add32(local[5], local[4]), local[7]), local[6])


def test_ring_tokens():
    local = [ONE, BIG, BIG ^ 0x80000000, ONE, TWO, BIG, ONE, BIG ^ 0x80000000]
    machine = _one_hot_cluster(0x5524)
    machine.banks = [[value, value] for value in local]
    record = machine.allreduce(0)
    row0 = record.row_total[0]
    row1 = record.row_total[7]
    # Row 0's head is tile 2, so tiles 2 and 3 add before the port and tiles 0 and 1 after it
    assert record.tokens[0] == (add32(local[2], local[3]), row0)
    # Column 0's head is tile 0, the last before col0_out, so its reduce token is its own row total
    assert record.tokens[2] == (row0, add32(row0, row1))

    outside = _one_hot_cluster(cluster.HEADS_RESET & ~(1 << 12))
    outside.banks = [[value, value] for value in local]
    record = outside.allreduce(0)
    column3 = add32(add32(cluster.OUTSIDE_LOCAL, record.row_total[4]), record.row_total[3])
    assert record.tokens[5] == (column3, column3)
    assert record.tokens[2][1] == record.total


def test_dot_fold():
    rng = random.Random(5)
    a = [from_float(rng.uniform(-1, 1)) for _ in range(POINTS)]
    b = [from_float(rng.uniform(-1, 1)) for _ in range(POINTS)]
    partial = [0] * 8
    for k in range(POINTS):
        partial[k % 8] = fma32(a[k], b[k], partial[k % 8])
    p = partial
    assert dot(a, b) == add32(add32(add32(p[0], p[1]), add32(p[2], p[3])), add32(add32(p[4], p[5]), add32(p[6], p[7])))


def test_stencil_order():
    rng = random.Random(6)
    coefficients = [[[from_float(rng.uniform(-1, 1)) for _ in range(POINTS)] for _ in range(7)] for _ in range(TILES)]
    x0 = [[from_float(rng.uniform(-1, 1)) for _ in range(POINTS)] for _ in range(TILES)]
    rhs = [[from_float(rng.uniform(-1, 1)) for _ in range(POINTS)] for _ in range(TILES)]
    machine = cluster.Cluster(Problem(coefficients=coefficients, rhs=rhs, x0=x0))
    tile = 1
    k = 0
    operands = [x0[1][0], 0, x0[1][1], x0[6][0], 0, x0[2][0], x0[0][0]]
    expected = rhs[tile][k]
    for j in range(7):
        expected = fma32(coefficients[tile][j][k], operands[j], expected, True)
    assert machine.stencil("x", tile, k, rhs[tile][k], True) == expected


def test_diagonal_solves_exactly():
    rng = random.Random(7)
    coefficients = [[[TWO if j == 0 else 0] * POINTS for j in range(7)] for _ in range(TILES)]
    rhs = [[from_float(rng.uniform(-1, 1)) for _ in range(POINTS)] for _ in range(TILES)]
    result = solve(Problem(coefficients=coefficients, rhs=rhs, x0=[[0] * POINTS] * TILES))
    assert result.state == cluster.STATE_CONVERGED and result.iterations == 1
    assert result.x == [[value - (1 << 23) for value in tile] for tile in rhs]


def _scalar_run(sums, tol2=0, maxiter=100):
    side = ScalarSide(tol2, maxiter)
    broadcasts = []
    for value in sums:
        side.offer(value)
    while not side.stopped:
        broadcast = side.next_broadcast()
        if broadcast is None:
            break
        broadcasts.append(broadcast)
    return [kind for kind, _ in broadcasts], side.record


def test_scalar_rules():
    kinds, record = _scalar_run([0x80000000, QUIET_NAN])
    assert kinds == [KIND_ZERO] and record["state"] == cluster.STATE_CONVERGED
    kinds, record = _scalar_run([ONE, 0x7F800000])
    assert kinds == [KIND_ERROR]
    kinds, record = _scalar_run([ONE, ONE, 0x80000000])
    assert kinds == [KIND_BETA, KIND_BREAKDOWN] and record["iterations"] == 1
    kinds, record = _scalar_run([ONE, ONE, ONE, ONE, 0x00000001, 0, ONE], tol2=from_float(0.5))
    assert kinds == [KIND_BETA, KIND_ALPHA, KIND_OMEGA, KIND_CONFIRM, KIND_BREAKDOWN]
    kinds, record = _scalar_run([ONE, ONE, ONE, ONE, 0x00000001, 0, from_float(0.25)], tol2=from_float(0.5))
    assert kinds == [KIND_BETA, KIND_ALPHA, KIND_OMEGA, KIND_CONFIRM, KIND_DONE]
    kinds, record = _scalar_run([ONE, ONE], maxiter=0)
    assert kinds == [cluster.KIND_LIMIT] and record["iterations"] == 0


def test_committed_cases_are_current():
    failures = []
    for name in gen_cases.CASES:
        failures += [f"{name}: {failure}" for failure in gen_cases.check_case(name)]
    assert not failures, failures


if __name__ == "__main__":
    failed = 0
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
