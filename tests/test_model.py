# ============================================================================
# test_model.py
# Reference model checks on hand-written cases
# ============================================================================

import copy
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import gatun_sar_model as sar
from gatun_sar_model import CUMULATIVE, FINAL, NACK, NACK_LOSSY


def header(context_index, slot, packet, last, path, sequence, generation=0):
    return sar.header(context_index, slot, packet, last, path, sequence, generation)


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


def test_late_packet_flags_one_gap_and_far_behind_counts_as_gap():
    receiver = sar.Receiver()
    receiver.loss.expected[3] = 10
    gaps = []
    out = []
    for packet, sequence in ((1, 11), (0, 10), (2, 12)):
        before = receiver.events["gap_detected"]
        out += receiver.receive(header(3, 2, packet, 9, 3, sequence))
        gaps.append(receiver.events["gap_detected"] > before)
    assert gaps == [True, False, False]
    assert receiver.loss.expected[3] == 13
    assert out == [sar.entry(NACK_LOSSY, 2, 0, 1, 3)]

    # Signed 32-bit difference, so this far back reads as ahead
    behind = (13 - (2**31 + 5)) & 0xFFFFFFFF
    assert receiver.loss.observe(3, behind) is True
    assert receiver.loss.expected[3] == behind + 1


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


@pytest.mark.parametrize("banks", [3, 4])
def test_context_range_follows_bank_count(banks):
    receiver = sar.Receiver(banks=banks)
    top = banks * sar.CONTEXT_ROWS - 1
    assert len(receiver.contexts) == top + 1
    assert receiver.bank_of(top) == (banks - 1, sar.CONTEXT_ROWS - 1)
    assert {receiver.bank_of(row * banks + 1)[0] for row in range(sar.CONTEXT_ROWS)} == {1}

    out = receiver.receive(header(top, 6, 0, 0, 9, 0))
    assert out == [sar.entry(FINAL, 6, 0, 0, 9)]
    out = receiver.receive(header(top + 1, 7, 0, 0, 9, 2))
    assert out == [sar.entry(NACK_LOSSY, 7, 0, 0, 9)]
    assert receiver.events["rx_dropped"] == 1


def test_four_banks_take_contexts_past_three_banks():
    receiver = sar.Receiver(banks=4)
    out = []
    for packet in range(3):
        out += receiver.receive(header(768 + packet, 4 + packet, 0, 0, 2, packet))
    assert [e["kind"] for e in out] == [FINAL] * 3
    assert receiver.events["rx_dropped"] == 0
    assert [receiver.bank_of(768 + packet) for packet in range(3)] == [(0, 192), (1, 192), (2, 192)]


def test_lossy_path_without_older_holes_strips_and_retransmits_nothing():
    for last, kinds in ((0, [NACK_LOSSY, FINAL]), (5, [NACK_LOSSY])):
        sender = sar.Sender()
        sender.picker.enable([7])
        sender.picker.refill(7)
        slot = sender.allocate(last)
        generation = sender.generation[slot]

        receiver = sar.Receiver()
        receiver.loss.expected[7] = 10
        out = receiver.receive(header(30, slot, 0, last, 7, 11, generation))
        assert receiver.events["gap_detected"] == 1
        assert [e["kind"] for e in out] == kinds

        flag = out[0]
        assert flag["hole_mask"] == 0
        assert (flag["send_slot"], flag["path"]) == (slot, 7)
        assert flag["generation"] == generation & 1

        assert sender.dispatch(flag) == []
        assert sender.picker.tokens[7] == 0 and not sender.picker.eligible[7]
        assert sender.events["path_stripped"] == 1
        assert sender.outstanding(slot)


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


# The probe arrives in order on its path, so only the sweep names the holes
def test_probe_outside_window_opens_context_and_sweep_nacks_first_window():
    receiver = sar.Receiver()
    out = receiver.receive(header(40, 2, 299, 299, 6, 0, generation=3))
    assert out == []
    assert receiver.events["rx_dropped"] == 1
    context = receiver.contexts[40]
    assert context.state == sar.ACTIVE
    assert (context.base, context.last, context.generation) == (0, 299, 3)

    assert receiver.sweep(40) == []
    out = receiver.sweep(40)
    assert out == [sar.entry(NACK, 2, offset, 0xFFFFFFFF, 6, 3)
                   for offset in (0, 32, 64, 96)]
    requests = [p for e in out for p in sar.retransmit_requests(e, 299)]
    assert requests == list(range(128))


