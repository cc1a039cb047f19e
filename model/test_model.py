import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cem_model as cem  # noqa: E402
import gen_cases  # noqa: E402

WIDTH = 18
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def configured(width=WIDTH, coefficient=0, states=0):
    """A block with every coefficient and state written, halted."""
    model = cem.Emulator(width)
    for partition in model.partitions:
        partition.coef = [coefficient] * cem.FRAME_CYCLES
        partition.state_x = [states] * cem.FRAME_CYCLES
        partition.state_y = [states] * cem.FRAME_CYCLES
    return model


def run(model, frames, noise=False):
    model.write(cem.FRAME_LIMIT, frames)
    model.write(cem.CONTROL, cem.CONTROL_RUN | (cem.CONTROL_NOISE_EN if noise else 0))
    streams = [model.step_frame() for _ in range(frames)]
    assert all(len(stream) == 18 for stream in streams)
    return streams


# FREE DECAY OF THE FIELD
#
# An undriven cavity decays as exp(-a t) whatever its detuning. We fit the
# envelope over 8,000 frames (about two time constants at a loaded Q of 3e7)
# and allow 1% on the half bandwidth. The Dw^2/2 term leaves a residual of
# (a Dw^2 / 2 + Dw^4 / 8) per frame, 0.14% at 3 kHz, and its floor loses at
# most one LSB of A, another 0.2%.

DECAY_FRAMES = 8000
BANDWIDTH_TOLERANCE = 0.01


def free_decay(detuning_hertz, width=WIDTH):
    """Half bandwidth and rotation of an undriven field, in Hz."""
    decay = gen_cases.nominal_decay(width)
    dw = cem.radians_to_units(cem.hertz_to_radians(detuning_hertz), width)
    detuning = dw << (cem.DETUNING_WIDTH - width)
    vi, vq = 1 << 30, 0
    magnitude, angle = [], []
    for _ in range(DECAY_FRAMES):
        vi, vq = cem.field_update(vi, vq, decay, 0, 0, detuning, width)
        magnitude.append(math.hypot(vi, vq))
        angle.append(math.atan2(vq, vi))
    frames = np.arange(1, DECAY_FRAMES + 1)
    decay_rate = -np.polyfit(frames, np.log(magnitude), 1)[0]
    rotation = np.polyfit(frames, np.unwrap(angle), 1)[0]
    to_hertz = cem.FRAME_RATE / (2 * math.pi)
    return decay_rate * to_hertz, rotation * to_hertz


def analytic_bandwidth(width=WIDTH):
    return gen_cases.nominal_decay(width) * 2.0 ** -(width + 3) * cem.FRAME_RATE / (2 * math.pi)


def check_bandwidth(measured):
    expected = analytic_bandwidth()
    error = measured / expected - 1
    assert abs(error) < BANDWIDTH_TOLERANCE, f"bandwidth {measured:.3f} Hz against {expected:.3f} Hz"


@pytest.mark.parametrize("detuning", [0, 1000, 3000])
def test_free_decay_follows_envelope(detuning):
    bandwidth, rotation = free_decay(detuning)
    check_bandwidth(bandwidth)
    assert abs(rotation - detuning) < 0.001 * detuning + 0.05


@pytest.mark.parametrize("detuning", [1000, 3000])
def test_plain_euler_step_misses_envelope(detuning, monkeypatch):
    monkeypatch.setattr(cem, "field_decay", lambda decay, dw, width: decay)
    bandwidth, rotation = free_decay(detuning)
    with pytest.raises(AssertionError):
        check_bandwidth(bandwidth)


# MECHANICAL MODE
#
# A 100 Hz mode with Q = 100, force F = g P / 2^S on x and the detuning read
# from y, against the second-order response y = F / k at rest and Q F / k at
# resonance, with k = w0 T. The static check allows 1%: the floor of top_W(x)
# moves the rest point by about Q LSBs of top_W(y) (0.3% at this deflection),
# c and s are rounded (below 0.1%) and the run of two time constants is
# averaged over one whole period (below 0.1%). The resonant check allows 5%,
# because rounding c by up to half an LSB moves the decay 1 - r, and so Q, by
# up to 4%. The resonant gain is also checked to 1% against the Q that the
# rounded c and s give.

MODE_FREQUENCY = 100.0
MODE_QUALITY = 100.0


