# ============================================================================
# test_model.py
# Reference model checks on hand-written cases
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import gatun_sar_model as sar
from gatun_sar_model import CUMULATIVE, FINAL, NACK, NACK_LOSSY


def header(context_index, slot, packet, last, path, sequence):
    return sar.header(context_index, slot, packet, last, path, sequence)


# ----------------------------------------------------------------------------
# Segmentation
# ----------------------------------------------------------------------------

def test_segment_lengths():
    cases = [
        (0,          0,    0),
        (1,          0,    0),
        (4096,       0,    4095),
        (4097,       1,    0),
        (16777215,   4095, 4094),
    ]
    for length, last, tail in cases:
        packets = sar.segment(length, 0)
        assert len(packets) == last + 1
        assert packets[-1]["last_packet"] == last
        assert packets[-1]["length_minus_one"] == tail
        assert all(p["length_minus_one"] == 4095 for p in packets[:-1])


def test_segment_address_ignores_top_bits():
    packets = sar.segment(8192, (0xABC << 52) | 0x10000)
    assert [p["address"] for p in packets] == [0x10000, 0x11000]


# ----------------------------------------------------------------------------
# Path picker
# ----------------------------------------------------------------------------

def test_group_is_aligned():
    assert sar.group_paths((3 << 8) | 13) == list(range(8, 16))
    assert sar.group_paths(200) == [200]


def test_pick_rotates_within_group_and_waits():
    picker = sar.PathPicker(token_max=1)
    picker.enable(range(0, 4))
    for path in range(0, 4):
        picker.refill(path)
    group = (2 << 8) | 0
    picks = [picker.pick(group) for _ in range(5)]
    assert picks[:4] == [(0, 0), (1, 0), (2, 0), (3, 0)]
    assert picks[4] is None


def test_strip_removes_path_until_refill():
    picker = sar.PathPicker(token_max=4)
    picker.enable([6, 7])
    picker.refill(6)
    picker.refill(7)
    picker.strip(6)
    group = (1 << 8) | 6
    assert [picker.pick(group)[0] for _ in range(3)] == [7, 7, 7]
    picker.refill(6)
    assert picker.pick(group)[0] == 6


# ----------------------------------------------------------------------------
# Loss inference
# ----------------------------------------------------------------------------

def test_back_to_back_same_path_no_gap():
    loss = sar.LossInference()
    loss.expected[7] = 100
    assert [loss.observe(7, s) for s in (100, 101, 102)] == [False, False, False]
    assert loss.expected[7] == 103


def test_gap_and_late_packet():
    loss = sar.LossInference()
    assert loss.observe(1, 0) is False
    assert loss.observe(1, 2) is True
    assert loss.observe(1, 1) is False
    assert loss.expected[1] == 3


def test_sequence_wraps():
    loss = sar.LossInference()
    loss.expected[0] = 0xFFFFFFFF
    assert loss.observe(0, 0xFFFFFFFF) is False
    assert loss.observe(0, 0) is False


# ----------------------------------------------------------------------------
# Bank update
# ----------------------------------------------------------------------------

def test_cumulative_ack_every_block():
    receiver = sar.Receiver()
    out = []
    for packet in range(33):
        out += receiver.receive(header(2, 9, packet, 99, 4, packet))
    assert out == [sar.entry(CUMULATIVE, 9, 32, 0, 4)]


def test_holes_in_three_blocks():
    receiver = sar.Receiver()
    sequence = 0
    for packet in range(100):
        if packet in (5, 45, 85):
            continue
        receiver.receive(header(0, 1, packet, 200, 2, sequence))
        sequence += 1
    out = receiver.receive(header(0, 1, 100, 200, 2, sequence + 1))
    assert [e["kind"] for e in out] == [NACK_LOSSY] * 3
    assert [e["window_offset"] for e in out] == [5, 37, 69]
    assert [e["hole_mask"] for e in out] == [1, 1 << 8, 1 << 16]
    assert all(e["path"] == 2 for e in out)


def test_gap_without_holes_flags_path():
    receiver = sar.Receiver()
    receiver.receive(header(0, 1, 0, 5, 3, 0))
    out = receiver.receive(header(0, 1, 1, 5, 3, 4))
    assert out == [sar.entry(NACK_LOSSY, 1, 2, 0, 3)]


def test_window_drop():
    receiver = sar.Receiver()
    out = receiver.receive(header(0, 1, 128, 300, 0, 0))
    assert out == []
    assert receiver.events["rx_dropped"] == 1
    assert receiver.contexts[0].state == sar.ACTIVE


def test_probe_answered_with_final_ack_again():
    receiver = sar.Receiver()
    receiver.receive(header(4, 3, 0, 0, 1, 0))
    out = receiver.receive(header(4, 3, 0, 0, 1, 1))
    assert out == [sar.entry(FINAL, 3, 0, 0, 1)]
    assert receiver.events["rx_duplicate"] == 1


def test_other_slot_dropped_while_active():
    receiver = sar.Receiver()
    receiver.receive(header(4, 3, 0, 1, 1, 0))
    assert receiver.receive(header(4, 8, 0, 1, 1, 1)) == []
    assert receiver.events["rx_dropped"] == 1


def test_out_of_range_context_with_gap():
    receiver = sar.Receiver(banks=3)
    out = receiver.receive(header(768, 5, 0, 0, 9, 3))
    assert out == [sar.entry(NACK_LOSSY, 5, 0, 0, 9)]


def test_rx_disabled_drops():
    receiver = sar.Receiver(rx_enable=False)
    assert receiver.receive(header(0, 0, 0, 0, 0, 0)) == []
    assert receiver.events["rx_dropped"] == 1


def test_sweep_marks_then_nacks_tail():
    receiver = sar.Receiver()
    receiver.receive(header(1, 2, 0, 3, 5, 0))
    assert receiver.sweep(1) == []
    out = receiver.sweep(1)
    assert out == [sar.entry(NACK, 2, 1, 0b111, 5)]
    assert receiver.sweep(1) == out


def test_retransmit_skips_bits_past_last():
    nack = sar.entry(NACK, 0, 30, 0b1111, 0)
    assert sar.retransmit_requests(nack, 31) == [30, 31]


# ----------------------------------------------------------------------------
# Model counterexamples, as the rules stand
# ----------------------------------------------------------------------------

# Slot 0 completes on context 0, is freed and reused for a new message on
# the same context. Its first packet is taken as a duplicate and answered
# with a final ACK, which frees the new message's slot.
def test_reused_slot_is_answered_with_final_ack():
    receiver = sar.Receiver()
    receiver.receive(header(0, 0, 0, 0, 0, 0))
    out = receiver.receive(header(0, 0, 0, 1, 1, 0))
    assert out == [sar.entry(FINAL, 0, 0, 0, 1)]


def test_self_test():
    assert sar.self_test()
