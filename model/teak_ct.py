# ----------------------------------------------------------------------------
# teak_ct.py    Reference model of the corner-turn block
# ----------------------------------------------------------------------------

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

FRAME_WORDS = 256
FRAME_PAYLOAD = 1024
SEGMENT_WORDS = 64

TYPE_DATA = 0x1
TYPE_WRITE = 0x2
TYPE_READ = 0x3

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID = 0x00
CHIP_POS = 0x01
LINK_DISABLE = 0x02
LINK_DOWN = 0x03
LINK_TIMEOUT = 0x04
ROW_DEADLINE = 0x05
COL_DEADLINE = 0x06
IDLE_COUNT = 0x07
FRAME_NEXT = 0x08
STATUS = 0x09
FRAME_COUNT = 0x0A
DROP_COUNT = 0x0B
LATE_COUNT = 0x0C
ERR_COUNT = 0x0D
TX_CREDIT0 = 0x10

ID_VALUE = 0x54430105

RESET_VALUES = {
    CHIP_POS: 0,
    LINK_DISABLE: 0,
    LINK_TIMEOUT: 1028,
    ROW_DEADLINE: 256,
    COL_DEADLINE: 1400,
    IDLE_COUNT: 256,
}

FIELD_MASKS = {
    CHIP_POS: 0xF,
    LINK_DISABLE: 0x3F,
    LINK_TIMEOUT: MASK16,
    ROW_DEADLINE: MASK16,
    COL_DEADLINE: MASK16,
    IDLE_COUNT: MASK16,
}

CLEARED_COUNTERS = (FRAME_COUNT, DROP_COUNT, LATE_COUNT, ERR_COUNT)


# ----------------------------------------------------------------------------
# Test data
# ----------------------------------------------------------------------------

def sample(row, col, frame, slice_index, group, salt=0):
    """Four complex samples of one source chip, frame, slice and group."""
    value = (row * 4 + col) * 0x9E3779B1
    value += (frame & MASK16) * 0x85EBCA77
    value += slice_index * 0xC2B2AE3D
    value += group * 0x27D4EB2F
    value += salt * 0x165667B1
    value &= MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    value = (value * 0x297A2D39) & MASK32
    value ^= value >> 15
    return value if value else 1


def data_packet(row, col, frame, salt=0):
    """Ingress data frame of chip (row, col): header quad and 1024 words."""
    words = [(TYPE_DATA << 28) | (frame & MASK16), 0, 0, 0]
    for group in range(SEGMENT_WORDS):
        for slice_index in range(16):
            words.append(sample(row, col, frame, slice_index, group, salt))
    return words


def write_packet(address, data):
    return [(TYPE_WRITE << 28) | (address & 0xFF), data & MASK32, 0, 0]


def read_packet(address):
    return [(TYPE_READ << 28) | (address & 0xFF), 0, 0, 0]


def to_flits(words):
    flits = []
    for word in words:
        flits.append(word & MASK16)
        flits.append(word >> 16)
    return flits


def from_flits(flits):
    return [flits[n] | (flits[n + 1] << 16) for n in range(0, len(flits) - 1, 2)]


def header_word(frame, late=0, row=0, col=0):
    return ((TYPE_DATA << 124) | ((row & 3) << 122) | ((col & 3) << 120)
            | ((late & MASK16) << 32) | (frame & MASK16))


def response_word(address, data):
    return (TYPE_READ << 124) | ((address & 0xFF) << 32) | (data & MASK32)


def lanes(word):
    return [(word >> (32 * lane)) & MASK32 for lane in range(4)]


# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

class Half:
    def __init__(self, frame):
        self.frame = frame
        self.count = 0
        self.closed = False
        self.late = False
        self.data = [0] * FRAME_WORDS
        self.sources = None
        self.row_late = 0


