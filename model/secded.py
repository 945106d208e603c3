COLUMNS = [value for value in range(256) if bin(value).count("1") == 3][:32]

NO_ERROR = "none"
DATA_ERROR = "data"
CHECK_ERROR = "check"
DOUBLE_ERROR = "double"


def check_byte(word):
    check = 0
    for bit in range(32):
        if (word >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def decode(word, check):
    """Return (outcome, corrected word, corrected check byte)."""
    syndrome = check ^ check_byte(word)
    if syndrome == 0:
        return NO_ERROR, word, check
    if syndrome in COLUMNS:
        return DATA_ERROR, word ^ (1 << COLUMNS.index(syndrome)), check
    if bin(syndrome).count("1") == 1:
        return CHECK_ERROR, word, check ^ syndrome
    return DOUBLE_ERROR, word, check
