#!/usr/bin/env python3
# Frame queue bound in reject mode
# Usage: queue_bound.py [--lanes N ...] [--allowance B] [--rtl FILE | --depth D] [--cross-check B]
# Finds the deepest frame queue that traffic inside the event envelope can build in reject mode, by an exhaustive
# search of the queue's drain rules, and fails when the queue in the RTL (or --depth) has fewer slots. The method
# is derived in the specification, section Coincidence records.
import argparse
import re
import sys
from functools import lru_cache

parser = argparse.ArgumentParser()
parser.add_argument("--lanes", type=int, nargs="+", choices=(12, 14, 16), default=[12, 14, 16])
parser.add_argument("--allowance", type=int, default=128)
parser.add_argument("--rtl", help="top-level RTL whose QUEUE_DEPTH is checked")
parser.add_argument("--depth", type=int, help="queue depth to check, for every lane count, instead of the RTL's")
parser.add_argument("--cross-check", type=int, metavar="B",
                    help="also search every queue state at allowance B, and fail unless both searches agree")
options = parser.parse_args()


def rtl_depth(path, lanes):
    # Read "localparam int QUEUE_DEPTH = (LANES > N) ? A : B;"
    text = open(path).read()
    found = re.search(r"localparam\s+int\s+QUEUE_DEPTH\s*=\s*\(LANES\s*>\s*(\d+)\)\s*\?\s*(\d+)\s*:\s*(\d+)\s*;", text)
    if not found:
        sys.exit(f"queue bound: FAIL, no QUEUE_DEPTH of the form (LANES > N) ? A : B in {path}")
    limit, above, below = (int(value) for value in found.groups())
    return above if lanes > limit else below


class Envelope:
    # Word choices: pairs p, of which x reach into the next word, after the events owed by the last word
    def __init__(self, lanes, allowance):
        self.lanes = lanes
        self.buffers = lanes // 2
        self.allowance = allowance

    def counted(self, events):
        # the fewest buffers that take both lanes' events in one word
        return events + max(0, events - self.buffers)

    def moves(self, owed, excess):
        base = max(excess, 0)
        for pairs in range(self.lanes + 1):
            for cross in range(pairs + 1):
                events = 2 * pairs - cross + owed
                if events > self.lanes:
                    continue
                after = base + self.counted(events) - 1
                if after <= self.allowance:
                    yield pairs, cross, after

    def settled(self, owed, excess):
        # the partners owed to the next word still fit the envelope
        return max(excess, 0) + self.counted(owed) - 1 <= self.allowance


def drain(queue):
    # Two pairs of the head frame, or its last pair and one of a next frame that keeps at least one
    if not queue:
        return queue
    queue = list(queue)
    if queue[0] >= 2:
        queue[0] -= 2
    else:
        queue[0] -= 1
        if len(queue) > 1 and queue[1] >= 2:
            queue[1] -= 1
    if queue[0] == 0:
        queue.pop(0)
    return tuple(queue)


def last_slot(last, pairs):
    # Record slots, two a cycle, until a new frame leaves, given the slots of the frame ahead of it
    slots = max(last - 2, 0)
    if pairs:
        slots += pairs + (1 if pairs == 1 and slots % 2 else 0)
    return slots


def deepest(envelope):
    # The frame that waits longest, then frames in every word that it waits
    @lru_cache(maxsize=None)
    def tail(words, owed, excess):
        best = (0, ()) if envelope.settled(owed, excess) else None
        if words == 0:
            return best
        for pairs, cross, after in envelope.moves(owed, excess):
            rest = tail(words - 1, cross, after)
            if rest is not None and (best is None or rest[0] + (pairs > 0) > best[0]):
                best = (rest[0] + (pairs > 0), ((pairs, cross),) + rest[1])
        return best

    states = {(0, 0): (0, ())}
    found = (0, ())
    word = 0
    while states:
        reached = {}
        for (slots, owed), (excess, words) in states.items():
            for pairs, cross, after in envelope.moves(owed, excess):
                slots_after = last_slot(slots, pairs)
                key = (slots_after, cross)
                if key not in reached or reached[key][0] > after:
                    reached[key] = (after, words + ((pairs, cross),))
                if pairs:
                    rest = tail((slots_after + 1) // 2 - 1, cross, after)
                    if rest is not None and 1 + rest[0] > found[0]:
                        found = (1 + rest[0], words + ((pairs, cross),) + rest[1])
        reached.pop((0, 0), None)
        states = reached
        word += 1
    return found


def replay(envelope, words):
    # Play a burst through the drain rules frame by frame, checking the envelope on the way
    queue = ()
    owed = 0
    excess = 0
    depth = 0
    for pairs, cross in words:
        events = 2 * pairs - cross + owed
        if events > envelope.lanes:
            return None
        excess = max(excess, 0) + envelope.counted(events) - 1
        if excess > envelope.allowance:
            return None
        queue = drain(queue) + ((pairs,) if pairs else ())
        owed = cross
        depth = max(depth, len(queue))
    if not envelope.settled(owed, excess):
        return None
    return depth


def every_state(envelope):
    # Search over whole queues, without the reduction to one frame, for small allowances
    states = {(0, ()): 0}
    best = 0
    while states:
        reached = {}
        for (owed, queue), excess in states.items():
            for pairs, cross, after in envelope.moves(owed, excess):
                queue_after = drain(queue) + ((pairs,) if pairs else ())
                key = (cross, queue_after)
                if reached.get(key, envelope.allowance + 1) > after:
                    reached[key] = after
        for (owed, queue), excess in reached.items():
            if envelope.settled(owed, excess):
                best = max(best, len(queue))
        reached.pop((0, ()), None)
        states = reached
    return best


failed = False
for lanes in options.lanes:
    envelope = Envelope(lanes, options.allowance)
    print(f"queue bound: {lanes} lanes, allowance {options.allowance}, searching", flush=True)
    waiting, words = deepest(envelope)
    played = replay(envelope, words)
    print(f"queue bound: {lanes} lanes: at most {waiting} frames waiting, reached by {len(words)} words "
          f"(pairs, pairs into the next word): {' '.join(f'{p},{x}' for p, x in words)}", flush=True)
    if played != waiting:
        print(f"queue bound: FAIL, the burst replayed through the drain rules gives {played}, not {waiting}")
        failed = True

    if options.cross_check is not None:
        small = Envelope(lanes, options.cross_check)
        reduced = deepest(small)[0]
        whole = every_state(small)
        print(f"queue bound: {lanes} lanes, allowance {options.cross_check}: {reduced} by the reduction, "
              f"{whole} over whole queues", flush=True)
        if reduced != whole:
            print("queue bound: FAIL, the two searches disagree")
            failed = True

    if options.depth is not None:
        depth = options.depth
    elif options.rtl:
        depth = rtl_depth(options.rtl, lanes)
    else:
        continue
    if depth < waiting:
        print(f"queue bound: FAIL, {lanes} lanes: the queue has {depth} slots for {waiting} waiting frames")
        failed = True
    else:
        print(f"queue bound: {lanes} lanes: {depth} slots hold the deepest queue")

if failed:
    sys.exit(1)
print("queue bound: PASS")