def mode_pole(width=WIDTH):
    c, s = cem.mode_coefficients(MODE_FREQUENCY, MODE_QUALITY, width)
    unit = 2 ** (width + 3)
    radius = math.hypot(1 + c / unit, s / unit)
    theta = math.atan2(s / unit, 1 + c / unit)
    return c, s, radius, theta


def drive_mode(g, force, frames, window, width=WIDTH):
    """Runs one mode from rest; returns x and y over the last window frames."""
    c, s, radius, theta = mode_pole(width)
    x = y = 0
    history_x, history_y = [], []
    for frame in range(frames):
        x, y = cem.mode_update(x, y, c, s, g, 0, force(frame), 0, width)
        if frame >= frames - window:
            history_x.append(x)
            history_y.append(y)
    return np.array(history_x, float), np.array(history_y, float)


def static_response(width=WIDTH):
    """Mean deflection over one period after two time constants, and the force."""
    c, s, radius, theta = mode_pole(width)
    g, power = 1200, 65535
    period = round(2 * math.pi / theta)
    frames = round(2 / (1 - radius))
    x, y = drive_mode(g, lambda frame: power, frames, period, width)
    force = g * power / 2 ** cem.product_shift(width)
    return x.mean(), y.mean(), force


def resonant_response(width=WIDTH):
    """Amplitude at the mode frequency after six time constants, and the force amplitude."""
    c, s, radius, theta = mode_pole(width)
    omega = cem.hertz_to_radians(MODE_FREQUENCY) * math.sqrt(1 - 1 / (4 * MODE_QUALITY ** 2))
    g, level = 12, 65535
    periods = 4
    window = round(periods * 2 * math.pi / omega)
    frames = round(6 / (1 - radius))
    x, y = drive_mode(g, lambda frame: level + round(level * math.cos(omega * frame)), frames, window,
                      width)
    phase = np.exp(-1j * omega * np.arange(frames - window, frames))
    amplitude = 2 * abs(np.mean((y - y.mean()) * phase))
    force = g * level / 2 ** cem.product_shift(width)
    return amplitude, force


def stiffness():
    return cem.hertz_to_radians(MODE_FREQUENCY)


def check_static(deflection, force):
    expected = force / stiffness()
    assert abs(deflection / expected - 1) < 0.01, \
        f"static {cem.state_hertz(deflection):.3f} Hz against {cem.state_hertz(expected):.3f} Hz"


def check_resonant(amplitude, force, quality, tolerance):
    expected = quality * force / stiffness()
    assert abs(amplitude / expected - 1) < tolerance, f"resonant {amplitude:.4g} against {expected:.4g}"


@pytest.fixture(scope="module")
def static():
    return static_response()


def test_mode_static_detuning(static):
    x, y, force = static
    check_static(y, force)


def test_mode_static_from_x_fails(static):
    x, y, force = static
    with pytest.raises(AssertionError):
        check_static(x, force)


def test_mode_resonant_gain():
    amplitude, force = resonant_response()
    check_resonant(amplitude, force, MODE_QUALITY, 0.05)
    c, s, radius, theta = mode_pole()
    check_resonant(amplitude, force, theta / (2 * (1 - radius)), 0.01)
    with pytest.raises(AssertionError):
        check_resonant(amplitude, force, 1.0, 0.05)


# NOISE GENERATOR
#
# A sample is the sum of four uniform 16-bit variates shifted right by 2:
# variance (2^32 - 1) / 48 plus 1.25 / 16 from the floor, mean -7/8, excess
# kurtosis -0.3. With 51,200 samples the variance is allowed 3% (about five
# standard errors), the mean four standard errors, the kurtosis 0.1 and the
# correlation of neighbouring samples 4 / sqrt(N).

NOISE_FRAMES = 200


def noise_samples(sample=cem.noise_sample):
    state = cem.NOISE_RESET_SEED
    samples = []
    for _ in range(NOISE_FRAMES * cem.FRAME_CYCLES):
        state = cem.xorshift_step(state)
        samples.append(sample(state))
    return np.array(samples, float)


