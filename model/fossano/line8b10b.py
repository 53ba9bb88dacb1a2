"""8b/10b coding with running disparity."""

# 5b/6b and 3b/4b codes for a negative running disparity, written abcdei and fghj
_SIX = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
_FOUR_DATA = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
_FOUR_ALTERNATE = "0111"
_FOUR_CONTROL = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]
_SIX_K28 = "001111"

CONTROL_VALUES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)

K28_5 = 0xBC
K27_7 = 0xFB
K29_7 = 0xFD
K23_7 = 0xF7
D16_2 = 0x50
D5_6 = 0xC5


def _bits(text):
    return sum(1 << i for i, c in enumerate(text) if c == "1")


def _ones(value):
    return bin(value).count("1")


def _invert(value, width):
    return value ^ ((1 << width) - 1)


def encode(value, control, disparity):
    """Returns (code, disparity); disparity is +1 or -1."""
    if control and value not in CONTROL_VALUES:
        raise ValueError("no control code 0x%02X" % value)
    x = value & 0x1F
    y = value >> 5

    six = _bits(_SIX_K28 if control and x == 28 else _SIX[x])
    if _ones(six) != 3 or x == 7 and not control:
        if disparity > 0:
            six = _invert(six, 6)
    if _ones(six) > 3:
        disparity = 1
    elif _ones(six) < 3:
        disparity = -1

    if control:
        four = _bits(_FOUR_CONTROL[y])
        if disparity > 0:
            four = _invert(four, 4)
    else:
        if y == 7 and (disparity < 0 and x in (17, 18, 20) or disparity > 0 and x in (11, 13, 14)):
            four = _bits(_FOUR_ALTERNATE)
        else:
            four = _bits(_FOUR_DATA[y])
        if (_ones(four) != 2 or y == 3) and disparity > 0:
            four = _invert(four, 4)
    if _ones(four) > 2:
        disparity = 1
    elif _ones(four) < 2:
        disparity = -1
    return six | (four << 6), disparity


def _decode_table():
    table = {}
    for control in (False, True):
        values = CONTROL_VALUES if control else range(256)
        for value in values:
            for start in (-1, 1):
                code, _ = encode(value, control, start)
                table.setdefault(code, set()).add((value, control, start))
    return table


_DECODE = _decode_table()


def decode(code, disparity):
    """Returns (value, control, disparity); raises ValueError for a code
    that is not valid at this running disparity."""
    entries = [entry for entry in _DECODE.get(code, ()) if entry[2] == disparity]
    if not entries:
        raise ValueError("code 0x%03X not valid at disparity %+d" % (code, disparity))
    value, control, _ = entries[0]
    _, after = encode(value, control, disparity)
    return value, control, after
