import itertools
import sys
from collections import deque

CANDIDATES = 4
SLOTS = 8
WRITE_PORTS = 2
QUEUE_LIMIT = 5


# Items carry (bank, behind), where behind marks an item of the record behind the head. A buffer slot is
# (age, behind), age 2 once its bank data has arrived. Banks, block ends, index items and the order of
# writes are free choices, so every program's queue is among the states searched.

def started(queue, free):
    banks = set()
    rank = 0
    taken = []
    for position, (bank, _) in enumerate(queue[:CANDIDATES]):
        if bank in banks:
            continue
        banks.add(bank)
        if rank < free:
            taken.append(position)
        rank += 1
    return taken


def successors(state, free_waiting):
    queue, buffer, phase, records, sequencer = state
    taken = started(queue, SLOTS - len(buffer))
    kept = [item for position, item in enumerate(queue) if position not in taken]
    allocated = [(1, behind) for position, (_, behind) in enumerate(queue) if position in taken]
    feed_behind = int(records == 2)
    head_left = any(not behind for _, behind in queue + buffer)
    waiting_choices = (0, 1) if free_waiting else ((1,) if sequencer == "wait" else (0,))

    for waiting in waiting_choices:
        ready = [slot for slot, (age, behind) in enumerate(buffer) if age == 2 and (not behind or waiting)]
        writes = set()
        for chosen in itertools.combinations(ready, min(WRITE_PORTS, len(ready))):
            writes.add(tuple(sorted(buffer[slot] for slot in chosen)))
        for written in writes:
            rest = list(buffer)
            for slot in written:
                rest.remove(slot)
            aged = [(min(age + 1, 2), behind) for age, behind in rest] + allocated
            head_after = any(not behind for _, behind in kept + rest)

            # Decode of three stream items, fewer only at the end of the stream
            decodes = [1, 2, 3] if phase == "stream" and len(queue) <= 2 else [0]
            handing = phase in ("stream", "index") and records == 1 and len(queue) <= 5 and not waiting
            items = [0, 1] if handing else [0]
            for count in decodes:
                if phase == "stream":
                    phases = ["stream"] if count == 0 else (["stream", "index", "header"] if count == 3
                                                            else ["index", "header"])
                elif phase == "index":
                    phases = ["index", "header"]
                else:
                    phases = ["header"]
                for banks in itertools.product(range(4), repeat=count):
                    for item in items:
                        for item_bank in (range(4) if item else [None]):
                            next_queue = kept + [(bank, feed_behind) for bank in banks]
                            if item:
                                next_queue.append((item_bank, feed_behind))
                            for next_phase in phases:
                                next_records = records
                                after_header = [next_phase]
                                if phase == "header" and records < 2:
                                    next_records = records + 1
                                    after_header = ["stream", "index"]
                                for next_phase in after_header:
                                    complete = not head_after and records == 2
                                    if free_waiting:
                                        moves = [(False, sequencer)] + ([(True, sequencer)] if complete else [])
                                    elif sequencer == "wait":
                                        moves = [(True, "run")] if complete else [(False, "wait")]
                                    else:
                                        moves = [(False, "run")] + ([(True, "run")] if complete else [(False, "wait")])
                                    for pop, next_sequencer in moves:
                                        if free_waiting and waiting and not head_left and not pop:
                                            continue
                                        left = next_records - 1 if pop else next_records
                                        if left == 0:
                                            continue
                                        moved = tuple((bank, 0 if pop else behind) for bank, behind in next_queue)
                                        slots = tuple(sorted((age, 0 if pop else behind) for age, behind in aged))
                                        yield (moved, slots, next_phase, left, next_sequencer), len(next_queue)


def largest_queue(free_waiting):
    start = ((), (), "header", 0, "wait")
    seen = {start}
    pending = deque([start])
    largest = 0
    while pending:
        state = pending.popleft()
        for following, count in successors(state, free_waiting):
            largest = max(largest, count)
            if following not in seen:
                seen.add(following)
                pending.append(following)
    return largest, len(seen)


def main(arguments):
    # The bad input lets the sequencer wait between blocks in any cycle, which the queue bound needs.
    free_waiting = "--bad" in arguments
    largest, states = largest_queue(free_waiting)
    print(f"item queue: at most {largest} items in {states} states")
    return 0 if largest <= QUEUE_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