def check_noise_statistics(samples):
    count = len(samples)
    variance = ((1 << 32) - 1) / 48 + 1.25 / 16
    deviation = math.sqrt(variance)
    assert samples.min() >= -32768 and samples.max() <= 32767
    assert abs(samples.mean() + 0.875) < 4 * deviation / math.sqrt(count), f"mean {samples.mean():.1f}"
    assert abs(samples.var() / variance - 1) < 0.03, f"variance {samples.var():.4g}"
    centred = samples - samples.mean()
    kurtosis = np.mean(centred ** 4) / np.mean(centred ** 2) ** 2 - 3
    assert abs(kurtosis + 0.3) < 0.1, f"excess kurtosis {kurtosis:.3f}"
    correlation = np.corrcoef(samples[:-1], samples[1:])[0, 1]
    assert abs(correlation) < 4 / math.sqrt(count), f"correlation {correlation:.4f}"


def test_noise_statistics():
    check_noise_statistics(noise_samples())


def test_noise_statistics_reject_single_term():
    with pytest.raises(AssertionError):
        check_noise_statistics(noise_samples(lambda state: cem.to_signed(state, 16)))


def test_xorshift_known_answer():
    # First output of the published (13, 7, 17) generator from its published seed
    assert cem.xorshift_step(88172645463325252) == 8748534153485358512
    assert cem.xorshift_step(88172645463325252 ^ 1) != 8748534153485358512


def test_noise_sample_order():
    model = configured(coefficient=cem.pack_coefficient(0, 0, 0, 0, WIDTH))
    run(model, 1, noise=True)
    run(model, 1, noise=False)
    run(model, 1, noise=True)
    state = cem.NOISE_RESET_SEED + 2
    samples = []
    for _ in range(3 * cem.FRAME_CYCLES):
        state = cem.xorshift_step(state)
        samples.append(cem.noise_sample(state))
    expected = [samples[a] + samples[2 * cem.FRAME_CYCLES + a] for a in range(cem.FRAME_CYCLES)]
    assert model.partitions[2].state_x == expected
    assert model.generators[2].state == state


def test_noise_seed_load():
    model = configured()
    model.write(cem.noise_seed_address(1, False), 0x00000005)
    assert model.generators[1].state == cem.NOISE_RESET_SEED + 1
    model.write(cem.noise_seed_address(1, True), 0x00000007)
    assert model.generators[1].state == 0x0000000700000005


# REGISTER MAP

READ_ONLY = [cem.ID, cem.STATUS, cem.FRAME_COUNT, cem.MULT_WIDTH, cem.CAPTURE_STATUS,
             cem.CAPTURE_PROBE_BASE, cem.CAPTURE_PROBE_BASE + 0x7FC, cem.CAPTURE_DETUNING_BASE + 4]
READ_ONLY += [cem.partition_address(p, word) for p in range(cem.PARTITIONS)
              for word in range(cem.DETUNING_WORD, cem.PART_STATUS_WORD + 1)]
UNMAPPED = [0x001C, 0x0048, 0x0FFC, 0x2000, 0x7FFC, 0x001E, 0x7FFF,
            cem.partition_address(0, 0x419), cem.partition_address(3, 0x7FF)]
RESET_VALUES = {cem.ID: cem.BLOCK_ID, cem.CONTROL: 0, cem.STATUS: 0, cem.FRAME_LIMIT: 0,
                cem.FRAME_COUNT: 0, cem.DRIVE_OVERRUNS: 0, cem.MULT_WIDTH: WIDTH,
                cem.CAPTURE_CONTROL: 0, cem.CAPTURE_STATUS: 0}


def readable(model):
    addresses = list(RESET_VALUES) + READ_ONLY
    addresses += [cem.noise_seed_address(p, high) for p in range(cem.PARTITIONS) for high in (0, 1)]
    return {address: model.read(address) for address in addresses}


def check_register_map(model):
    faults = []
    for address, value in RESET_VALUES.items():
        if model.read(address) != (cem.OKAY, value):
            faults.append(f"{address:#06x} reads {model.read(address)} after reset")
    for address in READ_ONLY:
        before = readable(model)
        if model.write(address, 0xFFFFFFFF) != cem.SLVERR or readable(model) != before:
            faults.append(f"write to read-only {address:#06x} accepted")
    for address in UNMAPPED:
        before = readable(model)
        if model.read(address) != (cem.SLVERR, 0):
            faults.append(f"read of unmapped {address:#06x} accepted")
        if model.write(address, 0xFFFFFFFF) != cem.SLVERR or readable(model) != before:
            faults.append(f"write to unmapped {address:#06x} accepted")
    assert not faults, "; ".join(faults)


