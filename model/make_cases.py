#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/ from the reference model."""

import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vocoder_model import (BANK_ROWS, BIAS_ROW, DILATED, IDENT, LANES, TIME_PARALLEL, TRANSPOSED, Events,  # noqa: E402
                           Layer, ModelError, Weights, layer_accumulators, layer_forward, network_forward, plan,
                           run_case, useful_macs, pass_cycles)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "model/make_cases.py"
EXTRA_PASSES = 6


def chain(layers, rings):
    """Sets each layer's input ring from `rings` and its output ring from the next layer's."""
    for layer, (base, log2) in zip(layers, rings):
        layer.in_base, layer.in_log2 = base, log2
    for layer, following in zip(layers, layers[1:]):
        layer.out_base, layer.out_log2 = following.in_base, following.in_log2
    layers[-1].pcm = True
    return layers


def smooth_mel(rng, frames, bins, level=45):
    """Mel-like frames: a slow pattern over bins and time with noise."""
    bin_phase = rng.uniform(0, 2 * np.pi, size=4)
    frame_rate = rng.uniform(0.05, 0.4, size=4)
    f = np.arange(frames)[:, None]
    c = np.arange(bins)[None, :]
    pattern = sum(np.sin(2 * np.pi * (c / (9 + 7 * i)) + frame_rate[i] * f * (i + 1) + bin_phase[i])
                  for i in range(4))
    values = level * pattern / 2 + rng.normal(0, level / 3, size=(frames, bins))
    return np.clip(np.round(values), -128, 127).astype(np.int64)


def random_rows(rng, layer, spread=40, corners=0.01):
    if layer.kind == TIME_PARALLEL:
        kernel = np.clip(np.round(rng.normal(0, spread, size=(layer.channels, layer.taps))), -128, 127)
        return kernel_rows(layer, kernel.astype(np.int64))
    rows = np.clip(np.round(rng.normal(0, spread, size=(layer.rows, LANES))), -128, 127).astype(np.int64)
    draw = rng.random(size=rows.shape)
    rows[draw < corners] = -128
    rows[draw > 1 - corners] = 127
    return rows


def kernel_rows(layer, kernel):
    """Reversed and dilated kernel rows of a time-parallel layer."""
    rows = np.zeros((layer.channels, LANES), dtype=np.int64)
    for k in range(layer.taps):
        rows[:, layer.outs - 1 + layer.reach - k * layer.dilation] = kernel[:, k]
    return rows


def fit_scale(std, target, shift=None):
    """Layer shift and lane scales that bring accumulators of spread `std` to spread `target`.

    A given shift is kept, and the scales then clip at 16 bits where the shift is too high for the target.
    """
    if shift is None:
        reference = float(np.median(std))
        shift = int(np.clip(np.floor(np.log2(32768 * reference / target)), 0, 47))
    scale = np.clip(np.round(target * 2.0 ** shift / std), 1, 65535).astype(np.int64)
    return shift, scale


def calibrate(layers, rng, mel, targets, shifts=None, spread=40, corners=0.01):
    """Random weights, with bias and scale set layer by layer from the model's own accumulators."""
    shifts = shifts or {}
    weights = []
    x = mel
    for index, layer in enumerate(layers):
        w = Weights(random_rows(rng, layer, spread, corners), np.zeros(LANES, dtype=np.int64),
                    np.ones(LANES, dtype=np.int64), rng.integers(0, 256, size=LANES))
        acc = layer_accumulators(layer, w, x).astype(np.float64)
        std = np.maximum(acc.std(axis=0), 1.0)
        centre = -np.round(acc.mean(axis=0) + rng.normal(0, 0.25, size=std.shape) * std)
        if layer.kind == TIME_PARALLEL:
            std = np.full(LANES, std[0])
            centre = np.full(LANES, centre[0])
        w.bias = np.clip(centre, -(1 << 23), (1 << 23) - 1).astype(np.int64)
        layer.shift, w.scale = fit_scale(std, targets[index], shifts.get(index))
        weights.append(w)
        x = layer_forward(layer, w, x)
    return weights


