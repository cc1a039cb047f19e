import math

FRAME_CYCLES = 256
CORE_CLOCK = 137e6
FRAME_RATE = CORE_CLOCK / FRAME_CYCLES
PARTITIONS = 4
LOCAL_CAVITIES = 4
CAVITIES = PARTITIONS * LOCAL_CAVITIES
MODES = 64
DETUNING_WIDTH = 24
MIN_WIDTH, MAX_WIDTH = 16, 20

OKAY, SLVERR = 0, 2
BLOCK_ID = 0x5443454D
NOISE_RESET_SEED = 0x9E3779B97F4A7C15

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# Stream order of a run frame, 16 and 17 being the vector sums
PROBE_ORDER = list(range(0, 8)) + [16] + list(range(8, 16)) + [17]

# TOP REGISTERS
ID = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
FRAME_LIMIT = 0x000C
FRAME_COUNT = 0x0010
DRIVE_OVERRUNS = 0x0014
MULT_WIDTH = 0x0018
NOISE_SEED_BASE = 0x0020
CAPTURE_CONTROL = 0x0040
CAPTURE_STATUS = 0x0044
CAPTURE_PROBE_BASE = 0x1000
CAPTURE_DETUNING_BASE = 0x1800
PARTITION_BASE = 0x8000
PARTITION_SPAN = 0x2000

CONTROL_RUN = 1 << 0
CONTROL_CLEAR = 1 << 1
CONTROL_NOISE_EN = 1 << 2
CAPTURE_START = 1 << 16

# PARTITION WORDS
STATE_X_WORD = 0x000
STATE_Y_WORD = 0x100
COEF_WORD = 0x200
FIELD_PARAMETER_WORD = 0x400
DETUNING_WORD = 0x410
POWER_WORD = 0x414
PART_STATUS_WORD = 0x418

DECAY, COUPLING, FIELD_I, FIELD_Q = range(4)


class UnknownContent(Exception):
    """An update read an SRAM entry that was never written since power-up."""


def noise_seed_address(partition, high):
    return NOISE_SEED_BASE + 8 * partition + (4 if high else 0)


def partition_address(partition, word):
    return PARTITION_BASE + PARTITION_SPAN * partition + 4 * word


# WORD HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat32(value):
    return -0x80000000 if value < -0x80000000 else min(value, 0x7FFFFFFF)


def sat16(value):
    return -0x8000 if value < -0x8000 else min(value, 0x7FFF)


