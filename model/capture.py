from collections import namedtuple

import numpy as np

from model import corrector

# CAPTURE
WORDS = 2048
STAGE = (2, corrector.LATENCY)    # stage read, by CAP_SRC

Capture = namedtuple("Capture", "words count done")


def run(valid, data, trig, arm=(), cap_trig=(), abort=(), cap_src=0, c=None, coef_w=18):
    """Capture one stream as seen at the ports.

    valid, data and trig are the west port in each cycle, data as four 12-bit codes a group.
    arm, cap_trig and abort are the cycles in which CMD.CAP_ARM, CMD.CAP_TRIG and CMD.CAP_ABORT
    act. cap_src is CTRL.CAP_SRC, either fixed or one value a cycle. The corrected stream uses
    the power-series set c throughout, the identity set by default. A group sampled in cycle k
    sits in stage s in cycle k + s. CAP_DONE is set by a completed capture and cleared by an arm.
    """
    cycles = len(valid)
    if c is None:
        c = corrector.identity_set(coef_w)
    if isinstance(cap_src, int):
        cap_src = [cap_src] * (cycles + STAGE[1])
    arm, cap_trig, abort = set(arm), set(cap_trig), set(abort)
    streams = (data, corrector.correct(np.asarray(data, dtype=np.int64), c, coef_w))

    state = "idle"
    source = 0
    go = False
    words = []
    done = False
    for n in range(cycles + STAGE[1]):
        busy = state != "idle"
        stop = n in abort

        # group in the read stage
        # An abort stores nothing from the cycle in which it acts.
        k = n - STAGE[source]
        present = busy and not stop and 0 <= k < cycles and bool(valid[k])
        if present and state == "armed" and (go or trig[k]):
            state = "running"
        if present and state == "running":
            words.append(corrector.pack_group(streams[source][k], corrector.Y_W))
            if len(words) == WORDS:
                state = "idle"
                done = True

        # commands, effective next cycle
        if stop and busy:
            state = "idle"
        if n in arm and not busy:
            words = []
            done = False
            if stop:
                continue
            state = "armed"
            source = 1 if cap_src[n] else 0
            go = False
        if n in cap_trig and state == "armed":
            go = True

    return Capture(words, len(words), done)
