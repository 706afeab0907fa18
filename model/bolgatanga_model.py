"""Beat-level reference model of Bolgatanga-LLE."""

import math
import re
from collections import deque
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bolgatanga_pkg.sv"

KIND_PIXEL = 0
KIND_THUMBNAIL = 1
KIND_CONFIG = 2
KIND_STATUS = 3

OPCODE_REGISTER_WRITE = 1
OPCODE_WEIGHT_WRITE = 2
OPCODE_REGISTER_READ = 3

ID = 0x00
STATUS = 0x01
PIXEL_ERRORS = 0x02
FRAME_ERRORS = 0x03
FRAME_WIDTH = 0x04
FRAME_HEIGHT = 0x05
THUMB_WIDTH = 0x06
THUMB_HEIGHT = 0x07
STEP_X = 0x08
STEP_Y = 0x09
PHASE_X = 0x0A
PHASE_Y = 0x0B
LAYER_SHIFT = 0x10

READ_ONLY = (ID, STATUS, PIXEL_ERRORS, FRAME_ERRORS)
WRITE_MASKS = {
    FRAME_WIDTH: 0x1FFF,
    FRAME_HEIGHT: 0xFFF,
    THUMB_WIDTH: 0x3F,
    THUMB_HEIGHT: 0x3F,
    STEP_X: 0xFFFF,
    STEP_Y: 0xFFFF,
    PHASE_X: 0xFFFFFF,
    PHASE_Y: 0xFFFFFF,
    **{LAYER_SHIFT + layer: 0x1F1F for layer in range(7)},
}
RESET_VALUES = {
    FRAME_WIDTH: 3840,
    FRAME_HEIGHT: 2160,
    THUMB_WIDTH: 60,
    THUMB_HEIGHT: 34,
    STEP_X: 1024,
    STEP_Y: 1032,
    PHASE_X: 0xFF8200,
    PHASE_Y: 0xFF8204,
    **{LAYER_SHIFT + layer: 0x0807 for layer in range(7)},
}
REGISTERS = sorted(READ_ONLY + tuple(WRITE_MASKS))

WEIGHT_WORDS = 512
STORE_WORDS = 2048
MAP_BYTES = 2048

THUMB_MAX_WIDTH = 60
THUMB_MAX_HEIGHT = 34

# Beats whose memory writes may be cut short by a reset that starts right after them
RESET_WRITE_WINDOW = 6


class Indeterminate(Exception):
    """The outcome depends on cycle timing or on an unclear rule, so a test must avoid it."""


