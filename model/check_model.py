# Bluefish-RSD model self-checks

import argparse
import filecmp
import os
import random
import re
import subprocess
import sys
import tempfile
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsd_model as model
import gen_cases

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPOSITORY, 'rtl', 'rsd_gf_pkg.sv')

# correctable frames, decoded again for the window check
correctable_frames = []


class CheckFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailure(message)


def decode(received, reliabilities, trials):
    return model.decode_frame(received, reliabilities, trials, check=True)


def corrupt(rng, codeword, arrivals):
    return gen_cases.corrupt(rng, codeword, arrivals)


def ranked_arrivals(reliabilities):
    return [gen_cases.arrival_of(position) for position in model.sort_positions(reliabilities)]


def errors_outside(received, sent, erased_arrivals):
    return sum(1 for index in range(model.CODE_LENGTH)
               if received[index] != sent[index] and index not in erased_arrivals)


def lowest_trial_in_reach(received, sent, ranked, trials=model.MAX_TRIALS):
    for trial in range(trials):
        if 2 * errors_outside(received, sent, set(ranked[:8 * trial])) + 8 * trial <= model.PARITY_LENGTH:
            return trial
    return None


# code and basis
def check_generator():
    generator = model.GENERATOR
    require(len(generator) == 33 and generator[32] == 1, 'generator is not monic of degree 32')
    require(generator == generator[::-1], 'coefficients are not symmetric')
    return 'g_i = g_(32-i) for i = 0..32'


def check_encoder():
    rng = random.Random(11)
    words = [[0] * model.DATA_LENGTH, [0xff] * model.DATA_LENGTH]
    words += [[rng.randrange(256) for _ in range(model.DATA_LENGTH)] for _ in range(30)]
    for data in words:
        codeword = model.encode(data)
        require(codeword[:model.DATA_LENGTH] == data, 'encoder is not systematic')
        require(model.syndromes(codeword) == [0] * model.PARITY_LENGTH, 'nonzero syndrome on a codeword')
    return '%d codewords, all 32 syndromes zero' % len(words)


def check_basis_definition():
    for symbol in range(256):
        port_byte = model.conv_to_dual(symbol)
        for k in range(8):
            z_k = model.trace(model.gf_mul(symbol, model.alpha_pow(model.GAMMA_POWER * k)))
            require(port_byte >> (7 - k) & 1 == z_k, 'bit %d of port byte for %02x is not Tr(x gamma^%d)' % (
                7 - k, symbol, k))
        require(model.dual_to_conv(port_byte) == symbol, 'round trip fails for %02x' % symbol)
    return 'z_k = Tr(x gamma^k) on bit 7-k for all 256 symbols, round trip exact'


def package_masks(name):
    with open(PACKAGE) as handle:
        text = handle.read()
    match = re.search(name + r"\s*=\s*\{([^}]*)\}", text)
    require(match is not None, '%s not found in %s' % (name, os.path.relpath(PACKAGE, REPOSITORY)))
    values = [int(value, 16) for value in re.findall(r"8'h([0-9a-fA-F]{2})", match.group(1))]
    require(len(values) == 8, '%s does not hold 8 masks' % name)
    # the concatenation lists mask 7 first
    return values[::-1]


def check_package_constants(fault=False):
    require(os.path.exists(PACKAGE), 'rtl/rsd_gf_pkg.sv is missing')
    dual_to_conv = list(model.DUAL_TO_CONV_MASKS)
    conv_to_dual = list(model.CONV_TO_DUAL_MASKS)
    if fault:
        dual_to_conv[3] ^= 0x01
    for name, derived in (('DUAL_TO_CONV', dual_to_conv), ('CONV_TO_DUAL', conv_to_dual)):
        found = package_masks(name)
        require(found == derived, '%s in the package is %s, the model derives %s' % (
            name, ' '.join('%02x' % value for value in found), ' '.join('%02x' % value for value in derived)))
    return 'DUAL_TO_CONV and CONV_TO_DUAL equal the derivation'


def check_fault_is_caught():
    try:
        check_package_constants(fault=True)
    except CheckFailure as failure:
        return 'the check failed as it must: %s' % failure
    raise CheckFailure('a flipped DUAL_TO_CONV bit was not detected')