def test_register_map():
    check_register_map(cem.Emulator(WIDTH))


class LooseEmulator(cem.Emulator):
    def write(self, address, data):
        return cem.OKAY if address == cem.ID else super().write(address, data)


def test_register_map_rejects_writable_id():
    with pytest.raises(AssertionError):
        check_register_map(LooseEmulator(WIDTH))


def test_register_widths():
    model = cem.Emulator(WIDTH)
    decay = cem.partition_address(1, cem.FIELD_PARAMETER_WORD + 4 * 2)
    model.write(decay, 0xFFFFFFFF)
    assert model.read(decay) == (cem.OKAY, (1 << (WIDTH - 1)) - 1)
    model.write(decay + 4, 1 << (WIDTH - 1))
    assert model.read(decay + 4) == (cem.OKAY, cem.MASK32 & -(1 << (WIDTH - 1)))
    model.write(cem.CAPTURE_CONTROL, 0xFFFFFFFF)
    assert model.read(cem.CAPTURE_CONTROL) == (cem.OKAY, 0xFF0F)
    assert model.read(cem.CAPTURE_CONTROL + 3) == (cem.OKAY, 0xFF0F)


def test_coefficient_staging():
    model = cem.Emulator(WIDTH)
    low = cem.partition_address(2, cem.COEF_WORD + 2 * 7)
    other_low = cem.partition_address(2, cem.COEF_WORD + 2 * 9)
    assert model.read(low) == (cem.OKAY, None)
    model.write(low, 0x11111111)
    model.write(other_low, 0x22222222)
    assert model.read(low) == (cem.OKAY, None)
    model.write(low + 4, 0x33333333)
    assert model.read(low) == (cem.OKAY, 0x22222222)
    assert model.read(low + 4) == (cem.OKAY, 0x33333333)


def test_idle_only_access_while_running():
    model = configured()
    model.write(cem.CONTROL, cem.CONTROL_RUN)
    state = cem.partition_address(0, cem.STATE_X_WORD + 5)
    assert model.write(state, 1) == cem.OKAY
    model.step_frame()
    assert model.read(cem.STATUS) == (cem.OKAY, 1)
    assert model.write(state, 2) == cem.SLVERR
    assert model.read(state) == (cem.SLVERR, 0)
    assert model.write(cem.CONTROL, cem.CONTROL_CLEAR) == cem.SLVERR
    assert model.read(cem.partition_address(0, cem.PART_STATUS_WORD)) == (cem.OKAY, 1)


# FRAMES

def test_unwritten_state_is_not_used():
    model = cem.Emulator(WIDTH)
    model.write(cem.CONTROL, cem.CONTROL_RUN)
    with pytest.raises(cem.UnknownContent):
        model.step_frame()


def test_detuning_of_previous_frame():
    model = configured(coefficient=cem.pack_coefficient(-1000, 0, 0, 0, WIDTH))
    ys = [(1 << 30) - (a << 20) for a in range(cem.FRAME_CYCLES)]
    model.partitions[1].state_y = list(ys)
    field = cem.partition_address(1, cem.FIELD_PARAMETER_WORD + 4 * 2 + cem.FIELD_I)
    model.write(field, 1 << 30)
    run(model, 1)
    expected = cem.accumulate_detuning(ys[128:192])
    assert model.read(cem.partition_address(1, cem.DETUNING_WORD + 2)) == (cem.OKAY, expected & cem.MASK32)
    assert model.read(field)[1] == cem.field_update(1 << 30, 0, 0, 0, 0, 0, WIDTH)[0]
    run(model, 1)
    first = cem.field_update(1 << 30, 0, 0, 0, 0, 0, WIDTH)
    second = cem.field_update(*first, 0, 0, 0, expected, WIDTH)
    assert model.read(field)[1] == second[0] & cem.MASK32