class Case:
    """A network with its data. Layers named in `checks` must reach those corners instead of the usual spread,
    and a directed case skips the spread checks on every layer."""

    def __init__(self, name, seed, layers, weights, mel, frame_samples, checks=None, description="",
                 directed=False):
        self.name = name
        self.seed = seed
        self.layers = layers
        self.weights = weights
        self.mel = mel
        self.frame_samples = frame_samples
        self.checks = checks or {}
        self.description = description
        self.directed = directed


# Cases

def workload_layers():
    table = [
        (DILATED, 80, 3, 1, 1, 1, 96, 4), (TRANSPOSED, 32, 8, 1, 8, 8, 224, 0),
        (DILATED, 32, 3, 1, 1, 8, 112, 4), (DILATED, 32, 3, 3, 1, 8, 128, 4),
        (TRANSPOSED, 32, 8, 1, 8, 8, 208, 3), (DILATED, 32, 3, 1, 1, 8, 144, 4),
        (DILATED, 32, 3, 3, 1, 8, 160, 4), (DILATED, 32, 3, 9, 1, 8, 0, 5),
        (TRANSPOSED, 32, 4, 1, 4, 8, 216, 3), (DILATED, 32, 3, 1, 1, 8, 176, 4),
        (DILATED, 32, 3, 3, 1, 8, 192, 4), (DILATED, 32, 3, 9, 1, 8, 32, 5),
        (TIME_PARALLEL, 32, 7, 1, 1, 16, 64, 5)]
    residual = {2, 3, 5, 6, 7, 9, 10, 11}
    layers = [Layer(kind, channels, taps, dilation, stride, outs, relu=index < 12, resid=index in residual)
              for index, (kind, channels, taps, dilation, stride, outs, _, _) in enumerate(table)]
    return chain(layers, [(base, log2) for *_, base, log2 in table])


def int8_targets(layers, pcm_target):
    return [pcm_target if layer.pcm else (18 if layer.resid else 30) for layer in layers]


def make_calibrated(name, seed, layers, frames, frame_samples, pcm_target=6000, calibration_frames=None,
                    description="", shifts=None, checks=None, targets=None, spread=40, corners=0.01):
    rng = np.random.default_rng(seed)
    bins = layers[0].channels
    calibration = smooth_mel(rng, calibration_frames or max(frames, 8), bins)
    targets = targets or int8_targets(layers, pcm_target)
    weights = calibrate(layers, rng, calibration, targets, shifts, spread, corners)
    mel = smooth_mel(rng, frames, bins)
    return Case(name, seed, layers, weights, mel, frame_samples, checks, description)


def case_workload():
    return make_calibrated("workload", 1, workload_layers(), 3, 256, calibration_frames=6,
                           description="the specification's 13-layer workload")


def tiny_layers():
    layers = [Layer(DILATED, 16, 2, 1, 1, 1, relu=True),
              Layer(TRANSPOSED, 32, 8, 1, 8, 8, relu=True),
              Layer(TIME_PARALLEL, 32, 3, 2, 1, 8)]
    return chain(layers, [(0, 2), (4, 0), (16, 4)])


def case_tiny():
    return make_calibrated("tiny", 2, tiny_layers(), 24, 8, description="three layers, eight samples a frame")


def case_tiny_b():
    return make_calibrated("tiny_b", 3, tiny_layers(), 12, 1,
                           description="the three layers of tiny with other data, every sample last")


