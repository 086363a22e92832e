"""Bit-exact model of one Malkoha-BCG cluster solving a problem with BiCGSTAB."""

from dataclasses import dataclass, field

from fp32 import NEGATIVE_ZERO, add32, div32, fma32, is_inf, is_nan, is_zero, le32, mul32

TILES = 8
POINTS = 64
GROUPS = 8
COEFFICIENTS = 7
PARTIAL_SUMS = 8
WORDS_PER_VECTOR = 32

ONE = 0x3F800000
POSITIVE_ZERO = 0x00000000

# Neighbour directions, in the bit order of the tile's ctrl_missing
NORTH = 0
SOUTH = 1
EAST = 2
WEST = 3
DIRECTION_NAMES = ("north", "south", "east", "west")

# Stencil term j = 3..6 reads this neighbour
COEFFICIENT_DIRECTION = {3: NORTH, 4: SOUTH, 5: EAST, 6: WEST}

# Ring register reset values
HEADS_RESET = 0xF081
MAXITER_RESET = 100
TOL2_RESET = 0x00000000

# Solver states as STATUS shows them
STATE_IDLE = 0
STATE_BUSY = 1
STATE_CONVERGED = 2
STATE_BREAKDOWN = 3
STATE_ERROR = 4
STATE_LIMIT = 5
STATE_NAMES = {STATE_CONVERGED: "converged", STATE_BREAKDOWN: "breakdown", STATE_ERROR: "error",
               STATE_LIMIT: "limit"}

# Scalar broadcast kinds
KIND_BETA = 1
KIND_ALPHA = 2
KIND_OMEGA = 3
KIND_CONFIRM = 4
KIND_DONE = 5
KIND_ZERO = 6
KIND_BREAKDOWN = 7
KIND_ERROR = 8
KIND_LIMIT = 9
KIND_NAMES = {KIND_BETA: "BETA", KIND_ALPHA: "ALPHA", KIND_OMEGA: "OMEGA", KIND_CONFIRM: "CONFIRM",
              KIND_DONE: "DONE", KIND_ZERO: "ZERO", KIND_BREAKDOWN: "BREAKDOWN", KIND_ERROR: "ERROR",
              KIND_LIMIT: "LIMIT"}
FINAL_KINDS = {KIND_DONE: STATE_CONVERGED, KIND_ZERO: STATE_CONVERGED, KIND_BREAKDOWN: STATE_BREAKDOWN,
               KIND_ERROR: STATE_ERROR, KIND_LIMIT: STATE_LIMIT}

# Microcode
OP_HALT = 0
OP_SWEEP = 1
OP_REDUCE = 2
OP_WAIT = 3
OP_JUMP = 4
OP_LOOP = 5
OP_SETC = 6
MICROCODE_ENTRIES = 32

SWEEP_INIT = 0
SWEEP_A = 1
SWEEP_B = 2
SWEEP_C = 3
SWEEP_CONFIRM = 4
SWEEP_ZERO_X = 5
SWEEP_NAMES = ("INIT", "A", "B", "C", "CONFIRM", "ZERO_X")

# Dot products of each sweep by bank, for the names of the allreduces
BANK_NAMES = {
    SWEEP_INIT: ("r0r0", "bb"),
    SWEEP_A: ("rv", None),
    SWEEP_B: ("ts", "tt"),
    SWEEP_C: ("rho", None),
    SWEEP_CONFIRM: ("rr", None),
}

# Ring order of each row and column, from the tile at the ring's input port to the one at its output port
ROW_RINGS = ((0, 1, 2, 3), (7, 6, 5, 4))
COLUMN_RINGS = tuple((7 - column, column) for column in range(4))
RINGS = ROW_RINGS + COLUMN_RINGS

# Local value that a ring's head sends when it sits outside the cluster (the testbench plays it)
OUTSIDE_LOCAL = NEGATIVE_ZERO


def sweep(kind):
    return (OP_SWEEP << 28) | kind


def reduce(bank):
    return (OP_REDUCE << 28) | bank


def wait(beta_target=0, confirm_target=0):
    return (OP_WAIT << 28) | (confirm_target << 5) | beta_target


def jump(target):
    return (OP_JUMP << 28) | target


