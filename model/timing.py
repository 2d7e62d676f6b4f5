from dataclasses import dataclass, field

FIRST_READ = 4          # last right-hand-side beat to the first bank read of block 0
RESULT_LOOP = 13        # last beat of a row to the first beat that can read its result
WRITEBACK = 12          # last beat of a row to its writeback
DRAIN = 17              # last beat to the first solution beat
READS_PER_CYCLE = 4
WRITES_PER_CYCLE = 2
PREFETCH_ITEMS = 8
DESTINATION_LIST = 16


@dataclass
class Item:
    block: int
    unknown: int
    bank: int
    available: object
    read: object = None
    written: object = None


@dataclass
class Estimate:
    solve_cycles: int = 0
    issue: list = field(default_factory=list)        # issue cycle of each beat
    idle_slots: int = 0
    stall_cycles: int = 0
    refill_waits: int = 0
    operand_waits: int = 0
    items: list = field(default_factory=list)        # refill items with their read and write cycles


def estimate(result):
    blocks = result.blocks
    beats = result.beats

    # Item queue in gather order: each block's stream items, then the items its predecessor carries
    queue = []
    carried = {}
    for number, block in enumerate(blocks):
        for entry, unknown in block.stream_items:
            queue.append(Item(number, unknown, unknown >> 1 & 3, FIRST_READ))
        for entry, unknown, beat in block.index_items:
            carried[beat] = len(queue)
            queue.append(Item(number, unknown, unknown >> 1 & 3, None))
    remaining = [len(block.stream_items) + len(block.index_items) for block in blocks]
    ready = [0 if not count else None for count in remaining]
    # A refill writes its window once the last block that read the window has issued its last beat.
    previous_user = []
    last_user = {}
    for number, block in enumerate(blocks):
        previous_user.append(last_user.get(block.window))
        last_user[block.window] = number

    outcome = Estimate(issue=[None] * len(beats))
    block_end = [None] * len(blocks)
    result_ready = {}
    writebacks = []
    read_head = 0
    write_head = 0
    next_beat = 0
    earliest = 1
    cycle = 1
    while next_beat < len(beats):
        # Refill writes, two a cycle in queue order, once the window is free
        writes = 0
        while write_head < len(queue) and writes < WRITES_PER_CYCLE:
            item = queue[write_head]
            user = previous_user[item.block]
            released = user is None or (block_end[user] is not None and block_end[user] < cycle)
            if item.read is None or item.read + 2 > cycle or not released:
                break
            item.written = cycle
            remaining[item.block] -= 1
            if remaining[item.block] == 0:
                ready[item.block] = cycle + 1
            write_head += 1
            writes += 1

        # Bank reads, in queue order, one per bank
        banks = set()
        in_flight = read_head - write_head
        while (read_head < len(queue) and len(banks) < READS_PER_CYCLE and in_flight < PREFETCH_ITEMS):
            item = queue[read_head]
            if item.available is None or item.available > cycle or item.bank in banks:
                break
            item.read = cycle
            banks.add(item.bank)
            read_head += 1
            in_flight += 1

        # Beat issue
        beat = beats[next_beat]
        block = blocks[beat.block]
        can_issue = cycle >= earliest
        if can_issue and beat.beat == block.first_beat and (ready[beat.block] is None or ready[beat.block] > cycle):
            can_issue = False
            outcome.refill_waits += 1
        if can_issue and any(result_ready.get(tag, 0) > cycle for tag in beat.tags):
            can_issue = False
            outcome.operand_waits += 1
        if can_issue and beat.dest is not None:
            writebacks = [time for time in writebacks if time >= cycle]
            if len(writebacks) >= DESTINATION_LIST:
                can_issue = False
        if can_issue:
            outcome.issue[next_beat] = cycle
            if beat.written is not None:
                result_ready[beat.written] = cycle + RESULT_LOOP
                writebacks.append(cycle + WRITEBACK)
            if beat.item is not None:
                queue[carried[beat.beat]].available = cycle + 1
            if beat.beat == block.first_beat + block.beats - 1:
                block_end[beat.block] = cycle
            earliest = cycle + 1 + beat.idle_after
            outcome.idle_slots += beat.idle_after
            next_beat += 1
        elif cycle >= earliest:
            outcome.stall_cycles += 1
        cycle += 1

    outcome.items = queue
    outcome.solve_cycles = outcome.issue[-1] + DRAIN
    return outcome
