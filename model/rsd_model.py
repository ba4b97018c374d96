# Bluefish-RSD reference model

import argparse
import sys
from dataclasses import dataclass

# code constants
FIELD_POLY = 0x187
FIRST_ROOT = 112
ROOT_STEP = 11
GAMMA_POWER = 117
CODE_LENGTH = 255
DATA_LENGTH = 223
PARITY_LENGTH = 32
SORTED_LENGTH = 24
WINDOW = 34
MAX_TRIALS = 4

# port constants
OUTPUT_LATENCY = 704
RESULT_LENGTH = DATA_LENGTH + 2
ANSWER_LENGTH = 2
QUEUE_DEPTH = 4
RESET_TRIALS = 4
BEAT_SPACING = 3
CUT_MARGIN = 16
ANSWER_GUARD = 3
SHORT_LIMIT = 255


def build_tables():
    exp = [0] * 512
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLY

    # repeat the table so that a log sum needs no modulo
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    # 1/0 is taken as 0, as in the Forney unit
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def alpha_pow(n):
    return EXP[n % 255]


def beta_pow(n):
    return EXP[(ROOT_STEP * n) % 255]


def trace(x):
    total = 0
    power = x
    for _ in range(8):
        total ^= power
        power = gf_mul(power, power)
    return total


# port bit 7-k carries z_k = Tr(x gamma^k)
def derive_conv_to_dual_masks():
    masks = []
    for k in range(8):
        gamma_k = alpha_pow(GAMMA_POWER * k)
        mask = 0
        for i in range(8):
            if trace(gf_mul(alpha_pow(i), gamma_k)):
                mask |= 1 << i
        masks.append(mask)
    return masks


def parity(value):
    return bin(value).count('1') & 1


def apply_conv_to_dual(masks, symbol):
    port_byte = 0
    for k in range(8):
        if parity(symbol & masks[k]):
            port_byte |= 1 << (7 - k)
    return port_byte


def derive_dual_to_conv_masks(conv_to_dual_masks):
    inverse = {}
    for symbol in range(256):
        inverse[apply_conv_to_dual(conv_to_dual_masks, symbol)] = symbol
    if len(inverse) != 256:
        raise ValueError('dual basis map is not invertible')
    masks = [0] * 8
    for j in range(8):
        symbol = inverse[1 << j]
        for i in range(8):
            if symbol >> i & 1:
                masks[i] |= 1 << j
    return masks


CONV_TO_DUAL_MASKS = derive_conv_to_dual_masks()
DUAL_TO_CONV_MASKS = derive_dual_to_conv_masks(CONV_TO_DUAL_MASKS)
CONV_TO_DUAL_TABLE = [apply_conv_to_dual(CONV_TO_DUAL_MASKS, symbol) for symbol in range(256)]
DUAL_TO_CONV_TABLE = sorted(range(256), key=lambda symbol: CONV_TO_DUAL_TABLE[symbol])


def conv_to_dual(symbol):
    return CONV_TO_DUAL_TABLE[symbol]


def dual_to_conv(port_byte):
    return DUAL_TO_CONV_TABLE[port_byte]


# polynomials hold coefficients by power
def degree(polynomial):
    for power in range(len(polynomial) - 1, -1, -1):
        if polynomial[power]:
            return power
    return -1


def poly_mul(left, right):
    product = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        if a == 0:
            continue
        for j, b in enumerate(right):
            product[i + j] ^= gf_mul(a, b)
    return product


def poly_eval(polynomial, x):
    if x == 0:
        return polynomial[0] if polynomial else 0
    log_x = LOG[x]
    total = 0
    for power in range(degree(polynomial), -1, -1):
        if total:
            total = EXP[LOG[total] + log_x]
        total ^= polynomial[power]
    return total


def generator_polynomial():
    generator = [1]
    for j in range(FIRST_ROOT, FIRST_ROOT + PARITY_LENGTH):
        generator = poly_mul(generator, [beta_pow(j), 1])
    return generator


GENERATOR = generator_polynomial()