def curve_iterations(package=PACKAGE):
    match = re.search(r"localparam\s+int\s+CURVE_ITERATIONS\s*=\s*(\d+)\s*;", package.read_text())
    if match is None:
        raise RuntimeError(f"no CURVE_ITERATIONS line in {package}")
    return int(match.group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


TANH = np.array(
    [min(max(math.floor(128 * math.tanh(q / 32) + 0.5), -128), 127) for q in range(-128, 128)],
    dtype=np.int64,
)


def requant(acc, shift):
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return np.clip((acc + rounding) >> shift, -128, 127)


# Weight memory layout

def channels(layer):
    inputs = 3 if layer == 1 else 16
    outputs = 3 if layer == 7 else 16
    return inputs, outputs


def layer_words(layer):
    """Words of the weight memory that a layer reads."""
    inputs, outputs = channels(layer)
    base = 64 * (layer - 1)
    words = set()
    for c in range(inputs):
        words.update(9 * (c // 8) + k for k in range(9))
        words.add(18 + c // 4)
        words.update(22 + 16 * (o // 8) + c for o in range(outputs))
    for o in range(outputs):
        words.add(54 + o // 4)
    return sorted(base + word for word in words)


def unpack_layer(weights, layer):
    inputs, outputs = channels(layer)
    words = np.array(weights[64 * (layer - 1):64 * layer], dtype="<u8")
    as_bytes = words.view(np.int8).reshape(64, 8).astype(np.int64)
    as_halves = words.view("<i2").reshape(64, 4).astype(np.int64)

    depthwise = np.array([[as_bytes[9 * (c // 8) + k, c % 8] for k in range(9)] for c in range(inputs)])
    depthwise_bias = np.array([as_halves[18 + c // 4, c % 4] for c in range(inputs)])
    pointwise = np.array([[as_bytes[22 + 16 * (o // 8) + c, o % 8] for c in range(inputs)] for o in range(outputs)])
    pointwise_bias = np.array([as_halves[54 + o // 4, o % 4] for o in range(outputs)])
    return depthwise, depthwise_bias, pointwise, pointwise_bias


# Curve estimator

def estimate(thumbnail, weights, shifts, trace=None):
    """Thumbnail (H, W, 3) of 13-bit values to curve parameters (H, W, 3).

    shifts holds the seven LAYER_SHIFT values. If trace is a list, the
    depthwise and pointwise outputs of every layer are appended to it.
    """
    height, width, _ = thumbnail.shape
    activation = np.asarray(thumbnail, dtype=np.int64) >> 6

    for layer in range(1, 8):
        depthwise, depthwise_bias, pointwise, pointwise_bias = unpack_layer(weights, layer)
        depthwise_shift = shifts[layer - 1] & 0x1F
        pointwise_shift = (shifts[layer - 1] >> 8) & 0x1F

        padded = np.pad(activation, ((1, 1), (1, 1), (0, 0)))
        acc = np.broadcast_to(depthwise_bias, activation.shape).copy()
        for k in range(9):
            ky, kx = divmod(k, 3)
            acc += depthwise[:, k] * padded[ky:ky + height, kx:kx + width, :]
        hidden = np.maximum(requant(acc, depthwise_shift), 0)

        acc = hidden @ pointwise.T + pointwise_bias
        activation = requant(acc, pointwise_shift)
        if layer < 7:
            activation = np.maximum(activation, 0)
        if trace is not None:
            trace.append((hidden, activation))

    return TANH[activation + 128]


# Curve pipeline

def curve_table(iterations):
    """Output pixel for every parameter a (row a + 128) and input pixel p."""
    x = np.broadcast_to(np.arange(1024, dtype=np.int64) << 2, (256, 1024)).copy()
    a = np.arange(-128, 128, dtype=np.int64)[:, None]
    for _ in range(iterations):
        t = (x * (4096 - x)) >> 12
        u = (a * t) >> 7
        x = np.clip(x + u, 0, 4095)
    return np.minimum((x + 2) >> 2, 1023)


class Frame:
    def __init__(self, registers, bank, valid, thumb_size):
        self.width = registers[FRAME_WIDTH]
        self.height = registers[FRAME_HEIGHT]
        self.step_x = registers[STEP_X]
        self.step_y = registers[STEP_Y]
        self.phase_x = signed(registers[PHASE_X], 24)
        self.phase_y = signed(registers[PHASE_Y], 24)
        self.bank = bank
        self.valid = valid
        self.thumb_width, self.thumb_height = thumb_size
        self.line = 0
        self.column = 0


def axis(position, size):
    i0 = min(max(position >> 16, 0), size - 1)
    i1 = min(i0 + 1, size - 1)
    weight = 0 if position < 0 else (position >> 10) & 63
    return i0, i1, weight


class Model:
    def __init__(self, iterations=None):
        self.iterations = curve_iterations() if iterations is None else iterations
        self.curve = curve_table(self.iterations)
        self.id_value = 0x4C4C4500 | self.iterations

        # SRAM contents, kept through reset
        self.weights = [0] * WEIGHT_WORDS
        self.weight_known = np.zeros(WEIGHT_WORDS, dtype=bool)
        self.store = np.zeros((STORE_WORDS, 3), dtype=np.int64)
        self.store_known = np.zeros(STORE_WORDS, dtype=bool)
        self.maps = np.zeros((2, 3, MAP_BYTES), dtype=np.int64)

        self.segment = 0
        self.pixels = []
        self.status = []
        self._restart()

    def _restart(self):
        self.registers = dict(RESET_VALUES)
        self.pixel_errors = 0
        self.frame_errors = 0

        self.packet_open = False
        self.opcode = 0
        self.packet_address = 0
        self.packet_beats = 0

        self.thumbnail_open = False
        self.thumbnail_size = (0, 0)
        self.thumbnail_good = False
        self.thumbnail_index = 0
        self.size_error = False

        self.frame = None
        self.last_bank = 0
        self.next_bank = 0
        self.newest_bank = None
        self.valid = [False, False]
        self.bank_size = [(1, 1), (1, 1)]
        self.estimate_pending = None

        self.recent_writes = deque(maxlen=RESET_WRITE_WINDOW)

    # Reset

    def reset(self, offered=None):
        """A reset op. offered is the beat held on the input during the reset, if any."""
        suspect = [target for writes in self.recent_writes for target in writes]
        if offered is not None:
            suspect += self._write_targets(*offered)
        for memory, address in suspect:
            if memory == "weight":
                self.weight_known[address] = False
            else:
                self.store_known[address] = False

        self.segment += 1
        self._restart()

    def _write_targets(self, tdata, tuser, tlast):
        kind = tuser & 3
        first = tuser >> 2 & 1
        if kind == KIND_CONFIG and not first and self.packet_open and self.opcode == OPCODE_WEIGHT_WRITE:
            return [("weight", (self.packet_address + self.packet_beats) % WEIGHT_WORDS)]
        if kind == KIND_THUMBNAIL and (first or self.thumbnail_open):
            width, height = (self._thumb_registers() if first else self.thumbnail_size)
            index = 0 if first else self.thumbnail_index
            if index < width * height:
                return [("store", index)]
        return []

    # Input stream

    def beat(self, tdata, tuser, tlast):
        self.recent_writes.append(self._write_targets(tdata, tuser, tlast))
        kind = tuser & 3
        first = bool(tuser >> 2 & 1)
        last = bool(tlast)
        if kind == KIND_PIXEL:
            self._pixel(tdata, first, last)
        elif kind == KIND_THUMBNAIL:
            self._thumbnail(tdata, first, last)
        elif kind == KIND_CONFIG:
            self._config(tdata, first, last)

    def _estimate_settled(self):
        self.estimate_pending = None

    def _count_pixel_error(self):
        self.pixel_errors = min(self.pixel_errors + 1, 0xFFFF)

    def _count_frame_error(self):
        self.frame_errors = min(self.frame_errors + 1, 0xFFFF)

    def _end_frame_early(self):
        if self.frame is None:
            return
        self._count_frame_error()
        self.frame = None

    # Pixels

    def _pixel(self, tdata, first, last):
        if first:
            self._start_frame()

        frame = self.frame
        parameters = [(0, 0, 0), (0, 0, 0)]
        if frame is None:
            self._count_pixel_error()
        elif 2 * frame.column >= frame.width:
            self._count_pixel_error()
        elif frame.valid:
            parameters = self._parameters(frame)

        out = 0
        for lane in range(2):
            pixel = tdata >> (32 * lane) & 0x3FFFFFFF
            colors = [pixel >> 20 & 0x3FF, pixel >> 10 & 0x3FF, pixel & 0x3FF]
            result = 0
            for color in range(3):
                result = result << 10 | int(self.curve[parameters[lane][color] + 128, colors[color]])
            out |= result << (32 * lane)
        self.pixels.append((self.segment, int(last), int(first) << 2, out))

        if frame is not None:
            if last:
                if 2 * frame.column + 2 < frame.width:
                    self._count_pixel_error()
                frame.line += 1
                frame.column = 0
                if frame.line == frame.height:
                    self.frame = None
                    if self.estimate_pending == self.next_bank:
                        self._estimate_settled()
            else:
                frame.column += 1

    def _start_frame(self):
        # an open thumbnail is dropped, so an estimate never writes an active frame's bank
        self.thumbnail_open = False
        self._end_frame_early()

        bank = self.next_bank
        if self.estimate_pending == bank:
            raise Indeterminate("frame starts while its map set may still be computed")
        self.frame = Frame(self.registers, bank, self.valid[bank], self.bank_size[bank])
        self.last_bank = bank
        if self.newest_bank is not None:
            self.next_bank = self.newest_bank
            self.newest_bank = None

    def _parameters(self, frame):
        rows = axis(frame.phase_y + frame.line * frame.step_y, frame.thumb_height)
        j0, j1, v = rows
        width = frame.thumb_width
        parameters = []
        for lane in range(2):
            x = 2 * frame.column + lane
            i0, i1, w = axis(frame.phase_x + x * frame.step_x, width)
            triple = []
            for color in range(3):
                values = self.maps[frame.bank, color]
                top = int(values[j0 * width + i0]) * (64 - w) + int(values[j0 * width + i1]) * w
                bottom = int(values[j1 * width + i0]) * (64 - w) + int(values[j1 * width + i1]) * w
                triple.append((top * (64 - v) + bottom * v + 2048) >> 12)
            parameters.append(tuple(triple))
        return parameters

    # Thumbnails

    def _thumb_registers(self):
        return self.registers[THUMB_WIDTH], self.registers[THUMB_HEIGHT]

    @staticmethod
    def _good_size(width, height):
        return 1 <= width <= THUMB_MAX_WIDTH and 1 <= height <= THUMB_MAX_HEIGHT

    def _thumbnail(self, tdata, first, last):
        if first:
            self._estimate_settled()
            self._end_frame_early()
            self.thumbnail_open = True
            self.thumbnail_size = self._thumb_registers()
            self.thumbnail_good = self._good_size(*self.thumbnail_size)
            self.thumbnail_index = 0
        elif not self.thumbnail_open:
            return

        width, height = self.thumbnail_size
        if self.thumbnail_index < width * height:
            if self.thumbnail_index >= STORE_WORDS:
                raise Indeterminate(f"thumbnail beat past the store at size {width}x{height}")
            self.store[self.thumbnail_index] = [tdata >> 26 & 0x1FFF, tdata >> 13 & 0x1FFF, tdata & 0x1FFF]
            self.store_known[self.thumbnail_index] = True
        self.thumbnail_index += 1

        # A thumbnail of a bad size closes without an estimate and leaves every bank as it was
        if last:
            self.thumbnail_open = False
            self.size_error = not self.thumbnail_good
            if self.thumbnail_good:
                self._start_estimate()

    def _start_estimate(self):
        width, height = self.thumbnail_size
        if self.thumbnail_index < width * height:
            raise Indeterminate("thumbnail shorter than its size reads stale store contents")
        if not self.store_known[:width * height].all():
            raise Indeterminate("estimate reads thumbnail store words of unknown content")
        for layer in range(1, 8):
            if not self.weight_known[layer_words(layer)].all():
                raise Indeterminate(f"estimate reads weights of layer {layer} of unknown content")

        bank = 1 - self.next_bank
        shifts = [self.registers[LAYER_SHIFT + layer] for layer in range(7)]
        thumbnail = self.store[:width * height].reshape(height, width, 3)
        parameters = estimate(thumbnail, self.weights, shifts)
        self.maps[bank, :, :width * height] = parameters.reshape(-1, 3).T
        self.bank_size[bank] = (width, height)
        self.valid[bank] = True
        self.estimate_pending = bank
        self.newest_bank = bank

    # Configuration

    def _answer(self, first, last, tdata):
        self.status.append((self.segment, int(last), (int(first) << 2) | KIND_STATUS, tdata))

    def _config(self, tdata, first, last):
        if first:
            self.packet_open = True
            self.opcode = tdata & 0xF
            self.packet_address = tdata >> 16 & 0x1FF
            self.packet_beats = 0
            unknown = self.opcode not in (OPCODE_REGISTER_WRITE, OPCODE_WEIGHT_WRITE, OPCODE_REGISTER_READ)
            self._answer(True, last, self.opcode | (tdata & 0xFF00) | int(unknown) << 40)
        elif self.packet_open:
            self._answer(False, last, self._data(tdata))
            self.packet_beats += 1
        else:
            return
        if last:
            self.packet_open = False

    def _data(self, tdata):
        index = tdata >> 32 & 0xFF
        if self.opcode == OPCODE_WEIGHT_WRITE:
            self._estimate_settled()
            address = (self.packet_address + self.packet_beats) % WEIGHT_WORDS
            self.weights[address] = tdata
            self.weight_known[address] = True
            return address
        if self.opcode == OPCODE_REGISTER_WRITE:
            value = tdata & 0xFFFFFFFF
            answer = value | index << 32
            if index in WRITE_MASKS:
                if index >= LAYER_SHIFT:
                    self._estimate_settled()
                self.registers[index] = value & WRITE_MASKS[index]
            elif index in READ_ONLY:
                answer |= 1 << 42
            else:
                answer |= 1 << 41
            return answer
        if self.opcode == OPCODE_REGISTER_READ:
            if index not in REGISTERS:
                return index << 32 | 1 << 41
            return self.read(index) | index << 32
        return 1 << 40

    def read(self, index):
        if index == ID:
            return self.id_value
        if index == STATUS:
            if self.estimate_pending is not None:
                raise Indeterminate("STATUS read while an estimate may be running")
            return (
                int(self.frame is not None) << 1
                | int(self.valid[0]) << 2
                | int(self.valid[1]) << 3
                | self.last_bank << 4
                | self.next_bank << 5
                | int(self.size_error) << 6
            )
        if index == PIXEL_ERRORS:
            return self.pixel_errors
        if index == FRAME_ERRORS:
            return self.frame_errors
        return self.registers[index]
