import bisect
import sys
from dataclasses import dataclass, field

from trsv_model import LANES, MAX_BEATS, STREAM_WORDS, UNKNOWNS, WINDOW_ENTRIES, Header, Image, IndexWord

BANK_READS = 8          # reads of one bank in one refill


class PackError(Exception):
    pass


def bank(unknown):
    return unknown >> 1 & 3


@dataclass(eq=False)
class Row:
    number: int            # position in the chain
    partition: int
    unknown: int
    terms: list            # (column, value) in lane order
    reads: frozenset = frozenset()

    @property
    def beats(self):
        return -(-len(self.terms) // LANES)

    def chunk(self, beat):
        return self.terms[LANES * beat:LANES * (beat + 1)]


def conflict(first, second):
    return (first.partition != second.partition
            and (second.unknown in first.reads or first.unknown in second.reads))


@dataclass
class Options:
    min_beats: int = 1                 # smallest block, except the last
    max_beats: int = 16                # block size the packer aims at
    lookahead: int = 32                # rows searched ahead for one that fits the window
    index_margin: int = 3              # last beats of a block that carry no index item
    order: str = "chain"               # chain or urgent
    entry_order: object = "interleave" # interleave, sequential or grouped, or a dict by block
    refill_order: dict = None          # block -> unknowns that take the lowest refilled entries, in order
    victims: str = "farthest"          # farthest next use, or lowest entry
    result_loop: int = 13              # beats that a result needs before a row can read it
    sort_block: bool = True            # longest rows of a block first
    blocks: list = None                # explicit rows per block, by chain position
    index_plan: dict = None            # block -> {unknown: carrying beat offset in the previous block}
    stream_only: set = None            # blocks whose refill goes by the stream alone


@dataclass
class Block:
    rows: list
    window: int
    beats: list = field(default_factory=list)       # (row, beat of row, idle_after)
    entry_of: dict = field(default_factory=dict)    # unknown -> window entry
    stream_items: list = field(default_factory=list)
    index_items: list = field(default_factory=list)
    carried: dict = field(default_factory=dict)     # beat offset -> (entry, unknown) for the next block


@dataclass
class Packed:
    image: Image
    blocks: list
    rows: list
    stream_words: int
    partitions: int

    @property
    def beats(self):
        return len(self.image.index)

    def summary(self):
        refills = [len(block.stream_items) + len(block.index_items) for block in self.blocks]
        return {
            "blocks": len(self.blocks),
            "beats": self.beats,
            "rows": len(self.rows),
            "partitions": self.partitions,
            "terms": sum(len(row.terms) for row in self.rows),
            "idle_slots": sum(idle for block in self.blocks for _, _, idle in block.beats),
            "refill_items": sum(refills),
            "largest_refill": max(refills),
            "stream_items": sum(len(block.stream_items) for block in self.blocks),
            "index_items": sum(len(block.index_items) for block in self.blocks),
            "stream_words": self.stream_words,
        }


# CHAIN CHECKS

def make_rows(chain):
    rows = []
    for partition, partition_rows in enumerate(chain):
        written = set()
        for unknown, terms in partition_rows:
            number = len(rows)
            columns = [column for column, _ in terms]
            if not 0 <= unknown < UNKNOWNS or any(not 0 <= column < UNKNOWNS for column in columns):
                raise PackError(f"row {number}: unknown out of range")
            if any(not 0 <= value < 1 << 32 for _, value in terms):
                raise PackError(f"row {number}: value is not a 32-bit word")
            if len(set(columns)) != len(columns):
                raise PackError(f"row {number}: a column appears twice")
            if unknown not in columns[:LANES]:
                raise PackError(f"row {number}: the diagonal is not in the first beat")
            if unknown in written:
                raise PackError(f"row {number}: unknown {unknown} is written twice in partition {partition}")
            written.add(unknown)
            rows.append(Row(number, partition, unknown, list(terms), frozenset(columns)))
        for row in rows:
            if row.partition == partition and (row.reads - {row.unknown}) & written:
                raise PackError(f"row {row.number}: reads an unknown that partition {partition} writes")
    return rows


def issue_order(rows, order):
    if order == "chain":
        return list(rows)
    if order != "urgent":
        raise PackError(f"unknown order {order}")

    # Rows that the next partition reads go first, and rows that read the previous partition go last.
    by_partition = {}
    for row in rows:
        by_partition.setdefault(row.partition, []).append(row)
    ordered = []
    for partition in sorted(by_partition):
        next_reads = set().union(*(row.reads for row in by_partition.get(partition + 1, [])))
        previous_writes = {row.unknown for row in by_partition.get(partition - 1, [])}
        ordered += sorted(by_partition[partition],
                          key=lambda row: (row.unknown not in next_reads, bool(row.reads & previous_writes)))
    return ordered


# SLOT INTERLEAVE

def interleave(rows):
    pending = list(rows)
    slots = [None, None]
    beats = []
    position = 0
    while pending or slots[0] or slots[1]:
        slot = position % 2
        if slots[slot]:
            row, beat = slots[slot]
            beats.append([row, beat, False])
            slots[slot] = (row, beat + 1) if beat + 1 < row.beats else None
        else:
            open_rows = [entry[0] for entry in slots if entry]
            chosen = None
            for number, row in enumerate(pending):
                if any(conflict(other, row) for other in pending[:number] + open_rows):
                    continue
                chosen = row
                break
            if chosen is None:
                # One idle slot always frees the other slot, so two in a row mean a packer fault.
                if not beats or beats[-1][2]:
                    raise PackError("the slot interleave needs two idle slots in a row")
                beats[-1][2] = True
            else:
                pending.remove(chosen)
                beats.append([chosen, 0, False])
                if chosen.beats > 1:
                    slots[slot] = (chosen, 1)
        position += 1
    return [tuple(beat) for beat in beats]


# PACKING

class Packer:
    def __init__(self, chain, options=None):
        self.options = options or Options()
        self.rows = make_rows(chain)
        self.partitions = len(chain)
        self.order = issue_order(self.rows, self.options.order)
        self.tags = [[None] * WINDOW_ENTRIES for _ in range(2)]
        self.blocks = []
        self.uses = {}
        for position, row in enumerate(self.order):
            for unknown in row.reads:
                self.uses.setdefault(unknown, []).append(position)
        self.position_of = {row.number: position for position, row in enumerate(self.order)}
        self.beat_count = 0
        self.finished = {}

    def next_use(self, unknown, position):
        uses = self.uses.get(unknown, [])
        found = bisect.bisect_left(uses, position)
        return uses[found] if found < len(uses) else len(self.order) + 1

    def window_for(self, number):
        return 0 if number == 0 else 1 - self.blocks[-1].window

    def fits(self, rows, number):
        window = self.window_for(number)
        need = set().union(*(row.reads for row in rows))
        if len(need) > WINDOW_ENTRIES:
            return False
        present = set(self.tags[window]) - {None}
        counts = [0] * 4
        for unknown in need - present:
            counts[bank(unknown)] += 1
        return max(counts) <= BANK_READS

    def form_blocks(self):
        options = self.options
        if options.blocks is not None:
            by_number = {row.number: row for row in self.rows}
            placed = [number for block in options.blocks for number in block]
            if sorted(placed) != list(range(len(self.rows))):
                raise PackError("the explicit blocks do not hold every row exactly once")
            for rows in options.blocks:
                block_rows = [by_number[number] for number in rows]
                if not self.fits(block_rows, len(self.blocks)):
                    raise PackError(f"block {len(self.blocks)} does not fit its window or its banks")
                self.place(block_rows)
            return

        remaining = list(self.order)
        while remaining:
            number = len(self.blocks)
            chosen = []
            beats = 0
            while beats < options.max_beats:
                found = None
                candidates = []
                for position, row in enumerate(remaining[:options.lookahead]):
                    if row in chosen or beats + row.beats > options.max_beats:
                        continue
                    if any(conflict(other, row) for other in remaining[:position] if other not in chosen):
                        continue
                    if self.fits(chosen + [row], number):
                        candidates.append(row)

                # A row whose operands are still in the result loop waits while another row fits.
                start = self.beat_count + beats
                for row in candidates:
                    if all(self.finished.get(unknown, -MAX_BEATS) + options.result_loop <= start
                           for unknown in row.reads - {row.unknown}) and not any(
                            conflict(other, row) for other in chosen):
                        found = row
                        break
                if found is None and candidates:
                    found = candidates[0]
                if found is None:
                    break
                chosen.append(found)
                beats += found.beats
            if not chosen:
                raise PackError(f"row {remaining[0].number} does not fit an empty window "
                                f"({WINDOW_ENTRIES} entries, {BANK_READS} reads a bank)")
            for row in chosen:
                remaining.remove(row)
            if beats < options.min_beats and remaining:
                raise PackError(f"block {number} holds {beats} beats, fewer than {options.min_beats}")
            if options.sort_block:
                chosen.sort(key=lambda row: (row.partition, -row.beats))
            self.place(chosen)

    def place(self, rows):
        number = len(self.blocks)
        window = self.window_for(number)
        block = Block(rows, window)
        block.beats = interleave(rows)

        # Unknowns in the order the beats first read them
        need_order = []
        for row, beat, _ in block.beats:
            for column, _ in row.chunk(beat):
                if column not in need_order:
                    need_order.append(column)
        need = set(need_order)

        tags = self.tags[window]
        present = {tag: entry for entry, tag in enumerate(tags) if tag is not None and tag in need}
        new = [unknown for unknown in need_order if unknown not in present]
        position = min(self.position_of[row.number] for row in rows)
        victims = [entry for entry in range(WINDOW_ENTRIES) if entry not in present.values()]
        if self.options.victims == "farthest":
            victims.sort(key=lambda entry: (tags[entry] is not None,
                                            -self.next_use(tags[entry], position) if tags[entry] is not None else 0,
                                            entry))
        elif self.options.victims != "lowest":
            raise PackError(f"unknown victim rule {self.options.victims}")
        chosen_entries = sorted(victims[:len(new)])

        entry_order = self.options.entry_order
        if isinstance(entry_order, dict):
            entry_order = entry_order.get(number, "interleave")
        first = [unknown for unknown in (self.options.refill_order or {}).get(number, []) if unknown in new]
        if first:
            new = first + [unknown for unknown in new if unknown not in first]
            entry_order = "sequential"
        if entry_order == "interleave":
            by_bank = [[unknown for unknown in new if bank(unknown) == bank_number] for bank_number in range(4)]
            ordered = []
            while any(by_bank):
                for queue in sorted((queue for queue in by_bank if queue), key=len, reverse=True):
                    ordered.append(queue.pop(0))
            new = ordered
        elif entry_order == "grouped":
            new = sorted(new, key=bank)
        elif entry_order != "sequential":
            raise PackError(f"unknown entry order {entry_order}")
        assigned = list(zip(new, chosen_entries))

        # Index items ride on the previous block's early beats
        index_count = 0
        plan = (self.options.index_plan or {}).get(number)
        if number > 0 and plan is None and number not in (self.options.stream_only or set()):
            previous = self.blocks[-1]
            index_count = min(len(assigned), max(0, len(previous.beats) - self.options.index_margin))
        if plan is not None:
            if number == 0:
                raise PackError("block 0 cannot take index items")
            stream = [(unknown, entry) for unknown, entry in assigned if unknown not in plan]
            index = [(unknown, entry) for unknown, entry in assigned if unknown in plan]
            offsets = [plan[unknown] for unknown, _ in index]
        else:
            stream = assigned[:len(assigned) - index_count]
            index = assigned[len(assigned) - index_count:]
            offsets = list(range(index_count))
        if index:
            previous = self.blocks[-1]
            if len(set(offsets)) != len(offsets) or max(offsets) >= len(previous.beats):
                raise PackError(f"block {number}: index items need distinct beats of block {number - 1}")
            for (unknown, entry), offset in zip(index, offsets):
                previous.carried[offset] = (entry, unknown)
            index = sorted(zip(offsets, index))
            block.index_items = [(entry, unknown) for _, (unknown, entry) in index]
        block.stream_items = sorted(((entry, unknown) for unknown, entry in stream))

        for unknown, entry in assigned:
            tags[entry] = unknown
        block.entry_of = {tag: entry for entry, tag in enumerate(tags) if tag is not None}
        for offset, (row, beat, _) in enumerate(block.beats):
            if beat == row.beats - 1:
                self.finished[row.unknown] = self.beat_count + offset
        self.beat_count += len(block.beats)
        self.blocks.append(block)

    def encode(self):
        values = []
        index = []
        stream = []
        for number, block in enumerate(self.blocks):
            refill = len(block.stream_items) + len(block.index_items)
            counts = [0] * 4
            for _, unknown in block.stream_items + block.index_items:
                counts[bank(unknown)] += 1
            if max(counts) > BANK_READS:
                raise PackError(f"block {number}: {max(counts)} reads in one bank")
            if refill > WINDOW_ENTRIES:
                raise PackError(f"block {number}: refill of {refill} items")
            if number > 0 and refill and block.window == self.blocks[number - 1].window:
                raise PackError(f"block {number}: refill into the window of the block before")
            if number == len(self.blocks) - 1 and block.carried:
                raise PackError("the last block carries index items")

            mask = 0
            for entry, _ in block.stream_items:
                mask |= 1 << entry
            header = Header(len(block.beats), block.window, len(block.stream_items), len(block.index_items),
                            number == len(self.blocks) - 1)
            stream += [header.encode(), mask]
            for n in range(0, len(block.stream_items), 3):
                word = 0
                for k, (_, unknown) in enumerate(block.stream_items[n:n + 3]):
                    word |= unknown << (10 * k)
                stream.append(word)

            for offset, (row, beat, idle_after) in enumerate(block.beats):
                chunk = row.chunk(beat)
                entries = [block.entry_of[column] for column, _ in chunk]
                entries += [entries[0]] * (LANES - len(chunk))
                lane_values = [value for _, value in chunk] + [0] * (LANES - len(chunk))
                dest_lane = [column for column, _ in chunk].index(row.unknown) if beat == 0 else 0
                item = block.carried.get(offset)
                word = IndexWord(entries, dest_lane, beat == 0, beat == row.beats - 1, idle_after,
                                 item is not None, item[0] if item else 0, item[1] if item else 0)
                index.append(word.encode())
                values.append(lane_values)

        if len(index) > MAX_BEATS:
            raise PackError(f"{len(index)} beats, more than {MAX_BEATS}")
        if len(stream) > STREAM_WORDS:
            raise PackError(f"block stream of {len(stream)} words, more than {STREAM_WORDS}")
        return Image(values, index, stream)


def pack(chain, options=None):
    packer = Packer(chain, options)
    packer.form_blocks()
    image = packer.encode()
    return Packed(image, packer.blocks, packer.rows, len(image.stream), packer.partitions)


# REJECTIONS

def rejected_programs():
    one = 0x3F800000
    programs = []

    # Forty-eight blocks that each refill 32 new entries need 624 stream words.
    sets = [list(range(32 * n, 32 * n + 32)) for n in range(3)]
    chain = [[(sets[n % 3][0], [(unknown, one) for unknown in sets[n % 3]])] for n in range(48)]
    programs.append(("stream over capacity", chain, Options(max_beats=4), "stream of 624 words"))

    chain = [[(unknown, [(unknown, one)]) for unknown in range(600)],
             [(unknown, [(unknown, one)]) for unknown in range(425)]]
    programs.append(("beats over capacity", chain, Options(max_beats=16), "1025 beats"))

    chain = [[(40, [(unknown, one) for unknown in range(40, 73)])]]
    programs.append(("row wider than a window", chain, Options(), "does not fit an empty window"))

    chain = [[(1, [(1, one)] + [(8 * n, one) for n in range(9)])]]
    programs.append(("nine reads in one bank", chain, Options(), "does not fit an empty window"))

    chain = [[(1, [(1, one), (2, one)]), (2, [(2, one)])]]
    programs.append(("dependent rows in a partition", chain, Options(), "reads an unknown that partition 0 writes"))

    chain = [[(1, [(unknown, one) for unknown in range(2, 10)] + [(1, one)])]]
    programs.append(("diagonal in the second beat", chain, Options(), "diagonal is not in the first beat"))
    return programs


def main(arguments):
    programs = rejected_programs()

    # A program that fits must make this check fail.
    if "--bad" in arguments:
        programs.append(("legal program", [[(1, [(1, 0x3F800000)])]], Options(), "any"))

    failures = 0
    for name, chain, options, message in programs:
        try:
            pack(chain, options)
            outcome = "packed, but must be rejected"
            failures += 1
        except PackError as error:
            outcome = f"rejected: {error}"
            if message not in str(error):
                outcome += f" (expected '{message}')"
                failures += 1
        print(f"{name}: {outcome}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
