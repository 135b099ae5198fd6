#!/usr/bin/env python3
# Dazaifu-MAC reference model

import argparse
import random
import sys
from dataclasses import dataclass, field

WORD_BITS = 64
LIMB_BITS = 32
WORD_MASK = (1 << WORD_BITS) - 1
LIMB_MASK = (1 << LIMB_BITS) - 1
MAX_WORDS = 128
BANKS = 4
COLUMN_LIMIT = 1 << 41

# ERROR register fields, as bit offsets of lane 0
ERROR_FIELDS = {
    "unknown_lane": 0,
    "overlong": 8,
    "order": 16,
    "disabled": 24,
}

# INT_STATUS bit of the ERROR summary
INT_ERROR_BIT = 8


# Stream events

@dataclass
class Transfer:
    data: int
    dest: int
    last: bool


@dataclass
class LaneEnableWrite:
    mask: int


@dataclass
class Operand:
    lane: int
    kind: str
    position: int
    words: list = field(default_factory=list)
    complete: bool = False
    overlong: bool = False


@dataclass
class Drop:
    position: int
    lane: int
    kind: str
    cause: str
    words: int = 0


@dataclass
class Result:
    lane: int
    product: int
    a: Operand
    b: Operand
    words: list

    def beats(self):
        last_index = len(self.words) - 1
        return [(word, index == last_index, self.lane) for index, word in enumerate(self.words)]


@dataclass
class Outcome:
    lanes: int
    results: dict
    error: int
    drops: list
    accepted: dict

    def product_count(self, lane):
        return len(self.results[lane]) & 0xFFFFFFFF

    def done_mask(self):
        return sum(1 << lane for lane in range(self.lanes) if self.results[lane])

    def int_status(self):
        summary = 1 << INT_ERROR_BIT if self.error else 0
        return self.done_mask() | summary

    def irq(self, int_enable):
        return (self.int_status() & int_enable) != 0

    # A lane left with an unpaired or incomplete operand stays busy
    def status(self):
        mask = 0
        for lane in range(self.lanes):
            paired = len(self.results[lane])
            if len(self.accepted[lane]["A"]) > paired or len(self.accepted[lane]["B"]) > paired:
                mask |= 1 << lane
        return mask

    def pending(self, lane):
        paired = len(self.results[lane])
        return self.accepted[lane]["A"][paired:] + self.accepted[lane]["B"][paired:]


# Word and limb conversions

def words_to_int(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & WORD_MASK) << (WORD_BITS * index)
    return value


def int_to_words(value, count):
    return [(value >> (WORD_BITS * index)) & WORD_MASK for index in range(count)]


def words_to_limbs(words):
    limbs = []
    for word in words:
        limbs.append(word & LIMB_MASK)
        limbs.append(word >> LIMB_BITS)
    return limbs


def limbs_to_words(limbs):
    return [limbs[index] | (limbs[index + 1] << LIMB_BITS) for index in range(0, len(limbs), 2)]


def operand_transfers(lane, kind, words):
    dest = (lane << 1) | (1 if kind == "B" else 0)
    return [Transfer(word, dest, index == len(words) - 1) for index, word in enumerate(words)]


# Stream behaviour

def classify(lane, kind, lanes, enable, accepted):
    if lane >= lanes:
        return "unknown_lane"
    if not (enable >> lane) & 1:
        return "disabled"
    count_a = len(accepted[lane]["A"])
    count_b = len(accepted[lane]["B"])
    if kind == "A" and count_a >= count_b + 2:
        return "order"
    if kind == "B" and count_b >= count_a + 2:
        return "order"
    return None


