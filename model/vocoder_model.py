"""Bit-exact reference model of the vocoder engine."""

from dataclasses import dataclass, field

import numpy as np

LANES = 32
SLOTS = 16
HISTORY_ENTRIES = 256
BANK_ROWS = 512
BIAS_ROW = 506
SCALE_ROW = 510
MAX_ROWS = 506
ACCUMULATOR_BITS = 26
REQUANTIZERS = 4
PASS_OVERHEAD = 25

# IDENT register of release 1.7
REVISION_MAJOR = 1
REVISION_MINOR = 7
IDENT = LANES | SLOTS << 8 | REVISION_MINOR << 16 | REVISION_MAJOR << 24

DILATED = 0
TRANSPOSED = 1
TIME_PARALLEL = 2
KIND_NAMES = {DILATED: "dilated", TRANSPOSED: "transposed", TIME_PARALLEL: "time-parallel"}


class ModelError(Exception):
    pass


class ScheduleError(ModelError):
    """The plan or the mel copy cannot go on."""

    def __init__(self, message, pass_index):
        super().__init__(message)
        self.pass_index = pass_index


class RingError(ModelError):
    """A read found an entry that does not hold the step it wants."""


@dataclass
class Layer:
    kind: int
    channels: int
    taps: int
    dilation: int = 1
    stride: int = 1
    outs: int = 8
    in_base: int = 0
    in_log2: int = 0
    out_base: int = 0
    out_log2: int = 0
    shift: int = 0
    relu: bool = False
    resid: bool = False
    pcm: bool = False
    rows: int = 0

    def __post_init__(self):
        if not self.rows:
            self.rows = self.channels * (1 if self.kind == TIME_PARALLEL else self.taps)

    @property
    def entries(self):
        return -(-self.channels // LANES)

    @property
    def phase_taps(self):
        return self.taps // self.stride

    @property
    def reach(self):
        """Input steps behind the newest one that a block reads."""
        if self.kind == TRANSPOSED:
            return self.phase_taps - 1
        return (self.taps - 1) * self.dilation

    def need_count(self, block):
        """Input steps from 0 that block `block` needs."""
        if self.kind == TRANSPOSED:
            return (block + 1) * self.outs // self.stride
        return block * self.outs + self.outs

    def oldest(self, block):
        if self.kind == TRANSPOSED:
            return block * self.outs // self.stride - (self.phase_taps - 1)
        return block * self.outs - (self.taps - 1) * self.dilation

    def outputs_from(self, inputs):
        """Output steps that whole blocks make from `inputs` input steps."""
        if self.kind == TRANSPOSED:
            return (inputs * self.stride // self.outs) * self.outs
        return (inputs // self.outs) * self.outs

    def broadcast_cycles(self):
        """Broadcast cycles of one pass."""
        if self.kind == DILATED:
            return self.outs * self.channels * self.taps
        if self.kind == TRANSPOSED:
            return self.outs * self.channels * self.phase_taps
        return self.channels * (self.reach + self.outs)

    def useful_macs(self):
        """MACs of one pass whose products reach an output."""
        if self.kind == TIME_PARALLEL:
            return self.outs * self.taps * self.channels
        return LANES * self.broadcast_cycles()

    def words(self):
        word0 = (self.kind | (self.channels // 8) << 4 | self.taps << 8 | self.dilation << 12
                 | self.stride << 16 | self.outs << 20)
        word1 = self.in_base | self.in_log2 << 8 | self.out_base << 16 | self.out_log2 << 24
        word2 = (self.shift | int(self.relu) << 8 | int(self.resid) << 9 | int(self.pcm) << 10
                 | self.rows << 16)
        return word0, word1, word2

    def check(self, index, last):
        """Raise ModelError for a descriptor that breaks the rules of a legal layer."""
        where = f"layer {index}"
        rules = [
            (self.kind in KIND_NAMES, "kind"),
            (self.channels % 8 == 0 and 8 <= self.channels <= 120, "input channels"),
            (1 <= self.taps <= 15 and 1 <= self.dilation <= 15, "taps or dilation"),
            (1 <= self.stride <= 8 and 1 <= self.outs <= 32, "stride or outputs per pass"),
            (0 <= self.shift <= 47, "shift"),
            (0 <= self.in_log2 <= 8 and 0 <= self.out_log2 <= 8, "ring size"),
            (1 <= self.rows <= MAX_ROWS, "rows"),
            (self.pcm == (index == last), "PCM is set in the last layer alone"),
        ]
        if self.kind == TRANSPOSED:
            rules += [(self.dilation == 1, "transposed dilation"),
                      (self.taps % self.stride == 0, "taps a multiple of the stride"),
                      (self.outs % self.stride == 0, "outputs a multiple of the stride"),
                      (self.rows == self.channels * self.taps, "rows")]
        else:
            rules.append((self.stride == 1, "stride"))
        if self.kind == DILATED:
            rules.append((self.rows == self.channels * self.taps, "rows"))
        if self.kind == TIME_PARALLEL:
            rules += [(self.rows == self.channels, "rows"),
                      (self.outs - 1 + self.reach <= LANES - 1, "time-parallel reach"),
                      (index == last, "time-parallel layer writes PCM")]
        else:
            step_cycles = self.channels * (self.phase_taps if self.kind == TRANSPOSED else self.taps)
            rules += [(step_cycles >= LANES, "an output step takes at least 32 cycles"),
                      (index != last, "the PCM layer is time-parallel")]
        if self.resid:
            rules += [(self.kind == DILATED and self.channels == LANES and not self.pcm, "residual")]
        if index > 0:
            rules.append((self.channels <= LANES, "a layer after the first reads one entry a step"))
        for ok, rule in rules:
            if not ok:
                raise ModelError(f"{where}: illegal descriptor ({rule})")


@dataclass
class Weights:
    """One layer's bank: weight rows, bias and scale per lane."""
    rows: np.ndarray
    bias: np.ndarray
    scale: np.ndarray
    bias_high_bits: np.ndarray = field(default_factory=lambda: np.zeros(LANES, dtype=np.int64))

    def bank_rows(self):
        """Rows of the bank image as (row number, 256-bit integer)."""
        image = []
        for index, row in enumerate(self.rows):
            image.append((index, pack_bytes(row)))
        for quarter in range(4):
            word = 0
            for slot in range(8):
                lane = 8 * quarter + slot
                value = (int(self.bias[lane]) & 0xFFFFFF) | (int(self.bias_high_bits[lane]) & 0xFF) << 24
                word |= value << (32 * slot)
            image.append((BIAS_ROW + quarter, word))
        for half in range(2):
            word = 0
            for slot in range(16):
                word |= (int(self.scale[16 * half + slot]) & 0xFFFF) << (16 * slot)
            image.append((SCALE_ROW + half, word))
        return image


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def wrap_accumulator(values):
    values = np.asarray(values, dtype=np.int64)
    half = 1 << (ACCUMULATOR_BITS - 1)
    return ((values + half) & ((1 << ACCUMULATOR_BITS) - 1)) - half


class Events:
    """Counts of the arithmetic corners that a case reaches."""

    NAMES = ["values", "zero", "saturate_high", "saturate_low", "tie_up", "tie_down", "relu_minus1",
             "relu_minus9", "residual_high", "residual_low"]

    def __init__(self):
        self.counts = dict.fromkeys(self.NAMES, 0)
        self.unsaturated = [0] * REQUANTIZERS

    def add(self, name, count):
        self.counts[name] += int(count)

    def add_unsaturated(self, rounded, low, high):
        """Values inside the saturation range, by the requantizer that drains their lane."""
        if rounded.ndim != 2 or rounded.shape[1] != LANES:
            return
        inside = (rounded > low) & (rounded < high)
        for requantizer in range(REQUANTIZERS):
            self.unsaturated[requantizer] += int(np.sum(inside[:, requantizer::REQUANTIZERS]))

    def merge(self, other):
        for name in self.NAMES:
            self.counts[name] += other.counts[name]
        for requantizer in range(REQUANTIZERS):
            self.unsaturated[requantizer] += other.unsaturated[requantizer]


def requantize(accumulator, scale, shift, relu, pcm, residual=None, events=None):
    """Scale, shift, round, saturate, leaky ReLU and residual add of the post stage."""
    accumulator = wrap_accumulator(accumulator)
    product = accumulator * np.asarray(scale, dtype=np.int64)
    if shift > 0:
        rounded = (product + (1 << (shift - 1))) >> shift
    else:
        rounded = product
    low, high = (-32768, 32767) if pcm else (-128, 127)
    value = np.clip(rounded, low, high)
    if events is not None:
        if shift > 0:
            tie = (product & ((1 << shift) - 1)) == (1 << (shift - 1))
            events.add("tie_up", np.sum(tie & (product >= 0)))
            events.add("tie_down", np.sum(tie & (product < 0)))
        events.add("saturate_high", np.sum(rounded > high))
        events.add("saturate_low", np.sum(rounded < low))
        events.add_unsaturated(rounded, low, high)
    if relu:
        if events is not None:
            events.add("relu_minus1", np.sum(value == -1))
            events.add("relu_minus9", np.sum(value == -9))
        value = np.where(value < 0, value >> 3, value)
    if residual is not None:
        total = value + residual
        if events is not None:
            events.add("residual_high", np.sum(total > 127))
            events.add("residual_low", np.sum(total < -128))
        value = np.clip(total, -128, 127)
    if events is not None:
        events.add("values", value.size)
        events.add("zero", np.sum(value == 0))
    return value


def time_parallel_kernel(layer, weights):
    """Kernel w[c][k] from the reversed rows, checking that the other bytes are zero."""
    kernel = np.zeros((layer.channels, layer.taps), dtype=np.int64)
    used = np.zeros(LANES, dtype=bool)
    for k in range(layer.taps):
        byte = layer.outs - 1 + layer.reach - k * layer.dilation
        kernel[:, k] = weights.rows[:, byte]
        used[byte] = True
    if np.any(weights.rows[:, ~used] != 0):
        raise ModelError("time-parallel rows hold weights outside the kernel")
    return kernel


def delayed(x, steps):
    """x[t - steps], zero before the first step."""
    out = np.zeros_like(x)
    if steps < len(x):
        out[steps:] = x[:len(x) - steps]
    return out


def layer_accumulators(layer, weights, x):
    """Accumulators of every output step that whole blocks give, from the layer formulas."""
    x = np.asarray(x, dtype=np.int64)[:, :layer.channels]
    count = layer.outputs_from(len(x))
    w = weights.rows.astype(np.int64)
    bias = weights.bias.astype(np.int64)
    channels = layer.channels
    if layer.kind == DILATED:
        acc = np.tile(bias, (count, 1))
        for k in range(layer.taps):
            acc += delayed(x, k * layer.dilation)[:count] @ w[k * channels:(k + 1) * channels]
        return acc
    if layer.kind == TRANSPOSED:
        steps = count // layer.stride
        acc = np.tile(bias, (count, 1))
        for p in range(layer.stride):
            for m in range(layer.phase_taps):
                tap = p + layer.stride * m
                acc[p::layer.stride] += delayed(x, m)[:steps] @ w[tap * channels:(tap + 1) * channels]
        return acc
    kernel = time_parallel_kernel(layer, weights)
    acc = np.full(count, bias[0])
    for k in range(layer.taps):
        acc += delayed(x, k * layer.dilation)[:count] @ kernel[:, k]
    return acc[:, None]


def layer_forward(layer, weights, x, events=None):
    acc = layer_accumulators(layer, weights, x)
    if layer.kind == TIME_PARALLEL:
        return requantize(acc, weights.scale[0], layer.shift, layer.relu, layer.pcm, events=events)
    residual = np.asarray(x, dtype=np.int64)[:len(acc), :LANES] if layer.resid else None
    return requantize(acc, weights.scale, layer.shift, layer.relu, layer.pcm, residual, events)


def network_forward(layers, weights, mel, events=None):
    """Every layer's output sequence for the given frames, by the formulas."""
    outputs = []
    x = np.asarray(mel, dtype=np.int64)
    for index, layer in enumerate(layers):
        x = layer_forward(layer, weights[index], x, None if events is None else events[index])
        outputs.append(x)
    return outputs


def check_network(layers, weights):
    last = len(layers) - 1
    if not 0 <= last < SLOTS:
        raise ModelError(f"between 1 and {SLOTS} layers")
    for index, layer in enumerate(layers):
        layer.check(index, last)
        w = weights[index]
        if w.rows.shape != (layer.rows, LANES):
            raise ModelError(f"layer {index}: weight rows do not match the descriptor")
        if np.any(w.bias < -(1 << 23)) or np.any(w.bias >= 1 << 23):
            raise ModelError(f"layer {index}: bias outside 24 bits")
        if np.any(w.scale < 0) or np.any(w.scale > 0xFFFF):
            raise ModelError(f"layer {index}: scale outside 16 bits")
        if layer.kind == TIME_PARALLEL:
            if np.any(w.bias != w.bias[0]) or np.any(w.scale != w.scale[0]):
                raise ModelError(f"layer {index}: time-parallel lanes need one bias and scale")
            time_parallel_kernel(layer, w)
        if index < last:
            following = layers[index + 1]
            if (layer.out_base, layer.out_log2) != (following.in_base, following.in_log2):
                raise ModelError(f"layer {index}: output ring is not the input ring of layer {index + 1}")
    owners = {}
    for index, layer in enumerate(layers):
        size = 1 << layer.in_log2
        # Bases are kept aligned, so that base + offset and a wrap in the low address bits agree.
        if layer.in_base % size or layer.in_base + size > HISTORY_ENTRIES:
            raise ModelError(f"layer {index}: ring base not aligned to its size")
        for offset in range(size):
            address = ring_address(layer.in_base, layer.in_log2, offset)
            if address in owners:
                raise ModelError(f"rings of layers {owners[address]} and {index} overlap at {address}")
            owners[address] = index


def ring_address(base, log2, offset):
    return (base + (offset & ((1 << log2) - 1))) % HISTORY_ENTRIES


class Planner:
    """Pass order from the descriptors alone."""

    def __init__(self, layers):
        self.layers = layers
        self.blocks = [0] * len(layers)
        self.planned = 0

    def room(self, index):
        if index == len(self.layers) - 1:
            return True
        layer = self.layers[index]
        consumer = self.layers[index + 1]
        oldest = consumer.oldest(self.blocks[index + 1])
        return consumer.entries * ((self.blocks[index] + 1) * layer.outs - oldest) <= 1 << consumer.in_log2

    def ready(self, index):
        producer = self.layers[index - 1]
        layer = self.layers[index]
        has_input = self.blocks[index - 1] * producer.outs >= layer.need_count(self.blocks[index])
        return has_input and self.room(index)

    def next(self):
        """Layer of the next pass, or ScheduleError when layer 0 is planned without room."""
        choice = 0
        for index in range(len(self.layers) - 1, 0, -1):
            if self.ready(index):
                choice = index
                break
        if choice == 0 and not self.room(0):
            raise ScheduleError(f"layer 0 planned without room at pass {self.planned}", self.planned)
        block = self.blocks[choice]
        self.blocks[choice] += 1
        self.planned += 1
        return choice, block


def plan(layers, count):
    """The first `count` passes as (layer, block); shorter if the plan deadlocks."""
    planner = Planner(layers)
    passes = []
    try:
        for _ in range(count):
            passes.append(planner.next())
    except ScheduleError:
        pass
    return passes


@dataclass
class RunResult:
    pcm: list
    passes: list
    frames_copied: int
    events: list
    deadlock: int = -1
    reason: str = "waits for a frame"


class Engine:
    """Pass-level engine with the history store, its rings and the mel copy."""

    def __init__(self, layers, weights, seed=0):
        check_network(layers, weights)
        self.layers = layers
        self.weights = weights
        rng = np.random.default_rng(seed)
        self.history = rng.integers(-128, 128, size=(HISTORY_ENTRIES, LANES), dtype=np.int64)
        self.tags = [None] * HISTORY_ENTRIES

    def read_step(self, index, step):
        layer = self.layers[index]
        if step < 0:
            return np.zeros(layer.channels, dtype=np.int64)
        words = []
        for entry in range(layer.entries):
            address = ring_address(layer.in_base, layer.in_log2, layer.entries * step + entry)
            wanted = (index, step, entry)
            if self.tags[address] != wanted:
                raise RingError(f"layer {index} reads step {step} entry {entry} at {address}, "
                                f"which holds {self.tags[address]}")
            words.append(self.history[address])
        return np.concatenate(words)[:layer.channels]

    def write_step(self, index, step, values):
        layer = self.layers[index]
        address = ring_address(layer.in_base, layer.in_log2, layer.entries * step)
        self.history[address] = values
        self.tags[address] = (index, step, 0)

    def copy_frame(self, frame, bins):
        layer = self.layers[0]
        padded = np.zeros(layer.entries * LANES, dtype=np.int64)
        padded[:layer.channels] = bins
        for entry in range(layer.entries):
            address = ring_address(layer.in_base, layer.in_log2, layer.entries * frame + entry)
            self.history[address] = padded[entry * LANES:(entry + 1) * LANES]
            self.tags[address] = (0, frame, entry)

    def run_pass(self, index, block, events):
        """One pass, in the engine's cycle order. Returns PCM samples of a PCM pass."""
        layer = self.layers[index]
        w = self.weights[index]
        rows = w.rows.astype(np.int64)
        bias = w.bias.astype(np.int64)
        channels = layer.channels
        results = []
        if layer.kind == DILATED:
            for step in range(block * layer.outs, (block + 1) * layer.outs):
                acc = bias.copy()
                for k in range(layer.taps):
                    acc += self.read_step(index, step - k * layer.dilation) @ rows[k * channels:(k + 1) * channels]
                residual = self.read_step(index, step)[:LANES] if layer.resid else None
                results.append((step, requantize(acc, w.scale, layer.shift, layer.relu, layer.pcm, residual, events)))
        elif layer.kind == TRANSPOSED:
            first = block * layer.outs // layer.stride
            for step in range(first, first + layer.outs // layer.stride):
                for phase in range(layer.stride):
                    acc = bias.copy()
                    for m in range(layer.phase_taps):
                        tap = phase + layer.stride * m
                        acc += self.read_step(index, step - m) @ rows[tap * channels:(tap + 1) * channels]
                    value = requantize(acc, w.scale, layer.shift, layer.relu, layer.pcm, None, events)
                    results.append((layer.stride * step + phase, value))
        else:
            # lane j takes the row byte j + n at broadcast sample n
            start = block * layer.outs
            samples = layer.reach + layer.outs
            inputs = [self.read_step(index, start - layer.reach + n) for n in range(samples)]
            padded = np.concatenate([rows, np.zeros((channels, samples), dtype=np.int64)], axis=1)
            acc = bias.copy()
            for c in range(channels):
                for n in range(samples):
                    acc += padded[c, n:n + LANES] * inputs[n][c]
            values = requantize(acc, w.scale, layer.shift, layer.relu, layer.pcm, None, events)
            for lane in range(layer.outs - 1, -1, -1):
                results.append((start + layer.outs - 1 - lane, values[lane:lane + 1]))
        pcm = []
        for step, value in results:
            if layer.pcm:
                pcm.append(int(value[0]))
            else:
                self.write_step(index + 1, step, value)
        return pcm

    def run(self, mel, limit=100000):
        """Runs the plan on the frames given until layer 0 waits for a frame that never comes."""
        first = self.layers[0]
        mel = np.asarray(mel, dtype=np.int64)
        planner = Planner(self.layers)
        events = [Events() for _ in self.layers]
        finished = [0] * len(self.layers)
        copied = 0
        pcm = []
        passes = []
        room = 1 << first.in_log2
        while len(passes) < limit:
            try:
                index, block = planner.next()
            except ScheduleError as error:
                return RunResult(pcm, passes, copied, events, error.pass_index, str(error))

            # mel copy behind the oldest frame of the unfinished layer-0 block
            oldest = first.oldest(finished[0])
            while copied < len(mel) and first.entries * (copied + 1 - oldest) <= room:
                self.copy_frame(copied, mel[copied])
                copied += 1

            if index == 0 and copied < first.need_count(block):
                if copied < len(mel):
                    raise ScheduleError(f"mel ring too small for block {block}", len(passes))
                return RunResult(pcm, passes, copied, events)
            pcm += self.run_pass(index, block, events[index])
            finished[index] += 1
            passes.append((index, block))
        raise ModelError("pass limit reached")


def run_case(layers, weights, mel, seed=0):
    """Runs the engine and checks its PCM against the layer formulas."""
    engine = Engine(layers, weights, seed)
    result = engine.run(mel)
    if result.deadlock >= 0:
        return result
    expected = network_forward(layers, weights, mel)[-1][:, 0]
    if len(result.pcm) != len(expected):
        raise ModelError(f"the run gave {len(result.pcm)} PCM samples, the frames give {len(expected)}")
    if not np.array_equal(np.asarray(result.pcm), expected):
        first = int(np.argmax(np.asarray(result.pcm) != expected))
        raise ModelError(f"pass-level run and layer formulas differ at PCM sample {first}")
    return result


def pass_cycles(layers, passes):
    broadcast = sum(layers[index].broadcast_cycles() for index, _ in passes)
    return broadcast, broadcast + PASS_OVERHEAD * len(passes)


def useful_macs(layers, passes):
    return sum(layers[index].useful_macs() for index, _ in passes)
