#!/usr/bin/env python3
"""Hand-worked checks of the reference model, run as a plain script."""

import copy
import hashlib
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fbc_model as fm  # noqa: E402

failures = []


def check(name, got, expected):
    if got == expected:
        print(f"pass  {name}")
    else:
        print(f"FAIL  {name}: got {got}, expected {expected}")
        failures.append(name)


# Lane sum of two taps

def lane_two_taps():
    # w16.i of tap 0 is 0x4001 (the low byte of w is dropped), w16.q of tap 1 is -4096
    words = [(0x4001FF, 0), (0, -0x100000)] + [(0, 0)] * 14
    taps = [(100, -50), (7, 3)] + [(0, 0)] * 14

    # A.i = 16385*100 + 4096*3 = 1650788, A.q = -16385*50 - 4096*7 = -847922
    check("lane sum of two taps", fm.lane_contribution(words, taps), (806, -415))


# Cancel path rounding and clips

def cancel_rounding():
    r16, t = fm.cancel_sample((1, -1), (8, -8), 0x100, True)
    check("half rounds up", (r16, t), ((8, -8), (1, 0)))

    r16, t = fm.cancel_sample((2, -2), (8, 8), 0x100, True)
    check("one and a half and minus two and a half", (r16, t), ((24, -40), (2, -2)))

    r16, t = fm.cancel_sample((0, -2), (8, -8), 0x100, True)
    check("r16 -24 gives -1", (r16[1], t[1]), (-24, -1))

    r16, t = fm.cancel_sample((10, 10), (8, 8), 0x180, True)
    check("gain 1.5", (r16, t), ((152, 152), (14, 14)))

    r16, t = fm.cancel_sample((10, 10), (8, 8), 0x180, False)
    check("estimate ignored while CANCEL_EN is clear", (r16, t), ((160, 160), (15, 15)))

    r16, t = fm.cancel_sample((-2048, 2047), (0, -200), 0xFFF, True)
    check("residual and transmit clips", (r16, t), ((-32767, 32767), (-2048, 2047)))


# Full-scale residual in symbol timing

def full_scale_product():
    check("worst window word", fm.check_dr9(), 2147352578)
    timing = fm.SymbolTiming(0x10)
    for _ in range(600):
        timing.step((-32767, -32767))
    check("moving sum at full scale", timing.total, (64 * 2147352578, 0))


# Symbol timing example of the specification

def symbol_timing_example():
    # Prefixed symbols of Gaussian noise from sample 1000, silence before.
    # Constant-modulus samples would tie the metric next to the peak.
    source = random.Random(2)
    residual = [(0, 0)] * 1000
    while len(residual) < 4200:
        body = [(round(source.gauss(0, 4800)), round(source.gauss(0, 4800))) for _ in range(512)]
        residual += body[-64:] + body
    timing = fm.SymbolTiming(0x10)
    sym_pos_at = {}
    for n, sample in enumerate(residual[:4200]):
        if timing.locked:
            sym_pos_at[n] = fm.symbol_position(n, timing.pred)
        timing.step(sample)

    counted = [(record["n"], record["peak"]) for record in timing.searches if record["counts"]]
    check("first three peaks", counted[:3], [(1727, 423), (2303, 423), (2879, 423)])
    lock = [record["n"] for record in timing.searches if record.get("event") == "lock"]
    check("lock declared", lock, [2879])
    check("pred", timing.pred, 423)
    tracking = [record["n"] for record in timing.searches if record["locked"]]
    check("tracking search ends at pos 135", (tracking[0], tracking[0] % 576), (3591, 135))
    check("sym_pos of sample 1576", fm.symbol_position(1576, 423), 0)
    check("sym_pos once locked", (sym_pos_at[2880], sym_pos_at[2880 + 424]), (152, 0))
    check("distance across the symbol end", fm.position_distance(575, 1), 2)


# Capture regions and the MAC