class BankWriter:
    """Frame number check, half ownership and write address of one bank."""

    def __init__(self, chip, column):
        self.chip = chip
        self.column = column
        self.expected = 0
        self.halves = {}
        self.current = None
        self.dropping = False

    def half(self, frame):
        if frame not in self.halves:
            self.halves[frame] = Half(frame)
        return self.halves[frame]

    def close(self, frame, late):
        half = self.half(frame)
        if half.closed:
            return
        half.closed = True
        half.late = late or half.count < FRAME_WORDS
        if half.late:
            self.chip.late_count += 1
        if frame == self.expected:
            self.expected = (self.expected + 1) & MASK16

    def push(self, word, first):
        if first:
            frame = word & MASK16
            if frame == (self.expected + 1) & MASK16:
                self.close(self.expected, True)
            if frame == self.expected:
                half = self.half(frame)
                self.current = half
                self.dropping = half.closed
                if self.column:
                    half.sources = [(word >> (16 + 2 * p)) & 3 for p in range(4)]
                    half.row_late = (word >> 24) & 0xF
            else:
                self.current = None
                self.dropping = True
            return
        half = self.current
        if self.dropping or half is None or half.closed:
            self.chip.drop_count += 1
            return
        index = half.count
        if self.column:
            segment, group = divmod(index, SEGMENT_WORDS)
            address = half.sources[segment] * SEGMENT_WORDS + group
        else:
            group, dest_row = divmod(index, 4)
            address = dest_row * SEGMENT_WORDS + group
        half.data[address] = word
        half.count += 1
        if half.count == FRAME_WORDS:
            self.close(half.frame, False)

    def reset_frame(self, frame):
        self.expected = frame & MASK16
        self.current = None
        self.dropping = False

    def release(self, frame):
        self.halves.pop(frame, None)

    def read_row(self, frame, dest_row, group):
        half = self.half(frame)
        if 4 * group + dest_row >= half.count:
            return 0
        return half.data[dest_row * SEGMENT_WORDS + group]

    def read_column(self, frame, source_col, group):
        half = self.half(frame)
        if half.sources is None or source_col not in half.sources:
            return 0
        segment = half.sources.index(source_col)
        if SEGMENT_WORDS * segment + group >= half.count:
            return 0
        return half.data[source_col * SEGMENT_WORDS + group]

    def column_late(self, frame, source_col):
        half = self.half(frame)
        if half.sources is None or source_col not in half.sources:
            return True
        segment = half.sources.index(source_col)
        return (half.row_late >> source_col) & 1 or half.count < SEGMENT_WORDS * (segment + 1)


# ----------------------------------------------------------------------------
# Deadlines
# ----------------------------------------------------------------------------

