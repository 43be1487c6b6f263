from dataclasses import dataclass, field

TILES = 8
ROWS = 16
LANES = 16
CHUNK_BYTES = 64
BANKS = 8
BANK_ROWS = 256
BUFFER_WORDS = 256
OFFSET_ENTRIES = 256
MAX_WALK = 256

KIND_ACTIVATION = 0
KIND_CODED = 1
KIND_OFFSET = 2
KIND_RESERVED = 3

WEIGHT_LSB = 0
ZERO_LSB = 128
COUNT_LSB = 224
ROW_LSB = 229
LAST_BIT = 233

MASK_32 = (1 << 32) - 1
MASK_64 = (1 << 64) - 1
MASK_256 = (1 << 256) - 1


class UndefinedMemoryError(RuntimeError):
    pass


@dataclass
class Word:
    weights: list = field(default_factory=list)
    zeros: list = field(default_factory=list)
    count: int = 0
    row: int = 0
    last: bool = False

    def positions(self):
        """Chunk byte of every valid lane, without the range check."""
        zeros = _padded(self.zeros, "zeros")
        result = []
        position = -1
        for lane in range(min(self.count, LANES)):
            position += 1 + zeros[lane]
            result.append(position)
        return result


@dataclass
class JobResult:
    sums: list
    beats: list
    status: dict
    words: list
    products: int


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return to_signed(value, 32)


def _padded(values, name):
    values = list(values)
    if len(values) > LANES:
        raise ValueError(f"{name} has {len(values)} entries, at most {LANES}")
    return values + [0] * (LANES - len(values))


def encode_word(word):
    weights = _padded(word.weights, "weights")
    zeros = _padded(word.zeros, "zeros")
    if not 0 <= word.count <= 31:
        raise ValueError(f"count {word.count} does not fit 5 bits")
    if not 0 <= word.row < ROWS:
        raise ValueError(f"row {word.row} does not fit 4 bits")

    data = 0
    for lane in range(LANES):
        if not -128 <= weights[lane] <= 127:
            raise ValueError(f"weight {weights[lane]} is not INT8")
        if not 0 <= zeros[lane] <= 63:
            raise ValueError(f"zero run {zeros[lane]} does not fit 6 bits")
        data |= (weights[lane] & 0xFF) << (WEIGHT_LSB + 8 * lane)
        data |= zeros[lane] << (ZERO_LSB + 6 * lane)
    data |= word.count << COUNT_LSB
    data |= word.row << ROW_LSB
    data |= int(bool(word.last)) << LAST_BIT
    return data


def decode_word(data):
    weights = [to_signed(data >> (WEIGHT_LSB + 8 * lane), 8) for lane in range(LANES)]
    zeros = [(data >> (ZERO_LSB + 6 * lane)) & 0x3F for lane in range(LANES)]
    return Word(
        weights=weights,
        zeros=zeros,
        count=(data >> COUNT_LSB) & 0x1F,
        row=(data >> ROW_LSB) & 0xF,
        last=bool((data >> LAST_BIT) & 1),
    )


def activation_data(values):
    """noc_in_data of a kind 0 beat from 32 signed bytes, byte k in bits [8k+7:8k]."""
    values = list(values)
    if len(values) != CHUNK_BYTES // 2:
        raise ValueError("a half chunk is 32 bytes")
    data = 0
    for index, value in enumerate(values):
        if not -128 <= value <= 127:
            raise ValueError(f"activation {value} is not INT8")
        data |= (value & 0xFF) << (8 * index)
    return data


def activation_beats(chunk, values):
    """The two kind 0 beats (kind, addr, data) that load 64 signed bytes into a chunk."""
    values = list(values)
    if len(values) != CHUNK_BYTES:
        raise ValueError("a chunk is 64 bytes")
    return [
        (KIND_ACTIVATION, (chunk << 1) | half, activation_data(values[32 * half:32 * half + 32]))
        for half in range(2)
    ]


def coded_beat(tile, address, word):
    """Kind 1 beat that writes a Word (or an encoded int) into a coded buffer."""
    data = word if isinstance(word, int) else encode_word(word)
    return (KIND_CODED, (tile << 8) | address, data)


def offset_beat(entry, starts):
    """Kind 2 beat that writes the eight tiles' first word addresses into an entry."""
    starts = list(starts)
    if len(starts) != TILES:
        raise ValueError("an offset entry holds eight start addresses")
    data = 0
    for tile, start in enumerate(starts):
        if not 0 <= start < BUFFER_WORDS:
            raise ValueError(f"start address {start} does not fit 8 bits")
        data |= start << (8 * tile)
    return (KIND_OFFSET, entry, data)


