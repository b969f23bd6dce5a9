"""Transaction-level reference model of raq_top, from the portumna-raq interface document.

The model takes the tile's events in the order in which they were seen at the ports: segments taken
at ingress, segments sent on egress, register accesses, AXI bursts and errors, and resets. It keeps
each flow's window as the specification gives it and raises ModelError where the design's behaviour
departs from it. Data contents are not modelled; the testbench compares them.
"""

from collections import deque

WINDOW = 64
SEQ_MOD = 1 << 24
HALF = 1 << 23
SLICES = 4
FLOWS = 512

# A register access is printed when it ends; it reached clk_core at most this many cycles earlier
ACCESS_CYCLES = 80

COUNTERS = ["SEG_IN", "SEG_OUT", "DROP_LATE", "DROP_DUP", "DROP_WIN", "DROP_FULL", "DROP_FMT",
            "SPILL", "REFILL", "ERR", "AXI_ERR"]
COUNTER_BASE = 0x040

# address: (name, access, reset value, writable mask)
REGISTERS = {
    0x000: ("ID", "RO", 0x52410100, 0),
    0x004: ("CTRL", "RW", 0x00000000, 0x00000003),
    0x008: ("STATUS", "RO", None, 0),
    0x00C: ("WATERMARK", "RW", 0x00002010, 0x0000FFFF),
    0x010: ("SPILL_BASE_LO", "RW", 0x00000000, 0xFFFFFE00),
    0x014: ("SPILL_BASE_HI", "RW", 0x00000000, 0xFFFFFFFF),
    0x018: ("AXI_ATTR", "RW", 0x00000033, 0x000077FF),
    0x020: ("FLOW_CMD", "RW", 0x00000000, 0x000031FF),
    0x024: ("FLOW_SEQ", "RW", 0x00000000, 0x00FFFFFF),
    0x028: ("FLOW_RESULT", "RO", 0x00000000, 0),
}
for index, name in enumerate(COUNTERS):
    REGISTERS[COUNTER_BASE + 4 * index] = ("CNT_" + name, "RC", 0, 0)


class ModelError(Exception):
    pass


def lines_of(nbytes):
    return (nbytes + 31) // 32


class Flow:
    def __init__(self):
        self.next_seq = 0
        self.bits = 0
        self.resident = {}       # seq: (bytes, maybe, cycle) behind a hole
        self.released = deque()  # [seq, bytes, maybe, error, cycle] in egress order
        self.history = deque()   # (cycle, next_seq, window empty) after each recent arrival
        self.old = deque()       # released before a re-arm that has not drained yet
        self.errors = set()


