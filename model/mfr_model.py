#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass

# sizing
CHANNELS = 32
ANGLES = 48
VELOCITIES = 8
HYPOTHESES = 384
LANE_COUNTS = (4, 6, 8)

# memories
SNAPSHOT_BANKS = 2
SNAPSHOT_WORDS = 512
WORDS_PER_HYPOTHESIS = CHANNELS // 2

# steering banks of the release organization
STEER_BANKS = 12
HYP_PER_BANK = 32
BANK_WORDS = 512
STEER_WORDS = STEER_BANKS * BANK_WORDS

# March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
MARCH_ACCESSES = 10

# widths
SAMPLE_W = 12
COEF_W = 8
ACC_W = 28
POWER_W = 49
TAG_W = 8

# stream header
HEADER_SIGNATURE = 0xA
TYPE_SNAPSHOT = 1
TYPE_CONFIG = 2
TYPE_STEERING = 3

# configuration registers
CFG_THRESHOLD_LOW = 0
CFG_THRESHOLD_HIGH = 1
CFG_CONTROL = 2
CFG_REGISTERS = 3

# result beat flags
FLAG_BELOW_THRESHOLD = 58
FLAG_TIE = 59
FLAG_NOT_LOADED = 60
FLAG_INGRESS_ERROR = 61


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    if not -(1 << (width - 1)) <= value < 1 << (width - 1):
        raise ValueError(f"{value} does not fit in {width} signed bits")
    return value & ((1 << width) - 1)