def run_stream(events, lanes=4, lane_enable=None):
    if lanes not in (3, 4):
        raise ValueError("LANES must be 3 or 4")
    lane_mask = (1 << lanes) - 1
    enable = lane_mask if lane_enable is None else lane_enable & lane_mask
    accepted = {lane: {"A": [], "B": []} for lane in range(4)}
    error = 0
    drops = []
    current = None
    dropping = None
    position = 0

    for event in events:

        # Apply enables to operands that start later
        if isinstance(event, LaneEnableWrite):
            enable = event.mask & lane_mask
            continue

        # Classify an operand on its first word
        if current is None and dropping is None:
            lane = (event.dest >> 1) & 3
            kind = "B" if event.dest & 1 else "A"
            cause = classify(lane, kind, lanes, enable, accepted)
            if cause is None:
                current = Operand(lane, kind, position)
                accepted[lane][kind].append(current)
            else:
                error |= 1 << (ERROR_FIELDS[cause] + lane)
                dropping = Drop(position, lane, kind, cause)
                drops.append(dropping)

        # Keep the first 128 words and drop the rest up to tlast
        if current is not None and len(current.words) < MAX_WORDS:
            current.words.append(event.data & WORD_MASK)
        elif current is not None:
            current.overlong = True
            error |= 1 << (ERROR_FIELDS["overlong"] + current.lane)
            dropping = Drop(position, current.lane, current.kind, "overlong")
            drops.append(dropping)
            current.complete = True
            current = None
        if dropping is not None:
            dropping.words += 1

        # Close the operand on tlast
        if event.last:
            if current is not None:
                current.complete = True
            current = None
            dropping = None
        position += 1

    # Pair the k-th A with the k-th B
    results = {lane: [] for lane in range(lanes)}
    for lane in range(lanes):
        pairs = zip(accepted[lane]["A"], accepted[lane]["B"])
        for product, (a, b) in enumerate(pairs):
            if not (a.complete and b.complete):
                break
            value = words_to_int(a.words) * words_to_int(b.words)
            words = int_to_words(value, len(a.words) + len(b.words))
            results[lane].append(Result(lane, product, a, b, words))

    return Outcome(lanes, results, error, drops, accepted)


# Exact 64-bit product, as the multiplier's carry-propagate stage gives it

def exact_product(a, b):
    return [a * b]


# Booth carry-save pair, kept to show why the multiplier ends in a carry-propagate adder

def booth_carry_save(a, b):

    # Form radix-4 Booth partial products of the zero-extended multiplier
    terms = []
    previous = 0
    for shift in range(0, LIMB_BITS + 2, 2):
        low = (b >> shift) & 1
        high = (b >> (shift + 1)) & 1
        digit = previous + low - 2 * high
        previous = high
        magnitude = abs(digit) * a
        if digit < 0:
            terms.append((~magnitude << shift) & WORD_MASK)
            terms.append(1 << shift)
        else:
            terms.append((magnitude << shift) & WORD_MASK)

    # Reduce with 3:2 compressors, dropping carries out of bit 63
    while len(terms) > 2:
        x, y, z = terms[0], terms[1], terms[2]
        terms = terms[3:] + [x ^ y ^ z, (((x & y) | (x & z) | (y & z)) << 1) & WORD_MASK]
    return terms


def compress(pair, term):
    total, carry = pair
    majority = (total & carry) | (total & term) | (carry & term)
    return (total ^ carry ^ term, (majority << 1) & WORD_MASK)


def pair_value(pair):
    return (pair[0] + pair[1]) & WORD_MASK


# Column accumulator and carry resolution

@dataclass
class Accumulation:
    limbs: list
    columns: list
    largest: int
    final_carry: int


