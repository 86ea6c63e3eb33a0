#!/usr/bin/env python3
# ============================================================================
# wobble_performance.py   Wobble channel figures on the reference model
# ============================================================================

import argparse
import importlib.util
import pathlib
import random
from concurrent.futures import ProcessPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent
FIRST = 0x021000
SEEDS = 6


def load_model(folder):
    spec = importlib.util.spec_from_file_location("wobble", pathlib.Path(folder) / "wobble.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ----------------------------------------------------------------------------
# One run of the channel
# ----------------------------------------------------------------------------

def run_channel(model, wob, lpp, minus_r):
    if minus_r:
        channel = model.WobbleChannel(coef=model.minus_r_coefficients(), nco_freq=model.MINUS_R_FREQ,
                                      disc_minus_r=1)
    else:
        channel = model.WobbleChannel()
    events = []
    locks = []
    locked = 0
    for value, pit in zip(wob, lpp):
        event = channel.sample(value, pit)
        if event is not None:
            events.append(event)
        if channel.sym_locked != locked:
            locked = channel.sym_locked
            locks.append((channel.index, locked))
    return events, locks


def words_of(model, minus_r):
    if minus_r:
        return model.FRAME_WOBBLES * model.WORD_UNITS * model.MINUS_R_SPW
    return model.UNIT_WOBBLES * model.WORD_UNITS * model.PLUS_R_SPW


def word_score(events, samples_per_word, first_good_word, last_word):
    """Good words from first_good_word to last_word, and wrong good addresses."""
    good = 0
    wrong = 0
    seen = set()
    for event in events:
        word = int(round(event["sample"] / samples_per_word)) - 1
        if not event["check_good"]:
            continue
        if event["address"] != (FIRST + word) & 0xFFFFFF:
            wrong += 1
        elif first_good_word <= word <= last_word:
            good += 1
            seen.add(word)
    return good, wrong, seen


def case_words(args):
    folder, disc, amplitude, noise, seed, words, phase = args
    model = load_model(folder)
    minus_r = disc == "minus_r"
    per_word = words_of(model, minus_r)
    samples = int(per_word * words)
    synth = model.synth_minus_r if minus_r else model.synth_plus_r
    wob, lpp = synth(samples, FIRST, amplitude=amplitude, noise=noise, seed=seed, phase=phase)
    events, locks = run_channel(model, wob, lpp, minus_r)
    good, wrong, seen = word_score(events, per_word, 1, words - 2)
    # words after the last lock that starts a run lasting to the end
    last_lock = locks[-1][0] if locks and locks[-1][1] else None
    after = [word for word in range(1, words) if last_lock is not None and word * per_word >= last_lock]
    missing_after = [word for word in after if word not in seen and word <= words - 2]
    return {"disc": disc, "amplitude": amplitude, "noise": noise, "seed": seed, "good": good, "wrong": wrong,
            "words": words - 2, "unlocks": sum(1 for _, state in locks if not state),
            "missing_after_lock": len(missing_after)}


def case_frequency(args):
    folder, disc, amplitude, error, seed = args
    model = load_model(folder)
    minus_r = disc == "minus_r"
    per_wobble = model.MINUS_R_SPW if minus_r else model.PLUS_R_SPW
    samples = int(words_of(model, minus_r) * 3)
    synth = model.synth_minus_r if minus_r else model.synth_plus_r
    wob, lpp = synth(samples, FIRST, amplitude=amplitude, seed=seed, freq_error=error, phase=seed * 0.7)
    events, locks = run_channel(model, wob, lpp, minus_r)
    if not locks or not locks[-1][1]:
        return {"disc": disc, "amplitude": amplitude, "error": error, "seed": seed, "lock_wobbles": None}
    return {"disc": disc, "amplitude": amplitude, "error": error, "seed": seed,
            "lock_wobbles": locks[-1][0] / (per_wobble * (1.0 + error))}


def case_noise_burst(args):
    folder, seed = args
    model = load_model(folder)
    rng = random.Random(seed)
    burst = [rng.randint(-128, 127) for _ in range(300000)]
    channel = model.WobbleChannel()
    events = 0
    for value in burst:
        if channel.sample(value, 0) is not None:
            events += 1
    per_word = words_of(model, False)
    wob, _ = model.synth_plus_r(int(per_word * 4), FIRST, amplitude=40, phase=seed * 0.9)
    resumed = []
    for index, value in enumerate(wob):
        event = channel.sample(value, 0)
        if event is not None and event["check_good"]:
            resumed.append((index / per_word, event["address"]))
    return {"seed": seed, "burst_events": events, "resumed": resumed[:2]}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Noise, frequency and burst figures of the wobble channel model.")
    parser.add_argument("--model", default=str(ROOT / "model"), help="folder holding wobble.py")
    parser.add_argument("--words", type=int, default=24, help="address words a noise run")
    parser.add_argument("--seeds", type=int, default=SEEDS)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    word_cases = []
    for disc, amplitude, noise in (("plus_r", 40, 0), ("plus_r", 127, 0), ("plus_r", 40, 16), ("plus_r", 40, 32),
                                   ("minus_r", 40, 0), ("minus_r", 40, 48)):
        for seed in range(args.seeds):
            word_cases.append((args.model, disc, amplitude, noise, seed + 1, args.words, seed * 1.1))
    frequency_cases = [(args.model, disc, amplitude, error, seed + 1)
                       for disc, amplitude in (("plus_r", 40), ("plus_r", 127), ("minus_r", 40))
                       for error in (-0.01, 0.01) for seed in range(args.seeds)]
    burst_cases = [(args.model, seed + 1) for seed in range(2)]

    with ProcessPoolExecutor(args.jobs) as pool:
        word_results = list(pool.map(case_words, word_cases))
        frequency_results = list(pool.map(case_frequency, frequency_cases))
        burst_results = list(pool.map(case_noise_burst, burst_cases))

    print("%-8s %5s %5s  %-12s %-6s %-8s %s" % ("format", "ampl", "sigma", "good words", "wrong", "unlocks",
                                             "missed after the last lock"))
    groups = {}
    for result in word_results:
        groups.setdefault((result["disc"], result["amplitude"], result["noise"]), []).append(result)
    for (disc, amplitude, noise), results in groups.items():
        good = sum(result["good"] for result in results)
        total = sum(result["words"] for result in results)
        wrong = sum(result["wrong"] for result in results)
        unlocks = sum(result["unlocks"] for result in results)
        missing = sum(result["missing_after_lock"] for result in results)
        print("%-8s %5d %5d  %4d of %-5d %-6d %-8d %d" % (disc, amplitude, noise, good, total, wrong, unlocks, missing))

    print()
    print("%-8s %5s %6s  %s" % ("format", "ampl", "error", "last lock in wobbles, by seed"))
    groups = {}
    for result in frequency_results:
        groups.setdefault((result["disc"], result["amplitude"], result["error"]), []).append(result)
    for (disc, amplitude, error), results in groups.items():
        values = ["never" if result["lock_wobbles"] is None else "%.0f" % result["lock_wobbles"]
                  for result in results]
        print("%-8s %5d %+5.1f%%  %s" % (disc, amplitude, error * 100, " ".join(values)))

    print()
    for result in burst_results:
        print("full-scale noise, seed %d: %d events in 300,000 samples, first good words after it %s"
              % (result["seed"], result["burst_events"],
                 ", ".join("%06x at word %.2f" % (address, word) for word, address in result["resumed"])))


if __name__ == "__main__":
    main()
