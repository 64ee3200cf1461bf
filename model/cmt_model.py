#!/usr/bin/env python3
"""Reference model of the CMT engine.

The model serves requests one at a time in acceptance order, which is the
order that the engine keeps for every page.  Chunks that a growing write takes
are free for the engine to choose, so the model names them symbolically
(``Chunk(k)`` for the k-th take) unless a concrete pick order is given.
"""

import argparse
import json
import sys

LINES = 64
CHUNK_UNITS = 64
MAX_CHUNKS = 8
PAGE_BITS = 37
HOST_PAGE_BITS = 46
TAG_MASK = (1 << 28) - 1
SLICES = 8
LOST_ENTRIES = 4

# slice, set and tag


def slice_of(page):
    return (page ^ (page >> 3) ^ (page >> 6)) & 7


def set_of(page):
    return (page >> 3) & 63


def tag_of(page):
    return (page >> 9) & TAG_MASK


def in_range(page):
    return (page >> PAGE_BITS) == 0


# SEC-DED (128,120)

CHECK_POSITIONS = (1, 2, 4, 8, 16, 32, 64)
DATA_POSITIONS = tuple(p for p in range(3, 128) if p not in CHECK_POSITIONS)
assert len(DATA_POSITIONS) == 120


def secded_encode(data):
    word = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            word |= 1 << position
    syndrome = 0
    for position in range(1, 128):
        if (word >> position) & 1:
            syndrome ^= position
    for m in range(7):
        if (syndrome >> m) & 1:
            word |= 1 << (1 << m)
    if bin(word).count("1") & 1:
        word |= 1
    return word


def secded_syndrome(word):
    syndrome = 0
    for position in range(1, 128):
        if (word >> position) & 1:
            syndrome ^= position
    parity = bin(word).count("1") & 1
    return syndrome, parity


def secded_decode(word):
    """Return (status, data) with status 'ok', 'corrected' or 'uncorrectable'."""
    syndrome, parity = secded_syndrome(word)
    if syndrome == 0 and parity == 0:
        status = "ok"
    elif parity == 1:
        status = "corrected"
        word ^= 1 << syndrome
    else:
        return "uncorrectable", None
    data = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (word >> position) & 1:
            data |= 1 << bit
    return status, data


# victim choice of one set
# Bit 0 names the pair to replace (0 for ways 0 and 1), bits 1 and 2 the way in pair 0 and pair 1.


def plru_touch(bits, way):
    pair, member = way >> 1, way & 1
    bits = (bits & ~1) | (pair ^ 1)
    shift = 2 if pair else 1
    return (bits & ~(1 << shift)) | ((member ^ 1) << shift)


def plru_victim(bits):
    pair = bits & 1
    member = (bits >> (2 if pair else 1)) & 1
    return 2 * pair + member


def choose_victim(bits, valid, held=()):
    """Lowest invalid way that is not held, else the way the tree names, or None when it is held."""
    for way in range(4):
        if not valid[way] and way not in held:
            return way
    way = plru_victim(bits)
    return None if way in held else way


# chunk pointers


class Chunk:
    """A chunk taken from the allocator whose number the engine chooses."""

    def __init__(self, index):
        self.index = index

    def __repr__(self):
        return f"Chunk({self.index})"

    def __eq__(self, other):
        return isinstance(other, Chunk) and other.index == self.index

    def __hash__(self):
        return hash(("chunk", self.index))


def pointer_text(value):
    return repr(value) if isinstance(value, Chunk) else value


# page layout