def group_closes(closes, down, deadline):
    """Cycle and lateness of each bank's close of one frame in a group.

    closes[j] is the cycle in which bank j closes the frame by itself, complete
    or late, or None if it never does. down[j] marks a bank whose link is down.
    The counter starts in the cycle after the first close of any kind, so a
    group whose only close is late still finishes.
    """
    started = [cycle for cycle in closes if cycle is not None]
    if not started:
        return [None] * len(closes), [False] * len(closes)
    start = min(started) + 1
    expiry = start + deadline
    result = []
    forced = []
    for cycle, is_down in zip(closes, down):
        if is_down and (cycle is None or cycle > start):
            result.append(start)
            forced.append(True)
        elif cycle is None or cycle > expiry:
            result.append(expiry)
            forced.append(True)
        else:
            result.append(cycle)
            forced.append(False)
    return result, forced


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class TeakCT:
    """One chip: ingress packets, link words and registers in; outputs as lists."""

    def __init__(self, rx_depth=32, neighbour_depth=32):
        self.rx_depth = rx_depth
        self.registers = dict(RESET_VALUES)
        self.frame_count = 0
        self.drop_count = 0
        self.late_count = 0
        self.err_count = 0
        self.link_down = 0
        self.tx_credit = [neighbour_depth] * 6
        self.credits_settled = True
        self.row_writers = [BankWriter(self, False) for _ in range(4)]
        self.col_writers = [BankWriter(self, True) for _ in range(4)]
        self.scheduler_next = 0
        self.packer_next = 0
        self.responses = []
        self.bf = []
        self.row_tx = [[] for _ in range(3)]
        self.col_tx = [[] for _ in range(3)]
        self.open_frames = set()

    # configuration

    def position(self):
        value = self.registers[CHIP_POS]
        return (value >> 2) & 3, value & 3

    def frame_open(self):
        return bool(self.open_frames)

    def register(self, address):
        if address == ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == LINK_DOWN:
            return self.link_down
        if address == FRAME_NEXT:
            return self.packer_next
        if address == STATUS:
            return int(self.frame_open()) | (int(self.credits_settled) << 1)
        if address == FRAME_COUNT:
            return self.frame_count & MASK32
        if address == DROP_COUNT:
            return self.drop_count & MASK32
        if address == LATE_COUNT:
            return self.late_count & MASK32
        if address == ERR_COUNT:
            return self.err_count & MASK32
        if TX_CREDIT0 <= address < TX_CREDIT0 + 6:
            return self.tx_credit[address - TX_CREDIT0] & 0xFF
        return 0

    def write(self, address, data):
        if address in FIELD_MASKS:
            self.registers[address] = data & FIELD_MASKS[address]
        elif address == FRAME_NEXT:
            if self.frame_open():
                self.err_count += 1
            else:
                frame = data & MASK16
                for writer in self.row_writers + self.col_writers:
                    writer.reset_frame(frame)
                self.scheduler_next = frame
                self.packer_next = frame
        elif address == FRAME_COUNT:
            self.frame_count = 0
        elif address == DROP_COUNT:
            self.drop_count = 0
        elif address == LATE_COUNT:
            self.late_count = 0
        elif address == ERR_COUNT:
            self.err_count = 0

    def read(self, address):
        value = self.register(address)
        self.responses.append(response_word(address, value))
        return value

    def emit_responses(self):
        """Read responses leave between output frames, in order."""
        self.bf.extend(self.responses)
        self.responses = []

    # ingress and splitter

    def ingress(self, words):
        """Parse a stream of whole packets."""
        position = 0
        while position + 4 <= len(words):
            kind = words[position] >> 28
            if kind == TYPE_DATA:
                frame = words[position] & MASK16
                payload = words[position + 4:position + 4 + FRAME_PAYLOAD]
                if len(payload) < FRAME_PAYLOAD:
                    raise ValueError("data frame cut short")
                self.split(frame, payload)
                position += 4 + FRAME_PAYLOAD
                continue
            if kind == TYPE_WRITE:
                self.write(words[position] & 0xFF, words[position + 1])
            elif kind == TYPE_READ:
                self.read(words[position] & 0xFF)
            else:
                self.err_count += 1
            position += 4
        if position != len(words):
            raise ValueError("packet stream is not a whole number of quads")

    def split(self, frame, payload):
        row, col = self.position()
        self.open_frames.add(frame)
        streams = [[frame & MASK16] for _ in range(4)]
        for index, word in enumerate(payload):
            dest_col = (index % 16) % 4
            streams[(dest_col - col) % 4].append(word)
        for bank in range(4):
            words = streams[bank]
            if bank == 0:
                self.push_stream(self.row_writers[0], words)
                continue
            link = bank - 1
            if (self.registers[LINK_DISABLE] >> link) & 1 or (self.link_down >> link) & 1:
                continue
            self.row_tx[link].append(words)
            self.tx_credit[link] -= 2 * len(words)

    @staticmethod
    def push_stream(writer, words):
        for index, word in enumerate(words):
            writer.push(word, index == 0)

    # link receivers

    def receive_row(self, link, words):
        """Words of row rx link k in arrival order; a header starts each frame."""
        self.receive(self.row_writers[link + 1], words)

    def receive_col(self, link, words):
        self.receive(self.col_writers[link + 1], words)

    @staticmethod
    def receive(writer, words):
        position = 0
        while position < len(words):
            writer.push(words[position], True)
            for word in words[position + 1:position + 1 + FRAME_WORDS]:
                writer.push(word, False)
            position += 1 + FRAME_WORDS

    def link_timeout(self, link):
        self.link_down |= 1 << link

    def credit_in(self, link, count):
        self.tx_credit[link] += count

    # scheduler

    def close_row_group(self):
        """Row deadline: every row bank that has not closed the frame is closed late."""
        frame = self.scheduler_next
        for writer in self.row_writers:
            writer.close(frame, True)
        row, col = self.position()
        late = 0
        for bank, writer in enumerate(self.row_writers):
            if writer.half(frame).late:
                late |= 1 << ((col + bank) % 4)
        for output in range(4):
            dest_row = (row + output) % 4
            sources = [(col + output - phase) % 4 for phase in range(4)]
            words = [frame | sum(source << (16 + 2 * phase) for phase, source in enumerate(sources))
                     | (late << 24)]
            for phase in range(4):
                writer = self.row_writers[(output - phase) % 4]
                for group in range(SEGMENT_WORDS):
                    words.append(writer.read_row(frame, dest_row, group))
            if output == 0:
                self.push_stream(self.col_writers[0], words)
                continue
            link = 3 + output - 1
            if (self.registers[LINK_DISABLE] >> link) & 1 or (self.link_down >> link) & 1:
                continue
            self.col_tx[output - 1].append(words)
            self.tx_credit[link] -= 2 * len(words)
        for writer in self.row_writers:
            writer.release(frame)
        self.scheduler_next = (frame + 1) & MASK16

    # packer

    def close_col_group(self):
        """Column deadline, then one output frame of 257 words."""
        frame = self.packer_next
        for writer in self.col_writers:
            writer.close(frame, True)
        row, col = self.position()
        late = 0
        for bank, writer in enumerate(self.col_writers):
            source_row = (row + bank) % 4
            for source_col in range(4):
                if writer.column_late(frame, source_col):
                    late |= 1 << (4 * source_row + source_col)
        self.bf.append(header_word(frame, late, row, col))
        for word_index in range(FRAME_WORDS):
            source_col, group = divmod(word_index, SEGMENT_WORDS)
            word = 0
            for bank, writer in enumerate(self.col_writers):
                word |= writer.read_column(frame, source_col, group) << (32 * bank)
            self.bf.append(word)
        for writer in self.col_writers:
            writer.release(frame)
        self.open_frames.discard(frame)
        self.packer_next = (frame + 1) & MASK16
        self.frame_count += 1


