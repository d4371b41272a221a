"""Cycle model of one npa_slice: issue rule, in-flight check, events, context port and taps stream.

Public names: SliceInputs, SliceOutputs, SliceModel, EVT_UPDATE, EVT_SKIP, EVT_FROZEN
"""

from collections import namedtuple

import npa_model as arith

EVT_UPDATE = 0
EVT_SKIP = 1
EVT_FROZEN = 2

WRITE_STAGE = 16                        # S17 is 16 cycles after the issue cycle (S1)
EVENT_QUEUE_DEPTH = 2

SliceInputs = namedtuple(
    "SliceInputs",
    "rst_n smp_valid smp_data cfg_load cfg_lambda cfg_lambda_inv cfg_freeze cfg_dir "
    "ctx_req_valid ctx_req_write ctx_req_sel ctx_req_last ctx_req_addr ctx_req_wdata")
SliceInputs.__new__.__defaults__ = (
    1, 0, 0, 0, arith.LAMBDA_INIT, arith.LAMBDA_INV_INIT, 0, 0, 0, 0, 0, 0, 0, 0)

SliceOutputs = namedtuple(
    "SliceOutputs",
    "tap_valid tap_data evt_valid evt_track evt_kind ctx_req_ready ctx_rsp_valid ctx_rsp_rdata spare_out")

MATRIX_WORD_INIT, TAPS_WORD_INIT = arith.words_from_context(arith.INITIAL_CONTEXT)


class Sample:
    def __init__(self, first_cycle, track, address, noise, n1, n2, lam, lam_inv):
        self.first_cycle = first_cycle
        self.track = track
        self.address = address
        self.noise = noise
        self.n1 = n1
        self.n2 = n2
        self.lam = lam
        self.lam_inv = lam_inv


