# ============================================================================
# spmv_model.py
# Element-level reference model of the tile core
# ============================================================================

from model.fp32 import fma, add

NEGATIVE_ZERO = 0x80000000
POSITIVE_ZERO = 0x00000000

LANES = 4
LANE_ROWS = 256
TILE_ROWS = 1024
COLUMNS = 256
NZ_CAPACITY = 512
CHAIN_TAGS = 16

KIND_X = 0
KIND_NZ = 1
KIND_COL = 2
KIND_VWR = 3
KIND_VRD = 4
KIND_CMD = 5

OP_CLEAR = 1
OP_AXPY = 2
OP_SCALE = 3
OP_DOT = 4
OP_FENCE = 5
OP_SEND = 6
OP_LOAD = 7

BANK_X = 0
BANK_R = 1
BANK_P = 2
BANK_Q = 3

STATUS_UNSUPPORTED = 0x01
STATUS_OVERFLOW = 0x02
STATUS_LOCAL_REUSE = 0x04
STATUS_CHAIN_DROP = 0x08
STATUS_NO_CREDIT = 0x10

RING_WRITE = 0
RING_READ = 1
RING_RESPONSE = 2
RING_BROADCAST = 3

RING_ID = 0x00
RING_CONTROL = 0x01
RING_STATUS = 0x02
RING_STATUS_CLEAR = 0x03
RING_ID_VALUE = 0x51

# Stimulus ops, bits [63:60] of a stim.hex word
STIM_END = 0
STIM_ELEM = 1
STIM_WAIT_OUT = 2
STIM_CHAIN = 3
STIM_RING = 4
STIM_IDLE = 5
STIM_WAIT_CHAIN = 6
STIM_WAIT_RING = 7
STIM_CORE_RESET = 8
STIM_RING_RESET = 9
STIM_CREDIT_MODE = 10
STIM_LOOPBACK = 11
STIM_MARK = 12
STIM_CHECK_IDLE = 13
STIM_ELEM_RAW = 14
STIM_CHAIN_TIMED = 15

# An IDLE of at least this many core cycles is taken as the point where every
# earlier element has finished. Cases keep the work ahead of it well below that.
SETTLE_CYCLES = 1000


class ModelError(Exception):
    pass


# ============================================================================
# Element and frame encoding
# ============================================================================

def element(tag, data):
    return ((tag & 0xFFFF) << 32) | (data & 0xFFFFFFFF)


def x_element(column, value, ignored=0):
    return element((KIND_X << 13) | ((ignored & 0x1F) << 8) | (column & 0xFF), value)


def nz_element(lane, row, value, end=0, ignored=0):
    tag = (KIND_NZ << 13) | ((ignored & 0x3) << 11) | ((end & 1) << 10) | ((lane & 3) << 8) | (row & 0xFF)
    return element(tag, value)


def col_element(lane, column, start, length, ignored_tag=0, ignored_data=0):
    tag = (KIND_COL << 13) | ((ignored_tag & 0x7) << 10) | ((lane & 3) << 8) | (column & 0xFF)
    data = ((ignored_data & 0x1FFF) << 19) | ((length & 0x3FF) << 9) | (start & 0x1FF)
    return element(tag, data)


def vwr_element(bank, index, value, ignored=0):
    return element((KIND_VWR << 13) | ((ignored & 1) << 12) | ((bank & 3) << 10) | (index & 0x3FF), value)


def vrd_element(bank, index, ignored=0, data=0):
    return element((KIND_VRD << 13) | ((ignored & 1) << 12) | ((bank & 3) << 10) | (index & 0x3FF), data)


def cmd_element(opcode, operands=0, data=0, ignored=0):
    return element((KIND_CMD << 13) | ((ignored & 1) << 12) | ((opcode & 0xF) << 8) | (operands & 0xFF), data)


def clear_element(ignored_operands=0, data=0):
    return cmd_element(OP_CLEAR, ignored_operands, data)


def axpy_element(scalar, a, b, destination, clear=0, ignored=0):
    operands = (a << 6) | (b << 4) | (destination << 2) | ((ignored & 1) << 1) | (clear & 1)
    return cmd_element(OP_AXPY, operands, scalar)


def scale_element(scalar, a, destination, clear=0, ignored=0):
    operands = (a << 6) | ((ignored & 0x3) << 4) | (destination << 2) | (((ignored >> 2) & 1) << 1) | (clear & 1)
    return cmd_element(OP_SCALE, operands, scalar)


