"""Inputs and expected results of one tile testbench run.

The bench holds one tile, or two joined east-west (element 1 east of element
0) or north-south (element 1 north of element 0); every other neighbour is
missing. Element 0 heads a row ring through both, and each element is its own
column ring, so the global sum of an allreduce is the row total R (or, with
both elements on one column ring as well, add(R, R)).

The sweeps and the scalar unit are the reference model's. The elements sit
in tiles of the model's cluster that are joined the same way (tiles 0 and 1,
or 0 and 7), the other six tiles are cut off on every side, and the model's
sweeps run on the whole cluster while this script does the bench's small
allreduce and steps the standard program. Files written to --out, all
hexadecimal:

  load<e>.hex    load transfers of element e: {target, part, address, data}
  expect<e>.hex  the three vector memories after the run, 192 words
  events.hex     global sums to expect and broadcasts to drive: {type, kind, value}
  rings.hex      with --program, one line an allreduce: {row in, column in, row
                 reduce out, row broadcast out, column reduce out, column
                 broadcast out}, the in values sent by a head outside the tile
  case.txt       plusargs for the testbench

With --program the single tile runs a short program of its own, and the
bench's scalar side gives the program's fixed answers instead of the model's
scalar unit. Either ring's head can then sit outside the tile, played by the
bench, which sends a value of its own into the reduce lap and broadcasts what
comes back.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import cluster  # noqa: E402
from cluster import (COEFFICIENTS, KIND_ALPHA, KIND_BETA, KIND_CONFIRM, KIND_DONE, KIND_OMEGA, KIND_ZERO,  # noqa: E402
                     OP_HALT, OP_JUMP, OP_LOOP, OP_REDUCE, OP_SETC, OP_SWEEP, OP_WAIT, POINTS, STANDARD_PROGRAM,
                     SWEEP_A, SWEEP_B, SWEEP_C, SWEEP_CONFIRM, SWEEP_INIT, SWEEP_ZERO_X, TILES, Problem, ScalarSide,
                     halt, jump, loop, reduce, ring_laps, set_counter, sweep, wait)
from fp32 import add32, from_float  # noqa: E402

ZERO = 0x00000000
EVENT_SUM, EVENT_BROADCAST = 1, 2
NORTH, SOUTH, EAST, WEST = cluster.NORTH, cluster.SOUTH, cluster.EAST, cluster.WEST

# Vector regions: (memory, upper half of the words)
REGIONS = {"r": (0, 0), "r0": (0, 1), "p": (1, 0), "t": (1, 1), "x": (2, 0), "v": (2, 1)}

# The standard program moved up by three entries behind SETC and JUMP, with a
# LOOP that jumps to the next entry; the solve is the same
LOOPED_PROGRAM = (
    set_counter(1, 1), jump(3), halt(),
    sweep(SWEEP_INIT), reduce(1), reduce(0), wait(7, 18),
    sweep(SWEEP_A), loop(1, 9), reduce(0), wait(),
    sweep(SWEEP_B), reduce(0), reduce(1), wait(),
    sweep(SWEEP_C), reduce(0), wait(7, 18),
    sweep(SWEEP_CONFIRM), reduce(0), wait(7, 18),
    halt(),
)

# Short programs with the scalar side's answers to their WAITs, in order. Both
# reduce bank 0 twice after one sweep, so the second allreduce must carry the
# local value of the first.
PROGRAMS = {
    "reduce_twice": ((sweep(SWEEP_CONFIRM), reduce(0), reduce(0), wait(), halt()),
                     ((KIND_DONE, ZERO),)),
    "reduce_again": ((sweep(SWEEP_CONFIRM), reduce(0), wait(), reduce(0), wait(), halt()),
                     ((KIND_ALPHA, from_float(0.75)), (KIND_DONE, ZERO))),
}


class ScriptedScalar:
    """The scalar side of a short program: fixed answers, whatever the sums."""

    def __init__(self, answers):
        self.answers = list(answers)
        self.record = {"state": None}
        self.stopped = False

    def offer(self, value):
        pass

    def next_broadcast(self):
        return self.answers.pop(0)


class Element:
    def __init__(self, rng, case):
        self.coef = [[0] * POINTS for _ in range(COEFFICIENTS)]
        for k in range(POINTS):
            self.coef[0][k] = from_float(6.0 + rng.uniform(-0.5, 0.5))
            for j in range(1, COEFFICIENTS):
                self.coef[j][k] = from_float(-1.0 + rng.uniform(-0.3, 0.3))
        if case == "zero":
            self.b = [ZERO] * POINTS
        else:
            self.b = [from_float(rng.uniform(-1.0, 1.0)) for _ in range(POINTS)]
        if case == "special":
            # signed zeros, denormals and a tiny value in b and x
            self.b[0] = 0x80000000
            self.b[9] = 0x00000003
            self.b[17] = 0x80400000
        if case == "nan":
            # a signalling NaN among the coefficients ends the solve with ERROR
            self.coef[2][21] = 0x7F800001
        # stale contents of every vector memory
        self.memory = [[rng.getrandbits(64) for _ in range(64)] for _ in range(3)]
        x0 = [from_float(rng.uniform(-0.2, 0.2)) for _ in range(POINTS)]
        if case == "special":
            x0[3] = 0x80000000
            x0[4] = 0x00000001
        self.store("x", x0)

    def load(self, name):
        memory, upper = REGIONS[name]
        values = []
        for word in self.memory[memory][32 * upper: 32 * upper + 32]:
            values += [word & 0xFFFFFFFF, word >> 32]
        return values

    def store(self, name, values):
        memory, upper = REGIONS[name]
        for w in range(32):
            self.memory[memory][32 * upper + w] = values[2 * w] | (values[2 * w + 1] << 32)


def model_cluster(elements, vertical):
    """The model's cluster with the elements in two joined tiles and the other tiles cut off."""
    placed = [0, 7 if vertical else 1][:len(elements)]
    filler = elements[0]
    missing = 0xFFFFFFFF
    if len(elements) == 2:
        towards, back = (NORTH, SOUTH) if vertical else (EAST, WEST)
        missing &= ~(1 << (4 * placed[0] + towards))
        missing &= ~(1 << (4 * placed[1] + back))
    by_tile = [elements[placed.index(tile)] if tile in placed else filler for tile in range(TILES)]
    problem = Problem(coefficients=[e.coef for e in by_tile], rhs=[e.b for e in by_tile],
                      x0=[e.load("x") for e in by_tile], missing=missing,
                      preload={name: [e.load(name) for e in by_tile] for name in ("r", "r0", "p", "t", "v")})
    return cluster.Cluster(problem), placed


