# ==============================================================================
# compaction_lanes.py: compaction lanes below the count, valid clear stuck
# ==============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--fault", choices=["none", "move"], default="none",
                    help="plant a fault that moves an element without its valid flag")
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# Shift network of C1 (distances 1, 2) and C2 (distances 4, 8)
# ------------------------------------------------------------------------------
# stuck is None for the plain network, or (stage, level, lane) for one valid
# clear held at 1, or (stage, None, None) for every clear of that stage.
def compact(mask, stuck=None):
    active = [(mask >> lane) & 1 for lane in range(16)]
    shift = [sum(1 for below in range(lane) if not active[below]) for lane in range(16)]
    word, valid = list(range(16)), active[:]
    for stage, base in (("half", 1), ("full", 4)):
        if stage == "full":
            shift = [(value >> 2) & 3 for value in shift]
        for level in range(2):
            distance = base << level
            next_word, next_shift, next_valid = [0] * 16, [0] * 16, [0] * 16
            for lane in range(16):
                source = lane + distance
                if source < 16 and valid[source] and (shift[source] >> level) & 1:
                    next_word[lane], next_shift[lane] = word[source], shift[source]
                    next_valid[lane] = 0 if arguments.fault == "move" and lane == 3 else 1
                    continue
                held = stuck is not None and stuck[0] == stage and stuck[1] in (None, level) \
                    and stuck[2] in (None, lane)
                clear = 0 if held else (shift[lane] >> level) & 1
                next_word[lane], next_shift[lane] = word[lane], shift[lane]
                next_valid[lane] = valid[lane] & (1 - clear)
            word, shift, valid = next_word, next_shift, next_valid
    return word[:sum(active)]


# ------------------------------------------------------------------------------
# Every lane mask against the active lanes in order
# ------------------------------------------------------------------------------
variants = [None] + [(stage, None, None) for stage in ("half", "full")]
variants += [(stage, level, lane) for stage in ("half", "full") for level in range(2) for lane in range(16)]

failures = 0
for variant in variants:
    wrong = 0
    for mask in range(1 << 16):
        expected = [lane for lane in range(16) if (mask >> lane) & 1]
        if compact(mask, variant) != expected:
            wrong += 1
            if wrong == 1:
                print(f"compaction_lanes: {variant or 'plain network'} wrong for mask 0x{mask:04x}")
    failures += wrong > 0

print(f"compaction_lanes: {len(variants)} networks x 65536 masks, {failures} with a wrong lane below the count")
sys.exit(1 if failures else 0)
