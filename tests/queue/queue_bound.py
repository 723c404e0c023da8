#!/usr/bin/env python3
# Record former queue bound

import argparse
import collections
import sys

# Level at which a record's whole group still fits (the RTL's GROUP_LIMIT)
GROUP_LIMIT = 511
RECORD_MARGIN = 2
ARMED_LIMIT = 510


def step(state, depth, record, gap, consume, trigger):
    """Advance the record stage by one cycle.

    state is (triggered, queue, write, level, mark, drop, trigger_pending).
    Returns the next state, whether a record that found room in its history
    found no space in the queue, and whether the queue emptied.
    """
    triggered, queue, write, level, mark, drop, pending = state
    extra = int(mark or gap) + pending + drop
    queued = queue + write
    if triggered:
        room = (level + queued + RECORD_MARGIN <= GROUP_LIMIT) and (level + queued + extra <= GROUP_LIMIT)
    else:
        room = True
    queue_room = queue + extra <= depth
    overflow = record and room and not queue_room
    keep = record and room and queue_room
    dropped = record and not keep
    lone = pending and triggered and not keep and level == 0 and queued == 0

    size = 1 + extra if keep else (2 if lone else 0)
    bypass = queue == 0 and (keep or lone)
    next_queue = queue - (queue > 0) + size - bypass
    next_write = int(queue > 0 or keep or lone)

    # The armed history discards its oldest entry once full
    if triggered:
        next_level = level + write - consume
    else:
        next_level = level + write - (write and level == ARMED_LIMIT)

    next_mark, next_drop, next_pending = mark, drop, pending
    if keep:
        next_mark, next_drop = 0, 0
    if keep or lone:
        next_pending = 0
    if dropped:
        next_mark, next_drop = 1, 1
    next_triggered = triggered
    if trigger and not triggered:
        next_triggered, next_pending = 1, 1
    next_state = (next_triggered, next_queue, next_write, next_level, next_mark, next_drop, next_pending)
    return next_state, overflow, next_queue == 0


def explore(depth, gap_limit, allow_trigger):
    """Search every reachable state for a queue overflow.

    Gaps are counted since the queue last emptied and limited to gap_limit.
    Returns the first overflow found, or None.
    """
    start = ((0, 0, 0, 0, 1, 0, 0), 0)
    seen = {start}
    frontier = collections.deque([start])
    while frontier:
        state, gaps = frontier.popleft()
        triggered, queue = state[0], state[1]
        for record in (0, 1):
            for gap in (0, 1):
                if gap and (not record or gaps >= gap_limit):
                    continue
                consumes = (0, 1) if triggered and state[3] > 0 else (0,)
                triggers = (0, 1) if allow_trigger and not triggered else (0,)
                for consume in consumes:
                    for trigger in triggers:
                        next_state, overflow, emptied = step(state, depth, record, gap, consume, trigger)
                        if overflow:
                            return state, gaps + gap
                        if next_state[1] > depth + 4:
                            continue
                        item = (next_state, 0 if emptied else gaps + gap)
                        if item not in seen:
                            seen.add(item)
                            frontier.append(item)
    return None


def expect(depth, gap_limit, allow_trigger, overflow_expected):
    where = "with a trigger" if allow_trigger else "armed, no trigger"
    found = explore(depth, gap_limit, allow_trigger)
    result = "overflow" if found else "no overflow"
    wanted = "overflow" if overflow_expected else "no overflow"
    status = "ok" if (found is not None) == overflow_expected else "FAIL"
    detail = f" at {found[0]}" if found else ""
    print(f"queue-bound: depth {depth}, {gap_limit} gap marks, {where}: {result}{detail} (expected {wanted}) {status}")
    return status == "ok"


def main():
    parser = argparse.ArgumentParser(description="Explore the record former's queue bound")
    parser.add_argument("--depth", type=int, default=6)
    arguments = parser.parse_args()
    depth = arguments.depth

    # The claims of the specification, section Units
    results = [
        expect(depth, 0, True, False),
        expect(depth, 2, True, False),
        expect(depth, 3, True, True),
        expect(depth, 5, False, False),
        expect(depth, 6, False, True),
    ]
    if all(results):
        print("queue-bound: PASS")
        return 0
    print("queue-bound: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