def encode(data):
    # data and codeword are in arrival order, position 254 first
    if len(data) != DATA_LENGTH:
        raise ValueError('encode needs 223 data symbols')
    remainder = [0] * PARITY_LENGTH
    for symbol in data:
        feedback = symbol ^ remainder[PARITY_LENGTH - 1]
        for j in range(PARITY_LENGTH - 1, 0, -1):
            remainder[j] = remainder[j - 1] ^ gf_mul(feedback, GENERATOR[j])
        remainder[0] = gf_mul(feedback, GENERATOR[0])
    return list(data) + [remainder[j] for j in range(PARITY_LENGTH - 1, -1, -1)]


def position_of(arrival_index):
    return CODE_LENGTH - 1 - arrival_index


def syndromes(received):
    roots = [beta_pow(FIRST_ROOT + k) for k in range(PARITY_LENGTH)]
    result = [0] * PARITY_LENGTH
    for symbol in received:
        for k in range(PARITY_LENGTH):
            result[k] = gf_mul(result[k], roots[k]) ^ symbol
    return result


def sort_positions(reliabilities):
    # rank by reliability, ties to the earlier arrival
    order = sorted(range(CODE_LENGTH), key=lambda index: (reliabilities[index], index))
    return [position_of(index) for index in order[:SORTED_LENGTH]]


def erasure_polynomials(syndrome_values, sorted_positions, trial):
    erasure = [1]
    for position in sorted_positions[:8 * trial]:
        erasure = poly_mul(erasure, [1, beta_pow(position)])
    modified = poly_mul(syndrome_values, erasure)[:PARITY_LENGTH]
    modified += [0] * (PARITY_LENGTH - len(modified))
    erasure += [0] * (SORTED_LENGTH + 1 - len(erasure))
    return erasure, modified


@dataclass
class Iteration:
    head_r: int
    head_q: int
    move: str
    degree_r: int
    degree_q: int


@dataclass
class MeResult:
    sigma: list
    omega: list
    pair: str
    final_degree: int
    iterations: list


class WindowError(AssertionError):
    pass


def shift_up(lane, check, label):
    if check and lane[WINDOW - 1]:
        raise WindowError('nonzero %s coefficient dropped from slot 33' % label)
    return [0] + lane[:WINDOW - 1]


def modified_euclid(modified, erasure, stop_degree, check=False):
    # load the top-aligned windows
    rem_r = [0] * WINDOW
    rem_r[WINDOW - 1] = 1
    loc_l = [0] * WINDOW
    rem_q = [0] * WINDOW
    loc_u = [0] * WINDOW
    for s in range(2, WINDOW):
        rem_q[s] = modified[s - 2]
    for s in range(1, WINDOW):
        if s - 1 < len(erasure):
            loc_u[s] = erasure[s - 1]
    degree_r = 32
    degree_q = 31
    iterations = []

    # iterate until either remainder is below the stopping degree
    for _ in range(32):
        if degree_r < stop_degree or degree_q < stop_degree:
            break
        a = rem_r[WINDOW - 1]
        b = rem_q[WINDOW - 1]

        # choose the moving pair
        if a == 0:
            move = 'R plain'
            rem_r = shift_up(rem_r, check, 'R')
            loc_l = shift_up(loc_l, check, 'L')
            degree_r -= 1
        elif b == 0:
            move = 'Q plain'
            rem_q = shift_up(rem_q, check, 'Q')
            loc_u = shift_up(loc_u, check, 'U')
            degree_q -= 1
        else:
            new_rem = [gf_mul(b, x) ^ gf_mul(a, y) for x, y in zip(rem_r, rem_q)]
            new_loc = [gf_mul(b, x) ^ gf_mul(a, y) for x, y in zip(loc_l, loc_u)]
            if degree_r >= degree_q:
                move = 'R eliminate'
                rem_r = shift_up(new_rem, check, 'R')
                loc_l = shift_up(new_loc, check, 'L')
                degree_r -= 1
            else:
                move = 'Q eliminate'
                rem_q = shift_up(new_rem, check, 'Q')
                loc_u = shift_up(new_loc, check, 'U')
                degree_q -= 1
        iterations.append(Iteration(a, b, move, degree_r, degree_q))

    if not (degree_r < stop_degree or degree_q < stop_degree):
        raise AssertionError('ME iteration not done after 32 iterations')

    # extract the result pair
    if degree_r < stop_degree:
        pair, remainder, locator, final_degree = 'R', rem_r, loc_l, degree_r
    else:
        pair, remainder, locator, final_degree = 'Q', rem_q, loc_u, degree_q
    offset = WINDOW - 1 - final_degree

    def slot(lane, s):
        return lane[s] if 0 <= s < WINDOW else 0

    omega = [slot(remainder, offset + k) for k in range(28)]
    sigma = [slot(locator, offset - 1 + k) for k in range(29)]
    return MeResult(sigma, omega, pair, final_degree, iterations)