def loop(counter, target):
    return (OP_LOOP << 28) | (counter << 5) | target


def set_counter(counter, value):
    return (OP_SETC << 28) | (value << 8) | (counter << 5)


def halt():
    return OP_HALT << 28


STANDARD_PROGRAM = (
    sweep(SWEEP_INIT),
    reduce(1),
    reduce(0),
    wait(beta_target=4, confirm_target=14),
    sweep(SWEEP_A),
    reduce(0),
    wait(),
    sweep(SWEEP_B),
    reduce(0),
    reduce(1),
    wait(),
    sweep(SWEEP_C),
    reduce(0),
    wait(beta_target=4, confirm_target=14),
    sweep(SWEEP_CONFIRM),
    reduce(0),
    wait(beta_target=4, confirm_target=14),
    halt(),
)


def padded_program(program):
    """The 32-entry microcode store with unused entries as HALT."""
    if len(program) > MICROCODE_ENTRIES:
        raise ValueError("program longer than the microcode store")
    return list(program) + [halt()] * (MICROCODE_ENTRIES - len(program))


def tile_row(tile):
    return 0 if tile < 4 else 1


def tile_column(tile):
    return tile if tile < 4 else 7 - tile


def edge_missing():
    """MISSING with every cluster edge marked missing, as for a cluster without wrap-around."""
    missing = 0
    for tile in range(TILES):
        bits = (1 << SOUTH) if tile_row(tile) == 0 else (1 << NORTH)
        if tile in (0, 7):
            bits |= 1 << WEST
        if tile in (3, 4):
            bits |= 1 << EAST
        missing |= bits << (4 * tile)
    return missing


def neighbour_tiles(wrap_north_south=False, wrap_east_west=False):
    """For each tile, the tile on each side, or None at a cluster edge."""
    table = []
    for tile in range(TILES):
        column = tile_column(tile)
        sides = [None, None, None, None]
        if tile_row(tile) == 0:
            sides[NORTH] = 7 - column
            sides[EAST] = tile + 1 if column < 3 else (0 if wrap_east_west else None)
            sides[WEST] = tile - 1 if column > 0 else (3 if wrap_east_west else None)
            sides[SOUTH] = 7 - column if wrap_north_south else None
        else:
            sides[SOUTH] = column
            sides[EAST] = tile - 1 if column < 3 else (7 if wrap_east_west else None)
            sides[WEST] = tile + 1 if column > 0 else (4 if wrap_east_west else None)
            sides[NORTH] = column if wrap_north_south else None
        table.append(sides)
    return table


def fold_partial_sums(partial):
    return add32(add32(add32(partial[0], partial[1]), add32(partial[2], partial[3])),
                 add32(add32(partial[4], partial[5]), add32(partial[6], partial[7])))


def dot(a, b):
    partial = [POSITIVE_ZERO] * PARTIAL_SUMS
    for k in range(POINTS):
        partial[k % PARTIAL_SUMS] = fma32(a[k], b[k], partial[k % PARTIAL_SUMS])
    return fold_partial_sums(partial)


def ring_heads(heads, ring, offset):
    """The ring's head in the cluster, or None when HEADS names none there and the head is outside."""
    chosen = [tile for tile in ring if (heads >> (offset + tile)) & 1]
    if len(chosen) > 1:
        raise ValueError(f"ring {ring} has {len(chosen)} heads in HEADS {heads:#06x}")
    return chosen[0] if chosen else None


def ring_laps(values, ring, head):
    """Reduce and broadcast laps of one ring, as (token leaving the output port in each lap, total).

    A head in the cluster sends its value and every later node adds its own, in ring order through the
    output port and the chip back to the first tile. A head outside sends OUTSIDE_LOCAL into the input port
    and broadcasts the sum that comes back out of the output port.
    """
    if head is None:
        total = OUTSIDE_LOCAL
        for tile in ring:
            total = add32(total, values[tile])
        return (total, total), total
    start = ring.index(head)
    leaving = values[head]
    for tile in ring[start + 1:]:
        leaving = add32(leaving, values[tile])
    total = leaving
    for tile in ring[:start]:
        total = add32(total, values[tile])
    return (leaving, total), total


