"""Cycle model of the core side of npa_top, with transaction helpers for the two fabric ports.

Public names: TopModel, StreamDecoder, ContextFramer, ContextCommand, status_beats, command_word,
    SAVE, RESTORE, OP_LAMBDA, OP_FREEZE, OP_DIRECTION, OP_STATUS, STATUS_WORD_ADDRESS
"""

from collections import namedtuple

import npa_model as arith
from npa_slice_model import SliceModel, SliceInputs

SLICES = 8

# CONFIGURATION OPCODES
OP_LAMBDA = 0
OP_FREEZE = 1
OP_DIRECTION = 2
OP_STATUS = 3

# LATENCIES FROM THE TOP PORT
SAMPLE_LATENCY = 1
LOAD_LATENCY = 2
LAMBDA_LOAD_LATENCY = 20
STATUS_JOIN_LATENCY = 2                 # first cycle in which the request can be served
STATUS_QUEUE_DEPTH = 8
STATUS_WORD_ADDRESS = 0x0080

# CONTEXT COMMANDS
SAVE = 0
RESTORE = 1
ContextCommand = namedtuple("ContextCommand", "operation slice address matrix_word taps_word")


def command_word(operation, slice_index, address):
    return (1 << 63) | (operation << 60) | (slice_index << 8) | address


def status_beats(address, value):
    return [address & 0xFFFF, value & 0xFFFFFFFF]


class StreamDecoder:
    """Header and payload framing of one sample stream."""

    def __init__(self):
        self.previous_valid = 0
        self.opcode = None

    def word(self, valid, data):
        """Return ('drop'|'sample'|'header'|'payload', opcode, data) or None for an idle cycle."""
        previous = self.previous_valid
        self.previous_valid = valid
        if not valid:
            return None
        if previous:
            return ("drop", None, data)
        if self.opcode is not None:
            opcode, self.opcode = self.opcode, None
            return ("payload", opcode, data & 0xFFFF)
        track, pattern, noise = arith.split_sample_word(data)
        if noise == arith.HEADER_NOISE:
            self.opcode = pattern
            return ("header", pattern, data)
        return ("sample", None, data & 0xFFFF)


class ContextFramer:
    """Command framing of the words on ctx_in, in fabric order."""

    def __init__(self):
        self.pending = None
        self.abandoned = 0

    def word(self, data):
        """Return a ContextCommand once one is complete, otherwise None."""
        if data >> 63:
            if self.pending is not None:
                self.abandoned += 1
                self.pending = None
            operation = (data >> 60) & 7
            slice_index = (data >> 8) & 7
            address = data & 0x7F
            if operation == SAVE:
                return ContextCommand(SAVE, slice_index, address, None, None)
            if operation == RESTORE:
                self.pending = [slice_index, address]
            return None
        if self.pending is None:
            return None
        self.pending.append(data)
        if len(self.pending) < 4:
            return None
        slice_index, address, matrix_word, taps_word = self.pending
        self.pending = None
        return ContextCommand(RESTORE, slice_index, address, matrix_word, taps_word)

    def reset(self):
        if self.pending is not None:
            self.abandoned += 1
        self.pending = None


