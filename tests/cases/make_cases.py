# Test case generator

import random
from pathlib import Path

HERE = Path(__file__).resolve().parent

WORDS = """
the a an and or but of to in on at by for with from into over under after
before while when where which that this these those there here it its they
them their we our you your he she his her one two three four five ten first
last next each every some many few more most other same new old long short
high low fast slow early late small large good bad full empty open closed
engine flow beat packet stream block window history message context lane
clock reset table bucket match length distance byte word page file record
queue credit port edge cycle stage path value count state mode error signal
send sends sent take takes taken read reads write writes find finds found
keep keeps kept move moves moved start starts started stop stops stopped
check checks checked hold holds held clear clears cleared build builds
water river stone bridge garden window door house street city market
morning evening night summer winter spring paper letter story answer
question people child children friend family teacher doctor farmer driver
""".split()

SENTENCE_ENDS = [".", ".", ".", "?", "!"]


def make_phrases(generator, count):
    phrases = []
    for _ in range(count):
        size = generator.randint(3, 7)
        phrases.append(" ".join(generator.choice(WORDS) for _ in range(size)))
    return phrases


def english_text(seed, size):
    generator = random.Random(seed)
    phrases = make_phrases(generator, 40)
    pieces = []
    total = 0
    while total < size:
        parts = []
        for _ in range(generator.randint(1, 3)):
            if generator.random() < 0.45:
                parts.append(generator.choice(phrases))
            else:
                parts.append(" ".join(generator.choice(WORDS) for _ in range(generator.randint(2, 6))))
        sentence = " ".join(parts)
        sentence = sentence[0].upper() + sentence[1:] + generator.choice(SENTENCE_ENDS)
        sentence += "\n" if generator.random() < 0.15 else " "
        pieces.append(sentence)
        total += len(sentence)
    return "".join(pieces).encode("ascii")[:size]


def four_letters(seed, size):
    generator = random.Random(seed)
    return bytes(generator.choice(b"ACGT") for _ in range(size))


def incompressible(seed, size):
    return random.Random(seed).randbytes(size)


def long_runs(seed, size):
    generator = random.Random(seed)
    data = bytearray()
    while len(data) < size:
        data += bytes([generator.randrange(256)]) * generator.choice([1, 2, 5, 40, 300, 600, 1200])
    return bytes(data[:size])


def repeated_block(seed, block_size, size):
    generator = random.Random(seed)
    block = generator.randbytes(block_size)
    data = bytearray()
    while len(data) < size:
        copy = bytearray(block)
        for _ in range(8):
            copy[generator.randrange(block_size)] = generator.randrange(256)
        data += copy
    return bytes(data[:size])


CASES = {
    "text_english_words_64k.txt": lambda: english_text(1, 65536),
    "random_four_letters_16k.txt": lambda: four_letters(2, 16384),
    "incompressible_random_bytes_16k.bin": lambda: incompressible(3, 16384),
    "long_runs_16k.bin": lambda: long_runs(4, 16384),
    "repeated_block_distance_4000_16k.bin": lambda: repeated_block(5, 4000, 16384),
    "repeated_block_distance_4100_16k.bin": lambda: repeated_block(6, 4100, 16384),
    "message_one_byte.bin": lambda: b"Q",
    "message_three_bytes.bin": lambda: b"abc",
}


def main():
    for name, make in CASES.items():
        data = make()
        (HERE / name).write_bytes(data)
        print(f"wrote {name} ({len(data)} bytes)")


if __name__ == "__main__":
    main()
