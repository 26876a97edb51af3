"""Bit-exact reference model of Risnjak-AGG as seen at its ports."""

from dataclasses import dataclass, field

try:
    import numpy
except ImportError:
    numpy = None

LANES = 32
VQ_DEPTH = 4
S_MIN = 4
ROWS = 512
WORDS = 128
FEATURES = 128
SLICES = 8
TILE_NODES = 128
MAX_DEGREE = 4096
MAX_CONSUMERS = 128
MACROS = 48

# Register offsets
CTRL = 0x00
CMD = 0x04
STATUS = 0x08
ERROR = 0x0C
AGG_Q1 = 0x10
AGG_Q2 = 0x14
DENSE_Q1 = 0x18
DENSE_Q2 = 0x1C
BIST_FAIL_LO = 0x20
BIST_FAIL_HI = 0x24
BIST_INJECT = 0x28
TILES = 0x2C
RESULTS = 0x30
PARAM = 0x34

# STATUS bits
TILE_RUNNING = 1 << 0
LOAD_DONE = 1 << 1
BIST_RUNNING = 1 << 2
TILE_DONE = 1 << 8
TILE_ERROR = 1 << 9
BIST_DONE = 1 << 10
LOAD_ERROR = 1 << 11
STICKY = TILE_DONE | TILE_ERROR | BIST_DONE | LOAD_ERROR

# CTRL bits
CTRL_VIRUS = 1 << 0
CTRL_IRQ_TILE_DONE = 1 << 1
CTRL_IRQ_TILE_ERROR = 1 << 2
CTRL_IRQ_BIST_DONE = 1 << 3
CTRL_IRQ_LOAD_ERROR = 1 << 4

# Error codes
ERR_DEGREE = 1
ERR_NOT_DONE = 2
ERR_STUCK = 3
ERR_UNDERFLOW = 4
ERR_FORMAT = 5
ERR_HEADER = 6

# Descriptor beat types
DESC_HEADER = 1
DESC_COUNTS = 2
DESC_L1 = 3
DESC_L2 = 4
DESC_NBR = 5
DESC_CONS = 6

# Load kinds
LOAD_FEATURES = 1
LOAD_WEIGHTS = 2

READ_MASK = {
    CTRL: 0x1F,
    AGG_Q1: 0x1FFF,
    AGG_Q2: 0x1FFF,
    DENSE_Q1: 0x11FFF,
    DENSE_Q2: 0x11FFF,
    BIST_INJECT: 0x8000003F,
}

RESP_OKAY = 0


class Unspecified(Exception):
    """The interface specification leaves the outcome of this input open."""


# Arithmetic

def sat8(value):
    return max(-128, min(127, value))


def requantize(value, scale, shift):
    rounding = (1 << (shift - 1)) if shift else 0
    return sat8((value * scale + rounding) >> shift)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def aggregate(rows):
    """Sum INT8 rows into 20-bit signed sums; an empty list gives zeros."""
    sums = [0] * FEATURES
    for row in rows:
        for f in range(FEATURES):
            sums[f] += row[f]
    for s in sums:
        if not -(1 << 19) <= s < (1 << 19):
            raise ValueError("20-bit aggregation sum out of range")
    return sums


def dense_sums(weights, vector):
    if numpy is not None:
        product = numpy.array(weights, dtype=numpy.int64) @ numpy.array(vector, dtype=numpy.int64)
        return [int(acc) for acc in product]
    return [sum(w * v for w, v in zip(column, vector)) for column in weights]


def dense_update(weights, vector, scale, shift, relu):
    out = []
    for acc in dense_sums(weights, vector):
        if not -(1 << 31) <= acc < (1 << 31):
            raise ValueError("INT32 dense sum out of range")
        y = requantize(acc, scale, shift)
        out.append(max(y, 0) if relu else y)
    return out


def node_update(rows, weights, agg_q, dense_q):
    """One node of one layer: aggregate, requantize, dense update."""
    agg_scale, agg_shift = agg_q & 0xFF, (agg_q >> 8) & 0x1F
    dense_scale, dense_shift = dense_q & 0xFF, (dense_q >> 8) & 0x1F
    relu = (dense_q >> 16) & 1
    vector = [requantize(s, agg_scale, agg_shift) for s in aggregate(rows)]
    return dense_update(weights, vector, dense_scale, dense_shift, relu)