def case_dilations_a():
    layers = [Layer(DILATED, 40, 2, 2, 1, 1, relu=True),
              Layer(TRANSPOSED, 32, 8, 1, 4, 4, relu=True),
              Layer(DILATED, 32, 15, 1, 1, 4, relu=True, resid=True),
              Layer(DILATED, 32, 2, 3, 1, 4, relu=True),
              Layer(DILATED, 32, 2, 4, 1, 4, relu=True, resid=True),
              Layer(DILATED, 32, 2, 5, 1, 4, relu=True),
              Layer(DILATED, 32, 2, 6, 1, 4, relu=True, resid=True),
              Layer(DILATED, 32, 2, 7, 1, 4, relu=True),
              Layer(DILATED, 32, 2, 8, 1, 4, relu=True, resid=True),
              Layer(TIME_PARALLEL, 32, 3, 5, 1, 4)]
    rings = [(8, 3), (2, 1), (32, 5), (16, 3), (24, 3), (64, 4), (80, 4), (96, 4), (112, 4), (128, 4)]
    return make_calibrated("dilations_a", 4, chain(layers, rings), 12, 4,
                           description="dilations 1 to 8, 15 taps, a transposed layer with two input taps")


def case_dilations_b():
    layers = [Layer(DILATED, 120, 1, 1, 1, 1, relu=True),
              Layer(TRANSPOSED, 32, 4, 1, 4, 4, relu=True),
              Layer(DILATED, 32, 2, 9, 1, 4, relu=True, resid=True),
              Layer(DILATED, 32, 2, 10, 1, 4, relu=True),
              Layer(DILATED, 32, 2, 11, 1, 4, relu=True, resid=True),
              Layer(DILATED, 32, 2, 12, 1, 4, relu=True),
              Layer(DILATED, 32, 2, 13, 1, 4, relu=True, resid=True),
              Layer(DILATED, 32, 2, 14, 1, 4, relu=True),
              Layer(DILATED, 32, 2, 15, 1, 4, relu=True, resid=True),
              Layer(TIME_PARALLEL, 32, 3, 12, 1, 8)]
    rings = [(248, 3), (247, 0), (0, 4), (16, 4), (32, 4), (48, 4), (64, 5), (96, 5), (128, 5), (160, 5)]
    return make_calibrated("dilations_b", 5, chain(layers, rings), 12, 6,
                           description="dilations 9 to 15, 120 mel bins, a kernel over all 32 lanes")


