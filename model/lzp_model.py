from dataclasses import dataclass

COST_EMPTY = 0xFFFF
MIN_MATCH = 4
ERRORS_MAX = 0xFFFF

LAST_FLAG = 1 << 52
TOKEN_MATCH = 1 << 31
TOKEN_LAST = 1 << 30


@dataclass(frozen=True)
class PriceTables:
    literal_a: tuple
    literal_b: tuple
    length: tuple
    bucket: tuple

    def __post_init__(self):
        for name, size in (("literal_a", 256), ("literal_b", 256), ("length", 64), ("bucket", 16)):
            values = getattr(self, name)
            if len(values) != size or not all(0 <= value <= 0xFFFF for value in values):
                raise ValueError(f"{name} needs {size} prices of 16 bits")


def pack_word(byte, cand0=(0, 0), cand1=(0, 0), last=False, reserved=0):
    word = byte & 0xFF
    word |= (cand0[0] & 0x3F) << 8
    word |= (cand0[1] & 0xFFFF) << 14
    word |= (cand1[0] & 0x3F) << 30
    word |= (cand1[1] & 0xFFFF) << 36
    word |= LAST_FLAG if last else 0
    word |= (reserved & 0x7FF) << 53
    return word


def unpack_word(word):
    byte = word & 0xFF
    cand0 = ((word >> 8) & 0x3F, (word >> 14) & 0xFFFF)
    cand1 = ((word >> 30) & 0x3F, (word >> 36) & 0xFFFF)
    last = bool(word & LAST_FLAG)
    return byte, (cand0, cand1), last


def is_present(length, offset):
    return length >= MIN_MATCH and offset != 0


def offset_bucket(offset):
    return offset.bit_length() - 1


def saturate(value):
    return min(value, COST_EMPTY)


def literal_token(byte):
    return byte & 0xFF


def match_token(length, offset):
    return TOKEN_MATCH | (length << 16) | offset


def block_bounds(words):
    """Return (start, end) positions of every block, end being the position after the last byte."""
    bounds = []
    start = 0
    for position, word in enumerate(words):
        if word & LAST_FLAG:
            bounds.append((start, position + 1))
            start = position + 1
    if start != len(words):
        raise ValueError("stream ends inside a block")
    return bounds


def parse_window(words, start, finish, limit, block_end, literal, tables):
    """Return the tokens from start to finish and whether a candidate ran past block_end.

    Candidates are truncated to limit, the window end that the packer sees.
    A slot takes its costs in the order in which they reach it in the ring:
    pushes by source position, then the literal step from the slot before.
    Every compare replaces only a strictly higher cost, so the first of equal
    costs is kept.
    """
    size = finish - start
    cost = [COST_EMPTY] * (size + 1)
    survivor = [None] * (size + 1)
    cost[0] = 0
    dropped = False

    for position in range(start, finish):
        head = position - start
        byte, candidates, _ = unpack_word(words[position])

        # literal step, after the pushes into the next slot, which all came from position - 3 or earlier
        step = saturate(cost[head] + literal[byte])
        if step < cost[head + 1]:
            cost[head + 1] = step
            survivor[head + 1] = None

        # truncation, block end check and merge of equal targets
        merged = {}
        for length, offset in candidates:
            if not is_present(length, offset):
                continue
            length = min(length, limit - position)
            if length < MIN_MATCH:
                continue
            if position + length > block_end:
                dropped = True
                continue
            price = saturate(tables.length[length] + tables.bucket[offset_bucket(offset)])
            held = merged.get(length)
            if held is None or price < held[0]:
                merged[length] = (price, offset)

        # pushes, at most one per target
        for length, (price, offset) in merged.items():
            target = head + length
            total = saturate(cost[head] + price)
            if total < cost[target]:
                cost[target] = total
                survivor[target] = (length, offset)

    tokens = []
    slot = size
    while slot > 0:
        if survivor[slot] is None:
            byte = words[start + slot - 1] & 0xFF
            tokens.append(literal_token(byte))
            slot -= 1
        else:
            length, offset = survivor[slot]
            tokens.append(match_token(length, offset))
            slot -= length
    tokens.reverse()
    return tokens, dropped


def parse_lane(words, tables, window, swap_before=None):
    """Return (tokens, errors) of one lane.

    swap_before is the index of the word that a swap marker precedes. Table B
    applies from the block after the block holding that word.
    """
    bounds = block_bounds(words)
    if swap_before is not None and not 0 <= swap_before < len(words):
        raise ValueError("swap marker must precede a word")

    tokens = []
    errors = 0
    for block_start, block_end in bounds:
        swapped = swap_before is not None and block_start > swap_before
        literal = tables.literal_b if swapped else tables.literal_a

        dropped = False
        start = block_start
        while start < block_end:
            finish = min(start + window, block_end)
            window_tokens, window_dropped = parse_window(
                words, start, finish, start + window, block_end, literal, tables)
            dropped |= window_dropped
            tokens.extend(window_tokens)
            start = finish

        tokens[-1] |= TOKEN_LAST
        if dropped:
            errors = min(errors + 1, ERRORS_MAX)
    return tokens, errors