def check_unsigned(value, width, name):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} {value:#x} does not fit in {width} bits")
    return value


# memory organizations

@dataclass(frozen=True)
class Organization:
    name: str
    steer_banks: int
    hyp_per_bank: int
    bank_words: int
    legal_lanes: tuple
    mbist_groups: tuple

    def __post_init__(self):
        if self.steer_banks * self.hyp_per_bank != HYPOTHESES:
            raise ValueError(f"{self.name}: {self.steer_banks} banks of {self.hyp_per_bank} hypotheses do not hold {HYPOTHESES}")
        if self.bank_words != self.hyp_per_bank * WORDS_PER_HYPOTHESIS:
            raise ValueError(f"{self.name}: {self.hyp_per_bank} hypotheses take {self.hyp_per_bank * WORDS_PER_HYPOTHESIS} words, "
                             f"not {self.bank_words}")
        tested = sorted(macro for group in self.mbist_groups for macro in group)
        if tested != list(range(self.macros)):
            raise ValueError(f"{self.name}: the MBIST groups test macros {tested}, not 0 to {self.macros - 1}")

    @property
    def steer_words(self):
        return self.steer_banks * self.bank_words

    @property
    def macros(self):
        return SNAPSHOT_BANKS + self.steer_banks

    @property
    def status_bits(self):
        return self.macros + 1

    @property
    def address_bits(self):
        return (max(self.bank_words, SNAPSHOT_WORDS) - 1).bit_length()

    def macro_words(self, macro):
        return SNAPSHOT_WORDS if macro < SNAPSHOT_BANKS else self.bank_words


# macro index: 0 and 1 snapshot banks, 2 + b steering bank b
RELEASE = Organization("release", STEER_BANKS, HYP_PER_BANK, BANK_WORDS, legal_lanes=(4, 6, 8),
                       mbist_groups=((0, 2, 8, 10), (1, 4, 9, 12), (3, 6, 11), (5, 7, 13)))
DEEP = Organization("deep", 6, 64, 1024, legal_lanes=(4, 6),
                    mbist_groups=((0,), (1,), (2, 4, 6), (3, 5, 7)))
ORGANIZATIONS = {organization.name: organization for organization in (RELEASE, DEEP)}
LEGAL_LANES = RELEASE.legal_lanes


def mbist_group_words(group, organization=RELEASE):
    depths = {organization.macro_words(macro) for macro in organization.mbist_groups[group]}
    if len(depths) != 1:
        raise ValueError(f"{organization.name}: MBIST group {group} mixes depths {sorted(depths)}")
    return depths.pop()


def mbist_cycles(organization=RELEASE):
    return sum(MARCH_ACCESSES * mbist_group_words(group, organization) for group in range(len(organization.mbist_groups)))


# steering table

def steering_address(hypothesis, channel, organization=RELEASE):
    bank, offset = divmod(hypothesis, organization.hyp_per_bank)
    return bank * organization.bank_words + offset * WORDS_PER_HYPOTHESIS + channel // 2


def bank_word(address, organization=RELEASE):
    if not 0 <= address < organization.steer_words:
        raise ValueError(f"steering address {address} is outside the {organization.steer_words}-word table")
    return divmod(address, organization.bank_words)


def bank_images(image, organization=RELEASE):
    if len(image) != organization.steer_words:
        raise ValueError(f"steering image has {len(image)} words, not {organization.steer_words}")
    banks = [[0] * organization.bank_words for _ in range(organization.steer_banks)]
    for address, word in enumerate(image):
        bank, offset = bank_word(address, organization)
        banks[bank][offset] = word
    return banks


def pack_coefficient(i, q):
    return to_unsigned(i, COEF_W) | to_unsigned(q, COEF_W) << COEF_W


def unpack_coefficient(half):
    return to_signed(half, COEF_W), to_signed(half >> COEF_W, COEF_W)


def steering_image(coefficients):
    image = [0] * STEER_WORDS
    for h in range(HYPOTHESES):
        for c in range(0, CHANNELS, 2):
            low = pack_coefficient(*coefficients[h][c])
            high = pack_coefficient(*coefficients[h][c + 1])
            image[steering_address(h, c)] = high << 16 | low
    return image


def steering_coefficients(image):
    if len(image) != STEER_WORDS:
        raise ValueError(f"steering image has {len(image)} words, not {STEER_WORDS}")
    coefficients = []
    for h in range(HYPOTHESES):
        row = []
        for c in range(CHANNELS):
            word = check_unsigned(image[steering_address(h, c)], 32, "steering word")
            row.append(unpack_coefficient(word >> (16 * (c % 2))))
        coefficients.append(row)
    return coefficients


# snapshot words

def snapshot_word(i, q, tag):
    check_unsigned(tag, TAG_W, "tag")
    return to_unsigned(i, SAMPLE_W) | to_unsigned(q, SAMPLE_W) << SAMPLE_W | tag << 24


def snapshot_image(samples, tag):
    if len(samples) != CHANNELS:
        raise ValueError(f"snapshot has {len(samples)} channels, not {CHANNELS}")
    return [snapshot_word(i, q, tag) for i, q in samples]


def snapshot_samples(words):
    if len(words) != CHANNELS:
        raise ValueError(f"snapshot has {len(words)} words, not {CHANNELS}")
    tags = {word >> 24 & 0xFF for word in words}
    if len(tags) != 1:
        raise ValueError(f"snapshot words carry different tags {sorted(tags)}")
    samples = [(to_signed(word, SAMPLE_W), to_signed(word >> SAMPLE_W, SAMPLE_W)) for word in words]
    return samples, tags.pop()


# scoring

def correlation(samples, coefficients):
    real = 0
    imag = 0
    for (xi, xq), (si, sq) in zip(samples, coefficients, strict=True):
        real += xi * si + xq * sq
        imag += xq * si - xi * sq

        # stop on overflow because the lane accumulators would wrap without a trace
        if not (-(1 << (ACC_W - 1)) <= real < 1 << (ACC_W - 1) and -(1 << (ACC_W - 1)) <= imag < 1 << (ACC_W - 1)):
            raise ArithmeticError(f"accumulator overflow ({real}, {imag})")
    return real, imag


def power(samples, coefficients):
    real, imag = correlation(samples, coefficients)
    value = real * real + imag * imag
    return check_unsigned(value, POWER_W, "power")


def powers(samples, table):
    return [power(samples, table[h]) for h in range(HYPOTHESES)]


@dataclass(frozen=True)
class Result:
    tag: int
    power: int
    hypothesis: int
    tie: bool
    below_threshold: bool
    not_loaded: bool = False
    ingress_error: bool = False

    @property
    def velocity(self):
        return self.hypothesis // ANGLES

    @property
    def angle(self):
        return self.hypothesis % ANGLES

    def beat(self):
        return (check_unsigned(self.power, POWER_W, "power")
                | self.angle << 49
                | self.velocity << 55
                | int(self.below_threshold) << FLAG_BELOW_THRESHOLD
                | int(self.tie) << FLAG_TIE
                | int(self.not_loaded) << FLAG_NOT_LOADED
                | int(self.ingress_error) << FLAG_INGRESS_ERROR)

    @classmethod
    def from_beat(cls, beat, tag):
        check_unsigned(beat, 64, "result beat")
        if beat >> 62:
            raise ValueError(f"result beat {beat:#018x} has bits 63:62 set")
        angle = beat >> 49 & 0x3F
        if angle >= ANGLES:
            raise ValueError(f"result beat {beat:#018x} has angle {angle}")
        return cls(tag=check_unsigned(tag, TAG_W, "tag"),
                   power=beat & ((1 << POWER_W) - 1),
                   hypothesis=(beat >> 55 & 0x7) * ANGLES + angle,
                   tie=bool(beat >> FLAG_TIE & 1),
                   below_threshold=bool(beat >> FLAG_BELOW_THRESHOLD & 1),
                   not_loaded=bool(beat >> FLAG_NOT_LOADED & 1),
                   ingress_error=bool(beat >> FLAG_INGRESS_ERROR & 1))


def argmax(values):
    best = max(values)
    return values.index(best), values.count(best) > 1


def score_samples(samples, tag, table, threshold, table_loaded=True, ingress_error=False):
    check_unsigned(threshold, POWER_W, "threshold")
    values = powers(samples, table)
    hypothesis, tie = argmax(values)
    return Result(tag=tag,
                  power=values[hypothesis],
                  hypothesis=hypothesis,
                  tie=tie,
                  below_threshold=values[hypothesis] < threshold,
                  not_loaded=not table_loaded,
                  ingress_error=ingress_error)


def score(snapshot_words, steering_words, threshold, table_loaded=True, ingress_error=False):
    samples, tag = snapshot_samples(snapshot_words)
    table = steering_coefficients(steering_words)
    return score_samples(samples, tag, table, threshold, table_loaded, ingress_error)


def compare_results(expected, actual):
    mismatches = []
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            mismatches.append((index, want, got))
    if len(expected) != len(actual):
        mismatches.append((min(len(expected), len(actual)), len(expected), len(actual)))
    return mismatches


# stream packets

@dataclass(frozen=True)
class Beat:
    data: int
    user: int = 0
    last: bool = False

    def word(self):
        return int(self.last) << 40 | self.user << 32 | self.data


def header(kind, field=0):
    check_unsigned(field, 24, "header field")
    return kind << 28 | HEADER_SIGNATURE << 24 | field


def sample_half(value, ignored=None):
    # the ingress drops bits 15:12 of each half, so a stream may carry anything there
    if ignored is None:
        return to_unsigned(value, 16)
    return check_unsigned(ignored, 4, "ignored bits") << SAMPLE_W | to_unsigned(value, SAMPLE_W)


def snapshot_packet(samples, tag, ignored_bits=None):
    if len(samples) != CHANNELS:
        raise ValueError(f"snapshot has {len(samples)} channels, not {CHANNELS}")
    beats = [Beat(header(TYPE_SNAPSHOT), check_unsigned(tag, TAG_W, "tag"))]
    for c, (i, q) in enumerate(samples):
        upper_i, upper_q = (None, None) if ignored_bits is None else ignored_bits[c]
        data = sample_half(q, upper_q) << 16 | sample_half(i, upper_i)
        beats.append(Beat(data, 0, c == CHANNELS - 1))
    return beats


def write_packet(kind, start, words):
    beats = [Beat(header(kind, start), 0, not words)]
    for index, word in enumerate(words):
        beats.append(Beat(check_unsigned(word, 32, "data"), 0, index == len(words) - 1))
    return beats


def config_packet(start, words):
    return write_packet(TYPE_CONFIG, start, words)


def steering_packet(start, words):
    return write_packet(TYPE_STEERING, start, words)


def threshold_packet(threshold):
    check_unsigned(threshold, POWER_W, "threshold")
    return config_packet(CFG_THRESHOLD_LOW, [threshold & 0xFFFFFFFF, threshold >> 32])


# ingress and engine in stream order

class Ingress:
    def __init__(self):
        self.reset()

    def reset(self):
        self.threshold_low = 0
        self.threshold_high = 0
        self.table = [0] * STEER_WORDS
        self.next_steering = 0
        self.error_sticky = False
        self.error_pending = False
        self.errors = []
        self.results = []
        self._packet = None
        self._skip = False

    @property
    def threshold(self):
        return self.threshold_high << 32 | self.threshold_low

    @property
    def table_loaded(self):
        return self.next_steering == STEER_WORDS

    def _error(self, reason):
        self.errors.append(reason)
        self.error_sticky = True
        self.error_pending = True

    def _write_config(self, address, data):
        if address == CFG_THRESHOLD_LOW:
            self.threshold_low = data
        elif address == CFG_THRESHOLD_HIGH:
            self.threshold_high = data & 0x1FFFF
        elif address == CFG_CONTROL and data & 1:
            self.error_sticky = False

    def _write_steering(self, address, data):
        self.table[address] = data
        if address == self.next_steering:
            self.next_steering += 1

    # the error flag belongs to the first snapshot committed after the error
    def _commit(self, words):
        samples, tag = snapshot_samples(words)
        table = steering_coefficients(self.table)
        result = score_samples(samples, tag, table, self.threshold, self.table_loaded, self.error_pending)
        self.error_pending = False
        self.results.append(result)

    def feed(self, beat):
        if self._skip:
            self._skip = not beat.last
            return

        if self._packet is None:
            kind = beat.data >> 28
            if beat.data >> 24 & 0xF != HEADER_SIGNATURE or kind not in (TYPE_SNAPSHOT, TYPE_CONFIG, TYPE_STEERING):
                self._error("bad header")
                self._skip = not beat.last
                return
            if kind == TYPE_SNAPSHOT and beat.last:
                self._error("short snapshot")
                return
            if not beat.last:
                self._packet = [kind, beat.data & 0xFFFFFF, beat.user, []]
            return

        kind, address, tag, words = self._packet
        if kind == TYPE_SNAPSHOT:
            words.append(snapshot_word(to_signed(beat.data, SAMPLE_W), to_signed(beat.data >> 16, SAMPLE_W), tag))
            if len(words) == CHANNELS:
                self._packet = None
                if beat.last:
                    self._commit(words)
                else:
                    self._error("long snapshot")
                    self._skip = True
            elif beat.last:
                self._packet = None
                self._error("short snapshot")
            return

        limit = CFG_REGISTERS if kind == TYPE_CONFIG else STEER_WORDS
        if address >= limit:
            self._packet = None
            self._error("address out of range")
            self._skip = not beat.last
            return
        if kind == TYPE_CONFIG:
            self._write_config(address, beat.data)
        else:
            self._write_steering(address, beat.data)
        self._packet[1] = address + 1
        if beat.last:
            self._packet = None

    def run(self, beats):
        for beat in beats:
            self.feed(beat)
        return self.results


# bank-to-lane schedule

def hypotheses_per_lane(lanes):
    if HYPOTHESES % lanes:
        raise ValueError(f"{lanes} lanes do not divide {HYPOTHESES} hypotheses")
    return HYPOTHESES // lanes


def bank_of(lane, round_index, lanes, organization=RELEASE):
    return (lane * hypotheses_per_lane(lanes) + round_index) // organization.hyp_per_bank


def bank_readers(lanes, organization=RELEASE):
    readers = {bank: [] for bank in range(organization.steer_banks)}
    for lane in range(lanes):
        for round_index in range(hypotheses_per_lane(lanes)):
            bank = bank_of(lane, round_index, lanes, organization)
            spans = readers[bank]
            if spans and spans[-1][0] == lane:
                spans[-1][2] = round_index
            else:
                spans.append([lane, round_index, round_index])
    return {bank: [tuple(span) for span in spans] for bank, spans in readers.items()}


def bank_conflicts(lanes, snapshots=3, organization=RELEASE):
    rounds = hypotheses_per_lane(lanes)
    period = CHANNELS * rounds
    owner = {}
    conflicts = []
    for snapshot in range(snapshots):
        for lane in range(lanes):
            for round_index in range(rounds):
                bank = bank_of(lane, round_index, lanes, organization)
                start = snapshot * period + lane + CHANNELS * round_index

                # a lane is counted on its bank for the whole round, which covers any read phase
                for cycle in range(start, start + CHANNELS):
                    other = owner.setdefault((bank, cycle), lane)
                    if other != lane:
                        conflicts.append((cycle, bank, other, lane))
    return conflicts


def bank_table_text(lanes, snapshots=3, organization=RELEASE):
    rounds = hypotheses_per_lane(lanes)
    rows = [("bank", "lane", "rounds", "hypotheses")]
    for bank, spans in bank_readers(lanes, organization).items():
        for lane, first, last in spans:
            base = lane * rounds
            rows.append((str(bank), str(lane), f"{first}-{last}", f"{base + first}-{base + last}"))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    title = f"LANES = {lanes}, {rounds} rounds of {CHANNELS} cycles per snapshot"

    # the release title is kept as it was, so that earlier tables still compare
    if organization != RELEASE:
        title += f", {organization.steer_banks} banks of {organization.bank_words} words ({organization.name})"
    lines = [title, "", rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    lines.append("")

    conflicts = bank_conflicts(lanes, snapshots, organization)
    if conflicts:
        cycle, bank, first, second = conflicts[0]
        lines.append(f"FAIL: {len(conflicts)} cycles with two readers, first at cycle {cycle} on bank {bank} (lanes {first} and {second})")
    else:
        lines.append(f"no bank has two readers in one cycle over {snapshots} snapshots back to back with the lane stagger")
    return "\n".join(lines), not conflicts


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-table", action="store_true", help="print the bank-to-lane table and check it")
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS, action="append",
                        help="lane count, repeatable (default: the organization's legal counts)")
    parser.add_argument("--organization", choices=sorted(ORGANIZATIONS), default=RELEASE.name,
                        help="steering memory organization (default: release)")
    args = parser.parse_args(argv)
    if not args.bank_table:
        parser.print_usage()
        return 2

    organization = ORGANIZATIONS[args.organization]
    passed = True
    for lanes in args.lanes or organization.legal_lanes:
        text, clean = bank_table_text(lanes, organization=organization)
        print(text)
        print()
        passed = passed and clean
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