# decoding
def check_clean_frames():
    rng = random.Random(21)
    count = 0
    for trials in range(1, 5):
        for _ in range(4):
            codeword = gen_cases.random_codeword(rng)
            reliabilities = gen_cases.random_reliabilities(rng)
            result = decode(codeword, reliabilities, trials)
            require(result.winner == 0, 'clean frame not won by trial 0 at count %d' % trials)
            require(result.corrected == codeword, 'clean frame changed')
            require(result.status_bytes() == (0, 0), 'status %02x %02x' % result.status_bytes())
            for trial in result.results:
                require(trial.success, 'trial %d fails on a clean frame: %s' % (trial.trial, trial.failures))
            correctable_frames.append((codeword, reliabilities, trials))
            count += 1
    return '%d frames at counts 1..4, every trial succeeds, status 00 00' % count


def check_erased_errors():
    rng = random.Random(31)
    trial_cases = 0
    frame_cases = 0
    for trial in range(1, 4):
        for trials in range(trial + 1, 5):
            for count in (8 * trial, rng.randrange(1, 8 * trial)):
                codeword = gen_cases.random_codeword(rng)
                reliabilities = gen_cases.weak_reliabilities(rng, ties=bool(count % 2))
                ranked = ranked_arrivals(reliabilities)
                received = corrupt(rng, codeword, rng.sample(ranked[:8 * trial], count))
                result = decode(received, reliabilities, trials)
                correctable_frames.append((received, reliabilities, trials))

                # check the covering trial on its own
                covering = result.results[trial]
                require(covering.success, 'trial %d fails with all %d errors erased: %s' % (
                    trial, count, covering.failures))
                require(covering.sigma_degree == 8 * trial and covering.errors == 0,
                        'trial %d reports %d errors' % (trial, covering.errors))
                fixed = list(received)
                for position, value in zip(covering.roots, covering.values):
                    fixed[gen_cases.arrival_of(position)] ^= value
                require(fixed == codeword, 'trial %d corrects to another word' % trial)
                require(result.corrected == codeword, 'frame at count %d decodes to another word' % trials)
                trial_cases += 1

    # decode at every count with errors inside the highest trial's erased set
    for trials in range(1, 5):
        limit = max(8, 8 * (trials - 1))
        codeword = gen_cases.random_codeword(rng)
        reliabilities = gen_cases.weak_reliabilities(rng)
        ranked = ranked_arrivals(reliabilities)
        received = corrupt(rng, codeword, ranked[:limit])
        result = decode(received, reliabilities, trials)
        require(result.corrected == codeword, 'count %d frame decodes to another word' % trials)
        correctable_frames.append((received, reliabilities, trials))
        frame_cases += 1
    return '%d covering trials succeed with 0 errors, %d frames at counts 1..4 corrected' % (
        trial_cases, frame_cases)


def check_sixteen_errors():
    rng = random.Random(41)
    for _ in range(12):
        codeword = gen_cases.random_codeword(rng)
        reliabilities = gen_cases.random_reliabilities(rng)
        received = corrupt(rng, codeword, rng.sample(range(model.CODE_LENGTH), 16))
        result = decode(received, reliabilities, 4)
        require(result.winner == 0, 'winner %s' % result.winner)
        require(result.errors == 16 and result.corrected == codeword, 'wrong correction')
        correctable_frames.append((received, reliabilities, 4))
    return '12 frames, trial 0 corrects 16 errors'


def check_lowest_trial():
    rng = random.Random(51)
    cases = 0
    boundary = 0
    for target in range(4):
        found = 0
        while found < 8:
            codeword = gen_cases.random_codeword(rng)
            reliabilities = gen_cases.weak_reliabilities(rng, ties=found % 3 == 0)
            ranked = ranked_arrivals(reliabilities)
            strong = [index for index in range(model.CODE_LENGTH) if index not in ranked]
            weak_count = rng.randrange(0, 25)
            strong_count = rng.randrange(0, 17)
            received = corrupt(rng, codeword, rng.sample(ranked, weak_count) + rng.sample(strong, strong_count))
            lowest = lowest_trial_in_reach(received, codeword, ranked)
            if lowest != target:
                continue
            outside = errors_outside(received, codeword, set(ranked[:8 * target]))
            if 2 * outside + 8 * target == model.PARITY_LENGTH:
                boundary += 1
            for trials in sorted({target + 1, 4}):
                result = decode(received, reliabilities, trials)
                require(result.winner == target, 'lowest trial in reach %d, winner %s (count %d)' % (
                    target, result.winner, trials))
                require(result.corrected == codeword, 'trial %d corrects to another word' % target)
                correctable_frames.append((received, reliabilities, trials))
            found += 1
            cases += 1
    return '%d frames, 8 per lowest trial 0..3 (%d on 2e + rho = 32), at that count and at 4' % (cases, boundary)