# ----------------------------------------------------------------------------
# Array of sixteen chips
# ----------------------------------------------------------------------------

def row_neighbour(row, col, link):
    return row, (col + link + 1) % 4


def col_neighbour(row, col, link):
    return (row + link + 1) % 4, col


class Array:
    """Sixteen chips linked by rows and columns, run frame by frame."""

    def __init__(self, salt=0):
        self.salt = salt
        self.delivered = {}
        self.chips = {}
        for row in range(4):
            for col in range(4):
                chip = TeakCT()
                chip.ingress(write_packet(CHIP_POS, (row << 2) | col))
                self.chips[row, col] = chip

    def run_frame(self, frame):
        for (row, col), chip in self.chips.items():
            chip.ingress(data_packet(row, col, frame, self.salt))
        self.deliver("row_tx", row_neighbour, "receive_row", 0)
        for chip in self.chips.values():
            chip.close_row_group()
        self.deliver("col_tx", col_neighbour, "receive_col", 3)
        for chip in self.chips.values():
            chip.close_col_group()

    def deliver(self, outputs, neighbour, receive, first_link):
        for (row, col), chip in self.chips.items():
            queues = getattr(chip, outputs)
            for link in range(3):
                target = self.chips[neighbour(row, col, link)]
                key = (row, col, outputs, link)
                for words in queues[link][self.delivered.get(key, 0):]:
                    getattr(target, receive)(2 - link, words)
                    chip.credit_in(first_link + link, 2 * len(words))
                self.delivered[key] = len(queues[link])
