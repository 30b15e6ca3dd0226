import os
import pathlib

import numba
import numpy as np
from kyupy import logic, logic_sim
from kyupy.logic_sim import LogicSim4V

# Without NUMBA_CACHE_DIR the cache lands beside this file, in the source tree, so a run that names
# no folder caches under build/. The setting must be made before the kernels below are declared.
numba.config.CACHE_DIR = os.environ.setdefault(
    'NUMBA_CACHE_DIR', str(pathlib.Path(__file__).resolve().parents[2] / 'build' / 'numba'))

# The four-valued kernel is compiled once into the cache folder, not in every run.
c_prop_4v_cpu = numba.njit(cache=True)(logic_sim.c_prop_4v_cpu.py_func)
logic_sim.c_prop_4v_cpu = c_prop_4v_cpu


@numba.njit(cache=True)
def cone_ops(start, op_of_line, next_start, next_lines, observed_line, stamp, mark, ops_out, ppos_out):
    """Operations of the fan-out cone of a line in schedule order, and the observed lines that it reaches."""
    ops_count = 0
    ppo_count = 0
    stack = np.empty(len(op_of_line), dtype=np.int32)
    depth = 0
    stack[depth] = start
    depth += 1
    mark[start] = stamp
    while depth > 0:
        depth -= 1
        line = stack[depth]
        if op_of_line[line] >= 0:
            ops_out[ops_count] = op_of_line[line]
            ops_count += 1
        if observed_line[line]:
            ppos_out[ppo_count] = line
            ppo_count += 1
        for position in range(next_start[line], next_start[line + 1]):
            following = next_lines[position]
            if mark[following] != stamp:
                mark[following] = stamp
                stack[depth] = following
                depth += 1
    selected = np.sort(ops_out[:ops_count])
    return selected, ppos_out[:ppo_count].copy()


@numba.njit(cache=True)
def run_faults(ops, c_locs, c, good, fault_lines, fault_models, fault_mask, tmp_idx, tmp2_idx,
               op_of_line, next_start, next_lines, observed_line, valid, detections):
    """Simulates each fault on its cone and writes the detecting pattern bits of each fault."""
    mark = np.zeros(len(op_of_line), dtype=np.int32)
    ops_buffer = np.empty(len(ops), dtype=np.int32)
    ppo_buffer = np.empty(len(op_of_line), dtype=np.int32)
    for index in range(len(fault_lines)):
        line = fault_lines[index]
        selected, ppos = cone_ops(line, op_of_line, next_start, next_lines, observed_line, index + 1, mark,
                                  ops_buffer, ppo_buffer)
        if len(ppos) == 0:
            continue
        c_prop_4v_cpu(ops[selected], c_locs, c, line, fault_mask, fault_models[index], tmp_idx, tmp2_idx)
        for ppo in ppos:
            location = c_locs[ppo]
            for byte in range(c.shape[2]):
                good_low = good[location, 0, byte]
                good_high = good[location, 1, byte]
                bad_low = c[location, 0, byte]
                bad_high = c[location, 1, byte]
                known = ~(good_low ^ good_high) & ~(bad_low ^ bad_high)
                detections[index, byte] |= known & (good_low ^ bad_low) & valid[byte]
        for op in selected:
            location = c_locs[ops[op, 1]]
            c[location] = good[location]


class FaultSimulator:
    """Pattern-parallel simulation of single stuck-at faults on the kyupy schedule."""

    def __init__(self, circuit, sims=256):
        self.sim = LogicSim4V(circuit, sims=sims)
        self.sims = sims
        lines = len(circuit.lines)
        ops = self.sim.ops
        self.op_of_line = np.full(lines, -1, dtype=np.int32)
        self.op_of_line[ops[:, 1]] = np.arange(len(ops), dtype=np.int32)
        self.observed_line = np.zeros(lines, dtype=np.bool_)
        following = [[] for _ in range(lines)]
        for line in circuit.lines:
            reader = line.reader
            if 'dff' in reader.kind.lower():
                self.observed_line[line.index] = True
            elif len(reader.outs) > 0 and reader not in circuit.io_nodes:
                following[line.index] = [out.index for out in reader.outs if out is not None]
        counts = np.array([len(entry) for entry in following], dtype=np.int32)
        self.next_start = np.zeros(lines + 1, dtype=np.int32)
        np.cumsum(counts, out=self.next_start[1:])
        self.next_lines = np.array([item for entry in following for item in entry], dtype=np.int32)
        self.s_nodes = circuit.s_nodes
        self.good = None

    def load(self, assignment):
        """assignment: (s_len, patterns) array of kyupy values, at most sims patterns."""
        count = assignment.shape[1]
        self.sim.s_assign[:, :] = logic.UNKNOWN
        self.sim.s_assign[:, :count] = assignment
        self.sim.s_to_c()
        self.sim.c_prop()
        self.sim.c_to_s()
        self.good = self.sim.c.copy()
        self.valid = np.zeros(self.sim.c.shape[2], dtype=np.uint8)
        bits = np.zeros(self.sim.c.shape[2] * 8, dtype=np.uint8)
        bits[:count] = 1
        self.valid = np.packbits(bits, bitorder='little')
        self.count = count
        return self.sim.s_result[:, :count].copy()

    def run(self, fault_lines, fault_models):
        detections = np.zeros((len(fault_lines), self.sim.c.shape[2]), dtype=np.uint8)
        if len(fault_lines) == 0:
            return detections
        run_faults(self.sim.ops, self.sim.c_locs, self.sim.c, self.good,
                   np.asarray(fault_lines, dtype=np.int32), np.asarray(fault_models, dtype=np.int64),
                   self.sim._full_mask, self.sim.tmp_idx, self.sim.tmp2_idx,
                   self.op_of_line, self.next_start, self.next_lines, self.observed_line, self.valid, detections)
        return detections