def accumulate(a_limbs, b_limbs, multiply=exact_product):
    na = len(a_limbs)
    nb = len(b_limbs)
    largest = 0

    # Fill the bank with ones to stand for an earlier product's columns
    bank = [(WORD_MASK, WORD_MASK)] * (na + nb)

    # Read a fresh column as zero, so the banks are never cleared
    def load(row, column):
        if row == 0 or column == row + nb:
            return (0, 0)
        return bank[column]

    for i in range(na):
        window = [load(i, i), load(i, i + 1)]

        for j in range(nb):
            terms = multiply(a_limbs[i], b_limbs[j])

            # Compress low halves into column i+j and high halves into i+j+1
            for term in terms:
                window[0] = compress(window[0], term & LIMB_MASK)
                window[1] = compress(window[1], term >> LIMB_BITS)
            largest = max(largest, pair_value(window[0]), pair_value(window[1]))

            # Retire column i+j and bring in i+j+2
            if j < nb - 1:
                bank[i + j] = window[0]
                window = [window[1], load(i, i + j + 2)]

        # Write back both window columns at the row end
        bank[i + nb - 1] = window[0]
        bank[i + nb] = window[1]

    # Resolve one column a cycle, carrying bits 63:32 on
    limbs = []
    carry = 0
    for total, carry_word in bank:
        value = (total + carry_word + carry) & WORD_MASK
        limbs.append(value & LIMB_MASK)
        carry = value >> LIMB_BITS

    columns = [pair_value(pair) for pair in bank]
    return Accumulation(limbs, columns, largest, carry)


def column_sums(a_limbs, b_limbs):
    sums = [0] * (len(a_limbs) + len(b_limbs))
    for i, a in enumerate(a_limbs):
        for j, b in enumerate(b_limbs):
            product = a * b
            sums[i + j] += product & LIMB_MASK
            sums[i + j + 1] += product >> LIMB_BITS
    return sums


# Lane schedule

# Offsets from the B-operand read in cycle 0

@dataclass
class Timing:
    compress: int = 7
    read_lead: int = 3
    write_lag: int = 1

    # Take three cycles from a resolution read to the output register (bank data,
    # three-input add, word register). The interval between products does not depend on it.
    result_latency: int = 3


@dataclass
class WindowRun:
    first_issue: int
    last_issue: int
    last_write: int
    bubbles: int
    hazard_stalls: int
    bank_stalls: int


@dataclass
class ResolutionRun:
    first_read: int
    last_read: int
    stalls: int
    word_cycles: list


class BankTable:

    def __init__(self):
        self.taken = set()

    def free(self, cycle, banks):
        return all((cycle, bank) not in self.taken for bank in banks)

    def take(self, cycle, banks):
        for bank in banks:
            if (cycle, bank) in self.taken:
                raise AssertionError(f"bank {bank} accessed twice in cycle {cycle}")
            self.taken.add((cycle, bank))


def schedule_window(table, na, nb, earliest, timing):
    read_offset = timing.compress - timing.read_lead
    write_offset = timing.compress + timing.write_lag
    last_write = {}
    issue = earliest - 1
    first_issue = None
    hazard_stalls = 0
    bank_stalls = 0

    for i in range(na):
        for j in range(nb):
            # Count fresh reads as bank accesses, since only their data is replaced
            reads = [i, i + 1] if j == 0 else [i + j + 1]
            writes = [i + j, i + j + 1] if j == nb - 1 else [i + j]
            stale = [column for column in reads if not (i == 0 or column == i + nb)]
            read_banks = [column % BANKS for column in reads]
            write_banks = [column % BANKS for column in writes]

            # Find the first cycle without a read-after-write hazard or a bank clash. A column
            # is read no earlier than the cycle after its write-back, because the banks do not forward.
            cycle = issue + 1
            while True:
                read_cycle = cycle + read_offset
                write_cycle = cycle + write_offset
                if any(last_write.get(column, -1) >= read_cycle for column in stale):
                    hazard_stalls += 1
                elif not (table.free(read_cycle, read_banks) and table.free(write_cycle, write_banks)):
                    bank_stalls += 1
                else:
                    break
                cycle += 1

            table.take(read_cycle, read_banks)
            table.take(write_cycle, write_banks)
            for column in writes:
                last_write[column] = write_cycle
            if first_issue is None:
                first_issue = cycle
            issue = cycle

    bubbles = issue - first_issue + 1 - na * nb
    return WindowRun(first_issue, issue, issue + write_offset, bubbles, hazard_stalls, bank_stalls)


