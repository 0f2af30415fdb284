#!/usr/bin/env python3
# Deepest frame queue search
# Usage: deepest_search.py [allowance] [words] [beam]. Prints each new deepest queue with its frames as
# (pairs in the word, pairs to the next word). The search keeps only the most promising states each word, so
# its result is a lower bound on the deepest queue, not a proof.
import sys

allowance = int(sys.argv[1]) if len(sys.argv) > 1 else 128
words = int(sys.argv[2]) if len(sys.argv) > 2 else 45
beam = int(sys.argv[3]) if len(sys.argv) > 3 else 60000
pair_weight = 4.25


def counted(events):
    # one buffer for each two lanes, so events beyond six a word share a buffer and count twice
    return events + max(0, events - 6)


def drain(queue):
    # two pairs of the head frame, or its last pair and one of a next frame that keeps at least one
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


# State: waiting frames and partners owed to the next word, mapped to the largest window excess and the frames
states = {((), 0): (0, ())}
deepest = 0
for word in range(words):
    reached = {}
    for (queue, owed), (excess, frames) in states.items():
        for pairs in range(13):
            for cross in range(pairs + 1):
                same = pairs - cross
                events = pairs + same + owed
                if events > 12:
                    continue
                run = max(excess, 0) + counted(events) - 1
                if run > allowance:
                    continue
                after = drain(queue) + ((pairs,) if pairs else ())
                key = (after, cross)
                if reached.get(key, (allowance + 1,))[0] > run:
                    reached[key] = (run, frames + ((same, cross),))
    for (queue, owed), (excess, frames) in reached.items():
        if len(queue) > deepest and max(excess, 0) + counted(owed) - 1 <= allowance:
            deepest = len(queue)
            print(f"word {word}: {deepest} frames waiting, excess {excess}, frames {frames}", flush=True)
    if len(reached) > beam:
        ranked = sorted(reached.items(), key=lambda item: item[1][0] - pair_weight * sum(item[0][0]) - len(item[0][0]))
        reached = dict(ranked[:beam])
    states = reached
print(f"deepest queue found: {deepest} frames")