def top_bits(value, width):
    """top_W: bits [31:32-W] of a signed 32-bit value."""
    return value >> (32 - width)


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def split_iq(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def product_shift(width):
    """S = F, the shift of a coefficient-state product."""
    return 2 * width - 29


def field_limit(width):
    return (1 << (width - 1)) - 1


# MODE ENGINE

def split_coefficient(word, width):
    mask = (1 << width) - 1
    c = to_signed(word & mask, width)
    s = to_signed((word >> width) & mask, width)
    g = to_signed((word >> (2 * width)) & mask, width)
    shift = word >> 60
    return c, s, g, shift


def pack_coefficient(c, s, g, shift, width):
    mask = (1 << width) - 1
    return (c & mask) | ((s & mask) << width) | ((g & mask) << (2 * width)) | (shift << 60)


def mode_update(x, y, c, s, g, shift, power, noise, width):
    xh = x >> (32 - width)
    yh = y >> (32 - width)
    u = c * xh - s * yh + g * power
    v = s * xh + c * yh
    scale = 2 * width - 29
    return sat32(x + (u >> scale) + (noise << shift)), sat32(y + (v >> scale))


# DETUNING ACCUMULATOR

def detuning_term(y):
    """y[31:14], sign-extended."""
    return y >> 14


def accumulate_detuning(states_y):
    total = 0
    for y in states_y:
        total += detuning_term(y)
    assert -(1 << 23) <= total <= (1 << 23) - 64
    return total


# FIELD ENGINE

def detuning_top(detuning, width):
    """Dw, bits [23:24-W] of the 24-bit detuning."""
    return detuning >> (DETUNING_WIDTH - width)


def field_decay(decay, dw, width):
    """A, the decay plus half the squared detuning."""
    return min(decay + ((dw * dw) >> (width + 4)), field_limit(width))


def field_update(vi, vq, decay, coupling, drive, detuning, width):
    dw = detuning_top(detuning, width)
    a = field_decay(decay, dw, width)
    di, dq = split_iq(drive)
    vhi = top_bits(vi, width)
    vhq = top_bits(vq, width)
    ti = -a * vhi - dw * vhq + coupling * di
    tq = -a * vhq + dw * vhi + coupling * dq
    scale = product_shift(width)
    return sat32(vi + (ti >> scale)), sat32(vq + (tq >> scale))


def probe_word(vi, vq):
    return pack_iq(sat16((vi + (1 << 15)) >> 16), sat16((vq + (1 << 15)) >> 16))


def field_power(vi, vq, width):
    total = top_bits(vi, width) ** 2 + top_bits(vq, width) ** 2
    return min(total >> width, field_limit(width))


# PROBE COLLECTOR

def vector_sum(words):
    assert len(words) == 8
    sum_i = sum(split_iq(word)[0] for word in words)
    sum_q = sum(split_iq(word)[1] for word in words)
    return pack_iq(sum_i >> 3, sum_q >> 3)


# NOISE GENERATORS

def xorshift_step(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


def noise_sample(state):
    total = sum(to_signed(state >> (16 * k), 16) for k in range(4))
    return total >> 2


class NoiseGenerator:
    def __init__(self, index):
        self.state = (NOISE_RESET_SEED + index) & MASK64

    def load(self, seed):
        self.state = seed & MASK64

    def frame_samples(self):
        """Steps 256 times, giving the sample of each address after its own step."""
        samples = []
        for _ in range(FRAME_CYCLES):
            self.state = xorshift_step(self.state)
            samples.append(noise_sample(self.state))
        return samples


# DRIVE TABLE

class DriveTable:
    def __init__(self):
        self.words = [0] * CAVITIES
        self.new = [False] * CAVITIES
        self.overruns = 0

    def receive(self, cavity, word):
        if self.new[cavity]:
            self.overruns = (self.overruns + 1) & MASK32
        self.words[cavity] = word & MASK32
        self.new[cavity] = True

    def slot_read(self, cavity):
        new = self.new[cavity]
        self.new[cavity] = False
        return new, self.words[cavity]


# PARTITION

class Partition:
    def __init__(self, width):
        self.width = width
        self.state_x = [None] * FRAME_CYCLES
        self.state_y = [None] * FRAME_CYCLES
        self.coef = [None] * FRAME_CYCLES
        self.reset()

    def reset(self):
        """Core reset; the SRAMs keep their contents."""
        self.decay = [0] * LOCAL_CAVITIES
        self.coupling = [0] * LOCAL_CAVITIES
        self.field_i = [0] * LOCAL_CAVITIES
        self.field_q = [0] * LOCAL_CAVITIES
        self.drive = [0] * LOCAL_CAVITIES
        self.detuning_hold = [0] * LOCAL_CAVITIES
        self.detuning_snapshot = [0] * LOCAL_CAVITIES
        self.power = [0] * LOCAL_CAVITIES
        self.power_snapshot = [0] * LOCAL_CAVITIES
        self.coef_low = 0

    def mode_sweep(self, noise):
        sums = [0] * LOCAL_CAVITIES
        for address in range(FRAME_CYCLES):
            local = address >> 6
            x = self.state_x[address]
            y = self.state_y[address]
            word = self.coef[address]
            if x is None or y is None or word is None:
                raise UnknownContent(f"address {address} read before it was written")
            sums[local] += detuning_term(y)
            c, s, g, shift = split_coefficient(word, self.width)
            self.state_x[address], self.state_y[address] = mode_update(
                x, y, c, s, g, shift, self.power_snapshot[local], noise[address], self.width)
        for local in range(LOCAL_CAVITIES):
            assert -(1 << 23) <= sums[local] <= (1 << 23) - 64
        self.detuning_hold = sums

    def slot(self, local, drive_new, drive_word):
        if drive_new:
            self.drive[local] = drive_word
        detuning = self.detuning_snapshot[local]
        vi, vq = field_update(self.field_i[local], self.field_q[local], self.decay[local],
                              self.coupling[local], self.drive[local], detuning, self.width)
        self.field_i[local] = vi
        self.field_q[local] = vq
        self.power[local] = field_power(vi, vq, self.width)
        return probe_word(vi, vq), detuning

    def clear_sweep(self):
        self.state_x = [0] * FRAME_CYCLES
        self.state_y = [0] * FRAME_CYCLES

    def take_snapshots(self):
        self.detuning_snapshot = list(self.detuning_hold)
        self.power_snapshot = list(self.power)

    # CONFIGURATION PORT

    def config_write(self, word, data, busy):
        data &= MASK32
        if word < DETUNING_WORD and busy:
            return SLVERR
        if word < STATE_Y_WORD:
            self.state_x[word] = to_signed(data, 32)
        elif word < COEF_WORD:
            self.state_y[word - STATE_Y_WORD] = to_signed(data, 32)
        elif word < FIELD_PARAMETER_WORD:
            entry = (word - COEF_WORD) >> 1
            if word & 1:
                self.coef[entry] = (data << 32) | self.coef_low
            else:
                self.coef_low = data
        elif word < DETUNING_WORD:
            local = (word - FIELD_PARAMETER_WORD) >> 2
            kind = word & 3
            if kind == DECAY:
                self.decay[local] = data & field_limit(self.width)
            elif kind == COUPLING:
                self.coupling[local] = to_signed(data, self.width)
            elif kind == FIELD_I:
                self.field_i[local] = to_signed(data, 32)
            else:
                self.field_q[local] = to_signed(data, 32)
        else:
            return SLVERR
        return OKAY

    def config_read(self, word, busy):
        if word < DETUNING_WORD and busy:
            return SLVERR, 0
        if word < STATE_Y_WORD:
            value = self.state_x[word]
        elif word < COEF_WORD:
            value = self.state_y[word - STATE_Y_WORD]
        elif word < FIELD_PARAMETER_WORD:
            entry = self.coef[(word - COEF_WORD) >> 1]
            value = None if entry is None else (entry >> 32 if word & 1 else entry)
        elif word < DETUNING_WORD:
            local = (word - FIELD_PARAMETER_WORD) >> 2
            kind = word & 3
            value = (self.decay, self.coupling, self.field_i, self.field_q)[kind][local]
        elif word < POWER_WORD:
            value = self.detuning_snapshot[word - DETUNING_WORD]
        elif word < PART_STATUS_WORD:
            value = self.power_snapshot[word - POWER_WORD]
        elif word == PART_STATUS_WORD:
            value = 1 if busy else 4
        else:
            return SLVERR, 0
        return OKAY, None if value is None else value & MASK32


# PHYSICAL SCALING

def hertz_to_radians(frequency):
    """Angle per frame of a frequency."""
    return 2 * math.pi * frequency / FRAME_RATE


def radians_to_units(angle, width):
    """Coefficient, decay or Dw units of an angle per frame."""
    return round(angle * 2 ** (width + 3))


def state_hertz(y):
    """Detuning contributed by one mode state y, whose LSB is 2^-41 rad per frame."""
    return y * 2.0 ** -41 * FRAME_RATE / (2 * math.pi)


def mode_coefficients(frequency, quality, width):
    """c and s of a mode; c is lowered where rounding would leave the pole outside the unit circle."""
    omega = hertz_to_radians(frequency)
    radius = math.exp(-omega / (2 * quality))
    theta = omega * math.sqrt(1 - 1 / (4 * quality ** 2))
    unit = 2 ** (width + 3)
    c = round((radius * math.cos(theta) - 1) * unit)
    s = round(radius * math.sin(theta) * unit)
    while (unit + c) ** 2 + s ** 2 >= unit ** 2:
        c -= 1
    return c, s


# TOP

class Emulator:
    """The whole block, advanced one frame at a time.

    Register accesses and drive words are taken between frames, after the
    previous frame has drained, which is when a bench sees the block halted.
    """

    def __init__(self, width=18):
        if not MIN_WIDTH <= width <= MAX_WIDTH:
            raise ValueError(f"MULT_WIDTH {width} outside {MIN_WIDTH} to {MAX_WIDTH}")
        self.width = width
        self.partitions = [Partition(width) for _ in range(PARTITIONS)]
        self.capture_probe = [None] * 256
        self.capture_detuning = [None] * 256
        self.core_reset()

    def core_reset(self):
        self.run = False
        self.run_started = False
        self.clear_pending = False
        self.noise_enable = False
        self.frame_limit = 0
        self.frame_count = 0
        self.seed_low = [0] * PARTITIONS
        self.seed_high = [0] * PARTITIONS
        self.generators = [NoiseGenerator(p) for p in range(PARTITIONS)]
        self.drive_table = DriveTable()
        self.capture_cavity = 0
        self.capture_interval = 0
        self.capture_active = False
        self.capture_done = False
        self.capture_entries = 0
        self.capture_countdown = 0
        self.capture_selected = 0
        self.capture_every = 1
        for partition in self.partitions:
            partition.reset()

    @property
    def busy(self):
        """A run is in progress, so the partitions take no idle-only access."""
        return self.run and self.run_started

    # FRAMES

    def step_frame(self):
        """Runs one frame; returns the probe stream as (cavity, word) pairs."""
        stream = []
        if self.clear_pending:
            for partition in self.partitions:
                partition.clear_sweep()
            self.clear_pending = False
        elif self.run:
            self.run_started = True
            if self.frame_limit:
                self.frame_limit -= 1
                if self.frame_limit == 0:
                    self.run = False
            self.frame_count = (self.frame_count + 1) & MASK32
            stream = self.run_frame()
        for partition in self.partitions:
            partition.take_snapshots()
        return stream

    def run_frame(self):
        for index, partition in enumerate(self.partitions):
            samples = self.generators[index].frame_samples()
            if not self.noise_enable:
                samples = [0] * FRAME_CYCLES
            partition.mode_sweep(samples)

        words = []
        for cavity in range(CAVITIES):
            partition = self.partitions[cavity // LOCAL_CAVITIES]
            drive_new, drive_word = self.drive_table.slot_read(cavity)
            word, detuning = partition.slot(cavity % LOCAL_CAVITIES, drive_new, drive_word)
            words.append(word)
            if self.capture_active and cavity == self.capture_selected:
                self.capture_slot(word, detuning)

        sums = [vector_sum(words[0:8]), vector_sum(words[8:16])]
        return [(cavity, words[cavity] if cavity < CAVITIES else sums[cavity - CAVITIES])
                for cavity in PROBE_ORDER]

    def capture_slot(self, word, detuning):
        if self.capture_countdown:
            self.capture_countdown -= 1
            return
        entry = self.capture_entries
        self.capture_probe[entry] = (self.frame_count << 32) | word
        self.capture_detuning[entry] = (self.frame_count << 32) | (detuning & 0xFFFFFF)
        self.capture_entries += 1
        self.capture_countdown = self.capture_every - 1
        if self.capture_entries == 256:
            self.capture_active = False
            self.capture_done = True

    # DRIVE STREAM

    def send_drive(self, cavity, word):
        self.drive_table.receive(cavity, word)

    # REGISTER BLOCK

    def write(self, address, data):
        """An AXI write; returns the response."""
        assert 0 <= address <= 0xFFFF
        data &= MASK32
        address &= ~3
        if address >= PARTITION_BASE:
            partition = self.partitions[(address - PARTITION_BASE) // PARTITION_SPAN]
            return partition.config_write((address % PARTITION_SPAN) >> 2, data, self.busy)

        if address == CONTROL:
            return self.write_control(data)
        if address == FRAME_LIMIT:
            self.frame_limit = data
        elif address == DRIVE_OVERRUNS:
            self.drive_table.overruns = 0
        elif NOISE_SEED_BASE <= address < CAPTURE_CONTROL:
            index = (address - NOISE_SEED_BASE) >> 3
            if address & 4:
                self.seed_high[index] = data
                self.generators[index].load((data << 32) | self.seed_low[index])
            else:
                self.seed_low[index] = data
        elif address == CAPTURE_CONTROL:
            self.capture_cavity = data & 0xF
            self.capture_interval = (data >> 8) & 0xFF
            if data & CAPTURE_START and not self.capture_active:
                self.start_capture()
        else:
            return SLVERR
        return OKAY

    def write_control(self, data):
        if data & CONTROL_CLEAR:
            if self.run:
                return SLVERR
            self.clear_pending = True
        if data & CONTROL_RUN and not self.run:
            self.run_started = False
        self.run = bool(data & CONTROL_RUN)
        self.noise_enable = bool(data & CONTROL_NOISE_EN)
        return OKAY

    def start_capture(self):
        self.capture_active = True
        self.capture_done = False
        self.capture_entries = 0
        self.capture_countdown = 0
        self.capture_selected = self.capture_cavity
        self.capture_every = self.capture_interval + 1

    def read(self, address):
        """An AXI read; returns (response, data), data None where the SRAM was never written."""
        assert 0 <= address <= 0xFFFF
        address &= ~3
        if address >= PARTITION_BASE:
            partition = self.partitions[(address - PARTITION_BASE) // PARTITION_SPAN]
            return partition.config_read((address % PARTITION_SPAN) >> 2, self.busy)

        if CAPTURE_PROBE_BASE <= address < CAPTURE_PROBE_BASE + 0x1000:
            if self.capture_active:
                return SLVERR, 0
            buffer = self.capture_probe if address < CAPTURE_DETUNING_BASE else self.capture_detuning
            entry = buffer[(address >> 3) & 0xFF]
            if entry is None:
                return OKAY, None
            return OKAY, (entry >> 32 if address & 4 else entry & MASK32)

        registers = {
            ID: BLOCK_ID,
            CONTROL: (CONTROL_RUN if self.run else 0)
            | (CONTROL_CLEAR if self.clear_pending else 0)
            | (CONTROL_NOISE_EN if self.noise_enable else 0),
            STATUS: self.status(),
            FRAME_LIMIT: self.frame_limit,
            FRAME_COUNT: self.frame_count,
            DRIVE_OVERRUNS: self.drive_table.overruns,
            MULT_WIDTH: self.width,
            CAPTURE_CONTROL: self.capture_cavity | (self.capture_interval << 8),
            CAPTURE_STATUS: int(self.capture_active) | (int(self.capture_done) << 1)
            | (self.capture_entries << 16),
        }
        for index in range(PARTITIONS):
            registers[noise_seed_address(index, False)] = self.seed_low[index]
            registers[noise_seed_address(index, True)] = self.seed_high[index]
        if address not in registers:
            return SLVERR, 0
        return OKAY, registers[address]

    def status(self):
        return (int(self.busy)
                | (int(self.clear_pending) << 1)
                | (int(self.run and not self.run_started) << 2)
                | (int(self.capture_active) << 3)
                | (int(self.capture_done) << 4))
