#!/usr/bin/env python3
"""Solves the testbench's cases again in float64 and compares with the bit-exact model."""

import os
import sys
from pathlib import Path

# One thread: the matrices are small and the machine is shared
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import cluster  # noqa: E402
import gen_cases  # noqa: E402
from fp32 import to_float  # noqa: E402

SIZE = cluster.TILES * cluster.POINTS

# Cases that are ordinary solves, and how close the two solutions must be
REGULAR = {"workload", "periodic", "limit", "reset_core", "reset_ring", "diag2"}
SOLUTION_LIMIT = 1e-4
ITERATION_SLACK = 1

# FP32 rounding alone leaves a relative residual of about 1e-7, so a zero TOL2 is held to this instead
RESIDUAL_FLOOR = 1e-12


def index(tile, k):
    return tile * cluster.POINTS + k


def assemble(problem):
    """The float64 matrix, right-hand side and guess of a problem, with the model's neighbour rules."""
    present = cluster.Cluster(problem).present
    matrix = numpy.zeros((SIZE, SIZE))
    for tile in range(cluster.TILES):
        for k in range(cluster.POINTS):
            row = index(tile, k)
            for j in range(cluster.COEFFICIENTS):
                value = to_float(problem.coefficients[tile][j][k])
                if j == 0:
                    column = row
                elif j == 1:
                    column = index(tile, k - 1) if k > 0 else None
                elif j == 2:
                    column = index(tile, k + 1) if k < cluster.POINTS - 1 else None
                else:
                    other = present[tile][cluster.COEFFICIENT_DIRECTION[j]]
                    column = None if other is None else index(other, k)
                if column is not None:
                    matrix[row, column] += value
    rhs = numpy.array([to_float(value) for tile in problem.rhs for value in tile])
    guess = numpy.array([to_float(value) for tile in problem.x0 for value in tile])
    return matrix, rhs, guess


def bicgstab(matrix, rhs, guess, tol2, maxiter):
    """Textbook unpreconditioned BiCGSTAB, stopping on (r, r) <= tol2 (b, b)."""
    x = guess.copy()
    r = rhs - matrix @ x
    shadow = r.copy()
    bb = rhs @ rhs
    if bb == 0.0:
        return numpy.zeros_like(x), "converged", 0
    rho_old = alpha = omega = 1.0
    p = numpy.zeros_like(x)
    v = numpy.zeros_like(x)
    for iteration in range(maxiter + 1):
        if r @ r <= tol2 * bb:
            return x, "converged", iteration
        if iteration == maxiter:
            return x, "limit", iteration
        rho = shadow @ r
        if rho == 0.0:
            return x, "breakdown", iteration
        beta = (rho / rho_old) * (alpha / omega)
        p = r + beta * (p - omega * v)
        v = matrix @ p
        rv = shadow @ v
        if rv == 0.0:
            return x, "breakdown", iteration + 1
        alpha = rho / rv
        s = r - alpha * v
        t = matrix @ s
        tt = t @ t
        omega = (t @ s) / tt if tt != 0.0 else 0.0
        x = x + alpha * p + omega * s
        r = s - omega * t
        rho_old = rho
        if omega == 0.0 and r @ r > tol2 * bb:
            return x, "breakdown", iteration + 1
    return x, "limit", maxiter


def relative(difference, reference):
    scale = numpy.linalg.norm(reference)
    return numpy.linalg.norm(difference) / scale if scale > 0.0 else numpy.linalg.norm(difference)


def main():
    failures = []
    print(f"{'case':<11} {'model':<16} {'float64':<16} {'x diff':>9} {'residual':>9} {'error':>9}")
    for name in gen_cases.CASES:
        problem, _ = gen_cases.CASES[name]()
        result = cluster.solve(problem)
        matrix, rhs, guess = assemble(problem)
        tol2 = to_float(problem.tol2)
        solution64, state64, iterations64 = bicgstab(matrix, rhs, guess, tol2, problem.maxiter)
        model_x = numpy.array([to_float(value) for tile in result.x for value in tile])

        finite = bool(numpy.all(numpy.isfinite(matrix))) and bool(numpy.all(numpy.isfinite(rhs)))
        if finite:
            exact = numpy.linalg.solve(matrix, rhs)
            difference = relative(model_x - solution64, solution64)
            residual = relative(rhs - matrix @ model_x, rhs)
            error = relative(model_x - exact, exact)
        else:
            difference = residual = error = float("nan")
        model_text = f"{result.state_name} {result.iterations}"
        float_text = f"{state64} {iterations64}" if finite else "not run (NaN)"
        print(f"{name:<11} {model_text:<16} {float_text:<16} {difference:9.2e} {residual:9.2e} {error:9.2e}")

        if name in REGULAR:
            if result.state_name != state64 or abs(result.iterations - iterations64) > ITERATION_SLACK:
                failures.append(f"{name}: model {model_text}, float64 {state64} {iterations64}")
            if not difference <= SOLUTION_LIMIT:
                failures.append(f"{name}: solutions differ by {difference:.2e}")
            if result.state_name == "converged" and not residual ** 2 <= max(10.0 * tol2, RESIDUAL_FLOOR):
                failures.append(f"{name}: residual {residual:.2e} of the model's x misses the tolerance")
        if not numpy.all(numpy.isfinite(model_x)):
            failures.append(f"{name}: model x is not finite")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("float64 check passed")


if __name__ == "__main__":
    main()