@dataclass
class Allreduce:
    """One allreduce: the tiles' local values and row totals, the global sum that column 0 carries to the
    scalar unit, and the two tokens (reduce, broadcast) that leave each ring's output port, rows first."""
    name: str
    bank: int
    local: list
    row_total: list
    total: int
    tokens: list


@dataclass
class Problem:
    """Everything one solve reads: memory contents, ring settings and the halo ends."""
    coefficients: list
    rhs: list
    x0: list
    tol2: int = TOL2_RESET
    maxiter: int = MAXITER_RESET
    heads: int = HEADS_RESET
    missing: int = None
    wrap: bool = False
    program: tuple = STANDARD_PROGRAM
    preload: dict = field(default_factory=dict)

    def __post_init__(self):
        if self.missing is None:
            self.missing = 0 if self.wrap else edge_missing()


@dataclass
class Result:
    state: int
    iterations: int
    x: list
    allreduces: list
    broadcasts: list
    sweeps: list

    @property
    def state_name(self):
        return STATE_NAMES.get(self.state, str(self.state))


class SolveError(Exception):
    """The problem or program leaves the cluster stuck or asks for data that was never written."""


class Cluster:

    def __init__(self, problem):
        self.problem = problem
        self.neighbours = neighbour_tiles(problem.wrap, problem.wrap)
        self.present = []
        for tile in range(TILES):
            bits = (problem.missing >> (4 * tile)) & 0xF
            sides = []
            for direction in range(4):
                missing = (bits >> direction) & 1
                if not missing and self.neighbours[tile][direction] is None:
                    raise SolveError(f"tile {tile} has no {DIRECTION_NAMES[direction]} neighbour but is not "
                                     "marked missing there")
                sides.append(None if missing else self.neighbours[tile][direction])
            self.present.append(sides)
        self._check_links_agree()

        self.coefficients = [[list(problem.coefficients[t][j]) for j in range(COEFFICIENTS)] for t in range(TILES)]
        self.rhs = [list(problem.rhs[t]) for t in range(TILES)]
        self.vectors = {}
        for name in ("r", "r0", "p", "t", "v"):
            contents = problem.preload.get(name)
            self.vectors[name] = [list(contents[t]) if contents else [None] * POINTS for t in range(TILES)]
        self.vectors["x"] = [list(problem.x0[t]) for t in range(TILES)]
        self.banks = [[None, None] for _ in range(TILES)]
        self.bank_names = [None, None]
        self.scalars = {"beta": None, "alpha": None, "omega": None}

    def _check_links_agree(self):
        # A side that one tile marks missing must be missing from the other end too, or its values pile up.
        for tile in range(TILES):
            for direction, opposite in ((NORTH, SOUTH), (SOUTH, NORTH), (EAST, WEST), (WEST, EAST)):
                other = self.present[tile][direction]
                if other is not None and self.present[other][opposite] != tile:
                    raise SolveError(f"tile {tile} sends {DIRECTION_NAMES[direction]} to tile {other}, "
                                     "which does not take it")

    # Vector access
    def _read(self, name, tile, k):
        value = self.vectors[name][tile][k]
        if value is None:
            raise SolveError(f"{name}[{k}] of tile {tile} is read before it was written")
        return value

    def _vector(self, name, tile):
        return [self._read(name, tile, k) for k in range(POINTS)]

    def _stencil_operand(self, name, tile, j, k):
        if j == 0:
            return self._read(name, tile, k)
        if j == 1:
            return self._read(name, tile, k - 1) if k > 0 else POSITIVE_ZERO
        if j == 2:
            return self._read(name, tile, k + 1) if k < POINTS - 1 else POSITIVE_ZERO
        other = self.present[tile][COEFFICIENT_DIRECTION[j]]
        if other is None:
            return POSITIVE_ZERO
        return self._read(name, other, k)

    def stencil(self, name, tile, k, start, negate):
        accumulator = start
        for j in range(COEFFICIENTS):
            accumulator = fma32(self.coefficients[tile][j][k], self._stencil_operand(name, tile, j, k),
                                accumulator, negate)
        return accumulator

    def _apply(self, source, target):
        results = [[self.stencil(source, tile, k, POSITIVE_ZERO, False) for k in range(POINTS)]
                   for tile in range(TILES)]
        for tile in range(TILES):
            self.vectors[target][tile] = results[tile]

    # Sweeps
    def run_sweep(self, kind):
        v = self.vectors
        if kind == SWEEP_INIT:
            residual = [[self.stencil("x", tile, k, self.rhs[tile][k], True) for k in range(POINTS)]
                        for tile in range(TILES)]
            for tile in range(TILES):
                v["r"][tile] = list(residual[tile])
                v["r0"][tile] = list(residual[tile])
                v["p"][tile] = [POSITIVE_ZERO] * POINTS
                v["v"][tile] = [POSITIVE_ZERO] * POINTS
                self.banks[tile] = [dot(v["r"][tile], v["r"][tile]), dot(self.rhs[tile], self.rhs[tile])]
        elif kind == SWEEP_A:
            beta = self.scalars["beta"]
            for tile in range(TILES):
                v["p"][tile] = [fma32(beta, self._read("p", tile, k), self._read("r", tile, k))
                                for k in range(POINTS)]
            self._apply("p", "v")
            for tile in range(TILES):
                self.banks[tile][0] = dot(self._vector("r0", tile), v["v"][tile])
        elif kind == SWEEP_B:
            alpha = self.scalars["alpha"]
            for tile in range(TILES):
                s = [fma32(alpha, self._read("v", tile, k), self._read("r", tile, k), True) for k in range(POINTS)]
                x = [fma32(alpha, self._read("p", tile, k), self._read("x", tile, k)) for k in range(POINTS)]
                v["r"][tile] = s
                v["x"][tile] = x
            self._apply("r", "t")
            for tile in range(TILES):
                s = v["r"][tile]
                t = v["t"][tile]
                self.banks[tile] = [dot(t, s), dot(t, t)]
        elif kind == SWEEP_C:
            omega = self.scalars["omega"]
            for tile in range(TILES):
                s = self._vector("r", tile)
                t = self._vector("t", tile)
                v["x"][tile] = [fma32(omega, s[k], self._read("x", tile, k)) for k in range(POINTS)]
                v["p"][tile] = [fma32(omega, self._read("v", tile, k), self._read("p", tile, k), True)
                                for k in range(POINTS)]
                v["r"][tile] = [fma32(omega, t[k], s[k], True) for k in range(POINTS)]
                self.banks[tile][0] = dot(self._vector("r0", tile), v["r"][tile])
        elif kind == SWEEP_CONFIRM:
            for tile in range(TILES):
                r = self._vector("r", tile)
                self.banks[tile][0] = dot(r, r)
        elif kind == SWEEP_ZERO_X:
            for tile in range(TILES):
                v["x"][tile] = [POSITIVE_ZERO] * POINTS
        else:
            raise SolveError(f"sweep type {kind} does not exist")

        names = BANK_NAMES.get(kind)
        if names:
            self.bank_names = [names[0], names[1] or self.bank_names[1]]

    def allreduce(self, bank):
        local = [self.banks[tile][bank] for tile in range(TILES)]
        if any(value is None for value in local):
            raise SolveError(f"REDUCE of bank {bank} before any sweep filled it")
        heads = self.problem.heads
        row_total = [None] * TILES
        tokens = []
        for ring in ROW_RINGS:
            leaving, total = ring_laps(local, ring, ring_heads(heads, ring, 0))
            tokens.append(leaving)
            for tile in ring:
                row_total[tile] = total
        totals = []
        for ring in COLUMN_RINGS:
            leaving, total = ring_laps(row_total, ring, ring_heads(heads, ring, 8))
            tokens.append(leaving)
            totals.append(total)
        # Columns may differ only in the sign of a zero, where an outside head adds its -0 first
        if len({total & 0x7FFFFFFF if is_zero(total) else total for total in totals}) != 1:
            raise SolveError("columns disagree on the global sum")
        return Allreduce(self.bank_names[bank] or f"bank{bank}", bank, local, row_total, totals[0], tokens)