def dot_element(chain_tag, a, b, count=0, clear=0, ignored_data=0):
    data = ((ignored_data & 0x7FFF) << 17) | ((clear & 1) << 16) | (count & 0xFFFF)
    return cmd_element(OP_DOT, (chain_tag << 4) | (a << 2) | b, data)


def fence_element(count=0, operands=0, ignored_data=0):
    return cmd_element(OP_FENCE, operands, ((ignored_data & 0xFFFF) << 16) | (count & 0xFFFF))


def send_element(bank, ignored_operands=0):
    operands = ((ignored_operands & 0xF) << 4) | ((bank & 3) << 2) | ((ignored_operands >> 4) & 3)
    return cmd_element(OP_SEND, operands)


def load_element(ignored_operands=0):
    return cmd_element(OP_LOAD, ignored_operands)


def ring_frame(op, hop, address, data):
    byte0 = hop & 0xFF
    byte1 = ((op & 3) << 6) | ((hop >> 8) & 0x3F)
    return byte0 | (byte1 << 8) | ((address & 0xFF) << 16) | ((data & 0xFF) << 24)


def ring_fields(frame):
    byte1 = (frame >> 8) & 0xFF
    hop = (frame & 0xFF) | ((byte1 & 0x3F) << 8)
    return byte1 >> 6, hop, (frame >> 16) & 0xFF, (frame >> 24) & 0xFF


def stim_word(op, payload=0):
    return (op << 60) | payload


# ============================================================================
# Tile core
# ============================================================================

def _fma(a, b, c):
    if a is None or b is None or c is None:
        return None
    return fma(a, b, c)


def _add(a, b):
    if a is None or b is None:
        return None
    return add(a, b)