def check_flagged():
    rng = random.Random(61)
    flagged = 0
    miscorrected = 0
    frames = 0
    for trials in range(1, 5):
        for outside in (17, 20, 26, 40):
            codeword = gen_cases.random_codeword(rng)
            reliabilities = gen_cases.weak_reliabilities(rng)
            ranked = ranked_arrivals(reliabilities)
            strong = [index for index in range(model.CODE_LENGTH) if index not in ranked]
            inside = rng.sample(ranked, rng.randrange(0, 9))
            received = corrupt(rng, codeword, inside + rng.sample(strong, outside))
            result = model.decode_frame(received, reliabilities, trials)
            frames += 1
            if result.failed:
                require(result.corrected == received, 'flagged frame was changed')
                require(result.status_bytes() == (0x80, (trials - 1) << 6),
                        'status %02x %02x' % result.status_bytes())
                flagged += 1
                continue

            # accept a trial beyond reach landing on another codeword, since no bounded-distance decoder avoids it
            require(result.corrected != codeword, 'frame beyond reach decoded to the sent word')
            require(model.syndromes(result.corrected) == [0] * model.PARITY_LENGTH,
                    'trial %d output is not a codeword' % result.winner)
            miscorrected += 1
    require(flagged + miscorrected == frames, 'frames neither flagged nor miscorrected')
    return '%d frames at counts 1..4, %d flagged, %d decoded onto another codeword' % (frames, flagged, miscorrected)


def check_review_frame():
    spec = gen_cases.review_frame()
    require(sum(1 for symbol in spec.received if symbol) == 17, 'review frame does not hold 17 errors')
    result = decode(spec.received, spec.reliabilities, 4)
    correctable_frames.append((spec.received, spec.reliabilities, 4))
    first = result.results[0]
    require(first.failures == ['omega degree'], 'trial 0 fails on %s' % first.failures)
    require(first.sigma_degree == 0 and len(first.roots) == 0, 'trial 0 sigma degree %d' % first.sigma_degree)
    require(result.winner == 1, 'winner %s' % result.winner)
    require(result.corrected == [0] * model.CODE_LENGTH, 'trial 1 does not restore the zero word')
    require(result.status_bytes() == (9, (1 << 6) | 8), 'status %02x %02x' % result.status_bytes())
    return 'trial 0 fails only on deg Omega %d >= deg sigma 0, trial 1 corrects 9 errors and 8 erasures' % (
        first.omega_degree)


def check_window():
    try:
        model.shift_up([1] * model.WINDOW, True, 'L')
    except model.WindowError:
        pass
    else:
        raise CheckFailure('the window assertion does not fire on a nonzero slot 33')
    trials = 0
    for received, reliabilities, count in correctable_frames:
        model.decode_frame(received, reliabilities, count, check=True)
        trials += count
    require(trials > 0, 'no correctable frames collected')
    return '%d correctable frames, %d trials, no locator coefficient dropped' % (len(correctable_frames), trials)