def chien_forney(sigma, omega):
    sigma_odd = [coefficient if power % 2 else 0 for power, coefficient in enumerate(sigma)]
    roots = []
    values = []
    for position in range(CODE_LENGTH - 1, -1, -1):
        x = beta_pow(-position)
        if poly_eval(sigma, x) != 0:
            continue
        numerator = gf_mul(beta_pow(-FIRST_ROOT * position), poly_eval(omega, x))
        roots.append(position)
        values.append(gf_mul(numerator, gf_inv(poly_eval(sigma_odd, x))))
    return roots, values


@dataclass
class TrialResult:
    trial: int
    erasures: int
    stop_degree: int
    erasure_polynomial: list
    modified_syndromes: list
    me: MeResult
    sigma_degree: int
    omega_degree: int
    roots: list
    values: list
    failures: list

    @property
    def success(self):
        return not self.failures

    @property
    def errors(self):
        return self.sigma_degree - self.erasures


def decode_trial(syndrome_values, sorted_positions, trial, check=False):
    erasure, modified = erasure_polynomials(syndrome_values, sorted_positions, trial)
    erasures = 8 * trial
    stop_degree = 16 + erasures // 2
    me = modified_euclid(modified, erasure, stop_degree, check)
    sigma_degree = degree(me.sigma)
    omega_degree = degree(me.omega)
    roots, values = chien_forney(me.sigma, me.omega)

    # apply the trial rule
    failures = []
    if sigma_degree < 0:
        failures.append('sigma is zero')
    if len(roots) != sigma_degree:
        failures.append('root count')
    if sigma_degree > stop_degree:
        failures.append('sigma degree')
    if omega_degree >= 0 and omega_degree >= sigma_degree:
        failures.append('omega degree')
    return TrialResult(trial, erasures, stop_degree, erasure, modified, me, sigma_degree, omega_degree,
                       roots, values, failures)


@dataclass
class FrameDecode:
    received: list
    reliabilities: list
    trials: int
    syndromes: list
    sorted_positions: list
    results: list
    winner: object
    corrected: list

    @property
    def failed(self):
        return self.winner is None

    @property
    def status_trial(self):
        return self.trials - 1 if self.winner is None else self.winner

    @property
    def errors(self):
        return 0 if self.winner is None else self.results[self.winner].errors

    @property
    def erasures(self):
        return 0 if self.winner is None else self.results[self.winner].erasures

    def status_bytes(self, tlast_missing=False, spacing_flag=False):
        status0 = (int(self.failed) << 7) | (int(tlast_missing) << 6) | (int(spacing_flag) << 5) | self.errors
        status1 = (self.status_trial << 6) | self.erasures
        return status0, status1


def decode_frame(received, reliabilities, trials, check=False):
    if not 1 <= trials <= MAX_TRIALS:
        raise ValueError('trial count must be 1..4')
    syndrome_values = syndromes(received)
    sorted_positions = sort_positions(reliabilities)
    results = [decode_trial(syndrome_values, sorted_positions, trial, check) for trial in range(trials)]

    # pick the lowest successful trial
    winner = None
    for result in results:
        if result.success:
            winner = result.trial
            break
    corrected = list(received)
    if winner is not None:
        for position, value in zip(results[winner].roots, results[winner].values):
            corrected[CODE_LENGTH - 1 - position] ^= value
    return FrameDecode(list(received), list(reliabilities), trials, syndrome_values, sorted_positions,
                       results, winner, corrected)