def ring_need(producer, consumer, blocks=256):
    """Entries a ring needs so that the producer's block fits behind the consumer's oldest entry."""
    need = 0
    for block in range(blocks):
        wanted = consumer.need_count(block)
        written = -(-wanted // producer.outs) * producer.outs
        need = max(need, consumer.entries * (written - consumer.oldest(block)))
    return need


def place_rings(layers, mel_ahead=2):
    """Smallest rings, largest first at aligned bases."""
    first = layers[0]
    sizes = [first.entries * (first.outs + first.reach + mel_ahead)]
    sizes += [ring_need(producer, consumer) for producer, consumer in zip(layers, layers[1:])]
    log2 = [max(0, (size - 1).bit_length()) for size in sizes]
    base = 0
    rings = [None] * len(layers)
    for index in sorted(range(len(layers)), key=lambda i: -log2[i]):
        rings[index] = (base, log2[index])
        base += 1 << log2[index]
    if base > 256:
        raise ModelError(f"rings need {base} entries")
    return chain(layers, rings)


def case_deep():
    layers = [Layer(DILATED, 8, 4, 1, 1, 1, relu=True),
              Layer(TRANSPOSED, 32, 2, 1, 2, 2, relu=True),
              Layer(DILATED, 32, 1, 1, 1, 3, relu=True, resid=True),
              Layer(DILATED, 32, 2, 2, 1, 2, relu=True),
              Layer(DILATED, 32, 1, 1, 1, 32, relu=True, resid=True),
              Layer(TRANSPOSED, 16, 4, 1, 2, 4, relu=True),
              Layer(DILATED, 8, 4, 3, 1, 4, relu=True),
              Layer(DILATED, 24, 2, 1, 1, 1, relu=True),
              Layer(DILATED, 32, 1, 1, 1, 5, resid=True),
              Layer(TRANSPOSED, 32, 3, 1, 3, 3, relu=True),
              Layer(DILATED, 32, 2, 7, 1, 6, relu=True, resid=True),
              Layer(DILATED, 32, 1, 1, 1, 7, relu=True),
              Layer(TRANSPOSED, 8, 9, 1, 1, 2, relu=True),
              Layer(DILATED, 32, 2, 1, 1, 2, relu=True, resid=True),
              Layer(TRANSPOSED, 32, 4, 1, 4, 32, relu=True),
              Layer(TIME_PARALLEL, 32, 1, 1, 1, 32)]
    return make_calibrated("deep", 9, place_rings(layers), 32, 96, calibration_frames=64,
                           description="16 layers, odd strides and blocks, 32 outputs a pass, phase quotients of 8 and 9")


def case_reach():
    layers = [Layer(DILATED, 120, 1, 1, 1, 1, relu=True),
              Layer(TRANSPOSED, 32, 8, 1, 8, 8, relu=True),
              Layer(DILATED, 32, 8, 15, 1, 8, relu=True, resid=True),
              Layer(TRANSPOSED, 32, 4, 1, 4, 8, relu=True),
              Layer(DILATED, 32, 2, 1, 1, 8, relu=True, resid=True),
              Layer(DILATED, 32, 3, 3, 1, 8, relu=True),
              Layer(TIME_PARALLEL, 32, 1, 1, 1, 32)]
    return make_calibrated("reach", 10, place_rings(layers), 18, 32, calibration_frames=24,
                           description="a reach of 105 steps, 120 mel bins, every lane in a PCM pass")


def case_mel_pcm():
    layers = chain([Layer(TIME_PARALLEL, 120, 4, 9, 1, 4)], [(0, 8)])
    return make_calibrated("mel_pcm", 11, layers, 40, 4, calibration_frames=48,
                           description="one time-parallel layer on 120 mel bins in a ring of the whole store")


def case_extremes_bias():
    seed = 6
    rng = np.random.default_rng(seed)
    layers = chain([Layer(DILATED, 72, 7, 1, 1, 1, shift=24),
                    Layer(TRANSPOSED, 32, 4, 1, 4, 4, shift=0, relu=True),
                    Layer(TIME_PARALLEL, 32, 4, 1, 1, 8, shift=1)],
                   [(0, 5), (32, 0), (48, 4)])

    # every product at +16384 in lanes 0 to 15 and at -16256 in lanes 16 to 31
    rows = np.zeros((504, LANES), dtype=np.int64)
    rows[:, :16] = -128
    rows[:, 16:] = 127
    bias = np.array([(1 << 23) - 1] * 16 + [-(1 << 23)] * 16, dtype=np.int64)
    scale = rng.integers(40, 128, size=LANES)
    scale[[0, 1, 16, 17]] = rng.integers(200, 256, size=4)
    first = Weights(rows, bias, scale, rng.integers(0, 256, size=LANES))

    rows = rng.choice([-1, 0, 0, 0, 1], size=(128, LANES))
    rows[:, 16:] = rng.integers(-6, 7, size=(128, 16))
    second = Weights(rows.astype(np.int64), rng.integers(-20, 21, size=LANES), np.ones(LANES, dtype=np.int64),
                     rng.integers(0, 256, size=LANES))

    kernel = rng.integers(-40, 41, size=(32, 4))
    third = Weights(kernel_rows(layers[2], kernel), np.full(LANES, 1234), np.ones(LANES, dtype=np.int64),
                    rng.integers(0, 256, size=LANES))

    mel = np.full((16, 72), -128, dtype=np.int64)
    mel[10:] = smooth_mel(rng, 6, 72, level=90)
    checks = {0: ["saturate_high", "saturate_low"], 1: ["saturate_high", "saturate_low"], 2: ["tie_up", "tie_down"]}
    return Case("extremes_bias", seed, layers, [first, second, third], mel, 8, checks,
                "bias at both limits under 504 rows of extreme products, shift 0, ties", directed=True)


def case_extremes_shift():
    seed = 7
    rng = np.random.default_rng(seed)
    layers = chain([Layer(DILATED, 32, 2, 1, 1, 2),
                    Layer(DILATED, 32, 1, 1, 1, 2, shift=47, relu=True, resid=True),
                    Layer(DILATED, 32, 2, 1, 1, 2, shift=0, relu=True, resid=True),
                    Layer(TIME_PARALLEL, 32, 2, 1, 1, 4)],
                   [(0, 2), (4, 1), (8, 2), (16, 3)])
    mel = smooth_mel(rng, 32, 32, level=70)
    calibration = smooth_mel(rng, 32, 32, level=70)
    weights = calibrate(layers[:1], rng, calibration, [40])

    # shift 47 leaves only the residual, so its input passes through unchanged
    weights.append(Weights(np.full((32, LANES), 127, dtype=np.int64), np.full(LANES, (1 << 23) - 1),
                           np.full(LANES, 65535), rng.integers(0, 256, size=LANES)))
    rows = rng.choice([-1, 0, 0, 0, 0, 0, 1], size=(64, LANES)).astype(np.int64)
    weights.append(Weights(rows, rng.integers(-30, 31, size=LANES), np.ones(LANES, dtype=np.int64),
                           rng.integers(0, 256, size=LANES)))

    x = network_forward(layers[:3], weights, calibration)[-1]
    w = Weights(random_rows(rng, layers[3]), np.zeros(LANES, dtype=np.int64), np.ones(LANES, dtype=np.int64),
                rng.integers(0, 256, size=LANES))
    acc = layer_accumulators(layers[3], w, x).astype(np.float64)
    layers[3].shift, scale = fit_scale(np.array([max(acc.std(), 1.0)]), 40000)
    w.scale = np.full(LANES, scale[0])
    w.bias = np.full(LANES, int(-round(acc.mean())))
    weights.append(w)
    checks = {2: ["saturate_high", "saturate_low", "relu_minus1", "relu_minus9", "residual_high", "residual_low"],
              3: ["saturate_high", "saturate_low"]}
    return Case("extremes_shift", seed, layers, weights, mel, 4, checks,
                "shift 47 under a residual, shift 0, saturation both ways", directed=True)


def case_deadlock():
    seed = 8
    layers = chain([Layer(DILATED, 32, 1, 1, 1, 1), Layer(TIME_PARALLEL, 32, 3, 1, 1, 4)], [(0, 1), (2, 1)])
    rng = np.random.default_rng(seed)
    weights = calibrate(layers, rng, smooth_mel(rng, 16, 32), [40, 6000])
    return Case("deadlock", seed, layers, weights, smooth_mel(rng, 2, 32), 4,
                description="layer 0 has no room for its first block", directed=True)


def shift_ladder(name, seed, shifts, description, rung_target=18, spread=40, corners=0.01):
    """Residual layers at the given shifts between a layer on 8 mel bins and a PCM layer.

    Above shift 25 the scales clip at 16 bits, so each rung adds little to its input, and the residual carries
    the signal through to the PCM layer, which reads every channel.
    """
    layers = [Layer(DILATED, 8, 4, 1, 1, 8, relu=True)]
    layers += [Layer(DILATED, 32, 1, 1, 1, 8, relu=rung % 2 == 0, resid=True) for rung in range(len(shifts))]
    layers.append(Layer(TIME_PARALLEL, 32, 3, 2, 1, 4))
    rungs = {index + 1: shift for index, shift in enumerate(shifts)}
    checks = {index: ["unsaturated"] for index in rungs}
    targets = [30] + [rung_target] * len(shifts) + [6000]
    return make_calibrated(name, seed, place_rings(layers), 64, 8, calibration_frames=96, description=description,
                           shifts=rungs, checks=checks, targets=targets, spread=spread, corners=corners)


def case_shifts_a():
    return shift_ladder("shifts_a", 12, list(range(26, 40)), "residual layers at shifts 26 to 39")


def case_shifts_b():
    return shift_ladder("shifts_b", 13, list(range(40, 47)) + list(range(19, 26)),
                        "residual layers at shifts 40 to 46 and 19 to 25")


def case_shifts_c():
    # weights of -1, 0 and 1 keep the accumulators small enough for shift 2
    return shift_ladder("shifts_c", 15, list(range(2, 13)) + [14, 17, 18],
                        "residual layers at shifts 2 to 12, 14, 17 and 18", rung_target=8, spread=0.6, corners=0)


def case_single_output():
    layers = chain([Layer(TIME_PARALLEL, 8, 1, 1, 1, 1)], [(0, 8)])
    return make_calibrated("single_output", 14, layers, 64, 4, calibration_frames=96,
                           description="one tap and one output a pass on 8 mel bins, a weight row every cycle")


CASES = [case_workload, case_tiny, case_tiny_b, case_dilations_a, case_dilations_b, case_deep, case_reach,
         case_mel_pcm, case_extremes_bias, case_extremes_shift, case_deadlock, case_shifts_a, case_shifts_b,
         case_shifts_c, case_single_output]


# Statistics

def layer_statistics(case):
    """Spread, zeros and saturation of every layer's output over the case's frames."""
    events = [Events() for _ in case.layers]
    outputs = network_forward(case.layers, case.weights, case.mel, events)
    lines = []
    for index, (layer, out) in enumerate(zip(case.layers, outputs)):
        counts = events[index].counts
        values = max(counts["values"], 1)
        limit = 32767 if layer.pcm else 127
        saturated = np.mean((out >= limit) | (out <= -limit - 1)) if out.size else 0.0
        lines.append({"layer": index, "steps": len(out), "std": float(out.std()) if out.size else 0.0,
                      "zero": counts["zero"] / values, "saturated": float(saturated),
                      "distinct": len(np.unique(out)), "events": dict(counts),
                      "unsaturated": list(events[index].unsaturated)})
    return lines, outputs


def check_statistics(case, lines):
    problems = []
    for line in lines:
        index = line["layer"]
        wanted = case.checks.get(index, [])
        for name in wanted:
            if name == "unsaturated":
                # every requantizer must see a value that it does not saturate
                if min(line["unsaturated"]) == 0:
                    problems.append(f"layer {index} saturates every value of a requantizer {line['unsaturated']}")
            elif line["events"][name] == 0:
                problems.append(f"layer {index} never reaches {name}")
        if wanted or case.directed:
            continue
        pcm = case.layers[index].pcm
        if line["steps"] == 0:
            problems.append(f"layer {index} gives no output")
            continue
        if line["saturated"] > (0.02 if pcm else 0.08):
            problems.append(f"layer {index} saturates {line['saturated']:.1%} of its outputs")
        if line["zero"] > 0.35:
            problems.append(f"layer {index} gives {line['zero']:.1%} zeros")
        if line["std"] < (500 if pcm else 8) or line["distinct"] < (40 if pcm else 20):
            problems.append(f"layer {index} output is nearly constant")
    return problems


# Files

def hex_lines(header, values, digits, notes=None):
    lines = [header]
    for index, value in enumerate(values):
        text = f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}"
        if notes and index in notes:
            text += f"  // {notes[index]}"
        lines.append(text)
    return "\n".join(lines) + "\n"


