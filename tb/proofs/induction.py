#!/usr/bin/env python3
# ==============================================================================
# induction.py : base case and 1-induction step of an AIGER model
# ==============================================================================

# induction.py MODEL.aig MODEL.ywa WORK_DIR JOBS TIMEOUT
#
# The model's bad states are its assertions, every latch starts at 0, and it has
# no constraints. The base case asks whether any assertion can fail in the start
# state. The step asks, for one assertion at a time, whether it can fail after
# one transition from a state in which every assertion held. Together they are
# 1-induction on the conjunction of all assertions. The Glucose solver in yosys-abc
# decides each query, and a query that it cannot decide in time fails the proof.

import concurrent.futures
import json
import os
import subprocess
import sys


# ------------------------------------------------------------------------------
# AIGER model
# ------------------------------------------------------------------------------

class Model:
    def __init__(self, path):
        data = open(path, "rb").read()
        self.data = data
        self.pos = data.index(b"\n") + 1
        header = data[:self.pos].split()
        if header[0] != b"aig" or len(header) < 7:
            sys.exit("induction: %s is not a binary AIGER file with bad states" % path)
        fields = [int(x) for x in header[1:]] + [0] * 4
        self.max_var, self.inputs, self.latches, self.outputs, self.ands, self.bad_count = fields[:6]
        constraints, justice, fairness = fields[6:9]
        if constraints or justice or fairness:
            sys.exit("induction: the model has constraints or liveness properties")
        self.latch_next = []
        for _ in range(self.latches):
            parts = self.line().split()
            if len(parts) > 1 and parts[1] != "0":
                sys.exit("induction: a latch does not start at 0")
            self.latch_next.append(int(parts[0]))
        for _ in range(self.outputs):
            self.line()
        self.bad = [int(self.line()) for _ in range(self.bad_count)]
        self.gates = []
        for k in range(self.ands):
            lhs = 2 * (self.inputs + self.latches + k + 1)
            first = lhs - self.delta()
            second = first - self.delta()
            self.gates.append((lhs, first, second))

    def line(self):
        end = self.data.index(b"\n", self.pos)
        text = self.data[self.pos:end].decode()
        self.pos = end + 1
        return text

    def delta(self):
        value = 0
        shift = 0
        while True:
            byte = self.data[self.pos]
            self.pos += 1
            value |= (byte & 0x7F) << shift
            if not byte & 0x80:
                return value
            shift += 7


# ------------------------------------------------------------------------------
# Combinational queries
# ------------------------------------------------------------------------------

class Query:
    def __init__(self):
        self.variables = 0
        self.input_count = 0
        self.gates = []

    def new_input(self):
        self.variables += 1
        self.input_count += 1
        return 2 * self.variables

    def conjunction(self, a, b):
        if a == 0 or b == 0:
            return 0
        if a == 1:
            return b
        if b == 1:
            return a
        self.variables += 1
        self.gates.append((2 * self.variables, max(a, b), min(a, b)))
        return 2 * self.variables

    def frame(self, model, latch_literals, input_literals):
        """the model's literals as query literals, for one time frame"""
        mapping = {0: 0}
        for i in range(model.inputs):
            mapping[2 * (i + 1)] = input_literals[i]
        for j in range(model.latches):
            mapping[2 * (model.inputs + 1 + j)] = latch_literals[j]

        def translate(literal):
            return mapping[literal & ~1] ^ (literal & 1)

        for lhs, first, second in model.gates:
            mapping[lhs] = self.conjunction(translate(first), translate(second))
        return translate

    def write(self, path, output):
        def encode(value):
            out = bytearray()
            while value & ~0x7F:
                out.append((value & 0x7F) | 0x80)
                value >>= 7
            out.append(value)
            return bytes(out)

        with open(path, "wb") as handle:
            handle.write(("aig %d %d 0 1 %d\n" % (self.variables, self.input_count, len(self.gates))).encode())
            handle.write(("%d\n" % output).encode())
            for lhs, first, second in self.gates:
                handle.write(encode(lhs - first) + encode(first - second))


def base_query(model, path):
    query = Query()
    inputs = [query.new_input() for _ in range(model.inputs)]
    start = query.frame(model, [0] * model.latches, inputs)
    none = 1
    for literal in model.bad:
        none = query.conjunction(none, start(literal) ^ 1)
    query.write(path, none ^ 1)


def step_query(model, index, path):
    query = Query()
    state = [query.new_input() for _ in range(model.latches)]
    first_inputs = [query.new_input() for _ in range(model.inputs)]
    second_inputs = [query.new_input() for _ in range(model.inputs)]
    first = query.frame(model, state, first_inputs)
    held = 1
    for literal in model.bad:
        held = query.conjunction(held, first(literal) ^ 1)
    second = query.frame(model, [first(literal) for literal in model.latch_next], second_inputs)
    query.write(path, query.conjunction(held, second(model.bad[index])))


# ------------------------------------------------------------------------------
# Decisions
# ------------------------------------------------------------------------------

def decide(path, timeout):
    try:
        run = subprocess.run(["yosys-abc", "-c", "read_aiger %s; &get; &glucose" % path], capture_output=True,
                             text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    text = run.stdout + run.stderr
    if run.returncode != 0:
        return "ERROR"
    if "UNSATISFIABLE" in text:
        return "HOLDS"
    if "SATISFIABLE" in text:
        return "FAILS"
    return "UNDECIDED"


def main(aig, ywa, work, jobs, timeout):
    model = Model(aig)
    names = [entry[0] if entry else "bad %d" % k for k, entry in enumerate(json.load(open(ywa))["asserts"])]
    if len(names) != model.bad_count or model.bad_count == 0:
        sys.exit("induction: %d assertions in the map, %d bad states in the model" % (len(names), model.bad_count))
    os.makedirs(work, exist_ok=True)
    print("induction: %d latches, %d inputs, %d gates, %d assertions" %
          (model.latches, model.inputs, model.ands, model.bad_count))

    base_path = os.path.join(work, "base.aig")
    base_query(model, base_path)
    base = decide(base_path, timeout)
    print("induction: base case %s" % base)

    def step(index):
        path = os.path.join(work, "step_%d.aig" % index)
        step_query(model, index, path)
        verdict = decide(path, timeout)
        if verdict == "HOLDS":
            os.remove(path)
        return index, verdict

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for index, verdict in pool.map(step, range(model.bad_count)):
            if verdict != "HOLDS":
                failures += 1
                print("induction: step %s for %s" % (verdict, names[index]))
    print("induction: step holds for %d of %d assertions" % (model.bad_count - failures, model.bad_count))
    if base != "HOLDS" or failures:
        print("induction: FAIL")
        return 1
    print("induction: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: induction.py MODEL.aig MODEL.ywa WORK_DIR JOBS TIMEOUT")
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5])))