def trial_debug(port_bytes, reliabilities, trials=RESET_TRIALS):
    decode = decode_frame([dual_to_conv(byte) for byte in port_bytes], reliabilities, trials)
    records = []
    for result in decode.results:
        records.append({
            'trial': result.trial,
            'erasures': result.erasures,
            'stop_degree': result.stop_degree,
            'erasure_polynomial': result.erasure_polynomial,
            'modified_syndromes': result.modified_syndromes,
            'iterations': [(step.head_r, step.head_q, step.move, step.degree_r, step.degree_q)
                           for step in result.me.iterations],
            'pair': result.me.pair,
            'final_degree': result.me.final_degree,
            'sigma': result.me.sigma,
            'omega': result.me.omega,
            'sigma_degree': result.sigma_degree,
            'omega_degree': result.omega_degree,
            'roots': result.roots,
            'values': result.values,
            'success': result.success,
            'failures': result.failures,
        })
    return {
        'syndromes': decode.syndromes,
        'sorted_positions': decode.sorted_positions,
        'winner': decode.winner,
        'trials': records,
    }


def hex_list(values):
    return ' '.join('%02x' % value for value in values)


def format_debug(debug):
    lines = ['syndromes S0..S31: ' + hex_list(debug['syndromes']),
             'sorted positions: ' + ' '.join(str(position) for position in debug['sorted_positions']),
             'winner: %s' % debug['winner']]
    for record in debug['trials']:
        lines.append('trial %d: rho %d, D %d, %s' % (
            record['trial'], record['erasures'], record['stop_degree'],
            'success' if record['success'] else 'fail (' + ', '.join(record['failures']) + ')'))
        lines.append('  G0..G24: ' + hex_list(record['erasure_polynomial']))
        lines.append('  T0..T31: ' + hex_list(record['modified_syndromes']))
        for number, step in enumerate(record['iterations']):
            lines.append('  iteration %2d: a %02x b %02x %-11s dR %2d dQ %2d' % ((number,) + step))
        lines.append('  result from %s, d = %d' % (record['pair'], record['final_degree']))
        lines.append('  sigma0..28 (deg %d): %s' % (record['sigma_degree'], hex_list(record['sigma'])))
        lines.append('  omega0..27 (deg %d): %s' % (record['omega_degree'], hex_list(record['omega'])))
        lines.append('  roots (%d): %s' % (len(record['roots']), ' '.join(
            '%d:%02x' % pair for pair in zip(record['roots'], record['values']))))
    return '\n'.join(lines)


@dataclass
class Beat:
    gap: int
    tdata: int
    tuser: int = 0
    tdest: int = 0
    tlast: int = 0
    transmitted: object = None
    note: str = ''


@dataclass
class Wait:
    cycles: int
    note: str = ''


@dataclass
class Reset:
    cycles: int
    note: str = ''


@dataclass
class FrameRecord:
    number: int
    first_event: int
    close_event: int
    close_cycle: int
    trials: int
    decode: FrameDecode
    tlast_missing: bool
    spacing_flag: bool
    in_reach: bool
    transmitted: list
    note: str


@dataclass
class Packet:
    kind: str
    start: int
    epoch: int
    words: list
    fate: str = 'whole'
    frame: object = None
    note: str = ''
    handshake: int = -1

    @property
    def end(self):
        return self.start + len(self.words) - 1


@dataclass
class PortRun:
    handshakes: dict
    closes: set
    packets: list
    resets: list
    frames: list
    discarded: list
    short_packets: list
    lost_input_frames: int
    end_cycle: int


def in_reach(received, transmitted, sorted_positions, trials):
    errors = {position_of(index) for index in range(CODE_LENGTH) if received[index] != transmitted[index]}
    for trial in range(trials):
        erased = set(sorted_positions[:8 * trial])
        if 2 * len(errors - erased) + 8 * trial <= PARITY_LENGTH:
            return True
    return False