def test_retransmit_skips_bits_past_last():
    nack = sar.entry(NACK, 0, 30, 0b1111, 0)
    assert sar.retransmit_requests(nack, 31) == [30, 31]


# ----------------------------------------------------------------------------
# Send-slot generation
# ----------------------------------------------------------------------------

def done_context(generation):
    receiver = sar.Receiver()
    receiver.receive(header(0, 4, 0, 0, 1, 0, generation))
    return receiver


def test_done_context_answers_same_generation_with_final_ack():
    receiver = done_context(2)
    out = receiver.receive(header(0, 4, 0, 0, 5, 0, 2))
    assert out == [sar.entry(FINAL, 4, 0, 0, 5, 2)]
    assert receiver.events["rx_duplicate"] == 1


def test_done_context_opens_for_next_generation():
    receiver = done_context(3)
    out = receiver.receive(header(0, 4, 0, 1, 5, 0, 0))
    assert out == []
    context = receiver.contexts[0]
    assert context.state == sar.ACTIVE
    assert (context.generation, context.last, context.base) == (0, 1, 1)


def test_done_context_ignores_stale_generations():
    for step in (2, 3):
        receiver = done_context(3)
        before = copy.deepcopy(vars(receiver.contexts[0]))
        out = receiver.receive(header(0, 4, 0, 0, 5, 0, (3 + step) % 4))
        assert out == []
        assert vars(receiver.contexts[0]) == before
        assert receiver.events["rx_duplicate"] == 1


def test_active_context_drops_next_generation():
    receiver = sar.Receiver()
    receiver.receive(header(0, 4, 0, 1, 1, 0, 1))
    assert receiver.receive(header(0, 4, 1, 1, 1, 1, 2)) == []
    assert receiver.events["rx_dropped"] == 1
    assert receiver.contexts[0].state == sar.ACTIVE


def test_late_final_ack_is_dropped_after_slot_reuse():
    sender = sar.Sender()
    for _ in range(5):
        sender.allocate(0)
    slot = sender.allocate(3)
    generation = sender.generation[slot]
    assert slot == 5

    receiver = sar.Receiver()
    out = []
    for packet in range(4):
        out += receiver.receive(header(17, slot, packet, 3, 2, packet, generation))
    final = sar.entry(FINAL, slot, 3, 0, 2, generation)
    assert out == [final]
    assert sender.dispatch(final) == []
    assert not sender.outstanding(slot)

    assert sender.allocate(9) == slot
    assert sender.generation[slot] == (generation + 1) % 4
    late = receiver.receive(header(17, slot, 3, 3, 2, 4, generation))
    assert late == [final]
    assert sender.dispatch(late[0]) == []
    assert sender.outstanding(slot) and sender.last[slot] == 9
    assert sender.events["send_completed"] == 1


def test_reused_context_opens_for_next_message_and_ignores_late_probe():
    receiver = sar.Receiver()
    out = []
    for packet in range(4):
        out += receiver.receive(header(17, 5, packet, 3, 2, packet, 3))
    assert out == [sar.entry(FINAL, 5, 3, 0, 2, 3)]

    out = receiver.receive(header(17, 5, 7, 9, 2, 4, 0))
    assert out == []
    context = receiver.contexts[17]
    assert context.state == sar.ACTIVE
    assert (context.generation, context.last, context.received) == (0, 9, {7})

    before = copy.deepcopy(vars(context))
    duplicates = receiver.events["rx_duplicate"]
    out = receiver.receive(header(17, 5, 3, 3, 2, 5, 3))
    assert out == []
    assert vars(context) == before
    assert receiver.events["rx_duplicate"] == duplicates + 1


def test_sender_drops_nack_of_other_generation_without_strip():
    sender = sar.Sender()
    sender.picker.enable([3])
    sender.picker.refill(3)
    slot = sender.allocate(40)
    stale = sar.entry(NACK_LOSSY, slot, 0, 0b11, 3, sender.generation[slot] + 1)
    assert sender.dispatch(stale) == []
    assert sender.picker.tokens[3] == 16
    assert sender.dispatch(sar.entry(NACK, 9, 0, 1, 3)) == []

    nack = sar.entry(NACK, slot, 32, 0b101, 3, sender.generation[slot])
    assert sender.dispatch(nack) == [32, 34]


def test_self_test():
    assert sar.self_test()