def test_clear_frame_changes_states_only():
    model = configured(coefficient=cem.pack_coefficient(0, 0, 5, 3, WIDTH), states=1 << 29)
    for partition in model.partitions:
        partition.field_i = [1 << 30] * cem.LOCAL_CAVITIES
    run(model, 2, noise=True)
    before = readable(model)
    fields = [list(partition.field_i) for partition in model.partitions]
    snapshots = [list(partition.detuning_snapshot) for partition in model.partitions]
    seeds = [generator.state for generator in model.generators]
    assert model.write(cem.CONTROL, cem.CONTROL_CLEAR | cem.CONTROL_NOISE_EN) == cem.OKAY
    assert model.read(cem.STATUS)[1] & 2
    assert model.step_frame() == []
    assert model.read(cem.CONTROL) == (cem.OKAY, cem.CONTROL_NOISE_EN)
    for partition in model.partitions:
        assert partition.state_x == [0] * cem.FRAME_CYCLES
        assert partition.state_y == [0] * cem.FRAME_CYCLES
    assert readable(model) == before
    assert [list(partition.field_i) for partition in model.partitions] == fields
    assert [list(partition.detuning_snapshot) for partition in model.partitions] == snapshots
    assert [generator.state for generator in model.generators] == seeds


def test_clear_then_run_in_one_write():
    model = configured(states=1 << 29)
    model.write(cem.FRAME_LIMIT, 1)
    assert model.write(cem.CONTROL, cem.CONTROL_RUN | cem.CONTROL_CLEAR) == cem.OKAY
    assert model.read(cem.STATUS) == (cem.OKAY, 0b110)
    assert model.step_frame() == []
    assert len(model.step_frame()) == 18
    assert model.read(cem.FRAME_COUNT) == (cem.OKAY, 1)
    assert model.partitions[0].detuning_hold == [0] * cem.LOCAL_CAVITIES


def test_frame_limit():
    model = configured()
    run(model, 3)
    assert model.read(cem.CONTROL) == (cem.OKAY, 0)
    assert model.read(cem.FRAME_LIMIT) == (cem.OKAY, 0)
    assert model.step_frame() == []
    model.write(cem.CONTROL, cem.CONTROL_RUN)
    for _ in range(5):
        assert len(model.step_frame()) == 18
    model.write(cem.CONTROL, 0)
    assert model.step_frame() == []
    assert model.read(cem.FRAME_COUNT) == (cem.OKAY, 8)


def test_drive_table():
    model = configured()
    for partition in model.partitions:
        partition.coupling = [1 << 16] * cem.LOCAL_CAVITIES
    model.send_drive(4, 0x10000000)
    model.send_drive(4, 0x20000000)
    run(model, 1)
    assert model.read(cem.DRIVE_OVERRUNS) == (cem.OKAY, 1)
    assert model.partitions[1].drive[0] == 0x20000000
    run(model, 1)
    assert model.partitions[1].drive[0] == 0x20000000
    assert model.partitions[1].field_i[0] == 2 * ((0x2000 << 16) >> cem.product_shift(WIDTH))
    model.write(cem.DRIVE_OVERRUNS, 0x1234)
    assert model.read(cem.DRIVE_OVERRUNS) == (cem.OKAY, 0)