class PortModel:
    def __init__(self, ready_delay=4, answer_delay=3, check=False):
        self.ready_delay = ready_delay
        self.answer_delay = answer_delay
        self.check = check
        self.cache = {}

    def decode(self, received, reliabilities, trials):
        key = (tuple(received), tuple(reliabilities), trials)
        if key not in self.cache:
            self.cache[key] = decode_frame(received, reliabilities, trials, self.check)
        return self.cache[key]

    def clear_state(self):
        self.trials = RESET_TRIALS
        self.short_count = 0
        self.spacing_flag = False
        self.last_data = None
        self.frame_beats = []
        self.frame_trials = RESET_TRIALS
        self.config_open = False
        self.answers = []

    def run(self, events):
        self.clear_state()
        self.epoch = 0
        self.ready_from = 0
        self.packets = []
        self.resets = []
        self.frames = []
        self.handshakes = {}
        self.discarded = []
        self.short_packets = []
        self.lost_input_frames = 0
        cycle = -1

        for index, event in enumerate(events):
            if isinstance(event, Wait):
                cycle += event.cycles
            elif isinstance(event, Reset):
                first = cycle + 1
                last = cycle + event.cycles
                self.apply_reset(first, last)
                cycle = last
                self.ready_from = last + 1 + self.ready_delay
            elif isinstance(event, Beat):
                handshake = self.first_ready(cycle + 1 + event.gap)
                self.handshakes[index] = handshake
                self.accept(index, event, handshake)
                cycle = handshake
            else:
                raise TypeError('unknown event %r' % (event,))

        closes = {packet.frame.close_event for packet in self.packets
                  if packet.kind == 'frame' and packet.fate != 'lost'}
        return PortRun(self.handshakes, closes, self.packets, self.resets, self.frames, self.discarded,
                       self.short_packets, self.lost_input_frames, cycle)

    def queue_occupancy(self, cycle):
        return sum(1 for answer in self.answers if answer.handshake <= cycle < answer.start)

    def first_ready(self, cycle):
        # hold the beat through reset recovery and a full answer queue
        cycle = max(cycle, self.ready_from)
        while self.queue_occupancy(cycle - 1) >= QUEUE_DEPTH:
            cycle += 1
        return cycle

    def apply_reset(self, first, last):
        for packet in self.packets:
            if packet.epoch != self.epoch:
                continue
            if packet.end < first - CUT_MARGIN:
                packet.fate = 'whole'
            elif packet.start > last + CUT_MARGIN:
                packet.fate = 'lost'
            else:
                packet.fate = 'may_cut'
        if self.frame_beats:
            self.lost_input_frames += 1
        self.resets.append((first, last, self.epoch))
        self.clear_state()
        self.epoch += 1

    def accept(self, index, beat, handshake):
        if beat.tdest:
            self.accept_config(index, beat, handshake)
        else:
            self.accept_data(index, beat, handshake)

    def accept_config(self, index, beat, handshake):
        if self.config_open:
            if beat.tlast:
                self.config_open = False
            return
        refused = not 1 <= beat.tdata <= MAX_TRIALS
        if not refused:
            self.trials = beat.tdata
        self.config_open = not beat.tlast
        words = [(int(refused) << 7 | self.trials, 1, 1, 0, 0, 0),
                 (self.short_count, 1, 1, 1, 0, 0)]
        packet = Packet('answer', self.answer_start(handshake), self.epoch, words,
                        note='answer: %s, count %d, short packets %d' % (
                            'refused' if refused else 'accepted', self.trials, self.short_count),
                        handshake=handshake)
        self.answers.append(packet)
        self.packets.append(packet)

        # the answer takes the short count, accepted or refused
        self.short_count = 0

    def answer_start(self, handshake):
        # estimate only, the order against frame results is free
        start = handshake + self.answer_delay
        if self.answers:
            start = max(start, self.answers[-1].start + ANSWER_LENGTH)
        frames = [packet for packet in self.packets if packet.kind == 'frame' and packet.epoch == self.epoch]
        moved = True
        while moved:
            moved = False
            for packet in frames:
                if start + ANSWER_LENGTH - 1 >= packet.start - ANSWER_GUARD and start <= packet.end:
                    start = packet.end + 1
                    moved = True
        return start

    def accept_data(self, index, beat, handshake):
        # discard a beat within 3 cycles of the previous data handshake, discarded or not
        previous = self.last_data
        self.last_data = handshake
        if previous is not None and handshake - previous < BEAT_SPACING:
            self.spacing_flag = True
            self.discarded.append(index)
            return

        if not self.frame_beats:
            self.frame_trials = self.trials
        self.frame_beats.append((index, beat))

        if len(self.frame_beats) == CODE_LENGTH:
            self.close_frame(index, beat, handshake)
            self.frame_beats = []
        elif beat.tlast:
            self.short_packets.append((self.frame_beats[0][0], index, len(self.frame_beats)))
            self.short_count = min(SHORT_LIMIT, self.short_count + 1)
            self.frame_beats = []

    def close_frame(self, index, beat, handshake):
        received = [dual_to_conv(item.tdata) for _, item in self.frame_beats]
        reliabilities = [item.tuser for _, item in self.frame_beats]
        transmitted = [item.transmitted for _, item in self.frame_beats]
        decode = self.decode(received, reliabilities, self.frame_trials)
        reach = False
        if all(value is not None for value in transmitted):
            reach = in_reach(received, [dual_to_conv(value) for value in transmitted],
                             decode.sorted_positions, self.frame_trials)
        if reach and self.check:
            corrected = [conv_to_dual(value) for value in decode.corrected[:DATA_LENGTH]]
            if corrected != transmitted[:DATA_LENGTH]:
                raise AssertionError('frame closed at event %d is within reach but decodes to another word' % index)

        first_index, first_beat = self.frame_beats[0]
        record = FrameRecord(len(self.frames), first_index, index, handshake, self.frame_trials, decode,
                             not beat.tlast, self.spacing_flag, reach, transmitted, first_beat.note)
        self.spacing_flag = False
        self.frames.append(record)

        # build data beats, then two status beats
        words = []
        for arrival in range(DATA_LENGTH):
            expected = transmitted[arrival] if reach else 0
            words.append((conv_to_dual(decode.corrected[arrival]), 0, 0, 0, int(reach), expected))
        status0, status1 = decode.status_bytes(record.tlast_missing, record.spacing_flag)
        words.append((status0, 1, 0, 0, 0, 0))
        words.append((status1, 1, 0, 1, 0, 0))
        packet = Packet('frame', handshake + OUTPUT_LATENCY, self.epoch, words, frame=record)
        self.packets.append(packet)