# port rules
def check_port_rules():
    rng = random.Random(71)
    events = [model.Reset(16)]

    def send(codeword, gap=2, tlast=True, first_gap=8):
        for index, symbol in enumerate(codeword):
            events.append(model.Beat(first_gap if index == 0 else gap, model.conv_to_dual(symbol), 5,
                                     tlast=int(tlast and index == model.CODE_LENGTH - 1)))

    codeword = gen_cases.random_codeword(rng)
    events.append(model.Beat(8, 2, tdest=1, tlast=1))
    send(codeword[:40], first_gap=2)
    events[-1].tlast = 1
    send(codeword, tlast=False, first_gap=2)
    events.append(model.Beat(0, 0x11))
    send(codeword, first_gap=2)
    events.append(model.Beat(2, 9, tdest=1, tlast=1))
    events.append(model.Beat(0, 3, tdest=1, tlast=1))
    events.append(model.Reset(10))
    events.append(model.Beat(0, 1, tdest=1, tlast=1))
    run = model.PortModel().run(events)

    frames = [packet for packet in run.packets if packet.kind == 'frame']
    answers = [packet for packet in run.packets if packet.kind == 'answer']
    require(len(run.short_packets) == 1, 'short packets %d' % len(run.short_packets))
    require(len(frames) == 2, 'frame results %d' % len(frames))
    require(frames[0].words[-2][0] == 0x40 and frames[0].words[-1][0] == 0x00,
            'first frame status %02x %02x' % (frames[0].words[-2][0], frames[0].words[-1][0]))
    require(frames[1].words[-2][0] == 0x20, 'second frame status0 %02x' % frames[1].words[-2][0])
    require(len(run.discarded) == 1, 'discarded beats %d' % len(run.discarded))
    require([answer.words[0][0] for answer in answers] == [0x02, 0x82, 0x03, 0x01], 'answer beat 0 %s' % [
        answer.words[0][0] for answer in answers])
    require([answer.words[1][0] for answer in answers] == [0, 1, 0, 0], 'answer beat 1 %s' % [
        answer.words[1][0] for answer in answers])
    require(frames[0].start == frames[0].frame.close_cycle + model.OUTPUT_LATENCY, 'latency')
    fates = [packet.fate for packet in frames + answers]
    require(fates == ['may_cut', 'lost', 'whole', 'lost', 'lost', 'whole'], 'fates %s' % fates)
    return ('short packet counted and cleared by a refused answer, TLAST flag, spacing flag, refused value, answers, '
            'latency, reset fates')


def check_generator_determinism():
    with tempfile.TemporaryDirectory() as folder:
        outputs = []
        for run in ('first', 'second'):
            target = os.path.join(folder, run)
            subprocess.run([sys.executable, os.path.join(REPOSITORY, 'model', 'gen_cases.py'), '--output', target],
                           check=True, stdout=subprocess.DEVNULL)
            outputs.append(target)
        names = sorted(os.listdir(outputs[0]))
        require(names == sorted(os.listdir(outputs[1])), 'file lists differ')
        expected = 2 * len(gen_cases.BUILDERS)
        require(len(names) == expected, '%d files written, %d expected' % (len(names), expected))
        match, mismatch, errors = filecmp.cmpfiles(outputs[0], outputs[1], names, shallow=False)
        require(not mismatch and not errors, 'files differ: %s' % ' '.join(mismatch + errors))
    return '%d files identical over two runs' % len(names)


def main():
    parser = argparse.ArgumentParser(description='Self-checks of the reference model.')
    parser.add_argument('--inject-fault', action='store_true',
                        help='flip one DUAL_TO_CONV mask bit in the package check (that check must then fail)')
    arguments = parser.parse_args()

    checks = [
        ('generator polynomial is self-reciprocal', check_generator),
        ('encoded words have zero syndromes', check_encoder),
        ('dual basis follows its definition', check_basis_definition),
        ('dual basis constants in rtl/rsd_gf_pkg.sv', lambda: check_package_constants(arguments.inject_fault)),
        ('expected failure: package check with one mask bit flipped', check_fault_is_caught),
        ('clean frames decode in trial 0 with status 0', check_clean_frames),
        ('errors in erased positions decode at every count', check_erased_errors),
        ('16 random errors decode in trial 0', check_sixteen_errors),
        ('frames in reach decode in the lowest such trial', check_lowest_trial),
        ('17 or more errors outside the erased set are flagged', check_flagged),
        ('review frame: trial 0 fails on deg Omega, trial 1 corrects', check_review_frame),
        ('ME window keeps every locator coefficient', check_window),
        ('port model packet rules', check_port_rules),
        ('gen_cases output is deterministic', check_generator_determinism),
    ]
    passed = 0
    failed = 0
    start = time.time()
    for name, function in checks:
        try:
            detail = function()
        except (CheckFailure, AssertionError, OSError, subprocess.CalledProcessError) as failure:
            print('FAIL  %s: %s' % (name, failure))
            failed += 1
        else:
            print('PASS  %s: %s' % (name, detail))
            passed += 1
        sys.stdout.flush()
    print('checks took %.1f s' % (time.time() - start))
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