class Layout:
    def __init__(self, pointers, classes):
        assert len(classes) == LINES
        self.classes = list(classes)
        self.pointers = list(pointers) + [0] * (MAX_CHUNKS - len(pointers))
        assert len(self.pointers) == MAX_CHUNKS

    def copy(self):
        return Layout(self.pointers, self.classes)

    def position(self, line):
        return sum(c + 1 for c in self.classes[:line])

    def total(self):
        return self.position(LINES)

    def count(self):
        return (self.total() + CHUNK_UNITS - 1) // CHUNK_UNITS

    def data_words(self):
        count = self.count()
        pointers = [p if k < count else 0 for k, p in enumerate(self.pointers)]
        words = [0, 0, 0, 0]
        for k in range(8):
            words[k // 4] |= pointers[k] << (28 * (k % 4))
        for i in range(LINES):
            words[2 + i // 40] |= self.classes[i] << (3 * (i % 40))
        words[3] |= count << 72
        return words

    def encode(self):
        return [secded_encode(word) for word in self.data_words()]

    @classmethod
    def from_data_words(cls, words):
        count = (words[3] >> 72) & 15
        pointers = [(words[k // 4] >> (28 * (k % 4))) & TAG_MASK for k in range(8)]
        classes = [(words[2 + i // 40] >> (3 * (i % 40))) & 7 for i in range(LINES)]
        layout = cls(pointers, classes)
        if layout.count() != count:
            raise ValueError(f"count {count} does not match the classes ({layout.count()})")
        return layout


def media_command(layout, tag, write, line, size):
    """Fields of the command for one line, with the first pointer kept apart
    from the offset so that a symbolic chunk can stand in it."""
    position = layout.position(line)
    slot, unit = divmod(position, CHUNK_UNITS)
    units = size + 1
    len0 = 8 * min(units, CHUNK_UNITS - unit)
    len1 = 8 * units - len0
    return {
        "kind": "media",
        "tag": tag,
        "write": int(write),
        "poison": 0,
        "size": size,
        "ptr0": layout.pointers[slot],
        "offset0": unit * 8,
        "len0": len0,
        "chunk1": layout.pointers[slot + 1] if len1 else 0,
        "len1": len1,
    }


def address0(command):
    return command["ptr0"] * 512 + command["offset0"]


def poisoned_command(tag, write):
    return {"kind": "media", "tag": tag, "write": int(write), "poison": 1, "size": 0,
            "ptr0": 0, "offset0": 0, "len0": 0, "chunk1": 0, "len1": 0}


# engine


class NotStarted(Exception):
    """A host request was given while STARTED was clear, which the engine never accepts."""


class Engine:
    """Serves a request stream in acceptance order.

    ``pages`` maps a page number to its stored metadata (four 128-bit
    codewords, possibly with injected errors).  ``free_chunks`` is the number
    of chunks that the allocator and the media free list can hand out, or a
    list of them to take in order.  ``started`` is the core's STARTED flag,
    which CONTROL.START sets and a core reset clears.
    """

    COUNTERS = ("nospace", "ecc", "axi", "range", "corrected", "lost")

    def __init__(self, pages, free_chunks, started=True):
        self.stored = {page: list(words) for page, words in pages.items()}
        self.symbolic = isinstance(free_chunks, int)
        if self.symbolic:
            self.free = [None] * free_chunks
        else:
            self.free = list(free_chunks)
        self.takes = 0
        self.symbols = {}
        self.counters = dict.fromkeys(self.COUNTERS, 0)
        self.outputs = []
        self.started = started
        self.lost = {index: [] for index in range(SLICES)}
        self.overflow = dict.fromkeys(range(SLICES), False)

    # registers and resets

    def start(self):
        self.started = True

    def clear_lost(self):
        for index in range(SLICES):
            self.lost[index] = []
            self.overflow[index] = False

    def core_reset(self):
        """What the model keeps of a core reset: STARTED, the lost-page tables and the counters."""
        self.started = False
        self.clear_lost()
        self.counters = dict.fromkeys(self.COUNTERS, 0)

    def status_lost(self):
        return any(self.lost[index] or self.overflow[index] for index in range(SLICES))

    # lost pages

    def _lose(self, page):
        table = self.lost[slice_of(page)]
        if page in table:
            return
        if len(table) < LOST_ENTRIES:
            table.append(page)
        else:
            self.overflow[slice_of(page)] = True

    def is_lost(self, page):
        return self.overflow[slice_of(page)] or page in self.lost[slice_of(page)]

    def _poison(self, records, page, tag, write, reason):
        self.counters[reason] += 1
        if write and reason != "range":
            self._lose(page)
        records.append(poisoned_command(tag, write))
        self.outputs.append((page, records))
        return records

    def _take(self):
        if not self.free:
            return None
        chunk = self.free.pop(0)
        if chunk is None:
            chunk = Chunk(self.takes)
        self.takes += 1
        return chunk

    def _read(self, page):
        """Decode a page's stored words as the engine reads them."""
        words = []
        for word in self.stored[page]:
            status, data = secded_decode(word)
            if status == "uncorrectable":
                return None
            if status == "corrected":
                self.counters["corrected"] += 1
            words.append(data)
        return words

    def request(self, tag, page, line, write=False, size=0, fetch_error=False, writeback_error=False):
        """Return the records that the request produces, repack first.

        ``fetch_error`` gives the page's metadata fetch an AXI error response,
        and ``writeback_error`` gives one to the metadata write of a resize.
        """
        if not self.started:
            raise NotStarted(f"request {tag} given while STARTED is clear")
        records = []
        if not in_range(page):
            return self._poison(records, page, tag, write, "range")
        if fetch_error:
            return self._poison(records, page, tag, write, "axi")
        words = self._read(page)
        if words is None:
            return self._poison(records, page, tag, write, "ecc")
        if not write and self.is_lost(page):
            return self._poison(records, page, tag, write, "lost")
        layout = self._layout(page, words)
        old = layout.classes[line]
        if write and size != old:
            new = layout.copy()
            new.classes[line] = size
            old_count = layout.count()
            new_count = new.count()
            chunk = 0
            if new_count > old_count:
                chunk = self._take()
                if chunk is None:
                    return self._poison(records, page, tag, write, "nospace")
                new.pointers[old_count] = chunk
            elif new_count < old_count:
                chunk = layout.pointers[old_count - 1]
                new.pointers[old_count - 1] = 0
                # after a failed write-back media may still list the chunk, so it is not given back
                if not writeback_error:
                    self.free.append(None if self.symbolic else chunk)
            records.append({"kind": "repack", "page": page, "line": line, "old_size": old,
                            "new_size": size, "chunk": chunk, "count": new_count - 1})
            self._store(page, new)
            layout = new
            if writeback_error:
                return self._poison(records, page, tag, write, "axi")
        elif writeback_error:
            raise ValueError(f"request {tag} writes no metadata back")
        command = media_command(layout, tag, write, line, size if write else old)
        records.append(command)
        self.outputs.append((page, records))
        return records

    def _layout(self, page, words):
        layout = Layout.from_data_words(words)
        symbols = self.symbols.get(page, {})
        for k, chunk in symbols.items():
            layout.pointers[k] = chunk
        return layout

    def _store(self, page, layout):
        # Symbolic pointers are kept beside the stored words, which hold 0 for them.
        concrete = layout.copy()
        symbols = {}
        for k, pointer in enumerate(layout.pointers):
            if isinstance(pointer, Chunk):
                symbols[k] = pointer
                concrete.pointers[k] = 0
        self.symbols[page] = symbols
        self.stored[page] = concrete.encode()

    def run(self, requests):
        for request in requests:
            self.request(**request)
        return self.report()

    def report(self):
        per_page = {}
        per_slice = {}
        for page, records in self.outputs:
            per_page.setdefault(page, []).extend(records)
            per_slice.setdefault(slice_of(page), []).extend(records)
        lost = {index: list(self.lost[index]) for index in range(SLICES) if self.lost[index]}
        overflow = [index for index in range(SLICES) if self.overflow[index]]
        return {"pages": per_page, "slices": per_slice, "counters": dict(self.counters),
                "lost": lost, "overflow": overflow}


# command line


def _jsonable(value):
    if isinstance(value, dict):
        return {str(k): _jsonable(v) for k, v in value.items()}
    if isinstance(value, list):
        return [_jsonable(v) for v in value]
    if isinstance(value, Chunk):
        return repr(value)
    return value


def _parse_case(case):
    pages = {}
    for entry in case["pages"]:
        page = int(entry["page"], 0) if isinstance(entry["page"], str) else entry["page"]
        if "words" in entry:
            pages[page] = [int(w, 16) for w in entry["words"]]
        else:
            pages[page] = Layout(entry["pointers"], entry["classes"]).encode()
    free = case.get("free", 0)
    requests = []
    for tag, entry in enumerate(case["requests"]):
        request = dict(entry)
        request.setdefault("tag", tag)
        if isinstance(request["page"], str):
            request["page"] = int(request["page"], 0)
        requests.append(request)
    return pages, free, requests


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected commands and counters of the CMT engine.")
    parser.add_argument("case", help="JSON file with 'pages', 'free' and 'requests'")
    parser.add_argument("--by", choices=("page", "slice"), default="page",
                        help="group the commands by page or by slice stream")
    arguments = parser.parse_args(argv)
    with open(arguments.case) as handle:
        pages, free, requests = _parse_case(json.load(handle))
    engine = Engine(pages, free)
    report = engine.run(requests)
    grouped = report["pages"] if arguments.by == "page" else report["slices"]
    json.dump({"commands": _jsonable(grouped), "counters": report["counters"]}, sys.stdout, indent=1)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