def single_ring_laps(local, incoming):
    """Tokens out of one tile alone on a ring, and the total: a head sends its
    local value, a node whose head is outside adds it to the head's value."""
    leaving = local if incoming is None else add32(incoming, local)
    return leaving, leaving


def run(elements, program, tol2, maxiter, vertical, shared_column, answers=None, outside=None):
    """Step the program as every tile does; return the events, the sweeps and,
    for a single tile with fixed answers, every allreduce's ring tokens."""
    machine, placed = model_cluster(elements, vertical)
    scalar = ScalarSide(tol2, maxiter) if answers is None else ScriptedScalar(answers)
    rings = []
    program = cluster.padded_program(program)
    counters = [0, 0, 0, 0]
    events = []
    sweeps = []

    def sweep(kind):
        machine.run_sweep(kind)
        sweeps.append(kind)
        for element, tile in zip(elements, placed):
            for name in REGIONS:
                element.store(name, machine.vectors[name][tile])

    pc = 0
    while True:
        word = program[pc]
        operation = word >> 28
        if operation == OP_HALT:
            break
        if operation == OP_SWEEP:
            sweep(word & 0x7)
            pc += 1
        elif operation == OP_REDUCE:
            bank = word & 1
            total = ring_laps([machine.banks[tile][bank] for tile in placed], list(range(len(placed))), 0)[1]
            if shared_column:
                total = ring_laps([total] * len(placed), list(range(len(placed))), 0)[1]
            if outside is not None:
                row_in, column_in = (value() if value else None for value in outside)
                row_leaving, row_total = single_ring_laps(machine.banks[placed[0]][bank], row_in)
                column_leaving, total = single_ring_laps(row_total, column_in)
                rings.append((row_in or ZERO, column_in or ZERO, row_leaving, row_total, column_leaving, total))
            events.append((EVENT_SUM, 0, total))
            if not scalar.stopped:
                scalar.offer(total)
            pc += 1
        elif operation == OP_WAIT:
            kind, value = scalar.next_broadcast()
            events.append((EVENT_BROADCAST, kind, value))
            if kind == KIND_BETA:
                machine.scalars["beta"] = value
                pc = word & 0x1F
            elif kind in (KIND_ALPHA, KIND_OMEGA):
                machine.scalars["alpha" if kind == KIND_ALPHA else "omega"] = value
                pc += 1
            elif kind == KIND_CONFIRM:
                pc = (word >> 5) & 0x1F
            else:
                if kind == KIND_ZERO:
                    sweep(SWEEP_ZERO_X)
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
            raise ValueError(f"the program holds operation {operation}")
    return events, sweeps, cluster.STATE_NAMES.get(scalar.record["state"]), rings