class SliceModel:
    """Call step() once per clk_core cycle with the inputs present in that cycle.

    step() returns the outputs of that cycle and then advances to the next one. ctx_req_ready depends on the
    request presented in the same cycle, as in the RTL.
    """

    def __init__(self, interval=2, clamp=False, diagonal_flag=False):
        assert interval in (2, 4)
        self.interval = interval
        self.floor = arith.DENOM_FLOOR_CLAMP if clamp else arith.DENOM_FLOOR
        self.diagonal_flag = diagonal_flag
        self.matrix_ram = [0] * 128
        self.taps_ram = [0] * 128
        self.cycle = 0
        self.reset()

    def reset(self):
        self.phase = 0
        self.valid = [False] * 128
        self.history = [(0, 0)] * 4
        self.lam = arith.LAMBDA_INIT
        self.lam_inv = arith.LAMBDA_INV_INIT
        self.freeze = 0
        self.direction = 0
        self.input_register = None
        self.holding = None
        self.last_issue = None
        self.lru = [0, 1, 2, 3]
        self.in_flight = []
        self.events = []
        self.tap_pending = None
        self.rsp_pending = []
        self.open_address = None
        self.waiting_address = None
        self.sticky_diagonal = 0
        self.sample_cycle = None
        self.update_log = []

    # CONTEXT MEMORY
    def read_context(self, address):
        if not self.valid[address]:
            return arith.INITIAL_CONTEXT
        return arith.context_from_words(self.matrix_ram[address], self.taps_ram[address])

    def read_word(self, address, select):
        if not self.valid[address]:
            return TAPS_WORD_INIT if select else MATRIX_WORD_INIT
        return self.taps_ram[address] if select else self.matrix_ram[address]

    # HAZARD CHECKS
    def busy_in_flight(self, address, include_issue_cycle):
        for entry in self.in_flight:
            if entry["address"] != address:
                continue
            if entry["issue"] < self.cycle or include_issue_cycle:
                return True
        return False

    def claimed_address(self):
        if self.open_address is not None:
            return self.open_address
        return self.waiting_address

    def conflicts(self, address):
        return self.busy_in_flight(address, False) or self.claimed_address() == address

    def can_issue(self):
        if self.interval == 2:
            return self.phase == 0
        return self.last_issue is None or self.cycle - self.last_issue >= 4

    def writes_now(self):
        return any(entry["issue"] + WRITE_STAGE == self.cycle for entry in self.in_flight)

    def arriving_word(self):
        if self.input_register is None:
            return None
        track = (self.input_register >> 14) & 3
        return None if (self.freeze >> track) & 1 else self.input_register

    def port_cycle(self):
        if self.interval == 2:
            return self.phase == 1
        candidate = self.holding is not None or self.arriving_word() is not None
        return not (candidate and self.can_issue()) and not self.writes_now()

    def request_ready(self, inputs):
        if not inputs.rst_n or not self.port_cycle():
            return 0
        if self.open_address is not None:
            return 1
        return 0 if self.busy_in_flight(inputs.ctx_req_addr, True) else 1

    # ISSUE RULE
    def less_recent(self, waiting, arriving):
        if self.lru.index(arriving.track) < self.lru.index(waiting.track):
            return arriving, waiting
        return waiting, arriving

    def issue(self, sample, decisions):
        if self.conflicts(sample.address):
            decisions.append((sample.track, EVT_SKIP))
            return
        context = self.read_context(sample.address)
        result = arith.update(context, sample.noise, sample.n1, sample.n2, sample.lam, sample.lam_inv, self.floor)
        self.in_flight.append({"issue": self.cycle, "address": sample.address, "result": result})
        self.update_log.append((self.cycle, sample.address, context, sample, result))
        self.last_issue = self.cycle
        self.lru.remove(sample.track)
        self.lru.append(sample.track)
        decisions.append((sample.track, EVT_UPDATE))

    def decide_interval_2(self, arriving, decisions):
        waiting = self.holding
        assert waiting is None or arriving is None, "samples closer than two cycles"
        candidate = waiting or arriving
        self.holding = None
        if candidate is None:
            return
        if self.phase == 0:
            self.issue(candidate, decisions)
        else:
            assert waiting is None
            self.holding = candidate

    def decide_interval_4(self, arriving, decisions):
        waiting = self.holding
        self.holding = None
        can = self.can_issue()
        if waiting is not None and arriving is not None:
            if can:
                winner, loser = self.less_recent(waiting, arriving)
                if winner is waiting:
                    self.issue(waiting, decisions)
                    decisions.append((arriving.track, EVT_SKIP))
                else:
                    decisions.append((waiting.track, EVT_SKIP))
                    self.issue(arriving, decisions)
            elif self.cycle - waiting.first_cycle >= 2:
                decisions.append((waiting.track, EVT_SKIP))
                self.holding = arriving
            else:
                winner, loser = self.less_recent(waiting, arriving)
                decisions.append((loser.track, EVT_SKIP))
                self.holding = winner
        elif waiting is not None:
            if can:
                self.issue(waiting, decisions)
            elif self.cycle - waiting.first_cycle >= 2:
                decisions.append((waiting.track, EVT_SKIP))
            else:
                self.holding = waiting
        elif arriving is not None:
            if can:
                self.issue(arriving, decisions)
            else:
                self.holding = arriving

    # ONE CYCLE
    def step(self, inputs=None, **fields):
        inputs = inputs or SliceInputs(**fields)

        # outputs of this cycle
        tap_valid, tap_data = (1, self.tap_pending) if self.tap_pending is not None else (0, 0)
        evt_valid, evt_track, evt_kind = (1,) + self.events[0] if self.events else (0, 0, 0)
        rsp = [entry for entry in self.rsp_pending if entry[0] == self.cycle]
        rsp_valid, rsp_data = (1, rsp[0][1]) if rsp else (0, 0)
        ready = self.request_ready(inputs)
        spare = self.sticky_diagonal if self.diagonal_flag else 0
        outputs = SliceOutputs(tap_valid, tap_data, evt_valid, evt_track, evt_kind, ready, rsp_valid, rsp_data,
                               spare)

        if not inputs.rst_n:
            self.reset()
            self.cycle += 1
            return outputs

        if self.events:
            self.events.pop(0)
        self.rsp_pending = [entry for entry in self.rsp_pending if entry[0] > self.cycle]
        self.tap_pending = None
        decisions = []

        # first S1 cycle of the captured sample
        arriving = None
        if self.input_register is not None:
            word = self.input_register
            track, pattern, noise = arith.split_sample_word(word)
            n1, n2 = self.history[track]
            self.history[track] = (noise, n1)
            address = arith.context_address(self.direction, track, pattern)
            if (self.freeze >> track) & 1:
                frozen = (track, EVT_FROZEN)
            else:
                frozen = None
                arriving = Sample(self.cycle, track, address, noise, n1, n2, self.lam, self.lam_inv)
        else:
            frozen = None

        # issue decision, the waiting sample ahead of the arriving one
        if self.interval == 2:
            self.decide_interval_2(arriving, decisions)
        else:
            self.decide_interval_4(arriving, decisions)
        if frozen is not None:
            decisions.append(frozen)
        self.events.extend(decisions)
        assert len(self.events) <= EVENT_QUEUE_DEPTH, "event queue overflow"

        # context port
        if inputs.ctx_req_valid and ready:
            address = inputs.ctx_req_addr
            if self.open_address is not None:
                assert address == self.open_address, "request for a context other than the open one"
            if inputs.ctx_req_write:
                word = inputs.ctx_req_wdata & ((1 << 64) - 1)
                if inputs.ctx_req_sel:
                    self.taps_ram[address] = word
                    taps = arith.unpack_taps(word)
                    self.tap_pending = arith.taps_word(address, arith.INITIAL_CONTEXT._replace(
                        w0=taps[0], w1=taps[1], s=taps[2]))
                else:
                    self.matrix_ram[address] = word
                if inputs.ctx_req_last:
                    self.valid[address] = True
            else:
                self.rsp_pending.append((self.cycle + 2, self.read_word(address, inputs.ctx_req_sel)))
            self.open_address = None if inputs.ctx_req_last else address

        # A word left on the port claims its context for the next cycle, so that no new update of that context
        # can issue ahead of it and hold it off again. The RTL takes a word in its second cycle on the port at
        # the earliest, and the model may take it in its first, but the context is claimed from the second
        # cycle either way, as waiting or as open.
        self.waiting_address = inputs.ctx_req_addr if inputs.ctx_req_valid and not ready else None

        # write-back in S17
        for entry in [entry for entry in self.in_flight if entry["issue"] + WRITE_STAGE == self.cycle]:
            assert self.tap_pending is None
            result = entry["result"]
            address = entry["address"]
            self.matrix_ram[address], self.taps_ram[address] = arith.words_from_context(result.context)
            self.valid[address] = True
            self.tap_pending = arith.taps_word(address, result.context)
            if result.sat_diag:
                self.sticky_diagonal = 1
            self.in_flight.remove(entry)

        # input register and configuration
        if inputs.smp_valid:
            assert self.sample_cycle is None or self.cycle - self.sample_cycle >= 2, "samples one cycle apart"
            self.sample_cycle = self.cycle
            self.input_register = inputs.smp_data & 0xFFFF
        else:
            self.input_register = None
        if inputs.cfg_load:
            self.lam = inputs.cfg_lambda
            self.lam_inv = inputs.cfg_lambda_inv
            self.freeze = inputs.cfg_freeze
            self.direction = inputs.cfg_dir

        self.phase ^= 1
        self.cycle += 1
        return outputs