def schedule_resolution(table, columns, earliest, timing):
    cycle = earliest
    reads = []
    stalls = 0

    # Give the window every bank it holds, resolution takes what is left
    for column in range(columns):
        while not table.free(cycle, [column % BANKS]):
            cycle += 1
            stalls += 1
        table.take(cycle, [column % BANKS])
        reads.append(cycle)
        cycle += 1

    # Send each word once its upper limb is resolved, one word a cycle
    word_cycles = []
    for index in range(columns // 2):
        ready = reads[2 * index + 1] + timing.result_latency
        if word_cycles:
            ready = max(ready, word_cycles[-1] + 1)
        word_cycles.append(ready)

    return ResolutionRun(reads[0], reads[-1], stalls, word_cycles)


@dataclass
class Budget:
    na: int
    nb: int
    products: int
    windows: list
    resolutions: list
    table: BankTable

    def last_words(self):
        return [run.word_cycles[-1] for run in self.resolutions]

    def intervals(self):
        ends = self.last_words()
        return [later - earlier for earlier, later in zip(ends, ends[1:])]

    def interval(self):
        return max(self.intervals())

    def mean_interval(self):
        ends = self.last_words()
        return (ends[-1] - ends[0]) / (len(ends) - 1)

    def rate(self):
        return self.na * self.nb / self.interval()

    def single_product_cycles(self):
        first = self.windows[0]
        return first.last_write - first.first_issue + 1

    def first_result_cycles(self):
        return self.last_words()[0] - self.windows[0].first_issue + 1


def lane_budget(na, nb, products=4, timing=None):
    timing = timing or Timing()
    if products < 2:
        raise ValueError("need two products for an interval")
    table = BankTable()
    windows = []
    resolutions = []

    # Let resolution of product k-1 run in the slots that product k leaves idle
    def resolve(index):
        earliest = windows[index].last_write + 1
        if resolutions:
            earliest = max(earliest, resolutions[-1].last_read + 1)
        resolutions.append(schedule_resolution(table, na + nb, earliest, timing))

    # Run one product more than is measured, so every measured resolution competes with a window
    for index in range(products + 1):
        earliest = 0 if index == 0 else windows[-1].last_issue + 1

        # Wait for the accumulator half of product k-2 to be resolved
        if index >= 2:
            resolve(index - 2)
            earliest = max(earliest, resolutions[-1].last_read + 1)
        windows.append(schedule_window(table, na, nb, earliest, timing))

    resolve(products - 1)
    return Budget(na, nb, products, windows, resolutions, table)


# Traffic files

def random_operand(rng, words):
    kind = rng.randrange(4)
    if kind == 0:
        return [WORD_MASK] * words
    if kind == 1:
        return [rng.choice([0, 1, LIMB_MASK, WORD_MASK, 1 << 63]) for _ in range(words)]
    return [rng.getrandbits(WORD_BITS) for _ in range(words)]


def random_traffic(rng, lanes=4, products=3, max_words=MAX_WORDS):
    pending = {lane: {"A": products, "B": products} for lane in range(lanes)}
    sent = {lane: {"A": 0, "B": 0} for lane in range(lanes)}
    events = []

    # Pick lane and operand at random, keeping the order rule
    while any(pending[lane]["A"] or pending[lane]["B"] for lane in range(lanes)):
        choices = []
        for lane in range(lanes):
            for kind, other in (("A", "B"), ("B", "A")):
                if pending[lane][kind] and sent[lane][kind] < sent[lane][other] + 2:
                    choices.append((lane, kind))
        lane, kind = rng.choice(choices)
        words = random_operand(rng, rng.randint(1, max_words))
        events.extend(operand_transfers(lane, kind, words))
        pending[lane][kind] -= 1
        sent[lane][kind] += 1
    return events


def read_traffic(lines):
    events = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "word" and len(fields) == 4:
            events.append(Transfer(int(fields[2], 0), int(fields[1], 0), int(fields[3], 0) != 0))
        elif fields[0] == "enable" and len(fields) == 2:
            events.append(LaneEnableWrite(int(fields[1], 0)))
        else:
            raise ValueError(f"line {number}: expected 'word TDEST TDATA TLAST' or 'enable MASK'")
    return events


def write_traffic(events, stream):
    for event in events:
        if isinstance(event, LaneEnableWrite):
            stream.write(f"enable 0x{event.mask:x}\n")
        else:
            stream.write(f"word {event.dest} 0x{event.data:016x} {int(event.last)}\n")


def write_outcome(outcome, stream):
    for lane in range(outcome.lanes):
        for result in outcome.results[lane]:
            stream.write(f"# lane {lane} product {result.product}: "
                         f"{len(result.a.words)} x {len(result.b.words)} words\n")
            for data, last, tid in result.beats():
                stream.write(f"m_axis tid={tid} tdata=0x{data:016x} tlast={int(last)}\n")
    for drop in outcome.drops:
        stream.write(f"drop position={drop.position} lane={drop.lane} operand={drop.kind} "
                     f"cause={drop.cause} words={drop.words}\n")
    for lane in range(outcome.lanes):
        for operand in outcome.pending(lane):
            state = "complete" if operand.complete else "incomplete"
            stream.write(f"pending lane={lane} operand={operand.kind} words={len(operand.words)} {state}\n")
    stream.write(f"ERROR 0x{outcome.error:08x}\n")
    stream.write(f"INT_STATUS 0x{outcome.int_status():08x}\n")
    stream.write(f"STATUS 0x{outcome.status():08x}\n")
    for lane in range(outcome.lanes):
        stream.write(f"PRODUCT_COUNT[{lane}] {outcome.product_count(lane)}\n")


# Self-test

def self_test(seed=1):
    failures = []
    rng = random.Random(seed)

    def check(name, condition):
        print(f"self-test: {name}: {'pass' if condition else 'FAIL'}", flush=True)
        if not condition:
            failures.append(name)

    # Check the accumulator against big integers
    for na, nb in ((2, 2), (2, 6), (6, 2), (14, 10), (64, 64)):
        a = [rng.getrandbits(LIMB_BITS) for _ in range(na)]
        b = [rng.getrandbits(LIMB_BITS) for _ in range(nb)]
        run = accumulate(a, b)
        value = words_to_int(limbs_to_words(a)) * words_to_int(limbs_to_words(b))
        check(f"accumulator {na}x{nb} limbs", run.limbs == words_to_limbs(int_to_words(value, (na + nb) // 2))
              and run.columns == column_sums(a, b) and run.final_carry == 0)

    # Check the column bound on the largest operands
    ones = [LIMB_MASK] * (2 * MAX_WORDS)
    run = accumulate(ones, ones)
    check(f"largest column 0x{run.largest:x} below 2^41", run.largest < COLUMN_LIMIT)
    check("all-ones 128x128 words", limbs_to_words(run.limbs) == int_to_words(((1 << 8192) - 1) ** 2, 256))

    # Show the split carry-save product failing for 3 x 3
    three = [3, 0]
    split = limbs_to_words(accumulate(three, three, booth_carry_save).limbs)
    exact = limbs_to_words(accumulate(three, three).limbs)
    check(f"split carry-save 3x3 gives {split}, exact gives {exact}", split != [9, 0] and exact == [9, 0])

    # Check the stream on random legal traffic
    for lanes in (4, 3):
        events = random_traffic(rng, lanes, products=2, max_words=20)
        outcome = run_stream(events, lanes)
        correct = outcome.error == 0 and all(len(outcome.results[lane]) == 2 for lane in range(lanes))
        for lane in range(lanes):
            for result in outcome.results[lane]:
                product = words_to_int(result.a.words) * words_to_int(result.b.words)
                correct = correct and words_to_int(result.words) == product
        check(f"random traffic on {lanes} lanes", correct)

    # Check the back-to-back 2,048-bit budget
    budget = lane_budget(64, 64, products=3)
    check(f"2,048-bit interval {budget.interval()} cycles within 4,311", budget.interval() <= 4311)

    print(f"self-test: {'PASS' if not failures else 'FAIL'} ({len(failures)} failed)", flush=True)
    return not failures


# Command line

def print_budget(na, nb, products, timing):
    budget = lane_budget(na, nb, products, timing)
    window = budget.windows[-1]
    print(f"budget {na}x{nb} limbs: interval {budget.interval()} cycles, "
          f"{budget.rate():.3f} limb products a cycle, mean interval {budget.mean_interval():.1f}")
    print(f"budget {na}x{nb} limbs: one product {budget.single_product_cycles()} cycles to its last "
          f"write-back, {budget.first_result_cycles()} to its last result word")
    print(f"budget {na}x{nb} limbs: {window.bubbles} bubbles a product "
          f"({window.hazard_stalls} hazard, {window.bank_stalls} bank), "
          f"resolution stalls {budget.resolutions[-1].stalls}")
    return budget


def main(argv=None):
    parser = argparse.ArgumentParser(prog="dazaifu_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    run_parser = commands.add_parser("run", help="expected results of a traffic file")
    run_parser.add_argument("traffic", help="traffic file, or - for standard input")
    run_parser.add_argument("--lanes", type=int, default=4, choices=(3, 4))
    run_parser.add_argument("--lane-enable", type=lambda text: int(text, 0), default=None)

    generate_parser = commands.add_parser("generate", help="random legal traffic")
    generate_parser.add_argument("--seed", type=int, default=1)
    generate_parser.add_argument("--lanes", type=int, default=4, choices=(3, 4))
    generate_parser.add_argument("--products", type=int, default=3)
    generate_parser.add_argument("--max-words", type=int, default=MAX_WORDS)

    budget_parser = commands.add_parser("budget", help="lane cycles for back-to-back products")
    budget_parser.add_argument("--a-limbs", type=int, default=64)
    budget_parser.add_argument("--b-limbs", type=int, default=64)
    budget_parser.add_argument("--products", type=int, default=3)
    budget_parser.add_argument("--read-lead", type=int, default=3)
    budget_parser.add_argument("--write-lag", type=int, default=1)
    budget_parser.add_argument("--compress", type=int, default=7)

    test_parser = commands.add_parser("self-test", help="check the model against big integers")
    test_parser.add_argument("--seed", type=int, default=1)

    arguments = parser.parse_args(argv)

    if arguments.command == "run":
        if arguments.traffic == "-":
            events = read_traffic(sys.stdin)
        else:
            with open(arguments.traffic) as stream:
                events = read_traffic(stream)
        write_outcome(run_stream(events, arguments.lanes, arguments.lane_enable), sys.stdout)
        return 0

    if arguments.command == "generate":
        rng = random.Random(arguments.seed)
        write_traffic(random_traffic(rng, arguments.lanes, arguments.products, arguments.max_words), sys.stdout)
        return 0

    if arguments.command == "budget":
        timing = Timing(arguments.compress, arguments.read_lead, arguments.write_lag)
        budget = print_budget(arguments.a_limbs, arguments.b_limbs, arguments.products, timing)
        if (arguments.a_limbs, arguments.b_limbs) == (64, 64):
            print(f"budget 64x64 limbs: limit 4,311 cycles (0.95), ceiling 4,320, "
                  f"{'within' if budget.interval() <= 4311 else 'OVER'}")
        return 0

    return 0 if self_test(arguments.seed) else 1


if __name__ == "__main__":
    sys.exit(main())