def read_stimulus(path):
    events = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith('//'):
                continue
            word = int(text, 16)
            kind = word >> 28
            if kind == 0:
                events.append(Beat(gap=word >> 20 & 0xff, tdata=word & 0xff, tuser=word >> 8 & 0xf,
                                   tdest=word >> 13 & 1, tlast=word >> 12 & 1))
            elif kind == 1:
                events.append(Wait(word & 0xffffff))
            elif kind == 2:
                events.append(Reset(word & 0xffff))
            else:
                break
    return events


def main():
    parser = argparse.ArgumentParser(description='Decode a stimulus file and print per-frame or per-trial data.')
    parser.add_argument('stimulus', help='tests/cases/NAME.in.hex')
    parser.add_argument('--frame', type=int, help='print the per-trial data of this frame (0 = first closed frame)')
    arguments = parser.parse_args()

    run = PortModel().run(read_stimulus(arguments.stimulus))
    if arguments.frame is None:
        for record in run.frames:
            decode = record.decode
            status0, status1 = decode.status_bytes(record.tlast_missing, record.spacing_flag)
            print('frame %d: closes cycle %d, trials %d, winner %s, status %02x %02x' % (
                record.number, record.close_cycle, record.trials, decode.winner, status0, status1))
        return 0
    if not 0 <= arguments.frame < len(run.frames):
        print('no frame %d in %s' % (arguments.frame, arguments.stimulus))
        return 1
    record = run.frames[arguments.frame]
    port_bytes = [conv_to_dual(symbol) for symbol in record.decode.received]
    print(format_debug(trial_debug(port_bytes, record.decode.reliabilities, record.trials)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