# Beat encoders

def pack_bytes(values):
    word = 0
    for k, v in enumerate(values):
        word |= (v & 0xFF) << (8 * k)
    return word


def unpack_bytes(word, count):
    return [to_signed(word >> (8 * k), 8) for k in range(count)]


def load_header(kind, first, count, filler=0):
    """filler goes into the bits the header ignores."""
    ignored = ((1 << 512) - 1) ^ 0xF ^ (0x1FF << 16) ^ (0x3FF << 32)
    return (kind & 0xF) | ((first & 0x1FF) << 16) | ((count & 0x3FF) << 32) | (filler & ignored)


def feature_row_beats(features):
    return [pack_bytes(features[0:64]), pack_bytes(features[64:128])]


def weight_word_slices(weights, layer, word):
    """The 256-bit word for each slice; weights[layer][o][i]."""
    half, group = (word >> 6) & 1, word & 31
    words = []
    for s in range(SLICES):
        values = []
        for j in range(4):
            for c in range(8):
                values.append(weights[layer][16 * s + 8 * half + c][4 * group + j])
        words.append(pack_bytes(values))
    return words


def weight_word_beats(slice_words):
    low = (1 << 128) - 1
    beats = []
    for part in range(2):
        for side in range(2):
            beat = 0
            for k in range(4):
                value = (slice_words[4 * side + k] >> (128 * part)) & low
                beat |= value << (128 * k)
            beats.append(beat)
    return beats


def weight_word_layer(word):
    return (word >> 5) & 1


def desc_beat(kind, fields):
    return (kind << 124) | fields


def desc_header(n_tile):
    return desc_beat(DESC_HEADER, n_tile & 0xFF)


def desc_entries(kind, values, width_mask, fillers=None):
    """Eight 16-bit entries; fillers fill entries past the list."""
    word = 0
    for k in range(8):
        if k < len(values):
            value = values[k] & width_mask
        else:
            value = fillers[k] & 0xFFFF if fillers else 0
        word |= value << (16 * k)
    # The top nibble of entry 7 is the type field.
    return desc_beat(kind, word & ((1 << 124) - 1))


def desc_counts(counts, fillers=None):
    return desc_entries(DESC_COUNTS, counts, 0x3FF, fillers)


def desc_l1(row, degree, consumers):
    return desc_beat(DESC_L1, (row & 0x1FF) | ((degree & 0x1FFF) << 9) | ((consumers & 0xFF) << 22))


def desc_l2(node, degree):
    return desc_beat(DESC_L2, (node & 0x7F) | ((degree & 0x1FFF) << 9))


def desc_neighbors(rows, fillers=None):
    return desc_entries(DESC_NBR, rows, 0x1FF, fillers)


def desc_consumers(nodes, fillers=None):
    return desc_entries(DESC_CONS, nodes, 0x7F, fillers)


def result_beats(features):
    return [pack_bytes(features[0:64]), pack_bytes(features[64:128])]


# Model

@dataclass
class Result:
    """One layer-2 result as it leaves on the result stream (two beats)."""
    tile: int
    node: int
    item: int
    features: list | None
    optional: bool = False
    last_of_tile: bool = False

    def beats(self):
        data = result_beats(self.features) if self.features is not None else [0, 0]
        return [(data[0], self.node, 0), (data[1], self.node, 1)]


@dataclass
class Item:
    index: int
    layer: int
    target: int
    degree: int
    consumer_count: int = 0
    neighbors: list = field(default_factory=list)
    consumers: list = field(default_factory=list)


@dataclass
class Tile:
    tag: int
    n_tile: int = 0
    counts: list = field(default_factory=list)
    items: list = field(default_factory=list)
    desc_error: tuple | None = None
    parsed: bool = False
    count_beats: int = 0
    results: list = field(default_factory=list)
    error: tuple | None = None


