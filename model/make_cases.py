#!/usr/bin/env python3
# Testbench case writer

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fsst_model as model  # noqa: E402

CASE_DIR = os.environ.get("FSST_CASE_DIR",
                          os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
SIZE_LIMIT = 2_000_000
ALPHABET = b"abcdefghijklmnopqrstuvwxyz0123456789./-_: "

ITEM_TABLE = 0
ITEM_PAGE = 1
ITEM_BEATS = 2
TAG_PROBE = 255
NO_TABLE = 255


# Corpus and symbol tables

def make_words(rng, count):
    consonants = "bcdfghklmnprstvwz"
    vowels = "aeiou"
    words = set()
    while len(words) < count:
        syllables = rng.choice([1, 2, 2, 3, 3, 4])
        word = "".join(rng.choice(consonants) + rng.choice(vowels) for _ in range(syllables))
        if rng.random() < 0.3:
            word += rng.choice("0123456789")
        words.add(word)
    return sorted(words)


def make_text(rng, words, low=1, high=5):
    parts = [rng.choice(words) for _ in range(rng.randint(low, high))]
    text = parts[0]
    for part in parts[1:]:
        text += rng.choice("./-_: ") + part
    return text.encode()


def make_symbols(rng, words, count=255):
    """Single bytes of the alphabet, whole words, then frequent pieces of a sample corpus."""
    symbols = [bytes([byte]) for byte in ALPHABET]
    long_words = [word.encode() for word in words if 3 <= len(word) <= 8]
    rng.shuffle(long_words)
    eight = [word for word in long_words if len(word) == 8][:12]
    for word in eight + long_words[:170]:
        if word not in symbols:
            symbols.append(word)
    counts = {}
    for _ in range(2000):
        text = make_text(rng, words)
        for length in (2, 3):
            for start in range(len(text) - length + 1):
                piece = text[start:start + length]
                counts[piece] = counts.get(piece, 0) + 1
    for _, piece in sorted(((number, piece) for piece, number in counts.items()), reverse=True):
        if len(symbols) >= count:
            break
        if piece not in symbols:
            symbols.append(piece)
    return symbols


class Encoder:
    def __init__(self, symbols):
        self.symbols = symbols
        self.codes = {symbol: code for code, symbol in enumerate(symbols)}
        self.eight = [code for code, symbol in enumerate(symbols) if len(symbol) == 8]
        self.by_length = {}
        for code, symbol in enumerate(symbols):
            self.by_length.setdefault(len(symbol), []).append(code)

    def encode(self, rng, text, escape_rate=0.0, longest=0.9):
        """Cut a text into codes at random symbol boundaries, escaping some bytes."""
        codes = []
        position = 0
        while position < len(text):
            byte = text[position]
            choices = [self.codes[text[position:position + length]]
                       for length in range(8, 0, -1) if text[position:position + length] in self.codes]
            if not choices or rng.random() < escape_rate:
                codes += [model.ESCAPE, byte]
                position += 1
                continue
            code = choices[0] if rng.random() < longest else rng.choice(choices)
            codes.append(code)
            position += len(self.symbols[code])
        return codes

    def random_codes(self, rng, count):
        return [rng.randrange(len(self.symbols)) for _ in range(count)]


# Case file

class CaseFile:
    def __init__(self, name, lanes=model.LANES):
        self.name = name
        self.lanes = lanes
        self.sets = []
        self.items = []
        self.beats = []
        self.strings = []
        self.xs = []
        self.tables = {}
        self.pages = []
        self.probe = None

    def add_set(self, pattern_set=None, words=None, config=None):
        if pattern_set is not None:
            words = pattern_set.pattern_words()
            config = pattern_set.config_word()
        self.sets.append((pattern_set, words, config))
        return len(self.sets) - 1

    def add_table(self, symbols, tag, last=True):
        beats = model.table_beats(symbols)
        if not last:
            beats[-1] = model.Beat(model.KIND_TABLE, 0, beats[-1].data)
        index = self._add_item(ITEM_TABLE, tag, beats, [0] * len(beats))
        self.tables[index] = dict(enumerate(symbols))
        return index

    def add_page(self, table_item, ends, codes, tag, order="alternate", extra=None, beats=None):
        """Add a page; extra is a list of (position, beat) put into its beat list."""
        if beats is None:
            beats = model.page_beats(ends, codes, order)
        for position, beat in extra or []:
            beats.insert(position, beat)
        ingest = model.Ingest(self.lanes)
        ingest.table = dict(self.tables[table_item]) if table_item != NO_TABLE else {}
        page = None
        completes = []
        for beat in beats:
            result = ingest.take(beat)
            completes.append(int(result is not None))
            if result is not None:
                page = result
        if page is None or completes[-1] != 1:
            raise ValueError("%s: page beats do not end with the completing beat" % self.name)
        index = self._add_item(ITEM_PAGE, tag, beats, completes, page, table_item, ingest.errors)
        self.pages.append((index, page))
        return index

    def add_beats(self, beats, tag):
        ingest = model.Ingest(self.lanes)
        for beat in beats:
            if ingest.take(beat) is not None:
                raise ValueError("loose beats complete a page")
        return self._add_item(ITEM_BEATS, tag, beats, [0] * len(beats), errors=ingest.errors)

    def add_probe(self, table_item):
        self.probe = self.add_page(table_item, [0], [], TAG_PROBE)
        return self.probe

    def _add_item(self, kind, tag, beats, completes, page=None, table_item=NO_TABLE, errors=0):
        self.items.append(dict(kind=kind, tag=tag, beats=beats, completes=completes, page=page,
                               table=table_item, errors=errors))
        return len(self.items) - 1

    def write(self, directory):
        header_words = 16
        set_base = header_words
        item_base = set_base + len(self.sets)
        beat_base = item_base + len(self.items)
        beat_count = sum(len(item["beats"]) for item in self.items)
        string_base = beat_base + beat_count
        string_count = sum(len(item["page"].strings) for item in self.items if item["page"])
        xs_base = string_base + string_count
        item_words = []
        beat_words = []
        string_words = []
        xs_words = []

        for item in self.items:
            page = item["page"]
            beat_start = beat_base + len(beat_words)
            for beat, complete in zip(item["beats"], item["completes"]):
                beat_words.append(beat.data | (beat.last << 128) | (beat.kind << 129) | (complete << 131))
            string_start = string_base + len(string_words)
            xs_start = xs_base + len(xs_words)
            strings = units = groups = code_units = xs_count = 0
            if page is not None:
                flags = [page.flags(pattern_set) if pattern_set is not None and pattern_set.valid()
                         else [0] * len(page.strings) for pattern_set, _, _ in self.sets]
                for index, string in enumerate(page.strings):
                    word = string.group
                    for set_index in range(len(self.sets)):
                        word |= flags[set_index][index] << (16 + set_index)
                    string_words.append(word)
                for data, keep, end, _ in page.xs_beats():
                    xs_words.append(data | (keep << 256) | (end << 288))
                strings = len(page.strings)
                units = page.units
                groups = page.groups
                code_units = page.code_units
                xs_count = len(page.xs_beats())
            word = item["kind"]
            word |= beat_start << 8
            word |= len(item["beats"]) << 28
            word |= string_start << 40
            word |= strings << 60
            word |= xs_start << 72
            word |= xs_count << 92
            word |= groups << 104
            word |= units << 116
            word |= code_units << 132
            word |= item["table"] << 148
            word |= item["errors"] << 156
            word |= item["tag"] << 164
            item_words.append(word)

        header = [len(self.items), len(self.sets), set_base, item_base, beat_base, string_base, xs_base,
                  self.lanes, self.probe if self.probe is not None else 0xFFFF]
        header += [0] * (header_words - len(header))
        set_words = [sum(w << (32 * k) for k, w in enumerate(words)) | (config << 128)
                     for _, words, config in self.sets]
        end = xs_base + len(xs_words)
        if end > 1 << 17 or len(self.sets) > 32 or len(self.items) > 255:
            raise ValueError("%s: case does not fit the testbench memory" % self.name)

        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by model/make_cases.py; do not edit.\n")
            out.write("// %s: %d items, %d sets, %d words\n" % (self.name, len(self.items), len(self.sets), end))
            for title, base, words in (("header", 0, header), ("pattern sets", set_base, set_words),
                                       ("items", item_base, item_words), ("ingest beats", beat_base, beat_words),
                                       ("strings", string_base, string_words), ("xs beats", xs_base, xs_words)):
                if not words:
                    continue
                out.write("// %s\n@%x\n" % (title, base))
                for word in words:
                    out.write("%x\n" % word)
        return path


# Page builders

def pack(strings):
    ends = []
    codes = []
    for string in strings:
        codes += string
        ends.append(len(codes))
    if len(codes) > 4096 or len(ends) > 1024:
        raise ValueError("page too large: %d codes, %d strings" % (len(codes), len(ends)))
    return ends, codes


def text_strings(rng, encoder, words, total_codes, mean_words=(1, 5), escape_rate=0.0, max_strings=1024,
                 planted=None, plant_rate=0.0):
    """Strings of corpus text that fill exactly total_codes code bytes."""
    strings = []
    used = 0
    while True:
        text = make_text(rng, words, *mean_words)
        if planted and rng.random() < plant_rate:
            cut = rng.randint(0, len(text))
            text = text[:cut] + planted + text[cut:]
        string = encoder.encode(rng, text, escape_rate)
        if used + len(string) > total_codes - 8 or len(strings) >= max_strings - 1:
            break
        strings.append(string)
        used += len(string)
    strings.append(encoder.random_codes(rng, total_codes - used))
    return strings


def lanes_of(encoder, codes):
    total = 0
    position = 0
    while position < len(codes):
        if codes[position] == model.ESCAPE:
            total += 1
            position += 2 if position + 1 < len(codes) else 1
        else:
            total += len(encoder.symbols[codes[position]])
            position += 1
    return total


def boundary_pair(rng, encoder, words, lanes=model.LANES):
    """A full page whose window holds 31 bytes before its last group of eight-byte symbols,
    and a page that opens with the same group."""
    eight = encoder.eight[:lanes]
    strings = text_strings(rng, encoder, words, 4096 - 4096 % lanes - lanes)
    strings[-1] = strings[-1] + eight
    flat_lanes = sum(lanes_of(encoder, string) for string in strings)
    before = flat_lanes - 8 * lanes
    places = [(index, offset) for index, string in enumerate(strings[:-1]) for offset in range(len(string))]
    rng.shuffle(places)
    while before % 32 != 31:
        if not places:
            raise ValueError("boundary tuning ran out of codes")
        index, offset = places.pop()
        want = 31 - before % 32
        old = len(encoder.symbols[strings[index][offset]])
        new = max(1, min(8, old + want))
        if new != old:
            strings[index][offset] = rng.choice(encoder.by_length[new])
            before += new - old
    opening = [eight + encoder.encode(rng, make_text(rng, words))]
    opening += text_strings(rng, encoder, words, 1200)
    return strings, opening


# Runs

def workload(rng, words, symbols, encoder):
    case = CaseFile("workload")
    pattern = rng.choice([word for word in words if len(word) >= 6]).encode()[:6]
    case.add_set(model.PatternSet(pattern, model.MODE_SUBSTRING))
    table = case.add_table(symbols, 1)
    case.add_probe(table)

    # Full pages of short, long and four-code strings
    case.add_page(table, *pack(text_strings(rng, encoder, words, 4096, planted=pattern, plant_rate=0.2)), 2)
    case.add_page(table, *pack(text_strings(rng, encoder, words, 4096, (6, 12), planted=pattern,
                                            plant_rate=0.3)), 2)
    four = [encoder.random_codes(rng, 4) for _ in range(1024)]
    case.add_page(table, *pack(four), 2)

    # Strings that end on the last byte of a 16-byte read
    strings = []
    while sum(map(len, strings)) < 4096 - 64:
        strings.append(encoder.random_codes(rng, rng.choice([8, 16, 16, 24, 32])))
    strings.append(encoder.random_codes(rng, 4096 - sum(map(len, strings))))
    case.add_page(table, *pack(strings), 2)

    # Page boundary with window beats due close together
    closing, opening = boundary_pair(rng, encoder, words)
    case.add_page(table, *pack(closing), 2)
    opening += text_strings(rng, encoder, words, 4096 - sum(map(len, opening)))
    case.add_page(table, *pack(opening), 2)

    # One-code strings at the ingest limit
    case.add_page(table, *pack([[rng.randrange(len(symbols))] for _ in range(1024)]), 2)
    return case


def escapes(rng, words, symbols, encoder):
    case = CaseFile("escapes")
    case.add_set(model.PatternSet(b"\xc3\xa9t", model.MODE_SUBSTRING))
    case.add_set(model.PatternSet(b"ab\xff", model.MODE_EQUAL))
    table = case.add_table(symbols, 1)
    case.add_probe(table)

    # Escapes inside corpus text
    rare = [b"\xc3\xa9t", b"\xff", b"\x00", b"\x80\x81"]
    strings = []
    while sum(map(len, strings)) < 3500:
        text = make_text(rng, words)
        cut = rng.randint(0, len(text))
        text = text[:cut] + rng.choice(rare) + text[cut:]
        strings.append(encoder.encode(rng, text, 0.15))
    case.add_page(table, *pack(strings), 2)

    # Escapes placed on word, group and read boundaries
    strings = []
    used = 0
    while used < 3000:
        length = rng.randint(3, 40)
        string = encoder.random_codes(rng, length)
        for offset in range(length):
            position = used + offset
            if position % 16 == 15 or (position % 8 == 7 and rng.random() < 0.5) or \
                    (position % 4 == 3 and rng.random() < 0.3):
                string[offset] = model.ESCAPE
        if rng.random() < 0.4:
            string[-1] = model.ESCAPE
        strings.append(string)
        used += length
    strings += [[model.ESCAPE], [model.ESCAPE, model.ESCAPE], [model.ESCAPE] * 3, [model.ESCAPE, 0x41]]
    for pad in range(16):
        strings.append(encoder.random_codes(rng, pad) + [model.ESCAPE])
    case.add_page(table, *pack(strings), 2)

    # Strings that end with an escape on a codes beat boundary
    strings = []
    used = 0
    while used < 2000:
        length = 16 - used % 16 + rng.choice([0, 16])
        string = encoder.random_codes(rng, length - 1) + [model.ESCAPE]
        strings.append(string)
        used += length
    case.add_page(table, *pack(strings), 2)

    # Equality on text that ends with an escape
    strings = []
    for _ in range(200):
        choice = rng.random()
        if choice < 0.3:
            strings.append(encoder.encode(rng, b"ab", 0.3) + [model.ESCAPE])
        elif choice < 0.5:
            strings.append(encoder.encode(rng, b"ab", 0.3) + [model.ESCAPE, model.ESCAPE])
        elif choice < 0.6:
            strings.append(encoder.encode(rng, b"ab", 0.3) + [model.ESCAPE, model.ESCAPE, model.ESCAPE])
        else:
            strings.append(encoder.encode(rng, make_text(rng, words, 1, 2), 0.2) + [model.ESCAPE])
    case.add_page(table, *pack(strings), 3)
    return case


def empties(rng, words, symbols, encoder):
    case = CaseFile("empties")
    case.add_set(model.PatternSet(b"b", model.MODE_PREFIX))
    table = case.add_table(symbols, 1)
    case.add_probe(table)
    one_code = encoder.codes[b"b"]

    # One code and 20 trailing empty strings, then a page that must not overwrite them
    case.add_page(table, [1] * 21, [one_code], 2)
    case.add_page(table, *pack(text_strings(rng, encoder, words, 1500)), 2)

    # One code, 100 empty strings and one code from the same 16 bytes
    case.add_page(table, [1] * 101 + [2], [one_code, encoder.codes[b"a"]], 3)

    # Empty strings only
    case.add_page(table, [0] * 37, [], 3)
    case.add_page(table, [0] * 1024, [], 3)

    # Empty strings at the start, in runs, and at the end
    strings = [[] for _ in range(9)]
    for _ in range(150):
        strings.append(encoder.encode(rng, make_text(rng, words, 1, 2)))
        strings += [[] for _ in range(rng.choice([0, 0, 1, 2, 3, 5, 13]))]
    strings += [[] for _ in range(30)]
    case.add_page(table, *pack(strings), 3)

    # A fifth of the strings empty, the rest three codes
    strings = [[] if index % 5 == 2 else encoder.random_codes(rng, 3) for index in range(1024)]
    case.add_page(table, *pack(strings), 4)
    return case


def mode_strings(rng, encoder, words, pattern, mode):
    """Matches and near misses for one pattern, each cut into codes at random."""
    texts = []

    def mutate(text, position):
        changed = bytearray(text)
        changed[position] = ALPHABET[(ALPHABET.index(changed[position]) + 1) % len(ALPHABET)]
        return bytes(changed)

    def filler(low, high):
        text = b""
        while len(text) < low:
            text += make_text(rng, words, 1, 3)
        return text[:rng.randint(low, max(low, high))]

    length = len(pattern)
    near = [mutate(pattern, 0), mutate(pattern, length // 2), mutate(pattern, length - 1)]
    for _ in range(6):
        texts.append(pattern)
        texts.append(pattern + filler(1, 40))
        texts.append(filler(1, 70) + pattern)
        texts.append(filler(20, 70) + pattern + filler(1, 30))
        texts.append(rng.choice(near))
        texts.append(rng.choice(near) + filler(0, 30))
        texts.append(filler(1, 50) + rng.choice(near) + filler(0, 30))
        texts.append(pattern[:-1] if length > 1 else filler(2, 5))
        texts.append(pattern[1:] + filler(0, 10) if length > 1 else filler(2, 5))
        texts.append(filler(1, 40))
    rng.shuffle(texts)
    strings = [encoder.encode(rng, text, 0.08, rng.choice([0.2, 0.6, 0.9])) for text in texts]

    # Split the pattern over two neighbouring strings
    if length > 1:
        for cut in sorted({1, length // 2, length - 1}):
            strings.append(encoder.encode(rng, filler(0, 20) + pattern[:cut]))
            strings.append(encoder.encode(rng, pattern[cut:] + filler(0, 20)))

    # Short strings that share groups
    for _ in range(20):
        strings.append(encoder.encode(rng, pattern if rng.random() < 0.3 else filler(1, 3)))
    return strings


def placed_near_misses(rng, encoder, pattern):
    """Near misses of a pattern in one-byte codes, one wrong byte at each place.

    Each near miss opens a group with up to three filler symbols of every
    total length, so the wrong byte meets the compare at every lane and row
    that this symbol table can reach. One-code strings after it fill the last
    group, so each returned chunk of strings starts a group.
    """
    one_byte = {symbol[0]: code for code, symbol in enumerate(encoder.symbols) if len(symbol) == 1}
    layouts = [[]]
    for count in (1, 2, 3):
        for total in range(count, 8 * count + 1):
            lengths = [1] * count
            for _ in range(total - count):
                lengths[rng.choice([k for k in range(count) if lengths[k] < 8])] += 1
            layouts.append(lengths)
    chunks = []
    for lengths in layouts:
        for wrong in range(len(pattern)):
            text = bytearray(pattern)
            text[wrong] = ALPHABET[(ALPHABET.index(text[wrong]) + 7) % len(ALPHABET)]
            string = [rng.choice(encoder.by_length[length]) for length in lengths]
            string += [one_byte[byte] for byte in text]
            chunk = [string]
            while sum(map(len, chunk)) % model.LANES:
                chunk.append([rng.choice(list(one_byte.values()))])
            chunks.append(chunk)
    return chunks


def modes(rng, words, symbols, encoder):
    case = CaseFile("modes")
    patterns = {1: b"k", 7: b"ba.teko", 16: b"zu/mi_ra:0bo-ke."}
    for mode in (model.MODE_PREFIX, model.MODE_EQUAL, model.MODE_SUBSTRING):
        for length in (1, 7, 16):
            case.add_set(model.PatternSet(patterns[length], mode))
    table = case.add_table(symbols, 1)
    case.add_probe(table)
    for index, (pattern_set, _, _) in enumerate(case.sets):
        strings = mode_strings(rng, encoder, words, pattern_set.pattern, pattern_set.mode)
        case.add_page(table, *pack(strings), 10 + index)

    # Near misses at every reachable lane and row, for substring at 7 and 16 bytes
    for index in (7, 8):
        chunks = placed_near_misses(rng, encoder, case.sets[index][0].pattern)
        while chunks:
            page = []
            while chunks and sum(map(len, page + chunks[0])) <= 4096 and len(page + chunks[0]) <= 1024:
                page += chunks.pop(0)
            case.add_page(table, *pack(page), 10 + index)
    return case


def stalls(rng, words, symbols, encoder):
    case = CaseFile("stalls")
    pattern = rng.choice([word for word in words if len(word) >= 4]).encode()[:4]
    case.add_set(model.PatternSet(pattern, model.MODE_SUBSTRING))
    table = case.add_table(symbols, 1)
    case.add_probe(table)
    case.add_page(table, *pack(text_strings(rng, encoder, words, 4096, planted=pattern, plant_rate=0.3)), 2)
    strings = text_strings(rng, encoder, words, 2500, escape_rate=0.1, planted=pattern, plant_rate=0.3)
    for index in range(0, len(strings), 7):
        strings.insert(index, [])
    case.add_page(table, *pack(strings), 2, order="codes_first")
    closing, opening = boundary_pair(rng, encoder, words)
    case.add_page(table, *pack(closing), 2)
    case.add_page(table, *pack(opening), 2, order="offsets_first")
    case.add_page(table, [1] * 101 + [2], [encoder.codes[b"b"], encoder.codes[b"a"]], 2)
    case.add_page(table, *pack([[rng.randrange(len(symbols))] for _ in range(700)]), 2)
    return case


def reload(rng, words, symbols, encoder):
    case = CaseFile("reload")
    case.add_set(model.PatternSet(b"e", model.MODE_SUBSTRING))
    first = case.add_table(symbols, 1)
    case.add_probe(first)

    # Second table: the same alphabet in reverse order and fewer symbols
    second_symbols = [bytes([byte]) for byte in reversed(ALPHABET)] + symbols[len(ALPHABET):len(ALPHABET) + 30]
    second_encoder = Encoder(second_symbols)
    third_symbols = [b"e"]
    third_encoder = Encoder(third_symbols)

    case.add_page(first, *pack(text_strings(rng, encoder, words, 4096)), 2)
    case.add_page(first, *pack(text_strings(rng, encoder, words, 700, escape_rate=0.05)), 2)
    case.add_page(first, *pack(text_strings(rng, encoder, words, 100)), 2)
    second = case.add_table(second_symbols, 3)
    case.add_page(second, *pack(text_strings(rng, second_encoder, words, 3000)), 4)
    case.add_page(second, *pack(text_strings(rng, second_encoder, words, 64, (1, 1))), 4)
    case.add_page(second, *pack(text_strings(rng, second_encoder, words, 900, escape_rate=0.1)), 4)
    third = case.add_table(third_symbols, 5)
    strings = [third_encoder.encode(rng, make_text(rng, words, 1, 2)) for _ in range(120)]
    case.add_page(third, *pack(strings), 6)
    case.add_page(third, *pack([[0] * rng.randint(0, 6) for _ in range(300)]), 6)

    # Fourth table of random bytes, mostly eight long, to bring high bytes to
    # every place of the byte window at every fill level
    fourth_symbols = [bytes(rng.randrange(256) for _ in range(rng.choice([rng.randint(1, 8), 8, 8])))
                      for _ in range(model.TABLE_CODES)]
    fourth = case.add_table(fourth_symbols, 7)
    strings = []
    while sum(map(len, strings)) < 4000:
        strings.append([rng.randrange(len(fourth_symbols)) for _ in range(rng.randint(1, 16))])
    case.add_page(fourth, *pack(strings), 8)

    # Tables of 10 and 255 symbols ended by a page's first beat, whose last
    # partial length words change length
    ten_symbols = [bytes([byte]) for byte in ALPHABET[:8]] + [b"abcd", b"efghijkl"]
    ten = case.add_table(ten_symbols, 9)
    strings = [[rng.choice([8, 9, rng.randrange(8)]) for _ in range(rng.randint(1, 6))] for _ in range(40)]
    case.add_page(ten, *pack(strings), 10)
    open_symbols = ten_symbols[:8] + [b"mnopqrst", b"u"]
    open_ten = case.add_table(open_symbols, 11, last=False)
    case.add_page(open_ten, *pack(strings), 12)
    case.add_page(open_ten, *pack(strings), 12, order="codes_first")
    long_symbols = list(fourth_symbols[:252])
    for code in range(252, 255):
        length = 1 + (len(fourth_symbols[code]) + 3) % 8
        long_symbols.append(bytes(rng.randrange(256) for _ in range(length)))
    open_long = case.add_table(long_symbols, 13, last=False)
    strings = [[rng.choice([252, 253, 254, rng.randrange(255)]) for _ in range(rng.randint(1, 8))] for _ in range(60)]
    case.add_page(open_long, *pack(strings), 14, order="codes_first")
    return case


def commit(rng, words, symbols, encoder):
    case = CaseFile("commit")
    chosen = rng.sample([word for word in words if len(word) >= 4], 4)
    planted = [word.encode()[:4] for word in chosen]
    case.add_set(model.PatternSet(planted[0], model.MODE_SUBSTRING))
    case.add_set(model.PatternSet(planted[1], model.MODE_SUBSTRING))
    case.add_set(model.PatternSet(planted[2][:2], model.MODE_PREFIX))
    case.add_set(model.PatternSet(planted[3], model.MODE_SUBSTRING))
    table = case.add_table(symbols, 1)
    case.add_probe(table)
    for _ in range(12):
        strings = []
        for _ in range(120):
            text = make_text(rng, words, 1, 3)
            if rng.random() < 0.5:
                word = rng.choice(planted)
                cut = rng.randint(0, len(text))
                text = text[:cut] + word + text[cut:]
            strings.append(encoder.encode(rng, text))
        case.add_page(table, *pack(strings), 2)
    return case


def resets(rng, words, symbols, encoder):
    case = CaseFile("resets")
    case.add_set(model.PatternSet(b"ko", model.MODE_SUBSTRING))
    case.add_set(model.PatternSet(b"ba", model.MODE_PREFIX))
    case.add_set(model.PatternSet(b"e", model.MODE_SUBSTRING))
    case.add_set(model.PatternSet(b"ba", model.MODE_SUBSTRING))
    table = case.add_table(symbols, 1)
    case.add_probe(table)
    for _ in range(3):
        case.add_page(table, *pack(text_strings(rng, encoder, words, 400)), 2)

    # Long segments of both kinds, for resets inside each
    strings = text_strings(rng, encoder, words, 1600, (1, 1))
    case.add_page(table, *pack(strings), 3, order="offsets_first")
    case.add_page(table, *pack(strings), 3, order="codes_first")
    small_symbols = symbols[:60]
    small = case.add_table(small_symbols, 4)
    case.add_page(small, *pack(text_strings(rng, Encoder(small_symbols), words, 300)), 5)
    return case


def bad_input(rng, words, symbols, encoder):
    case = CaseFile("bad_input")
    case.add_set(model.PatternSet(b"ba", model.MODE_PREFIX))
    case.add_set(None, [0x6162, 0, 0, 0], 0)
    case.add_set(None, [0x64636261] * 4, 17)
    case.add_set(None, [0x61, 0, 0, 0], 1 | (3 << 8))
    table = case.add_table(symbols, 1)
    case.add_probe(table)
    good = pack(text_strings(rng, encoder, words, 600))
    case.add_page(table, *good, 2)

    # Bad ends
    ends, codes = pack(text_strings(rng, encoder, words, 500))
    bad = list(ends)
    bad[20] = bad[18]
    bad[21] = bad[19] - 1
    case.add_page(table, bad, codes, 3)
    bad = list(ends)
    bad[30] = 8000
    case.add_page(table, bad, codes, 3)
    case.add_page(table, [model.END_UNUSED] * 8, codes, 3)
    case.add_page(table, *good, 3)

    # Beats that are taken and dropped
    case.add_beats([model.Beat(model.KIND_NONE, 1, 0x1234)], 4)
    ends, codes = pack(text_strings(rng, encoder, words, 300))
    case.add_page(table, ends, codes, 5, extra=[(2, model.Beat(model.KIND_NONE, 0, 0xFFFF))])
    offsets = model.offsets_beats(ends)
    case.add_page(table, ends, codes, 6, order="offsets_first",
                  extra=[(len(offsets), model.Beat(model.KIND_OFFSETS, 1, 0x0001_0001_0001))])
    case.add_page(table, ends, codes, 7, order="codes_first",
                  extra=[(len(codes) // 16 + 1, model.Beat(model.KIND_CODES, 1, 0xFFFF_FFFF))])
    case.add_page(table, ends, codes, 8, extra=[(1, model.table_beat(b"zzzz", 1))])
    case.add_page(table, *good, 9)

    # Ends at each place of the last four-end word, for 17 to 20 strings
    for count in (17, 18, 19, 20):
        ends, codes = pack([encoder.random_codes(rng, rng.randint(1, 4)) for _ in range(count)])
        length = 16 * -(-len(codes) // 16)
        tail = count % 4 or 4
        for place in range(count - tail - 1, count):
            bad = list(ends)
            bad[place] = length + 1
            case.add_page(table, bad, codes, 10)
        edge = list(ends)
        edge[-1] = length
        case.add_page(table, edge, codes, 10)
        empty = list(ends)
        empty[-1] = empty[-2]
        case.add_page(table, empty, codes, 10)

    # Full pages whose codes segment is still open when a beat arrives right
    # behind two back-to-back offsets beats
    ends, codes = pack([encoder.random_codes(rng, 64) for _ in range(64)])
    offsets = model.offsets_beats(ends)
    codes_segment = model.codes_beats(codes)
    over = model.Beat(model.KIND_CODES, 1, int.from_bytes(bytes(encoder.random_codes(rng, 16)), "little"))
    open_segment = codes_segment[:-1] + [model.Beat(model.KIND_CODES, 0, codes_segment[-1].data)]
    case.add_page(table, ends, codes, 11, beats=open_segment + offsets[:2] + [over] + offsets[2:])
    unknown = model.Beat(model.KIND_NONE, 0, int.from_bytes(bytes(encoder.random_codes(rng, 16)), "little"))
    case.add_page(table, ends, codes, 12, beats=open_segment + offsets[:2] + [unknown, over] + offsets[2:])

    # Pages of 1024 strings with three offsets beats past the limit, the last
    # of them carrying ing_last
    ends, codes = pack([encoder.random_codes(rng, rng.randint(2, 3)) for _ in range(1024)])
    offsets = model.offsets_beats(ends)
    offsets[-1] = model.Beat(model.KIND_OFFSETS, 0, offsets[-1].data)
    for last in (0, 0, 1):
        data = sum(rng.randrange(len(codes)) << (16 * k) for k in range(8))
        offsets.append(model.Beat(model.KIND_OFFSETS, last, data))
    codes_segment = model.codes_beats(codes)

    # Send the extra beats right behind the 128th, between codes beats, as a
    # pair with the 128th and a codes beat behind, and after the codes segment
    paired = offsets[:1]
    for first in range(1, len(offsets), 2):
        paired += codes_segment[first // 2:first // 2 + 1] + offsets[first:first + 2]
    paired += codes_segment[len(offsets) // 2:]
    case.add_page(table, ends, codes, 13, beats=model.interleave(offsets, codes_segment, "offsets_first"))
    case.add_page(table, ends, codes, 14, beats=model.interleave(offsets, codes_segment))
    case.add_page(table, ends, codes, 15, beats=paired)
    case.add_page(table, ends, codes, 16, beats=model.interleave(offsets, codes_segment, "codes_first"))
    return case


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    rng = random.Random(20240613)
    words = make_words(rng, 220)
    symbols = make_symbols(rng, words)
    encoder = Encoder(symbols)
    total = 0
    builders = [workload, escapes, empties, modes, stalls, reload, commit, resets, bad_input]
    for seed, builder in enumerate(builders):
        case = builder(random.Random(1000 + seed), words, symbols, encoder)
        path = case.write(CASE_DIR)
        size = os.path.getsize(path)
        total += size
        print("wrote %-32s %8d bytes, %3d items" % (os.path.relpath(path), size, len(case.items)))
    print("total %d bytes" % total)
    if total > SIZE_LIMIT:
        print("case files exceed %d bytes" % SIZE_LIMIT)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