def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    header = f"// generated by {GENERATOR}, seed {case.seed}"
    layers = case.layers
    last = len(layers) - 1

    result = run_case(layers, case.weights, case.mel, case.seed)
    deadlock = result.deadlock >= 0
    planned = plan(layers, len(result.passes) + EXTRA_PASSES)

    # frames table: passes and PCM samples that the first f frames give
    table = []
    if not deadlock:
        for frames in range(1, len(case.mel) + 1):
            partial = run_case(layers, case.weights, case.mel[:frames], case.seed + frames)
            if partial.pcm != result.pcm[:len(partial.pcm)]:
                raise ModelError(f"{case.name}: PCM of {frames} frames is not a prefix of the whole run")
            if [p for p in partial.passes] != planned[:len(partial.passes)]:
                raise ModelError(f"{case.name}: run left the plan")
            table.append((len(partial.passes), len(partial.pcm)))
    if not deadlock and table[-1][1] != len(result.pcm):
        raise ModelError(f"{case.name}: the last frame's PCM does not come out")

    config = (last | case.frame_samples << 16)
    words = [config, last, len(case.mel), layers[0].channels // 4, len(planned), int(deadlock),
             len(result.pcm), IDENT]
    notes = {0: "CONFIG", 1: "last layer", 2: "mel frames", 3: "mel beats a frame", 4: "passes planned",
             5: "schedule error expected", 6: "PCM samples of all frames", 7: "IDENT"}
    files = {"config.hex": hex_lines(header, words, 8, notes)}

    desc = []
    desc_notes = {}
    for index, layer in enumerate(layers):
        desc += layer.words()
        desc_notes[3 * index] = f"layer {index}"
    files["desc.hex"] = hex_lines(header, desc, 8, desc_notes)

    lines = [header]
    for index, w in enumerate(case.weights):
        image = w.bank_rows()
        lines.append(f"@{index * BANK_ROWS:x}  // layer {index}")
        lines += [f"{word:064x}" for row, word in image if row < BIAS_ROW]
        lines.append(f"@{index * BANK_ROWS + BIAS_ROW:x}  // layer {index} bias and scale")
        lines += [f"{word:064x}" for row, word in image if row >= BIAS_ROW]
    files["weights.hex"] = "\n".join(lines) + "\n"

    files["passes.hex"] = hex_lines(header, [index for index, _ in planned], 1)
    beats = []
    for frame in case.mel:
        for beat in range(len(frame) // 4):
            beats.append(sum((int(frame[4 * beat + i]) & 0xFF) << (8 * i) for i in range(4)))
    files["mel.hex"] = hex_lines(header, beats, 8)
    files["pcm.hex"] = hex_lines(header, result.pcm, 4)
    files["frames.hex"] = hex_lines(header, [passes << 32 | samples for passes, samples in table], 16)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    return result, planned, table


def report(case, result, table, lines):
    layers = case.layers
    print(f"{case.name}: {len(layers)} layers, {len(case.mel)} frames, {case.description}")
    if result.deadlock >= 0:
        print(f"  schedule error at pass {result.deadlock}")
        return
    broadcast, cycles = pass_cycles(layers, result.passes)
    macs = useful_macs(layers, result.passes)
    print(f"  {len(result.passes)} passes, {len(result.pcm)} PCM samples, {broadcast} broadcast cycles, "
          f"lanes busy about {100.0 * macs / (LANES * cycles):.1f}% at {cycles} cycles")
    print(f"  frames table (passes, samples): {table[:4]}{' ...' if len(table) > 4 else ''}")
    for line in lines:
        events = {k: v for k, v in line["events"].items() if v and k not in ("values", "zero")}
        print(f"  layer {line['layer']:2d}: std {line['std']:8.1f}, zero {line['zero']:5.1%}, "
              f"saturated {line['saturated']:5.1%}, distinct {line['distinct']:5d} {events}")


def generate(target, names=None, quiet=False):
    failures = 0
    for builder in CASES:
        case = builder()
        if names and case.name not in names:
            continue
        lines, _ = layer_statistics(case)
        result, _, table = write_case(case, os.path.join(target, case.name))
        if not quiet:
            report(case, result, table, lines)
        for problem in check_statistics(case, lines):
            print(f"  FAIL {case.name}: {problem}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files in place, write nothing")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            failures = generate(scratch, args.cases, quiet=True)
            for name in sorted(os.listdir(scratch)):
                compare = filecmp.dircmp(os.path.join(scratch, name), os.path.join(args.out, name))
                stale = compare.diff_files + compare.left_only
                if stale:
                    print(f"FAIL {name}: out of date: {' '.join(stale)}")
                    failures += 1
        print("cases up to date" if not failures else f"{failures} failures")
        return 1 if failures else 0
    failures = generate(args.out, args.cases)
    if failures:
        print(f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