class AggModel:
    """Transaction model: beats in stream order, register accesses, settle points."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.features = [None] * ROWS
        self.embedding = [None] * ROWS
        self.weights = [[[None] * FEATURES for _ in range(FEATURES)] for _ in range(2)]
        self.results = []
        self.tiles_started = []
        self.intruders = []
        self.loads_completed = 0
        self._desc_queue = []
        self._reset_core()

    # Reset

    def _reset_core(self):
        self.ctrl = 0
        self.agg_q = [0, 0]
        self.dense_q = [0, 0]
        self.bist_inject = 0
        self.bist_fail = 0
        self.tiles = 0
        self.results_min = 0
        self.results_max = 0
        self.status = 0
        self.error_code = 0
        self.error_item = 0
        self.tile = None
        self._load_state = "header"
        self._load_packet = None
        self._desc_state = "resync"
        self._early_tags = set()
        self._bist_armed = None

    def core_reset(self):
        if self.status & BIST_RUNNING:
            raise Unspecified("core reset during BIST")
        if self.tile is not None:
            for result in self.tile.results:
                result.optional = True
                result.last_of_tile = False
            for item in self.tile.items:
                if item.layer == 1:
                    self.embedding[item.target] = None
        self._reset_core()
        self._pump()

    def lite_reset(self):
        """The engine is unaffected; an in-flight write is the caller's to resolve."""

    # Status

    @property
    def load_done(self):
        return bool(self.status & LOAD_DONE)

    @property
    def tile_running(self):
        return bool(self.status & TILE_RUNNING)

    @property
    def bist_running(self):
        return bool(self.status & BIST_RUNNING)

    def load_open(self):
        return not self.tile_running and not self.bist_running

    @property
    def irq(self):
        enables = (self.ctrl >> 1) & 0xF
        return int(bool(enables & (self.status >> 8) & 0xF))

    def results_exact(self):
        return self.results_min == self.results_max

    # Registers

    def read(self, addr):
        addr &= 0xFC
        if addr == CTRL:
            return self.ctrl
        if addr == STATUS:
            return self.status
        if addr == ERROR:
            return self.error_code | (self.error_item << 16)
        if addr in (AGG_Q1, AGG_Q2):
            return self.agg_q[(addr - AGG_Q1) // 4]
        if addr in (DENSE_Q1, DENSE_Q2):
            return self.dense_q[(addr - DENSE_Q1) // 4]
        if addr == BIST_FAIL_LO:
            return self.bist_fail & 0xFFFFFFFF
        if addr == BIST_FAIL_HI:
            return (self.bist_fail >> 32) & 0xFFFF
        if addr == BIST_INJECT:
            return self.bist_inject
        if addr == TILES:
            return self.tiles & 0xFFFFFFFF
        if addr == RESULTS:
            if not self.results_exact():
                raise Unspecified("RESULTS depends on which items were issued after an error")
            return self.results_min & 0xFFFFFFFF
        if addr == PARAM:
            return self.lanes | (VQ_DEPTH << 8) | (S_MIN << 16)
        return 0

    def write(self, addr, data, strb=0xF):
        addr &= 0xFC
        byte_mask = 0
        for b in range(4):
            if (strb >> b) & 1:
                byte_mask |= 0xFF << (8 * b)

        def merge(old, mask):
            return ((old & ~byte_mask) | (data & byte_mask)) & mask

        if addr in (AGG_Q1, AGG_Q2, DENSE_Q1, DENSE_Q2) and self.tile_running:
            raise Unspecified("requantization changed while a tile runs")
        if addr == CTRL:
            self.ctrl = merge(self.ctrl, READ_MASK[CTRL])
        elif addr == CMD:
            if data & byte_mask & 1:
                self._start_bist()
        elif addr == STATUS:
            cleared = data & byte_mask & STICKY
            self.status &= ~cleared
            if cleared & TILE_ERROR:
                self.error_code = 0
                self.error_item = 0
        elif addr in (AGG_Q1, AGG_Q2):
            k = (addr - AGG_Q1) // 4
            self.agg_q[k] = merge(self.agg_q[k], READ_MASK[addr])
        elif addr in (DENSE_Q1, DENSE_Q2):
            k = (addr - DENSE_Q1) // 4
            self.dense_q[k] = merge(self.dense_q[k], READ_MASK[addr])
        elif addr == BIST_INJECT:
            self.bist_inject = merge(self.bist_inject, READ_MASK[BIST_INJECT])
        return RESP_OKAY

    # BIST

    def _start_bist(self):
        if self.tile_running or self.bist_running:
            return
        if self._load_state == "drop":
            raise Unspecified("BIST start while a failed load is being dropped")
        if self._load_state != "header":
            return
        self.status |= BIST_RUNNING
        self.status &= ~LOAD_DONE
        self._bist_armed = self.bist_inject
        self.features = [None] * ROWS
        self.embedding = [None] * ROWS
        self.weights = [[[None] * FEATURES for _ in range(FEATURES)] for _ in range(2)]

    def settle(self):
        """Let the running tile and any BIST finish, as a poll of tile_done or bist_done does."""
        if self.bist_running:
            inject = self._bist_armed
            self.bist_fail = 0
            if inject >> 31 and (inject & 0x3F) < MACROS:
                self.bist_fail = 1 << (inject & 0x3F)
            self.status &= ~BIST_RUNNING
            self.status |= BIST_DONE
        if self.tile is not None:
            if not self.tile.parsed:
                raise RuntimeError("tile cannot end: its descriptors are incomplete")
            if self.tile.results:
                if self.tile.error is None and self.tile.results[-1].item == len(self.tile.items) - 1:
                    self.tile.results[-1].last_of_tile = True
            self.status &= ~TILE_RUNNING
            self.status |= TILE_DONE
            self.tiles += 1
            self.tile = None
        self._pump()

    # Load stream

    def load(self, beats):
        for data, last in beats:
            if not self.load_open():
                raise RuntimeError("load stream is closed")
            if self.load_done:
                raise Unspecified("load beat while load_done is already set")
            self._load_beat(data, last)
            self._pump()

    def _load_error(self, last):
        self.status |= LOAD_ERROR
        self._load_state = "header" if last else "drop"
        self._load_packet = None

    def _load_beat(self, data, last):
        if self._load_state == "drop":
            if last:
                self._load_state = "header"
            return
        if self._load_state == "header":
            kind = data & 0xF
            first = (data >> 16) & 0x1FF
            count = (data >> 32) & 0x3FF
            limit = ROWS if kind == LOAD_FEATURES else WORDS
            if kind not in (LOAD_FEATURES, LOAD_WEIGHTS) or first + count > limit:
                self._load_error(last)
                return
            if count == 0:
                if last:
                    self._complete_load()
                return
            if last:
                self._load_error(last)
                return
            per = 2 if kind == LOAD_FEATURES else 4
            self._load_packet = {"kind": kind, "next": first, "left": count, "per": per, "beats": []}
            self._load_state = "data"
            return
        packet = self._load_packet
        packet["beats"].append(data)
        complete = len(packet["beats"]) == packet["per"]
        final = complete and packet["left"] == 1
        if last and not final:
            self._mark_undefined(packet)
            self._load_error(last)
            return
        if complete:
            self._write_load(packet)
            packet["beats"] = []
            packet["next"] += 1
            packet["left"] -= 1
        if final:
            self._load_state = "header"
            self._load_packet = None
            if last:
                self._complete_load()

    def _complete_load(self):
        self.status |= LOAD_DONE
        self.loads_completed += 1

    def _mark_undefined(self, packet):
        target = packet["next"]
        if packet["kind"] == LOAD_FEATURES:
            self.features[target] = None
            return
        layer, half, group = weight_word_layer(target), (target >> 6) & 1, target & 31
        for s in range(SLICES):
            for j in range(4):
                for c in range(8):
                    self.weights[layer][16 * s + 8 * half + c][4 * group + j] = None

    def _write_load(self, packet):
        beats = packet["beats"]
        target = packet["next"]
        if packet["kind"] == LOAD_FEATURES:
            self.features[target] = unpack_bytes(beats[0], 64) + unpack_bytes(beats[1], 64)
            return
        low = (1 << 128) - 1
        layer, half, group = weight_word_layer(target), (target >> 6) & 1, target & 31
        for s in range(SLICES):
            side, k = divmod(s, 4)
            word = ((beats[side] >> (128 * k)) & low) | ((((beats[2 + side] >> (128 * k)) & low)) << 128)
            values = unpack_bytes(word, 32)
            for j in range(4):
                for c in range(8):
                    self.weights[layer][16 * s + 8 * half + c][4 * group + j] = values[8 * j + c]

    # Descriptor stream

    def desc(self, beats, tag=0):
        """beats: (data, user, last), or with a tag of their own as a fourth entry."""
        for beat in beats:
            data, user, last = beat[:3]
            self._desc_queue.append((data, user & 1, last & 1, beat[3] if len(beat) > 3 else tag))
        self._pump()

    def desc_pending(self):
        return len(self._desc_queue)

    def _pump(self):
        queue = self._desc_queue
        while queue:
            data, user, last, tag = queue[0]
            if self._desc_state in ("resync", "drop"):
                if user:
                    # A header within four beats of the fault may have been taken before the fault
                    # was found, and then before its own load.
                    if self._desc_state == "drop" and tag in self._early_tags:
                        self.intruders.append(tag)
                    self._desc_state = "idle"
                    continue
                queue.pop(0)
                continue
            if self._desc_state == "idle":
                if not user:
                    raise Unspecified("descriptor beat outside a tile")
                if self.tile is not None or self.bist_running or not self.load_done:
                    return
                queue.pop(0)
                self._start_tile(data, last, tag)
                continue
            if user:
                self.intruders.append(tag)
                self._desc_fail(ERR_HEADER, self._error_index())
                self._desc_state = "idle"
                continue
            queue.pop(0)
            self._parse(data, last)

    def _start_tile(self, data, last, tag):
        tile = Tile(tag=tag)
        self.tile = tile
        self.tiles_started.append(tag)
        self.status |= TILE_RUNNING
        self.status &= ~LOAD_DONE
        self._desc_state = "parse"
        self._phase = "counts"
        if data >> 124 != DESC_HEADER:
            self._desc_fail(ERR_FORMAT, 0)
            return
        tile.n_tile = data & 0xFF
        if not 1 <= tile.n_tile <= TILE_NODES:
            self._desc_fail(ERR_FORMAT, 0)
            return
        if last:
            raise Unspecified("tlast on a tile header")
        tile.count_beats = (tile.n_tile + 7) // 8

    def _error_index(self):
        tile = self.tile
        if self._phase in ("nbr", "cons"):
            return len(tile.items) - 1
        if self._phase == "counts":
            return 0
        return len(tile.items)

    def _desc_fail(self, code, index):
        tile = self.tile
        tile.desc_error = (code, index)
        self._early_tags = {entry[3] for entry in self._desc_queue[:4]}
        if self._phase in ("nbr", "cons"):
            tile.items.pop()
        self._desc_state = "drop"
        self._finish_parse()

    def _parse(self, data, last):
        tile = self.tile
        kind = data >> 124
        if self._phase == "counts":
            if kind != DESC_COUNTS:
                self._desc_fail(ERR_FORMAT, 0)
                return
            if last:
                raise Unspecified("tlast on a count beat")
            for k in range(8):
                tile.counts.append((data >> (16 * k)) & 0x3FF)
            tile.count_beats -= 1
            if tile.count_beats == 0:
                tile.counts = tile.counts[:tile.n_tile]
                self._phase = "item"
            return
        if self._phase == "item":
            self._parse_item(data, last, kind)
            return
        item = tile.items[-1]
        expected = DESC_NBR if self._phase == "nbr" else DESC_CONS
        if kind != expected:
            self._desc_fail(ERR_FORMAT, item.index)
            return
        entries = [(data >> (16 * k)) & 0xFFFF for k in range(8)]
        if self._phase == "nbr":
            take = min(8, item.degree - len(item.neighbors))
            item.neighbors.extend(e & 0x1FF for e in entries[:take])
        else:
            take = min(8, item.consumer_count - len(item.consumers))
            nodes = [e & 0x7F for e in entries[:take]]
            if any(t >= tile.n_tile for t in nodes):
                self._desc_fail(ERR_FORMAT, item.index)
                return
            if len(set(nodes) | set(item.consumers)) != len(nodes) + len(item.consumers):
                raise Unspecified("a consumer list holds a node twice")
            item.consumers.extend(nodes)
        self._advance(item, last)

    def _parse_item(self, data, last, kind):
        tile = self.tile
        index = len(tile.items)
        if kind == DESC_L1:
            row = data & 0x1FF
            degree = (data >> 9) & 0x1FFF
            consumers = (data >> 22) & 0xFF
            # The degree check comes before the other format checks of a beat.
            if degree > MAX_DEGREE:
                self._desc_fail(ERR_DEGREE, index)
                return
            if consumers > MAX_CONSUMERS or any(i.layer == 1 and i.target == row for i in tile.items):
                self._desc_fail(ERR_FORMAT, index)
                return
            item = Item(index, 1, row, degree, consumers)
        elif kind == DESC_L2:
            node = data & 0x7F
            degree = (data >> 9) & 0x1FFF
            if degree > MAX_DEGREE:
                self._desc_fail(ERR_DEGREE, index)
                return
            if node >= tile.n_tile:
                self._desc_fail(ERR_FORMAT, index)
                return
            item = Item(index, 2, node, degree)
        else:
            self._desc_fail(ERR_FORMAT, index)
            return
        tile.items.append(item)
        self._phase = "item"
        self._advance(item, last)

    def _advance(self, item, last):
        if len(item.neighbors) < item.degree:
            self._phase = "nbr"
        elif len(item.consumers) < item.consumer_count:
            self._phase = "cons"
        else:
            self._phase = "item"
        if last:
            if self._phase != "item":
                self._desc_fail(ERR_FORMAT, item.index)
                return
            self._desc_state = "idle"
            self._finish_parse()

    # Tile execution

    def _finish_parse(self):
        tile = self.tile
        tile.parsed = True
        counts = list(tile.counts) + [0] * (TILE_NODES - len(tile.counts))
        first_layer = {}
        runtime = []
        underflowed = set()
        results = []
        agg_q1, agg_q2 = self.agg_q
        dense_q1, dense_q2 = self.dense_q
        stop = len(tile.items)
        checked = set()
        early = set()
        frozen = False
        for position, item in enumerate(tile.items):
            if item.layer not in checked:
                self._weights_defined(item.layer - 1)
                checked.add(item.layer)
            if item.layer == 1:
                rows = [self._defined(self.features[r], "feature row") for r in item.neighbors]
                self.embedding[item.target] = node_update(rows, self.weights[0], agg_q1, dense_q1)
                first_layer[item.target] = item
                # A layer-2 item with a zero count right behind this item issues at once, and its first
                # read of this row comes before the write, which needs a whole dense period. Its
                # not_done error then comes before this item's decrements, and stops them.
                follower = tile.items[position + 1] if position + 1 < len(tile.items) else None
                if (follower is not None and follower.layer == 2 and counts[follower.target] == 0
                        and follower.neighbors[:1] == [item.target]):
                    early.add(follower.index)
                    frozen = True
                if frozen:
                    continue
                for t in item.consumers:
                    if counts[t] == 0:
                        runtime.append((ERR_UNDERFLOW, item.index))
                        underflowed.add(t)
                    else:
                        counts[t] -= 1
                continue
            if counts[item.target] != 0:
                runtime.append((ERR_STUCK, item.index))
                stop = item.index
                break
            not_done = item.index in early
            for r in item.neighbors:
                source = first_layer.get(r)
                if source is None:
                    not_done = True
                elif item.target not in source.consumers and not not_done:
                    raise Unspecified("layer-2 read of a row that does not list the node as consumer")
            if not_done:
                runtime.append((ERR_NOT_DONE, item.index))
                features = None
            else:
                rows = [self.embedding[r] for r in item.neighbors]
                features = node_update(rows, self.weights[1], agg_q2, dense_q2)
            results.append(Result(tile.tag, item.target, item.index, features))
        if len(runtime) > 1:
            raise Unspecified("more than one runtime error in a tile")
        if runtime and tile.desc_error:
            raise Unspecified("a runtime error and a descriptor error in one tile")
        error = runtime[0] if runtime else tile.desc_error
        tile.error = error
        if error:
            code, index = error
            if code == ERR_UNDERFLOW:
                for result in results:
                    if result.item > index:
                        result.optional = True
                        if result.node in underflowed:
                            result.features = None
                for item in tile.items[index + 1:]:
                    if item.layer == 1:
                        self.embedding[item.target] = None
            elif code == ERR_NOT_DONE:
                for result in results:
                    if result.item > index:
                        result.optional = True
            elif code == ERR_STUCK:
                for item in tile.items[stop:]:
                    if item.layer == 1:
                        self.embedding[item.target] = None
            self.status |= TILE_ERROR
            if self.error_code == 0:
                self.error_code = code
                self.error_item = index
        tile.results = results
        self.results.extend(results)
        self.results_min += sum(1 for r in results if not r.optional)
        self.results_max += len(results)

    def _defined(self, row, what):
        if row is None:
            raise Unspecified(f"{what} read before it was loaded")
        return row

    def _weights_defined(self, layer):
        for column in self.weights[layer]:
            if None in column:
                raise Unspecified(f"layer-{layer + 1} weights used before they were loaded")