def test_probe_stream():
    model = configured()
    for cavity in range(cem.CAVITIES):
        partition = model.partitions[cavity // cem.LOCAL_CAVITIES]
        partition.field_i[cavity % 4] = cavity << 27
        partition.field_q[cavity % 4] = -(cavity << 26)
    stream = run(model, 1)[0]
    assert [cavity for cavity, word in stream] == cem.PROBE_ORDER
    words = dict(stream)
    assert words[3] == cem.pack_iq(3 << 11, -(3 << 10))
    assert words[16] == cem.pack_iq(sum(c << 11 for c in range(8)) >> 3, -sum(c << 10 for c in range(8)) >> 3)
    assert cem.probe_word((1 << 31) - 1, -(1 << 31)) == cem.pack_iq(0x7FFF, -0x8000)
    assert cem.probe_word(0x8000, -0x8001) == cem.pack_iq(1, -1)


def test_power_and_decay_saturate():
    limit = (1 << (WIDTH - 1)) - 1
    assert cem.field_power(-(1 << 31), -(1 << 31), WIDTH) == limit
    assert cem.field_decay(limit - 4096, -(1 << (WIDTH - 1)), WIDTH) == limit
    assert cem.field_decay(limit - 4097, -(1 << (WIDTH - 1)), WIDTH) == limit - 1
    assert cem.mode_update((1 << 31) - 1, 0, 0, 0, 0, 15, 0, 0x7FFF, WIDTH)[0] == (1 << 31) - 1


def test_capture():
    model = configured(coefficient=cem.pack_coefficient(0, 0, 0, 0, WIDTH), states=1 << 30)
    model.partitions[1].field_i[2] = 0x12345678
    model.write(cem.CAPTURE_CONTROL, cem.CAPTURE_START | 6)
    run(model, 255)
    assert model.read(cem.CAPTURE_STATUS) == (cem.OKAY, (255 << 16) | 1)
    assert model.read(cem.CAPTURE_PROBE_BASE) == (cem.SLVERR, 0)
    run(model, 1)
    assert model.read(cem.CAPTURE_STATUS) == (cem.OKAY, (256 << 16) | 2)
    assert model.read(cem.STATUS) == (cem.OKAY, 1 << 4)
    assert model.read(cem.CAPTURE_DETUNING_BASE) == (cem.OKAY, 0)
    assert model.read(cem.CAPTURE_DETUNING_BASE + 8 * 255) == (cem.OKAY, 64 << 16)
    assert model.read(cem.CAPTURE_DETUNING_BASE + 8 * 255 + 4) == (cem.OKAY, 256)
    vi, vq = 0x12345678, 0
    for frame in range(10):
        vi, vq = cem.field_update(vi, vq, 0, 0, 0, 64 << 16 if frame else 0, WIDTH)
    assert model.read(cem.CAPTURE_PROBE_BASE + 8 * 9) == (cem.OKAY, cem.probe_word(vi, vq))
    assert model.read(cem.CAPTURE_PROBE_BASE + 8 * 9 + 4) == (cem.OKAY, 10)

    model.write(cem.CAPTURE_CONTROL, cem.CAPTURE_START | (2 << 8) | 9)
    run(model, 7)
    assert model.read(cem.CAPTURE_STATUS) == (cem.OKAY, (3 << 16) | 1)
    assert model.capture_probe[2] >> 32 == 256 + 7
    model.write(cem.CAPTURE_CONTROL, cem.CAPTURE_START | 5)
    assert model.read(cem.CAPTURE_CONTROL) == (cem.OKAY, 5)
    assert model.read(cem.CAPTURE_STATUS) == (cem.OKAY, (3 << 16) | 1)


# CASES

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER, f"{path}: header"
    return lines[1:]


def check_case_folder(folder):
    files = {name: read_hex(folder / name) for name in gen_cases.CASE_FILES}
    digits = {"params.hex": 8, "setup.hex": 12, "drive.hex": 9, "probe.hex": 10, "final.hex": 12}
    for name, lines in files.items():
        for line in lines:
            assert len(line) == digits[name] and int(line, 16) >= 0, f"{folder.name}/{name}: {line}"
    params = [int(line, 16) for line in files["params.hex"]]
    phases = params[2]
    assert 1 <= phases <= 8 and len(params) == 3 + phases
    frames = sum(word & 0xFFFFFF for word in params[3:])
    assert params[0] == len(files["setup.hex"]) and params[1] == len(files["final.hex"])
    assert len(files["drive.hex"]) == 16 * frames and len(files["probe.hex"]) == 18 * frames
    assert all(int(line, 16) >> 33 == 0 for line in files["drive.hex"])
    assert all(int(line, 16) >> 37 == 0 for line in files["probe.hex"])


def test_cases_follow_format():
    folders = sorted(path for path in CASES.iterdir() if path.is_dir())
    assert {folder.name for folder in folders} == {builder(WIDTH).name for builder in gen_cases.CASES}
    for folder in folders:
        check_case_folder(folder)


def test_case_format_check_rejects_short_probe(tmp_path):
    folder = tmp_path / "workload"
    folder.mkdir()
    for name in gen_cases.CASE_FILES:
        (folder / name).write_text((CASES / "workload" / name).read_text())
    probe = folder / "probe.hex"
    probe.write_text("\n".join(probe.read_text().splitlines()[:-1]) + "\n")
    with pytest.raises(AssertionError):
        check_case_folder(folder)


def test_cases_up_to_date(tmp_path):
    gen_cases.generate(tmp_path, gen_cases.package_width())
    for folder in sorted(CASES.iterdir()):
        for name in gen_cases.CASE_FILES:
            committed = (folder / name).read_text()
            assert (tmp_path / folder.name / name).read_text() == committed, f"{folder.name}/{name} is stale"


@pytest.mark.parametrize("width", [16, 20])
def test_cases_at_other_widths(width):
    for builder in gen_cases.CASES:
        gen_cases.run_case(builder(width), width)
