#!/usr/bin/env python3
# Deepest frame queue search
# Usage: deepest_search.py [--lanes N] [allowance] [words] [beam]. Prints each new deepest queue with its frames as
# (pairs in the word, pairs to the next word). The search keeps only the most promising states each word, so
# its result is a lower bound on the deepest queue, not a proof.
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--lanes", type=int, choices=(12, 14, 16), default=12)
parser.add_argument("allowance", type=int, nargs="?", default=128)
parser.add_argument("words", type=int, nargs="?", default=45)
parser.add_argument("beam", type=int, nargs="?", default=60000)
options = parser.parse_args()
lanes = options.lanes
buffers = lanes // 2
allowance = options.allowance
words = options.words
beam = options.beam


def counted(events):
    # one buffer for each two lanes, so in a word every event beyond the number of buffers shares one and counts twice
    return events + max(0, events - buffers)


# Weigh a waiting pair as a word with every lane in pairs does (Sardoal-CDP specification, Coincidence records): the
# word's counted events beyond its own over the pairs of backlog it leaves at two drained a word, 17/4 at 12 lanes.
pair_weight = (counted(lanes) - 1) / (buffers - 2)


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
        for pairs in range(lanes + 1):
            for cross in range(pairs + 1):
                same = pairs - cross
                events = pairs + same + owed
                if events > lanes:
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
