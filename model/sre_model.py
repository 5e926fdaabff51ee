# ----------------------------------------------------------------
# sre_model.py    Reference model of images, tokens and SEC-DED
# ----------------------------------------------------------------

import random

TAG_BEATS = 1024
REPLACEMENT_BEATS = 32
TLB_BEATS = 256
BEATS = TAG_BEATS + REPLACEMENT_BEATS + TLB_BEATS
LANES_PER_BEAT = 16
LANES_PER_WORD = 8

TAG, REPLACEMENT, TLB = 0, 1, 2


# ----------------------------------------------------------------
# Hsiao (72,64) code
# ----------------------------------------------------------------

def _weight(value):
    return bin(value).count("1")


def hsiao_columns():
    three = [v for v in range(256) if _weight(v) == 3]
    five = [v for v in range(256) if _weight(v) == 5]
    return three + five[:8]


COLUMNS = hsiao_columns()


def encode(data):
    check = 0
    for i in range(64):
        if (data >> i) & 1:
            check ^= COLUMNS[i]
    return check


def decode(data, check):
    """Return (status, data) with status 'ok', 'corrected' or 'uncorrectable'."""
    syndrome = check ^ encode(data)
    if syndrome == 0:
        return "ok", data
    if syndrome in COLUMNS:
        return "corrected", data ^ (1 << COLUMNS.index(syndrome))
    if _weight(syndrome) == 1:
        return "corrected", data
    return "uncorrectable", data


def east_word(payload):
    """Four save words with check bits, save word k in bits 72k+71:72k."""
    word = 0
    for k in range(4):
        data = (payload >> (64 * k)) & ((1 << 64) - 1)
        word |= (data | (encode(data) << 64)) << (72 * k)
    return word


# ----------------------------------------------------------------
# Beats and tokens
# ----------------------------------------------------------------

def beat_array(beat):
    if beat < TAG_BEATS:
        return TAG
    if beat < TAG_BEATS + REPLACEMENT_BEATS:
        return REPLACEMENT
    return TLB


def lanes(beat_value):
    return [(beat_value >> (32 * l)) & 0xFFFFFFFF for l in range(LANES_PER_BEAT)]


def tag_tokens(beat_value):
    tokens = []
    run = 0
    for entry in lanes(beat_value):
        if entry >> 30:
            if run:
                tokens.append(run)
                run = 0
            tokens.append(entry)
        else:
            run += 1
    if run:
        tokens.append(run)
    return tokens


def tlb_tokens(beat_value):
    tokens = []
    run = 0
    values = lanes(beat_value)
    for e in range(8):
        low, high = values[2 * e], values[2 * e + 1]
        if high >> 31:
            if run:
                tokens += [run, 0]
                run = 0
            tokens += [low, high]
        else:
            run += 2
    if run:
        tokens += [run, 0]
    return tokens


def beat_tokens(beat, beat_value):
    kind = beat_array(beat)
    if kind == TAG:
        return tag_tokens(beat_value)
    if kind == TLB:
        return tlb_tokens(beat_value)
    return lanes(beat_value)


def restored_beat(beat, beat_value):
    """Beat as the expander writes it back: invalid entries are zero."""
    kind = beat_array(beat)
    values = lanes(beat_value)
    if kind == TAG:
        values = [v if v >> 30 else 0 for v in values]
    elif kind == TLB:
        for e in range(8):
            if not values[2 * e + 1] >> 31:
                values[2 * e] = values[2 * e + 1] = 0
    return sum(v << (32 * l) for l, v in enumerate(values))


# ----------------------------------------------------------------
# Packer
# ----------------------------------------------------------------

def pack(token_lists, close_chance=0.0, seed=1):
    """Pack per-beat token lists into ring words of eight lanes.

    close_chance is the chance that no beat follows in the next cycle, which
    closes the open word early. Any value gives a valid image stream.
    """
    generator = random.Random(seed)
    words = []
    current = []
    owners = 0
    current_array = None

    def close():
        nonlocal current, owners, current_array
        if current:
            words.append(current + [0] * (LANES_PER_WORD - len(current)))
        current = []
        owners = 0
        current_array = None

    for beat, tokens in enumerate(token_lists):
        kind = beat_array(beat)
        if current_array is not None and kind != current_array:
            close()
        if current and len(current) + len(tokens) > 2 * LANES_PER_WORD:
            close()
        current_array = kind
        owners += 1
        for index, token in enumerate(tokens):
            current.append(token)
            if len(current) == LANES_PER_WORD:
                words.append(current)
                current = []
                owners = 1 if index + 1 < len(tokens) else 0
        if owners == 2 or generator.random() < close_chance:
            close()
    close()
    return words


def unpack(words):
    """Parse a ring word stream back into per-beat token lists."""
    beats = []
    beat = 0
    tokens = []
    covered = 0
    for word in words:
        l = 0
        word_array = None
        while l < LANES_PER_WORD:
            if beat >= BEATS:
                if any(word[l:]):
                    raise ValueError("token after the last beat")
                break
            kind = beat_array(beat)

            # Another array starts on a new word
            if word_array is not None and kind != word_array:
                if any(word[l:]):
                    raise ValueError("two arrays in one word")
                break
            word_array = kind
            if kind == TLB:
                low, high = word[l], word[l + 1]
                if high >> 31:
                    tokens += [low, high]
                    covered += 2
                elif low == 0 and high == 0:
                    break
                else:
                    tokens += [low, high]
                    covered += low & 0x1F
                l += 2
            elif kind == TAG:
                token = word[l]
                if token == 0:
                    break
                tokens.append(token)
                covered += 1 if token >> 30 else token & 0x1F
                l += 1
            else:
                tokens.append(word[l])
                covered += 1
                l += 1
            if covered == LANES_PER_BEAT:
                beats.append(tokens)
                beat += 1
                tokens = []
                covered = 0
    if beat != BEATS:
        raise ValueError("stream ends in beat %d" % beat)
    return beats


def expand(beat, tokens):
    """Rebuild a beat from its tokens."""
    kind = beat_array(beat)
    values = []
    if kind == REPLACEMENT:
        values = list(tokens)
    elif kind == TAG:
        for token in tokens:
            if token >> 30:
                values.append(token)
            else:
                values += [0] * (token & 0x1F)
    else:
        for i in range(0, len(tokens), 2):
            if tokens[i + 1] >> 31:
                values += tokens[i:i + 2]
            else:
                values += [0] * (tokens[i] & 0x1F)
    if len(values) != LANES_PER_BEAT:
        raise ValueError("beat %d expands to %d lanes" % (beat, len(values)))
    return sum(v << (32 * l) for l, v in enumerate(values))