def random_stream(rng, words, random_unused=True):
    """A valid coded stream of `words` words for one tile and one chunk.

    Rows are random, counts are 0 to 16 and the zero runs are drawn from
    sorted distinct positions, so every valid lane stays within byte 63. The
    last flag is set on the final word only. Lanes at or above the count get
    random weights and runs when random_unused is true, zeros otherwise.
    """
    if not 1 <= words <= MAX_WALK:
        raise ValueError("a chunk has 1 to 256 words per tile")
    stream = []
    for index in range(words):
        count = rng.randint(0, LANES)
        positions = sorted(rng.sample(range(CHUNK_BYTES), count))
        zeros = []
        previous = -1
        for position in positions:
            zeros.append(position - previous - 1)
            previous = position
        weights = [rng.randint(-128, 127) for _ in range(count)]
        if random_unused:
            zeros += [rng.randint(0, 63) for _ in range(LANES - count)]
            weights += [rng.randint(-128, 127) for _ in range(LANES - count)]
        stream.append(Word(weights=weights, zeros=zeros, count=count,
                           row=rng.randrange(ROWS), last=index == words - 1))
    return stream


def arbitrate(loader_requests, read_requests):
    """Grants of the activation banks between the loader and chunk reads.

    Each list holds one bool per core cycle, True when a new request of
    that side starts in that cycle (a loader beat to write, or a chunk to
    read). Requests of one side are served in order, one per grant, and a
    side asks in every cycle in which it has a request started and not yet
    granted, including one that starts in that cycle. The shorter list is
    taken as False beyond its end, and cycles are added after both lists end
    until every request is granted.

    A cycle in which both sides ask is a conflict, since a loader beat
    writes four banks and a chunk read uses all eight. Exactly one side is
    granted. The loader wins the first conflict, and the loser of each
    conflict wins the next one. A side that asks alone is granted, and such
    a cycle leaves the order unchanged.

    Returns one (loader_granted, read_granted) pair per cycle.
    """
    loader_pending = 0
    read_pending = 0
    loader_wins = True
    grants = []
    cycle = 0
    length = max(len(loader_requests), len(read_requests))

    while cycle < length or loader_pending or read_pending:
        if cycle < len(loader_requests) and loader_requests[cycle]:
            loader_pending += 1
        if cycle < len(read_requests) and read_requests[cycle]:
            read_pending += 1

        if loader_pending and read_pending:
            loader_granted = loader_wins
            read_granted = not loader_wins
            loader_wins = not loader_wins
        else:
            loader_granted = loader_pending > 0
            read_granted = read_pending > 0

        loader_pending -= int(loader_granted)
        read_pending -= int(read_granted)
        grants.append((loader_granted, read_granted))
        cycle += 1
    return grants


def wait_cycles(words, mac_lanes=16):
    """WAIT_CYCLES of one job from words[chunk][tile], each tile's word count in every chunk, in job order.

    Times are C0 edges. Chunks 0 and 1 reach C0 at edges 0 and 1, and chunk
    c+2 no earlier than the release round trip after the latest C0 edge of
    chunk c's last word. A tile issues a word every 16 // mac_lanes cycles
    and starts a chunk when the chunk has arrived and its previous word has
    gone. A cycle counts once when any tile, having finished a chunk, waits
    for its next one, so the job's first chunk and the drain after the last
    word add nothing. This holds only while no loader beat meets a chunk read
    and the drain never holds a vector's last word.
    """
    if mac_lanes not in (8, 16):
        raise ValueError("MAC lanes per tile are 8 or 16")
    gap = LANES // mac_lanes
    round_trip = 11 if mac_lanes == 16 else 12

    arrivals = []
    last_words = []
    free = [0] * TILES
    waiting = set()
    for chunk, counts in enumerate(words):
        if len(counts) != TILES or min(counts) < 1:
            raise ValueError("every tile has at least one word in every chunk")
        if chunk < 2:
            arrival = chunk
        else:
            arrival = max(arrivals[-1] + 1, max(last_words[chunk - 2]) + round_trip)
        arrivals.append(arrival)

        ends = []
        for tile, count in enumerate(counts):
            begin = max(arrival, free[tile]) if chunk else arrival
            if chunk:
                waiting.update(range(free[tile], begin))
            ends.append(begin + gap * (count - 1))
            free[tile] = begin + gap * count
        last_words.append(ends)
    return len(waiting)