def capture_and_mac():
    addresses = (fm.prefix_address(529, 3), fm.prefix_address(63, 3),
                 fm.tail_address(465, 3), fm.tail_address(575, 3), fm.prefix_address(64, 3))
    check("capture addresses at three lanes", addresses, (0, 110, 128, 238, None))

    # Two lanes: prefix sample 0 is word 31 and its tail word 159
    buffer = {address: (0, 0, 0, 0) for address in list(range(95)) + list(range(128, 223))}
    buffer[31] = (3, 2, 5, 0)
    buffer[159] = (0, 0, 1, 0)
    buffer[30] = (-1, 0, 0, 0)
    acc, clips = fm.correlate(buffer, 2)
    check("MAC lags 4 and 5", (acc[0], acc[1], clips), ([12, -8], [-4, 0], 0))

    # Three lanes: prefix sample 0 is word 47, and lag 51 reaches back to word 0
    buffer = {address: (0, 0, 0, 0) for address in list(range(111)) + list(range(128, 239))}
    buffer[47] = (0, 0, 5, 0)
    buffer[175] = (0, 0, 1, 0)
    buffer[0] = (3, 2, 0, 0)
    acc, clips = fm.correlate(buffer, 3)
    others = [word for k, word in enumerate(acc) if k != 47 and word != [0, 0]]
    check("MAC lag 51 at three lanes", (acc[47], others, clips), ([12, -8], [], 0))

    check("tap update", fm.update_tap((0x7FFFF0, -5), (100, -7), 2), ((0x7FFFFF, -7), 1))


# Per-symbol budget at three and four lanes

def budgets():
    three, four = fm.check_budgets()
    check("budget at three lanes", (three["mac_cycles"], three["free_samples"], three["free_cycles"]),
          (6272, 529, 10051))
    check("budget at four lanes", (four["mac_cycles"], four["free_samples"], four["free_cycles"]),
          (8320, 513, 9747))
    print(f"      update done {three['done_samples']} and {four['done_samples']} samples "
          f"after the last tail word, {three['swap_spare_samples']} and "
          f"{four['swap_spare_samples']} to spare before the swap")


# Closed loop from reset

def first_samples():
    model = fm.Model(lanes=3, ctrl=0x0003, gain=0x100)
    outputs = [model.step((n, -n)) for n in range(8)]
    check("first samples pass unchanged", outputs, [(n, -n) for n in range(8)])
    check("estimates 0 to 3 are zero", model.est[:4], [(0, 0)] * 4)


# Restart after a CLK stop

def prefixed_noise(seed, samples, rms=300):
    source = random.Random(seed)
    wave = []
    while len(wave) < samples:
        body = [(round(source.gauss(0, rms)), round(source.gauss(0, rms))) for _ in range(fm.FFT_LEN)]
        wave += body[-fm.PREFIX_LEN:] + body
    return wave[:samples]


def echo_loop(model, wanted):
    """Steps the model with a quarter of its own output added back at lag 10."""
    for s_i, s_q in wanted:
        t_i, t_q = model.t[-10] if len(model.t) >= 10 else (0, 0)
        model.step((fm.clip(s_i + (t_i >> 2), -2048, 2047), fm.clip(s_q + (t_q >> 2), -2048, 2047)))


def run_digest(model):
    records = (model.rx, model.t, model.r16, model.est, model.locked, model.pred, model.sym_pos,
               model.swaps, model.completed, model.active_taps(), model.counts, model.abandoned)
    return hashlib.sha256(repr(records).encode()).hexdigest()[:16]


def run_unchanged():
    # Digest of the same run through the model of release 1.0: lock at
    # 1,728, one swap at 3,452
    model = fm.Model(lanes=2, step=3)
    echo_loop(model, prefixed_noise(5, 3600))
    check("run without restart as in release 1.0", (model.swaps, run_digest(model)),
          ([3452], "e2c0c947c8bd4b23"))


def restart_quiet_end():
    # Half taps at lags 4 and 35 give est[n] = 8 t[n-4] + 8 t[n-35]. Before
    # the restart t is 100 for samples 0 to 3 and 50 for 4 to 7, so a lane
    # still holding them would show up to new sample 34. After it, samples 0
    # to 35 are zero, 36 to 39 see only zeros, 40 to 43 subtract half of 100
    # and 44 half of 50.
    model = fm.Model(lanes=2, ctrl=0x0001)
    model.coef[0][0][0] = (0x400000, 0)
    model.coef[1][0][15] = (0x400000, 0)
    before = [model.step((100, -100)) for _ in range(8)]
    model.restart()
    after = [model.step((100, -100)) for _ in range(45)]
    check("hand-worked samples before a restart", before, [(100, -100)] * 4 + [(50, -50)] * 4)
    check("hand-worked samples after a restart", after,
          [(0, 0)] * 36 + [(100, -100)] * 4 + [(50, -50)] * 4 + [(75, -75)])