def scalar_unit(tol2, maxiter, record):
    """The scalar unit as a generator: yields None to take the next global sum, or (kind, value) to broadcast."""

    def take():
        value = yield None
        if is_nan(value) or is_inf(value):
            record["state"] = STATE_ERROR
            yield (KIND_ERROR, POSITIVE_ZERO)
            raise SolveError("scalar unit resumed after a final broadcast")
        return value

    def finish(kind):
        record["state"] = FINAL_KINDS[kind]
        yield (kind, POSITIVE_ZERO)
        raise SolveError("scalar unit resumed after a final broadcast")

    rho_old = ONE
    alpha = ONE
    omega = ONE
    omega_zero = False
    iterations = 0
    record["iterations"] = 0

    # Start-up sums
    bb = yield from take()
    if is_zero(bb):
        yield from finish(KIND_ZERO)
    r0r0 = yield from take()
    rho = r0r0

    while True:
        # Convergence check
        bound = mul32(mul32(tol2, r0r0), bb)
        necessary = le32(mul32(rho, rho), bound)
        if necessary or omega_zero or is_zero(rho):
            yield (KIND_CONFIRM, POSITIVE_ZERO)
            rr = yield from take()
            if le32(rr, mul32(tol2, bb)):
                yield from finish(KIND_DONE)
            if omega_zero or is_zero(rho):
                yield from finish(KIND_BREAKDOWN)

        # Next direction
        if iterations == maxiter:
            yield from finish(KIND_LIMIT)
        beta = mul32(div32(rho, rho_old), div32(alpha, omega))
        iterations += 1
        record["iterations"] = iterations
        yield (KIND_BETA, beta)

        # Step along p
        rv = yield from take()
        if is_zero(rv):
            yield from finish(KIND_BREAKDOWN)
        alpha = div32(rho, rv)
        yield (KIND_ALPHA, alpha)

        # Step along s
        ts = yield from take()
        tt = yield from take()
        omega = POSITIVE_ZERO if is_zero(tt) else div32(ts, tt)
        omega_zero = is_zero(omega)
        yield (KIND_OMEGA, omega)

        rho_old = rho
        rho = yield from take()


