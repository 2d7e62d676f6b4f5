import sys
from dataclasses import dataclass, field
from pathlib import Path

from fp32 import NEGATIVE_ZERO, add, mul, tree_sum

LANES = 8
WINDOW_ENTRIES = 32
STREAM_WORDS = 512
MAX_BEATS = 1024
UNKNOWNS = 1024
RHS_BEATS = 256
EXCHANGE_ENTRIES = 32

OPEN_ROW = 1
SLOT_FREE = 2
SLOT_BUSY = 3
ROW_AT_END = 4
EMPTY_ENTRY = 5
BAD_HEADER = 6
WATCHDOG = 7

ERROR_NAMES = {OPEN_ROW: "OPEN_ROW", SLOT_FREE: "SLOT_FREE", SLOT_BUSY: "SLOT_BUSY", ROW_AT_END: "ROW_AT_END",
               EMPTY_ENTRY: "EMPTY_ENTRY", BAD_HEADER: "BAD_HEADER", WATCHDOG: "WATCHDOG"}


# PROGRAM WORDS

@dataclass
class IndexWord:
    entries: list
    dest_lane: int
    dest: bool
    row_end: bool
    idle_after: bool
    item: bool
    item_entry: int
    item_unknown: int

    @classmethod
    def decode(cls, word):
        return cls(entries=[(word >> (5 * lane)) & 0x1F for lane in range(LANES)],
                   dest_lane=(word >> 40) & 0x7,
                   dest=bool(word >> 43 & 1),
                   row_end=bool(word >> 44 & 1),
                   idle_after=bool(word >> 45 & 1),
                   item=bool(word >> 46 & 1),
                   item_entry=(word >> 47) & 0x1F,
                   item_unknown=(word >> 52) & 0x3FF)

    def encode(self):
        word = 0
        for lane, entry in enumerate(self.entries):
            word |= entry << (5 * lane)
        word |= self.dest_lane << 40 | self.dest << 43 | self.row_end << 44 | self.idle_after << 45
        if self.item:
            word |= 1 << 46 | self.item_entry << 47 | self.item_unknown << 52
        return word


@dataclass
class Header:
    beats: int
    window: int
    stream_items: int
    index_items: int
    last: bool

    @classmethod
    def decode(cls, word):
        return cls(beats=word & 0x7FF, window=word >> 11 & 1, stream_items=word >> 12 & 0x3F,
                   index_items=word >> 18 & 0x3F, last=bool(word >> 24 & 1))

    def encode(self):
        return (self.beats | self.window << 11 | self.stream_items << 12 | self.index_items << 18
                | self.last << 24)