class TopModel:
    """Call step() once per clk_core cycle with the top's sample ports of that cycle.

    Context commands that have crossed to the core side are handed in with push_context(); save answers and
    status answers come back in the step() result at the cycle they enter their fabric FIFO.
    """

    def __init__(self, interval=2, clamp=False, diagonal_flag=False):
        self.slices = [SliceModel(interval, clamp, diagonal_flag) for _ in range(SLICES)]
        self.framer = ContextFramer()
        self.cycle = 0
        self.reset()

    def reset(self):
        for slice_model in self.slices:
            slice_model.reset()
        self.decoders = [StreamDecoder() for _ in range(SLICES)]
        self.config = [{"lambda": arith.LAMBDA_INIT, "lambda_inv": arith.LAMBDA_INV_INIT, "freeze": 0, "dir": 0}
                       for _ in range(SLICES)]
        self.loads = [dict() for _ in range(SLICES)]
        self.lambda_pending = [None] * SLICES
        self.samples = {}
        self.counters = [[[0, 0, 0] for _ in range(4)] for _ in range(SLICES)]
        self.stream_error = 0
        self.overflow = 0
        self.abandoned = 0
        self.status_queue = []
        self.context_queue = []
        self.engine = None
        self.tap_register = [None] * SLICES
        self.spare = [0] * SLICES

    # STATUS
    def status_word(self):
        flags = sum((self.spare[k] & 1) << k for k in range(SLICES))
        return flags | (self.stream_error << 8) | (self.overflow << 16) | (self.abandoned << 17)

    def status_value(self, address):
        if address < 0x80:
            kind = address & 3
            if kind == 3:
                return 0
            return self.counters[(address >> 4) & 7][(address >> 2) & 3][kind] & 0xFFFFFFFF
        if address == STATUS_WORD_ADDRESS:
            return self.status_word()
        return 0

    # CONTEXT ENGINE
    def push_context(self, command):
        self.context_queue.append(command)

    def context_word(self, data):
        """Frame one ctx_in word as it reaches the core side."""
        before = self.framer.abandoned
        command = self.framer.word(data)
        if self.framer.abandoned != before:
            self.abandoned = 1
        if command is not None:
            self.push_context(command)

    def fabric_reset(self):
        before = self.framer.abandoned
        self.framer.reset()
        if self.framer.abandoned != before:
            self.abandoned = 1

    def engine_request(self):
        if self.engine is None and self.context_queue:
            command = self.context_queue.pop(0)
            self.engine = {"command": command, "word": 0, "answers": []}
        if self.engine is None or self.engine["word"] >= 2:
            return None, {}
        command = self.engine["command"]
        select = self.engine["word"]
        request = {
            "ctx_req_valid": 1,
            "ctx_req_write": int(command.operation == RESTORE),
            "ctx_req_sel": select,
            "ctx_req_last": select,
            "ctx_req_addr": command.address,
            "ctx_req_wdata": (command.taps_word if select else command.matrix_word) or 0,
        }
        return command.slice, request

    # ONE CYCLE
    def step(self, smp_valid=None, smp_data=None, rst_n=1, answer_ready=True):
        """Return a dict of this cycle's taps lanes, events, status answers and save answers."""
        smp_valid = smp_valid or [0] * SLICES
        smp_data = smp_data or [0] * SLICES
        result = {"tap": [None] * SLICES, "events": [None] * SLICES, "status": None, "save": None}

        # top port registers
        for k in range(SLICES):
            result["tap"][k] = self.tap_register[k]

        if not rst_n:
            for slice_model in self.slices:
                slice_model.step(SliceInputs(rst_n=0))

            # The sticky bit of a command lost to the core reset is set after the reset has cleared it, so
            # that it stays visible.
            lost = self.framer.pending is not None or bool(self.context_queue)
            self.framer.reset()
            self.reset()
            self.abandoned = int(lost)
            self.cycle += 1
            return result

        # context engine request
        target, request = self.engine_request()

        # slices
        outputs = []
        for k, slice_model in enumerate(self.slices):
            config = self.config[k]
            load = self.loads[k].pop(self.cycle, None)
            if load:
                config.update(load)
            sample = self.samples.pop((k, self.cycle), None)
            inputs = SliceInputs(
                rst_n=1,
                smp_valid=int(sample is not None), smp_data=sample or 0,
                cfg_load=int(bool(load)), cfg_lambda=config["lambda"], cfg_lambda_inv=config["lambda_inv"],
                cfg_freeze=config["freeze"], cfg_dir=config["dir"],
                **(request if k == target else {}))
            outputs.append(slice_model.step(inputs))

        # context engine progress
        if self.engine is not None:
            if target is not None and outputs[target].ctx_req_ready:
                self.engine["word"] += 1
            command = self.engine["command"]
            response = outputs[command.slice]
            if response.ctx_rsp_valid:
                self.engine["answers"].append(response.ctx_rsp_rdata)
            if command.operation == RESTORE and self.engine["word"] == 2:
                self.engine = None
            elif len(self.engine["answers"]) == 2:
                result["save"] = (command, tuple(self.engine["answers"]))
                self.engine = None

        # status answer served from values at the start of the cycle
        free = STATUS_QUEUE_DEPTH - len(self.status_queue)
        if answer_ready and self.status_queue and self.status_queue[0][0] <= self.cycle:
            address = self.status_queue.pop(0)[1]
            result["status"] = (address, self.status_value(address))

        # events into counters
        for k, out in enumerate(outputs):
            self.spare[k] = out.spare_out & 1
            self.tap_register[k] = out.tap_data if out.tap_valid else None
            if out.evt_valid:
                result["events"][k] = (out.evt_track, out.evt_kind)
                counter = self.counters[k][out.evt_track]
                counter[out.evt_kind] = (counter[out.evt_kind] + 1) & 0xFFFFFFFF

        # stream decoding, requests join in slice order
        for k in range(SLICES):
            decoded = self.decoders[k].word(smp_valid[k], smp_data[k])
            if decoded is None:
                continue
            kind, opcode, data = decoded
            if kind == "drop":
                self.stream_error |= 1 << k
            elif kind == "sample":
                self.samples[(k, self.cycle + SAMPLE_LATENCY)] = data
            elif kind == "payload":
                if opcode == OP_LAMBDA:
                    previous = self.lambda_pending[k]
                    if previous is not None and previous > self.cycle:
                        del self.loads[k][previous]["lambda"]
                        del self.loads[k][previous]["lambda_inv"]
                        if not self.loads[k][previous]:
                            del self.loads[k][previous]
                    when = self.cycle + LAMBDA_LOAD_LATENCY
                    self.loads[k].setdefault(when, {}).update({"lambda": data, "lambda_inv": arith.lambda_inv(data)})
                    self.lambda_pending[k] = when
                elif opcode == OP_FREEZE:
                    self.loads[k].setdefault(self.cycle + LOAD_LATENCY, {})["freeze"] = data & 15
                elif opcode == OP_DIRECTION:
                    self.loads[k].setdefault(self.cycle + LOAD_LATENCY, {})["dir"] = data & 1
                elif opcode == OP_STATUS:
                    if free > 0:
                        self.status_queue.append((self.cycle + STATUS_JOIN_LATENCY, data))
                        free -= 1
                    else:
                        self.overflow = 1

        self.cycle += 1
        return result
