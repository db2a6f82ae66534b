# ----------------------------------------------------------------------------
# test_model.py    Hand-worked cases for the reference model
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.append(str(ROOT / "model"))

import teak_ct as model  # noqa: E402

ROW, COL = 2, 1


def positioned_chip(row=ROW, col=COL):
    chip = model.TeakCT()
    chip.ingress(model.write_packet(model.CHIP_POS, (row << 2) | col))
    return chip


# ----------------------------------------------------------------------------
# Samples and packets
# ----------------------------------------------------------------------------

def test_sample_of_all_zero_inputs_is_one():
    # every term is zero, so the hash is zero and is replaced by one
    assert model.sample(0, 0, 0, 0, 0) == 1


def test_sample_is_never_zero():
    values = [model.sample(row, col, frame, slice_index, group)
              for row in range(4) for col in range(4) for frame in range(3)
              for slice_index in range(16) for group in range(0, 64, 7)]
    assert 0 not in values


def test_payload_order():
    words = model.data_packet(ROW, COL, 5)
    assert len(words) == 4 + 1024
    assert words[0] == 0x1000_0005
    # word n = 16 i + s
    assert words[4 + 16 * 9 + 13] == model.sample(ROW, COL, 5, 13, 9)


# ----------------------------------------------------------------------------
# Row hop
# ----------------------------------------------------------------------------

def test_row_link_carries_one_column_in_ingress_order():
    chip = positioned_chip()
    payload = model.data_packet(ROW, COL, 0)[4:]
    chip.split(0, payload)
    # row link 0 of column 1 goes to column 2, and word m = 4 i + r' is slice 4 r' + 2
    frame = chip.row_tx[0][0]
    assert len(frame) == 257
    assert frame[0] == 0
    assert frame[1 + 4 * 5 + 2] == payload[16 * 5 + 4 * 2 + 2]
    # row link 2 goes to column 0
    assert chip.row_tx[2][0][1 + 4 * 7 + 1] == payload[16 * 7 + 4 * 1 + 0]


def test_row_bank_zero_fill_by_write_index():
    chip = positioned_chip()
    writer = chip.row_writers[1]
    words = [0] + [0x100 + n for n in range(200)]
    model.TeakCT.push_stream(writer, words)
    writer.close(0, True)
    # index 4 i + r' is present below 200
    assert writer.read_row(0, 3, 49) == 0x100 + 4 * 49 + 3
    assert writer.read_row(0, 0, 50) == 0
    assert writer.read_row(0, 3, 50) == 0
    assert chip.late_count == 1


def test_frame_check():
    chip = positioned_chip()
    writer = chip.row_writers[0]
    model.TeakCT.push_stream(writer, [7] + [1] * 256)
    assert chip.drop_count == 256
    assert writer.expected == 0
    # frame 1 while 0 is expected closes 0 late first
    model.TeakCT.push_stream(writer, [1] + [1] * 256)
    assert writer.half(0).closed and writer.half(0).late
    assert writer.expected == 2


# ----------------------------------------------------------------------------
# Column hop and output
# ----------------------------------------------------------------------------

def test_column_header_fields():
    array = model.Array()
    array.run_frame(0)
    chip = array.chips[ROW, COL]
    header = chip.col_tx[0][0][0]
    # output 1: segment p holds source column (1 + 1 - p) mod 4 = 2, 1, 0, 3
    assert header & 0xFFFF == 0
    assert [(header >> (16 + 2 * p)) & 3 for p in range(4)] == [2, 1, 0, 3]
    assert header >> 24 == 0


def test_output_lanes_and_header():
    array = model.Array()
    array.run_frame(0)
    array.run_frame(1)
    words = array.chips[ROW, COL].bf
    assert len(words) == 2 * 257
    assert words[257] == (1 << 124) | (ROW << 122) | (COL << 120) | 1
    word = words[257 + 1 + 64 * 3 + 10]
    for lane in range(4):
        assert model.lanes(word)[lane] == model.sample((ROW + lane) % 4, 3, 1, 4 * ROW + COL, 10)


def test_row_hop_lateness_reaches_the_output():
    chip = positioned_chip()
    chip.split(0, model.data_packet(ROW, COL, 0)[4:])
    # row bank 1 holds source column 2 and gets 200 words only
    words = [0] + [model.sample(ROW, 2, 0, 4 * (m % 4) + COL, m // 4) for m in range(200)]
    chip.receive_row(0, [])
    model.TeakCT.push_stream(chip.row_writers[1], words)
    for bank in (2, 3):
        source_col = (COL + bank) % 4
        model.TeakCT.push_stream(chip.row_writers[bank], [0] + [
            model.sample(ROW, source_col, 0, 4 * (m % 4) + COL, m // 4) for m in range(256)])
    chip.close_row_group()
    assert (chip.col_tx[0][0][0] >> 24) & 0xF == 1 << 2
    chip.close_col_group()
    header = chip.bf[0]
    assert (header >> 32) & 0xFFFF & (1 << (4 * ROW + 2))
    # lane 0, source column 2: present while 4 i + 2 < 200
    assert model.lanes(chip.bf[1 + 64 * 2 + 49])[0] == model.sample(ROW, 2, 0, 4 * ROW + COL, 49)
    assert model.lanes(chip.bf[1 + 64 * 2 + 50])[0] == 0


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def test_register_reset_values():
    chip = model.TeakCT()
    assert chip.register(model.ID) == 0x5443_0105
    assert chip.register(model.LINK_TIMEOUT) == 1028
    assert chip.register(model.ROW_DEADLINE) == 256
    assert chip.register(model.COL_DEADLINE) == 1400
    assert chip.register(model.IDLE_COUNT) == 256
    assert chip.register(0x0E) == 0


def test_register_writes_and_counters():
    chip = model.TeakCT()
    chip.ingress(model.write_packet(model.LINK_DISABLE, 0xFFFF_FFFF))
    chip.ingress(model.write_packet(model.ID, 0))
    chip.ingress([0x4000_0000, 0, 0, 0, 0xF000_0000, 0, 0, 0])
    assert chip.register(model.LINK_DISABLE) == 0x3F
    assert chip.register(model.ID) == 0x5443_0105
    assert chip.register(model.ERR_COUNT) == 2
    chip.ingress(model.write_packet(model.ERR_COUNT, 0x1234))
    assert chip.register(model.ERR_COUNT) == 0


def test_frame_next_only_while_quiet():
    chip = positioned_chip()
    chip.split(0, model.data_packet(ROW, COL, 0)[4:])
    chip.ingress(model.write_packet(model.FRAME_NEXT, 9))
    assert chip.register(model.ERR_COUNT) == 1
    assert chip.register(model.FRAME_NEXT) == 0


# ----------------------------------------------------------------------------
# Deadlines
# ----------------------------------------------------------------------------

def test_counter_starts_on_a_late_close():
    # every linked bank is down and the unlinked one closes late at 500
    closes, forced = model.group_closes([500, None, None, None], [False, True, True, True], 256)
    assert closes == [500, 501, 501, 501]
    assert forced == [False, True, True, True]


def test_deadline_closes_the_rest():
    closes, forced = model.group_closes([1000, 1010, None, 1300], [False] * 4, 256)
    assert closes == [1000, 1010, 1257, 1257]
    assert forced == [False, False, True, True]


def test_vectors_are_current():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "make_vectors.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
