POLYNOMIAL = 0x1021
INITIAL = 0xFFFF


def crc16_update(crc, value, width):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= POLYNOMIAL
    return crc


def crc16_bytes(data, crc=INITIAL):
    for byte in data:
        crc = crc16_update(crc, byte, 8)
    return crc


def crc16_words(words, crc=INITIAL):
    for word in words:
        crc = crc16_update(crc, word, 32)
    return crc