class ScalarSide:
    """Feeds the scalar unit the global sums in the order the tiles issued them."""

    def __init__(self, tol2, maxiter):
        self.record = {"state": None, "iterations": 0}
        self.process = scalar_unit(tol2, maxiter & 0xFFFF, self.record)
        self.pending = []
        self.request = next(self.process)

    def offer(self, value):
        self.pending.append(value)

    def next_broadcast(self):
        """Run until the unit broadcasts; None when it needs a sum that no tile has issued."""
        while self.request is None:
            if not self.pending:
                return None
            self.request = self.process.send(self.pending.pop(0))
        broadcast = self.request
        if self.record["state"] is None:
            self.request = next(self.process)
        else:
            self.request = "stopped"
        return broadcast

    @property
    def stopped(self):
        return self.request == "stopped"


MAX_STEPS = 100000


def solve(problem):
    """Run the microcode on all eight tiles in step with the scalar unit, and return the outcome."""
    cluster = Cluster(problem)
    scalar = ScalarSide(problem.tol2, problem.maxiter)
    program = padded_program(problem.program)
    counters = [0, 0, 0, 0]
    allreduces = []
    broadcasts = []
    sweeps = []
    pc = 0

    # Every tile runs the same program and sees the same broadcasts, so one sequencer stands for all eight.
    for _ in range(MAX_STEPS):
        word = program[pc]
        operation = (word >> 28) & 0xF
        if operation == OP_HALT:
            break
        if operation == OP_SWEEP:
            kind = word & 0x7
            cluster.run_sweep(kind)
            sweeps.append(SWEEP_NAMES[kind] if kind < len(SWEEP_NAMES) else str(kind))
            pc += 1
        elif operation == OP_REDUCE:
            record = cluster.allreduce(word & 1)
            allreduces.append(record)
            if not scalar.stopped:
                scalar.offer(record.total)
            pc += 1
        elif operation == OP_WAIT:
            if scalar.stopped:
                raise SolveError(f"WAIT at entry {pc} after the solve has ended")
            broadcast = scalar.next_broadcast()
            if broadcast is None:
                raise SolveError(f"WAIT at entry {pc}: the scalar unit waits for a sum that was never issued")
            broadcasts.append(broadcast)
            kind, value = broadcast
            if kind == KIND_BETA:
                cluster.scalars["beta"] = value
                pc = word & 0x1F
            elif kind == KIND_ALPHA:
                cluster.scalars["alpha"] = value
                pc += 1
            elif kind == KIND_OMEGA:
                cluster.scalars["omega"] = value
                pc += 1
            elif kind == KIND_CONFIRM:
                pc = (word >> 5) & 0x1F
            elif kind == KIND_ZERO:
                cluster.run_sweep(SWEEP_ZERO_X)
                sweeps.append("ZERO_X")
                break
            else:
                break
        elif operation == OP_JUMP:
            pc = word & 0x1F
        elif operation == OP_LOOP:
            counter = (word >> 5) & 0x3
            if counters[counter] != 0:
                counters[counter] -= 1
                pc = word & 0x1F
            else:
                pc += 1
        elif operation == OP_SETC:
            counters[(word >> 5) & 0x3] = (word >> 8) & 0xFF
            pc += 1
        else:
            raise SolveError(f"unknown operation {operation} at entry {pc}")
        if pc >= MICROCODE_ENTRIES:
            raise SolveError("program ran past the microcode store")
    else:
        raise SolveError("program did not halt")

    if scalar.record["state"] is None:
        raise SolveError("tiles halted before the scalar unit reached a final state")
    return Result(state=scalar.record["state"], iterations=scalar.record["iterations"],
                  x=[list(cluster.vectors["x"][tile]) for tile in range(TILES)], allreduces=allreduces,
                  broadcasts=broadcasts, sweeps=sweeps)