def restart_quiet_end_three_lanes():
    # Half taps at lags 4 and 51, the last lag of lane 2. New samples 0
    # to 51 are zero, and the pattern after them comes 16 samples later than
    # at two lanes. A two-lane count of 36 would send new sample 36.
    model = fm.Model(lanes=3, ctrl=0x0001)
    model.coef[0][0][0] = (0x400000, 0)
    model.coef[2][0][15] = (0x400000, 0)
    for _ in range(8):
        model.step((100, -100))
    model.restart()
    quiet = model.quiet
    after = [model.step((100, -100)) for _ in range(61)]
    check("hand-worked samples after a restart at three lanes", (quiet, after),
          (52, [(0, 0)] * 52 + [(100, -100)] * 4 + [(50, -50)] * 4 + [(75, -75)]))


def release_while_acquiring():
    # A restart also forgets an agreement already counted, since the
    # samples on either side of the gap are not consecutive.
    timing = fm.SymbolTiming(0x10)
    timing.agreements = 1
    timing.previous_peak = 575
    timing.release()
    check("release while acquiring", (timing.locked, timing.agreements, timing.previous_peak),
          (False, 0, None))


def restart_state():
    # Seed 5 locks at 1,728 with pred 575. At 3,000 the update from the
    # capture of 2,273 is under way and the capture of 2,849 is filling.
    wanted = prefixed_noise(5, 5400)
    model = fm.Model(lanes=2, step=3)
    echo_loop(model, wanted[:3000])
    timing = model.symsync

    def kept():
        return copy.deepcopy((
            model.n, model.t, model.coef, model.tag, model.swap_pending, model.next_buffer,
            [(done, acc, capture.start) for done, acc, capture in model.updates],
            timing.n, timing.residual, timing.window, timing.total, timing.best_metric,
            timing.best_pos, timing.last_end, timing.pred))

    state = kept()
    under_way = (timing.locked, [capture.start for _, _, capture in model.updates],
                 [capture.start for capture in model.captures])
    check("locked, an update and a capture under way", under_way, (True, [2273], [2849]))

    model.restart()
    check("restart keeps lanes, estimator and symbol timing memories", kept() == state, True)
    cleared = (list(model.queue), model.quiet, timing.locked, timing.agreements,
               timing.previous_peak, model.captures, model.abandoned)
    check("restart clears queue, lock and captures", cleared,
          ([(0, 0)] * 4, 36, False, 0, None, [], 1))

    echo_loop(model, wanted[3000:3036])
    quiet = [(model.t[n], model.r16[n]) for n in range(3000, 3036)]
    scaled = [((0, 0), tuple(fm.clip(16 * part, -32767, 32767) for part in model.rx[n]))
              for n in range(3000, 3036)]
    check("quiet samples send zero and keep rx * 16", quiet == scaled, True)
    check("quiet samples not locked", any(model.locked[3000:]), False)

    # The update finishes unlocked, and its swap waits for the relock at
    # 4,608. Pred is 575 again, so sym_pos 572 comes at 4,608 + 572.
    echo_loop(model, wanted[3036:])
    relock = model.locked.index(True, 3000)
    check("update done unlocked, swap at the first sym_pos 572 after the relock",
          (model.completed[-1]["done"], relock, model.pred[relock], model.swaps), (3136, 4608, 575, [5180]))


def main():
    lane_two_taps()
    cancel_rounding()
    full_scale_product()
    symbol_timing_example()
    capture_and_mac()
    budgets()
    first_samples()
    run_unchanged()
    restart_quiet_end()
    restart_quiet_end_three_lanes()
    release_while_acquiring()
    restart_state()
    if failures:
        print(f"{len(failures)} failed")
        return 1
    print("all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