class Tile:
    def __init__(self):
        # memories, kept through a core reset
        self.nonzero = [[None] * NZ_CAPACITY for _ in range(LANES)]
        self.column = [[None] * COLUMNS for _ in range(LANES)]
        self.sum = [[None] * LANE_ROWS for _ in range(LANES)]
        self.bank = [[None] * TILE_ROWS for _ in range(3)]

        # ring domain
        self.ring_control = 0

        self.out = []
        self.chain = []
        self.ring = []

        self.window_writes = {}
        self.write_number = 0
        self.fence_points = []
        self.confirmed_out = 0
        self.confirmed_chain = 0
        self._reset_core_registers()

    def _reset_core_registers(self):
        self.status = 0
        self.pointer = [0] * LANES
        self.counted = 0
        self.closer = None
        self.closer_need = 0
        self.slot_local = [None] * CHAIN_TAGS
        self.slot_upstream = [None] * CHAIN_TAGS
        self.core_control = self.ring_control

    # ------------------------------------------------------------------
    # Memory access
    # ------------------------------------------------------------------
    def _note_write(self, word):
        self.write_number += 1
        self.window_writes[word] = self.write_number

    def _write_sum(self, lane, row, value):
        self.sum[lane][row] = value
        self._note_write(("sum", lane, row >> 1))

    def _write_bank(self, bank, index, value):
        self.bank[bank][index] = value
        self._note_write(("bank", bank, index >> 2))

    def _read_operand(self, code, lane, row):
        if code == BANK_Q:
            return self.sum[lane][row]
        return self.bank[code][4 * row + lane]

    def _emit(self, word):
        if word is None:
            raise ModelError("element out would carry an undefined value")
        self.out.append(word)

    def _emit_chain(self, tag, value):
        if value is None:
            raise ModelError("chain out would carry an undefined value")
        self.chain.append((tag << 32) | value)

    # ------------------------------------------------------------------
    # Element in
    # ------------------------------------------------------------------
    def element(self, word):
        tag = (word >> 32) & 0xFFFF
        data = word & 0xFFFFFFFF
        kind = tag >> 13

        if self.closer is not None and kind != KIND_X:
            raise ModelError("non-X element behind a closer that still waits for X elements (deadlock)")

        if kind == KIND_X:
            self._x(tag & 0xFF, data)
        elif kind == KIND_NZ:
            self._nz((tag >> 8) & 3, tag & 0xFF, (tag >> 10) & 1, data)
        elif kind == KIND_COL:
            self._col((tag >> 8) & 3, tag & 0xFF, data & 0x1FF, (data >> 9) & 0x3FF)
        elif kind == KIND_VWR:
            self._vwr((tag >> 10) & 3, tag & 0x3FF, data)
        elif kind == KIND_VRD:
            self._vrd(tag, (tag >> 10) & 3, tag & 0x3FF)
        elif kind == KIND_CMD:
            self._command(tag, (tag >> 8) & 0xF, tag & 0xFF, data)
        else:
            self.status |= STATUS_UNSUPPORTED

    def element_without_credit(self, word):
        self.status |= STATUS_NO_CREDIT

    def _x(self, column, value):
        for lane in range(LANES):
            entry = self.column[lane][column]
            if entry is None:
                raise ModelError("X for column %d uses an undefined column entry in lane %d" % (column, lane))
            start, length = entry
            for k in range(length):
                nonzero = self.nonzero[lane][(start + k) % NZ_CAPACITY]
                if nonzero is None:
                    raise ModelError("walk of column %d reads an undefined nonzero in lane %d" % (column, lane))
                nz_value, row = nonzero[0], nonzero[1]
                self._write_sum(lane, row, _fma(value, nz_value, self.sum[lane][row]))

        if self.closer is None:
            self.counted += 1
            return
        self.closer_need -= 1
        if self.closer_need == 0:
            tag, opcode, operands, data = self.closer
            self.closer = None
            self._run_closer(tag, opcode, operands, data)

    def _nz(self, lane, row, end, value):
        if self.pointer[lane] >= NZ_CAPACITY:
            self.status |= STATUS_OVERFLOW
            return
        n = self.pointer[lane]
        self.nonzero[lane][n] = (value, row, end)
        self._note_write(("nonzero", lane, n))
        self.pointer[lane] = n + 1

    def _col(self, lane, column, start, length):
        if length > NZ_CAPACITY:
            raise ModelError("column length %d above %d is not defined" % (length, NZ_CAPACITY))
        if start + length > NZ_CAPACITY:
            raise ModelError("column %d wraps the nonzero store" % column)
        self.column[lane][column] = (start, length)
        self._note_write(("column", lane, column))

    def _vwr(self, bank, index, value):
        if bank == BANK_Q:
            self.status |= STATUS_UNSUPPORTED
            return
        self._write_bank(bank, index, value)

    def _vrd(self, tag, bank, index):
        if bank == BANK_Q:
            value = self.sum[index % LANES][index // LANES]
        else:
            value = self.bank[bank][index]
        if value is None:
            raise ModelError("VRD of an undefined element (bank %d index %d)" % (bank, index))
        self._emit(element(tag, value))

    # ------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------
    def _command(self, tag, opcode, operands, data):
        if opcode == OP_CLEAR:
            for lane in range(LANES):
                for row in range(LANE_ROWS):
                    self._write_sum(lane, row, POSITIVE_ZERO)
        elif opcode == OP_AXPY:
            self._pass(operands >> 6, (operands >> 4) & 3, (operands >> 2) & 3, operands & 1, data, False)
        elif opcode == OP_SCALE:
            self._pass(operands >> 6, None, (operands >> 2) & 3, operands & 1, data, True)
        elif opcode in (OP_DOT, OP_FENCE):
            self._closer_arrives(tag, opcode, operands, data)
        elif opcode == OP_SEND:
            self._send((operands >> 2) & 3)
        elif opcode == OP_LOAD:
            self.pointer = [0] * LANES
        else:
            self.status |= STATUS_UNSUPPORTED

    def _pass(self, a, b, destination, clear, scalar, scale):
        if destination == BANK_Q:
            self.status |= STATUS_UNSUPPORTED
            return
        results = []
        for lane in range(LANES):
            for row in range(LANE_ROWS):
                addend = NEGATIVE_ZERO if scale else self._read_operand(b, lane, row)
                results.append((lane, row, _fma(scalar, self._read_operand(a, lane, row), addend)))
        reads_q = a == BANK_Q or (not scale and b == BANK_Q)
        for lane, row, value in results:
            self._write_bank(destination, 4 * row + lane, value)
            if clear and reads_q:
                self._write_sum(lane, row, POSITIVE_ZERO)

    def _send(self, bank):
        if bank == BANK_Q:
            self.status |= STATUS_UNSUPPORTED
            return
        for index in range(TILE_ROWS):
            value = self.bank[bank][index]
            if value is None:
                raise ModelError("SEND of an undefined element (bank %d index %d)" % (bank, index))
            self._emit(element(index, value))

    # ------------------------------------------------------------------
    # Pass closers (DOT, FENCE)
    # ------------------------------------------------------------------
    def _closer_arrives(self, tag, opcode, operands, data):
        # A count below the X elements already accepted takes only its own
        # count, and the rest are counted for the next closer.
        count = data & 0xFFFF
        if self.counted >= count:
            self.counted -= count
            self._run_closer(tag, opcode, operands, data)
            return
        self.closer = (tag, opcode, operands, data)
        self.closer_need = count - self.counted
        self.counted = 0

    def _run_closer(self, tag, opcode, operands, data):
        # A FENCE reply waits until every earlier element that uses the lanes has finished, so every sum,
        # nonzero and column write ahead of it is done once the reply is seen. Bank writes are not covered.
        if opcode == OP_FENCE:
            self._emit(element(tag, self.status))
            self.fence_points.append((len(self.out), self.write_number))
            return

        a = (operands >> 2) & 3
        b = operands & 3
        lane_totals = []
        for lane in range(LANES):
            partial = [POSITIVE_ZERO] * 4
            for row in range(LANE_ROWS):
                partial[row % 4] = _fma(self._read_operand(a, lane, row), self._read_operand(b, lane, row),
                                        partial[row % 4])
            lane_totals.append(_add(_add(partial[0], partial[1]), _add(partial[2], partial[3])))
            if (data >> 16) & 1 and BANK_Q in (a, b):
                for row in range(LANE_ROWS):
                    self._write_sum(lane, row, POSITIVE_ZERO)
        local = _add(_add(lane_totals[0], lane_totals[1]), _add(lane_totals[2], lane_totals[3]))
        self._local_total(operands >> 4, local)

    # ------------------------------------------------------------------
    # Chain adder
    # ------------------------------------------------------------------
    def _local_total(self, tag, value):
        if value is None:
            raise ModelError("DOT of an undefined element")
        if self.core_control & 1:
            self._emit_chain(tag, _add(value, NEGATIVE_ZERO))
        elif self.slot_upstream[tag] is not None:
            self._emit_chain(tag, _add(value, self.slot_upstream[tag]))
            self.slot_upstream[tag] = None
        else:
            if self.slot_local[tag] is not None:
                self.status |= STATUS_LOCAL_REUSE
            self.slot_local[tag] = value

    def chain_in(self, tag, value):
        if self.core_control & 1:
            self.status |= STATUS_CHAIN_DROP
        elif self.slot_local[tag] is not None:
            self._emit_chain(tag, _add(self.slot_local[tag], value))
            self.slot_local[tag] = None
        else:
            if self.slot_upstream[tag] is not None:
                self.status |= STATUS_CHAIN_DROP
            self.slot_upstream[tag] = value

    def local_total_waiting(self, tag):
        return self.slot_local[tag]

    # ------------------------------------------------------------------
    # Ring node
    # ------------------------------------------------------------------
    def _ring_read(self, address):
        if address == RING_ID:
            return RING_ID_VALUE
        if address == RING_CONTROL:
            return self.ring_control
        if address == RING_STATUS:
            return self.status
        return 0

    def _ring_write(self, address, data):
        if address == RING_CONTROL:
            self.ring_control = data & 1
            self.core_control = self.ring_control
        elif address == RING_STATUS_CLEAR:
            self.status &= ~data & 0x1F

    def ring_bytes(self, values, gap=0):
        # An idle cycle ends a frame, and the bench leaves one after every RING operation, so only four
        # bytes without a gap make a frame and every other operation is dropped whole.
        if len(values) == 4 and gap == 0:
            self.ring_in(sum((value & 0xFF) << (8 * k) for k, value in enumerate(values)))

    def ring_in(self, frame):
        op, hop, address, data = ring_fields(frame)
        if op == RING_RESPONSE:
            self.ring.append(frame)
        elif op == RING_BROADCAST:
            self._ring_write(address, data)
            self.ring.append(frame)
        elif hop == 0:
            if op == RING_WRITE:
                self._ring_write(address, data)
            self.ring.append(ring_frame(RING_RESPONSE, 0, address, self._ring_read(address)))
        else:
            self.ring.append(ring_frame(op, hop - 1, address, data))

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------
    def settle(self):
        self.window_writes = {}
        self.fence_points = []
        self.confirmed_out = len(self.out)
        self.confirmed_chain = len(self.chain)

    def out_seen(self, count):
        # FENCE replies among the first count elements out end the window of the lane writes ahead of them
        while self.fence_points and self.fence_points[0][0] <= count:
            _, last = self.fence_points.pop(0)
            self.window_writes = {word: number for word, number in self.window_writes.items()
                                  if word[0] == "bank" or number > last}
        if count == len(self.out):
            self.confirmed_out = count

    def core_reset(self):
        if len(self.out) > self.confirmed_out:
            raise ModelError("core reset while element out results may be in flight")
        if len(self.chain) > self.confirmed_chain:
            raise ModelError("core reset while chain results may be in flight")

        # words that may be in the middle of a write are undefined
        for memory, unit, address in self.window_writes:
            if memory == "sum":
                self.sum[unit][2 * address] = None
                self.sum[unit][2 * address + 1] = None
            elif memory == "bank":
                for k in range(4):
                    self.bank[unit][4 * address + k] = None
            elif memory == "nonzero":
                self.nonzero[unit][address] = None
            else:
                self.column[unit][address] = None
        self.window_writes = {}
        self.fence_points = []

        # config is resent by the ring node after the reset
        self._reset_core_registers()

    def ring_reset(self):
        self.ring_control = 0
        self.core_control = 0


# ============================================================================
# Stimulus replay (one stim.hex word at a time)
# ============================================================================

class Stimulus:
    def __init__(self):
        self.tile = Tile()
        self.loopback = False
        self.looped = 0
        self.ended = False
        self.ring_reset_beside = False

    def apply(self, word):
        op = word >> 60
        payload = word & ((1 << 60) - 1)
        tile = self.tile
        if self.ended:
            raise ModelError("op after END")
        reset_beside = self.ring_reset_beside
        self.ring_reset_beside = False

        if op == STIM_END:
            self.ended = True
        elif op == STIM_ELEM:
            tile.element(payload & ((1 << 48) - 1))
            self._loop()
        elif op == STIM_ELEM_RAW:
            # sent only while the router holds no credit, so the tile drops it
            tile.element_without_credit(payload & ((1 << 48) - 1))
        elif op == STIM_WAIT_OUT:
            self._wait(payload & 0xFFFF, len(tile.out), "element out")
            tile.out_seen(payload & 0xFFFF)
        elif op in (STIM_CHAIN, STIM_CHAIN_TIMED):
            tile.chain_in((payload >> 32) & 0xF, payload & 0xFFFFFFFF)
        elif op == STIM_RING:
            count = (payload >> 40) & 0x7 or 4
            gap = (payload >> 32) & 0xFF
            in_reset = (payload >> 44) & 0x3
            if count > 4:
                raise ModelError("ring frame of %d bytes" % count)
            if in_reset:
                # the first bytes arrive in reset and the tail is dropped, so nothing is delivered
                if not reset_beside:
                    raise ModelError("ring frame across a reset release without a ring reset running beside")
                if count != 4 or gap:
                    raise ModelError("ring frame across a reset release must be four bytes without gaps")
            else:
                tile.ring_bytes([(payload >> (8 * k)) & 0xFF for k in range(count)], gap)
        elif op == STIM_IDLE:
            if payload & 0xFFFFFFFF >= SETTLE_CYCLES:
                tile.settle()
        elif op == STIM_WAIT_CHAIN:
            self._wait(payload & 0xFFFF, len(tile.chain), "chain out")
            if payload & 0xFFFF == len(tile.chain):
                tile.confirmed_chain = len(tile.chain)
        elif op == STIM_WAIT_RING:
            self._wait(payload & 0xFFFF, len(tile.ring), "ring out")
        elif op == STIM_CORE_RESET:
            if (payload >> 40) & 1:
                raise ModelError("a core reset in the background of later ops has no defined outcome")
            tile.core_reset()
        elif op == STIM_RING_RESET:
            tile.ring_reset()
            self.ring_reset_beside = bool((payload >> 40) & 1)
        elif op == STIM_LOOPBACK:
            self.loopback = (payload & 0xF) != 0
            self.looped = len(tile.out)
        elif op in (STIM_CREDIT_MODE, STIM_MARK, STIM_CHECK_IDLE):
            pass
        else:
            raise ModelError("unknown stimulus op %d" % op)

    def _wait(self, count, have, name):
        if count > have:
            raise ModelError("wait for %d %s elements, the model gives only %d" % (count, name, have))

    def _loop(self):
        # the router model returns every element out of kind X as an X for column tag[7:0]
        tile = self.tile
        while self.loopback and self.looped < len(tile.out):
            word = tile.out[self.looped]
            self.looped += 1
            if word >> 45 == KIND_X:
                tile.element(x_element((word >> 32) & 0xFF, word & 0xFFFFFFFF))


def replay(words):
    stimulus = Stimulus()
    for word in words:
        stimulus.apply(word)
        if stimulus.ended:
            break
    if not stimulus.ended:
        raise ModelError("stimulus without END")
    tile = stimulus.tile
    return tile.out, tile.chain, tile.ring