# Memory images
def coefficient_words(problem, tile):
    """The 64 words of a tile's coefficient SRAM as integers."""
    words = []
    for j in range(COEFFICIENTS):
        for group in range(GROUPS):
            words.append(_pack_group([problem.coefficients[tile][j][8 * group + i] for i in range(8)]))
    for group in range(GROUPS):
        words.append(_pack_group([problem.rhs[tile][8 * group + i] for i in range(8)]))
    return words


def _pack_group(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * index)
    return word


def vector_words(values):
    """A 64-point vector as 32 words of 64 bits, point 2w in the low half."""
    return [(values[2 * w] & 0xFFFFFFFF) | ((values[2 * w + 1] & 0xFFFFFFFF) << 32) for w in range(WORDS_PER_VECTOR)]


def problem_from_memories(coefficient_memory, vector_memory, tol2, maxiter, heads, missing, wrap, program):
    """The problem that a set of loaded memory images describes (the inverse of the two functions above)."""
    coefficients = []
    rhs = []
    x0 = []
    preload = {"r": [], "r0": [], "p": [], "t": [], "v": []}
    for tile in range(TILES):
        words = coefficient_memory[tile]
        coefficients.append([_unpack_vector(words[8 * j:8 * j + 8]) for j in range(COEFFICIENTS)])
        rhs.append(_unpack_vector(words[56:64]))
        x0.append(_unpack_halves(vector_memory[tile][2][0:32]))
        for name, memory, offset in (("r", 0, 0), ("r0", 0, 32), ("p", 1, 0), ("t", 1, 32), ("v", 2, 32)):
            preload[name].append(_unpack_halves(vector_memory[tile][memory][offset:offset + 32]))
    for name in list(preload):
        if any(value is None for tile_values in preload[name] for value in tile_values):
            if all(value is None for tile_values in preload[name] for value in tile_values):
                del preload[name]
            else:
                raise SolveError(f"vector {name} is only partly loaded")
    return Problem(coefficients=coefficients, rhs=rhs, x0=x0, tol2=tol2, maxiter=maxiter, heads=heads,
                   missing=missing, wrap=wrap, program=tuple(program), preload=preload)


def _unpack_vector(words):
    if any(word is None for word in words):
        raise SolveError("coefficient memory is only partly loaded")
    return [(words[k // 8] >> (32 * (k % 8))) & 0xFFFFFFFF for k in range(POINTS)]


def _unpack_halves(words):
    values = []
    for word in words:
        if word is None:
            values.extend([None, None])
        else:
            values.extend([word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF])
    return values