class Engine:
    def __init__(self, mac_lanes=16):
        if mac_lanes not in (8, 16):
            raise ValueError("MAC lanes per tile are 8 or 16")
        self.mac_lanes = mac_lanes
        self.core_reset()

    def core_reset(self):
        # memory contents are undefined after a core reset, held as None
        self.banks = [[None] * BANK_ROWS for _ in range(BANKS)]
        self.buffers = [[None] * BUFFER_WORDS for _ in range(TILES)]
        self.offsets = [None] * OFFSET_ENTRIES
        self.bad_kind = False
        self.load_count = 0

    def load(self, kind, addr, data):
        if not 0 <= addr < (1 << 11):
            raise ValueError(f"noc_in_addr {addr} does not fit 11 bits")
        if not 0 <= data <= MASK_256:
            raise ValueError("noc_in_data is 256 bits")

        if kind == KIND_ACTIVATION:
            chunk = (addr >> 1) & 0xFF
            half = addr & 1
            for k in range(4):
                self.banks[4 * half + k][chunk] = (data >> (64 * k)) & MASK_64
        elif kind == KIND_CODED:
            self.buffers[(addr >> 8) & 0x7][addr & 0xFF] = data
        elif kind == KIND_OFFSET:
            self.offsets[addr & 0xFF] = data & MASK_64
        elif kind == KIND_RESERVED:
            self.bad_kind = True
            return
        else:
            raise ValueError(f"noc_in_kind {kind} does not fit 2 bits")
        self.load_count = (self.load_count + 1) & MASK_32

    def read_chunk(self, chunk):
        """The 64 signed activation bytes of a chunk, byte k from bank k div 8."""
        values = []
        for bank in range(BANKS):
            data = self.banks[bank][chunk]
            if data is None:
                raise UndefinedMemoryError(f"activation bank {bank} row {chunk} is undefined")
            values += [to_signed(data >> (8 * byte), 8) for byte in range(8)]
        return values

    def read_offset(self, entry):
        data = self.offsets[entry]
        if data is None:
            raise UndefinedMemoryError(f"offset entry {entry} is undefined")
        return [(data >> (8 * tile)) & 0xFF for tile in range(TILES)]

    def read_coded(self, tile, address):
        data = self.buffers[tile][address]
        if data is None:
            raise UndefinedMemoryError(f"coded word {address} of tile {tile} is undefined")
        return decode_word(data)

    def _walk_tile(self, tile, start, activations):
        deltas = [0] * ROWS
        status = {"count_error": False, "position_error": False, "last_missing": False}
        products = 0
        walked = 0

        for index in range(MAX_WALK):
            word = self.read_coded(tile, (start + index) % BUFFER_WORDS)
            walked += 1

            if word.count > LANES:
                status["count_error"] = True
            else:
                total = 0
                for lane, position in enumerate(word.positions()):
                    # positions only rise, so every lane after the first one out of range is cancelled too
                    if position >= CHUNK_BYTES:
                        status["position_error"] = True
                        break
                    total += word.weights[lane] * activations[position]
                    products += 1
                deltas[word.row] += total

            if word.last:
                break
        else:
            status["last_missing"] = True

        return deltas, walked, products, status

    def _step(self, chunk, entry):
        activations = self.read_chunk(chunk)
        starts = self.read_offset(entry)
        return [self._walk_tile(tile, starts[tile], activations) for tile in range(TILES)]

    def run_job(self, act_base, chunks, vectors, stride, off_base):
        for name, value, low, high in (
            ("act_base", act_base, 0, 255),
            ("chunks", chunks, 1, 256),
            ("vectors", vectors, 1, 65535),
            ("stride", stride, 0, 255),
            ("off_base", off_base, 0, 255),
        ):
            if not low <= value <= high:
                raise ValueError(f"{name} {value} is outside {low} to {high}")

        # memories do not change during a job, so a step depends only on its chunk and entry
        steps = {}
        status = {"count_error": False, "position_error": False, "last_missing": False}
        words = [0] * TILES
        products = 0
        all_sums = []
        beats = []

        for vector in range(vectors):
            accumulators = [[0] * ROWS for _ in range(TILES)]

            for step in range(chunks):
                chunk = (act_base + vector * stride + step) % 256
                entry = (off_base + step) % 256
                if (chunk, entry) not in steps:
                    steps[(chunk, entry)] = self._step(chunk, entry)

                for tile, (deltas, walked, tile_products, tile_status) in enumerate(steps[(chunk, entry)]):
                    for row in range(ROWS):
                        accumulators[tile][row] = wrap32(accumulators[tile][row] + deltas[row])
                    words[tile] += walked
                    products += tile_products
                    for key, flag in tile_status.items():
                        status[key] = status[key] or flag

            sums = [accumulators[tile][row] for tile in range(TILES) for row in range(ROWS)]
            all_sums.append(sums)
            beats += result_beats(sums)

        return JobResult(sums=all_sums, beats=beats, status=status, words=words, products=products)


def result_beats(sums):
    """The 32 res_out_ beats (data, last) of one vector's 128 sums, index 16*tile + row."""
    beats = []
    for beat in range(32):
        data = 0
        for lane in range(4):
            tile = 4 * (beat // 16) + lane
            data |= (sums[ROWS * tile + beat % 16] & MASK_32) << (32 * lane)
        beats.append((data, beat == 31))
    return beats


def beat_sums(beats):
    """Inverse of result_beats for one vector: 128 signed sums from 32 beats."""
    if len(beats) != 32:
        raise ValueError("a vector has 32 beats")
    sums = [0] * (TILES * ROWS)
    for beat, (data, _) in enumerate(beats):
        for lane in range(4):
            tile = 4 * (beat // 16) + lane
            sums[ROWS * tile + beat % 16] = to_signed(data >> (32 * lane), 32)
    return sums


def random_chunk(rng):
    return [rng.randint(-128, 127) for _ in range(CHUNK_BYTES)]