def load_transfers(element, program):
    transfers = []
    for word in range(64):
        j, g = divmod(word, 8)
        values = element.coef[j][8 * g: 8 * g + 8] if j < COEFFICIENTS else element.b[8 * g: 8 * g + 8]
        for part in range(4):
            transfers.append((0, part, word, values[2 * part] | (values[2 * part + 1] << 32)))
    for memory in range(3):
        for word in range(64):
            transfers.append((memory + 1, 0, word, element.memory[memory][word]))
    for entry in range(0, len(program), 2):
        high = program[entry + 1] if entry + 1 < len(program) else 0
        transfers.append((4, 0, entry, program[entry] | (high << 32)))
    return transfers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", default="solve", choices=["solve", "converge", "zero", "special", "nan"])
    parser.add_argument("--tiles", type=int, default=1, choices=[1, 2])
    parser.add_argument("--vertical", action="store_true", help="join two tiles north-south")
    parser.add_argument("--shared-column", action="store_true",
                        help="both tiles on the column ring too, so the global sum is add(R, R)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--maxiter", type=int, default=3)
    parser.add_argument("--spoil", action="store_true", help="flip one bit of the expected x, to see the bench fail")
    parser.add_argument("--looped", action="store_true", help="the standard program behind SETC, JUMP and LOOP")
    parser.add_argument("--program", choices=sorted(PROGRAMS), help="a short program with fixed answers, one tile")
    parser.add_argument("--row-head-outside", action="store_true", help="with --program, the bench heads the row ring")
    parser.add_argument("--column-head-outside", action="store_true",
                        help="with --program, the bench heads the column ring")
    args = parser.parse_args()
    if (args.row_head_outside or args.column_head_outside) and not args.program:
        parser.error("a head outside the tile needs --program")
    if args.program and args.tiles != 1:
        parser.error("--program runs on one tile")

    rng = random.Random(args.seed)
    elements = [Element(rng, args.case) for _ in range(args.tiles)]
    answers = None
    outside = None
    if args.program:
        program, answers = PROGRAMS[args.program]
        # numbers in r, so that (r, r) is an ordinary sum
        elements[0].store("r", [from_float(rng.uniform(-1.0, 1.0)) for _ in range(POINTS)])

        def head_value():
            return from_float(rng.uniform(-4.0, 4.0))

        outside = (head_value if args.row_head_outside else None, head_value if args.column_head_outside else None)
    else:
        program = LOOPED_PROGRAM if args.looped else STANDARD_PROGRAM
    loads = [load_transfers(e, program) for e in elements]

    tol2 = from_float(1e-3) if args.case == "converge" else from_float(1e-30)
    events, sweeps, outcome, rings = run(elements, program, tol2, args.maxiter, args.vertical, args.shared_column,
                                         answers, outside)

    if args.spoil:
        elements[0].memory[2][5] ^= 1 << 40

    os.makedirs(args.out, exist_ok=True)
    for index, element in enumerate(elements):
        with open(os.path.join(args.out, f"load{index}.hex"), "w") as out:
            for target, part, address, data in loads[index]:
                out.write(f"{target:x}{part:x}{address:02x}{data:016x}\n")
        with open(os.path.join(args.out, f"expect{index}.hex"), "w") as out:
            for memory in range(3):
                for word in range(64):
                    out.write(f"{element.memory[memory][word]:016x}\n")
    with open(os.path.join(args.out, "events.hex"), "w") as out:
        for kind, broadcast, value in events:
            out.write(f"{kind:x}{broadcast:x}{value:08x}\n")
    iterations = sum(1 for kind in sweeps if kind == SWEEP_C)
    plusargs = f"+loads={len(loads[0])} +events={len(events)} +iterations={iterations}"
    if args.program:
        with open(os.path.join(args.out, "rings.hex"), "w") as out:
            for tokens in rings:
                out.write("".join(f"{value:08x}" for value in tokens) + "\n")
        # a short program settles in a few hundred cycles
        plusargs += (f" +rings={len(rings)} +row_outside={int(args.row_head_outside)}"
                     f" +column_outside={int(args.column_head_outside)} +cycles=5000 +settle=1000")
    with open(os.path.join(args.out, "case.txt"), "w") as out:
        out.write(plusargs + "\n")
    print(f"case {args.program or args.case}: {args.tiles} tile(s), outcome {outcome}, {len(events)} events, "
          f"sweeps {[cluster.SWEEP_NAMES[kind] for kind in sweeps]}")


if __name__ == "__main__":
    main()