def item_words(stream_items):
    return -(-stream_items // 3)


@dataclass
class Image:
    values: list       # per beat, eight lane values
    index: list        # per beat, one 64-bit index word
    stream: list       # block stream words

    def value_lines(self):
        lines = []
        for lanes in self.values:
            for half in (0, 1):
                word = 0
                for j in range(4):
                    word |= lanes[4 * half + j] << (32 * j)
                lines.append(f"{word:032x}")
        return lines

    def index_lines(self):
        return [f"{word:032x}" for word in self.index]

    def stream_lines(self):
        words = self.stream + [0] * (len(self.stream) % 2)
        return [f"{words[n + 1] << 32 | words[n]:032x}" for n in range(0, len(words), 2)]

    @classmethod
    def from_lines(cls, value_lines, index_lines, stream_lines):
        values = []
        for n in range(0, len(value_lines), 2):
            lanes = []
            for line in value_lines[n:n + 2]:
                word = int(line, 16)
                lanes += [(word >> (32 * j)) & 0xFFFFFFFF for j in range(4)]
            values.append(lanes)
        index = [int(line, 16) & (1 << 64) - 1 for line in index_lines]
        stream = []
        for line in stream_lines:
            word = int(line, 16)
            stream += [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF]
        return cls(values, index, stream)


# EXECUTION

@dataclass
class BeatTrace:
    beat: int
    block: int
    tags: list
    dest: object          # unknown opened by this beat, or None
    written: object       # unknown whose result this beat completes, or None
    idle_after: bool
    item: object          # (entry, unknown) carried for the next block, or None


@dataclass
class BlockTrace:
    first_beat: int
    beats: int
    window: int
    stream_items: list = field(default_factory=list)    # (entry, unknown) in mask order
    index_items: list = field(default_factory=list)     # (entry, unknown, carrying beat)


@dataclass
class Result:
    vector: list
    error: int = 0
    error_beat: int = 0
    blocks: list = field(default_factory=list)
    beats: list = field(default_factory=list)


@dataclass
class OpenRow:
    unknown: int
    entry: int
    partial: int


def run(image, vector):
    x = list(vector)
    tags = [[None] * WINDOW_ENTRIES for _ in range(2)]
    result = Result(vector=x)

    def stop(code, beat):
        result.error = code
        result.error_beat = beat
        return result

    def stream_word(address):
        return image.stream[address] if address < len(image.stream) else 0

    word = 0
    first = 0
    previous_window = None
    carried = []
    while True:
        block = len(result.blocks)

        # Header checks
        if word + 1 >= STREAM_WORDS:
            return stop(BAD_HEADER, first)
        header = Header.decode(stream_word(word))
        mask = stream_word(word + 1)
        record_words = 2 + item_words(header.stream_items)
        if (header.beats == 0 or first + header.beats > MAX_BEATS
                or header.stream_items + header.index_items > WINDOW_ENTRIES
                or bin(mask).count("1") != header.stream_items
                or (block > 0 and header.stream_items + header.index_items > 0 and header.window == previous_window)
                or (block == 0 and header.index_items != 0)
                or word + record_words > STREAM_WORDS
                or header.index_items != len(carried)):
            return stop(BAD_HEADER, first)

        # Refill, stream items first
        trace = BlockTrace(first, header.beats, header.window)
        entries = [entry for entry in range(WINDOW_ENTRIES) if mask >> entry & 1]
        for n, entry in enumerate(entries):
            unknown = stream_word(word + 2 + n // 3) >> (10 * (n % 3)) & 0x3FF
            tags[header.window][entry] = unknown
            trace.stream_items.append((entry, unknown))
        for entry, unknown, beat in carried:
            tags[header.window][entry] = unknown
            trace.index_items.append((entry, unknown, beat))
        result.blocks.append(trace)

        window = tags[header.window]
        slots = [None, None]
        parity = 0
        carried = []
        last_beat = first + header.beats - 1
        for beat in range(first, last_beat + 1):
            fields = IndexWord.decode(image.index[beat] if beat < len(image.index) else 0)
            values = image.values[beat] if beat < len(image.values) else [0] * LANES
            slot = parity
            row = slots[slot]

            # Beat checks, lowest code wins
            codes = []
            open_entries = {open_row.entry for open_row in slots if open_row}
            if any(entry in open_entries for entry in fields.entries):
                codes.append(OPEN_ROW)
            if not fields.dest and row is None:
                codes.append(SLOT_FREE)
            if fields.dest and row is not None:
                codes.append(SLOT_BUSY)
            if beat == last_beat:
                still_open = not fields.row_end and (fields.dest or row is not None)
                if still_open or slots[1 - slot] is not None:
                    codes.append(ROW_AT_END)
            if any(window[entry] is None for entry in fields.entries):
                codes.append(EMPTY_ENTRY)
            if codes:
                return stop(min(codes), beat)

            # A duplicate entry of an open row's unknown stays pending, so the beat never issues.
            open_unknowns = {open_row.unknown for open_row in slots if open_row}
            lane_tags = [window[entry] for entry in fields.entries]
            if any(tag in open_unknowns for tag in lane_tags):
                return stop(WATCHDOG, beat)

            beat_sum = tree_sum([mul(values[lane], x[lane_tags[lane]]) for lane in range(LANES)])
            written = None
            if fields.dest:
                row = OpenRow(lane_tags[fields.dest_lane], fields.entries[fields.dest_lane], beat_sum)
                if fields.row_end:
                    row.partial = add(beat_sum, NEGATIVE_ZERO)
            else:
                row.partial = add(row.partial, beat_sum)
            if fields.row_end:
                x[row.unknown] = row.partial
                written = row.unknown
                slots[slot] = None
            else:
                slots[slot] = row

            item = None
            if fields.item:
                item = (fields.item_entry, fields.item_unknown)
                carried.append((fields.item_entry, fields.item_unknown, beat))
            result.beats.append(BeatTrace(beat, block, lane_tags, row.unknown if fields.dest else None,
                                          written, fields.idle_after, item))
            parity ^= 1
            if fields.idle_after:
                parity ^= 1

        word += record_words
        if header.last:
            if carried:
                return stop(BAD_HEADER, last_beat + 1)
            return result
        previous_window = header.window
        first = last_beat + 1


def math_reference(chain, vector):
    x = list(vector)
    for partition in chain:
        for unknown, terms in partition:
            total = None
            chunks = [terms[n:n + LANES] for n in range(0, len(terms), LANES)]
            for chunk in chunks:
                padded = chunk + [(chunk[0][0], 0)] * (LANES - len(chunk))
                beat_sum = tree_sum([mul(value, x[column]) for column, value in padded])
                total = beat_sum if total is None else add(total, beat_sum)
            if len(chunks) == 1:
                total = add(total, NEGATIVE_ZERO)
            x[unknown] = total
    return x


# CASE FILES

def read_hex(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            lines.append(line)
    return lines


def rhs_vector(lines):
    vector = []
    for line in lines:
        word = int(line, 16)
        vector += [(word >> (32 * j)) & 0xFFFFFFFF for j in range(4)]
    return vector


def solution_lines(vector):
    lines = []
    for beat in range(RHS_BEATS):
        word = 0
        for j in range(4):
            word |= vector[4 * beat + j] << (32 * j)
        lines.append(f"{word:032x}")
    return lines


def apply_exchange(vector, words):
    x = list(vector)
    for word in words:
        x[(word >> 32) & 0x3FF] = word & 0xFFFFFFFF
    return x


# COMPUTE-SIDE RESET
# Edge 0 is the clk edge at which the synchronized rst_n takes hold, the last edge at which the streaming
# readies are high. A transfer taken at edge 0 is lost. A right-hand-side beat or exchange-in word taken at
# edge -1 is written at edge 0, except an exchange word that meets a beat of the same edge on another word
# of its bank. That word would wait a cycle in the exchange hold register, which the reset clears.
def reset_writes(vector, beats, words):
    x = list(vector)
    beat_at = {edge: number for edge, number, _ in beats}
    writes = []
    for edge, number, values in beats:
        if edge < 0:
            writes.append((edge, 0, [(4 * number + lane, values[lane]) for lane in range(4)]))
    for edge, word in words:
        unknown = (word >> 32) & 0x3FF
        number = beat_at.get(edge)
        held = number is not None and (unknown >> 2 & 1) == (number & 1) and unknown >> 3 != number >> 1
        if edge < -1 or (edge == -1 and not held):
            writes.append((edge + held, 1, [(unknown, word & 0xFFFFFFFF)]))
    for _, _, pairs in sorted(writes, key=lambda write: write[:2]):
        for unknown, value in pairs:
            x[unknown] = value
    return x


# A reset case sends the whole right-hand side, then a second pass of its beats with every sign bit
# inverted. rst_n takes hold at the edge that takes the last of reset_beats beats, and the one exchange-in
# word is taken with the beat before it.
def case_vector(rhs, exchange_words, reset_beats):
    if not reset_beats:
        return apply_exchange(rhs, exchange_words)
    beats = [(number - reset_beats + 1, number, [value ^ NEGATIVE_ZERO for value in rhs[4 * number:4 * number + 4]])
             for number in range(reset_beats)]
    return reset_writes(rhs, beats, [(-1, exchange_words[0])])


def exchange_out(vector, exchange_list, count):
    return [(unknown << 32 | vector[unknown]) for unknown in exchange_list[:count]]


def run_case(folder):
    folder = Path(folder)
    header = [int(line, 16) for line in read_hex(folder / "case.hex")]
    values, indexes, streams = header[0], header[1], header[2]
    image = Image.from_lines(read_hex(folder / "values.hex")[:values], read_hex(folder / "index.hex")[:indexes],
                             read_hex(folder / "stream.hex")[:streams])
    exchange_words = [int(line, 16) for line in read_hex(folder / "exchange_in.hex")[:header[6]]]
    vector = case_vector(rhs_vector(read_hex(folder / "rhs.hex")), exchange_words, header[12])
    result = run(image, vector)

    failures = []
    if (result.error, result.error_beat if result.error else 0) != (header[3], header[4] if header[3] else 0):
        failures.append(f"error {result.error} at beat {result.error_beat}, "
                        f"expected {header[3]} at beat {header[4]}")
    expected_solution = [int(line, 16) for line in read_hex(folder / "solution.hex")]
    expected_exchange = [int(line, 16) for line in read_hex(folder / "exchange_out.hex")]
    if not result.error:
        if [int(line, 16) for line in solution_lines(result.vector)] != expected_solution:
            failures.append("solution differs")
        exchange_list = [int(line, 16) for line in read_hex(folder / "exchange.hex")]
        words = exchange_out(result.vector, exchange_list, header[5])
        words += [0] * (EXCHANGE_ENTRIES - len(words))
        if words != expected_exchange:
            failures.append("exchange out differs")
    elif any(expected_solution) or any(expected_exchange):
        failures.append("an error case expects output")
    return result, failures


def main(arguments):
    failed = 0
    for folder in arguments:
        result, failures = run_case(folder)
        status = "ok" if not failures else "FAILED: " + "; ".join(failures)
        error = f", error {ERROR_NAMES[result.error]} at beat {result.error_beat}" if result.error else ""
        print(f"{Path(folder).name}: {len(result.blocks)} blocks, {len(result.beats)} beats issued{error}, {status}")
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