class RaqModel:
    def __init__(self):
        self.registers = {}
        self.uncertain = {}
        self.reset_core()

    # Core reset: every clk_core flop, contexts back to next_seq 0 with an empty window
    def reset_core(self):
        self.flows = [Flow() for _ in range(FLOWS)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.registers = {addr: reg[2] for addr, reg in REGISTERS.items() if reg[2] is not None}
        self.uncertain = {}
        self.command = None
        self.read_errors = 0
        self.in_reset = True
        self.reset_window = True

    def end_core_reset(self):
        self.in_reset = False

    # Ingress: one whole segment taken on in_
    def arrive(self, cycle, flow, seq, nbytes, nlines, retransmission=False, full=False):
        state = self.flows[flow]
        self.counters["SEG_IN"] += 1
        if not 64 <= nbytes <= 256 or nlines != lines_of(nbytes):
            if retransmission:
                raise ModelError(f"retransmitted flow {flow} seq {seq} is malformed")
            self.counters["DROP_FMT"] += 1
            return "fmt"
        offset = (seq - state.next_seq) % SEQ_MOD
        if offset >= HALF:
            decision = "late"
        elif offset >= WINDOW:
            decision = "win"
        elif offset and (state.bits >> offset) & 1:
            decision = "dup"
        elif full:
            if offset == 0:
                raise ModelError(f"flow {flow} seq {seq} was dropped for want of pairs, but it fills the head")
            decision = "full"
        else:
            decision = "accept"
        if retransmission and (decision != "accept" or offset):
            raise ModelError(f"retransmitted flow {flow} seq {seq} is judged {decision} at offset {offset}")
        if decision != "accept":
            self.counters["DROP_" + {"late": "LATE", "win": "WIN", "dup": "DUP", "full": "FULL"}[decision]] += 1
            return decision
        maybe = bool(self.command and self.command["flow"] == flow and self.command["op"] == 1)
        state.bits |= 1 << offset
        state.resident[seq] = (nbytes, maybe, cycle)
        while state.bits & 1:
            nbytes_now, maybe_now, cycle_now = state.resident.pop(state.next_seq)
            state.released.append([state.next_seq, nbytes_now, maybe_now, state.next_seq in state.errors, cycle_now])
            state.bits >>= 1
            state.next_seq = (state.next_seq + 1) % SEQ_MOD
        if self.command and self.command["flow"] == flow and self.command["op"] == 0:
            self.command["seen"].add((state.next_seq, state.bits == 0))
        state.history.append((cycle, state.next_seq, state.bits == 0))
        while len(state.history) > 1 and state.history[1][0] < cycle - 4 * ACCESS_CYCLES:
            state.history.popleft()
        return "accept"

    # Egress: one whole segment sent on out_
    def leave(self, flow, seq, nbytes, error):
        state = self.flows[flow]
        self.counters["SEG_OUT"] += 1
        if error:
            self.counters["ERR"] += 1
        if state.old and state.old[0][0] != seq:
            self.settle(flow)
        queue = state.old if state.old else state.released
        if not queue:
            raise ModelError(f"flow {flow} sent seq {seq}, which is not due (nothing released)")
        want = queue[0]
        if want[0] != seq:
            raise ModelError(f"flow {flow} sent seq {seq}, expected seq {want[0]}")
        queue.popleft()
        expected_error = want[3] or seq in state.errors
        state.errors.discard(seq)
        if bool(error) != expected_error:
            raise ModelError(f"flow {flow} seq {seq} has out_err {int(error)}, expected {int(expected_error)}")
        if error and nbytes != 0:
            raise ModelError(f"error line of flow {flow} seq {seq} has out_bytes {nbytes}")
        if not error and nbytes != want[1]:
            raise ModelError(f"flow {flow} seq {seq} has out_bytes {nbytes}, expected {want[1]}")

    # Segments queued before a re-arm that never left were judged against the new head: late
    def settle(self, flow):
        state = self.flows[flow]
        while state.old:
            seq, _, maybe, _, _ = state.old.popleft()
            if not maybe:
                raise ModelError(f"flow {flow} seq {seq} was queued before the re-arm and never left")
            self.counters["DROP_LATE"] += 1

    def settle_all(self):
        for flow in range(FLOWS):
            self.settle(flow)

    def mark_error(self, flow, seq, responses, read):
        state = self.flows[flow]
        if read:
            self.read_errors += 1
        for entry in state.released:
            if entry[0] == seq:
                entry[3] = True
        state.errors.add(seq)
        self.counters["AXI_ERR"] += responses

    def spill(self):
        self.counters["SPILL"] += 1

    def refill(self):
        self.counters["REFILL"] += 1

    # Flow commands. The command met the flow's segments somewhere within the access that started it.
    def start_command(self, value, cycle):
        if self.command:
            self.finish_command()
        op, flow = (value >> 12) & 3, value & 0x1FF
        state = self.flows[flow]
        seen = {(state.next_seq, state.bits == 0)}
        before = [entry for entry in state.history if entry[0] < cycle - ACCESS_CYCLES]
        seen |= {entry[1:] for entry in state.history if entry[0] >= cycle - ACCESS_CYCLES}
        if before:
            seen.add(before[-1][1:])
        if op == 1:
            for entry in state.released:
                if entry[4] >= cycle - ACCESS_CYCLES:
                    entry[2] = True
            for seq, (nbytes, _, arrived) in list(state.resident.items()):
                if arrived >= cycle - ACCESS_CYCLES:
                    state.resident[seq] = (nbytes, True, arrived)
        self.command = {"op": op, "flow": flow, "seen": seen}

    def finish_command(self):
        command, self.command = self.command, None
        if command["op"] != 1:
            return
        state = self.flows[command["flow"]]
        state.old.extend(state.released)
        state.released = deque()
        state.resident = {}
        state.bits = 0
        state.next_seq = self.registers[0x024]

    def check_result(self, value):
        command = self.command
        if not command or not value >> 31:
            return
        result = (value & 0xFFFFFF, bool((value >> 24) & 1))
        if command["op"] == 1:
            if result != (self.registers[0x024], True):
                raise ModelError(f"re-arm of flow {command['flow']}: FLOW_RESULT {value:08x}")
        elif result not in command["seen"]:
            raise ModelError(f"status read of flow {command['flow']}: FLOW_RESULT {value:08x}, "
                             f"expected one of {sorted(command['seen'])}")
        self.finish_command()

    # Register access, as ended on AHB-Lite
    def access(self, cycle, write, addr, size, data, error):
        reg = REGISTERS.get(addr)
        may_fail = self.in_reset or self.reset_window
        if not error and not self.in_reset:
            self.reset_window = False
        bad_op = write and addr == 0x020 and (data >> 12) & 3 > 1
        if size != 2 or reg is None or (write and reg[1] == "RO") or bad_op:
            if not error:
                raise ModelError(f"{'write' if write else 'read'} of {addr:03x} size {size} ended OKAY, expected ERROR")
            return
        if error:
            busy = write and addr == 0x020 and self.command is not None
            if not (may_fail or busy):
                raise ModelError(f"{'write' if write else 'read'} of {addr:03x} ended with ERROR")
            return
        if may_fail and self.in_reset:
            return
        if write:
            self.uncertain.pop(addr, None)
            if reg[1] == "RC":
                self.counters[reg[0][4:]] = 0
                if reg[0] == "CNT_REFILL":
                    self.read_errors = 0
            else:
                self.registers[addr] = data & reg[3]
                if addr == 0x020:
                    self.start_command(data, cycle)
            return
        if reg[1] == "RC":
            self.settle_all()
            want = [self.counters[reg[0][4:]]]
            if reg[0] == "CNT_REFILL":
                want = [want[0] - self.read_errors]
        elif addr == 0x028:
            self.check_result(data)
            return
        elif addr == 0x008:
            self.check_idle(cycle, data)
            return
        elif addr in self.registers and addr != 0x008:
            want = [self.registers[addr]] + self.uncertain.get(addr, [])
        else:
            return
        if data not in want:
            raise ModelError(f"{reg[0]} reads {data:08x}, expected {' or '.join(f'{v:08x}' for v in want)}")

    # A slice reads idle in STATUS only with none of its segments held behind a hole, on chip or in host
    # memory. Segments that arrived while the read may already have been served, that a re-arm may take,
    # or whose spill write failed are left out.
    def check_idle(self, cycle, value):
        for slice_index in range(SLICES):
            if not (value >> (8 + slice_index)) & 1:
                continue
            for flow in range(slice_index, FLOWS, SLICES):
                state = self.flows[flow]
                for seq, (_, maybe, arrived) in state.resident.items():
                    if not maybe and seq not in state.errors and arrived < cycle - 2 * ACCESS_CYCLES:
                        raise ModelError(f"STATUS {value:08x} shows slice {slice_index} idle while flow {flow} "
                                         f"seq {seq} is held")

    # A transfer put on the bus in the two clk_fab cycles after rst_fab_n rises is not taken
    def early_access(self, write, addr, error):
        if error:
            raise ModelError(f"{'write' if write else 'read'} of {addr:03x} in the first two cycles after "
                             "rst_fab_n ended with ERROR, expected OKAY and no effect")

    # A write cut short by rst_fab_n took full effect or none
    def cut(self, write, addr, size, data):
        reg = REGISTERS.get(addr)
        if write and reg and reg[1] == "RW" and size == 2:
            self.uncertain.setdefault(addr, []).append(data & reg[3])

    # Everything accepted has left, apart from segments behind a hole
    def pending(self):
        return [(flow, entry[0]) for flow, state in enumerate(self.flows)
                for queue in (state.released, state.old) for entry in queue if not entry[2]]
